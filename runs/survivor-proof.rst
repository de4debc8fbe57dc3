Proofs of mutant survivors 4 and 23
===================================

The mutants check of the sign-off command (draw ``all``) leaves survivors 4
and 23 on the RTL of release 1.5. The design review, section Other
weaknesses, calls both equivalent by reasoning alone. This record gives the
property proofs that release 1.6 asks for, and what they do not cover.

- Survivor 4 (``tests/mutants/farrow_s1_a1_q_unreset.patch``,
  ``u_farrow.s1_a1_q`` never reset): proved. No output of ``ctr_top``
  changes, from reset, with ``rst_n``, ``test_mode`` and ``scan_en`` free
  in every step.
- Survivor 23 (``tests/mutants/acq_word_bit27.patch``, bit 27 of the
  unselected ``u_acq.word`` of channel 4 set): proved in mode func
  (``scan_en`` 0, ``test_mode`` and ``rst_n`` free). No output of
  ``ctr_top`` changes, from reset, under the composition step and the
  assumptions of section Mode func. With ``scan_en`` at 1 for 12
  ``clk_dsp`` cycles during a sweep and ``test_mode`` 0, which no mode of
  the interface specification allows, it changes outputs (section The port
  sequence); no bench run of the sign-off drives that input.

Since release 1.7 both proofs hold with no memory test running (section
Release 1.7's RTL).

Release 1.7's RTL
-----------------

Release 1.7 adds the memory test (plan, section Memory test). ``ctr_acq``
takes ``memory_test_hold`` and ``test_capture`` and gives ``s7_held`` and
``capture_word``; ``ctr_config_cdc`` takes ``take_memory_test`` and gives
``memory_test_now``; ``ctr_top`` gives the context store ``s7_void``
(``s7_stale`` or ``s7_held``) in place of ``s7_stale``. The release 1.6
harnesses left the new inputs unconnected. The reader left them undriven,
and ``setundef -undriven -anyseq`` made each a free value in every step,
one for each copy. A run of ``make survivor_proof`` on dcae77b, stopped
after its first results, had ``s23_peak`` end ERROR (exit 16): the
induction failed on ``channel_regs`` (``survivor_peak.sv`` line 505 of
then), which holds the capture registers. The free ``test_capture`` of
each copy feeds them; the failure was not traced further.

Commit a32d1fa changes the harnesses; the assertions of release 1.6, the
invariants, the assumptions and the engines stay as they were.

- ``survivor_loops.sv``, ``survivor_metric.sv`` and ``survivor_peak.sv``
  tie ``memory_test_hold`` and ``test_capture`` of every ``ctr_acq`` to 0.
  These are the values that ``ctr_mbist_seq`` and ``ctr_mbist_check`` give
  while no test runs: ``memory_test_hold`` is the sequencer's ``busy``,
  and the capture load is the check's ``read_2``, a delay of the
  command's read bits, which are 0 from reset, 0 at the edge that ends a
  test and 0 between tests. The proofs are therefore of
  the function with no memory test running.
- ``survivor_metric.sv`` and ``survivor_peak.sv`` tie ``ctr_config_cdc``'s
  ``take_memory_test`` to 0 (a transfer without ``MEMTEST``); its
  ``memory_test_now`` reaches nothing in the harness, as no sequencer is
  in it. Each context store takes ``s7_stale`` or its copy's ``s7_held``,
  as ``ctr_top``'s ``s7_void``.
- ``survivor_loops.sv`` also asserts ``s7_held`` and ``capture_word`` of
  the two copies equal in every step: with them the miter again covers
  every output that leaves the three units. In task ``peak``
  ``capture_word`` is the capture registers, which the invariant already
  holds equal (``channel_regs``), and ``s7_held`` goes only to its copy's
  context store.

Composition, added to the step of section Mode func and to survivor 4's:
in ``ctr_top`` ``s7_held`` goes only to ``s7_void``, and ``capture_word``
only to the ``word`` of each ``ctr_mbist_check``. There it counts only
through ``failure``, which needs ``read_3``, a further delay of the same
read bits and so 0 with no test running. With no test running the
captured words reach no output. This is
reasoning on the RTL, not a run.

Command, at d046f83 (harnesses of a32d1fa; d046f83 changes only
``tools/README.rst``), with the output folder outside the repository::

    make survivor_proof SURVIVOR_PROOF=/var/cache/ctr-build/proofs/survivor_proof_d046f83

Exit 0, 249.8 s wall, on the default of 4 cores, beside other work on the
machine. ``make -j1 --no-print-directory test_proofs`` at the same commit,
as ``make test``'s group proofs runs it, exited 0 in 280 s wall in all,
pair_proof included, with the same statuses. Tools: SBY v0.68, Yosys
0.69+post with ``read_slang``, Yices 2.7.0, ABC 1.01 (``yosys-abc``),
Verilator 5.046.

========================  ==============  ======  ====  =============  =============================
run                       task            status  exit  wall s         model
                                                        (test_proofs)
========================  ==============  ======  ====  =============  =============================
``s23_peak``              ``peak``        PASS    0     175.1 (175.6)  19,235 cells, 2,444 FF bits
``s4_wave``               ``wave``        PASS    0     102.2 (89.8)   1,041, 1,718, 35,603
``s4_wave_stuck``         ``wave``        FAIL    2     66.9 (65.1)    1,026, 1,705, 35,440
``s4_reach``              ``wave``        FAIL    2     93.4 (89.8)    1,041, 1,718, 35,605
``s4_loops_unqualified``  ``loops``       FAIL    2     63.7 (62.9)    1,561, 3,092, 32,365
``s23_peak_bit0``         ``peak_bmc``    FAIL    2     57.9 (58.2)    14,522 cells
``s23_metric``            ``metric``      PASS    0     51.8 (70.2)    9,183 cells, 1,134 FF bits
``s4_loops``              ``loops``       PASS    0     46.4 (45.6)    1,561, 3,092, 32,413
``s23_metric_unclear``    ``metric_bmc``  FAIL    2     22.0 (24.2)    9,169 cells
========================  ==============  ======  ====  =============  =============================

The model column gives the AIGER header (inputs, latches, AND gates) for
the ABC runs and the cells and flip-flop bits of ``stat`` for the yices
runs, as in the tables below. Those of ``s23_metric``, ``s23_peak``,
``s4_wave``, ``s4_wave_stuck`` and ``s4_reach`` equal release 1.6's: the
tied memory test logic folds away. ``s4_loops`` and
``s4_loops_unqualified`` have 769 AND gates more than release 1.6's
31,644 and 31,596, and 11 outputs, two more, for the assertions on
``s7_held`` and ``capture_word``. ``survivor_cut.py`` cut the pairs of
release 1.6: 13 in task ``wave``, 40 in ``loops``, 2 in ``peak``.
``survivor_init.py`` started the registers of release 1.6 at their reset
value: 83 flip-flops in ``s4_wave``, 177 flip-flops and 36 latches in
``s4_loops``, 143 in ``s23_metric`` and 309 in ``s23_peak``.

The must-fail runs of this command:

- ``s4_wave_stuck``: FAIL at step 15 on ``s6_on_i`` and the ``z4``
  assertion (``survivor_farrow.sv`` lines 229 and 233); the copies'
  ``s3_y_q`` first differ at step 9. In ``make test_proofs`` it failed at
  step 17 on ``out_i`` (line 221); ABC's PDR gives other
  counterexamples from run to run, as noted below.
- ``s4_loops_unqualified``: FAIL at step 17 on ``s7_acq`` (now
  ``survivor_loops.sv`` line 240); the copies' ``z4_i`` differ at step 16
  (0x2240 and 0x0080).
- ``s4_reach``: FAIL at step 5; the copies' ``s3_y_q`` differ there.
- ``s23_peak_bit0``: FAIL at step 101 on ``related`` for the stage-7
  record (now ``survivor_peak.sv`` line 552), copy a's ``s7_acq``
  0x4c04400 and copy b's 0x6c04400, as in release 1.6.
- ``s23_metric_unclear``: FAIL at step 31 on the ``SWEEP`` bound (now
  ``survivor_metric.sv`` line 424): channel 0, address 0, ``KM1`` 0,
  stored record 0x800000; the tracked word holds its free first value 8.

The scan probes printed the same 18 of 18 stimuli with ``scan_en`` 0
(256,884 interpolants, 37,800 reads), and with ``scan_en`` 1 in cycles 99
to 110 ``s23_scan`` differed in 2,775 lines, the count of release 1.6,
while ``s23_scan_unchanged`` printed the same. The probe builds
``ctr_top`` of ``design.json`` with the memory test idle: no stimulus
writes ``MBIST_CTRL``.

The memory derivative ctr_pair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The proofs were not run on the file list of ``designs/ctr_pair.json``,
because that run would read the same files. The harnesses instantiate
units below ``ctr_top``: ``ctr_in``, ``ctr_farrow``, ``ctr_derot``,
``ctr_out``, ``ctr_ted``, ``ctr_cpd``, ``ctr_fd4``, ``ctr_tloop``,
``ctr_cloop``, ``ctr_acq``, ``ctr_ctx`` and ``ctr_config_cdc``, with
``NUM_CH`` 6. The ``[files]`` of ``tests/formal/survivor_farrow.sby``
and ``tests/formal/survivor_acq.sby`` name 12 and 7 files of ``rtl/``,
each in both file lists. The lists differ in ``rtl/ctr_memory_six.sv``
against ``rtl/ctr_memory_pair.sv`` (package ``ctr_memory_pkg``), and in
``rtl/ctr_sram_pair.sv`` and ``rtl/ctr_sram_pairs.sv``. Only
``ctr_top`` reads ``ctr_memory_pkg``, and no harness instantiates
``ctr_top`` or an SRAM wrapper. The models are therefore the same for
both lists.

What differs is the composition step, an argument on ``ctr_top``. In
``ctr_pair`` the acquisition's SRAM pins go to ``ctr_sram_pairs``, so
equal pins still give equal macro pins. Task ``metric`` models each
channel's word alone. In ``ctr_pair`` that word is one half of a 256x64
word: a write changes only its channel's half (``A_BM`` from the write
enables), a read takes the channel's address (``macro_address`` by
``memory_enable[1]``), and no two channels of a macro access it in one
cycle, which ``make pair_proof`` proves with no memory test running. The
engine captures the read word at the edge after its read, before another
access of the macro can change ``A_DOUT``. The half-word mask and the
address select are read in the RTL and caught by bench faults
(``pair_mask_ones``, ``pair_mask_swap``, ``pair_address_low``); they
are not proved. The scan probe ran on the block's list only.

