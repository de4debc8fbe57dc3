Proof of the memory derivative's slot schedule
==============================================

The proof of the plan's section Memory derivative, subsection Slot schedule:
no ``RM_IHPSG13_1P_256x64_c2_bm_bist`` of ``ctr_pair`` sees both channels'
memory enables at 1 in one cycle, and none sees ``A_WEN`` and ``A_REN`` at 1
together (no write-through), at ``NUM_CH`` 4, 5 and 6, in every state that
the RTL reaches from reset with no memory test running.

Release 1.7's RTL
-----------------

Release 1.7 adds the memory test (plan, section Memory test). ``ctr_acq``
takes ``memory_test_hold`` and ``test_capture``, and each ``ctr_sram_pair``
instantiates the test port ``ctr_mbist_port`` and holds two assertions of
it beside the collision assertion. On that RTL the release 1.6 harness
failed: ``read_slang`` stopped on ``pair_schedule.f``, which lacked
``rtl/ctr_mbist_port.sv``. Commit a32d1fa changes the harness and the
``.sby`` file; the properties and the engine stay as they were.

- ``tests/formal/pair_schedule.sv`` ties ``ctr_acq``'s
  ``memory_test_hold`` and ``test_capture`` to 0, and ``ctr_sram_pairs``'
  ``test_run`` and ``test_command`` to 0. These are the values that
  ``ctr_mbist_seq`` and ``ctr_mbist_check`` give while no test runs:
  ``memory_test_hold`` is ``busy``, the command register is 0 from reset
  and loads 0 at the edge that ends a test, and the capture load is the
  check's ``read_2``, 0 outside a test. The proof is therefore of the
  function with no memory test running. ``test_mode`` is a free input, as
  ``scan_en`` is, and goes to ``ctr_sram_pairs``. ``s7_held`` and
  ``capture_word`` are connected and read by nothing in the harness.
- ``tests/formal/pair_schedule.sby`` reads ``rtl/ctr_mbist_port.sv``. It
  requires 14, 18 and 21 clock-gate cells at ``NUM_CH`` 4, 5 and 6 (one
  more for each macro's test port), and as many latches in the cell tasks.
- The ``.sby`` file counts the assertions as read, before any
  optimization: four a macro, that is ``ctr_sram_pair``'s collision
  assertion, its two assertions of the test port (no access at the edges
  next to a change of ``A_BIST_EN``, no write-through on the test port)
  and the macro model's write-through assertion; 8 at ``NUM_CH`` 4, 12 at
  5 and at 6. The release 1.6 file counted 2 a macro after the cut's
  ``opt -full``. With the test's run and command at 0 the port's registers
  hold their reset value 0, and ``opt -full`` folds the two test-port
  assertions to true and merges equal ones, so the cut tasks keep 6 or 8
  after it. The cut's fan-in check then passes: no assertion's fan-in holds
  the port's clock gate.

Command, at d046f83 (harness of a32d1fa; d046f83 changes only
``tools/README.rst``), with the output folder outside the repository::

    make pair_proof PAIR_PROOF=/var/cache/ctr-build/proofs/pair_proof_d046f83

Exit 0, 27.1 s wall, one task at a time on one core. ``make test_proofs``
at the same commit ran it as well (section Run of make test_proofs below).
Tools as below.

==========  ==========  ======  ======  ======  ======  =======  =====================
task        clock gate  status  wall s  engine  frames  outputs  inputs, latches, ANDs
                                        s
==========  ==========  ======  ======  ======  ======  =======  =====================
ch4         cut         PASS    2.2     0.36    17      5        384, 114, 1,018
ch5         cut         PASS    1.6     0.29    18      7        416, 129, 1,169
ch6         cut         PASS    2.0     0.50    20      7        450, 146, 1,332
ch4_cell    modelled    PASS    3.7     1.73    35      8        401, 250, 1,616
ch5_cell    modelled    PASS    4.4     2.26    36      12       442, 294, 1,904
ch6_cell    modelled    PASS    5.5     1.73    31      12       475, 325, 2,119
==========  ==========  ======  ======  ======  ======  =======  =====================

Wall times are this command's; engine time, frames (the highest frame in
which an output was proved) and the AIGER header are those of the same
tasks in ``make test_proofs``'s folder ``build/ctr/pair_proof``. Outputs
are the AIGER model's bad-state properties, every one proved. In the cut
tasks they are the release 1.6 proof's 4, 6 and 6 and one that the two
folded test-port assertions became. In the cell tasks all four
assertions of every macro stand, and PDR proves the test port's two with
the port's clock gate modelled.

