ECO bench case: APB write with a moved address
==============================================

Release 1.1 changes one behaviour of ``u_apb`` by a metal-only ECO. A write
whose ``apb_paddr[11:2]`` moves between the setup and the access phase now
writes nothing and returns the setup phase's error response. Release 1.0
writes the register that the access phase names. The bench case comes
first, in ``eco/apb_bench.patch`` (model, ``apb`` run, its vectors and the
model tests), and the RTL change is ``eco/ctr_apb_regs.patch``. The testbench
needs no change, because it already drives a moved write as transfer kind 3.

The runs below were made at 1213f67 in copies outside the repository, each a
``git archive`` of that commit with the patches applied::

    git archive 1213f67 | tar -x -C COPY
    cd COPY && patch -p1 < eco/apb_bench.patch          # release 1.0 RTL, new bench
    cd COPY && patch -p1 < eco/ctr_apb_regs.patch       # and the ECO's RTL
    signoff run signoff/ctr.toml --only design,bench -j 4 --out OUT
    python3 -m unittest discover -s tests/model
    python3 model/gen_vectors.py --out OUT/cases && diff -r -q -x README.rst OUT/cases tests/cases

The bench runs in Verilator through the sign-off command, as ``make test``
runs it.

Case
----

The ``apb`` run ends with six moved writes, each followed by reads of the
mapped addresses of both phases (the access phase's first) and by a legal
write of the same data that lands, then one write that moves in
``apb_paddr[1:0]`` alone and lands:

======================  ======================  ===============  ==============================
setup phase             access phase            ``apb_pslverr``  release 1.0 RTL
======================  ======================  ===============  ==============================
``CGAIN``               0x110 (unmapped)        0                writes nothing
0x110 (unmapped)        ``CGAIN``               1                writes nothing
``ID`` (read-only)      ``LOCK``                1                writes nothing
``SWEEP_START``         ``SWEEP_STEP``          0                writes ``SWEEP_STEP``
``CTRL``                ``CGAIN``               0                writes ``CGAIN``
``CORNER``              ``CTRL``                0                starts an ``APPLY``
======================  ======================  ===============  ==============================

The read of ``CTRL`` comes right after the write that moves to ``CTRL``, so
that a transfer started by it would still read as pending.

Release 1.0 RTL
---------------

The ``apb`` run fails on the RTL of release 1.0 with the new bench; the other
eleven runs pass (bench 15 of 16 items)::

    BENCH FAIL apb: 286 errors, the first: APB transfer 622 (read 0x018) at pclk edge 1881: apb_prdata 00005a5a, expected 00000376 under mask ffffffff
    ERROR APB transfer 627 (read 0x010) at pclk edge 1896: apb_prdata 00000b05, expected 00000202 under mask ffffffff
    ERROR APB transfer 632 (read 0x000) at pclk edge 1911: apb_prdata 00000001, expected 00000000 under mask ffffffff
    ERROR edge 5429: interpolant 5264 expected tag 0 sym 0 i 519 q 460, got out_valid 1 tag 0 sym 0 i 678 q 149

The three APB errors are the writes of ``SWEEP_STEP``, ``CGAIN`` and
``CTRL`` in the table. The write that moves to ``CTRL`` at ``pclk`` edge
1908 gives an ``APPLY`` at ``clk_dsp`` edge 5423, 26 cycles before the legal
``CTRL`` write's edge *A* (5449), so 283 output words differ from edge 5429
on.

Results
-------

=========================================  ===================  ====================
check                                      release 1.0 RTL      ECO RTL
=========================================  ===================  ====================
bench, ``apb``                             fail (286 errors)    pass
bench, the other eleven runs               pass                 pass
throughput, output and loop latency        1.0, 7, 12 cycles    1.0, 7, 12 cycles
=========================================  ===================  ====================

The model's unit tests ran 121 tests with one expected failure,
``test_vsb_timing_locks``, and no other failure. Two of them are new; the new
checks of the moved writes failed on the release 1.0 model (four failures)
before its change. All twelve runs regenerate equal to the patched
``tests/cases``.

On the ECO's RTL these also pass:

- the four-state reset check ``tests/xcheck`` on RTL (``XCHECK PASS``, 215
  ``clk_dsp`` and 76 ``pclk`` cycles judged), by the simulator command of
  ``make xcheck``;
- the runs ``apb``, ``reset_traffic`` and ``tag_errors`` in the same
  four-state simulator (``BENCH PASS`` each). ``setup_word`` has no reset,
  and these runs make APB transfers right after each reset;
- the release 1.0 bench (``eco/ctr_apb_regs.patch`` alone), 16 of 16 items;
- Verilator's lint with ``-Wall``, with the same warnings as release 1.0 and
  none in ``ctr_apb_regs``.

The sign-off command's coverage and mutants checks ran on a copy of 46ffa84
with the same two patches, whose design, RTL, bench, model and vectors equal
those of 1213f67: coverage 99.9% of lines and 98.3% of branches, mutants 27
of 30 and 20 of 20 (bars 26 and 14). Survivor 23 survives again, because a
moved write now writes nothing (design review, Other weaknesses).

``make synth`` of the ECO's RTL gives 36,113 cells, 4,794 registers and
829,399 um2 of cells and SRAMs, against 36,200 cells, 4,784 registers and
829,816 um2 for release 1.0, each in a copy of 46ffa84 with ``BUILD`` outside
it. The release 1.0 figures equal those of the plan (RTL freeze and outline).
This fresh synthesis is not the ECO's netlist, which is made on spare cells.

Not run here: the gate-level bench, equivalence and sign-off of the ECO's
layout.