Runs on release 1.6's RTL
-------------------------

Command, at 816a59e, with the output folder outside the repository::

    make survivor_proof SURVIVOR_PROOF=/var/cache/ctr-build/wt-proof/survivor_proof_a

``make survivor_proof`` runs ``tools/survivor_proof.sh``: five SymbiYosys
runs, at most four at a time on one core each, then two probe runs of
survivor 23 side by side on two cores each. Exit 0, 150 s wall in all. A
second run into ``survivor_proof_b`` gave the same statuses in 156 s. Tools:
SBY v0.68, Yosys 0.69+post with ``read_slang``, ABC (``yosys-abc``),
Verilator 5.046. ``make test`` runs ``make survivor_proof`` after
``make pair_proof``.

At bfaf468 the script also runs survivor 23's proof in mode func, nine
SymbiYosys runs in all, and counts cores, not runs: a k-induction task
runs its base case and its induction step side by side, so task
``metric`` counts as two cores and task ``peak`` as one (its base case of
2 steps ends within 10 s). ``SURVIVOR_PROOF_CORES`` sets the cores, 4 by
default; below 4 the two probes run one after the other. The last run, on
two cores while layout runs used the rest of the machine, at bfaf468::

    SURVIVOR_PROOF_CORES=2 make survivor_proof SURVIVOR_PROOF=/var/cache/ctr-build/wt-proof/sp_final