The must-fail runs ended as before:

- ``adjacent_map`` (task ``ch4``, ``tests/proofs/pair_adjacent_map.patch``):
  FAIL, exit 2, 4.8 s, both assertions of macro 0 failed at step 15,
  ``ctr_sram_pair.sv`` line 79 and the macro model's line 29. The trace of
  ``tests/formal/pair_trace.py`` is the one of section The map that
  collides, step for step: channel 1's read at step 11, channel 1's
  write-back and channel 0's read on macro 0 at step 14.
- ``gated_read_enable`` (task ``ch6``,
  ``tests/proofs/pair_gated_read_enable.patch``): ERROR, exit 16, 1.0 s,
  at the cut's fan-in check, the only error in its log.

Run of make test_proofs
~~~~~~~~~~~~~~~~~~~~~~~

``make -j1 --no-print-directory test_proofs``, as ``make test``'s group
proofs runs it, at d046f83 in a checkout whose ``build`` lies outside the
repository: exit 0, 280 s wall, pair_proof then survivor_proof (at most 4
cores). Its pair_proof part: the same statuses, tasks of 1.3 to 4.2 s,
``adjacent_map`` FAIL in 2.2 s with the same trace, ``gated_read_enable``
ERROR at the cut in 1.1 s.

Probe by hand: the hold free
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On a copy of a32d1fa's sources outside the repository, with
``memory_test_hold`` and ``test_capture`` free inputs in every cycle
instead of 0 (``test_run`` and ``test_command`` still 0): all six tasks
PASS, 1.7 to 5.0 s each. The slot schedule at the function port thus
holds whatever sequence the hold takes. This is a probe, not part of
``make pair_proof``; it does not model the test port in a running test.

Release 1.6
-----------

The sections below are the record of the proof on release 1.6's RTL, before
the memory test. Command, at 8fff569 (the same files as the branch commit bf2343a), with the output folder
outside the repository::

    make pair_proof PAIR_PROOF=/var/cache/ctr-build/proof/pair_proof

``make pair_proof`` runs ``tools/pair_proof.sh``, which runs the tasks of
``tests/formal/pair_schedule.sby`` one after the other, each on one core.
Exit 0, 20.7 s wall in all. A second run into another folder gave the same
statuses and the same counterexample. Tools: SBY v0.68, Yosys 0.69+post
with ``read_slang``, ABC 1.01 (``yosys-abc``).

Harness
~~~~~~~

``tests/formal/pair_schedule.sv`` instantiates the real ``ctr_in``,
``ctr_acq`` and ``ctr_sram_pairs`` (files of ``rtl/``, unchanged) and wires
them as ``rtl/ctr_top.sv`` does: ``s6_select``, ``s6_ontime``,
``s7_valid``, ``s7_stale``, ``s7_select`` from ``u_in`` to ``u_acq``, and
the per-channel SRAM interface from ``u_acq`` to ``u_sram``, with one clock
and one reset for the three, as ``drst_n`` is for them in ``ctr_top``.

- Every other input is a free input in every cycle: ``in_i``, ``in_q``,
  ``in_tag``, ``in_valid``, ``restart_now``, ``clear_err_now``,
  ``s1_strobe``, ``s1_ontime``, ``rd_acq`` (the context read: any
  acquisition state, step, pass and dwell in any sample), ``z4_i``,
  ``z4_q``, ``s6_on_i``, every ``cfg_*`` and ``scan_en``.
- Reset: ``rst_n`` is low in the first cycle and free after it. Free rather
  than held high, because a free reset covers every reset sequence: the
  reset synchronizer's output, a reset in any cycle and a held-high reset
  alike. Every register but the harness's own first-cycle flag starts with
  any value and is reset in that first cycle.
- The macro is ``tests/formal/RM_IHPSG13_1P_256x64_c2_bm_bist.sv``, a model
  kept in ``tests/formal``: its ``A_DOUT`` is any word in every cycle, and it
  holds the write-through assertion ``!(A_WEN && A_REN)`` at every clock
  edge, in reset too.
