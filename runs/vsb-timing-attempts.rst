VSB timing lock: five model attempts
====================================

The model test ``test_vsb_timing_locks`` (review findings LR-2 and SR-1)
asks every channel of the ``vsb`` run to come within 0.05 symbol periods of
the symbol centres in the first half of the run (2,258 symbols a channel)
and stay there, with a mean under 0.02 and a deviation under 0.015 symbol
periods over the last 500 symbols. The design as specified fails it. Five
attempts at the cause were worked in the model. None passes the test as it
stands, so no timing or carrier change went into the RTL, and the test stays
in as a listed miss.

The figures of the design as specified and of attempts 1 to 3 come from
``python3 model/vsb_attempts.py`` on the model of commit a4a3002 (the VSB
lock detector in place). Those of attempts 4 and 5, the ideal-carrier table
and the pilot-loop table come from the same script at commit 83c5099
(``python3 model/vsb_attempts.py 4 5``, ``--ideal``, ``--pilot-loop``), the
second stimulus from its ``--held-out`` option, added after; the
block's model is the same there, and the script gives the figures of the
design as specified and of attempt 3 unchanged. The script runs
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

Attempt 4: the pilot loop planned for tracking
----------------------------------------------

Attempts 1 to 3 changed the error detectors. Attempt 4 plans the pilot loop
itself: pull-in gains until the channel's VSB lock bit rises, tracking gains
after it, in place of ``CGAIN`` on VSB channels. The timing error and the
timing gains stay as specified. The derivation is in the plan (Carrier loop
filter and lock detector, VSB pilot loop); its figures follow.

The bar. The test allows a tail mean of 0.02 and a deviation of 0.015 symbol
periods. The in-phase timing errors move 0.3 (Gardner) to 0.6
(decision-directed) symbol periods per radian of carrier phase error, so the
pilot loop must hold its mean phase error over the last 500 symbols to
about 0.03 rad, and its rms to about 0.03 rad, with room left for the timing
loop's own error.