Exit 0, 391.8 s wall (SymbiYosys runs 308 s, then the probes 40 s and
41 s). This is run 54 of the runs table. The same command with the
default of 4 cores on main at 518f1c2, whose survivor harnesses, patches
and ``tools/survivor_proof.sh`` equal bfaf468's, exited 0 in 254 s wall,
beside a layout sign-off of 8 threads. Tools: SBY v0.68, Yosys 0.69+post with ``read_slang``, Yices 2.7.0
(``yices-smt2``), ABC 1.01 (``yosys-abc``), Verilator 5.046. Statuses:

========================  ==============  ======  ====  ======
run                       task            status  exit  wall s
========================  ==============  ======  ====  ======
``s23_peak``              ``peak``        PASS    0     154.2
``s4_wave``               ``wave``        PASS    0     84.4
``s4_wave_stuck``         ``wave``        FAIL    2     52.2
``s4_reach``              ``wave``        FAIL    2     69.8
``s4_loops_unqualified``  ``loops``       FAIL    2     46.5
``s23_peak_bit0``         ``peak_bmc``    FAIL    2     42.0
``s23_metric``            ``metric``      PASS    0     33.4
``s4_loops``              ``loops``       PASS    0     31.5
``s23_metric_unclear``    ``metric_bmc``  FAIL    2     18.2
========================  ==============  ======  ====  ======

The scan probes printed as in runs a and b. The script was not run on
four cores. From these wall times, packed as the script packs them on
four cores, it would take about 200 s, an estimate: task ``peak`` alone
takes 154 s.

Survivor 4
----------

The mutant moves ``s1_a1_q`` out of the reset branch of ``ctr_farrow``. It
loads ``coefficient1(s0_q, ra_win_q[1], ra_win_q[2], ra_win_q[3])`` at
every rising edge of ``clk_dsp``, in reset too. With ``test_mode`` 0 the
reset synchronizer holds ``drst_n`` low over at least one edge, and at that
edge every source of ``s1_a1_q`` reads its reset value 0. With
``test_mode`` 1, ``rst_n`` acts on ``drst_n`` directly (interface
specification, Resets), and a reset that holds no edge leaves the mutant's
``s1_a1_q`` at its old value. At the first edge after such a reset
``s2_p_q`` differs; the difference then moves one stage an edge through
``s3_y_q``, the four products of ``u_derot`` and ``s5_z_i``, ``s5_z_q``
into ``u_out``, ``u_ted``, ``u_cpd`` and ``u_fd4``. That slot left stage 1
in reset, so its ``s5_strobe``, ``s5_ontime``, ``s6_ontime`` and
``s6_error_valid`` are 0.

Decomposition
~~~~~~~~~~~~~

The two designs share every unit but ``u_farrow``. Two miters cover the
units that a difference can reach; every other unit of ``ctr_top``
(``u_reset_sync_dsp``, ``u_reset_sync_apb``, ``u_apb``, ``u_in``, ``u_ctx``,
``u_tnco``, ``u_cnco``, ``u_sincos``, the SRAMs) is the same module in both
designs and takes its inputs from ports or from outputs that the miters
prove equal. Such a unit holds the same state and drives the same outputs
in both designs, and no combinational path runs from a miter's outputs
through one of them back to a miter's inputs within a cycle. This
composition step is an argument on ``rtl/ctr_top.sv``, not a run.

- Task ``wave`` of ``tests/formal/survivor_farrow.sby``
  (``tests/formal/survivor_farrow.sv``): ``u_in`` once, and ``u_farrow``,
  ``u_derot``, ``u_out``, ``u_ted``, ``u_cpd``, ``u_fd4`` twice, copy a
  with ``rtl/ctr_farrow.sv``, copy b with the mutant. Every other input of
  these units (``s1_strobe``, ``s1_ontime``, ``s1_mu``, ``ra_win_i``,
  ``ra_win_q``, ``s3_sin``, ``s3_cos``, ``rc_g_on_i``, ``rc_g_on_q``,
  ``rd_gardner``, ``cfg_mode``, ``cfg_corner``) and every input of
  ``u_in`` is free in every step and the same for both copies. The
  assertions: ``out_i``, ``out_q``, ``out_tag``, ``out_valid``,
  ``out_sym``, ``s1_win_i``, ``s1_win_q``, ``s7_gardner``, ``s6_on_i``,
  ``s6_error_valid`` and ``s6_ec_valid`` equal; ``error`` equal where
  ``s6_error_valid`` is 1; ``s6_ec`` equal where ``s6_ec_valid`` is 1;
  ``z4_i`` and ``z4_q`` equal where ``u_in.s6_ontime`` is 1.