- The collision property is ``ctr_sram_pair``'s own immediate assertion,
  ``!(memory_enable[0] && memory_enable[1])`` at every clock edge with
  ``rst_n`` at 1, as of 8fff569. From the next RTL change it reads
  ``memory_enable !== 2'b11``, which is the same property in two states
  (the proof's) and passes an unknown pair in four; ``make pair_proof`` at
  that commit gave the same six PASS and the same counterexample. The script of the ``.sby`` file requires both assertions
  of every macro in the model: 4 at ``NUM_CH`` 4, 6 at 5 and at 6.
- The reader drives ``A_DOUT``'s never-assigned word and the reset branches
  of the RTL's registers with x. ``setundef -undriven -anyseq`` makes every
  x a free input in every cycle.

Engine
~~~~~~

``abc pdr`` (IC3), mode ``prove``, 900 s a task. A task passes on status
PASS alone. UNKNOWN, TIMEOUT and ERROR fail the script, as does a missing
tool or file.

The clock-gate cell
~~~~~~~~~~~~~~~~~~~

Tasks ``ch4``, ``ch5`` and ``ch6`` cut ``sg13g2_slgcp_1``, the cell inside
``ctr_clock_gate``. ``read_slang`` reads it as a black box. The script keeps
the 12, 15 or 18 cells through ``opt -full``, so that a register on a gated
clock in the fan-in of an assertion would keep its cell there. It then
requires that the fan-in of every assertion, clock pins included, hold no
such cell (``select -assert-none t:$check %ci* t:sg13g2_slgcp_1 %i``), and
deletes the cells. The check passed at 4, 5 and 6. The registers behind the
gates (``stored_address``, ``stored_data``, ``capture[c]``, ``peak[c]``)
feed the address, write data, the peak search and status, not the enables.
In these tasks every register steps on one clock (``multiclock off``) and
the asynchronous reset acts at the step (``async2sync``). The flow adds one
assumption, on the ``clk`` input's value (``formalff -assume``); ``clk`` is
no data input of the properties once the cells are cut.

Tasks ``ch4_cell``, ``ch5_cell`` and ``ch6_cell`` model the cell instead,
by ``tests/formal/sg13g2_slgcp_1.sv``: ``GATE`` or ``SCE`` latched while
``CLK`` is low, ``GCLK`` = ``CLK`` and the latch. The model is written from
the cell's Liberty (``latch_posedge_precontrol``, state function ``CLK *
int_GATE``). The kit's Verilog model was not read: its latch is a
user-defined primitive, which ``read_slang`` either refuses or reads as a
black box (its help, ``--udp-handling``). These tasks run ``multiclock on``:
``clk`` is a free input, and every clock and asynchronous reset edge is in
the model. Yosys's ``clockgateff`` rewrites each latch and AND into its
flip-flop form (18 at ``NUM_CH`` 6). The script requires 12, 15 or 18
latches before that. With the cell modelled, the proof passes at 4, 5 and
6. Cutting the cell is not needed for the result.

Results
~~~~~~~

Wall time is the task's, from ``tools/pair_proof.sh``; engine time and
frames are ABC's own figures (the frame in which the last assertion was
proved). Inputs, latches and AND gates are the AIGER model's header, before
ABC's folding.

========  ========  ==========  ======  ======  ======  ======  =====================
task      NUM_CH    clock gate  status  wall s  engine  frames  inputs, latches, ANDs
                                                s
========  ========  ==========  ======  ======  ======  ======  =====================
ch4       4         cut         PASS    1.5     0.35    18      383, 113, 1,016
ch5       5         cut         PASS    1.5     0.35    19      415, 128, 1,167
ch6       6         cut         PASS    1.9     0.68    20      449, 145, 1,330
ch4_cell  4         modelled    PASS    3.0     1.38    30      383, 222, 1,452
ch5_cell  5         modelled    PASS    4.3     2.17    35      415, 251, 1,655
ch6_cell  6         modelled    PASS    4.6     2.81    36      449, 284, 1,880
========  ========  ==========  ======  ======  ======  ======  =====================

Each task proved all its assertions (4, 6, 6). The second run gave wall
times of 1.4 to 4.0 s.

The map that collides
~~~~~~~~~~~~~~~~~~~~~

``tests/proofs/pair_adjacent_map.patch`` pairs adjacent channels at
``NUM_CH`` 4, the map ``(0, 1)``, ``(2, 3)``, in a patched copy of the
sources. Task ``ch4`` on it ended FAIL (exit 2, 1.9 s) with both
assertions of macro 0 failed, ``ctr_sram_pair.sv`` line 45 and the macro
model's line 29, at step 15. sby replayed the counterexample in
``yosys-smtbmc`` and wrote ``adjacent_map/engine_0/trace.vcd``.
``tests/formal/pair_trace.py`` reads it (steps from 0; enables by channel):

