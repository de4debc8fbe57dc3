ECO bench case: APB write with a moved address
==============================================

Release 1.1 changes one behaviour of ``u_apb`` by a metal-only ECO. A write
whose ``apb_paddr[11:2]`` moves between the setup and the access phase now
writes nothing and returns the setup phase's error response. Release 1.0
writes the register that the access phase names. The bench case comes
first, in ``eco/apb_bench.patch`` (model, ``apb`` run, its vectors and the
model tests), and the RTL change is ``eco/ctr_apb_regs.patch``. The moved
writes need no testbench change, because the testbench already drives them as
transfer kind 3. The later case of section Survivor 23 adds transfer kind 4.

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
moved write now writes nothing. The case of section Survivor 23 catches it.

``make synth`` of the ECO's RTL gives 36,113 cells, 4,794 registers and
829,399 um2 of cells and SRAMs, against 36,200 cells, 4,784 registers and
829,816 um2 for release 1.0, each in a copy of 46ffa84 with ``BUILD`` outside
it. The release 1.0 figures equal those of the plan (RTL freeze and outline).
This fresh synthesis is not the ECO's netlist, which is made on spare cells.

Not run here: the gate-level bench, equivalence and sign-off of the ECO's
layout.

Survivor 23
-----------

The mutants check on the ECO's RTL left one survivor that the first case
does not catch::

    survivor 23 (all): rtl/ctr_apb_regs.sv:250: u_apb.u_regs.apb_paddr[8] stuck at 0 in 'ADDR_CGAIN: begin', in the logic of u_apb.u_regs.kpc (Yosys's $eq, pin A, bit 6 of 10)

The mutant writes ``kpc`` from a write at word 0x044 (byte address 0x110),
which is unmapped. On the ECO's RTL a write lands only if ``apb_pslverr`` is 0
and its word equals ``setup_word``. Outside reset both registers load at the
same capture edges from the same address, and 0x110 always gives an error, so
no sequence without a reset shows the mutant. ``rst_n`` clears
``apb_pslverr`` and leaves ``setup_word``, and a capture edge after the reset
reloads both. The shortest sequence that shows the mutant therefore has one
breach of APB3, a write with no setup phase:

1. a transfer at 0x110, which ends with ``apb_pslverr`` = 1 and
   ``setup_word`` = 0x044;
2. an ``rst_n`` pulse, with ``apb_psel`` 0 at every ``pclk`` edge from the
   end of that transfer to the write of step 3;
3. a write to 0x110 whose ``apb_psel`` and ``apb_penable`` rise together,
   with a nonzero ``kpc`` field. It completes with ``apb_pslverr`` = 0. The
   ECO's RTL writes nothing, and the mutant writes ``kpc``;
4. a ``CGAIN`` read, which returns 0 on the ECO's RTL and the written ``kpc``
   on the mutant.

A simulation of ``ctr_apb_regs`` with ``ctr_reset_sync``, outside the
repository, ran this sequence on the ECO's RTL and on the mutant side by side.
``kpc`` differed from step 3 on and the ``CGAIN`` read returned 0x0000000f
against 0. The same sequence without the pulse, and a legal write to 0x110,
gave no difference.

The ``apb`` run now ends with the sequence: a read of 0x110, an 8-cycle
``rst_n`` pulse under traffic, a write of 0x0F0F to 0x110 with no setup phase
in the first ``pclk`` cycle after the reset, and a ``CGAIN`` read. A write of
0x0A05 to ``CGAIN`` with no setup phase follows that read, lands, and is read
back. The testbench drives these writes as transfer kind 4, and the model
predicts them from its copies of ``setup_word`` and the last captured
``apb_pslverr`` (``tests/cases/README.rst``). The change is in
``eco/apb_bench.patch``, which applies to the files of release 1.0.

The runs below were made in copies built by ``make eco_source`` from the
patches of the commit that adds this section, and in a further copy with
mutant 23 planted by hand. There the ``kpc`` assignment leaves the
``ADDR_CGAIN`` item of the write case and is made under
``{word[9:7], 1'b0, word[5:0]} == ADDR_CGAIN``. The column of release 1.0
comes from a copy with ``eco/apb_bench.patch`` alone::

    make eco_source BUILD=DIR
    cd DIR_eco/source
    signoff run signoff/ctr_eco.toml --only design,bench,faults -j 4 -D build=X -D base=Y --out OUT
    signoff run signoff/ctr_eco.toml --only design,bench,mutants -j 8 -D build=X -D base=Y --out OUT
    signoff run signoff/ctr_eco.toml --only design,bench,coverage -j 8 -D build=X -D base=Y --out OUT
    python3 -m unittest discover -s tests/model
    python3 model/gen_vectors.py --out OUT/cases && diff -r -q -x README.rst OUT/cases tests/cases

The mutant fails the ``apb`` run::

    fail run/test=apb: BENCH FAIL apb: 1 errors, the first: APB transfer 640 (read 0x010) at pclk edge 1949: apb_prdata 0000000f, expected 00000000 under mask ffffffff

=========================================  ==================  ===================  ====================
check                                      ECO RTL             ECO RTL, mutant 23   release 1.0 RTL
=========================================  ==================  ===================  ====================
bench, ``apb``                             pass                fail (1 error)       fail (46 errors)
bench, the other eleven runs               pass                pass                 pass
faults                                     6 of 6              not run              not run
mutants, all and control                   28 of 30, 20 of 20  not run              not run
coverage, lines and branches               99.9%, 98.3%        not run              not run
=========================================  ==================  ===================  ====================

On release 1.0's RTL the ``apb`` run still fails through the moved writes of
the first case: three APB errors, and the output words after the ``APPLY``
that the write moved to ``CTRL`` starts. The ``rst_n`` pulse now ends those
output errors, so the run shows 46 errors where it showed 286. The new case
passes there. The ``apb`` run also passes in the four-state simulator on the
ECO's RTL and fails there on the mutant with the same error. The mutants check
leaves survivors 4 and 25, which the design review lists.

The model's unit tests ran 122 tests with one expected failure,
``test_vsb_timing_locks``, and no other failure. The new test,
``test_write_without_setup_after_reset``, failed on a model whose reset
keeps ``apb_pslverr``. All twelve runs regenerate equal to the patched
``tests/cases``, and only the files of ``apb`` change (5805 interpolants,
643 APB transfers).

Not run here: the gate-level bench and the sign-off of the ECO's layout.