- Task ``loops`` (``tests/formal/survivor_loops.sv``): ``u_in`` once, and
  ``u_tloop``, ``u_cloop``, ``u_acq`` twice. Copy b takes copy a's
  ``error``, ``s6_ec``, ``z4_i`` and ``z4_q`` where their qualifier is 1
  and a free value where it is 0, which is what task ``wave`` allows;
  every other input, ``scan_en`` and the SRAM read data among them, is
  free and shared. The assertions: ``s7_timing``, ``s7_carrier``,
  ``s7_acq``, ``sram_memory_enable``, ``sram_write_enable``,
  ``sram_read_enable``, ``sram_address``, ``sram_write_data`` and
  ``stat_peak`` equal in every step, and since a32d1fa ``s7_held`` and
  ``capture_word``.

Together they cover every output of the changed units: the out ports, the
context writes (``wa_*``, ``wc_*``; ``wb_cphase`` comes from ``u_cnco``),
the SRAM pins and the peak status. ``u_acq``'s outputs to ``u_cloop``
(``track``, ``pilot_*``, ``load_*``, ``seed_*``) stay inside task
``loops``.

Clock and reset
~~~~~~~~~~~~~~~

Both tasks run ``multiclock on``, so every clock edge and every
asynchronous reset is in the model. ``tests/formal/survivor_top.v``
(``read_verilog -formal``, for ``$global_clock`` and ``$initstate``) is the
formal top: ``clk`` toggles at every step, ``rst_n`` is low in the first
step and free in every later step. A reset can thus start and end between
two rising edges, as ``test_mode`` 1 allows, or span edges, as the
synchronizer's output does; the free reset covers both and every
sequence of them. ``clk`` starting low makes the first step a low phase.
A clock that stalls adds no behaviour: between two rising edges only
whether ``rst_n`` was low and whether it is low at the edge matter, and the
alternating clock gives both. The mutant's ``s1_a1_q`` has a free first
value and keeps it across a reset without an edge. The clock-gate cell in
``u_acq`` is the latch model ``tests/formal/sg13g2_slgcp_1.sv``.

Model reductions
~~~~~~~~~~~~~~~~

Each is applied by the ``.sby`` script after ``flatten`` and
``setundef -undriven -anyseq``, which makes every harness input free in
every step.

- Arithmetic cut (``tests/formal/survivor_cut.py``). A cell of copy b and
  a cell of copy a are twins when they have the same type and parameters
  and the same operands once copy b's names (``u_farrow_b``,
  ``g_copy[1]``) read as copy a's. Copy a's result becomes any value in
  every step; copy b's result is copy a's where both operand sets are
  equal and any value otherwise. This over-approximates every pair of
  equal functions, so a pass holds for the real ones. Task ``wave`` cuts
  the ``$mul`` cells (13 pairs: ``horner2`` of the q rail, the four
  products of ``u_derot``, two of ``u_ted``, six of ``u_fd4``; 7
  multipliers without a twin stay whole). Task ``loops`` cuts ``$add``,
  ``$sub``, ``$mul``, ``$neg``, the shifts and ``$lt``, ``$le``, ``$gt``,
  ``$ge`` (40 pairs; 13 cells without a twin stay).
