Run 13: survivors of the mutants check
======================================

Sign-off run 12 left three mutants of the draw ``all`` alive: survivors 4,
23 and 25. Run 13 adds a directed case to the ``apb`` run that kills
survivor 23. Survivors 4 and 25 change no output of the block by the
reasoning below, but the equivalence checker proves neither, so both remain
survivors. The proof commands and the checker's settings are in
``tools/README.rst`` (Equivalence, Mutant proofs of run 13).
Run 13 is the mutants check alone, at dbeb7aa, in a build folder of its
own::

    signoff run signoff/ctr.toml --only lock,design,bench,mutants -j 4 --out build/signoff/mutants

Its verdict is ``SIGNOFF PARTIAL`` (lock, design, bench and mutants pass;
bench 16 of 16 items, mutants check 152 s).

Figures
-------

===================================  ====================  ====================
figure                               run 12 (sign-off)     run 13 (mutants)
===================================  ====================  ====================
commit                               d3d65ff               dbeb7aa
mutants, all                         27 of 30 (90.0 %)     28 of 30 (93.3 %)
mutants, control                     20 of 20 (100 %)      20 of 20 (100 %)
set aside by rule (all)              1 (number 18)         1 (number 18)
proved equivalent by sign-off        0                     0
survivors                            4, 23, 25             4, 25
===================================  ====================  ====================

The bars are 26 of 30 (85 %) and 14 of 20 (70 %).

Survivor 23: caught
-------------------

Mutant: ``rtl/ctr_apb_regs.sv:233: u_apb.u_regs.apb_paddr[8] stuck at 0 in
'ADDR_CGAIN: begin', in the logic of u_apb.u_regs.kpc``.

Cause. The mutant changes only the ``ADDR_CGAIN`` match of the write decode
of ``kpc``, so a write that completes with ``apb_paddr`` = 0x110 writes
``KPC``. The error response is registered in the setup phase from the
unchanged decode, and ``write`` requires ``apb_pslverr`` = 0. A write to
0x110 whose address holds still therefore returns ``apb_pslverr`` = 1 and
writes nothing, with or without the mutant. The ``apb`` run's 170 unmapped
one-bit neighbours, 0x110 among them, cannot show it. The mutant shows only
when ``apb_paddr`` changes between the setup and the access phase, which
APB3 forbids.

Case. The ``apb`` run ends with three transfers at ``pclk`` edges 1800,
1803 and 1806: a write of 0x0101 with the setup phase at ``CGAIN`` (0x010)
and the access phase at 0x110, a write of 0x0101 with the setup phase at
0x110 and the access phase at ``CGAIN``, and a read of ``CGAIN``. The model
gives ``apb_pslverr`` 0, then 1, and reads 0x0A04, the value of the run's
configuration. The bench drives such writes as transfer kind 3 of
``apb.hex`` (``tests/cases/README.rst``). The model test
``test_moved_address_writes_change_nothing`` checks the three responses.

Kill. Mutant 23 ends the ``apb`` run of run 13 with::

    BENCH FAIL apb: 1 errors, the first: APB transfer 597 (read 0x010) at pclk edge 1806: apb_prdata 00000a01, expected 00000a04 under mask ffffffff

The block specification (Registers) says that read data and the error
response are registered in the setup phase. It does not say which phase's
address selects the register that a write changes, nor what a transfer
whose address changes between the phases does. ``u_apb`` takes the
register from the access phase. The case checks that behaviour as the RTL
has it.

A weakness follows from the same split, found by reading the RTL and not
run: a write with the setup phase at a writable register and the access
phase at ``CTRL`` passes no pending check, so while a transfer is pending it
toggles ``u_apb.u_config.request`` again and reloads the holding register
that ``clk_dsp`` may be reading. Only a master that breaks APB3 can do it.

The mutant proof script gives exit 1 on this mutant (NOT-EQUIVALENT,
``out_i[0]`` differs), the proof script's failure on a known bad input.

Survivor 4: equivalent by reasoning, not proved
-----------------------------------------------

Mutant: ``rtl/ctr_farrow.sv:61: u_farrow.s1_a1_q is never reset``.