- step 0: reset; step 2: the tag-0 sample of channel 0 is accepted and
  aligns the input stage; step 3: channel 1's sample; step 6: channel 0's
  next sample.
- step 11: channel 1's read (memory and read enables), 8 cycles after its
  sample, which the macro takes at that sample's edge 9.
- step 14: channel 1's write-back (its edge 12) and channel 0's read (edge 9
  of its step-6 sample). Macro 0 sees memory enables of channels 0 and 1,
  write enable of channel 1 and read enable of channel 0, so ``A_WEN`` and
  ``A_REN`` are 1 together too. The clocked assertions report it at step 15.

This is the plan's row ``(0, 1)`` at 4: channel 1's write-back on channel
0's next read, cycle 1 modulo 4.

A register on a gated clock in the fan-in
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/proofs/pair_gated_read_enable.patch`` makes each read enable depend
on ``capture[c][31]``, a register on the gated clock of
``u_capture_gate``. Task ``ch6`` on it ended ERROR (exit 16, 0.5 s) at the
cut's check, ``Assertion failed: selection is not empty: t:$check %ci*
t:sg13g2_slgcp_1 %i``, the only error in its log. The cut thus refuses a
design whose enables depend on a gated register.

Probes by hand
~~~~~~~~~~~~~~

Each on a copy of bf2343a, whose files equal 8fff569's (``git archive``), outside the repository:

- ``make pair_proof`` with ``sby`` off ``PATH``: ``pair_proof: sby not
  found``, make exit 2.
- without ``tests/formal/pair_trace.py``: ``pair_proof:
  tests/formal/pair_trace.py missing``, make exit 2.
- with ``pair_adjacent_map.patch`` applied to the copy's ``rtl/``: ``ch4``
  and ``ch4_cell`` ended FAIL and the script reported each; the bad input
  then did not apply (``does not apply``), make exit 2.
- with ``timeout 2`` in the ``.sby`` file: ``ch6_cell`` ended TIMEOUT (exit
  8), ``pair_proof: FAIL, 1 runs or checks not as expected``, make exit 2.
- the map ``(m, m + 3)`` at every count (``ctr_sram_pairs``'s
  ``low_channel`` returning ``macro`` and ``high_channel`` ``macro + 3``),
  tasks ``ch5`` and ``ch6``: both FAIL (exit 2). In each counterexample macro
  0 sees channel 0's write-back and channel 3's read at step 13. This shows
  that the harness reaches a collision at 5 and 6 too; ``d - c = 3`` meets
  at both counts, as the plan's section says.

Limits of the proof
-------------------

- Since release 1.7 the proof holds with no memory test running: the
  harness ties the test's hold, capture loads, run and command to 0. A
  running test, the function port after a test, and the test port's
  assertions with the test running are not in the proof. The probe with
  the hold free (section Release 1.7's RTL) covers the function port for
  any hold sequence, by hand only.
- Over-approximations, sound for a safety property: the free context read
  (any state in any sample, unrelated to the channel's last write-back),
  the free timing strobe ``s1_strobe`` and ``s1_ontime``, free
  ``restart_now`` and ``clear_err_now`` in every cycle, free ``cfg_*`` that
  may change in any cycle, a free reset, free read data and free x.
- Nothing in the fan-in of the enables is under-approximated. The
  restrictions are these: the proof starts in reset (a state reached only
  without a reset is not covered); ``NUM_CH`` 4, 5 and 6 only, the plan's
  range; ``ctr_in``, ``ctr_acq`` and ``ctr_sram_pairs`` alone, as no other
  unit drives the enables. The cut tasks take one clock and resets at the
  step; the cell tasks take every clock and reset edge and pass as well.
- The properties hold at the clock edges at the macro's pins. Glitches of
  the merged enables between edges, setup and hold are static timing's.
- ``ctr_sram_pair``'s assertion is checked only with ``rst_n`` at 1, as
  the RTL writes it; in reset the enables are at their reset value 0. The
  write-through assertion exists only in the proof's macro model.
- The cut's check reads the fan-in after ``opt -full``. Before that
  optimization the fan-in did hold the capture gates, through the reader's
  word-wide multiplexers of ``ctr_acq``'s combinational block; the check on
  an unoptimized netlist would refuse the design. A false path left by the
  optimization would make the check refuse a correct design, not pass a
  wrong one.
- No bad input makes write-through alone: in the engine one channel's read
  (edge 9) and write-back (edge 12) never meet, and the colliding maps fail
  both assertions at once.
