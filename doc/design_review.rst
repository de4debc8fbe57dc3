=======================
Design review findings
=======================

These findings were raised against the plan before any RTL existed. Each
has its failing case in the plan, the fix now in the specification, and the
test or run that shows the fix holds. The state column gives the result of
sign-off run 09 (bench 16 of 16 items, mutants 27 of 30 and 20 of 20) and of
the model tests (``make model_test``).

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
     - closed: synthesis keeps 0.6 ns; stages 1 to 5 keep 0.657 ns or more routed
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
     - Bench runs ``reset_traffic`` (each tag phase) and ``tag_errors``.
     - closed: both runs pass
   * - DR-8
     - A restart raced with samples in flight: old words and lock written
       after the restart.
     - Restart only at edge *A* of an ``APPLY``; the context is cleared and
       stale samples write 0.
     - Bench run ``restart``: other channels unaffected, bit-exact.
     - closed: ``restart`` passes
   * - DR-9
     - The core formula counted six SRAMs at every ``NUM_CH``.
     - Core area uses ``NUM_CH`` x 49,488.5 um2.
     - Floorplan report: starting utilization.
     - closed: 52.98% at start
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
     - Bench run ``vsb``; model test of VSB timing lock.
     - open: ``vsb`` passes bit-exact, but the model test of VSB timing lock fails on 3 of 6 channels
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