Cause. ``s1_a1_q`` loads ``coefficient1`` of ``s0_q`` and
``ra_win_q[1:3]`` at every ``clk_dsp`` edge. Each of these comes from a
register that ``drst_n`` clears (``u_in`` and ``u_ctx``), so an edge while
``drst_n`` is low loads 0. With ``test_mode`` at 0, ``drst_n`` rises only at
a ``clk_dsp`` edge after two edges of the synchronizer, and the mutant's
``s1_a1_q`` is 0 when ``drst_n`` rises. In test mode, ``rst_n`` can pulse
between two edges and leave a stale ``s1_a1_q``. It then reaches
``s2_p_q`` at the first edge, but ``s2_mu`` is 0 at that edge (``s1_mu``
is still at its reset value), and ``horner2`` multiplies ``s2_p_q`` by
``s2_mu``, so ``s3_y_q`` is the same. No port or register that the bench
can read shows the mutant. The RTL ties ``scan_out`` to 0, so the scan
chains do not show it either.

Proofs, with ``tests/mutants/farrow_s1_a1_q_unreset.patch`` and the mutant
proof script:

- synthesis: exit 0, EQUIVALENT: the mutant's netlist equals the mutated
  RTL (mode settled, ``scan_en`` = ``test_mode`` = 0).
- proof: exit 2, INCONCLUSIVE: the unchanged RTL against the mutant's
  netlist in mode reset, with 1,500 s of budget; the search for a relation
  used up its share at 1,095 s and found no relation between the registers
  and no trace.

These further jobs of the equivalence checker on the same inputs were run by
hand; none is a proof:

- mode reset with ``scan_en`` and ``test_mode`` free: INCONCLUSIVE with
  900 s of budget, no relation between the registers.
- mode settled: INCONCLUSIVE, no relation between the registers.
- mode reset with the registers that the reset leaves unset chosen after
  it: INCONCLUSIVE after 1,500 s. The checker lists all 4,775 registers of
  the mutant's netlist as set by the reset.
- ``ctr_farrow`` alone, in mode reset: exit 1, NOT-EQUIVALENT on
  ``s3_y_q[0]``. At the module's border the inputs may be non-zero while
  ``rst_n`` is low, which ``ctr_top`` never gives.
- ``ctr_farrow`` with every input taken from a register that ``rst_n``
  clears: INCONCLUSIVE with 600 s of budget, 54 compare points undecided.

The difference needs a relation that holds only while ``drst_n`` is high
(the two ``s1_a1_q`` equal), and none of these searches finds one.

Survivor 25: equivalent by reasoning, not proved
------------------------------------------------

Mutant: ``rtl/ctr_acq.sv:125: bit 27 of a constant inverted in
's6_select[c] ? capture[c] : 32'd0', in the logic of u_acq.word``. With
the mutant, ``word`` carries bit 27 whenever channel 4 is not in stage 6.

Cause. ``word`` is read only in state ``PEAK``, by ``greater`` and by the
load of ``fd_i``, ``fd_q``. Every metric word that ``PEAK`` reads was
cleared by ``CLEAR`` and then summed by at most 16 passes of metrics of at
most 65,536 (``|fd_i| + |fd_q|`` of two S16 values), so it stays below
2^21. ``PEAK`` enters with ``fd_i`` = ``fd_q`` = 0 and ``acq_dwell`` = 0.
With the mutant, the first comparison at step 1 always takes the word,
with the same ``acq_dwell`` of 0 that the unchanged RTL keeps when it does
not take it; from then on the best word and every word read both carry
bit 27, and every comparison is the same. With ``KM1`` = 0 there is no
step 1, and the last comparison chooses between ``KM1`` and ``acq_dwell``,
both 0. The last comparison (``offset``,
``s7_peak_index``) is the same, and ``PEAK`` ends by clearing the ``acq``
fields, so neither the seed frequency nor ``PEAK[c]`` changes. The
difference in bit 11 of ``fd_i`` stays in the context of a channel in
``PEAK`` and is cleared on the way out.

Proofs, with ``tests/mutants/acq_word_bit27.patch`` and the mutant proof
script, 900 s of budget:

- synthesis: exit 0, EQUIVALENT.
- proof: exit 2, INCONCLUSIVE: the search for a relation used up its share
  at 754 s, no relation between the registers.

``ctr_acq`` alone, in mode reset, gives exit 1, NOT-EQUIVALENT on
``seed_cfreq[1]``: at the module's border, ``rd_acq`` and
``sram_read_data`` are free. In ``ctr_top`` the proof cuts the SRAM macros
out, so their read data are free too, and the bound on the metric words
that the argument needs is not available to the equivalence checker.

Open
----

Survivors 4 and 25 stay as survivors of the draw ``all``: each is
equivalent by the reasoning above, and no job of the equivalence checker
proved it. The mutants check passes with them, at 28 of 30 against the bar
of 26.
