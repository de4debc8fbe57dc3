Run 17: release 1.0
===================

Run 17 is the release run of 46ffa84, the commit whose tree holds release
1.0. A clean clone of the repository at that commit ran::

    make signoff THREADS=8 SIGNOFF_RUN=run17

It built a ``git archive`` copy to GDS, ran the sign-off command in the copy
and then every project script, in about 20 minutes. The layout is the layout
of runs 15 and 16: DEF and netlist equal byte for byte. Then, from the
checkout at the same commit, on that build::

    signoff run signoff/ctr.toml --release -j 8 -D build=<clone>/build/ctr/signoff-build --out build/signoff/run17-release

Run from the checkout, the release run's ``lock`` check compares the limits
with the locked copy; inside the copy of ``make signoff`` it is not
applicable.

Verdicts
--------

``make signoff`` (exit 0)::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ctr: 30 passed; not applicable: lock, frozen, rebuilt, levels

``--release``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ctr: 31 passed; not applicable: frozen, rebuilt, levels

Every figure equals run 15's (``runs/signoff.csv``, compared by ``record``):
setup +0.465 ns (``func``, slow), hold +0.077 ns (fast), 36,194 cells,
646,707 um2 of cells, 46.1 mW, IR drop 0.058% (VDD) and 0.056% (VSS),
mutants 28 of 30 and 20 of 20, coverage 99.9% of lines and 98.1% of
branches, DRC and LVS clean.

Project scripts
---------------

=====================  ==================================================================
script                 result on the build of run 17
=====================  ==================================================================
``scan_flush``         ``SCAN PASS 9 chains, 939 shifts at 20.0 ns``
``xcheck``             ``XCHECK PASS`` on the RTL and on the final netlist
``targets``            floorplan and scan targets met
``measure``            utilization 57.95%, hold buffers 1.02% of cell area, stage slack
                       0.576 ns or more in stages 1 to 5
``regfile``            as ``r15-regfile.rst``; block slack equal to the sign-off's
``netlist_latency``    output latency 7 cycles, loop latency 12 cycles, 1.0 sample per
                       cycle on the final netlist (``NETLIST LATENCY PASS``)
``handoff``            eleven views, nine read-back checks passed
=====================  ==================================================================

Open at release
---------------

The project's own row ``vsb_timing_lock`` stands in ``signoff/pending``: the
model test ``test_vsb_timing_locks`` fails on channels 0, 2, 4 and 5 of the
``vsb`` run (``vsb-timing-attempts.rst``). The sign-off command does not run
that test, so its release bars do not see the miss. The block is released as
1.0 from this layout, and it is not signed off as a whole. The equivalence
check left 290 of 15,339 compare points to random cycles, and the sign-off's
DRC does not check metal density.