- Reset values as first values (``tests/formal/survivor_init.py``). Every
  ``$adff`` and ``$adffe`` starts at its reset value and every latch at 0.
  ``rst_n`` is low and ``clk`` low in the first step, so their first values
  are never seen. Flip-flops without a reset (the mutant's ``s1_a1_q``)
  keep a free first value.
- Sharing. After ``techmap``, ``opt -fast -share_all`` merges cells with
  the same type and inputs, flip-flops included; ``keep`` protects the free
  values (``$anyseq``) and the flip-flops without a reset from it.
- ``abc scorr; pdr``: ABC's signal correspondence merges latches that it
  proves equal by induction before PDR runs. It keeps the model's
  sequential behaviour.

A probe run, not kept, showed why the free values must not be merged: an
``opt_merge -share_all`` over them tied every free input of one width to
one value, and a wrong PASS followed. The ``keep`` attributes prevent it.

Results
~~~~~~~

Wall time is the task's, from ``tools/survivor_proof.sh``, runs a and b.
Inputs, latches and AND gates are the AIGER model's header, before ABC's
folding and ``scorr``. Pairs are those of the arithmetic cut; flip-flops are
those that ``survivor_init.py`` starts at their reset value.

========================  =========  ======  ============  ======================  =====  ===========
run                       copy b     status  wall s a, b   inputs, latches, ANDs   pairs  flip-flops,
                                                                                          latches
========================  =========  ======  ============  ======================  =====  ===========
``s4_wave``               survivor   PASS    83.9, 107.1   1,041, 1,718, 35,603    13     83, 0
``s4_loops``              survivor   PASS    38.4, 39.6    1,561, 3,092, 31,644    40     177, 36
``s4_wave_stuck``         bit 0      FAIL    61.6, 53.2    1,026, 1,705, 35,440    13     84, 0
                          stuck
``s4_loops_unqualified``  survivor   FAIL    56.6, 55.1    1,561, 3,092, 31,596    40     177, 36
``s4_reach``              survivor   FAIL    62.5, 67.3    1,041, 1,718, 35,605    13     83, 0
========================  =========  ======  ============  ======================  =====  ===========

In run a ABC proved the last output of ``s4_wave`` in frame 13 (45.4 s of
engine time); ``s4_loops`` was proved at once after ``scorr``. PASS stands
on the status alone; UNKNOWN, TIMEOUT and ERROR fail the script (timeout
600 s a task).

Must-fail runs
~~~~~~~~~~~~~~

``tests/formal/survivor_trace.py`` reads each counterexample (steps from 0,
``clk`` rising at odd steps). The traces below are run a's. ABC's PDR gives
each output a time slice, so the same model gave other counterexamples in
run b (noted); the statuses did not change.

- ``s4_wave_stuck``: task ``wave`` with
  ``tests/mutants/farrow_s1_a1_q_bit0_stuck.patch``, bit 0 of ``s1_a1_q``
  stuck at 1 outside reset. FAIL (exit 2) on ``s6_on_i[0] == s6_on_i[1]``
  and on the ``z4`` assertion (``survivor_farrow.sv`` lines 229 and 233) at
  step 25: reset over steps 0 and 1; from the edge of step 3 the two
  ``s1_a1_q`` differ in bit 0 (0 and 1); the copies' ``s3_y_q`` first
  differ at step 19 (0x800 and 0x7FF, free values of the cut products);
  ``u_in.s6_ontime`` is 1 at step 25. In run b the assertion on ``out_i``
  (line 221) failed at step 15. The mutant changes real interpolants too:
  ``tests/formal/survivor_scan_probe.sh`` on it prints other interpolants
  than the RTL in all 18 stimuli of mode func (a run by hand).
- ``s4_loops_unqualified``: task ``loops`` with
  ``tests/formal/survivor_loops_unqualified.patch``, copy b's ``z4_i`` free
  also in on-time samples. FAIL (exit 2) on ``s7_acq[0] == s7_acq[1]``
  (``survivor_loops.sv`` line 231) at step 17: ``u_in.s6_ontime`` is 1 at
  steps 15 and 16, the copies' ``z4_i`` differ at step 16 (0x1024 and
  0x0500), and at step 17 the copies' ``s7_acq`` hold ``SWEEP`` with
  different ``fd_i``. Run b gave the same trace.
- ``s4_reach``: task ``wave`` with the survivor-4 mutant and
  ``tests/formal/survivor_farrow_reach.patch``, which asserts that the
  copies' ``s3_y_q`` never differ. FAIL (exit 2) at step 5: reset in step
  0; at the edge of step 1, which the reset of step 0 still holds for copy
  a, copy b's ``s1_a1_q`` loads 0x7FAB from the free context read; at step
  3 the copies' ``s2_p_q`` differ, at step 5 their ``s3_y_q``. The model
  thus reaches the difference that the proof shows harmless. In the RTL
  the context read is 0 in reset; the model's free read covers that value,
  the value kept over a reset without an edge, and every other.

Survivor 23
-----------

The port sequence
~~~~~~~~~~~~~~~~~

``tests/formal/survivor_scan_probe.sh`` builds ``ctr_top`` twice in
Verilator, on the RTL and on the mutant, each with the bench
``tests/formal/survivor_scan_probe.sv``, the clock-gate model
``tests/formal/sg13g2_slgcp_1.sv`` and the kit's functional SRAM model
(``RM_IHPSG13_1P_256x32_c2_bm_bist.v`` with ``FUNCTIONAL``). The stimulus,
``clk_dsp`` 8 ns and ``pclk`` 20 ns, inputs changed at falling edges,
``test_mode`` 0:

1. ``rst_n`` low for 4 ``pclk`` cycles, then 4 cycles idle.
2. APB writes: ``SWEEP_SIZE`` = 0x00000002 (``KM1`` 2), ``SWEEP_STEP`` =
   0x00000100, ``CTRL`` = 0x00000001 (``APPLY``); 4 ``pclk`` cycles.
3. From then on one sample every ``clk_dsp`` cycle, ``in_valid`` 1, tags
   0 to 5 in turn, ``in_i`` and ``in_q`` from a 16-bit LFSR (seed 0xACE1,
   taps 16, 14, 13, 11).
4. ``scan_en`` 1 in ``clk_dsp`` cycles 99 to 110 of the bench's count,
   during the sweep, and 0 otherwise.
5. 300 rounds of reads of ``ACQ`` and ``PEAK[0]`` to ``PEAK[5]``.

With ``scan_en`` 0 throughout, both designs print the same 14,248
interpolants and 2,100 reads. With step 4, they differ in 2,775 lines:
``PEAK[4]`` reads 1 on the RTL and 0 on the mutant in 299 of 300 rounds,
and channel 4's interpolants differ from bench cycle 143 on (``out_i``
0x0A3 against 0x0A5 there). As a bad input, the same script on the
survivor-4 mutant, which this stimulus does not show, finds no difference
and exits 1 (run ``s23_scan_unchanged``).

Why, by reasoning on the RTL (the probe prints no internal signal). With
``scan_en`` 1 the clock gates of ``u_ctx`` run at every edge,
and ``stored_c.acq`` of every channel loads the stage-7 sample's
``wc_acq``, whatever its channel (``rtl/ctr_ctx.sv``). The channels'
acquisition states mix: channel 4 takes on a state in ``PEAK`` that
another channel wrote. In the mutant, that channel's peak search stored
``fd_i`` with bit 11 set (bit 27 of ``{fd_i, fd_q}``), because its
``word`` carried bit 27; channel 4's own ``word`` does not carry it, so
its comparison ``greater`` differs, and with it the peak index
(``PEAK[4]``) and the seed frequency that the carrier loop tracks.

