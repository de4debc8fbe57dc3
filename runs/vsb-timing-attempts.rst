VSB timing lock: three model attempts
=====================================

The model test ``test_vsb_timing_locks`` (review findings LR-2 and SR-1)
asks every channel of the ``vsb`` run to come within 0.05 symbol periods of
the symbol centres in the first half of the run (2,258 symbols a channel)
and stay there, with a mean under 0.02 and a deviation under 0.015 symbol
periods over the last 500 symbols. The design as specified fails it. Three
attempts at the cause were worked in the model. None passes the test as it
stands, so no timing change went into the RTL, and the test stays in as a
listed miss.

Every figure below comes from ``python3 model/vsb_attempts.py`` on the
model of commit a4a3002 (the VSB lock detector in place). The script runs
the ``vsb`` run and the ``acquisition`` run (VSB channels 1, 3 and 5 after
their restart at cycle 36000, 1,816 symbols each) with each attempt, and
also measures the true carrier phase error of the last 500 symbols from the
stimulus. ``python3 model/vsb_attempts.py --open-loop`` gives the open-loop
table.

The design as specified
-----------------------

The timing error is the Gardner error on the in-phase rail of the derotated
interpolant. The carrier loop tracks the pilot with ``ec = z_q``.

=======  ====  ==============  =========  ========  ===========  ==========
run      ch    settle/symbols  tail mean  tail std  phase mean   phase std
=======  ====  ==============  =========  ========  ===========  ==========
vsb      0     154/2258        -0.024     0.006     -0.071 rad   0.053 rad
vsb      1     546/2258        -0.008     0.003     -0.047       0.061
vsb      2     2221/2258       +0.058     0.007     -0.029       0.056
vsb      3     717/2258        +0.016     0.004     -0.056       0.058
vsb      4     1380/2258       -0.007     0.008     -0.076       0.071
vsb      5     1745/2257       -0.001     0.015     -0.056       0.082
acq.     1     1816/1816       +0.124     0.009     +0.256       0.203
acq.     3     1816/1816       -0.334     0.008     -0.393       0.326
acq.     5     524/1816        +0.011     0.004     +0.066       0.216
=======  ====  ==============  =========  ========  ===========  ==========

Two of six ``vsb`` channels pass (1 and 3). Timing errors are in symbol
periods. The open-loop table shows why: the Gardner error's mean is 3.3 LSB
at 0.05 symbol periods of timing error and 2.1 LSB at 0.1 rad of carrier
phase error, so a carrier phase error of 0.1 rad moves its zero by about
0.03 symbol periods. Its wander over 256 symbols is 0.038 symbol periods.

Attempt 1: decision-directed timing error
-----------------------------------------

The in-phase rail of a VSB symbol at its centre is the 8-level symbol plus
the pilot, with no intersymbol interference. A Mueller and Mueller error
on the on-time interpolants, ``L(n) * zc(n-1) - L(n-1) * zc(n)`` with
``zc = z_i - 114`` and ``L`` the odd level index -7 to 7 of ``zc / 91``,
has a slope of about 3,300 LSB per symbol period and a spread of 84 LSB at
lock, against 66 and 387 for the Gardner error. It is scaled by 64 into the
Gardner product, so that ``et`` has a slope of about 209 LSB per symbol
period. The pilot loop stays as specified.

=======  ====  ==============  =========  ========  ===========  ==========
run      ch    settle/symbols  tail mean  tail std  phase mean   phase std
=======  ====  ==============  =========  ========  ===========  ==========
vsb      0     2258/2258       +0.051     0.002     -0.074 rad   0.057 rad
vsb      1     2258/2258       -0.089     0.001     -0.049       0.062
vsb      2     5/2258          +0.016     0.002     -0.039       0.054
vsb      3     13/2258         +0.023     0.007     -0.052       0.063
vsb      4     1126/2258       +0.035     0.002     -0.075       0.065
vsb      5     5/2257          +0.018     0.003     -0.061       0.066
acq.     1     1816/1816       -0.137     0.004     +0.267       0.204
acq.     3     1400/1816       -0.042     0.006     -0.392       0.340
acq.     5     1816/1816       -0.073     0.003     +0.054       0.212
=======  ====  ==============  =========  ========  ===========  ==========

Two of six pass. The error is quiet (tail deviation 0.001 to 0.007), but its
zero moves by about 0.6 symbol periods per radian of carrier phase error
(open loop: 197 LSB at 0.1 rad against 164 LSB at 0.05 symbol periods), so
the pilot loop's phase error of 0.04 to 0.08 rad sets the tail mean. The
error is strong only within about 0.07 symbol periods: beyond, decision
errors flatten it to about 55 LSB, and channels that start at 0.06 to 0.08
symbol periods (0, 1 and 4) stay there.

Attempt 2: decision-directed carrier phase error
------------------------------------------------

A quieter carrier should let attempt 1's error settle on the symbol centres.
Once the VSB lock detector shows lock, the carrier error becomes
``sat12(rsh(-r * z_q, 8))`` with ``r = zc - 91 * L`` the slicer residual, which
is small when the decisions are right. Attempt 1's timing error is kept.

