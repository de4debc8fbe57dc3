Runs 72 to 74: the timing NCO over the whole TSTEP range
========================================================

Release 1.8 mends the timing NCO for ``TSTEP[c]`` above 0xF0000. The
interface specification (Ports and registers, Fields) allows every ``W`` from
0x10000 to 0xFFFFF. Release 1.7 held ``tacc`` in 20 bits (U4.16), in the
context file, the stage-1 register ``u_tnco.s1_tacc`` and its sum. At a strobe
``diff`` is below 65536, so ``diff + W`` reaches 2^20 for ``W`` above
0xF0000. The sum then wrapped to a small ``tacc``, the channel's next sample
strobed again with ``mu`` 0, and the channel made an interpolant at the wrong
instant. At ``W`` = 0xF8000 a channel made 0.133 interpolants a sample
against 65536 / ``W`` = 0.0645.

Change
------

Commit 661e899 holds ``tacc`` in 21 bits (U5.16) in ``group_a_t``
(``rtl/ctr_pkg.sv``), the ports ``ra_tacc`` and ``wa_tacc`` of ``ctr_ctx``,
``ctr_top`` and ``ctr_tnco``, and ``diff`` in 22 signed bits. ``tacc`` stays
below 2^20 + 65536 and ``d`` is at least 32768, so ``diff`` lies between
-``W`` and 2^20 + 32768 and ``diff + W`` never wraps. For ``W`` of 0xF0000 or
less the sum stays below 2^20, and every result is as before. The other uses
of ``W`` are the register bank and the configuration crossing, which store
its 20 bits. The model (``model/datapath.py``) and the plan (Timing NCO,
Context register file: 296 bits a channel) follow. The fault
``tests/faults/unsigned_borrow.patch`` and the survivor proofs' harnesses
(``tests/formal/survivor_peak.sv``, ``survivor_metric.sv``) take the new
widths. The layouts gain 7 scan flip-flops: 5,435 in ``ctr`` and
``ctr_compact``, 5,144 in ``ctr_pair``.

Run 72: the bench and the model
-------------------------------

The bench part ``timing_wide`` (host ``carrier_wrap``, ``model/parts.py``;
``tests/cases/README.rst``) pulses ``rst_n``, writes ``TSTEP[c]`` = 0xF8000,
0xFFFFF, 0xF4000, 0xF0000, 0xFC000 and 0x10000, ``TGAIN[c]`` = 0x0F0F and
every restart bit, applies them and drives in_i = 100, in_q = -100 on every
channel for 60,000 cycles. ``tctl`` stays 0, so each channel makes one
interpolant every ``W`` / 65536 of its samples. A first version as a
thirteenth run of the bench's list was refused by the sign-off command
(``bench/runs: 13 runs (at most 12)``), so it is a part.

- ``signoff run signoff/ctr.toml --only design,bench -j 4`` on the working
  tree of 661e899: bench PASS, 16 of 16 items.
- The same with release 1.7's ``rtl/`` (5c20d9a) and the new vectors and
  design file, in a copy outside the repository: bench FAIL on run
  ``test=carrier_wrap,part=timing_wide``, 6,035 errors, the first at edge
  60234 (``no interpolant expected, got out_valid 1 tag 0 sym 1``); the
  other runs pass.
- ``tests/model/test_timing_wide.py`` checks each channel's interpolant
  count against 65536 / ``W`` (within one), its spacing (the floor or ceiling
  of ``W`` / 65536 samples), the on-time alternation and ``tctl`` 0, and the
  NCO alone at ``W`` = 0xFFFFF over 200,000 samples. On the mended model: 6
  tests OK. On the model with ``tacc`` wrapped at 2^20: 9 failures, the count
  and spacing of channels 0, 1, 2 and 4 (0xF8000, 0xFFFFF, 0xF4000, 0xFC000)
  and the NCO's rate; channels 3 (0xF0000) and 5 (0x10000) pass there.
  Channel 0 makes 646 interpolants in 10,000 samples, 1,333 with the wrap.
- ``make vectors_check`` and ``make model_test`` at e6db0fd: exit 0. Every
  committed vector but the new parts' is unchanged.

Run 73: the three layouts
-------------------------

``make finish VARIANT=ctr``, ``pair`` and ``compact`` with ``THREADS=8`` at
661e899, from synthesis, the first two side by side. The ECO stage's worst
setup slack is on the flow's extraction at 6.25 ns, slow corner.

==================  ==============  ==============  ==============
figure              ``ctr``         compact         pair
==================  ==============  ==============  ==============
cells, final        48,660          48,164          46,854
cell area um2       753,197.4       748,672.2       721,911.7
utilization         64.49%          75.79%          74.59%
spare cells         874             874             855
ECO setup ns        +0.050          +0.042          +0.037
ECO hold ns         +0.121          +0.127          +0.137
==================  ==============  ==============  ==============