The interface specification allows ``scan_en`` 1 only in mode ``shift``,
with ``test_mode`` 1 (section Modes). The RTL takes ``scan_en`` in any
mode, and the sequence above is a sequence at the ports of the RTL. The
sign-off's bench drives ``scan_en`` 0, so its mutants check cannot show
it; no bench run of the project drives this sequence.

Mode func: proved
~~~~~~~~~~~~~~~~~

With ``scan_en`` 0 channel 4's samples never meet another channel's
state. For a channel c other than 4 in ``PEAK`` the mutant's ``word``
carries bit 27, so after the first comparison the running maximum carries
it too, and every comparison gives the RTL's result as long as every
metric word read stays below 2^27. The first comparison (step 1) finds the
mutant's word greater than 0 in every case; the RTL takes the word or
keeps 0, and both results index and seed alike, because ``acq_dwell``
becomes 0 in both. With ``KM1`` 0 no comparison takes place before the
last step, and there the two ``greater`` results pick index ``KM1`` or
``acq_dwell`` and the products of ``acq_step`` or ``acq_dwell`` with
``f_step``, all 0. Every word read stays below 2^21 if at most 16 passes
each add a metric of at most 2^16 after the ``CLEAR`` pass wrote 0: every
``APPLY`` restarts every channel in ``START``, ``CLEAR``, ``SWEEP`` or
``PEAK`` (``ctr_config_cdc``), so ``KM1`` and ``PM1`` stay fixed through a
run, stale samples start no SRAM operation, and a late write of a
restarted channel lands before its ``CLEAR`` pass. Two tasks of
``tests/formal/survivor_acq.sby`` prove this by k-induction; each states,
beside its assertions, an invariant that makes them inductive.

- Task ``metric`` (``tests/formal/survivor_metric.sv``): ``u_config``
  (``ctr_config_cdc``, its ``pclk`` side free), ``u_in``, ``u_ctx``,
  ``u_acq`` of the RTL; one SRAM word, of an ``anyconst`` channel and
  address, modelled exactly (``A_DOUT`` gives the word read at the edge),
  every other read free. It asserts that every read of that word finds it
  below 2^21. The invariant: the step of ``CLEAR``, ``SWEEP`` and ``PEAK``
  stays within ``KM1`` and the pass of ``SWEEP`` within ``PM1``, for the
  stored records, the stage-6 record unless stale and the stage-7 record
  of a valid sample unless stale; a valid, unstale stage-6 record equals
  the stored record of its channel; a valid, unstale stage-7 record that
  is still acquiring finds its channel's stored record acquiring; and,
  where the tracked address is within ``KM1``, the tracked word after any
  write at the pins is 0 once ``CLEAR`` has passed the address, at most p
  2^16 in pass p of ``SWEEP`` before the step passes the address and (p +
  1) 2^16 after, and at most (``PM1`` + 1) 2^16 in ``PEAK``; an add that
  has started and has not reached the pins counts 2^16 beside the word.
- Task ``peak`` (``tests/formal/survivor_peak.sv``): ``u_config`` and
  ``u_in`` once, ``u_ctx`` and ``u_acq`` twice, copy b with the mutant.
  Every word that an SRAM gives in the cycle that the engine captures it
  is below 2^21 (assumed: the bound of task ``metric``). It asserts that
  the SRAM pins, ``stat_peak``, ``track``, ``pilot_track``, ``load_seed``,
  ``load_frequency``, ``seed_cint``, ``seed_cfreq`` and the stored states
  and lock bits agree in every step, and ``pilot_set`` and ``pilot_hold``
  where ``pilot_track`` is 1. The invariant: for every channel other than
  4, and for the stage-6 and the unstale stage-7 record of such a channel,
  copy b's record is copy a's with ``fd_i`` bit 11 set once a word was
  compared (``PEAK`` with ``acq_step`` above 1, or 1 or more in the second
  half), and equal otherwise; channel 4's records are equal; copy a's peak
  search holds ``fd_i``, ``fd_q`` and ``acq_dwell`` at 0 until it compares
  and a word below 2^21 after; its step stays within ``KM1`` and rests at
  ``KM1`` in the second half (stored records, the stage-6 record unless
  stale, the stage-7 record of a valid sample unless stale); a valid,
  unstale stage-6 record equals the stored record of its channel, and a
  valid, unstale stage-7 record in ``PEAK`` finds its channel's stored
  record in ``SWEEP`` or ``PEAK``; every register of the engine and the
  SRAM interface agrees, and ``s7_peak_index`` where a valid, unstale peak
  load follows; every captured word is below 2^21.

Both tasks share ``tests/formal/survivor_spacing.sv``, an invariant of
``u_in``: a sample accepted k cycles ago (k from 1 to 5) holds the slot
of then, nothing is accepted in the cycles blanked after a tag error, and
accepted samples of one channel in stages 1 to 7 are 6 cycles or more
apart.

