=======================
Design review findings
=======================

These findings were raised against the plan before any RTL existed. Each
has its failing case in the plan, the fix now in the specification, and the
test or run that shows the fix holds. The state column gives the result of
sign-off run 15 (bench 16 of 16 items, faults 6 of 6), of the mutants check
after it (28 of 30 and 20 of 20, at 5f09775) and of the model tests
(``make model_test``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 26 26 12

   * - finding
     - failing case in the plan
     - fix
     - test or run
     - state
   * - DR-1
     - The timing control word moved only the next interpolant: at 11.8
       Msym/s the first moved interpolant came 18 cycles after the error.
     - ``tacc`` falls by ``1 + c`` on every input sample (Timing NCO).
     - Bench runs ``workload`` (11.8 Msym/s) and ``timing_slow``
       (6.952 Msym/s) measure the timing-loop latency at the ports.
     - closed: 12 cycles in ``workload`` and ``timing_slow``
   * - DR-2
     - A negative control word gave two interpolants in one sample and lost
       symbols.
     - ``1 + c`` clamped to at most ``W``; ``mu`` clamped at 0.
     - Bench run ``qam_fast``; the bench checks at most one interpolant per
       accepted sample; model test of the clamp.
     - closed: ``qam_fast`` passes
   * - DR-3
     - Saturating NCOs stopped within 118 samples at a 100 kHz offset.
     - NCO accumulators and the table address wrap.
     - Bench run ``carrier_wrap``, bit-exact over several phase wraps.
     - closed: ``carrier_wrap`` passes
   * - DR-4
     - The derotation used the input sample's phase: up to 9.1 degrees of
       jitter against a 3.8 degree margin at 256-QAM.
     - ``theta = cphase + rsh(mu * F, 16)``.
     - Bench run ``qam256_offset`` (600 kHz); model test: no corner-point
       decision error after lock.
     - closed: ``qam256_offset`` passes; 0 decision errors in the model test
   * - DR-5
     - Reserve stages before WC broke the loop latency at 5 and 4 channels.
     - No stage before WC; stages 1 to 5 need 0.6 ns of slack at the first
       synthesis, or their RTL is restructured.
     - First-synthesis and placed timing reports by stage.
     - closed: met at the freeze (synthesis's layout estimate met the
       clock built 0.6 ns short); see Other weaknesses for the stage slack
       of the current RTL and layout
   * - DR-6
     - A sweep-range change mid-acquisition mixed two frequency grids.
     - Configuration acts only on ``APPLY``; an ``APPLY`` restarts every
       channel in ``START``, ``CLEAR``, ``SWEEP`` or ``PEAK``.
     - Bench run ``sweep_change``: seed and output stream against the model.
     - closed: ``sweep_change`` passes
   * - DR-7
     - After reset under traffic the tag check never realigned.
     - Realignment on the next valid tag 0; alignment drops after reset are
       not errors.
     - Bench runs ``reset_traffic`` (each tag phase; in the bench's list as
       the first part of ``reset_restart``) and ``tag_errors``.
     - closed: both runs pass
   * - DR-8
     - A restart raced with samples in flight: old words and lock written
       after the restart.
     - Restart only at edge *A* of an ``APPLY``; the context is cleared and
       stale samples write 0.
     - Bench run ``restart``: other channels unaffected, bit-exact (in the
       bench's list as the second part of ``reset_restart``).
     - closed: ``restart`` passes
   * - DR-9
     - The core formula counted six SRAMs at every ``NUM_CH``.
     - Core area uses ``NUM_CH`` x 49,488.5 um2.
     - Floorplan report: starting utilization.
     - closed: 52.98% at start on the RTL of the freeze; 54.99% on the RTL
       with ``VSTART`` (SR-4), in the same outline
   * - DR-10
     - The SRAM rows fitted the east three quarters by 26 um.
     - Both rows flush with the east core edge; south pins west of the
       south row.
     - Floorplan picture and pin report.
     - closed: rows flush east; pins west of the south row
   * - DR-11
     - ``NUM_CH`` moves only about 1,100 cells a channel, so a cell-count
       rule picked the wrong count.
     - Compare placed area against 31,000 cells plus six SRAMs; record the
       counts at 4, 5 and 6 channels.
     - Trial synthesis at each ``NUM_CH``.
     - closed: see Size in the specification
   * - DR-12
     - A crossing bound of one period was 20 ns in scan shift.
     - ``set_max_delay 7.04`` on every crossing and on ``rst_n`` in every
       mode.
     - Early sign-off run in both modes.
     - closed: early and whole sign-off pass in both modes

Later findings
==============

These faults were found after the plan review, by the reference model's
system tests and by reading the RTL against the specification. Each changed
the specification before RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 6 30 26 26 12

   * - finding
     - failing case
     - fix
     - test or run
     - state
   * - LR-1
     - A realignment right after a tag mismatch accepted a channel's sample
       two or three cycles after its previous one, so it read group C before
       the earlier sample's write at edge 8.
     - The input stage drops every sample for ``NUM_CH`` - 1 cycles after a
       mismatch.
     - Bench run ``tag_errors``; the bench's acceptance model checks the
       blanking.
     - closed: ``tag_errors`` passes
   * - LR-2
     - The Gardner sum over I and Q cancels for the one-sided VSB spectrum:
       the open-loop mean error stayed within 0.7 LSB at every timing phase,
       and the VSB timing loop never locked.
     - The detector works on ``z``; VSB uses the in-phase rail alone.
     - Bench run ``vsb``; model tests of VSB timing lock, one over channels
       1 and 3 and one over channels 0, 2, 4 and 5.
     - open, listed: ``vsb`` passes bit-exact and channels 1 and 3 meet the
       lock criteria, but the model test of VSB timing lock fails on
       channels 0, 2, 4 and 5 (see SR-1 and LR-2, measured, and VSB timing
       attempts)
   * - LR-3
     - One pair of timing gains for all channels: no setting settled both
       11.8 Msym/s and 6.952 Msym/s channels in the workload.
     - Timing gains per channel (``TGAIN[c]``).
     - Bench run ``workload``; model test of timing lock at both rates.
     - closed: channels 0 to 2 of ``workload`` settle
   * - LR-4
     - A carrier restart also cleared the timing loop, so the new sweep
       dwelt while timing pulled in and its metrics were noise.
     - A restart clears the carrier fields only; the timing fields keep
       their values and stale samples write them as usual.
     - Bench run ``restart``; model test of the sweep after a restart.
     - closed: ``restart`` passes
   * - LR-5
     - The square corner test (``|z_i|`` and ``|z_q|`` at least ``T``)
       missed corner points rotated by more than 11 to 17 degrees, so a
       channel on the right frequency but the wrong phase never pulled in
       and never locked.
     - The corner test compares the power ``rsh(z_i^2 + z_q^2, 8)`` with
       ``T``, which does not depend on the phase.
     - Bench run ``acquisition``; model test of pull-in from a large phase
       error.
     - closed: ``acquisition`` passes; pull-in test passes

Second plan review
==================

A second reading of the plan against the requirements raised the cases
below. Each held for the plan as first written. The table gives what the
design does now, the test that shows it and its state. States come from the
model tests (``make model_test``) and the bench of sign-off run 15.

.. list-table::
   :header-rows: 1
   :widths: 6 30 26 26 12

   * - case
     - failing case in the plan
     - design now
     - test or run
     - state
   * - SR-1
     - A Gardner error summed over I and Q has no mean for VSB: the one-sided
       spectrum makes the two rails cancel at every timing phase, so the VSB
       timing loop drifts on noise. The plan formed the differences in stage
       5, on the underotated ``y``.
     - Already so since LR-2: the detector works on ``z``; VSB uses
       ``2 * d_i * g_mid_i``, difference and product both in stage 6; WC
       stays at edge 8.
     - Model test ``test_vsb_timing_locks``: six VSB channels of the ``vsb``
       run start from timing errors of -0.08 to +0.07 symbol periods and must
       converge. ``model/vsb_bias.py`` measures the detector open loop.
     - open, listed: the test fails on channels 0, 2, 4 and 5; three
       attempts missed (see below)
   * - SR-2
     - An unsigned timing accumulator wraps on a borrow: at 6.952 Msym/s with
       ``c`` = +0.0001, ``tacc`` - (1 + ``c``) = -0.00005 wraps to 3.99995,
       no strobe comes for three samples, and two interpolants are lost.
     - Already handled: ``diff`` is signed, a negative ``diff`` strobes with
       ``mu`` = 0, and ``W`` is added to it (Timing NCO).
     - Run ``tag_errors`` (second part): channels whose ``tacc`` borrows,
       once at ``tctl`` = 7 and 24 times at ``tctl`` = 251; model tests in
       ``tests/model/test_second_review.py`` (mu 0, ``tacc' = diff + W``,
       strobe count over 200,000 samples); fault ``unsigned_borrow``.
     - closed: run and tests pass; the fault is caught
   * - SR-3
     - A realignment after a mismatch accepted the tags 0, 5, 0 of a skip of
       four samples: channel 0 had samples two cycles apart, the second read
       group C before the first wrote it, and state updates were lost.
     - Already so since LR-1: every sample is dropped for ``NUM_CH`` - 1
       cycles after a mismatch, so the tag 0 in cycle 2 is dropped.
     - Run ``tag_errors`` (second part): the tags 0, 5, 0 and a tag 0 one to
       six cycles after a mismatch; model tests against a reference built
       from the alignment rules and a sequential per-channel reference of
       every context read; fault ``late_blanking``.
     - closed: run and tests pass; the fault is caught
   * - SR-4
     - A VSB channel had no start frequency of its own. A VSB restart took
       the sweep start ``f_start`` of the QAM channels, and the plan did not
       say where the channelizer puts the pilot; a channel centred on its
       band has the pilot 2.69 MHz off, outside the carrier range.
     - Fixed: ``VSTART[c]`` gives each channel's pilot-loop start
       ``f_vsb``; a VSB ``START`` loads ``cfreq = f_vsb`` and
       ``cint = 16 * f_vsb``. The channelizer places a VSB pilot at 0 Hz
       nominal, with the data band above it (specification, Channelizer
       stream).
     - Run ``acquisition``: QAM channels sweep from -200 kHz while VSB
       channels start at pilots of -150, +120 and +30 kHz, and are restarted
       alone under traffic; model tests in ``tests/model/test_vsb_start.py``.
     - closed: run and tests pass
   * - SR-5
     - 12-bit Horner operands overflow on legal samples: for x = -2000,
       -2000, 2000, 2000 at ``mu`` = 1/2, ``y`` must be 0, but a 12-bit
       ``p`` gives -2048 or, saturated, about -976.
     - Already handled: ``a2`` is S14, ``a1`` S15 and ``p`` S18, with no
       narrowing before the final round and saturate (Farrow resampler).
       Step 1 is a 14x16 and step 2 an 18x16 multiply; stages 2 and 3 close
       with 0.625 ns and 0.752 ns of slack (run 15, routed, slow corner).
     - Run ``tag_errors`` (second part): the exact case and full-scale
       patterns at ``mu`` near 0, 1/2 and 1; model tests against the exact
       parabola, rounded half up and saturated; fault ``narrow_horner``.
     - closed: run and tests pass; the fault is caught

SR-1 and LR-2, measured
-----------------------

``python3 model/vsb_bias.py`` drives the model's Farrow resampler open loop
with 600,000 samples of each stimulus at ``NUM_CH`` = 6. It gives:

==========================================  ===============  ==============  =====================
stimulus and detector                       slope, /symbol   zero, symbols   wander over 1,024 sym
==========================================  ===============  ==============  =====================
8-VSB, 10.76 Msym/s, in-phase rail          0.179            0.000           0.008
8-VSB, carrier phase off by 0.2 rad         0.165            -0.069          0.016
16-QAM, 6.952 Msym/s, both rails            0.512            0.000           0.001
16-QAM, 11.8 Msym/s, both rails             0.483            0.000           0.002
==========================================  ===============  ==============  =====================

The slope is the error's mean per symbol period of timing error, over the
mean interpolant power. The I and Q cancellation is gone: the in-phase error
has a slope. It is a third as steep as the QAM error, and a carrier phase
error moves its zero.

In the closed loop the failing channels hold a timing error of 0.03 to 0.12
symbol periods that moves over thousands of symbols. Probes of the model
(not kept, run with the ``vsb`` run's settings: timing gains (1, 8), carrier
gains (2, 8)) measured the cause:

* With the timing loop frozen, the error ``et`` has a slope of 62 LSB per
  symbol period on VSB against about 228 on QAM at 6.952 Msym/s, and a
  spread of about 400 LSB per symbol.
* At that slope the loop with gains (1, 8) has, by a linear estimate, a
  damping of about 0.25 and
  settles in about 17,000 symbols; the run has 2,260 a channel. A noiseless
  detector of the same slope, with the carrier exact, passed 3 of 6
  channels.
* Raising the detector's or the proportional gain by 2 to 16 passed 1 of 6
  channels or none: the detector's noise then reaches the timing.
* The pilot loop triples the detector's slow noise: over blocks of 256
  symbols, 2 to 7.5 LSB with the pilot loop against 0.7 to 2.4 LSB with the
  carrier exact. The pilot error ``z_q`` carries the VSB quadrature data.
* Exact interpolants in place of the resampler's, and the pilot's DC taken
  out of ``g_mid_i``, did not help (1 of 6 channels each).

A decision-directed Mueller-Muller error on the in-phase rail of the on-time
``z`` (an 8-level slicer after the pilot's DC is taken out) passed 6 of 6
channels with the carrier exact (settled within 68 symbols, tail spread
0.004 symbol periods or less), and none with the pilot loop, whose phase
jitter turns quadrature data into slicer errors. A VSB timing fix therefore
needs both a detector of low self-noise and a quieter VSB carrier error.
Neither is built.

VSB timing attempts
-------------------

Five attempts at the cause were worked in the model and judged by the test
as it stands and by the VSB channels of the ``acquisition`` run
(``runs/vsb-timing-attempts.rst``; ``model/vsb_attempts.py``, attempts 1 to 3
on a4a3002, attempts 4 and 5 on 83c5099):

==========================================  =========  ==========================
design                                      channels   worst channel of ``vsb``
                                            passing
==========================================  =========  ==========================
as specified, in the RTL                    2 of 6     2: tail mean +0.058
decision-directed timing error              2 of 6     1: tail mean -0.089
and decision-directed carrier error         2 of 6     1: tail mean -0.112
low-passed pilot error, timing held until   4 of 6     1: tail mean -0.083
lock, then decision-directed
pilot loop with pull-in gains 1, 9 and      1 of 6     2: tail mean +0.139
tracking gains 3, 12 from the lock bit
that pilot loop, timing held until lock,    3 of 6     1: tail mean -0.060
then decision-directed
==========================================  =========  ==========================

Every VSB timing error on the in-phase rail shifts by 0.3 to 0.6 symbol
periods per radian of carrier phase error, and only the pilot fixes the
carrier phase: the decision-directed timing and carrier errors measure the
same combination of timing and phase (their ratio is 3.8 to 4.0 across the
open-loop grid). Attempt 4 planned the pilot loop (plan, Carrier loop filter
and lock detector, VSB pilot loop): its tracking gains bring the tail phase
error to 0.024 to 0.044 rad rms on the ``vsb`` run, from 0.053 to 0.082. The
run with the true carrier phase in place of the carrier loop then showed the
specified Gardner error passing 2 of 6 channels on its own, and the
decision-directed error 6 of 6. With the planned pilot loop the
decision-directed error passes 3 of 6: the pilot loop settles too late in the
``vsb`` run's 2,258 symbols. No attempt passed, so the RTL keeps the
specified errors and gains, the test stays in as an expected failure, and the
miss is listed in ``signoff/pending`` as ``vsb_timing_lock``.

VSB lock detector
-----------------

The VSB lock bit counted ``|ec| < LOCK_ERR`` on the pilot error
``ec = z_q``, which carries the VSB data, so it held about as often off
frequency as locked. a4a3002 gives VSB its own detector: the in-phase
interpolant low-passed by 2^-9 per symbol in ``fd_i``, counted against the
new register ``VLOCK`` (plan, Carrier loop filter and lock detector). The
changed sections of the plan then went to one reviewer with the statement
of work alone, who worked the cases below through them; the table gives
each case and what the design does now.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - case
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - VL-1
     - With ``LOCK`` at its reset value (``LOCK_ON`` = 0) every channel in
       ``TRACK`` or ``VSB`` shows lock, so "no VSB channel shows lock until
       ``VLOCK`` is set" was false.
     - high
     - No design change: the QAM detector keeps its behaviour, and the plan
       now says that ``LOCK`` must be set, with ``LOCK_OFF`` below
       ``LOCK_ON``, before a lock bit means anything.
     - Every bench run sets ``LOCK``; model test
       ``test_vlock_reset_value_shows_no_vsb_lock``.
   * - VL-2
     - With one level of 0.62 ``P`` the average's spread of 13 LSB rms is
       3.3 sigma from it; the bit dropped once in about 156,000 symbols
       with the carrier exact, more often with the loop's phase noise.
     - high
     - Fixed: a locked channel counts averages of at least half the level
       (0.31 ``P``, 6 sigma).
     - Model test ``test_lock_holds_over_9000_symbols`` (12 channels at two
       gain settings lock for good within the stated time); the drop rates
       are the review's own simulation, not a project test.
   * - VL-3
     - The integrator has no limit short of ``cint``'s range, so a pilot
       50 kHz away is pulled in after 12,000 to 77,000 symbols and then
       shows lock: "never shows lock" was false.
     - medium
     - Claim restated: a pilot that the loop has not pulled in never sets
       the bit; the plan gives the times measured.
     - Model test ``test_pilot_outside_the_pull_in_range``: pilots 50 to
       100 kHz away, 9,000 symbols, no pull-in and no lock.
   * - VL-4
     - "Lock within 2,000 symbols" named no ``LOCK`` values and does not
       hold at ``KPC``, ``KIC`` = 4, 10 with 6 kHz offsets, beyond the
       loop's lock-in range.
     - medium
     - Claim restated as a table by gains and offset, with ``LOCK_ON``,
       ``LOCK_OFF`` = 24, 8: 2,000 symbols at 2, 8 within 6 kHz; 3,000 at
       4, 10 within 4 kHz.
     - Model tests ``test_vsb_run``, ``test_acquisition_run_after_each_start``
       and ``test_lock_holds_over_9000_symbols``.
   * - VL-5
     - ``u_cpd`` picks its error by the mode, ``u_cloop`` and ``u_acq`` by
       ``acq_state``; a mode change without a restart would mix them.
     - none
     - No fault: a mode change always restarts the channel (plan, Restart),
       and stale samples write 0 to every carrier field. The plan now says
       so in the lock detector section.
     - Bench runs ``restart`` and ``acquisition``.
   * - VL-6
     - ``START`` does not clear ``fd_i``, so a stale sweep sum could show
       lock without a pilot.
     - none
     - No fault: only ``START`` leads to ``VSB``, and a restart or reset
       clears ``fd_i``. The plan now says so.
     - Model tests ``test_no_pilot``; bench run ``restart``.
   * - VL-7
     - The rounding of ``rsh(., 9)`` leaves a constant input's average up to
       16 LSB from its level (98 or 130 LSB for a clean 114 LSB pilot).
     - low
     - Stated in the plan; both ends lie above the set level of 71.
     - Model test ``test_average_settles_on_a_constant_pilot``.
   * - VL-8
     - One ``L`` serves all channels; a channel 4 dB weaker than the others
       never locks.
     - low
     - Stated in the plan: like ``T``, ``L`` assumes that the channelizer
       delivers the VSB channels at one level.
     - none

APB3 slave of release 1.1
-------------------------

Release 1.1 changes ``u_apb`` by a metal-only ECO (the patch
``eco/ctr_apb_regs.patch`` of 08e76ce), and release 1.2 carries the change in
``rtl/ctr_apb_regs.sv``: a write whose ``apb_paddr[11:2]`` moves between the
setup and the access phase writes nothing. The section APB3 slave of
Callirrhoe-CTR ports and registers, which states it, then went to one reviewer
with the statement of work and that section alone. The reviewer worked the
cases below through it against APB3 and ran nothing. Each case was decided by
reading the RTL (``ctr_apb_regs`` with the ECO's patch applied, which is
``rtl/ctr_apb_regs.sv`` of release 1.2, and ``ctr_config_cdc``), and the table
gives what was done. Where the last column says none, no bench run drives the
case.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - case
     - finding
     - severity
     - fix or reason for none
     - test or run
   * - AR-1
     - A moved write whose setup address is writable returns
       ``apb_pslverr`` = 0 although it changes nothing, and nothing records
       it.
     - medium
     - The section now says that such a write completes with
       ``apb_pslverr`` = 0 and is lost, and that no status bit or count
       records it. No status bit is added: release 1.1 keeps the register
       map of release 1.0. Listed under Other weaknesses.
     - Bench run ``apb``: the moves ``CGAIN`` to 0x110, ``SWEEP_START`` to
       ``SWEEP_STEP``, ``CTRL`` to ``CGAIN`` and ``CORNER`` to ``CTRL``
       return 0 and change nothing.
   * - AR-2
     - The reason given for keeping the setup phase's response restated the
       behaviour.
     - low
     - Reworded with the reason: with no wait states the access phase's
       address first appears at the completing edge; ``apb_pslverr``
       leaves a register; following that address needs a port-to-port path
       through a 10-bit compare within 1.8 ns (20 ns less the 9 ns input
       and 9 ns output budgets and 0.2 ns uncertainty).
     - wording only
   * - AR-3
     - "Registered at the edge that ends the setup phase" contradicts the
       transfer held in reset, whose response is registered at the first
       active edge from its access phase's address.
     - medium
     - Fixed in the wording: read data, response and ``setup_word`` are
       registered at every active ``pclk`` edge where ``apb_psel`` is 1 and
       no transfer completes. That edge ends the setup phase, or is the
       first active edge for a transfer held in reset. The sentences on
       the first transfer after reset follow this rule.
     - Bench runs ``reset_traffic`` and ``tag_errors``: reads captured at
       the first active edge. The held transfer: see AR-10. Release 1.6:
       part ``apb_reset`` of the run ``apb``, cases a1 to a9 and d1 to d4.
   * - AR-4
     - The section did not say which address a write held through reset is
       compared with, whether it lands, what a transfer does as ``rst_n``
       asserts, the reset values, or when the first active edge comes.
     - medium
     - Stated: in reset ``setup_word`` follows the address and the
       response stays 0, so a move before the first active edge changes
       only the register named, and a move after it writes nothing; a held
       write lands after the reset; a held ``CTRL`` write finds nothing
       pending; ``apb_pready`` falls with ``rst_n``, so an incomplete
       transfer is held and a completed write is undone. Reset values and
       the first active edge: a pointer to Resets, which gives both.
     - Release 1.6: part ``apb_reset`` of the run ``apb``. Cases a1 to a4:
       ``rst_n`` falls in the setup and in the access phase of a write and
       of a read, the held transfers complete one edge after the first
       active edge, the held write lands, a completed write is undone; a5:
       ``apb_psel`` dropped in the reset; a6: a held ``CTRL`` write finds
       nothing pending; a7 to a9: the address compared with ``setup_word``.
       Faults ``capture_in_setup_only`` and ``write_read_data`` fail it.
   * - AR-5
     - An access phase without a setup phase of its own had no stated
       outcome.
     - medium
     - Stated: it completes at once with the last captured response, and a
       write lands if that response is 0 and its word address equals
       ``setup_word``, which has no reset. Listed under Other weaknesses.
       The bench of release 1.1 then drove it (transfer kind 4 of
       ``eco/apb_bench.patch``, 1764fa6, now in ``tb/ctr_tb_apb.sv``), for
       survivor 23.
     - Run ``apb`` (release 1.1); release 1.6: part ``apb_reset``, cases d3
       and d4, and part ``dsp_late``, case w, at the first active edge.
   * - AR-6
     - The section did not say which ``apb_pwrite`` and ``apb_pwdata``
       count, what a moved read returns, what a falling ``apb_psel`` does,
       or that a move in ``apb_paddr[1:0]`` alone lands.
     - medium
     - Stated in a table: ``apb_pwrite`` at the capture edge decides read
       data and response, at the completing edge the write; data from the
       completing edge; a moved read returns the setup address's data; a
       falling ``apb_psel`` completes nothing; a move in
       ``apb_paddr[1:0]`` lands. Found in doing so: a write set up as a
       read skips the pending check. Listed under Other weaknesses.
     - Bench run ``apb``: the move from 0x020 to 0x022 lands. Release 1.6:
       part ``apb_reset``, case e2 (writes set up as reads at ``CGAIN``,
       ``ID`` and 0x110), e3 (a ``CTRL`` write set up as a read while a
       transfer is pending starts a second one), e4 (``apb_pwrite`` falling)
       and e5 (``apb_psel`` falling); part ``dsp_late``, case w (the same
       ``CTRL`` write with the ``clk_dsp`` domain in reset: the toggles
       cancel). Not driven: a read whose ``apb_paddr[11:2]`` moves, a
       moved ``apb_pwdata``, and a write moved to ``CTRL`` while a
       transfer is pending.
   * - AR-7
     - The ``CTRL`` pending check had no time of sampling, and the section
       did not say which writes start a configuration transfer.
     - low
     - Stated: pending is taken just before the capture edge; a write
       starts a transfer only if it names ``CTRL`` at both edges with
       response 0, ``apb_pwrite`` 1 and ``apb_pwdata[1:0]`` not 00 at the
       completing edge; a write moved between ``CTRL`` and another register
       starts none. Requests that meet already gave the sampling time.
     - Bench run ``apb``: ``CTRL`` while pending; the moves ``CTRL`` to
       ``CGAIN`` and ``CORNER`` to ``CTRL``, each followed by a ``CTRL``
       read.
   * - AR-8
     - The section did not say what APB writes and configuration transfers
       do while the ``clk_dsp`` domain alone is in reset.
     - none
     - No fault: Resets (Callirrhoe-CTR ports and registers) states it, and
       ``ctr_config_cdc`` agrees: transfers complete, and a ``CTRL`` write
       starts a transfer that stays pending until the ``clk_dsp`` domain
       leaves reset. The section now points there.
     - Release 1.6: part ``dsp_late`` of the run ``reset_restart``, case b,
       with ``clk_dsp`` held after ``rst_n`` rises. Faults
       ``request_in_dsp_reset`` and ``reset_sync_first_stage`` fail it.
   * - AR-9
     - Back-to-back read-back holds, but the section did not say what
       ``CTRL`` reads back.
     - low
     - Stated: ``CTRL`` reads the pending bit, 1 from the next transfer
       after a ``CTRL`` write that starts a transfer. Also stated: no bench
       run makes back-to-back transfers.
     - Bench run ``apb``: a ``CTRL`` read one idle cycle after such a
       write. Release 1.6: part ``apb_reset``, case e1, a ``CTRL`` read back
       to back after a ``CTRL`` write that starts a transfer (reads 1), and a
       write then a read of ``CGAIN`` back to back. Fault ``late_pending``
       fails it.
   * - AR-10
     - The tests were not named: the six moved writes were not listed, the
       held transfer ran only in a directed harness, and no bench run
       writes in the first cycle after reset.
     - medium
     - The six moved writes and the move in ``apb_paddr[1:0]`` are listed.
       The section says which reset cases no bench run drives, and that the
       held transfer ran only in the directed harness, before the ECO. A bench
       run for the held transfer stays open; the run ``apb`` of 1764fa6
       writes in the first cycle after a reset. Listed under Other
       weaknesses.
     - Bench runs ``apb`` (release 1.1), ``reset_traffic`` and
       ``tag_errors``. Release 1.6: the held transfer and every reset case
       run in the parts ``apb_reset`` and ``dsp_late`` against the current
       RTL, ``setup_word`` included (AR-4); the directed harness is no
       longer the only run.

Speed grade review of release 1.2
---------------------------------

Release 1.2 adds a 160 MHz grade: ``clk_dsp`` at 6.25 ns in mode ``func``,
on one new full-layer layout signed off at 7.04 ns (``signoff/ctr.toml``)
and at 6.25 ns (``signoff/ctr_g160.toml``, which includes
``signoff/ctr_g160.limits.toml`` ahead of the specification's limits). The
grade went to one reviewer with the statement of work, who worked the cases
below against it. The reviewer read the plan's sections Speed grade 160 MHz
and RTL freeze and outline, every file in ``constraints/``, the sign-off
configurations, the Makefile targets ``signoff``, ``measure_g160``,
``regfile``, ``early`` and ``handoff``, the RTL change since 08e76ce, the
changes to ``flow/``, ``model/`` and ``tests/model/`` since 07bffe0, and the
section Settings by clock rate of Callirrhoe-CTR ports and registers. The
reviewer read the logs of run 22's sign-off runs (``g1-timing``,
``g2-timing``, ``g2-142``, ``g2-160``), the last two still running at the
time of the review, and of the bench-list run ``benchlist`` on the RTL.

The reviewer ran ``signoff validate`` on ``signoff/ctr_g160.toml`` and on
copies in which the grade's limits or the configuration set
``timing.max_delay_ns`` to 6.25 (both refused: "already set, to another
value, by an included file"), and ``signoff run --only lock`` on both
configurations. The bench built by sign-off run ``benchlist`` was run from
the repository's root on ``workload`` at 6.24 and 6.25 ns, on ``qam_fast``
at 7.04 ns and on ``g160_qam_fast`` at 6.25 ns. Two model tests were written
(``tests/model/test_bench_period.py``, ``tests/model/test_grade_words.py``).
Nothing else was run.

The RTL change of release 1.2 (``git diff 08e76ce -- rtl/``) equals the
patch ``eco/ctr_apb_regs.patch`` of 08e76ce line for line. It raised no
case beyond those of APB3 slave of release 1.1. The grade's constraint files
``ctr_func_g160.sdc`` and ``ctr_shift_g160.sdc`` differ from those of the
142 MHz grade in ``grade_period`` alone. The 160 MHz words of Settings by
clock rate (``W``, ``f_start``, ``f_step``, ``f_vsb``) equal the formulas at
Fs = 160 MHz / 6, and the model's graded runs write them
(``test_grade_words``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - case
     - finding
     - severity
     - fix or reason for none
     - test or run
   * - G-1
     - The 160 MHz sign-off cannot pass. Its power check fails and its IR
       check cannot run, because the workload run drives ``clk_dsp`` at
       7.04 ns against the 6.25 ns of mode ``func``. No 160 MHz workload
       case exists (``model/bench_runs.py`` grades six runs, not
       ``workload``), and ``workload`` fails the bench at 6.24 and 6.25 ns
       (50,040 errors, the first at edge 227). Power and IR drop at 160 MHz
       are not measured. At 142 MHz run 21 gave 45.6 mW and 0.07% drop.
     - high
     - Fixed (c816c82): ``model/bench_runs.py`` builds ``workload`` at
       either grade, ``tests/cases/g160_workload`` is generated at 160 MHz,
       and ``signoff/ctr_g160.toml`` sets ``[power] workload =
       "+test=g160_workload +period_ns=6.24"``. The command takes plusargs
       outside the bench's list; the run's name alone it refuses.
     - Sign-off of run 22 at 160 MHz (``g2-160``): power 3 of 4
       (``period/clk_dsp``), ir error; after the fix, ``--only power`` on
       run 22 (``g2-160-power``): power 4 of 4
   * - G-2
     - ``g160_qam_fast`` took the place of ``qam_fast`` in ``design.json``'s
       bench list. ``qam_fast`` is DR-2's case at 142 MHz, where ``W`` is
       185 LSB over 65536. ``g160_qam_fast`` has ``W`` 8,516 LSB over 65536,
       so no rate offset reaches the clamp. Neither grade's sign-off runs
       ``qam_fast`` on the RTL, the netlists or the mutants any more, while
       DR-2's row names it as its test.
     - medium
     - Fixed (c816c82): ``qam_fast`` is back in the list.
       ``+test=g160_acquisition +period_ns=6.24`` takes the place of
       ``acquisition``, the same scenario at the grade's rate, whose
       channel 2 acquires at its carrier. ``acquisition`` stays in the
       vectors check and the model tests. In release 1.3 ``acquisition``
       returns beside it: ``reset_traffic`` and ``restart`` are merged into
       the generated run ``reset_restart``, whose two parts repeat both runs
       interpolant for interpolant (``tests/model/test_reset_restart.py``),
       so the list keeps twelve runs.
     - Sign-off run ``benchlist2`` (design, bench, coverage, mutants,
       faults) on the list of c816c82
   * - G-3
     - The 160 MHz grade bounds every crossing and ``rst_n`` by 6.25 ns in
       both modes, but the sign-off command holds it to 7.04 ns. The locked
       ``max_delay_ns`` cannot be set again by an included file, so a
       ``ctr_crossings.sdc`` that bounded by 7.04 ns at 160 MHz would pass.
       The 6.25 ns bound is not needed for the data: edge *A* comes at least
       12.5 ns after the request. The plan's section Speed grade 160 MHz
       says every other constraint is that of the 142 MHz grade, and its
       section Crossings gives 7.04 ns only.
     - medium
     - The rows ``ctr_g160`` of ``runs/signoff.csv`` are written by the
       grade's ``--record`` run, with the figures that the command records;
       the check ``record`` then holds them within 2%. The plan's section
       Speed grade 160 MHz and the integration notes give the 6.25 ns bound
       at 160 MHz and state that the command's bar stays 7.04 ns.
     - None until the rows exist (see G-4)
   * - G-4
     - Run 22 has no record. The plan cites ``runs/r22-grade160.rst``,
       which does not exist, the table of runs stops at run 21, and
       ``runs/signoff.csv`` has no row ``ctr_g160``. ``make signoff``'s
       record check at 160 MHz has nothing to compare with, and the rows
       ``ctr`` hold run 21's figures (setup +0.342 ns).
     - medium
     - Fixed: runs/r22-grade160.rst and the table of runs; both grades'
       rows recorded by ``--record`` runs of the release layout
     - Check ``record`` of both grades in ``make signoff``
   * - G-5
     - ``signoff/ctr_g160.limits.toml`` is not a locked file. The lock check
       of ``ctr_g160.toml`` has two items and no ``limits`` item, so nothing
       holds the grade's 6.25 ns entry, or holds ``ctr_g160.toml`` to
       include the specification's limits.
     - medium
     - None: the project cannot add a file to the locked set. Both
       configurations include the locked limits, which the lock check
       compares; ``signoff validate`` reads the grade's file, and the
       grade's sign-off report gives ``period_clk_dsp_ns`` 6.25.
     - ``signoff run signoff/ctr_g160.toml --only lock``: 2 of 2 items,
       against 3 of 3 for ``ctr.toml``
   * - G-6
     - The scan port budgets move with the grade in mode ``func``:
       ``scan_in[0:7]`` 2.816 to 2.5 ns and ``scan_out[0:7]`` 3.168 to
       2.813 ns (40% and 45% of the ``clk_dsp`` period, in
       ``ctr_ports.sdc`` and as ``input_pct`` and ``output_pct`` in
       ``signoff/ctr_block.toml``). In ``shift`` they stay 8 and 9 ns. The
       reason given, the channelizer's and equalizers' shares, no longer
       holds at 6.25 ns, where ``in_*`` and ``out_*`` keep 2.8 and 3.2 ns
       (44.8% and 51.2%). So the grade changes two more figures, against
       the plan's statement. No limit is loosened: the scan ports carry no
       data in ``func``.
     - low
     - None in the constraints: a scan port's budget is a share of its
       chain's clock period by design, in every mode. The plan's section
       Speed grade 160 MHz and the integration notes give both grades'
       figures and the reason.
     - Check ``sdc`` of ``g2-160`` (the budgets as read)
   * - G-7
     - The integration notes describe the 142 MHz grade alone. The clock
       table gives ``clk_dsp`` 7.04 ns, the constraint table lists
       ``ctr_func.sdc`` and ``ctr_shift.sdc`` and says the hand-off SDC
       comes from these alone, although ``make handoff`` also writes
       ``func_g160`` and ``shift_g160``. The crossing bound reads 7.04 ns and
       the scan budgets 2.816 and 3.168 ns. README's targets give 7.04 ns
       alone.
     - medium
     - Fixed: the integration notes and README give both grades
     - None (documents)
   * - G-8
     - The register-file report, a hand-off deliverable, gives slack at
       7.04 ns only. ``make regfile`` reads ``ctr_func.sdc`` and the 142 MHz
       run's parasitics, so the port slack of ``u_ctx`` at 6.25 ns is
       reported nowhere.
     - medium
     - Fixed (``make regfile_g160``, run by ``make signoff``): the slow and
       fast reports under ``constraints/ctr_func_g160.sdc``, beside the
       grade's sign-off figures
     - ``make signoff``: ``regfile_g160``
   * - G-9
     - The ECO stage's setup margin of 0.2 ns is fitted to one path, where
       sign-off's slow corner read 0.16 ns more than the flow's nominal
       extraction. The repair did not reach the margin: the flow's
       extraction then read +0.107 ns and sign-off +0.066 ns at 6.25 ns
       (1% of the period). A rebuild can miss. The same commit raised the
       ECO's hold trigger from 0.05 to 0.1 ns, which its message does not
       name.
     - medium
     - None in the flow: laypnr does not implement ``adjust_rc`` (its help
       says so), so the flow cannot scale its extraction to sign-off's
       slow corner. The margin stays, and the hold trigger of 0.1 ns is
       named in the plan. The thin margin is listed under Other
       weaknesses.
     - Sign-off slack at 6.25 ns: ``g1-timing`` -0.113 ns before,
       ``g2-timing`` +0.066 ns after
   * - G-10
     - ``model/grades.py`` and the bench vectors' README say that a period
       that is a multiple of 32 ps keeps every ``clk_dsp`` edge off the
       ``pclk`` edges. At 6.24 ns the rising edges never meet, but the
       falling edge of every word k = 62 (mod 125), where the bench drives
       ``rst_n`` and ``test_mode``, falls on a ``pclk`` edge. At 7.04 ns
       none does (a multiple of 64 ps). No case changes ``rst_n`` or
       ``test_mode`` on such a word.
     - low
     - Fixed (c816c82): the two comments give the rule as it is. The
       period stays 6.24 ns; no case changes ``rst_n`` or ``test_mode`` on
       such a word.
     - ``tests/model/test_bench_period.py``: every case of
       ``tests/cases``
   * - G-11
     - The bench vectors' README says that the ``g160_`` runs are not in
       ``design.json``'s bench list. ``g160_qam_fast`` is, since 7051010.
       ``g160_qam_fast`` also passes the bench at 6.25 ns.
     - low
     - Fixed (c816c82): the README follows the list
     - Bench run ``g160_qam_fast`` at 6.25 ns (by hand, passes)
   * - G-12
     - The plan's sections Channelizer stream and Timing NCO give Fs as
       142 MHz / ``NUM_CH`` and the ``cfreq`` range at 23.67 MS/s alone, so
       the specification does not state the 160 MHz rate that Settings by
       clock rate uses.
     - low
     - Fixed: the plan gives Fs as the ``clk_dsp`` rate / ``NUM_CH`` at both
       grades
     - ``tests/model/test_grade_words.py``: the words of both grades by
       the formulas
   * - G-13
     - DR-5 asks 0.6 ns of slack of stages 1 to 5 at the first synthesis.
       At 6.25 ns synthesis's estimate is -1.358 ns, and on run 22's routed
       layout stages 1 to 4 keep 0.179 to 0.313 ns (flow's extraction). The
       plan does not say whether the rule applies at the grade.
     - low
     - Fixed: the plan says that DR-5's rule is met at 142 MHz and not
       asked at 160 MHz, since the grade adds no stage and closes at
       sign-off; the restructures stay proposals
     - ``make measure_g160`` on run 22
   * - G-14
     - CI's ``early`` and ``place_check`` read the 142 MHz constraints
       alone. The 160 MHz files are first read by ``make signoff``.
     - low
     - Fixed (f24a043): ``make early`` and ``make place_check`` also read
       ``signoff/ctr_g160.toml`` and the ``_g160`` files
     - CI

Power review of release 1.3
---------------------------

Release 1.3 lowers the sign-off power at both grades with 17 clock gates
(456c0d3), closes the acquisition false lock by its programming, and sets
the flow's extraction and ECO margin from a correlation with sign-off. These
went to one reviewer with the statement of work, who worked the cases below
against it. The reviewer read the plan's sections Power, Scan and clock
gating, Clock gates, RTL freeze and outline and Flow timing against sign-off
timing; the RTL change ``git diff 7f42a5b 8ebdcbf -- rtl/``;
``flow/extraction.tcl`` and the changes to ``flow/eco.tcl`` and
``flow/finish.tcl``; ``model/sweep_rates.py`` and the new model tests; the
bench list in ``design.json``; the crossings of ``signoff/ctr_block.toml``;
``runs/r23-power.rst``, ``runs/r22-correlation.rst`` and
``runs/r26-mutants.rst``; Callirrhoe-CTR ports and registers, sections
Settings by clock rate and QAM acquisition; and the integration notes,
section Carrier acquisition. The correlation and power scripts were skimmed,
not read in full.

The reviewer ran, outside the repository: ``git apply --check`` of the 11
patches of ``tests/mutants`` and ``tests/faults`` (all apply); the scan chain
trace, the scan flush and the reset X check on the final netlist of run 27
(all pass: 4,794 flip-flops on 9 chains); the power breakdown of runs 23
and 28 (sums only; run 28g's power had not run then); the timing of the 17
new gate enables in runs 28 and 28g; and two probes of
``model/sweep_rates.py`` (seed rates at carriers 0 to 0.5 step from a sweep
step, and lock times from seeds 12.5 to 25 kHz off). The reviewer did not
run the bench, the model tests, an equivalence proof or ``make correlate``.

Confirmed without a case: each of the 17 gates opens on the load enable its
registers had, and their flip-flops keep that enable, so a spurious gated
edge reloads their own value; no port of ``ctr_top`` changes; the least setup
slack of a new gate's enable is 1.068 ns (``u_reset_sync_dsp.stage2`` to
``u_apb.u_config.u_apply_gate``, 160 MHz, slow corner) and the least hold
slack 0.570 ns; the crossings check lists the holding registers into the
gates' enables as qualified crossings; runs 28's instances add up to
37.98 mW at 142 MHz, with the gated registers down from 6.20 to 0.25 mW and
the clock trees' buffers from 7.05 to 5.56 mW.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - case
     - finding
     - severity
     - fix or reason for none
     - test or run
   * - R-1
     - The wrong-seed rate of at most 1% held only for carriers near a sweep
       step: the run's three carriers lie 2 to 4 kHz from a step. At 0.3 to
       0.5 step from a step, seeds one step or more off reached 1.4%
       (64-QAM) and 2.7% (256-QAM), and 17 to 18% of seeds lay more than
       half a step off. The integration notes stated the 1% without that
       condition.
     - medium
     - Fixed (ed515cc, 1d03015): ``model/sweep_rates.py`` gives the rates at
       carriers 0 to 0.5 step from a step and at the worst position, at
       both grades. A wrong seed is one step or more off, since the loop
       pulls in from 12.5 and 25 kHz in every trial. The stated rate is at
       most 2% of 16- and 64-QAM sweeps at the worst position, since such a
       seed costs one restart. P 4, D 64 gives 0.09% and 1.32% (142 MHz),
       0.14% and 1.36% (160 MHz); 256-QAM 2.48%. P 5 would give 0.54% for
       64-QAM, a sweep 147 us longer; it is recommended, not programmed.
     - ``make sweep_rates``; ``tests/model/test_acquisition_positions.py``
       (carriers over the whole step, 24 sweeps a grade: 0 far seeds)
   * - R-2
     - The restart allowance of 2,500 symbols rested on right seeds only.
       From a neighbour seed 15 to 20 kHz off, 64-QAM locked by symbol
       2,299 to 2,354, and 1% of trials at 20 kHz had not locked by 2,500.
     - medium
     - Fixed (025cada): the allowance is the 99.9th percentile of the first
       lock from a seed one step off (1,000 trials a side at each grade),
       rounded up to 500 symbols: 1,000 symbols for 16-QAM and 9,000 for
       64-QAM. Software restarts at 5,096 or 13,096 symbol periods after the
       APPLY.
     - ``make sweep_rates`` (allowance table);
       ``test_acquisition_positions`` (0 late locks at both grades)
   * - R-3
     - The software restart rule was incomplete: it restarted 256-QAM
       channels for ever, had no rule for a lock lost in TRACK, and did not
       say to wait for ``CTRL[0]`` = 0, without which the restarting write
       is refused.
     - medium
     - Fixed (1d03015): the rule covers 16- and 64-QAM; software waits for
       ``CTRL[0]`` = 0; a lock bit that falls in TRACK is given the
       constellation's allowance from the first read of 0; at most three
       sweeps, then the channel is reported as not acquired with its
       ``PEAK[c]`` of each sweep. 256-QAM acquisition by a 25 kHz sweep is
       not supported: it is started at a carrier known within 2.5 kHz.
     - Open: no model run covers the rule itself (a forced wrong seed, a
       lock lost in TRACK, the three-sweep limit)
   * - R-4
     - The programming was derived on noiseless symbols, with no
       signal-to-noise range stated.
     - low
     - Fixed (ed515cc): ``model/sweep_rates.py`` adds white noise at 18, 24
       and 30 dB Es/N0; worst-position rates 0.22%, 1.72% and 2.33%, and no
       false lock from two steps off. No figure is derived below 18 dB. At
       18 dB, 84.75% of 16-QAM seeds one step off lock within 1,000
       symbols (latest 1,362); the notes recommend 1,500 there.
     - ``make sweep_rates``
   * - R-5
     - ``test_acquisition_seeds`` varies the symbol seeds, not the carrier
       offsets, so it could not see R-1 or R-2.
     - low
     - Fixed (d0827b6): ``test_acquisition_positions`` runs the bit-exact
       model with carriers drawn over the whole step, positions and seeds
       fixed before its first run (seed 1303, stimulus seeds 5300 + 10 s +
       c). It fails on 1 pass of 48 symbols with ``LOCK_ERR`` 1000 (10 far
       seeds, 9 false locks).
     - ``test_acquisition_positions``: 0 far seeds, 0 late locks, 0 false
       locks in 24 sweeps at each grade
   * - R-6
     - The plan's figure "optimistic at the fast corner by at most
       0.032 ns" named no run: the correlation covered setup at the slow
       corner only. The flow reads the fast corner unscaled, where sign-off
       scales capacitance by 0.88.
     - medium
     - Fixed (d182b99): ``make correlate_hold`` times hold at the fast
       corner in modes ``func`` and ``shift`` on the flow's extraction
       against sign-off's fast SPEF; the plan cites it. The flow is
       optimistic by at most 0.036 ns on register paths and by 0.105 ns on
       one port path (``scan_in[6]``, 0.138 ns at sign-off); the 0.1 ns
       hold margin holds at 999 of 1,000 endpoints in each mode. A fast
       scale of 0.88 would cover all 1,000 (one-off run, not committed); it
       is not taken in release 1.3.
     - runs/r27-correlation-hold.rst (run 27 against run 28g)
   * - R-7
     - The 0.02 ns setup margin was derived on run 22 alone and not checked
       on the new layout.
     - medium
     - Checked, open: on run 27 against run 28g the flow's greatest
       optimism is 0.035 ns, and the margin holds at 965 of 1,000
       endpoints; the 35 others keep at least 0.130 ns at sign-off, and the
       worst endpoint reads +0.025 ns in the flow and +0.073 ns at
       sign-off. A margin of 0.04 ns covers this layout; it changes the
       layout, so it is left to the next one (Other weaknesses).
     - runs/r27-correlation.rst (run 27 against run 28g)
   * - R-8
     - The correlation does not cover the typical corner, mode ``shift`` or
       the placement, clock and global-route stages.
     - low
     - Partly fixed: hold at the fast corner in mode ``shift`` is now
       correlated (R-6). The typical corner, setup in ``shift`` and the
       stages before routing stay uncorrelated; the plan says so.
     - runs/r27-correlation-hold.rst
   * - R-9
     - The plan's saving took every gated register at no power. The status
       gates open once per handshake: in run 28 the status holding register
       and copy still take 0.059 and 0.058 mW.
     - low
     - Kept: the plan's figure is about 0.1 mW high; the run record gives
       the measured figures (runs/r27-release.rst).
     - Runs 28 and 28g, power by register group
   * - R-10
     - Idle registers left out of the plan's causes: 42 spare flip-flops on
       free clocks (0.2 mW), ``u_acq.s7_metric`` (0.105 mW),
       ``u_in.err_count`` (0.098 mW), the SRAM enable registers (0.11 mW)
       and ``apb_prdata`` (0.069 mW).
     - low
     - Kept: the target is met without them. Spare flip-flops stay on the
       free trees, so that an ECO can use them on any clock; the others are
       named in the plan as judged, with no fix.
     - Run 23, power by register group (runs/r23-power.rst)
   * - R-11
     - The design review had no entry for the release 1.3 clock gates,
       which add gates in the ``pclk`` bank and on both sides of the
       qualified crossings.
     - medium
     - Fixed: this section.
     - --
   * - R-12
     - The qualified crossings now end at the latches of
       ``u_apb.u_config.u_apply_gate`` and ``u_acq.g_channel[c].u_peak_gate``
       (``hold_apply``, ``hold_mode``, ``hold_restart`` into their enables).
       A runt pulse from a metastable latch would reach 382 and 8
       flip-flops. The crossings check judges structure only.
     - low
     - Kept, by the handshake: the holding register changes only on
       ``take``, which ``CTRL`` refuses while a transfer is pending, and
       ``transfer_now`` is 0 from the request toggle until the synchronized
       request arrives two ``clk_dsp`` edges later. The enables are
       therefore stable at every ``clk_dsp`` edge at which they are read,
       as the mux enables of release 1.2 were.
     - Reasoning only; the crossings check (runs 28, 28g) judges the
       structure
   * - R-13
     - The reset term of the new enables serves a simulation that starts in
       reset; the six ``u_sweep_gate`` enables of release 1.2 lack it.
     - low
     - Kept: their registers reset to 0, and the bench and the X check pass
       on them. The term would change release 1.2's gates for no finding.
     - X check on run 27's netlist (passes)
   * - R-14
     - "No cycle, latency or bit change" rested on the locked bench and on
       the final netlist's equivalence to the new RTL. No proof compared the
       RTL of 7f42a5b with the new RTL.
     - low
     - Fixed (5ec2db3): ``tools/rtl_release_proof.sh`` (``make
       rtl_release_proof OLD=7f42a5b``) synthesizes both RTLs alike and
       proves, with ``scan_en`` and ``test_mode`` at 0, the two netlists
       equal register by register (4,794 registers, the 41 gates as
       enables) and each netlist equal to its RTL (mode settled). The
       direct RTL-to-RTL comparison was refused by the checker.
     - Run 31 (runs/r31-rtl-proof.rst): 15,450, 1,068 and 1,119 points
       proved, none open; with ``apply_now`` taken out of
       ``u_apply_gate``'s enable, 381 points differ
   * - R-15
     - The merged run ``reset_restart`` keeps every output word and APB
       response of ``reset_traffic`` and ``restart``. Its restart part no
       longer starts from the simulator's power-up state, which its first
       part still covers.
     - low
     - Kept.
     - ``tests/model/test_reset_restart.py``
   * - R-16
     - The worst hold path is now an APB input into a gated register
       (``apb_pwdata[22]`` to ``u_apb.u_regs.dm1[6]``, +0.118 ns at the
       fast corner at both grades): the gated clock arrives later.
     - low
     - Kept: it is met with the hold uncertainty of 0.05 ns.
     - Runs 28 and 28g, hold slack

Survivor 29 of the clock-gated RTL
----------------------------------

The mutants check on the RTL of 456c0d3, which adds 17 clock gates, left
survivor 29 of the draw ``all``: ``rtl/ctr_cloop.sv:73: 'count_next <=
cfg_lock_off' stuck at 1``. With it, a locked QAM channel whose lock count
falls below ``LOCK_ON`` clears its lock bit at once instead of at
``LOCK_OFF``, so the lock detector loses its hysteresis.

* Cause. The lock bit reaches no output, only ``STATUS``. Of the bench's
  runs, only ``qam256_offset`` (``LOCK_ON`` 31, ``LOCK_OFF`` 16) and
  ``qam_fast`` (24, 8) take a locked channel's count below ``LOCK_ON``, and
  neither read ``STATUS``. The runs that read ``STATUS`` do so only while
  every locked count is at ``LOCK_ON`` or above.
* Case. ``qam256_offset`` reads ``STATUS`` in the middle of each of the five
  stretches, on channels 0, 4 and 5, in which a channel holds its lock bit
  with its count from 17 to 30, and expects the lock bit at 1
  (Bench vectors, Loop settings). The model test
  ``tests/model/test_lock_hysteresis.py`` checks the count and the lock bit
  over each read's window, and that a lock update without hysteresis reads
  the bit as 0.
* Kill. ``tests/mutants/cloop_lock_off_stuck.patch`` plants the mutant. The
  bench's ``qam256_offset`` run fails on it with 5 errors, one at each
  read, and passes on the unchanged RTL. Run 26's mutants check catches it
  there and leaves survivors 4 and 23, release 1.2's survivors 4 and 25: 28
  of 30 (bar 26) and 20 of 20 (bar 14) (``runs/r26-mutants.rst``).

Other weaknesses
----------------

These were found by reading the RTL, by probes or by the checks. They stay
open unless the item says it is closed. None is a failing case of the plan
under legal use.

* Closed in release 1.3. The sweep's peak search could seed a 64-QAM channel
  at a step far from its carrier, and the QAM lock bit then showed lock
  (severity high). In the ``acquisition`` run of release 1.2 at 142 MHz (K
  16, P 2, D 48, 25 kHz steps), channel 2 (64-QAM, -22 kHz) held SRAM words
  521 at step 1 (-175 kHz) and 513 at step 7, the search seeded step 1, and
  the carrier loop tracked 155.1 kHz below the carrier. The run's
  ``LOCK_ERR`` of 1000 lay above the largest corner error of about 905 LSB,
  so the lock bit was 1 from 377 symbols into TRACK while 48 of 52 corner
  points after it were decided wrongly. ``model/sweep_rates.py`` (``make
  sweep_rates``) gives on ideal symbols a seed more than half a step off in
  17.53% of sweeps at P 2, 4.15% at P 4 and 0.55% at P 8 for that case
  (10,000 sweeps a rate), where the review's uncommitted estimate had 18%,
  4.4% and 0.5%. Fix: programming
  (Callirrhoe-CTR ports and registers, section Settings by clock rate, QAM
  acquisition). P 4 and D 64 seed at most 0.65% of sweeps more than half a
  step off for 16-, 64- and 256-QAM at the run's carriers (``make
  sweep_rates`` at 8ebdcbf, 20,000 sweeps a rate), and ``LOCK_ERR``
  200 lies under about four fifths of the corner errors at a seed from which
  the loop does not pull in, so the lock bit did not rise there in any trial.
  At carriers between steps those rates rise: at the worst place 1.32% of
  64-QAM sweeps seed one step or more off, within the target of 2% that the
  interface notes (QAM acquisition) derive from the loop's pull-in. Software
  restarts a 16- or 64-QAM channel whose lock bit is not 1 after the sweep
  and an allowance of 1,000 or 9,000 symbols (interface notes, Software
  restart of a QAM channel). The ``acquisition`` run and ``g160_acquisition`` carry this
  programming; their VSB channels start 50,250 (56,250) cycles later, so
  that the VSB restart follows the QAM sweep with each VSB channel's samples
  and edges as before. Test: ``tests/model/test_acquisition_tracking.py``
  (every QAM channel of ``acquisition`` at both grades within half a sweep
  step, no corner error after lock) passes, channel 2 at 142 MHz included;
  ``tests/model/test_acquisition_seeds.py`` gives 0 wrong seeds and 0 false
  locks in 18 sweeps at each grade on stimulus seeds chosen after the
  programming; ``acquisition`` is back in the bench's list. So few sweeps
  catch only a gross fault: release 1.2's 2 passes of 48 symbols with
  ``LOCK_ERR`` 1000 also gave 0 and 0 there, and 1 pass gave 5 and 2.
* 256-QAM acquisition by a sweep of 25 kHz steps is not supported
  (severity medium). On ideal symbols (``make sweep_rates``, 100 trials of
  10,000 symbols) its carrier loop with ``KPC``, ``KIC`` 6, 12 and ``LOCK``
  100, 31, 16, as in ``qam256_offset``, locked from a seed 2.5 kHz off in
  every trial and from 5 kHz off in 19% (34% at 160 MHz). With 4, 10 and
  ``LOCK`` 200, 24, 8 it locked from 12.5 kHz off but from no seed one step
  off. A 256-QAM channel is started at a carrier known within 2.5 kHz, and
  no run acquires 256-QAM by a sweep (``qam256_offset`` starts at its
  carrier). The rates of the sweep are on ideal symbols and at one Es/N0 per
  constellation, and the loop figures come from a per-sample model of the
  carrier loop, not from the bit-exact model.
* The ECO stage's setup margin of 0.02 ns (release 1.3) was derived on run
  22, whose greatest optimism against sign-off was 0.017 ns. On release
  1.3's layout the greatest is 0.035 ns, and the margin holds at 965 of the
  1,000 worst endpoints (R-7). Run 28g keeps +0.073 ns of setup slack at
  6.25 ns at sign-off (slow corner), 1.2% of the period. A margin of
  0.04 ns and a fast-corner capacitance scale of 0.88 are left to the next
  layout. The flow's extraction differs from sign-off's in resistance on
  some long nets (R-6).
* The static IR drop of run 28 (0.746 mV, worst rail) equals run 23's
  (0.741 mV) within 1%, although the power fell by 17%. The cause was not
  looked for; both lie far under the limit of 3% of the supply.
* The software restart rule for QAM acquisition (R-3) has no model run of
  its own: a forced wrong seed, a lock lost in TRACK and the three-sweep
  limit rest on reasoning.
* P 4, D 64 seeds 1.32% (142 MHz) and 1.36% (160 MHz) of 64-QAM sweeps one
  step or more off at the worst carrier position, under the stated 2% and
  over the 1% that P 5 would give (R-1).

* Mutant survivors 4 (``u_farrow.s1_a1_q`` never reset) and 25 (bit 27 of
  the unselected ``u_acq.word``) change no output by reasoning: every source
  of ``s1_a1_q`` is cleared by the same reset, and every metric word that
  ``PEAK`` reads stays below 2^21. The equivalence checker left both proofs
  undecided within 1,500 s (``runs/r13-mutants.rst``).
  On the clock-gated RTL of 456c0d3 they are survivors 4 and 23 of the
  draw ``all`` (``runs/r26-mutants.rst``). Release 1.6 proves both with
  the property checker (``make survivor_proof``,
  ``runs/survivor-proof.rst``): survivor 4 from reset with ``rst_n``,
  ``test_mode`` and ``scan_en`` free; survivor 23 in mode func
  (``scan_en`` 0, ``test_mode`` free), by k-induction on stated
  invariants. Survivor 23 changes ``PEAK[4]`` and channel 4's interpolants
  where ``scan_en`` is 1 for 12 ``clk_dsp`` cycles during a sweep with
  ``test_mode`` 0, an input that no mode of the interface specification
  allows: with ``scan_en`` 1 the context's clock gates run at every edge
  and every channel's acquisition record loads the stage-7 record of
  whatever channel is there.
* In release 1.0 a write whose address moves between the setup and the
  access phase, which APB3 forbids, writes the register that the access
  phase names. A write set up at a writable register with its access phase
  at ``CTRL`` skips the pending check and toggles the configuration request
  again. Survivor 23 is caught only by such a write. Release 1.0 keeps this
  weakness. The metal-only ECO of release 1.1 (``eco/ctr_apb_regs.patch``
  of 08e76ce, folded into ``rtl/ctr_apb_regs.sv`` in release 1.2) removes
  it: a write whose ``apb_paddr[11:2]`` moves writes nothing and
  returns the setup phase's error response. Its bench case fails on the RTL
  of release 1.0 and passes on the ECO's (``runs/eco-apb-bench.rst``).
  On the ECO's RTL the moved writes no longer catch survivor 23. The mutant
  writes ``kpc`` only from word 0x044 (0x110), which gives an error at every
  capture edge outside reset. It shows after one breach of APB3: a transfer at
  0x110, an ``rst_n`` pulse, which clears ``apb_pslverr`` but not
  ``setup_word``, then a write to 0x110 with no setup phase of its own, which
  passes the error check. The ``apb`` run of release 1.1 ends with that
  sequence and a ``CGAIN`` read, and fails on the mutant. The mutants check on
  the ECO's RTL then catches 28 of 30 (bar 26) and 20 of 20
  (``runs/eco-apb-bench.rst``, section Survivor 23). A write whose
  ``apb_pwrite`` moves, in place of its address, still skips the pending check
  on the ECO's RTL (below).
* Stage slack of the current RTL and layout: synthesis's layout estimate
  leaves 0.58 ns on a stage-7 path from ``u_fd4`` into ``u_acq``, and on the
  routed layout of run 15 stage 4 keeps 0.576 ns and stages 1, 2, 3 and 5
  0.625 ns or more (flow's extraction, slow corner). The 0.6 ns of DR-5 is
  asked of stages 1 to 5 at the first synthesis, where it was met; sign-off
  meets the clock with +0.465 ns.
* The sign-off's equivalence check leaves 290 to 339 of 15,339 compare
  points to 20,000 random cycles (runs 15 and 16), among them
  ``u_acq.s7_acq``.
* The sign-off command does not judge metal density, the inside of the
  SRAMs or glitch power. The power figures of release 1.3 leave out glitch
  power, like release 1.2's.
* A write whose ``apb_paddr[11:2]`` moves between the phases and whose setup
  address is writable completes with ``apb_pslverr`` = 0 and is lost. No
  status bit or count records it (AR-1).
* A write set up as a read (``apb_pwrite`` 0 at the capture edge, 1 at the
  completing edge), which APB3 forbids, is judged as a read and lands if its
  word address holds. A ``CTRL`` write set up in this way while a transfer
  is pending is not refused. It toggles the configuration request a second
  time, reloads the holding register and, with ``APPLY``, clears the
  ``MODE`` restart bits, where a refused write has no effect. In the release
  window with the ``clk_dsp`` domain still in reset the two toggles cancel,
  so neither transfer is carried out and ``CTRL`` reads 0. Release 1.6
  drives both cases: part ``apb_reset``, case e3, and part ``dsp_late``,
  case w (AR-6).
* An access phase without a setup phase of its own, which APB3 forbids,
  completes at once with the last captured response. It writes if that
  response is 0 and its word address equals ``setup_word``, which has no
  reset and can hold an address from before a reset. The run ``apb`` of
  release 1.1 drives it after a reset, for survivor 23 (AR-5).
* The ten ``setup_word`` registers of release 1.1 sit on spare flip-flops,
  which stay off the scan chains with ``SCE`` tied low (plan, Floorplan,
  Spare cells). They are not scanned, so the compare logic of the ECO is
  tested only through the functional paths. Release 1.1 keeps this weakness.
  Release 1.2 builds them as ordinary scan flip-flops of chain 8 (plan, RTL
  freeze and outline). In the placed netlist of 49b9bd1 the ten are
  ``sg13g2_sdfrbpq_1`` on chain 8, and ``make scan_flush`` shifts its 917
  flip-flops with no mismatch. On the final netlist of run 22 (release
  1.2's layout), ``make scan_flush TEST_STAGE=final`` shifts the nine chains
  (917 flip-flops on chain 8, 4,794 in all) with no mismatch (SCAN PASS);
  ``make signoff`` runs it again in run 24.
* Up to release 1.5 no bench run held a transfer through a reset, had a
  transfer in progress when ``rst_n`` fell, reset the ``clk_dsp`` domain
  alone or made back-to-back transfers, and the held transfer ran only in
  the register bank's directed harness, before the ECO (AR-10). Release 1.6
  drives each of these in the parts ``apb_reset`` and ``dsp_late`` (Release
  1.6: reset and APB cases, below).

Review of release 1.4's derivative
----------------------------------

Release 1.4 adds ``ctr_compact``, a second layout of the block in a 2:1
outline of at most 1,450,000 um2, beside release 1.3's layout. This review
worked the cases below against the statement of work and the architecture.
It read the plan's section Compact derivative with all its subsections;
``signoff/ctr_compact.limits.toml``, ``scripts/compact_limits.py``,
``tests/limits/test_compact_limits.py``, ``runs/limits-check.rst`` and
``signoff/ctr.limits.toml``; the sign-off configurations of both layouts
and ``signoff/ctr_compact_power.toml``; ``flow/variants/ctr.tcl``,
``compact.tcl`` and ``compact_b.tcl`` and ``git diff 6280465 HEAD -- flow
Makefile scripts/floorplan_targets.tcl``; ``runs/r27-correlation.rst``,
``runs/r27-correlation-hold.rst``, ``runs/r37-correlation.rst``,
``runs/r37-correlation-hold.rst``, ``flow/extraction.tcl`` and
``flow/eco.tcl``; ``runs/r28-ir.rst`` and ``runs/r38-ir.rst`` (tables and
findings); the integration notes, section Compact derivative ctr_compact;
the ``report.json`` and logs of runs 38, 38g and both runs 39; the reports
of ``build/r37``, ``build/candA`` and ``build/ctr_compact_b``. It did not
read ``scripts/ir_drop.py`` or ``scripts/pin_table.py``.

It ran, outside the repository: the limits test on a copy of HEAD (5 tests,
OK) and on three altered copies (``ir_drop_pct`` 4.0 and a max of
1,450,001 um2 fail as recorded; a generator whose area is 150 um2 low
passes, D-6); ``flow/gds.py`` on run 37's final DEF, and a record by record
comparison of its output with run 37's GDS; Python probes of the final DEFs
of runs 27 and 37 and of candidate A (rail ends against via stacks, stripe
centres, pins by edge); SHA-256 of final DEFs, netlists and flow SPEF files;
``make -n early VARIANT=compact`` and ``make -n test``. It read, and did not
run, the build of run 41 (``make signoff`` in a copy of f7c6ff0, still
running then). It did not run the sign-off command, the bench, any stage of
``build/r37``, ``make correlate`` or ``scripts/ir_drop.py``, and no IR drop
of candidate A.

Confirmed without a case: ``signoff/ctr.limits.toml`` equals the locked copy,
and the derivative's limits differ from it in the two generated header lines
and the ``die_area_um2`` goal alone; the 160 MHz configuration of the
derivative differs from its 142 MHz one as ``signoff/ctr_g160.toml`` does
from ``signoff/ctr.toml``; the plan's outline recomputes (225 rows of
3.78 um, 3,544 sites of 0.48 um, 1,446,802.56 um2, core 1666.56 x
827.82 um, starting utilization 66.09%, band 590.26 um, west region
376.32 um), and the SRAM corners and TopMetal1 stripe centres of run 37's
DEF are the plan's; the 163 pins of run 37 keep the names, edges, layers and
order along each edge of run 27's; nothing under ``rtl/``, ``tb/`` or
``constraints/`` and no line of ``design.json`` changed since 6280465; runs
38 and 38g read ``build/r37/final.def`` and gave SIGNOFF PASS with 30
checks passed, 37.619 and 42.312 mW against 37.983 and 42.720 mW, VDD drop
0.2017% and 0.2271%, setup +0.910 and +0.120 ns, hold +0.126 ns, a die of
1,446,802.56 um2 at 2.0001:1; run 37's GDS, streamed by an 8-thread build,
equals a new stream of its final DEF record for record, the date records
aside, and the final DEF, netlist and flow SPEF of ``build/r37`` (4 threads)
and ``build/ctr_compact`` (2 threads) are the same files; the copy of
f7c6ff0 that run 41 builds gave release 1.3's final DEF, netlist and flow
SPEF equal to run 27's by SHA-256 and its GDS equal record for record, the
dates aside, and from f7c6ff0 to HEAD only the correlation lines of the
``Makefile`` and ``scripts/correlate.tcl`` changed; the candidates' setup
at global route and setup and hold after the ECO stage match the summaries in
``build/candA``, ``build/r37`` and ``build/ctr_compact_b``, and their power
the ``report.json`` of runs 38 and 39; the ECO setup margin of 0.04 ns
covers run 27's greatest optimism of 0.035 ns and holds at 1,000 of 1,000
endpoints of run 37 (greatest +0.014 ns), and the hold margin at 1,000 of
1,000 in each mode (greatest +0.026 ns at a scale of 0.88); run 37 holds
1,123 hold buffers, 1.71% of its cell area; the drop estimate of
``runs/r28-ir.rst`` recomputes to 2.12 to 2.64 mV from its factors 2.36 and
4.72.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - case
     - finding
     - severity
     - fix or reason for none
     - test or run
   * - D-1
     - The choice rejects candidate A because its stripes leave the east
       126.56 um of the core without a stripe, more than half the pitch.
       Run 37's grid leaves longer rail ends. The rails west of both SRAM
       rows end at the keep-out (x 383.52 um), 133.76 um (``VDD``, last
       stack at x 249.76 um) and 141.76 um (``VSS``, x 241.76 um) from
       their last stack, against 126.56 and 134.56 um at candidate A's east
       edge. In run 37 each of the 110 rails of each net has an end more
       than 75.6 um (half the pitch) past its last stack, since the
       ``VDD`` west ends and the ``VSS`` east ends lie 81.28 um past it. In
       candidate A, 75 of 110 do. The comment "no farther than half a
       pitch" in ``flow/variants/compact.tcl`` holds only for the stripe
       nearer each core edge. The derivative's worst drop lies at such a
       rail end.
       Candidate A's drop was never run (run 39 ran power alone). At global
       route, the stage the plan names for judging, compact ranked last in
       setup (-0.100 ns against +0.118 and +0.123 ns).
     - medium
     - Measured: run 44 (``signoff run signoff/ctr_compact.toml --only
       power,ir`` on candidate A's routed layout, with A's own 72 feed
       points from ``scripts/power_sources.py``) gives 2.684 mV (0.224%,
       ``VDD``) at the east core edge (1660.32, 642.60 um), beyond A's last
       stripe, against run 38's 2.420 mV (0.202%): the chosen offset
       lowers the worst drop by 0.26 mV at 142 MHz. The comment in
       ``flow/variants/compact.tcl`` holds for the stripe nearest each core
       edge only; it stays, so that the release commit's flow files stand.
       The global-route setup of -0.100 ns was closed by the ECO stage
       (+0.057 ns, sign-off +0.120 ns at 160 MHz).
     - Run 44 (``build/signoff/r44-candA-ir``); run 38
   * - D-2
     - About half of the derivative's worst drop is taken by difference. At
       the ``VDD`` worst pin of run 38 the path gives stripe 0.296, stack
       0.560 and rail 0.395 mV, and 1.169 of 2.420 mV (48%) at 10 joints
       through pin shapes. At the ``VSS`` worst pin it is 0.982 of
       1.897 mV (52%). At 160 MHz it is 1.317 of 2.725 mV and 1.109 of
       2.139 mV. ``runs/r28-ir.rst`` states that it does not explain such
       steps (0.343 mV in 2.7 um of rail in run 28). Release 1.3's two
       worst pins have none, so its worst drop is explained and the
       derivative's only in part.
     - medium
     - None. The current files give the joints' current, not their
       resistance, and the sign-off's solver is the command's and is not
       examined here. The worst drop is 0.227% at 160 MHz, a thirteenth of
       the 3% limit. Stays open as a limit of the analysis.
     - A record of runs 38 and 38g that names the resistance behind the
       joints on the two worst paths and closes each split without a rest
   * - D-3
     - CI does not touch the derivative's layout. ``make test`` runs with
       ``VARIANT`` ctr only (``make -n test`` names no compact target), so
       ``place_check``, ``targets``, ``early``, ``equivalence``,
       ``scan_flush`` and ``xcheck`` never run on it there. ``make early``
       ignores ``VARIANT``: ``make -n early VARIANT=compact`` runs
       ``signoff/ctr.toml`` and ``signoff/ctr_g160.toml`` on the
       derivative's ``place.def`` into ``build/signoff/ctr.early``. The
       derivative's two configurations are first read by a full sign-off,
       and the compact outline check of ``scripts/floorplan_targets.tcl``
       runs only in ``make signoff``.
     - medium
     - Fixed after the release commit: ``make test`` runs
       ``compact_check`` (``make VARIANT=compact place_check targets
       early``), and ``make early`` takes the variant's two configurations
       into ``build/signoff/NAME.early``.
     - ``make test`` in CI at the final commit (``compact_check``)
   * - D-4
     - The project's own scripts on run 37 have no record. ``build/r37``
       holds SCAN PASS (9 chains, 949 shifts, 0 mismatches), XCHECK PASS on
       the RTL and the final netlist, NETLIST LATENCY PASS (7 and 12 cycles,
       1.0 sample a cycle) and the floorplan and scan targets of its
       floorplan and placement with no fault. No file in ``runs/`` reports them, and the integration
       notes, section Compact derivative ctr_compact, state that no scan
       flush and no ``make netlist_latency`` of run 37 is recorded. The
       statement of work asks for both latencies measured on the signed-off
       netlist, and sign-off needs those scripts to pass.
     - medium
     - Fixed: ``runs/r37-release.rst``, section Project scripts on run 37,
       records the scan flush, the reset X check, the targets and both
       latencies on run 37's final netlist; run 41 (``make signoff``, part
       ``VARIANT=compact``) runs them all on its own build. The integration
       notes name them.
     - Runs 37 and 41; ``runs/r37-release.rst``
   * - D-5
     - The fast corner's scale of 0.88 rests on no committed correlation of
       run 27. The plan ties it to run 27's hold optimism of 0.105 ns
       (``scan_in[6]`` to ``u_ctx.g_channel[2].stored_c[119]``). That
       record puts the difference in net delay: nets of 500 um or more read
       67.0 ps in the flow against 35.6 ps at sign-off, which a 12%
       capacitance scale closes only in part. R-6 names a one-off run at
       0.88 that was not committed. On run 37 the scale moves the greatest
       difference from +0.029 ns (a) to +0.026 ns (c) only.
     - low
     - Measured: run 45 (``make correlate_hold VARIANT=compact
       BUILD=build/ctr`` against run 28g, ``runs/r27-correlation-hold-088.rst``)
       reads run 27 with the fast corner at 0.88: the greatest hold
       optimism falls from 0.105 to 0.081 ns in mode ``func``; the 99th
       percentile from 0.031 to 0.030 ns. The scale is sign-off's own
       (``*C_UNIT 0.88`` in its fast SPEF) and closes part of the
       difference; the ECO stage's hold margin of 0.1 ns covers the rest
       on both layouts.
     - Run 45, ``runs/r27-correlation-hold-088.rst``
   * - D-6
     - The limits test cannot see a wrong window in a regenerated file. With
       the generator's area set 150 um2 low and the file regenerated, all 5
       tests pass with min 1,446,651 and max 1,446,654 um2, which excludes
       run 37's die of 1,446,802.56 um2. ``test_window_has_the_locked_form``
       checks the window rule on the locked outline, and no test holds the
       derived goal to the die of ``flow/variants/compact.tcl``. Only the
       next sign-off's goals check would see it.
     - low
     - Fixed: ``test_window_holds_the_variants_die`` reads the die of
       ``flow/variants/compact.tcl`` without the generator.
     - ``make limits_check``; ``runs/limits-check.rst`` (fails on a generator 150 um2 low)
   * - D-7
     - ``make signoff`` does not run the limits test. The derivative's
       ``lock`` check passes with "this configuration includes no locked
       \*.limits.toml, so its limits are its own" (run 38's log), so a full
       sign-off at a commit whose derived limits were edited by hand would
       judge against them. Only ``make test`` guards the file.
     - low
     - Fixed after the release commit: ``make signoff`` runs ``make
       limits_check`` before either part.
     - ``make signoff`` on a copy with an altered limits file stops at ``limits_check`` (``runs/limits-check.rst``)
   * - D-8
     - Figures of the drop findings do not match their sources.
       ``runs/r38-ir.rst`` gives rail ends "up to 104 um from a stack" at
       the SRAM rows' west edge, where the DEF gives 133.76 um (``VDD``)
       and 141.76 um (``VSS``). It gives the ``VSS`` rest of 0.982 mV as
       "one joint", where its table gives 11. It says run 27's pitch "put a
       stripe within 38 um of every rail end", where run 27's east rail
       ends lie 43.28 um (``VDD``) and 51.28 um (``VSS``) from the last
       stack. The plan's Result gives 0.227% as "0.007 points above the
       estimate's high end", which is the ``VSS`` estimate at 160 MHz
       (2.64 mV). Against its own estimate the ``VDD`` pin is 0.37 mV (15%)
       above at 160 MHz and 0.30 mV above at 142 MHz, and it lies at a rail
       end, which the estimate did not model.
     - low
     - Fixed: ``runs/r38-ir.rst`` and the plan's Result give the rail
       ends beyond their last stack from the DEFs, the 11 joints and the
       drop against the ``VDD`` estimate.
     - The texts corrected against ``build/r37/final.def``,
       ``build/ctr/final.def`` and the tables of ``runs/r38-ir.rst``
   * - D-9
     - The plan names the wrong build and run for two figures. Section
       Candidates and choice gives run 37 as ``make finish VARIANT=compact
       THREADS=8`` at 704a5a0. The stage stamps of ``build/r37`` record
       4 threads, and the integration notes give ``THREADS=4`` with the
       stamps of bbc687a and the GDS of the earlier 8-thread build. Section
       Placement, clock trees and the ECO stage gives 1.437 ns as run 27's
       ``clk_dsp`` mean arrival. That is run 23's figure. Run 28 gives
       1.458 ns, the figure of section Result.
     - low
     - Fixed: the plan gives how run 37 was built (8 threads to GDS,
       rebuilt in place at 4 threads by ``make power_sources
       VARIANT=compact``) and run 28's 1.458 ns.
     - The plan's sentences corrected against the stamps of ``build/r37``
       and ``runs/r27-release.rst``
   * - D-10
     - Two files describe runs that do not match them.
       ``flow/variants/compact_b.tcl`` says candidate B is "judged at
       placement and global route only", while run 36 is ``make finish
       VARIANT=compact_b`` and run 39 signs off its power.
       ``runs/limits-check.rst`` ran on "a copy of 85e2def", which no commit
       of main holds. 9eec8af holds the same limits, generator and test.
     - low
     - Fixed: ``flow/variants/compact_b.tcl``'s header says that run 36
       was routed for its power; ``runs/limits-check.rst`` names 9eec8af.
     - The header and the record corrected; ``git merge-base
       --is-ancestor`` of each cited commit against main
   * - D-11
     - The runs table in ``runs/README.rst`` ends at run 33. Runs 34 to 39
       have no rows. Run 35, the failed power check on a global-route DEF
       that decided to route every candidate, has no record. Two power runs
       carry the number 39 (``build/signoff/r39-candA-power`` and
       ``r39-candB-power``).
     - low
     - Fixed: rows 34 to 45 in ``runs/README.rst``, runs 39a and 39b, and
       run 35 described there and in ``runs/r37-release.rst``.
     - Rows 34 to 39 in ``runs/README.rst``, one number a run, and a record
       of run 35
   * - D-12
     - ``README.md``, section Build, still describes ``make signoff`` as
       ``signoff/ctr.toml`` and ``signoff/ctr_g160.toml`` on one layout in
       about 70 minutes. The ``Makefile`` now builds and signs off both
       layouts, one after the other. No line of ``README.md`` names the
       derivative.
     - low
     - Fixed: ``README.md`` states release 1.4 with both layouts, their
       figures at both grades and the present ``make signoff``.
     - ``README.md`` with the derivative's targets and results and the
       present ``make signoff``
   * - D-13
     - The choice says candidate B "would not close at both grades with the
       same margins". B's ECO stage ended at +0.002 ns on the flow's
       extraction at 6.25 ns, under the 0.04 ns margin. On run 37 the flow
       reads at most 0.014 ns more than sign-off and a median of 0.032 ns
       less (``runs/r37-correlation.rst``), and no sign-off timing run of B
       exists. B's closure at 160 MHz is not shown either way.
     - low
     - Fixed: the plan says that B's ECO stage missed its margin and
       that B was not signed off; its closure at 160 MHz is not shown.
     - The sentence held to the flow's margin, or a sign-off timing run of
       run 36 at 160 MHz

Review of release 1.5's memory derivative, before its RTL
---------------------------------------------------------

Release 1.5 adds ``ctr_pair``, the block on three 256x64 SRAMs shared by
channel pairs. This review worked the cases below against the statement of
work, the architecture and the RTL, before the derivative's RTL existed. It
read the plan's section Memory derivative as of d800d6e, and for reference
the sections Input stage and alignment, Acquisition and SRAM engine;
``rtl/ctr_in.sv``, ``rtl/ctr_acq.sv``, ``rtl/ctr_top.sv`` and
``rtl/ctr_sram.sv``; the datasheet, Verilog model and behavioural core
model of ``RM_IHPSG13_1P_256x64_c2_bm_bist``; the Liberty and LEF of both
macros; and ``signoff help function``. It recomputed the slot table's eight
rows, the realignment gap and the Liberty's access times, and traced the
cycle numbers in the RTL: enables registered at edge 8, macro operation at
edge 9, capture at edge 10, write-back registered at edge 11 and written at
edge 12. It ran small throw-away cases of a zero-trip generate loop in
Yosys, Verilator and Icarus. It did not check the run 37, 38g and 18 figures
that the section quotes, the channel modes of the ``workload`` run, Poppy,
eqcheck or the sign-off's design check on the new files, or which merge
faults the bench catches.

Confirmed without a case: the cycle numbers and the slot table; two
operations meet only at a distance of 0 or 3 cycles; a realignment leaves
at least ``NUM_CH`` + 1 cycles between the old and the new samples; stale
samples, reset, ``in_valid`` gaps and tags of ``NUM_CH`` or more add no
collision; the macro model writes ``(memory & ~A_BM) | (A_DIN & A_BM)`` and
leaves ``A_DOUT`` unchanged on a write without ``A_REN``; the 256x64 is
0.0247 to 0.0248 ns slower at all 42 points of the slow tables; the LEF pin
positions are the section's; the sign-off allows assertions in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - case
     - finding
     - severity
     - fix or reason for none
     - test or run
   * - M-1
     - The derivative departs from the statement of work ("one SRAM per
       channel") and from the architecture's sections Memories, Floorplan
       and Size, and the section named none of them.
     - high
     - Fixed: the section names the departure; ``ctr`` and ``ctr_compact``
       remain the layouts that meet those documents as written.
     - The plan's section Memory derivative, first paragraphs
   * - M-2
     - The section's reason, that a chip "tests and repairs three macros"
       through the BIST collar, contradicts its own ties: the BIST inputs
       are tied off inside the block and no port brings them out. The macro
       has no repair function.
     - high
     - Fixed: the claim is dropped. The section and the integration notes
       say that the arrays are reached only through the function, as in
       block ``ctr``.
     - The plan's section Memory derivative, Inputs, bit mask and read
       capture; the integration notes' section on the derivative
   * - M-3
     - The section had no outline, macro placement, power grid or limits,
       and about a dozen scripts name the 256x32 or the ``g_sram`` names;
       ``flow/floorplan.tcl`` stops on a macro without a channel index.
       Three 256x64 do not fit in one row of either outline.
     - high
     - Fixed in the plan's floorplan part (two macros in the north row, one
       in the south row), written before routing; the flow finds the macro
       from the design file.
     - ``make floorplan VARIANT=pair``; the candidates at placement and
       global route
   * - M-4
     - "``ctr`` and ``ctr_compact`` keep their RTL" was not so:
       ``rtl/ctr_top.sv`` and ``design.json`` change. The byte-for-byte
       claim named no run.
     - medium
     - Fixed: the section says what changes and names the rebuild as the
       test.
     - Synthesis of the block from the changed files (4f24522) equals run
       41's ``synth.v`` byte for byte. ``make fresh VARIANT=ctr`` and
       ``VARIANT=compact`` from 0d3770e on the branch that became 6585b47
       rebuilt the synthesized netlist, final DEF, netlist and SPEF of both
       layouts equal (cmp) to run 41's; ``make rtl_release_proof
       OLD=d800d6e`` passed its three proofs. The release run repeats the
       comparison
   * - M-5
     - The bench's only planned fault was a wrong channel map. In
       ``acquisition`` and ``g160_acquisition`` only channels 0, 2 and 4
       sweep, so the high halves are unused there. No run restarts one
       channel while its partner sweeps or reads its peak, and ``NUM_CH`` 4
       and 5 are never simulated. By reasoning, a bit mask of all ones or
       a wrong address select could go unseen.
     - medium
     - Five merge faults are planted for the bench beside the colliding
       map. The bench list is locked and stays; a fault that it does not
       catch is listed with the case that it does not drive. ``NUM_CH`` 4
       and 5 are covered by the proof only.
     - ``tests/faults/pair_*.patch`` in ``signoff/ctr_pair_faults.toml``:
       each fails 6 to 9 of the 12 bench runs (run of the bench on each
       patched copy, outside the repository); run 47 (``--only
       design,bench,coverage,mutants,faults`` at c396494) caught 13 of 13
       faults. Run 47's one mutant survivor in the new logic is listed in
       the derivative's record
   * - M-6
     - The assertion had no stated form or reset. In the four-state run
       its enables are unknown before reset.
     - medium
     - Fixed: an immediate assertion without an action block, under the
       synchronized reset. Its first form, ``!(memory_enable[0] &&
       memory_enable[1])`` under ``if (rst_n)``, failed six times in
       ``make xcheck`` on the derivative's RTL, at the clock edges before
       ``rst_n`` acts, where Poppy enters the branch on an unknown reset and
       judges unknown enables. The form ``memory_enable !== 2'b11`` passes an
       unknown pair and fails on 1 and 1.
     - ``make xcheck VARIANT=pair TEST_STAGE=final``: XCHECK PASS on the RTL
       and on run 48's final netlist; the bench with
       ``tests/faults/pair_collision.patch`` fails on the assertion in 8
       of 12 runs
   * - M-7
     - The proof did not say how it treats the clock-gate cell and reset,
       which engine it uses, or that an undecided result fails. Write and
       read enable together at one macro (write-through) was not covered.
     - medium
     - Fixed: the section states the harness, the cut clock gate, reset,
       the IC3 engine and the verdicts, and adds the write-through
       property.
     - ``make pair_proof`` (``runs/pair-proof.rst``): six proofs PASS at
       ``NUM_CH`` 4, 5 and 6 with the clock-gate cell cut and modelled, the
       map ``(0, 1), (2, 3)`` at 4 FAILs with a counterexample (channel 1's
       write-back on channel 0's read), and a read enable on a gated-clock
       register is refused by the cut
   * - M-8
     - The partner's next operation starts on the capture edge (its read at
       6 and 5, its write-back at 4). The section did not state the case.
     - low
     - Fixed: the section states it; the macro's fast clock-to-output of
       1.85 ns or more keeps the captured word, and static timing checks it
       as hold.
     - Run 49: hold of ``A_DOUT`` into ``u_acq.capture`` at the fast corner
       +1.785 ns or more (``runs/r48-release.rst``)
   * - M-9
     - The input margins quoted from run 18 do not cover the new input
       paths: the bit mask at a fanout of 32 a half and the address select.
     - low
     - Fixed: the section lists them for measurement.
     - Runs 49 and 49g (``runs/r48-release.rst``): bit mask +2.662 ns or
       more and address select +3.590 ns of setup at 6.25 ns, every SRAM
       input +0.244 ns or more of hold at the fast corner; macro 0's write
       enable +0.571 ns of setup
   * - M-10
     - No area or power figures for the macros.
     - low
     - Fixed: the section gives the area and an estimate of the macros'
       own power from the datasheets and run 41's activity.
     - The plan's section Memory derivative, Area and the macros' own power
   * - M-11
     - The outputs' spacing was misstated against the 256x32's, and the
       assertion was said to fire in every run where it is evaluated.
     - low
     - Fixed: both sentences reworded.
     - The plan's section Memory derivative

Release 1.6: reset and APB cases
--------------------------------

Release 1.6 adds bench parts for the cases that rows AR-4, AR-6, AR-8, AR-9
and AR-10 left without a run (Callirrhoe-CTR ports and registers, section
Bench runs of these cases; ``runs/r52-bench-parts.rst``). The RTL is that of
release 1.5. Every new run passes on it with the outcome that the model and
the specification's text give: no new run found a fault in the RTL, the
model or the specification, so no RTL change and no new review row follow
from them.

Each new kind of check was seen to fail on a planted fault that the twelve
runs of release 1.5 pass (run 53, ``tools/fault_runs.sh``). The five faults
stand in the sign-off's faults table of every configuration:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - fault
     - change
     - run that fails
   * - ``capture_in_setup_only``
     - register bank: a capture edge needs ``apb_penable`` 0, so a transfer
       held through a reset is not captured at the first active edge
     - ``apb`` with ``apb_reset`` (held read, a3); ``reset_restart`` with
       ``dsp_late`` (case w)
   * - ``write_read_data``
     - register bank: a write's capture edge registers its address's read
       data in place of 0
     - all three parts: the bus checker compares ``apb_prdata`` at every
       edge, where release 1.5's master compares it at reads only
   * - ``late_pending``
     - configuration crossing: pending taken from the request one ``pclk``
       cycle late
     - ``apb_reset`` (``CTRL`` read back to back, e1) and ``dsp_late``
   * - ``request_in_dsp_reset``
     - configuration crossing: the request toggle and holding register
       reset by the ``clk_dsp`` domain's reset
     - ``dsp_late``, case b
   * - ``reset_sync_first_stage``
     - reset synchronizers: the first stage samples ``rst_n`` with no
       asynchronous reset, so a domain whose clock stops in the reset
       leaves it one edge early
     - ``dsp_late``, case b

Mutant survivor 13 of ``ctr_pair``'s draw (channel 3's address bit 5 held
at 1), which no run of release 1.5 drove, is caught by the part
``sweep_wide`` (run 52). Survivors 4 and 23 of the block's draw are proved
(``runs/survivor-proof.rst``); survivor 23 only in mode func, as the list
of other weaknesses says.

Not driven by any run: a read whose ``apb_paddr[11:2]`` moves between the
phases, an ``apb_pwdata`` that moves, and a write whose address moves to
``CTRL`` while a transfer is pending (AR-6). The bench's out-port check
at ``pclk`` edges while ``clk_dsp`` is held has no fault of the RTL that
only it catches: ``ctr_out`` resets asynchronously, and a synchronous reset
there also fails the hosts' stream checks at their reset pulses.

Review of release 1.7's memory test, before its RTL
---------------------------------------------------

Release 1.7 adds a memory built-in self-test of every SRAM through the
macros' BIST port. This review read the statement of work and the plan at
db34f4f, with the section Memory test worked against the sections
Configuration transfer, Restart, Registers, Status crossing, Acquisition,
SRAM engine, Scan and clock gating, Crossings, Memory derivative, Floorplan
and Speed grade 160 MHz, and the kit's datasheet, Liberty and LEF of both
macros. It recomputed every figure of the section. Nothing was simulated or
built. The fixes are in the plan from 3eb3d44, before any RTL of the test.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - case
     - finding
     - severity
     - fix or reason for none
     - test or run
   * - MT-1
     - Pass 3 never caught a masked write on an even bit: every masked write
       under ~K offered the even bits the value they already held, so a mask
       bit stuck at 1 on bit 0 escaped (16 of 32 bits, 32 of 64).
     - high
     - Fixed: each masked write offers the masked half the opposite value, w
       (1, 1) under K, w (0, 1) under ~K, w (0, 0) under K, w (1, 0) under
       ~K; still 8 N, ending at 0.
     - Fault parts ``mbist_mask`` (odd bit 9) and ``mbist_mask_even`` (even bit 8) with their patches ``mem_mask`` and ``mem_mask_even`` (run 58, ``tools/mem_fault_runs.sh``; the sign-off's faults table); each shows only with its own patch.
   * - MT-2
     - The rise of ``A_BIST_EN`` had one quiet edge after the change: the
       macro samples it first at A + 8 and the first operation came at A + 9.
     - high
     - Fixed: first operation at A + 10, E = A + 7179, 7,179 cycles; two
       quiet edges each side of both changes; the wrapper's assertion checks
       them.
     - Assertion in ``ctr_sram`` and ``ctr_sram_pair``, judged at every edge of every bench run with ``test_mode`` 0 (runs 58, 66 and 69).
   * - MT-3
     - In ``ctr_pair`` at ``NUM_CH`` 5, ``NUM_MACROS = NUM_CH / 2`` is 2, so
       macro 2 was never checked, and ``capture[5]`` does not exist.
     - high
     - Fixed: ``NUM_MACROS = (NUM_CH + 1) / 2``; at 5, macro 2 is compared on
       bits 31:0 only.
     - None at ``NUM_CH`` 5: the layouts and runs are at 6. Listed as not
       run.
   * - MT-4
     - In ``ctr_pair`` at ``NUM_CH`` 4 the macro word ``{capture[2m+1],
       capture[2m]}`` ignored the (m, m + 2) map, so a fault would be
       reported against the wrong macro.
     - high
     - Fixed: the macro word follows the derivative's channel map.
     - None at ``NUM_CH`` 4. Listed as not run.
   * - MT-5
     - A poll right after START could read the previous test's DONE and
       results, since the status copy is a free-running snapshot.
     - medium
     - Fixed: a ``pclk`` flag, set by an accepted START and cleared by the
       first copy requested after the transfer's acknowledge, makes
       MBIST_STATUS read BUSY 1 and DONE 0.
     - Part ``mbist``, cases t1 and t5: MBIST_STATUS read in the ``pclk`` cycles right after a START reads BUSY 1 and DONE 0.
   * - MT-6
     - The outcome of a start whose edge A is the edge E of a running test
       was not given.
     - medium
     - Fixed: a start is taken only if BUSY is 0 before its edge A, so it is
       ignored at E; IGNORED shows it.
     - Part ``mbist``, cases t2 (a start while a test runs) and t7 (a start whose edge A is edge E).
   * - MT-7
     - The response to a write of 0 to MBIST_CTRL while a transfer is pending
       was not given.
     - medium
     - Fixed: any write to MBIST_CTRL while pending returns ``apb_pslverr``,
       as ``CTRL`` does.
     - Part ``mbist``, cases t1 (a write of 0 while pending), t3 and t5.
   * - MT-8
     - Scan shift would toggle ``A_BIST_EN`` next to memory operations, which
       the datasheet forbids, where it was tied to 0 before.
     - medium
     - Fixed: ``A_BIST_EN`` is the port flip-flop AND ``!test_mode``; the
       assertion holds with ``test_mode`` 0.
     - Scan shift simulation through every chain (``make scan_flush``, runs 66 and 69); part ``mbist``, cases t4 and t8 (``test_mode`` 1 during a test).
   * - MT-9
     - The function's own macro inputs (``A_BM``, ``A_ADDR``, ``A_DIN``,
       enables, the derivative's merge gates) are not reached by the test;
       the claim that pass 3 tests what the derivative's function relies on
       did not hold.
     - medium
     - Claim narrowed to the array and the BIST port; the function's inputs
       are listed as untested in production.
     - None (a limit of the test).
   * - MT-10
     - Two bits of one word with indices of equal parity never hold different
       values, so their coupling escapes (240 of 496 pairs at 32 bits); the
       datasheet does give a bit map, which is self-inconsistent.
     - medium
     - Claim narrowed to pairs of opposite parity; the datasheet's map is
       cited with the reason it is not used. No further backgrounds in this
       release.
     - Memory fault of kind coupling between an even and an odd bit. Same-
       parity coupling listed as not covered.
   * - MT-11
     - SRAM engine, Clocking, Clock tree and the derivative's ties still had
       the BIST inputs tied off.
     - medium
     - Fixed in those sections.
     - None (text).
   * - MT-12
     - ``ctr_pair`` differs from ``ctr`` in the memory test's registers, and
       ID cannot tell the organizations apart.
     - medium
     - Fixed: MBIST_STATUS gives ``NUM_MACROS`` and the word width; the
       differences are stated. ID is unchanged, since every run reads it.
     - Parts ``mbist`` and ``mbist_pair`` read MBIST_STATUS and every MBIST_RESULT[m] (in ``ctr_pair`` m 3 to 5 answer ``apb_pslverr``).
   * - MT-13
     - The test's power and IR drop were neither estimated nor checked: about
       25 mW more at 142 MHz from the typical Liberty.
     - medium
     - Estimate added; a sign-off power and static-drop run on the activity
       of a bench run with a whole test gives the figures.
     - ``make memtest_power``: run 65, 44.57, 43.53 and 42.46 mW at 142 MHz, drop 0.081% to 0.205%; release runs 66 and 69, 44.57, 43.55 and 42.45 mW, drop 0.081% to 0.190%.
   * - MT-14
     - The 160 MHz test time used 6.24 ns.
     - low
     - Fixed: 44.87 us at 6.25 ns.
     - None (text).
   * - MT-15
     - The crossings' bound was restated as 7.04 ns in every mode, against
       6.25 ns in the 160 MHz grade's constraints.
     - low
     - Fixed: the section refers to Crossings.
     - None (text).
   * - MT-16
     - The area share of 4.6% could not be reproduced.
     - low
     - Fixed: 5.9% of run 27's synthesized cell area with scan flops.
     - None (text).
   * - MT-17
     - The floorplan distances did not match the outlines (976 um to the
       farthest BIST pin, not about 800 um; no measure gave 1.7 mm).
     - low
     - Fixed: the computed distances of each layout are quoted.
     - Layout record: worst path from the sequencer to a port.
   * - MT-18
     - DONE was said to load only at a start and a failure; ``A_BIST_DIN``
       and ``A_BIST_BM`` were said to come straight from flip-flops.
     - low
     - Fixed wording.
     - None (text).