=======  ====  ==============  =========  ========  ===========  ==========
run      ch    settle/symbols  tail mean  tail std  phase mean   phase std
=======  ====  ==============  =========  ========  ===========  ==========
vsb      0     2258/2258       +0.056     0.001     -0.089 rad   0.011 rad
vsb      1     2258/2258       -0.112     0.002     +0.179       0.028
vsb      2     5/2258          -0.005     0.003     +0.008       0.005
vsb      3     13/2258         +0.011     0.004     -0.017       0.007
vsb      4     1126/2258       +0.034     0.002     -0.055       0.006
vsb      5     5/2257          -0.035     0.000     +0.056       0.009
acq.     1     1816/1816       -0.235     0.004     +1.275       0.413
acq.     3     1816/1816       -0.074     0.001     -1.405       0.224
acq.     5     1801/1816       -0.055     0.004     +0.092       0.047
=======  ====  ==============  =========  ========  ===========  ==========

Two of six pass. The carrier phase now has a deviation of 0.005 to 0.028 rad,
but settles at a mean of -0.089 to +0.179 rad, and the timing with it. The
open-loop table gives the cause: at every point of the grid the
decision-directed timing error is 3.8 to 4.0 times the decision-directed
carrier error (for example -198.7 and -51.2 at -0.1 rad, 0 symbol periods;
-164.2 and -43.0 at 0 rad, -0.05 symbol periods). Both measure the same
combination of timing and carrier phase, so together they leave that
combination's other direction free, and the pair settles anywhere along it.
Only the pilot fixes the carrier phase. In the ``acquisition`` run, with
carrier gains 4 and 10, the decision-directed error also held two channels
more than 1.2 rad off.

Attempt 3: low-passed pilot error
---------------------------------

The pilot error ``z_q`` carries the quadrature component of the VSB data,
whose spectrum is small near 0 Hz: the spread of its mean over 1,000 symbols
stands for 0.013 rad, over 250 symbols for 0.055 rad, though it has 420 LSB
rms. A first-order low-pass (``fd_q += rsh(16 z_q - fd_q, 4)``, kept
per channel in ``fd_q``, ``ec = rsh(fd_q, 4)``) removes the high-frequency
part that the proportional path of the carrier loop feeds into the phase.
The timing error is held at 0 until the VSB lock detector shows lock, and
is attempt 1's error after it, so that the pull-in's phase swings of more than
2 rad do not drive the timing away.

=======  ====  ==============  =========  ========  ===========  ==========
run      ch    settle/symbols  tail mean  tail std  phase mean   phase std
=======  ====  ==============  =========  ========  ===========  ==========
vsb      0     821/2258        +0.024     0.003     -0.016 rad   0.043 rad
vsb      1     2258/2258       -0.083     0.003     -0.023       0.051
vsb      2     5/2258          +0.009     0.008     +0.040       0.044
vsb      3     4/2258          -0.020     0.008     +0.011       0.085
vsb      4     802/2258        +0.011     0.007     -0.001       0.051
vsb      5     5/2257          -0.012     0.005     -0.016       0.046
acq.     1     1816/1816       -0.152     0.007     +0.370       0.238
acq.     3     1816/1816       -0.108     0.004     -0.514       0.389
acq.     5     1816/1816       -0.122     0.004     +0.090       0.270
=======  ====  ==============  =========  ========  ===========  ==========

Four of six pass, the best figure of the three. The mean carrier phase error
falls to 0.04 rad or less, but its deviation (0.043 to 0.085 rad) still
moves the timing by 0.6 symbol periods per radian. Channel 0 ends at +0.024
and channel 1, which held its start of -0.08 symbol periods until lock at
symbol 652, stays on the flat part of the decision-directed error.

A band-edge prefilter (the difference of interpolants one symbol apart,
ahead of the Gardner error) was measured open loop only: its wander over 256
symbols is 0.034 symbol periods against 0.038 without it, too small a gain
to try in the loop.

What limits it
--------------

The timing error of a VSB channel comes from its in-phase rail, and every
such error, with or without decisions, shifts by 0.3 to 0.6 symbol periods
per radian of carrier phase error. Only the pilot fixes the carrier phase,
and the pilot carries 6.5% of the power of the in-phase samples (114 LSB
against 432 LSB rms of data). With the ``vsb`` run's carrier gains the pilot loop
leaves 0.04 to 0.08 rad rms of phase error over the last 500 symbols, which
is 0.02 to 0.05 symbol periods of timing. The run's 2,258 symbols leave
about 1,000 symbols after the pilot loop pulls in (447 to 1,251 symbols to
lock). A channel would need a carrier phase error of under about 0.03 rad
in that time, or a timing error that does not depend on the carrier phase.

Result
------

==========================  =========  ======================================
design                      channels   worst channel of the ``vsb`` run
                            passing
==========================  =========  ======================================
as specified (in the RTL)   2 of 6     2: tail mean +0.058 symbol periods
attempt 1                   2 of 6     1: tail mean -0.089
attempt 2                   2 of 6     1: tail mean -0.112
attempt 3                   4 of 6     1: tail mean -0.083
==========================  =========  ======================================

The RTL keeps the specified VSB timing and carrier errors. The miss stands
in ``signoff/pending`` under ``vsb_timing_lock``, in the README and in the
design review.
