Run 16: make signoff
====================

Run 16 is the first whole ``make signoff``, at 64e3197::

    make signoff THREADS=8 SIGNOFF_RUN=run16 SIGNOFF_BUILD=build/run16

It copied the committed files of 64e3197 into ``build/run16/source`` with
``git archive``, built them to GDS in ``build/run16`` (about five minutes),
ran the sign-off command in the copy without ``--record`` (about 25 minutes),
and then the project's scripts (about four minutes). The layout is the
layout of run 15: the DEF and the netlist are the same byte for byte; the
GDS differs only in the date stamps of its library and structure records.

Verdict
-------

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ctr: 30 passed; not applicable: lock, frozen, rebuilt, levels

The ``record`` check compared the run's figures with ``runs/signoff.csv`` as
committed by run 15 and found every one equal. The ``lock`` check is not
applicable in the copy, which has no locked folder beside it; CI's run of
``signoff lock`` on the checkout covers it. Every figure of the run equals
run 15's (``runs/r15-signoff.rst``).

Then, on the same build and from the same copy::

    signoff run signoff/ctr.toml --release -j 8 -D build=/work/main/build/run16 --out build/signoff/run16-release

gave ``SIGNOFF PASS ctr: 30 passed; not applicable: lock, frozen, rebuilt,
levels``. The release bars do not see the project's own row
``vsb_timing_lock`` in ``signoff/pending``: it names no check of the command.

The project's scripts
---------------------

==============================  ===================================================  ======
script                          result                                               state
==============================  ===================================================  ======
``scan_flush``                  9 chains (485 x 7, 482, 907 flip-flops), 939 shifts  pass
                                at 20 ns, 0 mismatches
``xcheck``                      no unknown control output after reset, RTL and       pass
                                final netlist
``targets``                     die 1844.64 x 922.32 um (2.0000:1), SRAM rows and    pass
                                orientation, no cell within 10 um of an SRAM, pins
                                south 104, west 28, east 29, 4,784 scan flip-flops
                                on chains, signals on Metal2 to Metal5
``measure``                     utilization 57.95%, hold buffers 443 (1.02% of       pass
                                cell area), stage slack 0.576 ns or more in stages
                                1 to 5, clock insertion as run 15
``regfile``                     as ``r15-regfile.rst``; the block's worst slack in   pass
                                that session equals the sign-off's to 0.0001 ns
``netlist_latency``             output latency 7 cycles, loop latency 12 cycles,     pass
                                1.0 sample per cycle, on the final netlist
``handoff``                     GDS, LEF, Liberty at slow, fast and typ, netlist,    pass
                                SPEF per corner, SDC for ``func`` and ``shift``;
                                nine read-back checks
==============================  ===================================================  ======

Not judged
----------

The sign-off's DRC does not check metal density, and the SRAMs are black
boxes to DRC and LVS. The equivalence check left 290 of 15,339 compare points
to random cycles (339 in run 15; the count varies from run to run). The VSB
timing lock is a model test, open and listed in ``signoff/pending``.