The loop. Per symbol, ``Kp = R * 2 pi / 2^20 * A * 2^(4 - KPC)`` and
``Ki = R * 2 pi / 2^20 * A * 2^(4 - KIC)``, with ``R`` = 2.2 samples per
symbol and ``A`` = 114 LSB per radian (the pilot's level); damping
``Kp / (2 sqrt(Ki))``, natural frequency ``sqrt(Ki)``. A per-symbol model of
the loop on one VSB stimulus of 54,357 symbols (``--pilot-loop``) gives the
phase error in steady state:

=======  ==========  =======  ========  ==========  ========  ===========
KPC,KIC  Kp/symbol   damping  BL, kHz   phase mean  rms       500-symbol
                                                              spread
=======  ==========  =======  ========  ==========  ========  ===========
2, 8     5.96e-03    0.31     58.1      -0.048 rad  0.072     0.020
1, 9     1.19e-02    0.87     42.6      -0.090      0.114     0.030
2, 11    5.96e-03    0.87     21.3      -0.044      0.053     0.013
3, 10    2.98e-03    0.31     29.0      -0.023      0.030     0.012
3, 12    2.98e-03    0.62     13.3      -0.022      0.026     0.008
3, 13    2.98e-03    0.87     10.6      -0.022      0.026     0.006
4, 14    1.49e-03    0.62     6.6       -0.011      0.013     0.004
=======  ==========  =======  ========  ==========  ========  ===========

The quadrature data have 418 LSB rms but little power near 0 Hz, so the
phase error follows the proportional gain ``Kp`` far more than the noise
bandwidth. The mean phase error is proportional to ``Kp`` too: the in-phase
data reach the pilot error through the phase error, and they correlate with
the quadrature data of earlier symbols, which set that phase error. The run's
gains (2, 8) give -0.048 rad and 0.072 rad rms, as the ``vsb`` run shows
(-0.029 to -0.076 and 0.053 to 0.082). The bar needs ``KPC`` = 3 or more.
``KIC`` = 12 gives a damping of 0.62 at ``KPC`` = 3: tracking gains 3, 12.

The time the run leaves. The lock bit rises at symbols 447 to 1,195 (the
run's gains) or 447 to 1,015 (pull-in gains 1, 9). The settle bar falls at
symbol 1,129 and the tail starts at symbol 1,758. A loop's transient decays
no faster than ``exp(-Kp n / 2)`` (damping up to 1): 670 symbols at
``KPC`` = 3. The integrator that the pull-in hands over at lock is off the
pilot's frequency by -1,369 to +4,208 Hz (pull-in gains 1, 9) or -3,218 to
+4,478 Hz (the run's gains), and at ``KPC`` = 3 the proportional path holds
5.1 kHz per radian: the tracking loop starts 0.07 to 0.8 rad off, and the
transient lasts through the symbols in which the timing loop must settle,
which follows it at 0.3 symbol periods per radian. The pull-in needs other gains than
tracking, with more damping than the run's 0.31 so that its integrator
settles before lock: pull-in gains 1, 9 (damping 0.87).

=======  ====  ==============  =========  ========  ===========  ==========
run      ch    settle/symbols  tail mean  tail std  phase mean   phase std
=======  ====  ==============  =========  ========  ===========  ==========
vsb      0     1128/2258       -0.032     0.007     -0.001 rad   0.044 rad
vsb      1     430/2258        +0.019     0.008     -0.003       0.024
vsb      2     2258/2258       +0.139     0.014     -0.011       0.039
vsb      3     2258/2258       +0.099     0.005     +0.045       0.041
vsb      4     2232/2258       -0.040     0.008     -0.007       0.025
vsb      5     2257/2257       -0.079     0.016     -0.022       0.034
acq.     1     1816/1816       -0.031     0.014     +0.184       0.048
acq.     3     830/1816        -0.008     0.010     +0.046       0.038
acq.     5     1816/1816       +0.055     0.009     -0.099       0.052
=======  ====  ==============  =========  ========  ===========  ==========

One of six passes. The pilot loop meets its bar on five of the six ``vsb``
channels (tail phase mean -0.022 to +0.045 rad, rms 0.024 to 0.044 rad, from
-0.029 to -0.076 and 0.053 to 0.082 as specified), yet the timing error
misses by more than before. The figures point at the timing error.

The timing loop alone
---------------------

``--ideal`` runs the ``vsb`` run with each VSB symbol derotated by the true
carrier phase from the stimulus, so that no carrier loop acts and the timing
loop is judged alone, at the run's timing gains:

==================  ====  ==============  =========  ========
timing error        ch    settle/symbols  tail mean  tail std
==================  ====  ==============  =========  ========
as specified        0     2258/2258       -0.085     0.008
as specified        1     842/2258        +0.006     0.007
as specified        2     5/2258          +0.001     0.004
as specified        3     592/2258        +0.038     0.005
as specified        4     1691/2258       -0.035     0.004
as specified        5     1743/2257       +0.021     0.012
attempt 1           0     154/2258        +0.003     0.000
attempt 1           1     667/2258        -0.013     0.001
attempt 1           2     5/2258          -0.003     0.000
attempt 1           3     10/2258         +0.005     0.000
attempt 1           4     177/2258        -0.013     0.001
attempt 1           5     5/2257          -0.002     0.000
==================  ====  ==============  =========  ========

With no carrier phase error at all, the specified Gardner error passes two
of six channels: its own wander (0.038 symbol periods over 256 symbols, open
loop) is too large for the bar, whatever the pilot loop does. The
decision-directed error of attempt 1 passes all six. The next attempt
therefore keeps the decision-directed error.

Attempt 5: the planned pilot loop, decision-directed timing error
-----------------------------------------------------------------

The next step was a timing error that does not depend on the
carrier phase. No VSB timing error without the pilot is free of it: the
in-phase rail carries the timing only in its component at the symbol rate,
whose phase is twice the carrier phase plus the timing phase, and only the
pilot fixes the carrier phase (attempt 2 showed the decision-directed pair
settling anywhere along that combination). The Gardner error on both rails,
as QAM forms it, is free of the carrier phase, and on VSB it carries no
timing: ``--open-loop`` (at commit e94619d) gives its mean as 0.0 at
every point of the grid, against -3.4 and +3.3 for the in-phase error at
-0.05 and +0.05 symbol periods. Attempt 5 takes the quietest
error instead: attempt 4's pilot loop, the timing error held at 0 until the
lock bit (as in attempt 3, since before lock the carrier phase swings by more
than 2 rad) and attempt 1's decision-directed error after it.

=======  ====  ==============  =========  ========  ===========  ==========
run      ch    settle/symbols  tail mean  tail std  phase mean   phase std
=======  ====  ==============  =========  ========  ===========  ==========
vsb      0     814/2258        -0.006     0.002     +0.009 rad   0.031 rad
vsb      1     2137/2258       -0.060     0.011     -0.017       0.026
vsb      2     1715/2258       +0.030     0.009     +0.006       0.028
vsb      3     4/2258          -0.001     0.008     -0.035       0.023
vsb      4     802/2258        -0.012     0.003     +0.013       0.035
vsb      5     1698/2257       -0.026     0.012     -0.060       0.028
acq.     1     1816/1816       -0.114     0.002     +0.150       0.036
acq.     3     0/1816          +0.013     0.007     -0.075       0.024
acq.     5     1512/1816       -0.050     0.005     -0.141       0.029
=======  ====  ==============  =========  ========  ===========  ==========

Three of six pass. Channel 1 starts 0.08 symbol periods early and its lock
bit rises at symbol 648; the decision-directed error is flat beyond 0.07
symbol periods, and the channel ends at -0.060. Channel 5 ends with a phase
error of -0.060 rad (its pull-in handed over an integrator 2.1 kHz off at
lock) and settles at symbol 1,698. Channel 2 settles at symbol 1,715.

A second VSB stimulus
---------------------

``--held-out`` runs a second VSB stimulus, written after attempt 4's gains
were fixed: seeds 700 to 705, timing errors -0.07 to +0.08 symbol periods and
rate offsets -20 to +25 ppm, pilots at -44 to +45 kHz, each 1 to 6 kHz from
its ``VSTART`` on either side, with the ``vsb`` run's length and settings.
It judges each channel by the test's criteria.

==========================  =========  ======================================
design                      channels   worst channel
                            passing
==========================  =========  ======================================
as specified (in the RTL)   1 of 6     0: tail mean +0.084 symbol periods
attempt 3                   1 of 6     0: tail mean -0.069
attempt 4                   0 of 6     4: tail mean +0.113
attempt 5                   2 of 6     4: tail mean -0.099
==========================  =========  ======================================

No design passes it. In attempt 5, channel 4's pilot loop ends with a tail
phase error of +0.194 rad, and channel 0 (timing error -0.07 at the start)
stays at -0.081 on the flat part of the decision-directed error.

Other settings run in the study
-------------------------------

While the gains above were derived, the model also ran neighbouring
settings on the ``vsb`` run: pull-in gains ``KPC`` 1 to 2 and ``KIC`` 8 to
10; tracking gains ``KPC`` 2 to 4 and ``KIC`` 10 to 14; timing gains
``KPT`` 0 to 2 and ``KIT`` 8 to 11, with tracking timing gains after lock;
the decision-directed error with and without the hold, and added to the
Gardner error. None passed all six channels; the most was 4 of 6. These
runs were made with scratch scripts outside the repository; their figures
are not recorded here.

What limits it
--------------

The timing error of a VSB channel comes from its in-phase rail. The
specified Gardner error misses the bar even on the true carrier phase (2 of
6). The decision-directed error meets it on the true carrier phase (6 of 6)
but moves 0.6 symbol periods per radian of carrier phase error, so it needs
the pilot loop within about 0.02 rad. The pilot carries 6.5% of the power of
the in-phase samples (114 LSB against 432 LSB rms of data); its loop gives
0.02 rad of mean and 0.026 rad rms only at ``KPC`` = 3 or more, whose
transients decay over 670 symbols or longer, and only from a pull-in that
hands over an integrator within about 100 Hz of the pilot. By reasoning on
the loop, the pilot's initial phase error kicks the pull-in's integrator by
about that phase times ``Ki / Kp`` per symbol, which unwinds over ``Kp / Ki``
symbols (256 at pull-in gains 1, 9), and a start near pi rad slows the
pull-in further. The lock bit rises at symbols 447 to 1,015 with the
integrator 0.3 to 4.2 kHz off, so the
2,258 symbols of the ``vsb`` run, with the settle bar at symbol 1,129, leave
too little time. The run's length, stimulus and criteria stay as they are.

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
attempt 4                   1 of 6     2: tail mean +0.139
attempt 5                   3 of 6     1: tail mean -0.060
==========================  =========  ======================================

The RTL keeps the specified VSB timing and carrier errors and ``CGAIN`` for
the pilot loop. The best count stays attempt 3's, 4 of 6; the smallest
worst-channel error is attempt 5's, -0.060 symbol periods. The miss stands in
``signoff/pending`` under ``vsb_timing_lock``, in the README and in the
design review.