Layout ``ctr``'s ECO stage now ends above the flow's measured optimism of
0.035 ns (``runs/r27-correlation.rst``). ``ctr_pair``'s ends 0.003 ns under
its variant's margin of 0.04 ns and above that optimism. ``ctr``'s cell area
is 6,475.6 um2 (0.87%) above release 1.7's run 60. ``ctr_pair`` takes one
more spare group (855 cells against 836).

``signoff run NAME.toml --only slack,electrical -j 3`` on each build, the
six configurations side by side in pairs: every run's electrical check 19
of 19 and slack check 39 of 39.

==================  ==============  ==============  ==============
sign-off slack      ``ctr``         compact         pair
==================  ==============  ==============  ==============
setup, 142 MHz      +0.875 ns       +0.847 ns       +0.869 ns
setup, 160 MHz      +0.085 ns       +0.057 ns       +0.079 ns
hold                +0.115 ns       +0.124 ns       +0.127 ns
==================  ==============  ==============  ==============

``make register_slack`` (``scripts/register_slack.tcl``, 476b146) on
``ctr``'s build with these runs' parasitics: into ``u_tnco.s1_tacc``,
setup +1.049 ns at 142 MHz and +0.259 ns at 160 MHz (bit 15), hold
+0.365 ns at the fast corner. The script stops with an error on a
pattern that matches no cell (``REGISTERS='u_tnco.s9_tacc*'``: exit 2).

Run 74: the mutants check
-------------------------

``make bench_check`` at 661e899: mutants FAIL, 25 of 30 caught in the draw
over all modules (2 proved equivalent, 1 set aside) against the bar of 26,
20 of 20 in control logic. The draw of the strobe comparison follows its
text, which the wider ``diff`` changed: mutant 5 is now ``u_tnco.diff[5]``
inverted in ``diff < 22'sh10000``. 0x10000 is a multiple of 64, so no value
of ``diff`` crosses it when bit 5 flips, and the mutant changes no output.
The survivors were 5, 6 (``u_farrow.s1_a1_q`` never reset), 10
(``u_mbist.active`` stuck at 0 in the logic of ``u_mbist.tail``), 27 (bit 27
of the constant in ``u_acq.word``) and 32 (bit 3 of the constant in
``lowest = 6'(i)`` of ``g_mbist[5]``, for bit 11).

Mutant 32 shows only where a first failure's lowest failing bit is 11.
Every test pattern differs from another in bit 0 or bit 1, so only a word
of the function can give it. The part ``mbist_bits`` (1918cca, host
``vsb``; ``mbist_bits_pair`` in ``ctr_pair``) leaves 0x2AA in word 0 of
every SRAM by a one-step sweep on a constant input and drops the test's
first write by ``test_mode``; every macro then fails first at word 0, bit
11 (``MBIST_RESULT[m]`` = 0x0000CB00).

- ``signoff run signoff/ctr.toml --only design,bench,coverage,mutants -j 4``
  at 1918cca: mutants PASS, 26 of 30 (2 proved equivalent, 1 set aside), 20
  of 20; mutant 32 caught by ``test=vsb,part=mbist_bits``. Survivors 5, 6,
  10 and 27.
- The same on ``signoff/ctr_pair.toml``: mutants FAIL, 25 of 30 (1 set
  aside), 20 of 20. Survivors 4 (the strobe comparison, as ``ctr``'s 5), 6,
  10, 20 (the test pin of ``g_mbist[0]``'s check clock gate stuck at 1) and
  27. ``ctr_pair`` has no ``g_mbist[5]``. Each survivor changes no output:
  4 by the multiple of 64; 10 because ``tail`` then also counts the test's
  7,168 active edges, a multiple of 4; 20 because the check's delay
  registers then load zeros outside a test; 6 and 27 by the reasoning of
  ``runs/r13-mutants.rst``.
- ``tools/mutant_proof.sh`` with 900 s of budget on 3 threads:
  ``tests/mutants/tnco_strobe_diff_bit5.patch`` EQUIVALENT in both proofs
  (synthesis, and reset) on ``design.json`` and on ``designs/ctr_pair.json``;
  ``tests/mutants/mbist_seq_tail_active.patch`` and
  ``tests/mutants/mbist_check_gate_test_enable.patch`` (every macro's check,
  a superset of mutant 20) on ``designs/ctr_pair.json``: synthesis
  EQUIVALENT, reset INCONCLUSIVE (no relation between the registers found
  in 649 s and 670 s).

``ctr_pair``'s mutants check stays open as the row ``ctr_pair*:mutants:all``
of ``signoff/pending``, whose reason starts with ``tool:``: the command's
proof leaves equivalent mutants undecided, and no test can catch them.

- ``make test_proofs`` at e6db0fd (pair and survivor proofs on the new
  widths): exit 0.