Assumptions. ``scan_en`` is 0 (interface specification, section Modes:
mode func). Task ``peak`` assumes the bound that task ``metric`` proves.
Task ``peak`` cuts the products ``product_step`` and ``product_dwell``
(``tests/formal/survivor_cut.py``, type ``mul``, 2 pairs): copy a's
products are free values and copy b's equal copy a's where the operands
agree, since yices did not decide the miter of the multipliers. The cut
also loses that copy a's two products are one function,
``$signed({1'b0, x}) * 25'(cfg_f_step)`` of an 8-bit x, so the harness
assumes that they are equal where ``acq_step`` equals ``acq_dwell[7:0]``.
That holds of the RTL, so the model with it still over-approximates the
RTL. Without it the induction failed on ``seed_cint`` and ``seed_cfreq``
(``KM1`` 0, last step, copy a's free products unequal). ``test_mode`` is
free: the harnesses' ``rst_n`` (``drst_n``) and ``prst_n`` are free in
every step after the first, which covers the synchronized release of
``test_mode`` 0 and the direct reset of ``test_mode`` 1.

Composition. The two designs share every unit but ``u_acq``. The
acquisition's outputs go to ``u_cloop`` (``track``, ``pilot_*``,
``load_*``, ``seed_*``), to ``u_ctx`` (``s7_acq``), to the SRAMs and to
``u_apb`` (``stat_peak``). ``u_cloop`` reads ``pilot_set`` and
``pilot_hold`` only where ``pilot_track`` is 1 (``rtl/ctr_cloop.sv``,
``good``). ``u_ctx`` gives the acquisition records to ``u_acq`` only
(``rd_acq``) and their states to ``u_apb`` and to ``u_config``'s restart
rule (``stored_acq_state``), which task ``peak`` proves equal. Equal SRAM
pins give equal writes. Whatever the SRAMs hold at power-up, the engine
reads only addresses within ``KM1`` in ``SWEEP`` and ``PEAK``, task
``metric``'s invariant shows each such word written with 0 by the run's
``CLEAR`` pass before it is read, and every later write comes through pins
that task ``peak`` proves equal. Both designs thus read the same words,
and task ``peak`` gives both copies one read value. The carrier fields of
``u_ctx`` are written by ``u_cloop`` from equal inputs; in the harness
they take one free value for both copies, and the acquisition reads none
of them. This step is an argument on ``rtl/ctr_top.sv``, not a run.

The clock-gate model is ``tests/formal/survivor_slgcp.v``, which holds
the enable taken while ``CLK`` is low without the latch's transparent
path: with ``u_config`` in the harness, the latch model of
``sg13g2_slgcp_1.sv`` closes a combinational loop through
``restart_now`` and the context's stored states, which the model's
conversion refuses.

Results of survivor 23
~~~~~~~~~~~~~~~~~~~~~~

Wall times are run ``sp_final``'s. The model is the one that the
engines read: cells after ``techmap``, flip-flop bits on ``clk`` and
``pclk`` (beside them, the model's own registers on its global clock, 51
and 21, which hold the clock-gate enables and ``clk``), and the
assertions and assumptions together.

==============  ======  ======  ======  =========  ======  ===========  ===========
run             copy b  depth   status  wall s     cells   flip-flop    assertions,
                        steps                              bits         assumptions
==============  ======  ======  ======  =========  ======  ===========  ===========
``s23_metric``  none    16      PASS    33.4       9,183   1,134        79
``s23_peak``    bit 27  2       PASS    154.2      19,235  2,444        122
==============  ======  ======  ======  =========  ======  ===========  ===========

In ``s23_peak`` the base case passed in 7 s and the induction step took
the rest; ``survivor_init.py`` started 309 flip-flops of ``s23_peak`` and
143 of ``s23_metric`` at their reset value, and ``survivor_cut.py`` cut 2
pairs. PASS stands on the status alone; UNKNOWN, TIMEOUT and ERROR fail
the script (timeout 600 s a task).

Must-fail runs of survivor 23
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/formal/survivor_trace.py`` reads each counterexample. The traces
below are run ``sp_final``'s. A run of the script by hand before the
last edits of the harnesses (``sp_test``, two cores, exit 0, 500 s) gave
the same steps.

- ``s23_peak_bit0``: task ``peak_bmc`` (``abc bmc3``, 110 steps) with the
  mutant of ``tests/mutants/acq_word_bit0.patch`` as copy b and the
  stimulus of ``tests/formal/survivor_peak_stimulus.patch``. FAIL (exit
  2) at step 101 on ``related`` for the stage-7 record
  (``survivor_peak.sv`` line 530): channel 0's sample (``s7_select`` 1)
  leaves ``PEAK`` step 1 for the second half; copy a's ``s7_acq`` is
  0x4c04400 (``fd_q`` 2, the word of address 0), copy b's 0x6c04400
  (``fd_q`` 3, that word with bit 0 set); no product of the cut enters
  these records. The trace ends there. At
  channel 0's next sample the copies would compare word 3 with 2 and with
  3, so copy b's ``PEAK`` index would be 0 where copy a's is 1; that step
  is reasoning on the RTL, not part of the trace. The same stimulus on the
  survivor-23 mutant, by hand, found no counterexample in 110 steps (PASS,
  22 s).
- ``s23_metric_unclear``: task ``metric_bmc`` (``abc bmc3``, 80 steps)
  with ``tests/formal/survivor_metric_unclear.patch``, the ``CLEAR`` pass
  writing nothing. FAIL (exit 2) at step 31 on the ``SWEEP`` bound
  (``survivor_metric.sv`` line 407): the tracked word, of channel 0 at
  address 0 with ``KM1`` 0, still holds its first value 2 when channel 0
  enters ``SWEEP`` (stored record 0x800000: pass 0, step 0), where the
  bound is 0.

Attempts that did not decide
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The harnesses of commit 8a7c1f9, without the invariants, ended undecided
(TIMEOUT, 900 s) with ``abc scorr; pdr``. Their task ``peak`` also
asserted ``pilot_set`` and ``pilot_hold`` in every step, which is false:
in ``PEAK`` copy b's ``fd_i`` carries bit 11, and ``pilot_set`` compares
``fd_i`` with the pilot level. The runs by hand on the way to the
harnesses above, on this machine under other load, are below. A run that
was stopped has no status; none of them is a pass.

=======================================  =========================  ===============================  ==========
run, k-induction depth in steps          engine                     result                           wall s
=======================================  =========================  ===============================  ==========
``peak``, no cut, 16                     ``smtbmc yices``           base case pass, induction step   about 300
                                                                    unanswered, stopped
``peak``, no cut, 6 and 3                ``smtbmc yices``           induction step unanswered,       about 240,
                                                                    stopped                          110
``peak``, no cut                         ``abc pdr``                22 assertions proved, stopped    about 280
``peak``, cut, no product assumption, 6  ``smtbmc yices``           induction failed on              66
                                                                    ``seed_cint``, ``seed_cfreq``
                                                                    (ERROR)
``peak``, cut and assumption, 6          ``smtbmc yices``           PASS                             96, 156
``peak``, the same, 4 and 2              ``smtbmc yices``           PASS                             164, 143
``peak``, the same                       ``abc scorr; orpos; pdr``  stopped in ``scorr``             about 90
``peak``, the same                       ``abc orpos; pdr``         stopped in frame 2               about 150
``metric``, 16                           ``smtbmc yices``           PASS                             39
``metric``, 12                           ``smtbmc yices``           induction failed on the          33
                                                                    ``PEAK`` bound (ERROR)
``peak_bmc``, bit-0 mutant, free inputs  ``abc bmc3``               frame 40 after 60 s, about 10 s  about 150
                                                                    a frame, stopped
=======================================  =========================  ===============================  ==========

The multipliers of ``product_step`` and ``product_dwell`` in both copies
made the induction step of task ``peak`` too hard for yices; after the
cut the same invariant was proved. ``abc pdr`` takes each assertion
alone, and the conjunction (``orpos``) did not converge either. Task
``metric`` needs 8 cycles, the span of an add from its start to its
write. The free search for the bit-0 mutant slowed with depth before it
reached the peak search, so its must-fail run uses one stimulus.

Findings
--------

- Survivor 23 is not equivalent in every state that the RTL allows: the
  port sequence above shows it with ``scan_en`` 1 in mode func's
  ``test_mode`` 0. In mode func proper (``scan_en`` 0) it is proved
  equivalent by tasks ``metric`` and ``peak``.
- The bit-27 OR applied to the selected channel's word, a first candidate
  for the must-fail mutant of survivor 23, changes no output by the same
  reasoning: every word of that channel and its running maximum then carry
  bit 27 alike. The must-fail mutant is bit 0 instead
  (``tests/mutants/acq_word_bit0.patch``): it ranks two words that differ
  in bit 0 alone as equal, so words 2 and 3 at steps 0 and 1 give
  ``PEAK`` index 0 where the RTL gives 1. The scan probe's stimulus does
  not show it (no such pair of words arises); run ``s23_peak_bit0`` does.
- The harness of task ``peak`` at 8a7c1f9 asserted ``pilot_set`` and
  ``pilot_hold`` equal in every step, which the mutant breaks in ``PEAK``
  without changing an output.
- ``tests/mutants/acq_word_bit27.patch`` names the mutant as number 25 of
  sign-off run 12; the draw of run 26 numbers it 23, as the design review
  says.

Limits
------

- With no memory test running only, since release 1.7: the harnesses tie
  the test's hold, capture loads and request to 0. A running test and the
  function after a test are not in the proofs.
- ``NUM_CH`` 6 only, the block ``ctr``. The proofs were not run on
  ``ctr_pair``'s file list, which gives the same models; its composition
  step rests on the SRAM wrapper as section The memory derivative ctr_pair
  states.
- Survivor 4's proof assumes the composition step above and the
  clock-gate latch model of ``u_acq`` (the cell's Liberty function, not
  the kit's Verilog model). Everything outside the two miters is not in a
  model.
- The cut over-approximates the arithmetic of both copies; a pass stands
  for every function that both copies share. The counterexamples of the
  must-fail runs carry free products and are not traces of the real
  arithmetic; the mutant of ``s4_wave_stuck`` changes the real interpolants
  by changing ``s2_p_q``, whose adder is not cut.
- The proofs hold at the edges of the model: glitches, setup and hold are
  static timing's. A reset that releases within a step of a clock edge is
  taken as released before it.
- Survivor 23's scan kill rests on one bench in one simulator (Verilator)
  with the kit's functional SRAM model; it was not run in the sign-off's
  bench.
- Survivor 23's proof in mode func assumes the composition step of its
  section, the clock-gate model ``survivor_slgcp.v`` (no transparent
  path), and the SRAM's read as the tracked word models it: ``A_DOUT``
  gives the word read at the edge in the cycle after it. The cut of the
  products and the assumption that restores their congruence stand as
  stated there. Its k-induction tasks state their invariants by hand; a
  pass shows them inductive, not minimal.
- The must-fail run of task ``peak`` drives one stimulus; it shows that
  the harness fails on the bit-0 mutant, not how far a free search
  reaches.
