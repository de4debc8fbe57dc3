================================================
Callirrhoe-CTR carrier and timing recovery: plan
================================================

Callirrhoe-CTR is the carrier and timing recovery front end of a six-channel
cable demodulator. It takes one complex sample per ``clk_dsp`` cycle from the
channelizer, in fixed channel round robin, and hands one derotated interpolant
per symbol half to the equalizers. The block is one flat IHP SG13G2 macro,
``ctr``, with top module ``ctr_top``. It runs at 142 MHz (``clk_dsp``, 7.04 ns),
and at 160 MHz (6.25 ns) in the 160 MHz speed grade, with an APB3 register
bank on ``pclk`` (50 MHz, asynchronous).

Each channel has a timing loop (piecewise-parabolic Farrow resampler, Gardner
detector, PI filter) and a carrier loop (NCO, derotator, reduced-constellation
or pilot phase detector, PI filter). A QAM channel first acquires its carrier
by a fourth-power frequency sweep whose metrics are kept in the channel's own
256x32 SRAM. All per-channel state lives in a context register file built from
flip-flops. The arithmetic is fixed point and bit-exact to the reference model
``model/ctr_model.py``.

The sizing parameter ``NUM_CH`` is 6. The specification holds for ``NUM_CH``
from 4 to 6. Each channel receives the ``clk_dsp`` rate / ``NUM_CH`` samples
per second: 23.67 MS/s at 142 MHz and 26.67 MS/s at 160 MHz, at 6.

Notation
========

All values are two's complement (``S``\ *n*) or unsigned (``U``\ *n*).
``Um.f`` is unsigned with *m* integer and *f* fraction bits.

* ``rsh(v, k)`` is round-half-up: ``floor((v + 2^(k-1)) / 2^k)`` for ``k > 0``
  and ``v`` for ``k = 0``. Every truncation in the block is an ``rsh``.
* ``satN(v)`` clamps ``v`` to ``[-2^(N-1), 2^(N-1)-1]``; ``usatN(v)`` clamps
  to ``[0, 2^N-1]``.
* ``wrapN(v)`` is ``v mod 2^N``.
* ``sgn(v)`` is +1 for ``v >= 0`` and -1 otherwise.
* Edge *e* is a rising edge of ``clk_dsp``. Edge 0 of a sample is the edge
  that captures it from the ports. Stage *k* of that sample is the logic
  between its edges *k*-1 and *k*. A register "written at edge *k*" takes its
  new value at that edge.

Ports
=====

Every port is synchronous to the clock named in the table. Inputs are sampled
on the rising edge.

=================  =====  ===  ========  =================================================
port               width  dir  clock     function
=================  =====  ===  ========  =================================================
``clk_dsp``        1      in   --        data path clock, 142 MHz
``rst_n``          1      in   async     reset, active low, asserted asynchronously
``in_i``           12     in   clk_dsp   in-phase sample, S12
``in_q``           12     in   clk_dsp   quadrature sample, S12
``in_tag``         3      in   clk_dsp   channel tag of the sample
``in_valid``       1      in   clk_dsp   sample present
``out_i``          12     out  clk_dsp   derotated interpolant, in-phase, S12
``out_q``          12     out  clk_dsp   derotated interpolant, quadrature, S12
``out_tag``        3      out  clk_dsp   channel tag of the interpolant
``out_valid``      1      out  clk_dsp   interpolant present
``out_sym``        1      out  clk_dsp   interpolant is on time (a symbol)
``pclk``           1      in   --        APB clock, 50 MHz
``apb_psel``       1      in   pclk      APB3 select
``apb_penable``    1      in   pclk      APB3 enable
``apb_pwrite``     1      in   pclk      APB3 write
``apb_paddr``      12     in   pclk      APB3 byte address
``apb_pwdata``     32     in   pclk      APB3 write data
``apb_prdata``     32     out  pclk      APB3 read data
``apb_pready``     1      out  pclk      APB3 ready
``apb_pslverr``    1      out  pclk      APB3 error
``scan_en``        1      in   --        scan shift enable
``test_mode``      1      in   --        test mode: bypasses the reset synchronizers
``scan_in``        9      in   --        scan chain inputs
``scan_out``       9      out  --        scan chain outputs
=================  =====  ===  ========  =================================================

The output ports are driven from registers. While ``out_valid`` is 0,
``out_i``, ``out_q``, ``out_tag`` and ``out_sym`` are 0. There is no
back-pressure on either stream. ``scan_out`` is tied to 0 in the RTL and is
connected when the chains are stitched.

Channelizer stream
------------------

Each channel's samples are complex baseband at the ``clk_dsp`` rate /
``NUM_CH`` (Fs; 142 MHz / ``NUM_CH``, or 160 MHz / ``NUM_CH`` in the 160 MHz
grade). A QAM
channel is centred on 0 Hz. The channelizer places a VSB channel's pilot at
0 Hz nominal, with the data band above it, from 0 to Rsym/2. The residual
offset of a QAM carrier or a VSB pilot must lie within the range of
``cfreq`` (+/-739 kHz at 23.67 MS/s, +/-833 kHz at 26.67 MS/s). A VSB channel centred on its 6 MHz
band would have its pilot Rsym/4 (2.69 MHz) from 0 Hz, outside that range.

Clocks, reset and modes
=======================

``clk_dsp`` clocks everything but the APB bank ``u_apb``, which runs on
``pclk``. The two clocks are asynchronous.

``rst_n`` is asserted asynchronously. Each clock domain releases it through its
own two-stage reset synchronizer (``ctr_reset_sync``). When ``test_mode`` is 1
the synchronizers are bypassed and ``rst_n`` drives the domain resets
directly. Every register of the block is reset to the value this document
gives, or to 0 where it gives none. After ``rst_n`` rises, a domain's first
active edge is the third rising edge of its clock: the first two load the
synchronizer.

While the ``clk_dsp`` domain is in reset, no sample is accepted and
``out_valid`` is 0. While the ``pclk`` domain is in reset, ``apb_pready`` is 0,
so no APB transfer completes. ``apb_pready`` is a register that rises at the
domain's first active edge. The first transfer that can complete has its
setup phase sampled at that edge and completes at the next one; a transfer
whose setup phase was sampled in reset waits one cycle more and then
completes with a correct response. Because both domains share ``rst_n``, a reset of
one domain alone occurs only in the release window, when one synchronizer has
released and the other has not. A configuration transfer started in that
window waits in the ``pclk`` domain and completes after the ``clk_dsp`` domain
leaves reset (see Configuration transfer).

======  ==========================  ==========================
mode    ``scan_en``, ``test_mode``  clocks
======  ==========================  ==========================
func    0, 0                        ``clk_dsp`` 7.04 ns (6.25 ns at 160 MHz), ``pclk`` 20 ns
shift   1, 1                        both 20 ns
======  ==========================  ==========================

Input stage and alignment
=========================

``u_in`` registers ``in_i``, ``in_q``, ``in_tag`` and ``in_valid`` at edge 0
and checks the tag in stage 1. It holds an aligned flag and a slot counter
that counts 0 to ``NUM_CH``-1 and wraps.

* Not aligned (after reset, and after a mismatch): a valid sample with tag 0
  is accepted, the flag is set and the slot counter is loaded with 1. Any
  other valid sample is dropped and is not an error.
* Aligned: the slot counter advances every cycle, valid or not. A valid sample
  whose tag equals the slot counter is accepted. A valid sample whose tag
  differs, or is ``NUM_CH`` or more, is dropped, increments the tag-error
  count (``U16``, saturating), sets the sticky tag-error bit and clears the
  aligned flag.
* Blanking: after a mismatch at edge *t*, every sample with edge 0 from
  *t* + 1 to *t* + ``NUM_CH`` - 1 is dropped and is not an error. Alignment
  resumes with the first valid tag-0 sample from edge *t* + ``NUM_CH`` on.
* A cycle with ``in_valid`` 0 writes nothing anywhere.

Only accepted samples enter the pipeline. The last sample accepted before a
mismatch has edge 0 at *t* - 1 or earlier, so the blanking keeps accepted
samples of one channel ``NUM_CH`` cycles or more apart in every case. Without
it, a tag-0 sample two cycles after a channel-0 sample would read group C
before that sample's write at edge 8. The tag-error count and sticky bit
are cleared by the ``CLEAR_ERR`` command (see Registers); a clear and an error
at the same edge leave both cleared.

Pipeline
========

Every accepted sample passes every stage, whether or not it makes an
interpolant. The read muxes of the context file select by the stage's
registered tag.

=====  ==============================================================  =============================================================
stage  data path                                                       loops
=====  ==============================================================  =============================================================
0      input register (edge 0)
1      RA read; timing NCO step, strobe, ``mu``; window; coefficients  
2      WA at edge 2; Horner step 1                                     RB read; carrier NCO advance; ``mu`` x frequency word
3      Horner step 2, round, saturate: interpolant ``y``               WB at edge 3; derotation phase; sine/cosine table
4      derotator products
5      derotator sums, round, saturate: ``z``                          RC read
6      output register (edge 6)                                        RD read; Gardner error on ``z``; carrier phase error; ``z^2``
7      (ports driven; equalizer samples at edge 7)                     timing PI; carrier PI; ``z^4``; lock; acquisition step
8                                                                      WC at edge 8; SRAM operation registered at edge 8
=====  ==============================================================  =============================================================

Context register file
=====================

``u_ctx`` holds every per-channel field in flip-flops, in three groups. Each
group has one write port and a clock gate per channel (``ctr_clock_gate``),
enabled when that port writes that channel. A restart also enables the gates
of groups B and C; group C's timing fields then hold their value unless WC
writes them at the same edge. Reset
values are 0.

=====  ====================  =====  =============  ======  =====================================
group  field                 bits   format         read    written
=====  ====================  =====  =============  ======  =====================================
A      ``win_i[1..3]``       36     S12 x 3        RA      WA, edge 2
A      ``win_q[1..3]``       36     S12 x 3        RA      WA, edge 2
A      ``tacc``              21     U5.16          RA      WA, edge 2
A      ``onflag``            1                     RA      WA, edge 2
B      ``cphase``            20     U0.20 cycles   RB      WB, edge 3
C      ``tctl``              16     S16, 2^-16     RA, RD  WC, edge 8
C      ``tint``              18     S18, 2^-18     RD      WC, edge 8
C      ``g_on_i, g_on_q``    24     S12 x 2        RC      WC, edge 8
C      ``g_mid_i, g_mid_q``  24     S12 x 2        RD      WC, edge 8
C      ``g_valid``           1                     RD      WC, edge 8
C      ``cfreq``             16     S16, 2^-20     RB, RD  WC, edge 8
C      ``cint``              20     S20, 2^-24     RD      WC, edge 8
C      ``fd_i, fd_q``        32     S16 x 2        RD      WC, edge 8
C      ``acq_state``         3                     RD      WC, edge 8
C      ``acq_step``          8                     RD      WC, edge 8
C      ``acq_pass``          4                     RD      WC, edge 8
C      ``acq_dwell``         10                    RD      WC, edge 8
C      ``lock``              6      {bit, U5}      RD      WC, edge 8
=====  ====================  =====  =============  ======  =====================================

A channel holds 296 bits. ``win_*[1]`` is x(n-1), the newest stored sample.
In state ``VSB``, ``fd_i`` holds the pilot average of the lock detector (S16
in units of 2^-4 LSB) and ``fd_q`` is not used.
Each write port takes its data from pipeline registers: WA from the stage-1
results registered at edge 1, WB from the stage-2 results registered at edge 2,
and WC from the stage-7 results registered at edge 7. RD reads the whole of
group C, so that stage 7 writes unchanged fields back.

A field that is read, updated and written back keeps ``w - r <= NUM_CH - 1``
between its read in stage *r* and its write at edge *w* (A: 1, B: 1, C: 3),
so the channel's next sample sees the write without forwarding. The control
words ``tctl`` (read by RA) and ``cfreq`` (read by RB) are written by WC at
edge 8. The channel's next sample reads them before that edge, the sample
after it reads the new value. The loop delay is therefore two samples of the
channel at every ``NUM_CH``.

Timing NCO (``u_tnco``), stage 1
================================

Inputs: ``tacc``, ``onflag``, ``tctl`` (= c) and the channel's nominal step
``W`` (``TSTEP[c]``, U4.16). Per accepted sample::

    d      = min(65536 + c, W)
    diff   = tacc - d                      (signed)
    strobe = diff < 65536
    mu     = strobe ? max(diff, 0) : 0     (U16; 0 is the clamp)
    tacc'  = strobe ? diff + W : diff      (U5.16)
    ontime = strobe and not onflag
    onflag'= onflag xor strobe

``tacc`` is the time of the next interpolant from x(n-2), in input-sample
periods. ``W`` lies between 65536 and 2^20 - 1 and ``d`` between 32768 and
``W``. ``tacc`` stays below 2^20 + 65536 and is held in 21 bits (U5.16), so
``diff + W`` never wraps. ``diff`` lies between -``W`` and 2^20 + 32768 and
is held in 22 signed bits. A borrow (``diff`` < 0, which a positive ``c`` can give right
after a strobe) also strobes, with ``mu`` = 0, and ``W`` is added to ``diff``;
so no interpolant is lost. Because ``d <= W``, at most one interpolant falls
in each input sample. An interpolant with ``ontime`` 1 is a symbol and sets ``out_sym``; the
others are midpoints. ``W`` is nominally ``round(65536 * Fs / (2 Rsym))`` with
``Fs`` = the ``clk_dsp`` rate / ``NUM_CH``; it must be 65536 or more.

Farrow resampler (``u_farrow``), stages 1 to 3
==============================================

x0 is the new sample, x1, x2, x3 the window. Each rail (I and Q) is computed
alike. The interpolant lies between x2 and x1 at ``mu``.

Stage 1::

    a2 = x0 - x1 - x2 + x3                 (S14)
    a1 = -x0 + 3*x1 - x2 - x3              (S15)
    window' = (x0, x1, x2)

Stage 2 (Horner step 1)::

    p = rsh(a2 * mu, 14) + 4 * a1           (S18)

Stage 3 (Horner step 2)::

    y = sat12(rsh(p * mu + x2 * 2^19, 19))

This is the piecewise-parabolic Farrow structure with alpha = 1/2, with
``v2 = a2/2``, ``v1 = a1/2``, ``v0 = x2``, and ``p = 8 * (v2*mu + v1)``.
No operand is narrowed before the final round and saturate: step 1 is a
14x16 and step 2 an 18x16 multiply. ``y`` differs from the exact parabola,
rounded half up and saturated, by at most 1 LSB, and only where the exact
value lies within 1/16 LSB of a half. ``y`` is computed for every sample; it
leaves only where ``strobe`` is 1.

Carrier NCO (``u_cnco``) and derotation phase, stages 2 and 3
=============================================================

``cphase`` is U0.20 cycles; ``cfreq`` (= F) is S16 in 2^-20 cycles per input
sample (range +/-740 kHz at 23.67 MS/s, +/-833 kHz at 26.67 MS/s).

Stage 2::

    dphase  = rsh(mu * F, 16)               (S16)
    cphase' = wrap20(cphase + F)

Stage 3::

    theta   = wrap20(cphase + dphase)
    addr    = wrap10(rsh(theta, 10))

The phase read for a sample belongs to its interpolant's base sample x2;
``dphase`` moves it to the interpolant's instant.

Sine and cosine table (``u_sincos``), stage 3
=============================================

A quarter-wave table ``S[i] = floor(2047 * sin(2*pi*i/1024) + 1/2)`` for
i = 0 to 256 (``S[256]`` = 2047). With quadrant ``q = addr[9:8]`` and
``i = addr[7:0]``:

===  ============  ============
q    sin           cos
===  ============  ============
0    S[i]          S[256-i]
1    S[256-i]      -S[i]
2    -S[i]         -S[256-i]
3    -S[256-i]     S[i]
===  ============  ============

The table's RTL is generated by ``model/gen_sincos.py``.

Derotator (``u_derot``), stages 4 and 5
=======================================

The derotator multiplies ``y`` by exp(-j 2 pi theta).

Stage 4 registers the four products ``y_i*cos``, ``y_q*sin``, ``y_q*cos``,
``y_i*sin`` (S24 each). Stage 5::

    z_i = sat12(rsh(y_i*cos + y_q*sin, 11))
    z_q = sat12(rsh(y_q*cos - y_i*sin, 11))

Output stage (``u_out``), stage 6
=================================

At edge 6, ``u_out`` registers ``out_valid = strobe``, and, where ``strobe``
is 1, ``out_i = z_i``, ``out_q = z_q``, ``out_tag = tag`` and
``out_sym = ontime``; all four are 0 otherwise. The equalizers sample them at
edge 7.

Gardner detector (``u_ted``), stages 5 to 7
===========================================

The detector works on the derotated interpolant ``z``. RC reads ``g_on`` in
stage 5; ``z`` and ``g_on`` meet in stage 6. On an interpolant with ``ontime``
0 it only stores ``g_mid = z``. On an interpolant with ``ontime`` 1::

    d_i = z_i - g_on_i,  d_q = z_q - g_on_q            (stage 6, S13)
    e   = d_i * g_mid_i + d_q * g_mid_q                (stage 6, QAM, S26)
    e   = 2 * d_i * g_mid_i                            (stage 6, VSB, S26)
    et  = sat16(rsh(e, 10))                             (stage 7)
    valid_error = g_valid
    g_on' = z, g_valid' = 1

A positive ``et`` means the interpolants come late. VSB uses the in-phase rail
alone, because the quadrature term of its one-sided spectrum cancels the
in-phase term in the sum.

Timing loop filter (``u_tloop``), stage 7
=========================================

Only a sample with ``ontime`` 1 and ``valid_error`` 1 updates the loop; every
other sample writes ``tint`` and ``tctl`` back unchanged. With the channel's
gain exponents ``KPT`` and ``KIT`` (0 to 15, from ``TGAIN[c]``)::

    tint' = sat18(tint + rsh(et, KIT))
    tctl' = sat16(rsh(tint', 2) + rsh(et, KPT))

Carrier phase detector (``u_cpd``), stage 6
===========================================

Only a sample with ``ontime`` 1 makes a carrier error. With mode QAM, the
symbol is a corner point when ``rsh(z_i*z_i + z_q*z_q, 8) >= T`` (``T``, U16,
from ``CORNER``); the test is on the power, so a corner point is recognized at
any phase. Then::

    ec = sat12(sgn(z_i) * z_q - sgn(z_q) * z_i)

Other QAM symbols make no error. With mode VSB, every symbol makes the pilot
error ``ec = z_q``. A positive ``ec`` means the residual rotation is positive,
and the loop raises ``cfreq``.

Fourth-power frequency detector (``u_fd4``), stages 6 and 7
===========================================================

::

    z2_i = sat16(rsh(z_i*z_i - z_q*z_q, 8))           (stage 6)
    z2_q = sat16(rsh(z_i*z_q, 7))
    z4_i = sat16(rsh(z2_i*z2_i - z2_q*z2_q, 18))      (stage 7)
    z4_q = sat16(rsh(z2_i*z2_q, 17))

Carrier loop filter and lock detector (``u_cloop``), stage 7
============================================================

In the states ``TRACK`` and ``VSB``, a sample with a carrier error ``ec``
updates the loop with the gain exponents ``KPC`` and ``KIC`` (0 to 15)::

    cint'  = sat20(cint + rsh(ec * 256, KIC))
    cfreq' = sat16(rsh(cint', 4) + rsh(ec * 16, KPC))

and the lock detector, with ``LOCK_ON`` and ``LOCK_OFF`` from ``LOCK``::

    cnt'  = good ? min(cnt + 1, 31) : max(cnt - 1, 0)
    bit'  = cnt' >= LOCK_ON ? 1 : (cnt' <= LOCK_OFF ? 0 : bit)

In state ``TRACK`` (QAM), ``good`` is ``|ec| < LOCK_ERR`` (``LOCK_ERR`` from
``LOCK``). In state ``VSB``, ``good`` tests the pilot average ``fd_i`` as
read in RD against ``L`` (U11, from ``VLOCK``), at half the level while the
lock bit is 1, and the sample then updates the average with its own
in-phase interpolant::

    good  = fd_i >= (bit ? 8 : 16) * L
    fd_i' = fd_i + rsh(16 * z_i - fd_i, 9)

``fd_i`` moves towards ``16 * z_i`` and never past it, so it stays within S16
without saturation. It is 0 when a channel enters ``VSB``, since only
``START`` leads there and a restart clears ``fd_i`` (Restart). The VSB data
are zero-mean, so ``fd_i / 16`` settles on the pilot's in-phase level
``P cos(phi)`` (``P`` the pilot amplitude, ``phi`` the residual carrier
phase) with a time constant of 512 symbols. The rounding leaves it within
-16 and +16 LSB of that level when the input does not vary. A pilot that the
loop has not pulled in rotates, and its average decays; without a pilot the
average stays near 0. The VSB data give the average a spread of about 13 LSB
rms (420 LSB rms of data), so a set level of 0.6 ``P`` and a clear level of
0.3 ``P`` keep the bit from flickering on the noise. A mode change restarts
the channel, so ``LOCK_ERR`` never acts on a VSB channel and ``VLOCK`` never
on a QAM channel.

``lock`` is ``{bit, cnt}``. A sample without a carrier error writes ``cint``,
``cfreq``, ``lock`` and ``fd_i`` back unchanged.

VSB lock
--------

``L`` is set to about 0.6 of the pilot's in-phase level. The channelizer's
gain sets that level: for a VSB signal of 420 LSB rms the pilot is 114 LSB
and ``L`` = 71. Like ``T``, one ``L`` serves every channel, so the
channelizer must deliver the VSB channels at one level.

The time to lock follows the pilot loop's pull-in. With ``LOCK_ON``,
``LOCK_OFF`` = 24, 8, the model measures:

======================  ======================  =============================
``KPC``, ``KIC``        pilot from ``f_vsb``    lock bit 1 for good after
======================  ======================  =============================
2, 8                    0 to 6 kHz              447 to 1,194 symbols
                                                (``vsb`` run); under 2,000 in
                                                runs of 9,000 symbols
4, 10                   3 to 4 kHz              559 to 1,769 symbols
                                                (``acquisition`` run); under
                                                3,000 in runs of 9,000
                                                symbols
======================  ======================  =============================

A pilot that the loop does not pull in never sets the lock bit: with
``KPC``, ``KIC`` = 4, 10 and the pilot 50 to 100 kHz from ``f_vsb``, no
channel pulled in or showed lock in 9,000 symbols. The loop's integrator has
no limit short of the range of ``cint``, so such a pilot may still be pulled
in after tens of thousands of symbols, and the channel then shows lock. A
VSB channel without a pilot never shows lock. ``VLOCK`` resets to 2047,
above any pilot level. With ``LOCK_ON`` at its reset value of 0, every
sample in ``TRACK`` or ``VSB`` sets the lock bit whatever its error, so
``LOCK`` must be set, with ``LOCK_OFF`` below ``LOCK_ON``, before a lock bit
means anything.

VSB pilot loop
--------------

On a VSB channel the carrier loop tracks the pilot with the gains of
``CGAIN``. This section derives the pilot loop for tracking. The derivation
was run in the model (``model/vsb_attempts.py --pilot-loop``, attempt 4 in
``runs/vsb-timing-attempts.rst``); the RTL keeps one pair of gains.

The phase error allowed. ``test_vsb_timing_locks`` allows a tail mean of
0.02 and a deviation of 0.015 symbol periods. The in-phase timing errors
move 0.3 (Gardner) to 0.6 (decision-directed) symbol periods per radian of
carrier phase error. The pilot loop must therefore hold a mean and an rms
phase error of about 0.03 rad or less over the last 500 symbols.

The loop. Per symbol, the proportional gain is
``Kp = R * 2 pi / 2^20 * A * 2^(4 - KPC)`` and the integral gain
``Ki = R * 2 pi / 2^20 * A * 2^(4 - KIC)``, with ``R`` = 2.2 samples per
symbol and ``A`` = 114 LSB per radian, the pilot's level. The damping is
``Kp / (2 sqrt(Ki))``, the natural frequency ``sqrt(Ki)`` rad per symbol.

The noise. The quadrature data reach the pilot error with 418 LSB rms, but
their spectrum falls towards 0 Hz: the spread of their mean over 250 and
1,000 symbols stands for 0.055 and 0.013 rad. A per-symbol model of the loop
on one VSB stimulus gives, in steady state:

=======  ==========  =======  ========  ==========  ========
KPC,KIC  Kp/symbol   damping  BL, kHz   phase mean  rms
=======  ==========  =======  ========  ==========  ========
2, 8     5.96e-03    0.31     58.1      -0.048 rad  0.072
1, 9     1.19e-02    0.87     42.6      -0.090      0.114
3, 12    2.98e-03    0.62     13.3      -0.022      0.026
4, 14    1.49e-03    0.62     6.6       -0.011      0.013
=======  ==========  =======  ========  ==========  ========

Both the rms and the mean follow ``Kp`` rather than the noise bandwidth
``BL``. The mean comes from the in-phase data, which reach the pilot error
through the phase error and correlate with the quadrature data of the
earlier symbols that set it. The bar needs ``KPC`` = 3 or more; ``KIC`` =
12 gives a damping of 0.62 there. These are the tracking gains.

The pull-in. The tracking gains decay a transient no faster than
``exp(-Kp n / 2)``, over 670 symbols. A pull-in with the damping of the
``vsb`` run's gains (0.31) hands over an integrator up to 4.5 kHz off the
pilot when the lock bit rises, and the tracking loop holds 5.1 kHz per
radian. The pull-in therefore needs other gains: 1, 9 (damping 0.87).
Tracking would start on the lock bit and return to the pull-in gains on a
restart or a loss of lock.

The time the ``vsb`` run leaves. The lock bit rises at symbols 447 to 1,015
with pull-in gains 1, 9, the integrator still 0.3 to 4.2 kHz off the pilot.
The settle bar falls at symbol 1,129 and the tail starts at symbol 1,758.
The tracking loop's transient (0.07 to 0.8 rad at the hand-over) lasts
through the symbols in which the timing loop must settle.

The result. With these gains the pilot loop meets the bar on five of six
``vsb`` channels in the tail, but the test passes on one: the specified
Gardner error misses the bar even on the true carrier phase (2 of 6), and the
decision-directed error, which meets it there (6 of 6), passes 3 of 6 with
this pilot loop (attempt 5). The hardware for pull-in and tracking gains
(gain exponents for VSB channels in the register bank, switched by the lock
bit) was therefore not added, and ``test_vsb_timing_locks`` stays a listed
miss (``signoff/pending``, row ``vsb_timing_lock``).

Acquisition (``u_acq``), stage 7
================================

``acq_state`` codes: 0 ``START``, 1 ``CLEAR``, 2 ``SWEEP``, 3 ``PEAK``,
4 ``TRACK``, 5 ``VSB``; codes 6 and 7 act as ``START``. With
``K = KM1 + 1``, ``P = PM1 + 1`` and ``D = DM1 + 1`` from ``SWEEP_SIZE``,
``fs(k) = sat16(f_start + k * f_step)``, and ``f_vsb[c]`` from
``VSTART[c]`` of the sample's channel c, every accepted sample of the channel
steps its state in stage 7. Fields not named keep their value.

``START``
  QAM: ``acq_state = CLEAR``, ``acq_step = 0``, ``cint = 0``,
  ``cfreq = f_start``, ``lock = 0``.
  VSB: ``acq_state = VSB``, ``cint = f_vsb[c] * 16``, ``cfreq = f_vsb[c]``,
  ``lock = 0``. No SRAM operation. The sweep fields do not act on a VSB
  channel.

``CLEAR``
  SRAM write of 0 at ``acq_step``. If ``acq_step = KM1``: ``acq_state =
  SWEEP`` and ``acq_step``, ``acq_pass``, ``acq_dwell``, ``fd_i``, ``fd_q``
  become 0. Else ``acq_step`` + 1. ``cfreq = f_start``.

``SWEEP``
  On a sample with ``ontime`` 1: ``s = (sat16(fd_i + z4_i),
  sat16(fd_q + z4_q))``. If ``acq_dwell = DM1``: the metric
  ``m = |s_i| + |s_q|`` (U17) is added into the SRAM word at ``acq_step``
  (read, add, ``usat32``, write); ``fd`` and ``acq_dwell`` become 0; then, if
  ``acq_step = KM1``, ``acq_step`` becomes 0 and either (``acq_pass = PM1``)
  ``acq_state = PEAK``, ``acq_pass = 0``, or ``acq_pass`` + 1; else
  ``acq_step`` + 1. If ``acq_dwell < DM1``: ``fd = s``, ``acq_dwell`` + 1.
  Samples with ``ontime`` 0 change only ``cfreq``. In every ``SWEEP`` sample,
  ``cfreq = fs(acq_step')`` with the new step.

``PEAK``
  ``{fd_i, fd_q}`` holds the running maximum (U32, ``fd_i`` the upper half)
  and ``acq_dwell[7:0]`` its index; ``acq_pass[0]`` is set once every word has
  been read. Let ``w`` be the channel's capture register (the word of its last
  read).

  * ``acq_pass[0] = 0``: SRAM read at ``acq_step``. If ``acq_step > 0`` and
    ``w > max``: ``max = w``, index = ``acq_step - 1``. If ``acq_step = KM1``,
    ``acq_pass[0] = 1``, else ``acq_step`` + 1.
  * ``acq_pass[0] = 1``: if ``w > max``: index = ``KM1``. Then the seed
    ``f = fs(index)``: ``cint = f * 16``, ``cfreq = f``, ``acq_state =
    TRACK``, ``acq_step``, ``acq_pass``, ``acq_dwell``, ``fd`` and ``lock``
    become 0, and the channel's peak index status takes the index.

  Ties keep the lowest index. ``cfreq = f_start`` while reading.

``TRACK``, ``VSB``
  Carrier loop and lock detector as above; in ``VSB`` the lock detector's
  pilot average in ``fd_i``.

The timing loop runs in every state.

SRAM engine
-----------

Each channel has one ``RM_IHPSG13_1P_256x32_c2_bm_bist`` (``u_sram[c]``)
behind the wrapper ``ctr_sram``. ``A_DLY`` is tied to 1, the BIST inputs come
from the memory test (section Memory test; tied off up to release 1.6),
``A_BM`` is all ones, and ``A_MEN`` is 1 only in a cycle with an
access. Address, data and enables are registered next to each macro.

An operation decided in stage 7 is registered into its channel's SRAM input
registers at edge 8 and performed by the SRAM at edge 9. A read's ``A_DOUT``
is captured into the channel's capture register at edge 10. A read-add-write
then adds the metric to the captured word at edge 11 (one shared adder, the
captured word selected by channel) and the SRAM writes the sum at edge 12.
The engine starts at most one operation per cycle, each on the SRAM of the
channel in that slot, and one channel's next operation comes ``NUM_CH``
cycles or more later, so no SRAM sees two operations at once.

Configuration
=============

Configuration registers are written over APB into ``u_apb`` (``pclk``). They
take effect only on ``APPLY``, as a whole, in the ``clk_dsp`` domain.

Configuration transfer
----------------------

A write of 1 to ``CTRL.APPLY`` or ``CTRL.CLEAR_ERR``, while no transfer is
pending, copies the configuration registers into a holding register and
toggles a request at the ``pclk`` edge that completes the write. The request
passes a two-stage synchronizer (``ctr_sync``) into ``clk_dsp``. At the third
``clk_dsp`` edge after that ``pclk`` edge (edge *A*), the ``clk_dsp`` domain
loads the active configuration from the holding register, carries out the
command, and toggles the acknowledge. The acknowledge returns through a
two-stage synchronizer; the transfer is pending (``CTRL`` bit 0 reads 1) until
it arrives. A write to ``CTRL`` while a transfer is pending has no effect and
returns ``apb_pslverr``; pending is judged in the write's setup phase. A
``CTRL`` write with both command bits 0 does nothing while no transfer is
pending. The per-channel restart
bits clear at the ``pclk`` edge that completes an ``APPLY`` write. A transfer
with ``CLEAR_ERR`` alone loads no configuration, restarts no channel and
leaves the restart bits set. Writes to configuration registers while a
transfer is pending change the registers, not the holding register, and take
effect at the next ``APPLY``. In simulation with ideal clocks edge *A* is
exactly the third ``clk_dsp`` edge; in silicon a synchronizer that resolves
late can make it the fourth.

Every stage reads the active configuration directly. Stage *k* of a sample
with edge 0 at *a* uses the new configuration if ``a + k - 1 >= A``. ``W`` is
read in stage 1, ``T`` and the mode in stage 6, and the mode again and every
other field in stage 7.

Restart
-------

At edge *A* of an ``APPLY``, channel c restarts if its mode changes, if its
restart bit is set, or if its ``acq_state`` (as stored before edge *A*) is
``START``, ``CLEAR``, ``SWEEP`` or ``PEAK``. A restart is a carrier restart.
At edge *A*, the carrier fields of a restarting channel (``cphase``,
``cfreq``, ``cint``, ``fd_i``, ``fd_q``, ``acq_state``, ``acq_step``,
``acq_pass``, ``acq_dwell``, ``lock``) become 0, and its status (state, lock,
peak index) becomes 0. Its timing fields (the window, ``tacc``, ``onflag``,
``tctl``, ``tint`` and the Gardner state) keep their values, so the timing
loop stays locked and the new sweep does not dwell during a timing pull-in.
Every sample of that channel that is in a pipeline register after edge *A*
(edge 0 at ``a`` with ``A - 7 <= a <= A``) is stale: it still leaves its
interpolant on the output ports as computed, and it writes its timing fields
as usual, but it writes 0 to every carrier field after edge *A*, starts no
SRAM operation and changes no status. Samples with edge 0 after *A* start
from the carrier reset values. Tracking channels that do not restart keep
their state and use the new configuration as above.

``CLEAR_ERR`` clears the tag-error count and sticky bit at edge *A*.

Registers
=========

32-bit registers at word addresses; ``apb_paddr[1:0]`` is ignored. The bank
has no wait states: ``apb_pready`` is 1 outside reset. Read data and the error
response are registered in the setup phase. An access to an unmapped address,
a write to a read-only register, or a write to ``CTRL`` while a transfer is
pending returns ``apb_pslverr`` = 1 and has no effect. Unused bits read 0.
APB3 holds ``apb_paddr``, ``apb_pwrite`` and ``apb_pwdata`` from the setup
phase to the access phase. The error response is judged on the setup phase's
address. A write whose ``apb_paddr[11:2]`` in the access phase differs from
that of its setup phase writes nothing, also where the access phase names
``CTRL``, so it starts no configuration transfer. It returns the setup
phase's error response. This is the change of release 1.1, made as a
metal-only ECO, and release 1.2 carries it in the RTL (see RTL freeze and
outline). In release 1.0 such a write changes the register that
``apb_paddr`` names in the access phase, and one whose access phase names
``CTRL`` is not checked against a pending transfer.

========  ============  ===  ===========  ===================================================
address   name          acc  reset        fields
========  ============  ===  ===========  ===================================================
0x000     CTRL          RW   0            [0] APPLY (write 1; reads 1 while pending),
                                          [1] CLEAR_ERR (write 1; reads 0)
0x004     ID            RO   0x43540106   [31:16] 0x4354, [15:8] 0x01, [7:0] ``NUM_CH``
0x008     MODE          RW   0            [c] mode of channel c (0 QAM, 1 VSB),
                                          [8+c] restart channel c (self-clearing)
0x010     CGAIN         RW   0            [3:0] ``KPC``, [11:8] ``KIC``
0x014     SWEEP_START   RW   0            [15:0] ``f_start``, S16, 2^-20 cycles/sample
0x018     SWEEP_STEP    RW   0            [15:0] ``f_step``, S16, 2^-20 cycles/sample
0x01C     SWEEP_SIZE    RW   0            [7:0] ``KM1``, [11:8] ``PM1``, [25:16] ``DM1``
0x020     CORNER        RW   0            [15:0] ``T``, U16
0x024     LOCK          RW   0            [11:0] ``LOCK_ERR``, U12; [20:16] ``LOCK_ON``;
                                          [28:24] ``LOCK_OFF``
0x028     VLOCK         RW   0x7FF        [10:0] ``L``, U11: the VSB lock detector's pilot level
0x040+4c  TSTEP[c]      RW   0x10000      [19:0] ``W`` of channel c, U4.16
0x060+4c  TGAIN[c]      RW   0            [3:0] ``KPT``, [11:8] ``KIT`` of channel c
0x080     STATUS        RO   0            [0] tag-error sticky bit; [8+c] lock bit of channel c
0x084     ERRCOUNT      RO   0            [15:0] tag-error count
0x088     ACQ           RO   0            [3c+2:3c] ``acq_state`` of channel c
0x0A0+4c  VSTART[c]     RW   0            [15:0] ``f_vsb``, S16, 2^-20 cycles/sample: the carrier
                                          frequency at which channel c starts in mode VSB
0x0C0+4c  PEAK[c]       RO   0            [7:0] peak index of channel c
========  ============  ===  ===========  ===================================================

The memory test adds MBIST_CTRL, MBIST_STATUS and MBIST_RESULT[m] at 0x300
to 0x354 (section Memory test, Registers).

Configuration registers read back the value last written over APB, not the
active configuration. The registers TSTEP[c], TGAIN[c], VSTART[c] and
PEAK[c] of channels ``NUM_CH`` and above are unmapped. Bits of channels
``NUM_CH`` and above in MODE, STATUS and ACQ read 0 and ignore writes.

Status crossing
---------------

The status registers (STATUS, ERRCOUNT, ACQ, PEAK) read a ``pclk`` copy. The
``clk_dsp`` domain keeps the per-channel state, lock bit and peak index,
updated at edge 8 by every sample that is not stale, and the tag-error count
and sticky bit. A free-running request and acknowledge pair, each through a
two-stage synchronizer, snapshots them into a holding register in ``clk_dsp``
and then into the ``pclk`` copy. A status change is visible over APB within
about 10 ``pclk`` cycles; the exact cycle is not specified.

Latencies and throughput
========================

================================  ==========================================  ======
figure                            definition                                  value
================================  ==========================================  ======
throughput                        accepted samples per ``clk_dsp`` cycle      1.0
output latency                    edge 0 to the equalizer's sampling edge     7
loop latency                      edge 0 of sample n to edge 0 of the first   2 x ``NUM_CH``
                                  same-channel sample that uses its NCO       (12 at 6)
                                  update
================================  ==========================================  ======

The limits are 10 cycles of output latency and 12 cycles of loop latency.

Scan and clock gating
=====================

Every flip-flop is a muxed-D scan flip-flop after scan insertion. Nine chains:
0 to 7 on ``clk_dsp``, 8 on ``pclk``. No chain crosses a domain, and none ends
on a synchronizer's first stage. ``scan_en`` enables shift and the clock
gates' test enable. ``test_mode`` bypasses the reset synchronizers.

Clock gates are ``sg13g2_slgcp_1`` cells behind the wrapper
``ctr_clock_gate``: one per channel and context group (update enables), one
per channel on the SRAM address and data registers (sweep enables), and, from
release 1.3, 17 on registers that change far less often than their clock
(section Power).

Memory test
===========

The block tests its SRAM arrays with a memory built-in self-test (MBIST)
through each macro's BIST port. The chip's test controller starts it over APB
and reads the result over APB. All macros are tested side by side at the
``clk_dsp`` rate in mode ``func``. The test needs no port of its own, so the
block's ports, pin order, modes and constraints stay as they are. The test is
the same RTL in both memory organizations of ``ctr_memory_pkg``: six 256x32
words of 32 bits in block ``ctr``, three 256x64 words of 64 bits in the memory
derivative ``ctr_pair``. Below, ``NUM_MACROS`` is ``NUM_CH`` in ``ctr`` and
``(NUM_CH + 1) / 2`` in ``ctr_pair``, and ``WIDTH`` is 32 or 64.

Algorithm
---------

The test runs three passes over every word, 28 operations a word in all:

=====  ========================  ==============================================  =========
pass   background *B*            elements                                        operations
=====  ========================  ==============================================  =========
1      checkerboard              March C-: up(w B); up(r B, w ~B); up(r ~B,      10 N
                                 w B); down(r B, w ~B); down(r ~B, w B);
                                 up(r B)
2      solid 0                   March C- as pass 1                              10 N
3      solid 0 (from pass 2)     bit mask: up(w (1, 1) under K, r K, w (0, 1)    8 N
                                 under ~K, r 1, w (0, 0) under K, r ~K,
                                 w (1, 0) under ~K, r 0)
=====  ========================  ==============================================  =========

*N* is 256, up counts the address from 0 to 255 and down from 255 to 0. The
checkerboard word of address *a* has bit *i* equal to ``i[0] ^ a[0]``, a
logical checkerboard across bits and words. ``K`` is the mask with every
even bit set. "w (1, 0) under ~K" writes 1 to the even bits and 0 to the odd
bits with ``A_BIST_BM = ~K``, so only the odd bits change. In pass 3 every
masked write offers each masked bit the value opposite to the one it holds,
so each bit is seen kept at 0 and at 1 by a masked write and written to 0
and to 1 by an unmasked one. This tests the BIST port's bit mask and the
array behind it. The function's own inputs (``A_BM``, ``A_ADDR``, ``A_DIN``
and the enables, and the derivative's merge gates before them) are not
reached by the test: with ``A_BIST_EN`` at 1 the macro ignores them. The
function's bench runs cover them; in production they are not tested. Every
operation takes one ``clk_dsp`` cycle, and a read and the write after it on
one address are in consecutive cycles.

March C- finds stuck-at cells, transition faults, address decoder faults
(two addresses aliased, or an address that reaches no word) and idempotent
and inversion coupling between cells of different words. The checkerboard
pass adds coupling between two bits of one word whose indices differ in
parity, which the solid pass cannot sense, since it writes every bit of a
word to the same value. Coupling between two bits of one word with indices
of equal parity (bits 0 and 2, for example) is not covered: every pattern of
the test gives them equal values. The passes follow the logical word. The
datasheet's section Physical Layout gives an address scrambling and a bit
translation, but it does not fit the 256x32 organization (six row bits from
``ADDR[8:2]`` of an 8-bit address), so the test does not use it and its
checkerboard is not a physical one.

The test takes 7,179 ``clk_dsp`` cycles from edge *A* of its start (Timing
of the test): 50.54 us at 7.04 ns (142 MHz grade) and 44.87 us at 6.25 ns
(160 MHz grade). After it every word holds 0.

Units
-----

===================  ================================  ===============================================
unit                 instances                         function
===================  ================================  ===============================================
``ctr_mbist_seq``    ``u_mbist``                       sequencer: the passes, elements, operations and
                                                       address; one command a cycle to every macro
``ctr_mbist_port``   ``u_port`` in each SRAM wrapper   command register next to the macro; drives
                                                       ``A_BIST_*`` and expands data and mask
``ctr_mbist_check``  ``g_mbist[m].u_mbist_check``,     compares the captured read word with the
                     one a macro                       expected word; keeps the first failure
===================  ================================  ===============================================

The SRAM wrappers ``ctr_sram`` and ``ctr_sram_pair`` instantiate
``ctr_mbist_port`` with ``WIDTH`` 32 and 64. The test reads through the
engine's capture registers ``u_acq.capture[c]``, so ``A_DOUT`` keeps its one
load. The macro word of macro *m* is ``capture[m]`` in ``ctr`` and
``{capture[high], capture[low]}`` in ``ctr_pair``, with the channels of the
derivative's map (Memory derivative, Word layout and channel map): (2m, 2m +
1) at ``NUM_CH`` 5 and 6, (m, m + 2) at 4. At ``NUM_CH`` 5 the high half of
macro 2 has no channel and no capture register: the test writes it and
compares bits 31:0 of that macro only.

The command is 17 bits, from the sequencer's output register to each port
register: ``enable`` (the requested ``A_BIST_EN``), ``memory_enable``,
``write_enable``, ``read_enable``, ``address[7:0]``, ``data_even``,
``data_odd``, ``row``, ``mask_even`` and ``mask_odd``. The port registers
``data_even ^ (row & address[0])`` and ``data_odd ^ (row & address[0])``, so
``A_BIST_DIN[i]`` is the even or the odd one of these flip-flops by ``i[0]``,
and ``A_BIST_BM[i]`` is ``mask_odd`` or ``mask_even`` likewise. For a read the
data bits give the expected word in the same form. The check keeps the read's
address and expected bits for three edges, from the sequencer's output
register to the capture register, and its result registers load from the
compare.

Macro interface
---------------

``A_BIST_CLK`` is the net that drives ``A_CLK`` (``clk_dsp``), so the macro
runs on one clock in both states of ``A_BIST_EN`` and each macro has two
clock pins on the ``clk_dsp`` tree. ``A_BIST_MEN``, ``A_BIST_WEN``,
``A_BIST_REN``, ``A_BIST_ADDR``, ``A_BIST_DIN`` and ``A_BIST_BM`` come
straight from flip-flops of ``u_port`` (one flip-flop drives the 16 or 32
even or odd data and mask pins), and ``A_BIST_EN`` from a flip-flop through
an AND gate with ``!test_mode``. ``A_BIST_REN`` and ``A_BIST_WEN`` are never 1 together (no
write-through). ``A_DLY`` stays tied to 1 and ``A_BM`` follows the function
as before.

The datasheet allows no read, write or write-through in the cycle before and
the cycle after a change of ``A_BIST_EN``, with ``A_MEN`` and ``A_BIST_MEN``
at 0 there. The sequencer keeps two quiet edges on each side of each change
(Timing of the test). An assertion in each SRAM wrapper checks this at every
edge of every run in which ``test_mode`` is 0. With ``test_mode`` at 1 (scan
shift and capture) ``A_BIST_EN`` is held at 0, so chain data never switch
the macro to its BIST port; the function port sees chain data there as in
release 1.6.

Timing of the read path. The Liberty of both macros times ``A_DOUT`` from
``A_CLK`` alone and the ``A_BIST_*`` inputs from ``A_BIST_CLK``; it gives
``A_BIST_EN`` no check. Sign-off timing therefore covers the setup and hold of
every ``A_BIST_*`` input but ``A_BIST_EN`` at ``A_BIST_CLK``, and the read
path of the test as the function's path: from ``A_CLK`` through ``A_DOUT``
into ``u_acq.capture[c]``. This holds for the test's reads because
``A_BIST_CLK`` and ``A_CLK`` are one net and the datasheet gives the BIST
port the function's timing. Not covered are the macro's internal clock
multiplexer (the datasheet's statement stands in for it) and the small skew
between the ``A_CLK`` and ``A_BIST_CLK`` pins of one macro, which the clock
tree report gives for each layout. ``A_BIST_EN`` is static for the whole test
with two quiet edges each side; its path is not timed, and the wrapper's
assertion is its check.

Registers
---------

The test adds three registers in the unmapped space. Every read of them comes
from the ``pclk`` copy of the status crossing.

==============  ===============  ===  =====  ===============================================
address         name             acc  reset  fields
==============  ===============  ===  =====  ===============================================
0x300           MBIST_CTRL       RW   0      [0] START (write 1; reads 0)
0x304           MBIST_STATUS     RO   below  [0] BUSY, [1] DONE, [2] FAIL (any macro),
                                             [3] IGNORED, [8+m] FAIL of macro m,
                                             [19:16] ``NUM_MACROS``, [20] 1 for 64-bit words
0x340+4m        MBIST_RESULT[m]  RO   0      [7:0] first failing address, [13:8] lowest
                                             failing bit of that read, [14] more than one bit
                                             failed in that read, [15] FAIL of macro m
==============  ===============  ===  =====  ===============================================

MBIST_STATUS resets to ``NUM_MACROS`` << 16 in ``ctr`` (0x00060000) and to
``NUM_MACROS`` << 16 | 1 << 20 in ``ctr_pair`` (0x00130000 at 6), so
software can tell the organization. MBIST_RESULT[m] of macros ``NUM_MACROS``
and above is unmapped, and bits of such macros in MBIST_STATUS read 0: at
``NUM_CH`` 6, 0x34C to 0x354 are unmapped in ``ctr_pair``, and the lowest
failing bit ranges over 0 to 63 there. A write to MBIST_STATUS or
MBIST_RESULT[m] is a write to a read-only register. These addresses lie two
or more address bits away from every other register.

The first failure of a macro is its first read, in the order of the test,
whose word differs from the expected word. DONE is 1 from the end of a test
to the next start or reset; FAIL and each result hold until then. IGNORED is
set by a start that finds a test running and cleared by a start that begins
a test. A test that passes leaves every MBIST_RESULT[m] at 0 and
MBIST_STATUS at its reset value with DONE set (0x00060002 in ``ctr``).

Start and status crossings
--------------------------

A write of 1 to ``MBIST_CTRL.START`` starts a configuration transfer with the
command ``MEMTEST`` alone, under the rules of Configuration transfer: it
loads no configuration, restarts no channel, leaves the restart bits set,
and makes the transfer pending until its acknowledge returns. A write to
MBIST_CTRL while a transfer is pending, whatever its data, is refused with
``apb_pslverr`` and has no effect, as one to ``CTRL`` is. A write of 0 to
``START`` while no transfer is pending does nothing. At edge *A* of the
transfer the ``clk_dsp`` domain starts the test if BUSY is 0 before that
edge, and otherwise sets IGNORED. A start whose edge *A* is the edge *E* of
a running test is therefore ignored.

The status (BUSY, DONE, FAIL, IGNORED and every result) joins the status
crossing: the ``clk_dsp`` values enter the holding register
``u_apb.u_status.hold_*`` with the others and the ``pclk`` copy, so a change
is visible over APB within about 10 ``pclk`` cycles. So that a poll right
after a start never reads the previous test's DONE, the ``pclk`` domain sets
a flag at the edge that completes an accepted ``START`` write and clears it
at the first load of the ``pclk`` copy whose snapshot was requested after
that transfer's acknowledge arrived. While the flag is set, MBIST_STATUS
reads BUSY 1 and DONE 0, and its other bits as the copy gives them. The
start carries the configuration transfer's bound and the status the status
crossing's, as section Crossings gives them. No new crossing structure is
added.

Timing of the test
------------------

Edges are ``clk_dsp`` edges counted from edge *A* of the start.

===========  ==================================================================
edge         event
===========  ==================================================================
*A*          BUSY 1, DONE, FAIL and the results 0; ``memory_test_hold`` 1
*A* + 5      last possible operation of the function at a macro (a
             ``SWEEP`` write-back of a sample whose stage 7 came before *A*)
*A* + 7      the port register loads ``A_BIST_EN`` 1; no operation at
             *A* + 6 to *A* + 9
*A* + 10     first test operation at the macros
*A* + 7177   last test operation (*L*), a read
*A* + 7179   the port register loads ``A_BIST_EN`` 0; the last read's compare
             is registered; BUSY 0, DONE 1 and ``memory_test_hold`` 0 (edge
             *E*); no operation at *E* - 1 to *E* + 2
*E* + 3      first possible operation of the function
===========  ==================================================================

The operations of the test are the 7,168 cycles from *A* + 10 to *L*, one a
cycle with no gap. The macro samples ``A_BIST_EN`` 1 first at *A* + 8 and 0
first at *E* + 1, so it sees two quiet edges on each side of each change:
*A* + 6, *A* + 7 and *A* + 8, *A* + 9; *E* - 1, *E* and *E* + 1, *E* + 2.

The function during the test
----------------------------

``memory_test_hold`` is the sequencer's BUSY register, loaded at edge *A*
and edge *E* as the active configuration is, and stage 7 reads it as it
reads the mode: a sample with
edge 0 at *a* is held if *A* <= *a* + 6 < *E*. A held sample is one of a
QAM channel whose ``acq_state`` is ``START``, ``CLEAR``, ``SWEEP``, ``PEAK``
or code 6 or 7. It writes 0 to every carrier field but ``cphase``, starts
no SRAM operation, and sets its channel's status state to ``START``
and lock bit to 0; its peak index status keeps its value. Stage 3 writes
``cphase`` before stage 7 decides the hold, advanced by the ``cfreq`` that
stage 2 reads; once a held sample's ``cfreq`` of 0 is in the context,
``cphase`` keeps its value until the test ends, and the channel's
interpolants are derotated by it. The channel therefore waits in ``START``
with its carrier frequency at 0 until the test ends, and
its first sample after that starts a new acquisition: ``CLEAR`` writes 0 to
words 0 to ``KM1`` before the sweep adds into them, so the test's patterns
never reach a metric. Every other sample runs as usual: channels in
``TRACK`` and ``VSB`` keep tracking, every channel's timing loop runs, and the
out ports give every interpolant with its usual latency. A channel that an
``APPLY`` restarts during the test restarts into ``START`` and, in mode QAM,
waits there; a VSB channel restarts and tracks as usual.

Edge cases
----------

===============================================  ==========================================================
case                                             outcome
===============================================  ==========================================================
a start while a test runs                        the transfer completes; at its edge *A* the command is
                                                 ignored and IGNORED is set: the running test and its
                                                 timing go on unchanged
a start while a transfer is pending              ``apb_pslverr``, no effect
an ``APPLY`` or ``CLEAR_ERR`` while a test runs  takes effect at its edge *A* as usual; the test goes on
``rst_n`` falls during a test                    both domains reset at once: the test stops, the port
                                                 registers clear ``A_BIST_EN`` and the enables, the status
                                                 returns to its reset value; the word being accessed at that edge can be
                                                 left corrupted, which a later sweep's ``CLEAR`` overwrites
the ``pclk`` domain alone in reset during a      cannot occur: a reset of one domain alone occurs only in
test                                             the release window (Clocks, reset and modes), and the
                                                 ``rst_n`` before it stopped the test
``test_mode`` 1 during a test, with ``rst_n`` 1  the ports hold ``A_BIST_EN`` at 0, so the macros perform
                                                 no test operation while it lasts; the sequencer goes on,
                                                 and a read in that time compares the word that the
                                                 macro last put out. The test ends at *E*; its result is
                                                 void, and it must be started again in mode ``func``
``scan_en`` 1 during a test                      the flip-flops shift: the test's state, the port registers
                                                 and the status are lost; the result is void and the test
                                                 must be started again in mode ``func``
scan shift and capture                           ``A_BIST_EN`` is held at 0 by ``test_mode``, so the macros
                                                 stay on their function port, whose inputs follow the
                                                 chain data as in release 1.6. The array content after
                                                 scan is undefined; the test's first element writes every
                                                 word
===============================================  ==========================================================

Clock gating and scan
---------------------

The sequencer, the port registers and the checks' delay and compare
registers run on a clock gate that is open from edge *A* of a start to edge
*E* and in reset, so their clocks stop while no test runs. The results and
FAIL load only at the start and at a failure, and BUSY, DONE and IGNORED at
a start and at *E*. Every flip-flop of the
test is on the ``clk_dsp`` scan chains. ``u_acq.capture[c]`` also loads at
the edge after each test read of its macro.

Floorplan
---------

The test follows the data flow of the SRAM engine. ``u_mbist`` sits in the
band between the SRAM pin edges with ``u_acq``. Each ``u_port`` sits next to
its macro's pins, in front of the macro like the engine's input registers,
and each check next to its capture registers. Placement finds these places
from the connections; no region is added.

Between the sequencer and a macro there are two register stages: the
sequencer's output register and the port register. The sequencer's output
reaches every port register in one cycle. In ``ctr`` the band's centre is
(1182.24, 461.16) um and the farthest BIST pin, at the west end of macro 0's
pin edge (537.12, 792.20), is 976 um away (Manhattan); the far ends of the
pin edges stand 1,290 um apart along x in ``ctr`` and ``ctr_compact`` and
1,589 um in ``ctr_pair``. A buffered wire of 1 mm takes well under one
period, so one stage at the centre serves every macro at 6.25 ns. The port
register is within 100 um of the pins, as the engine's are. From a check to
the status holding register near the south-west corner is up to 2.1 mm, in
one cycle; the results do not change during that cycle but are timed as a
register path at the grade's clock. The layout record gives the worst path
from the sequencer to a port.

Size estimate (before synthesis; the synthesized figures follow in the
result):

================  =========  ========================================  ====================
layout            macros     cells                                     area, um2
================  =========  ========================================  ====================
``ctr``           6 x 32     sequencer 300, ports 6 x 40, checks 6 x   about 36,000 (5.9%
                             150, status crossing 300, APB 100:        of run 27's cells
                             about 1,900                               with scan flops)
``ctr_compact``   6 x 32     as ``ctr``                                about 36,000
``ctr_pair``      3 x 64     sequencer 300, ports 3 x 60, checks 3 x   about 28,000
                             250, status crossing 160, APB 80:
                             about 1,500
================  =========  ========================================  ====================

The outlines stay as released. The estimate is 2.2% of the core area of
``ctr`` (1,628,420 um2), 2.6% of ``ctr_compact`` (1,379,611.7 um2) and 2.1%
of ``ctr_pair`` (1,342,685.0 um2).

Power
-----

During the test every macro performs one operation a cycle, half reads and
half writes. The typical Liberty gives 33.45 pJ a write and 26.01 pJ a read
of the 256x32 and 63.44 and 49.63 pJ of the 256x64. Six 256x32 then take
about 25 mW at 142 MHz and 28.5 mW at 160 MHz, three 256x64 about 24 and
27 mW (estimates from the Liberty, before layout), some two thirds on top of
the workload's power. While no test runs the test's clocks stop, and the
workload's power may rise by at most 2% over release 1.6's. A sign-off run
of the power and static drop checks on the activity of a bench run that
drives a whole test gives the test's power and its drop against the 3%
limit.


Result
------

Runs 59 to 63 (``runs/r59-memory-test-layouts.rst``) built the three
layouts with the test. The test adds 2,379 cells and 45,274 um2 to the
synthesized netlist of ``ctr`` (1,900 cells and 36,000 um2 estimated) and
1,621 cells and 28,673 um2 to ``ctr_pair``, mostly in the checks' delay
registers and the status crossing. Every group of the test's paths keeps
0.38 ns or more at placement; the compare into the checks' result registers
is the tightest at the final stage (+0.059 ns in ``ctr`` on the flow's
extraction at 6.25 ns). The workload's power with no test running rose by
2.2% to 4.0% over release 1.6, above the bound of 2%, mostly in the
``clk_dsp`` tree (``signoff/pending``).

Size
====

``NUM_CH`` is set by the size rule of the plan: the area of cells and SRAMs
is compared with 31,000 cells at the measured mean cell area plus six SRAMs,
and ``NUM_CH`` takes the value that comes nearest. The trial synthesis ran at
the slow corner with the 7.04 ns clock, before scan insertion, at each
``NUM_CH``.

==========  ======  =========  ============================  ==================
``NUM_CH``  cells   registers  area of cells and SRAMs, um2  distance from goal
==========  ======  =========  ============================  ==================
4           29,395  3,419      606,782                       -143,369
5           31,453  3,898      693,283                       -56,868
6           32,841  4,377      776,918                       +26,767
==========  ======  =========  ============================  ==================

The mean cell area at ``NUM_CH`` = 6 is 14.62 um2 (479,987 um2 over 32,835
standard cells), so the goal is 31,000 x 14.62 + 6 x 49,488.5 = 750,151 um2.
Six channels come nearest, and ``NUM_CH`` is 6. A channel costs 1,723 cells
on average between four and six channels (2,058 from four to five, 1,388
from five to six) and 479 registers. The count at six channels is 6% above
the planned 31,000 cells and within the limit of 62,000.

Floorplan
=========

Samples enter on the west edge, cross the block and leave on the east edge,
and the floorplan follows that flow. The outline and the core are fixed at RTL
freeze and are given in RTL freeze and outline. ``flow/floorplan.tcl`` builds
the floorplan from the synthesized netlist, and ``flow/pins.tcl`` places the
pins. Both find the SRAMs and the ports by query. Placement is timing driven
at a target density of 0.60, with no region, guide or blockage for any unit.

Core size
---------

The core area is the synthesized cell area with scan flip-flops plus the six
SRAMs, divided by the starting utilization of 53%. The die is exactly twice as
wide as it is high. Rows are 3.78 um high and sites 0.48 um wide. The die
keeps at least three rows (11.34 um) between its edge and the core on every
side.

The core area at the freeze is given in RTL freeze and outline. The core
height is the smallest whole number of rows for which such a die holds that
area, which is 238 rows. At 237 rows the die would be 918.54 um high, and a
core inside it could hold at most 1,625,448 um2, less than the core area. The
core width is the smallest whole number of sites that
holds the core area with equal west and east margins of whole sites. It is
3,771 sites, and each margin is 36 sites. The die is then 244 rows high and
3,843 sites wide.

The SRAMs and the core divide into the regions below (die coordinates, origin
at the south-west corner).

=====================  ===================  ===================
region                 x, um                y, um
=====================  ===================  ===================
core                   17.28 to 1827.36     11.34 to 910.98
north SRAM row         537.12 to 1827.36    792.20 to 910.98
south SRAM row         537.12 to 1827.36    11.34 to 130.12
band between the rows  537.12 to 1827.36    130.12 to 792.20
west of the rows       17.28 to 537.12      11.34 to 910.98
=====================  ===================  ===================

The band between the rows is 662.08 um high, and the region west of the rows
is 519.84 um wide at the full core height.

SRAM rows
---------

Each channel's SRAM is one ``RM_IHPSG13_1P_256x32_c2_bm_bist``
(416.64 x 118.78 um). All 186 of its signal pins lie on Metal2 along one long
edge, which is the south edge in orientation R0. The SRAMs stand in two rows
of three. Both rows are flush with the east core edge. The north row is flush
with the north core edge and the south row with the south core edge. In each
row the SRAMs are 20.16 um apart, and the two rows' columns are aligned.

============================  =======  =====================  ===========  =========
instance                      channel  lower-left corner, um  orientation  pins face
============================  =======  =====================  ===========  =========
``g_sram[0].u_sram.u_macro``  0        537.12, 792.20         R0           south
``g_sram[1].u_sram.u_macro``  1        973.92, 792.20         R0           south
``g_sram[2].u_sram.u_macro``  2        1410.72, 792.20        R0           south
``g_sram[3].u_sram.u_macro``  3        537.12, 11.34          MX           north
``g_sram[4].u_sram.u_macro``  4        973.92, 11.34          MX           north
``g_sram[5].u_sram.u_macro``  5        1410.72, 11.34         MX           north
============================  =======  =====================  ===========  =========

The SRAMs serve only the acquisition engine ``u_acq``, at the end of the
pipeline, so they stand at the east end of the block and leave
the west of the core to the cells at its full height. Their pins face the band
between the rows, where ``u_acq`` registers each SRAM's address, data and
enables next to the macro and captures ``A_DOUT`` (see SRAM engine). The rows
close the north and south edges of the east part, so the data path reaches the
east pins through the band.

Pin plan
--------

.. list-table::
   :header-rows: 1
   :widths: 8 38 18 10 26

   * - edge
     - ports
     - layer
     - pitch
     - placement
   * - west
     - channelizer input: ``in_i``, ``in_q``, ``in_tag``, ``in_valid``
       (28 pins)
     - Metal3
     - 1.68 um
     - one column centred on the edge
   * - east
     - equalizer output: ``out_i``, ``out_q``, ``out_sym``, ``out_tag``,
       ``out_valid`` (29 pins)
     - Metal3
     - 1.68 um
     - one column centred on the edge
   * - south
     - APB, ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``,
       ``rst_n``, ``pclk``, ``clk_dsp`` (104 pins)
     - Metal2 and Metal4, alternating
     - 3.84 um
     - one row that ends 20 um west of the south SRAM row
   * - north
     - none
     - --
     - --
     - --

Each column runs south to north in name order, each bus from bit 0, so
``in_i[0]`` and ``out_i[0]`` are southmost and ``in_valid`` and ``out_valid``
northmost. The south row runs west to east in this order: ``apb_pwdata``,
``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pready``,
``apb_pslverr``, ``apb_prdata``, ``scan_in``, ``scan_out``, ``scan_en``,
``test_mode``, ``rst_n``, ``pclk``, ``clk_dsp``. Its first pin is on Metal2.
The clock pins end the row, nearest the centre of the block.

Metal3 is horizontal and meets the west and east edges. Metal2 and Metal4 are
vertical and meet the south edge. The west and east pitch is four Metal3
tracks. The south pitch is the widest multiple of 0.48 um that fits the row
between 20 um inside the west core edge and 20 um west of the south SRAM row,
capped at 3.84 um. With 104 pins the cap sets it. Each pin's coordinates are
in Callirrhoe-CTR integration notes, section Pins.

Keep-outs
---------

No cell row lies within 10.08 um (21 sites) of an SRAM on any side. The
20.16 um gaps between the SRAMs of a row are therefore free of rows and carry
wires only. The design sets no placement blockage and no routing blockage.

Spare cells
-----------

The base layers carry spare cells, so that a functional fix after tape-out
changes metal masks only. ``flow/spares.tcl`` adds them after global
placement and scan stitching, and the detailed placement of ``flow/place.tcl``
legalizes them with the rest. It finds the core, the register bank, the
ports and the placed logic by query. The figures below are those of the base
layout of 7a7ba05 (sign-off run 18).

A group holds 14 spares and their tie cells:

=========================  =====  ==============================================
cell                       count  use in a fix
=========================  =====  ==============================================
``sg13g2_inv_1``           2      polarity
``sg13g2_buf_2``           2      fanout, slew, long wires
``sg13g2_nand2_1``         2      any small function, with the NOR2
``sg13g2_nor2_1``          2      any small function, with the NAND2
``sg13g2_xor2_1``          1      compares and parity
``sg13g2_a21oi_1``         1      and-or terms
``sg13g2_o21ai_1``         1      or-and terms
``sg13g2_mux2_1``          1      a register's enable or a select
``sg13g2_dlygate4sd3_1``   1      hold
``sg13g2_sdfrbpq_1``       1      a register: the design's own scan flip-flop,
                                  with reset
``sg13g2_tielo``           4      the 27 inputs, at most 8 each (the cells'
                                  fanout limit)
``sg13g2_tiehi``           1      ``RESET_B`` of the flip-flop
=========================  =====  ==============================================

Every input is tied through the group's tie cells, and every output is
open. The spare flip-flop's ``D``, ``SCD`` and ``SCE`` are tied low. A group
is 225.0 um2.

The count is 1.5% of the placed logic's cell area: 616,277 um2 at global
placement gives 41 groups, 779 cells and 9,224 um2. The groups lie on three
patterns:

* 12 groups by the register bank, on a 4 by 3 grid 40 um by 20 um apart
  around the centre of the ``u_apb.u_regs`` cells. Software-visible fixes
  fall in the bank, and the widest of them is a register of the bank's
  10-bit word address with its enable and compare: 10 flip-flops, 10 MUX2
  and 10 XOR2.
* 2 groups by the port registers of each edge that has ports, 40 um apart
  around the centre of the registers on the ports' nets: west (``in_*``),
  east (``out_*``) and south (APB). The north edge has no ports.
* 23 groups on a grid of 9 by 4 tiles of 201.1 by 224.9 um over the core.
  Each tile gets groups in proportion to its placed cell area (largest
  remainders), on a row through the centre of its cells. With 23 groups for
  36 tiles, each of the 23 tiles with the most placed cell area gets one.
  The other 13 get none: the 12 tiles east of x = 620.6 um that hold an SRAM
  row, and the south-west corner tile.

Names follow ``spare_<site>_<kind><n>``: sites ``apb00`` to ``apb11``,
``west0``, ``west1``, ``east0``, ``east1``, ``south0``, ``south1`` and
``grid00`` to ``grid22``; kinds ``inv``, ``buf``, ``nand``, ``nor``, ``xor``,
``aoi``, ``oai``, ``mux``, ``dly`` and ``dff``. Tie cells are
``spare_<site>_lo<n>`` and ``spare_<site>_hi0``, and their nets
``spare_<site>_tielo<n>`` and ``spare_<site>_tiehi0``. An ECO script finds
a spare of a kind by that pattern (``flow/spare_eco.tcl``).

Each spare flip-flop's ``CLK`` joins its clock port's net before the tree
is built, so the tree builder takes it as a sink: ``pclk`` for the bank and
south groups, ``clk_dsp`` for the others. A fix then needs no change of a
tree. The spare gates, tie cells and tie nets are don't-touch, so that
repair neither sizes, buffers nor removes them. The spare flip-flops stay
free, because a don't-touch sink stops the tree builder; repair has no reason
to touch them, since their outputs drive nothing.

The spares are added after the chains are stitched, and none is on a chain.
A spare flip-flop with its ``D`` tied would only capture a constant on a
chain. Off the chains, the nine chains keep the lengths of release 1.0 (eight
of 482 to 485 flip-flops on ``clk_dsp`` and one of 907 on ``pclk``), and
using a spare changes no chain. A used spare flip-flop is therefore not
scanned, unless a later metal ECO stitches it in through ``SCD`` and ``SCE``.
``tests/scan/scan_chains.py`` checks that every spare flip-flop is off the
chains with ``SCE`` from a tie-low cell.

The spares raise the final utilization in the frozen outline from 57.95%
(release 1.0, sign-off run 15) to 58.70% (sign-off run 18). The starting
utilization, at the floorplan, stays 55.24%.

Routing layers
--------------

Signals may use Metal1 to Metal5, the power grid uses Metal5 and TopMetal1,
and TopMetal2 belongs to the chip (the specification's layers). The router is
held to Metal2 to Metal5 at every stage, so Metal1 carries only the cells' own
pins and the supply rails. The signal wire of each layer below was measured by
sign-off run 15 on the layout of c737ac8, which found no signal net above
Metal5 and no supply net above TopMetal1.

==========  ==========  =============================  ==================
layer       direction   use                            signal wire, um
==========  ==========  =============================  ==================
Metal1      horizontal  cell pins, supply rails        0
Metal2      vertical    signals, south pins            448,487
Metal3      horizontal  signals, west and east pins    637,834
Metal4      vertical    signals, south pins            456,375
Metal5      horizontal  signals, grid over the SRAMs   495,561
TopMetal1   vertical    power grid, supply pins        0
TopMetal2   horizontal  none, left to the chip         0
==========  ==========  =============================  ==================

The routing tracks of Metal1 to Metal5 lie on the cells' grid, 0.48 um apart
for vertical wires and 0.42 um apart for horizontal wires. The global router
keeps back 50% of the capacity of Metal2 and Metal3 and 15% of Metal4 and
Metal5 for pin access, because the rails' via stacks under each TopMetal1
stripe close Metal2 to Metal4 along 4 um wide columns.

Power grid
----------

The power grid is on Metal1, Metal5 and TopMetal1 (``flow/grid.tcl``).
Each Metal1 rail (0.44 um wide, one at every 3.78 um row boundary) is joined
to TopMetal1 by a via stack at every crossing with a TopMetal1 stripe of its
net. The TopMetal1 stripes run north to south, 4.0 um wide, with a VDD and a
VSS stripe 4.0 um apart every 75.6 um (24 a net), and they are the block's
supply pins. Over each SRAM a grid of horizontal Metal5 stripes, 2.2 um wide
at an 11.34 um pitch, crosses the memory's ``VDD!``, ``VDDARRAY!`` and
``VSS!`` pins on Metal4 and joins TopMetal1; ``VDDARRAY!`` is joined to
``VDD``.

Metal5 over the standard cells carries no stripe and is left to signals.
Stripes there could join only TopMetal1, carried no rail current and held
11.5% of the Metal5 routing tracks. Run 14 measured the grid both ways
(``runs/r14-metal5.rst``, workload power at the typical corner, 72 feed
points a rail):

==============================  ================  =================
figure                          with the stripes  without (the flow)
==============================  ================  =================
static IR drop, VDD             0.068% (0.82 mV)  0.071% (0.85 mV)
static IR drop, VSS             0.060% (0.72 mV)  0.060% (0.71 mV)
first global route, overflow    1 edge            0 edges
Metal5 tracks over the core     432,077           488,135
==============================  ================  =================

TopMetal2 belongs to the chip. Its horizontal straps are taken to cross
every TopMetal1 stripe at 1/6, 1/2 and 5/6 of the die height (y = 153.72,
461.16 and 768.60 um), which gives the 72 feed points a rail of
``signoff/ctr_power.toml``, written by ``scripts/power_sources.py``. The
drop of sign-off run 15 is given in Callirrhoe-CTR integration notes, section
IR drop.

Clocking
========

The block has two clocks, ``clk_dsp`` and ``pclk``, each from its own pin at
the east end of the south pin row. They are asynchronous. Neither is divided
or generated inside the block. Each has its own tree, and the only cells
between a clock pin and its registers are the tree's buffers and, on
``clk_dsp``, the clock gates.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 50 14

   * - clock
     - ``func``
     - ``shift``
     - registers
     - scan chains
   * - ``clk_dsp``
     - 7.04 ns
     - 20 ns
     - every register outside ``u_apb``, the ``clk_dsp`` side of the
       crossings in ``u_apb``, and the clock pins ``A_CLK`` and ``A_BIST_CLK``
       of the six SRAMs
     - 0 to 7
   * - ``pclk``
     - 20 ns
     - 20 ns
     - the APB register bank and the ``pclk`` side of the crossings in
       ``u_apb``
     - 8

Both clocks carry 0.2 ns of setup and 0.05 ns of hold uncertainty, and every
cell and net delay is derated by 5% early and late
(``constraints/ctr_clocks.sdc``). The layout's own constraints
(``constraints/ctr_flow.sdc``) add 0.1 ns of hold uncertainty at the SRAM
clock pins, 0.15 ns in all. Sign-off's fast corner takes 0.88 of the nominal
wire capacitance, and in run 11 it read 0.038 ns less hold at an SRAM data pin
than the flow's extraction.

Clock tree
----------

``flow/clock.tcl`` builds both trees after placement. Each tree runs from its
clock pin to every flip-flop, clock gate and SRAM clock pin of its clock.

============================  ==================================================
setting                       value
============================  ==================================================
buffer cells                  ``sg13g2_buf_4``, ``sg13g2_buf_8``, ``sg13g2_buf_16``
fanout                        at most 8 a driver, the kit cells' limit
sink cluster                  8 sinks
skew target                   0.08 ns
buffer spacing                chosen by the tree builder
============================  ==================================================

A fixed spacing of 150 um put a buffer on every 150 um of each branch and made
the ``clk_dsp`` tree 22 levels deep with 2.5 ns of latency, so the spacing is
left to the builder. The clock gates sit inside the ``clk_dsp`` tree. The
builder passes through them, so the registers behind a gate are sinks of the
same tree and are balanced with the ungated registers. The six SRAM clock pins
are sinks of the ``clk_dsp`` tree like the flip-flops, with no offset. From
release 1.7 each SRAM's ``A_BIST_CLK`` is a second sink on the same net.

After the trees are built, the constraints are read again, so that each port
budget counts from the mean clock arrival at the block's own registers of that
clock. The clocks are then propagated, and setup (0.2 ns margin) and hold
(0.1 ns margin) are repaired at the slow and fast corners.

The trees of the layout of c737ac8 (release 1.0, run 15), as the flow's
clock stage built them:

=========  ======================  =============  ============  ======
clock      sinks                   clock buffers  leaf buffers  levels
=========  ======================  =============  ============  ======
clk_dsp    3,877 flops, 6 SRAMs    657            525           7 to 8
pclk       907 flops               138            114           5
=========  ======================  =============  ============  ======

Against the layout of run 12, the ``clk_dsp`` tree has 11 more flip-flops
(``u_apb.u_config.cfg_pilot_level``) and the ``pclk`` tree 22 more
(``u_apb.u_regs.pilot_level`` and ``u_apb.u_config.hold_pilot_level``). They
hold the level of ``VLOCK`` (0x028), which came with the VSB lock detector
(see RTL freeze and outline). The base of release 1.1 (7a7ba05, run 18)
builds the trees anew with the spare flip-flops among the sinks: 3,904
flip-flops on ``clk_dsp`` (27 spares) and 921 on ``pclk`` (14 spares). Its
buffer counts were not taken. The ECO of release 1.1 leaves the trees as they
are.

Insertion delay and skew
------------------------

Insertion delay is the arrival of the rising edge at a clock pin, counted from
the block's clock pin, with no source latency. ``scripts/clock_skew.tcl``
measured it on the routed ECO layout of release 1.1 (run 19, by
``make eco_measure`` of release 1.1, built from 08e76ce), in mode ``func``,
on the flow's extraction, at the slow corner (1.08 V, 125 C) and the fast
corner (1.32 V, -40 C, SRAM -55 C). Release 1.0's figures (run 15) are
beside them. In release 1.2, ``make measure`` runs the same script on the
final layout that the tree builds.

=========  ===========  ======  ======  =======  ======  =======  ============
clock      sinks        corner  min ns  mean ns  max ns  skew ns  1.0 skew ns
=========  ===========  ======  ======  =======  ======  =======  ============
clk_dsp    3,904 flops  slow    1.336   1.425    1.483   0.147    0.128
clk_dsp    6 SRAMs      slow    1.373   1.393    1.416   0.043    0.050
pclk       921 flops    slow    0.759   0.771    0.782   0.023    0.023
clk_dsp    3,904 flops  fast    0.578   0.618    0.644   0.066    0.055
clk_dsp    6 SRAMs      fast    0.592   0.603    0.612   0.020    0.025
pclk       921 flops    fast    0.326   0.332    0.338   0.012    0.009
=========  ===========  ======  ======  =======  ======  =======  ============

The SRAM clock pins arrive between 0.052 ns and 0.009 ns before the mean of
the ``clk_dsp`` flip-flops at the slow corner, and between 0.026 ns and
0.006 ns before it at the fast corner. Sign-off run 19 measured the trees on
its own extraction:

============================================================  =======  ========
figure                                                        corner   value
============================================================  =======  ========
clock skew, the sign-off's figure                             --       0.138 ns
largest offset of a ``clk_dsp`` port register from the mean   slow     0.075 ns
largest offset of a ``pclk`` port register from the mean      slow     0.013 ns
worst clock slew at a register clock pin                      typical  56 ps
============================================================  =======  ========

In release 1.1 the ten registers of the ECO sit on spare flip-flops of the
``pclk`` tree and arrive between 0.768 and 0.781 ns at the slow corner
(layout of run 19, flow's extraction). In release 1.2 they are ordinary
flip-flops of that tree.

The mean clock arrival at each corner, which the chip sees, is in
Callirrhoe-CTR integration notes, section Clocks.

Clock gates
-----------

The 41 clock gates are latch-based ``sg13g2_slgcp_1`` cells behind the
wrapper ``ctr_clock_gate``: 24 up to release 1.2 and 17 added in release 1.3
for power (section Power). Each cell has a functional enable (``GATE``) and a
test enable (``SCE``), and either opens the gate. Both are timed against the
cell's clock pin by the cell's own setup and hold arcs.

.. list-table::
   :header-rows: 1
   :widths: 36 36 28

   * - gate (c = 0 to 5)
     - enable
     - registers
   * - ``u_ctx.g_channel[c].u_gate_a``
     - WA writes channel c
     - group A of channel c
   * - ``u_ctx.g_channel[c].u_gate_b``
     - WB writes channel c, or channel c restarts
     - group B of channel c
   * - ``u_ctx.g_channel[c].u_gate_c``
     - WC writes channel c, or channel c restarts
     - group C of channel c
   * - ``u_acq.g_channel[c].u_sweep_gate``
     - an SRAM operation of channel c starts, or its read-add-write writes
       the sum back
     - the SRAM address and data registers of channel c
   * - ``u_acq.g_channel[c].u_capture_gate``
     - the SRAM word of channel c is read back (stage 9), or ``drst_n`` low
     - the captured SRAM word of channel c (32 flip-flops)
   * - ``u_acq.g_channel[c].u_peak_gate``
     - a peak load or a restart of channel c, or ``drst_n`` low
     - the peak index of channel c (8 flip-flops)
   * - ``u_apb.u_regs.u_write_gate``
     - an APB write lands (``write``), or ``prst_n`` low
     - the configuration registers (``pclk``)
   * - ``u_apb.u_config.u_take_gate``
     - a write of ``CTRL`` with APPLY or CLEAR_ERR (``take``), or ``prst_n``
       low
     - the request toggle and the holding register (``pclk``)
   * - ``u_apb.u_config.u_apply_gate``
     - an APPLY transfer arrives (``apply_now``), or ``drst_n`` low
     - the active configuration ``cfg_*`` (``clk_dsp``)
   * - ``u_apb.u_status.u_snapshot_gate``
     - a status snapshot (``snapshot``), or ``drst_n`` low
     - the acknowledge toggle and the status holding register (``clk_dsp``)
   * - ``u_apb.u_status.u_copy_gate``
     - the status copy (``copy``), or ``prst_n`` low
     - the request toggle and the status copy (``pclk``)

Each gate of release 1.3 opens on the load enable that its registers had
before, so they load on the same edges. Each also opens while its domain's
reset is asserted, as the free clock ran then: a simulation that starts in
reset, with no falling reset edge, then loads the reset values at the clock
edges, as before.

``scan_en`` drives the test enable of every gate, so every gated clock runs
while the chains shift. The constraints hold ``scan_en`` at 1 in mode
``shift`` and at 0 in ``func``. The layout's repair steps may not use a gating
cell, and the layout of c737ac8 (run 15) holds the 24 gates of the RTL and no
other. Release 1.3's layouts hold the 41 gates of its RTL and no other.

Crossings
---------

Every path between the two clocks passes a two-stage synchronizer
(``ctr_sync``) or leaves a holding register that is read only while a
synchronized request or acknowledge shows it stable. The crossings are inside
``u_apb``. Configuration transfer and Status crossing give what each transfer
does. The last column gives the crossings that sign-off run 15 found under
each, in mode ``func``.

.. list-table::
   :header-rows: 1
   :widths: 24 14 46 16

   * - crossing
     - direction
     - structure
     - sign-off run 15
   * - configuration and status requests
     - ``pclk`` to ``clk_dsp``
     - request toggles, each into ``ctr_sync`` (``u_apb.u_config.u_request_sync``,
       ``u_apb.u_status.u_request_sync``)
     - 2
   * - configuration and status acknowledges
     - ``clk_dsp`` to ``pclk``
     - acknowledge toggles, each into ``ctr_sync``
       (``u_apb.u_config.u_acknowledge_sync``,
       ``u_apb.u_status.u_acknowledge_sync``)
     - 2
   * - configuration holding register
     - ``pclk`` to ``clk_dsp``
     - ``u_apb.u_config.hold_*``, loaded into the active configuration only at
       edge *A*, while the synchronized request differs from the acknowledge
     - 3,205
   * - status holding register
     - ``clk_dsp`` to ``pclk``
     - ``u_apb.u_status.hold_*``, copied into ``pclk`` only once the
       synchronized acknowledge equals the request
     - 89
   * - reset
     - ``rst_n`` to both clocks
     - ``ctr_reset_sync`` in each domain (``u_reset_sync_dsp``,
       ``u_reset_sync_apb``)
     - 4

Each crossing and ``rst_n`` is bounded by ``set_max_delay`` 7.04 ns with
``-ignore_clock_latency`` and has no hold check, in every mode
(``constraints/ctr_crossings.sdc``). The bound is one ``clk_dsp`` period of
``func`` in both modes: 6.25 ns in the 160 MHz grade's constraints. The
sign-off command holds every set_max_delay to the locked 7.04 ns at both
grades, since an included limits file cannot set that bar again. No clock groups are declared. Callirrhoe-CTR
integration notes, section Timing exceptions, lists each exception with its
reason.

Each reset synchronizer asserts its domain's reset with ``rst_n`` and releases
it two rising edges of its clock after ``rst_n`` rises (see Clocks, reset and
modes). With ``test_mode`` at 1, a multiplexer in the synchronizer hands
``rst_n`` to the domain directly. The release is a path from the
synchronizer's second stage to the reset pin of every register of the domain,
and it is timed for recovery and removal. In sign-off run 15, mode ``func``,
the worst recovery slack is 1.540 ns at the slow corner and the worst removal
slack 0.348 ns at the fast corner.

Speed grade 160 MHz
===================

The 160 MHz grade runs ``clk_dsp`` at 6.25 ns in mode ``func``
(``constraints/ctr_func_g160.sdc``). Every other constraint is that of the
142 MHz grade: 0.2 ns of setup and 0.05 ns of hold uncertainty, 5% derates
early and late, the slow corner for setup and the fast corner for hold,
``in_*`` 2.8 ns and ``out_*`` 3.2 ns against ``clk_dsp``, and ``apb_*`` 9 ns
against ``pclk``. One new layout must sign off at both periods. This section
times the base layout of release 1.1 at 6.25 ns and plans the fixes for each
miss.

Timing of run 18 at 6.25 ns
---------------------------

Run 18 is the base layout of release 1.1 (7a7ba05), signed off at 7.04 ns
with +0.342 ns of setup slack. ``scripts/grade_paths.tcl`` (commit 10c837a)
times its final netlist with the parasitics that sign-off run 18 extracted,
in the session of the register-file report: the parasitics are read before
and after the constraints, clocks are propagated and on-chip variation is
on. The figures below come from these two commands, run from the
repository's root on 10c837a with run 18's build in ``build/ctr`` and its
sign-off run in ``build/signoff/r18``::

    NETLIST=build/ctr/final.v SDC=constraints/ctr_func_g160.sdc \
        SPEF=build/signoff/r18/parasitics/slow_1p08V_125C.spef CORNER=slow \
        REPORT=grade_paths_slow.rpt openroad -no_splash -exit scripts/grade_paths.tcl
    NETLIST=build/ctr/final.v SDC=constraints/ctr_func_g160.sdc \
        SPEF=build/signoff/r18/parasitics/fast_1p32V_m40C.spef CORNER=fast \
        REPORT=grade_paths_fast.rpt openroad -no_splash -exit scripts/grade_paths.tcl

With ``constraints/ctr_func.sdc`` in place of the grade's file, the same
session gives +0.342 ns of setup slack at the slow corner and +0.090 ns of
hold slack at the fast corner, which are sign-off run 18's figures. The
typical corner and mode ``shift`` were not timed at 6.25 ns.

At 6.25 ns the block misses setup at the slow corner by 0.448 ns. 247
endpoints fail, with a TNS of -27.859 ns. Every failing endpoint is a
register's ``D`` pin, and no port path fails. Stages 5 and 8 pass, and
every other stage misses. The stage of a register follows its name, as in
``scripts/stage_slack.tcl``. The column "launched" gives the worst setup
slack, in ns, of the paths that the stage's worst register starts.

=====  =========  =======  =======  =========  ========  ======================================
stage  endpoints  failing  TNS, ns  worst, ns  launched  worst endpoint
=====  =========  =======  =======  =========  ========  ======================================
1      177        14       -1.541   -0.229     +4.893    ``u_tnco.s1_tacc[18]``
2      748        13       -1.756   -0.247     -0.084    ``u_cnco.s2_dphase[13]``
3      178        26       -2.997   -0.147     +0.036    ``u_farrow.s3_y_i[10]``
4      106        9        -0.997   -0.198     +3.147    ``u_derot.s4_i_cos[22]``
5      58         0        0        +0.186     -0.061    ``u_derot.s5_z_q[3]``
6      254        32       -3.562   -0.448     +1.981    ``u_cpd.s6_ec_valid``
7      227        59       -11.304  -0.405     +4.509    ``u_acq.s7_metric[14]``
8      1,100      0        0        +0.842     +4.926    ``u_ctx.g_channel[4].stored_c[48]``
other  1,893      94       -5.702   -0.196     +4.803    ``u_acq.g_channel[3].stored_data[22]``
=====  =========  =======  =======  =========  ========  ======================================

The failing registers fall into these groups (slow corner, 6.25 ns). The
last column is the worst setup slack of the paths that the group starts.

==================================  =====  =========  ============
registers                           count  worst, ns  launched, ns
==================================  =====  =========  ============
``u_cpd.s6_ec_valid``               1      -0.448     +1.981
``u_acq.s7_metric``                 13     -0.405     +4.243
``u_tloop.s7_timing``               16     -0.293     +4.331
``u_ted.s6_e``                      12     -0.275     -0.293
``u_cnco.s2_dphase``                10     -0.247     -0.135
``u_tnco.s1_tacc``                  8      -0.229     +4.854
``u_cloop.s7_carrier``              30     -0.214     +4.383
``u_derot.s4_*``                    9      -0.198     +1.830
``u_acq.g_channel[c].stored_data``  8      -0.196     +4.769
``u_acq.capture``                   86     -0.171     -0.196
``u_fd4.s6_z2_*``                   18     -0.153     -0.347
``u_farrow.s3_y_*``                 22     -0.147     -0.198
``u_sincos.s3_*``                   4      -0.135     +0.172
``u_cpd.s6_ec``                     1      -0.130     -0.075
``u_farrow.s1_*``, ``s2_p_*``       9      -0.119     +0.012
==================================  =====  =========  ============

The ten worst paths end in stages 6 and 7. The cells named are the slowest
on each path, with their delay at the slow corner.

=========  ======================  =========================  ====================================================================
slack, ns  start                   end                        slowest cells, ns
=========  ======================  =========================  ====================================================================
-0.448     ``u_derot.s5_z_q[11]``  ``u_cpd.s6_ec_valid``      ``_5300_`` inv_1 0.633, ``rebuffer596`` buf_4 0.480
-0.405     ``u_fd4.s6_z2_i[3]``    ``u_acq.s7_metric[14]``    ``u_acq._07069_`` nor2_1 0.291, ``u_acq._08334_`` a21o_2 0.274
-0.396     ``u_fd4.s6_z2_i[3]``    ``u_acq.s7_metric[12]``    ``u_acq._07069_`` nor2_1 0.291, ``u_acq._07884_`` a21o_2 0.240
-0.362     ``u_fd4.s6_z2_i[3]``    ``u_acq.s7_metric[13]``    ``u_acq._07069_`` nor2_1 0.291, ``u_acq._08334_`` a21o_2 0.274
-0.306     ``u_fd4.s6_z2_i[3]``    ``u_acq.s7_metric[9]``     ``u_acq._07069_`` nor2_1 0.291, ``u_acq._07884_`` a21o_2 0.240
-0.293     ``u_ted.s6_e[11]``      ``u_tloop.s7_timing[32]``  ``u_ted.s6_e[11]`` clock to Q 0.614, ``u_tloop._0888_`` and4_1 0.437
-0.282     ``u_ted.s6_e[1]``       ``u_tloop.s7_timing[19]``  ``u_tloop._0884_`` and4_2 0.427, ``u_tloop._1531_`` a21o_2 0.291
-0.280     ``u_ted.s6_e[1]``       ``u_tloop.s7_timing[31]``  ``u_tloop._0884_`` and4_2 0.427, ``u_tloop._1531_`` a21o_2 0.291
-0.278     ``u_ted.s6_e[1]``       ``u_tloop.s7_timing[30]``  ``u_tloop._0884_`` and4_2 0.427, ``u_tloop._1531_`` a21o_2 0.291
-0.275     ``u_ted.s6_e[1]``       ``u_tloop.s7_timing[23]``  ``u_tloop._0884_`` and4_2 0.427, ``u_tloop._1558_`` a21o_2 0.286
=========  ======================  =========================  ====================================================================

On every worst path the launch clock arrives 0.11 to 0.16 ns later (late
derate) than the capture clock (early derate), of which the clock
reconvergence pessimism gives back 0.037 to 0.101 ns.

SRAM read path
--------------

Each SRAM's ``A_DOUT`` goes through a buffer and two gates into its capture
register ``u_acq.capture[c]``. The access time from ``A_CLK`` to
``A_DOUT`` is 5.419 to 5.478 ns at the slow corner with the 5% late
derate, so 5.16 to 5.22 ns from the macro's Liberty at these loads. On the
worst path (``g_sram[3]``) the SRAM's clock arrives at 1.467 ns (late
derate) and the capture register's at 1.369 ns (early derate), and the
clock reconvergence pessimism gives back 0.073 ns.

============================  =========  ========  ==============  ================  ===============
macro                         setup, ns  hold, ns  ``A_DOUT``, ns  inputs setup, ns  inputs hold, ns
============================  =========  ========  ==============  ================  ===============
``g_sram[0].u_sram.u_macro``  -0.100     +1.792    5.419           +4.346            +0.202
``g_sram[1].u_sram.u_macro``  -0.139     +1.868    5.478           +4.329            +0.169
``g_sram[2].u_sram.u_macro``  -0.136     +1.843    5.435           +4.371            +0.175
``g_sram[3].u_sram.u_macro``  -0.171     +1.856    5.423           +4.261            +0.195
``g_sram[4].u_sram.u_macro``  -0.110     +1.804    5.444           +4.341            +0.168
``g_sram[5].u_sram.u_macro``  -0.049     +1.818    5.477           +4.367            +0.183
============================  =========  ========  ==============  ================  ===============

Setup and the access time are at the slow corner, hold at the fast corner.
The inputs are the address, data and enables, registered next to each
macro. 86 capture registers fail, the worst by 0.171 ns.

Hold
----

Hold does not change with the period. At the fast corner the worst hold
slack is +0.090 ns at both 7.04 ns and 6.25 ns, and the worst hold slack of
every stage is the same at both periods (from +0.120 ns in stage 2 to
+0.195 ns in stage 1). The worst hold path is a scan hop from
``u_acq.sram_read_enable[0]`` into ``SCD`` of
``u_acq.g_channel[0].stored_address[1]``, a register behind the sweep clock
gate.

Causes
------

Cell locations below are read from run 18's ``final.def``.

Stage 6. The derotator's output ``z`` crosses from ``u_derot`` to its
stage-6 readers in one stage. In run 18's layout the derotator's cells on
these paths lie at x = 430 to 810 um, west of the core's centre
(x = 922 um), and the cells of ``u_fd4``, ``u_cpd`` and ``u_ted`` at
x = 1,380 to 1,750 um. On the worst path the stretch from the output of
``s5_z_q[11]`` to the third buffer at the far end takes 1.392 ns. Its
first cell, an ``sg13g2_inv_1``, drives 0.133 pF. The corner test after it
(the squares of ``z`` from ``u_fd4``, their sum and the compare) takes
another 4.365 ns.

Stage 7. ``u_acq.s7_metric`` takes z^4, the dwell sum, its saturation
and the metric ``|Re| + |Im|`` in one stage. Its worst path has 40 cells in
a patch of about 180 by 160 um, so it is logic, not wire.
``u_tloop.s7_timing`` starts at ``u_ted.s6_e``, whose flip-flop drives
62 fF (0.614 ns from clock to ``Q``). The cells of ``u_ted`` lie at
x = 1,380 to 1,600 um and those of ``u_tloop`` at x = 990 to 1,110 um.

Stage 1. The RA read path runs from ``u_in.s0_select`` at x = 525 um east
to the read multiplexer at x = 848 um and back west to the timing NCO's
adder at x = 320 to 390 um, with weak drivers on the long nets
(``_5711_`` inv_1 0.359 ns, ``rebuffer6773`` buf_1 0.351 ns,
``u_tnco._0740_`` and3_2 0.483 ns).

Stages 2 and 3. ``u_cnco.s2_dphase`` takes the RB read, the product of
``mu`` (16 bits) and the frequency word (16 bits), and its rounding. Its
cells are spread from x = 325 to 745 um. The paths that it starts in stage 3 (the
derotation phase and the sine/cosine table) miss as well, so the two stages
miss in a chain. ``u_farrow.s3_y`` (Horner step 2, round, saturate) and the
derotator products in stage 4 that it feeds miss in a chain too.

Stage 4. Each bit of ``y`` drives the derotator's partial products through
``sg13g2_inv_1`` cells of 0.29 to 0.31 ns each, three on the worst path.

Acquisition engine. The shared adder's result drives the ``stored_data``
registers of all six channels, next to SRAMs spread over 1,290 um
(``u_acq._09622_`` 0.588 ns, ``rebuffer6887`` 0.620 ns). The capture
registers miss because of the access time (5.419 to 5.478 ns) and the
derated clock arrivals.

Fixes planned
-------------

The fixes are ranked by expected gain. The flow's constraints already
set 6.25 ns, so the layout's repair works at the grade's period. Useful skew
is taken only where the registers' launched paths can give up the time at
the slow corner and the hold slack at the fast corner covers the shift
there. The tree's delay at the fast corner is about 0.43 of that at the slow
corner (run 19: mean ``clk_dsp`` insertion 0.618 ns against 1.425 ns).

#. Clock tree, useful skew (161 endpoints; stage 7 and the engine alone
   carry -17.006 ns of the TNS).

   * The six SRAM clock pins are taken from the ``clk_dsp`` tree 0.25 ns
     ahead of the flip-flops' mean at the slow corner. This clears the 86
     capture registers (worst -0.171 ns). It costs the SRAM inputs 0.25 ns
     of their +4.261 ns of setup slack, raises their hold slack (+0.168 ns
     at the fast corner), and costs ``A_DOUT`` hold at the capture
     registers at most 0.11 ns of +1.792 ns.
   * The stage-7 registers ``u_acq.s7_metric``, ``u_tloop.s7_timing`` and
     ``u_cloop.s7_carrier`` (59 endpoints, worst -0.405 ns) get a later
     clock. The paths that they start have +4.243 ns or more. Their hold
     (stage 7 at least +0.149 ns at the fast corner) allows about 0.3 ns at
     the slow corner. A larger shift needs hold buffers on the inputs that
     come from registers whose clock does not move.
   * The six sweep-gated clocks of ``u_acq`` (``stored_address`` and
     ``stored_data``) are taken 0.25 ns later, after ``u_sweep_gate``.
     ``stored_data`` (-0.196 ns) starts only the SRAM inputs (+4.261 ns),
     and the SRAM inputs' hold rises. The block's worst hold path (+0.090 ns,
     the scan hop into ``stored_address[1]``) then needs a hold buffer.
   * ``u_tnco.s1_tacc`` (8 endpoints, -0.229 ns) gets a later clock. It
     starts paths with +4.854 ns, and stage 1 holds at least +0.195 ns at
     the fast corner.

   No skew is planned for ``u_ted.s6_e``, ``u_fd4.s6_z2_*``,
   ``u_cnco.s2_dphase``, ``u_farrow.s3_y_*`` and ``u_cpd.s6_ec``. Each of
   them starts paths that miss too (-0.347 to -0.075 ns).

#. Sizing and buffering. The repair at 6.25 ns resizes the weak drivers
   on long nets: ``_5300_`` and ``rebuffer596`` (1.113 ns together) on
   the stage-6 ``z`` wire, the stage-1 drivers above, the inverters on
   ``y`` in stage 4, ``u_ted.s6_e``'s flip-flop, the adder's result in
   ``u_acq`` and the buffer after each ``A_DOUT`` (0.223 ns on
   ``g_sram[3]``). It serves stages 1 and 4, where weak drivers stand on
   the worst paths. It does not close stage 6, whose corner test alone
   takes 4.365 ns after the wire.

#. Placement. The units get placement regions in the floorplan's
   data-flow order, with ``u_ctx`` at the centre. The readers of ``z`` in
   stages 6 and 7 (``u_ted``, ``u_fd4``, ``u_cpd``, ``u_tloop``,
   ``u_cloop`` and the stage-7 logic of ``u_acq``) share one region beside
   ``u_derot`` and ``u_ctx``, so that ``z`` reaches them over short wires
   and ``u_ted`` sits beside ``u_tloop``. The long crossing east then falls
   on paths with room: from the stage-7 registers to the SRAM interface
   (+4.243 ns or more) and from ``s5_z`` to ``u_out``. ``u_tnco`` and
   ``u_cnco`` each get one region beside the RA and RB read multiplexers.
   The regions leave channels for the tree and the repair buffers. This
   serves stages 1, 2, 6 and 7. The paths from the capture registers into
   the peak search in stage 7 then cross the band too. The report gives
   only the worst path that the capture registers start (-0.196 ns, into
   the adder), not these.

#. RTL, restructured within its stage. These are proposals. They move no
   logic across an edge and change no cycle, latency or value, so the
   model and the bench pass unchanged. The equivalence check against the
   frozen RTL must show it for each. Each is listed in RTL freeze and outline, with
   this section's report as the report that asks for it.

   * ``u_cpd`` corner test: compare z_i^2 + z_q^2 + 128 with 256 T in one
     adder tree, in place of rounding the sum first and comparing the
     result with T. The test is the same for every ``z`` and T (stage 6,
     -0.448 ns).
   * ``u_cnco`` stage 2: add the rounding constant of ``rsh(mu F, 16)``
     inside the product's partial-product tree, with Booth recoding of the
     frequency word (stages 2 and 3 in a chain, -0.247 and -0.135 ns).
   * ``u_farrow`` Horner step 2: add ``v0`` and the rounding constant
     inside the product's tree (stages 3 and 4 in a chain, -0.147 and
     -0.198 ns).

   They are made only if the next layout with fixes 1 to 3 still misses in
   these stages.

The expected gains are estimates from run 18's paths. The next layout at
6.25 ns measures them with the same script.

First layout at 6.25 ns
-----------------------

Run 22 is the first layout built with the grade's constraints: the folded
RTL synthesized with ``clk_dsp`` at 6.25 ns (``constraints/ctr_flow.sdc``)
and laid out by ``make finish THREADS=8`` in the frozen outline with the
floorplan, tree and spares of release 1.1 (runs/r22-grade160.rst). Fixes 1,
3 and 4 were not made. Fix 2 came from the flow alone: synthesis maps for
6.25 ns less its 0.8 ns of margin, and every repair works at 6.25 ns.

================================  ==========  =========  =========  ===========
figure, slow corner, 6.25 ns      synthesis   placed     global     flow's
                                  estimate               route      extraction
================================  ==========  =========  =========  ===========
setup WNS, ``func``               -1.358 ns   +0.157 ns  +0.104 ns  +0.046 ns
================================  ==========  =========  =========  ===========

On the first route, sign-off's slow corner read -0.113 ns at 6.25 ns on one
endpoint of 9,870: ``u_acq.s6_acq[46]`` to ``u_cloop.s7_carrier[5]``, where
an ``sg13g2_o21ai_1`` drives 60 fF with a 0.93 ns slew. The flow's nominal
extraction read +0.046 ns there. The ECO stage (``flow/eco.tcl``) took
setup slack of 0 as its bar, so it repaired nothing. It now repairs to a
setup margin of 0.2 ns (bcadf69): the flow's extraction then reads
+0.107 ns, and sign-off +0.066 ns at 6.25 ns and +0.856 ns at 7.04 ns.

Stage slack of run 22 at 6.25 ns (``make measure_g160``, slow corner,
flow's extraction): 0.188, 0.226, 0.179, 0.313, 0.770, 0.187, 0.181 and
1.471 ns in stages 1 to 8, and 0.107 ns at the SRAM capture registers. The
SRAM clock pins arrive 0.038 to 0.076 ns ahead of the flops' mean (slow
corner) without useful skew. Stage 6 met by sizing alone, so the three RTL
restructures stay proposals and are not made.

In release 1.2 the ECO stage started a repair when setup slack was under
0.2 ns at the slow corner or hold slack under 0.1 ns at the fast corner, the
hold margin of the earlier stages (until bcadf69 the hold trigger was
0.05 ns). The 0.2 ns margin was fitted to the first layout's worst path, and
run 22 keeps +0.066 ns at sign-off, 1% of the period. Release 1.3 replaces
it by a margin derived from a correlation (Flow timing against sign-off
timing, below).

Flow timing against sign-off timing
-----------------------------------

``make correlate`` (``scripts/correlate.tcl``,
``scripts/correlate_summary.py``) times a routed layout at the slow corner
in mode ``func`` at 6.25 ns (``constraints/ctr_func_g160.sdc``, sign-off's
own mode file) on the flow's extraction and on the slow-corner SPEF of a
sign-off run of the same layout. It tabulates the 1,000 setup endpoints with
the least sign-off slack, with the nets of each worst path. On run 22
against sign-off run 23g (runs/r22-correlation.rst):

* The timer is not a cause. laypnr on sign-off's SPEF gives sign-off's own
  slack within 0.003 ns at 989 register and memory endpoints; both apply
  the 5% derates of ``constraints/ctr_clocks.sdc``.
* The flow's nominal extraction read more slack than sign-off at 883 of the
  1,000 endpoints: median +0.060 ns, greatest +0.319 ns.
* Capacitance: sign-off's slow corner scales its extraction by 1.12. Net by
  net its capacitance is 1.048 times the flow's (median). Weak
  ``sg13g2_buf_1`` and ``sg13g2_inv_1`` cells that drive long Metal4 and
  Metal5 wires lose most: cell delays of the data path rise by up to
  0.250 ns.
* Resistance: sign-off takes each via's resistance from the technology LEF
  (20 ohm a cut on Via1 to Via4). Net delays of the worst paths are 2.8
  times the flow's in sum: 13.7 times on nets under 10 um, where vias
  dominate, and 2.3 times on nets of 500 um or more. They add up to
  0.112 ns to a path.
* Layer and fanout: the ratio is largest on Metal2 and Metal3 (via
  dominated), the increase largest on Metal4 and Metal5 (long nets).
  Fanout shows no trend of its own.

The flow now extracts as sign-off does (``flow/extraction.tcl``, used by the
ECO and finish stages): ``extract_parasitics -lef_res``, and the slow corner
read at 1.12 times the extracted capacitance. The fast corner reads the
extraction unscaled. No mode's constraints and no hand-off SDC change. On run
22 the flow's slack then lies between 0.104 ns below and 0.017 ns above
sign-off's (median 0.034 ns below, 70 endpoints above). The ECO stage's
setup margin is 0.02 ns, that greatest optimism rounded up: with it, the
flow's slack less the margin is at or below sign-off's at all 1,000
endpoints. The hold margin stays 0.1 ns.

On release 1.3's layout (run 27) against sign-off run 28g at 6.25 ns, the
flow's setup slack lies between 0.106 ns below and 0.035 ns above sign-off's
(median 0.030 ns below; runs/r27-correlation.rst). The 0.02 ns setup margin
holds at 965 of 1,000 endpoints. The 35 others keep at least 0.130 ns at
sign-off; the largest optimism is on ``u_acq.g_channel[c].stored_data[19]``
from ``u_acq.capture[0][9]``. The worst endpoint reads +0.025 ns in the flow
and +0.073 ns at sign-off. A margin of 0.04 ns would cover this layout; it
is not taken in release 1.3, since it changes the layout that was signed off.

The flow reads the fast corner unscaled, where sign-off scales capacitance
by 0.88. For hold at the fast corner in modes ``func`` and ``shift``
(``make correlate_hold``, runs/r27-correlation-hold.rst) the flow is
optimistic by 0.005 ns at the median, by at most 0.036 ns on register paths,
most of it capture clock latency, and by 0.105 ns on one port path
(``scan_in[6]`` to ``u_ctx.g_channel[2].stored_c[119]``, 0.138 ns at
sign-off), where the flow's extraction gives the 1,447 um net 2,553 ohm and
sign-off 939 ohm. The 0.1 ns hold margin holds at 999 of 1,000 endpoints in
each mode. The flow therefore does not extract exactly as sign-off does in
resistance.

The placement, clock and global-route stages time on estimated wires and
keep their 0.2 ns setup margin; they are not correlated, nor are the typical
corner and setup in mode ``shift``. ``make measure``
and the stage and skew scripts read the unscaled ``final.spef``.

DR-5's 0.6 ns of stage slack at the first synthesis is a rule of the
142 MHz freeze, met there. It is not asked at 160 MHz: the grade adds no
stage, and synthesis at 6.25 ns estimates -1.358 ns before the layout's
repair, which closes it.

Constraints of the grade
------------------------

``constraints/ctr_func_g160.sdc`` and ``constraints/ctr_shift_g160.sdc``
set ``grade_period`` to 6.25 ns and source the same mode files as the
142 MHz grade. ``clk_dsp`` takes it in mode ``func`` (20 ns in ``shift``),
and ``ctr_crossings.sdc`` bounds every crossing and ``rst_n`` by it in both
modes. The port budgets of ``in_*`` (2.8 ns), ``out_*`` (3.2 ns) and
``apb_*`` (9 ns) stay in ns. The scan ports' budgets are shares of their
chain's clock period in every mode, by design: in ``func`` at 160 MHz
``scan_in[0:7]`` gets 2.5 ns (2.816 ns at 142 MHz) and ``scan_out[0:7]``
2.813 ns (3.168 ns); the scan ports carry no data in ``func``. The layout
is built with ``constraints/ctr_flow.sdc`` at 6.25 ns.

Power
=====

Release 1.2's sign-off power on the workload of each grade is 45.7 mW at
142 MHz (run 23, ``workload``) and 51.2 mW at 160 MHz (run 23g,
``g160_workload``), typical corner (1.20 V, 25 C), activity from the bench's
run of the final netlist without cell delays. Release 1.3 lowers it by at
least 10% at each grade, to 41.1 mW and 46.0 mW, with the same function,
speed and outline. The breakdown by group and unit is in
runs/r23-power.rst (``make power_breakdown`` on runs 23 and 23g).

Breakdown of release 1.2
------------------------

=========================  ================  ================
group (report of the run)  142 MHz, run 23   160 MHz, run 23g
=========================  ================  ================
total                      45.75 mW          51.18 mW
sequential                 21.96 mW          24.50 mW
combinational              16.65 mW          18.72 mW
clock (tree buffers)       7.14 mW           7.96 mW
internal                   29.46 mW          32.89 mW
switching                  16.28 mW          18.27 mW
leakage                    0.009 mW          0.009 mW
SRAMs (macro)              0.001 mW          0.001 mW
=========================  ================  ================

An ``sg13g2_sdfrbpq_1`` whose data does not change takes about 43 fJ a clock
cycle at the typical corner: 6.1 uW on a free ``clk_dsp`` at 142 MHz,
6.9 uW at 160 MHz and 2.15 uW on ``pclk`` (50 MHz). Registers on a clock
gate whose enable is low take nothing for their clock.

Causes and fixes
----------------

Each cause below is from the breakdown of runs 23 and 23g and the activity
of their workloads. The saving expected is at the typical corner on the
unchanged workloads.

1. Free-running clocks into idle registers. 1,578 flip-flops take a rising
   edge every cycle while their data change on fewer than one edge in 1,000
   in the workload (Q transitions per rising clock edge, run 23):

   ====================================================  =====  =======  =======
   registers                                             flops  142 MHz  160 MHz
   ====================================================  =====  =======  =======
   ``u_apb.u_regs`` configuration registers (``pclk``)   387    0.83 mW  0.83 mW
   ``u_apb.u_config`` holding register (``pclk``)        390    0.84 mW  0.84 mW
   ``u_apb.u_config.cfg_*`` active configuration         381    2.35 mW  2.65 mW
   ``u_apb.u_status`` holding register (``clk_dsp``)     90     0.52 mW  0.59 mW
   ``u_apb.u_status`` status copy (``pclk``)             90     0.19 mW  0.19 mW
   ``u_acq`` captured SRAM words, six channels           192    1.18 mW  1.32 mW
   ``u_acq`` peak indices, six channels                  48     0.28 mW  0.32 mW
   total                                                 1,578  6.20 mW  6.75 mW
   ====================================================  =====  =======  =======

   Fix: 17 clock gates behind ``ctr_clock_gate``, each on the load enable
   the registers already have: a write (``u_regs.u_write_gate``), a
   transfer command (``u_config.u_take_gate``), an APPLY transfer
   (``u_config.u_apply_gate``), a status snapshot and copy
   (``u_status.u_snapshot_gate``, ``u_status.u_copy_gate``), a read of
   channel c's SRAM word (``u_acq.g_channel[c].u_capture_gate``) and a peak
   load or restart of channel c (``u_acq.g_channel[c].u_peak_gate``). Each
   enable also holds the gate open while the domain's reset is asserted, as
   the free clock ran then. Expected saving: 5.9 mW at 142 MHz and 6.4 mW at
   160 MHz, the registers' figure less the 17 gates' own (about 2 uW each).

2. The clock trees. The trees' buffers take 7.05 mW at 142 MHz (run 23):
   697 buffers on ``clk_dsp`` 6.28 mW, 158 on ``pclk`` 0.77 mW. Most of it
   drives the registers' clock pins at the leaves. With fix 1, 711 of the
   3,904 ``clk_dsp`` flip-flops and 867 of the 931 ``pclk`` flip-flops (run
   22, spares included) hang behind a closed gate, and their leaf buffers
   stop. Expected saving: 0.9 mW on
   ``clk_dsp`` (1.0 mW at 160 MHz) and 0.6 mW on ``pclk``. The tree's
   settings (buffer cells ``sg13g2_buf_4`` to ``sg13g2_buf_16``, clusters
   of 8, the cells' fanout limit) stay: the mean insertion of 1.41 ns at the
   slow corner is set by the 1.8 mm core and the fanout limit of 8, and a
   shallower tree with larger buffers would raise the leaves' load, not
   lower it. Gates are placed by the placer beside their sinks, like any
   cell.

3. Data-pin activity of the context register file. ``u_ctx`` takes
   4.90 mW in its 1,788 flip-flops, although each channel's registers are
   gated and clocked one cycle in six: the write buses WA, WB and WC fan out
   to the data pins of all six channels and change every cycle. No fix:
   isolating the buses for each channel takes an AND gate on each of about
   1,900 data pins, whose inputs switch as the data pins did.

4. Operand isolation of the 12x16 Horner multiplies (``u_farrow``, 5.3 mW),
   of the derotator (``u_derot``, 2.8 mW) and of the fourth-power detector
   (``u_fd4``, 0.66 mW). The Horner products and the derotator's result are
   used on every valid sample, so isolation saves nothing. The fourth-power
   detector's result is used only while a channel sweeps or pulls in a
   pilot, and isolation could save up to 0.5 mW in ``workload``. Not
   planned: its stage-6 to stage-7 path is the latest at synthesis
   (``u_fd4.s6_z2_*`` to ``u_acq.s7_metric``), and the saving is not needed
   for the target.

5. SRAM enables. The six SRAMs take 0.001 mW: their enables rise only on
   the sweep's read, write and read-add-write accesses already. No fix.

6. Repair cells. The cells that the flow adds to meet 6.25 ns
   (``rebuffer*``, ``remap*``, ``fanout*``; 8,820 cells) take 5.2 mW at
   142 MHz. Resizing on paths with slack at 6.25 ns can lower this, at a
   cost in the 160 MHz grade's margin. Not planned for the first layout; it
   is the second attempt if the target is missed.

7. Hold buffers. The 925 hold buffers take 0.09 mW. No fix.

8. Other idle registers on free clocks, judged with no fix: the 42 spare
   flip-flops (0.2 mW), which stay on the free trees so that an ECO can use
   them on either clock; ``u_acq.s7_metric`` (0.105 mW) and the SRAM enable
   registers (0.11 mW), which are pipeline registers of the sweep;
   ``u_in.err_count`` (0.098 mW); and ``u_apb.u_regs.apb_prdata``
   (0.069 mW). Together about 0.6 mW at 142 MHz.

=========================================  ==========  ==========
expected saving                            142 MHz     160 MHz
=========================================  ==========  ==========
fix 1, clock gates on idle registers       5.9 mW      6.4 mW
fix 2, gated leaves of the trees           1.5 mW      1.6 mW
total                                      7.4 mW      8.0 mW
expected power                             38.4 mW     43.2 mW
target                                     41.1 mW     46.0 mW
=========================================  ==========  ==========

Result
------

Release 1.3's layout (run 27) gives 37.98 mW at 142 MHz (sign-off run 28,
``workload``) and 42.72 mW at 160 MHz (run 28g, ``g160_workload``), typical
corner: 17.0% and 16.5% below release 1.2. By cause (runs/r28-power.rst):
the registers of fix 1 fell from 6.20 to 0.25 mW at 142 MHz (the status
holding register and copy keep 0.06 mW each, since their gates open once
per handshake); the trees' buffers fell from 7.05 to 5.56 mW (1.49 mW, fix
2); the 17 new gates take 0.035 mW. ``u_apb`` fell from 4.88 to 0.28 mW and
``u_acq`` from 4.19 to 2.85 mW. The other units are within 0.07 mW of
release 1.2's. The repair cells fell from 5.85 to 5.31 mW, and the hold
buffers from 0.09 to 0.05 mW.

The RTL change is the power report's: it changes no cycle, latency, bit or
port. Every new gate stands behind ``ctr_clock_gate`` with ``scan_en`` on its
test enable, so the chains shift through it. The model and the locked bench
must pass unchanged, and the final netlist must be proved equal to the RTL.

Compact derivative
==================

Release 1.4 adds ``ctr_compact``: the same RTL, constraints, function, speed
grades, edges and pin order as the block, in a 2:1 outline of at most
1,450,000 um2. Release 1.3's layout (run 27) stays the block's layout in the
specification's outline. The flow builds either layout from one set of
scripts. ``flow/variants/ctr.tcl`` holds the outline and settings of run 27,
and ``flow/variants/compact.tcl`` those of the derivative; ``make finish
VARIANT=compact`` builds the derivative in ``build/ctr_compact``. A variant
sets the die and core, the target density of global placement, the pitch
and offset of the TopMetal1 stripes, the ECO stage's setup margin and the
fast corner's capacitance scale. Every other script is shared. This section
was written before the derivative's first full layout. Candidate A (run 34)
had run to global route, and its floorplan, wire and congestion are quoted
below; the other expectations come from run 27. The section was committed
(704a5a0) while run 37 ran to global route, before any routed layout of the
derivative.

Outline and core
----------------

The largest 2:1 die on the row and site grid within 1,450,000 um2 is 225
rows high. At 226 rows (854.28 um) the die would be 1708.32 um wide and
1,459,383 um2. At 225 rows the die is 850.50 um high and 3,544 sites
(1701.12 um) wide, 1,446,802.6 um2, a ratio of 2.0001. The core keeps the
margins of variant ``ctr``: 36 sites on the west and east edges and three
rows on the south and north edges.

=====  =====================  ==================  ==================
       width x height, um     area, um2           against run 27
=====  =====================  ==================  ==================
die    1701.12 x 850.50       1,446,802.6         -14.96%
core   1666.56 x 827.82       1,379,611.7         -15.28%
=====  =====================  ==================  ==================

The core is 3,472 sites by 219 rows. The starting utilization of the
synthesized netlist with scan flip-flops (614,795 um2 of cells, 296,931 um2
of SRAMs) is 66.09% (``make floorplan VARIANT=compact``), against 55.99% in
run 27.

SRAMs
-----

The SRAMs stand as in variant ``ctr``: two rows of three, flush with the
east core edge, the north row in R0 with its pins facing south, the south
row in MX with its pins facing north, 20.16 um apart, columns aligned.
``flow/floorplan.tcl`` places them by the same rule, from the variant's core.
The reasons hold in the smaller outline:

* Samples flow west to east. In run 27 the units of the data path lie in
  that order: ``u_farrow`` (x 170 um, centroid of its cells), ``u_cnco``
  (384 um), ``u_tnco`` (426 um), ``u_derot`` (484 um), ``u_in`` (620 um),
  then the register file ``u_ctx`` (991 um) and the loop units ``u_cloop``
  (1,028 um) and ``u_tloop`` (1,029 um) in the band between the SRAM rows,
  and ``u_ted`` (1,531 um), ``u_fd4`` (1,705 um) and ``u_out`` (1,754 um)
  by the east pins.
* Only ``u_acq`` reads and writes the SRAMs. In run 27 it lies between the
  rows (1,439, 346 um), by the pins of the south row. Its SRAM read path
  (``A_DOUT`` to ``u_acq.capture``) is the block's worst setup path at
  6.25 ns. Rows flush with the core's north and south edges leave the band
  between them to ``u_acq`` and the loops, with every SRAM pin facing it.
* The west part of the core, at its full height, holds the west units and
  no SRAM, so the samples' path from the west pins crosses no macro.

The band between the rows is 590.26 um high (run 27: 662.08 um), and the
region west of the rows 376.32 um wide (run 27: 519.84 um). The SRAMs'
lower-left corners are (393.60, 720.38), (830.40, 720.38) and
(1267.20, 720.38) um for channels 0 to 2, and (393.60, 11.34),
(830.40, 11.34) and (1267.20, 11.34) um for channels 3 to 5. The keep-out
of 10.08 um around each SRAM stays.

Pin plan
--------

The pins keep the edges, layers and order of section Floorplan, Pin plan.
``flow/pins.tcl`` places them from the variant's outline. The west and east
columns stay 1.68 um apart, centred on the die height (425.25 um); the west
column runs from 402.78 to 448.14 um. The south row keeps its order and
its rule, from 20 um inside the west core edge to 20 um west of the south
SRAM row. It now has 336.32 um for 104 pins, so the rule gives a pitch of
2.88 um (run 27: 3.84 um, the cap), from x 76.80 to 373.44 um, Metal2 and
Metal4 alternating (5.76 um a layer). The integration notes give each pin's
coordinates.

Power grid
----------

The grid keeps its layers: Metal1 rails joined to TopMetal1 by via stacks,
Metal5 stripes over the SRAMs, TopMetal1 stripe pairs 4.0 um wide and
4.0 um apart that are the supply pins, and TopMetal2 left to the chip. The
pitch of the pairs doubles to 151.2 um, with 11 pairs 73.28 um from the west
and east core edges (``stripe_pitch``, ``stripe_offset``).

The reason is the drop analysis of release 1.3 (runs/r28-ir.rst,
``scripts/ir_drop.py`` on sign-off runs 23, 23g, 28 and 28g). The worst
drop lies at a ``clk_dsp`` tree buffer (sg13g2_buf_16) of the free tree,
near the middle of a rail between two stripes: 0.701 mV (VDD) and 0.746 mV
(VSS) at 142 MHz. About 70% of it is the via stack and the stripe, and the
rest the Metal1 rail. It follows the current within half a pitch of one
stack (46 to 51 uA), not the block's total, which is why release 1.3's 17%
lower power left it unchanged. Scaling each part of that split to a pitch of
151.2 um and 18% more current per area (the stack and stripe parts
linearly, the rail part with the square of the half-span) gives 2.1 to
2.6 mV, 0.18% to 0.22% of 1.20 V, against the limit of 3%. Each via stack
closes Metal2 to Metal4 along its stripe, 4 um wide at every rail. Half as
many stacks return about 5% of the vertical routing capacity in a core
whose rows hold 18% more cells. The chip's TopMetal2 straps are taken to
cross the stripes at 1/6, 1/2 and 5/6 of the die height (141.75, 425.25 and
708.75 um), 33 feed points a net in ``signoff/ctr_compact_power.toml``
(``make power_sources VARIANT=compact``).

Spare cells and scan chains
---------------------------

``flow/spares.tcl`` and ``flow/scan_stitch.tcl`` run unchanged. The spare
groups follow the placed logic: 1.5% of its cell area, by the register
bank, by the port registers of each edge with ports, and on the density
grid over the core; don't-touch and off the chains, as in section
Floorplan, Spare cells. Nine chains are stitched by place, eight on
``clk_dsp`` and one on ``pclk``.

Placement, clock trees and the ECO stage
----------------------------------------

* The target density of global placement is 0.70. At placement the logic
  fills 61.6% of the rows outside the SRAMs' keep-out, against 49.8% in run
  27 at 0.60; the target keeps run 27's headroom of about ten points.
* The clock trees keep run 27's settings (buffers sg13g2_buf_4, 8 and 16,
  clusters of 8 for the cells' fanout limit, 0.08 ns skew target, buffer
  spacing chosen by the builder). Those settings are set by the library and
  the sinks, not by the outline. The trees span 15% less area, so the
  insertion delay is expected at or below run 27's (``clk_dsp`` mean
  arrival 1.458 ns at the slow corner, sign-off run 28), with skew of the
  same order.
* The ECO stage's setup margin is 0.04 ns: the flow's greatest optimism
  against sign-off over run 27's worst 1,000 setup endpoints at 6.25 ns
  (0.035 ns, runs/r27-correlation.rst) rounded up. The fast corner reads
  the extraction's capacitance at 0.88, as sign-off's fast corner does; on
  run 27 the unscaled extraction read hold slack up to 0.105 ns above
  sign-off's at that corner (runs/r27-correlation-hold.rst). Variant
  ``ctr`` keeps run 27's settings (0.02 ns, unscaled), so that its layout
  stays as built.

Expected figures
----------------

=================================  ================  ==============================
figure                             run 27            derivative, expected
=================================  ================  ==============================
starting utilization               55.99%            66.09%
routed utilization                 59.81%            70.6% (same cells and repair)
signal wire                        2,103,021 um      about 1,950,000 um (-7%)
global-route overflow              none              none
setup, 6.25 ns, slow               +0.073 ns         at least +0.04 ns
power, 142 MHz, ``workload``       37.98 mW          37.0 to 37.98 mW
power, 160 MHz, ``g160_workload``  42.72 mW          41.6 to 42.72 mW
IR drop, worst rail                0.070% (160 MHz)  0.18% to 0.22%
=================================  ================  ==============================

Reasons:

* Wire: candidate A's half-perimeter wirelength after global routing is
  1,791,473 um against run 27's 1,929,458 um (-7.2%). Nets within a unit
  keep their length; nets between units and to the SRAMs and pins shorten
  with the outline's linear size (0.922).
* Congestion: rows 18% fuller, but half the stacks under the stripes and
  shorter nets between units. Candidate A's global route left 2 gcell edges
  over their adjusted capacity, each with free tracks (run 27's: 11).
* Power: switching power was 15.06 mW of 37.98 mW in run 28, on 284.7 pF
  of wire at the typical corner. If all of it were wire, 7% less wire would
  save 1.05 mW at 142 MHz and 1.18 mW at 160 MHz; the cells' pin
  capacitance does not shrink, so the saving is less. Internal power stays,
  with the same cells. The power of the derivative is expected at most
  release 1.3's at each grade, and at least 1.05 and 1.18 mW below it only
  if the repair cells also fell.
* Timing: the worst paths of run 27 at 6.25 ns are the SRAM read paths
  into ``u_acq.capture``, set by the SRAM's access time and the wire from
  its pins to the capture registers. That wire does not lengthen in the
  smaller band.

Candidates and choice
---------------------

Three candidates were judged at placement and global route. Each was then
taken on to a routed layout, since the flow gives no power estimate before
routing and the sign-off's power check found no routed net in a
global-route DEF (run 35). Setup is at 6.25 ns, slow corner, on the flow's
estimates at placement and global route and on ``flow/extraction.tcl``
after routing; hold at the fast corner. Power is ``signoff run --only
power`` on the routed layout (142 MHz, ``workload``, typical corner).

=================================  ===============  ===============  ===============
figure                             A (run 34)       compact (37)     B (run 36)
=================================  ===============  ===============  ===============
die, um                            1701.12 x        1701.12 x        1663.20 x
                                   850.50           850.50           831.60
die area, um2                      1,446,802.6      1,446,802.6      1,383,117.1
stripe pairs, first from core      11, 20.00 um     11, 73.28 um     11, 54.32 um
utilization, placement             68.30%           68.30%           71.47%
utilization, routed                70.33%           70.64%           73.61%
placed setup                       +0.157 ns        +0.152 ns        +0.156 ns
global-route setup                 +0.118 ns        -0.100 ns        +0.123 ns
gcell edges over adjusted cap.     2 (free)         0                0
half-perimeter wire, global route  1,791,473 um     1,786,960 um     1,735,420 um
hold buffers, global route         425              420              434
setup before ECO, extracted        -0.010 ns        -0.168 ns        -0.108 ns
setup after ECO, extracted         +0.045 ns        +0.057 ns        +0.002 ns
hold after ECO, extracted          +0.119 ns        +0.133 ns        +0.123 ns
hold buffers, routed               918              1,123            1,133
power, 142 MHz                     37.377 mW (39a)  37.619 mW (38)   37.341 mW (39b)
=================================  ===============  ===============  ===============

Run 34 is ``make global_route VARIANT=compact THREADS=8`` at 9bd1098, whose
stripes start 20 um from the west core edge as in variant ``ctr``; its
routed layout was built from the same commit at 4 threads, with the same
figures to global route. Run 36 is ``make finish VARIANT=compact_b
THREADS=3`` at 704a5a0. Run 37 is the derivative's layout, ``make finish
VARIANT=compact`` at 704a5a0: built at 8 threads to GDS, then rebuilt in
place at 4 threads by ``make power_sources VARIANT=compact``, whose default
thread count changed the stages' stamps; the signed-off DEF, netlist and
SPEF are the 4-thread build's, equal byte for byte to a later 2-thread
rebuild, and the GDS is the 8-thread build's, equal to a fresh stream of the
DEF but for its dates (runs/r37-release.rst). Runs 39a and 39b are the
power checks of the routed candidates A and B.

Reading the three:

* Congestion is no limit at either outline. Candidate A's global route left
  2 gcell edges one track over the adjusted capacity, each with free tracks,
  in ``u_ctx``, ``u_acq`` and ``u_cloop`` in the band; run 27 left 11. With
  the stripes moved (run 37) and in the smaller outline (run 36), none.
  The placed pictures (``runs/r34-placed.png``, ``runs/r36-placed.png``,
  ``runs/r37-placed.png``) show cells over every row at each candidate, with
  small unfilled patches and no empty region.
* Timing is set by a few long paths, not by the outline. At run 37's global
  route the worst path is ``u_fd4.s6_z2_q`` to ``u_acq.s7_metric``, 38
  cells of the fourth-power detector's metric, with its capture clock
  0.132 ns earlier than its launch clock; the ECO stage repaired it from
  -0.168 ns to +0.057 ns on extracted wires. In candidate B the ECO stage
  stopped at +0.002 ns, below its margin of 0.04 ns: the smaller outline
  leaves the repair less room (73.61% routed utilization).
* Power differs by 0.28 mW at most between the three (0.7%). Run 37 is the
  highest: its ECO stage repaired from -0.168 ns and its layout holds 1,123
  hold buffers (A: 918). Candidate B's 3% less wire than A saved 0.04 mW.

Choice: variant ``compact``, 1701.12 x 850.50 um, with the stripes of the
section Power grid. It is the largest outline within 1,450,000 um2, and the
only candidate whose ECO stage met its margin with the grid chosen from the
drop analysis. Candidate A, on the same outline, met the margin too, with
0.24 mW less power, but its stripes leave the east 126.56 um of the core
without a stripe, more than half the pitch that the drop analysis assumed.
Run 44, after the choice, measured candidate A's drop with its own feed
points: 2.684 mV (0.224%, ``VDD``, 142 MHz) at the east core edge beyond
its last stripe, against run 38's 2.420 mV (0.202%).
Candidate B is 4.4% smaller but its ECO stage missed the margin of
0.04 ns at 6.25 ns (+0.002 ns on the flow's extraction). B was not signed
off; choosing it would need SIGNOFF PASS at both grades with the margins of
the others, which no run has shown.

Result
------

Run 37 is the derivative's layout. Sign-off runs 38 (``signoff/ctr_compact.toml``,
142 MHz) and 38g (``signoff/ctr_compact_g160.toml``, 160 MHz) gave SIGNOFF PASS,
30 checks passed each. Against the expected figures and run 27:

=================================  ================  ==============  ================
figure                             run 27 (28, 28g)  expected        run 37 (38, 38g)
=================================  ================  ==============  ================
routed utilization                 59.81%            70.6%           70.64%
signal wire                        2,103,021 um      1,950,000 um    1,955,444 um
wire capacitance, typical          284.7 pF          --              272.7 pF
global-route overflow              none              none            none
setup, 6.25 ns, slow               +0.073 ns         +0.04 ns        +0.120 ns
setup, 7.04 ns, slow               +0.863 ns         --              +0.910 ns
hold, fast                         +0.118 ns         --              +0.126 ns
power, 142 MHz                     37.98 mW          37.0 to 37.98   37.62 mW
power, 160 MHz                     42.72 mW          41.6 to 42.72   42.31 mW
IR drop, worst rail, 160 MHz       0.070%            0.18 to 0.22%   0.227%
``clk_dsp`` mean arrival, slow     1.458 ns          at most run 27  1.370 ns
clock skew (sign-off's figure)     0.101 ns          same order      0.152 ns
=================================  ================  ==============  ================

The wire fell by 7.0%, as expected, but its capacitance by 4.2% only, and
switching power by 0.13 mW (142 MHz). Most of the 0.36 mW saved at 142 MHz
is in the clock trees' buffers (5.56 to 4.99 mW, runs/r38-power.rst); the
repair cells rose by 0.31 mW. The worst drop at 160 MHz is 0.227% (2.73 mV,
VDD), 0.37 mV above the estimate for VDD at 160 MHz (2.36 mV) and 0.007
points above the estimate's high end, which was VSS's (runs/r38-ir.rst). The
estimate took the worst pin mid-span; the derivative's worst pins lie at
rail ends fed from one side. The clock skew
rose from 0.101 to 0.152 ns at the same tree settings. Sign-off's figure is
the spread of the ``clk_dsp`` register latencies at the slow corner. In the
derivative its earliest and latest registers lie in different top branches
of the tree; the extracted wires made the west branch faster and the branch
behind ``u_ctx.g_channel[1].u_gate_c`` slower than the tree builder's
estimate (run 46, runs/clock-skew.rst).

Memory derivative
=================

Release 1.5 adds ``ctr_pair``: the block's function, bit for bit at the
ports, with its constraints, speed grades, edges and pin order, on three
``RM_IHPSG13_1P_256x64_c2_bm_bist`` (784.48 x 118.78 um, 93,180.5 um2) in
place of six ``RM_IHPSG13_1P_256x32_c2_bm_bist``. Each 256x64 macro holds the
sweep metrics of two channels, one channel in each 32-bit half. A chip whose
memory list carries the 256x64 macro then lists three macros for this block
in place of six. The block ties the macros' built-in self-test inputs off,
as the block does; neither layout brings them out (section Inputs, bit mask
and read capture).

The derivative departs from the statement of work and the architecture in
one point: one SRAM per channel (statement of work, channel count; the
architecture's sections Memories, Floorplan and Size). Block ``ctr`` and
``ctr_compact`` keep one 256x32 a channel and remain the layouts that meet
those documents as written. Every other requirement holds for the
derivative unchanged. The derivative's own file list selects the memory
organization; the engine of section SRAM engine and the rest of the RTL are
shared. ``rtl/ctr_top.sv`` and ``design.json`` change for the selection
(section Memory organization and file list); the block's netlist does not.
This part of the section was written before the derivative's RTL.

Memory organization and file list
---------------------------------

The package ``ctr_memory_pkg`` holds one constant, ``SRAM_PAIR``. The block's
file list (``design.json``) takes ``rtl/ctr_memory_six.sv``, with
``SRAM_PAIR`` 0. The derivative's file list (``designs/ctr_pair.json``)
takes ``rtl/ctr_memory_pair.sv``, with ``SRAM_PAIR`` 1, and the two modules
of the derivative:

* ``ctr_sram_pairs``: the channel-to-macro map. It takes the engine's
  per-channel SRAM interface (``sram_memory_enable``, ``sram_write_enable``,
  ``sram_read_enable``, ``sram_address``, ``sram_write_data``,
  ``sram_read_data``) unchanged and instantiates one ``ctr_sram_pair`` per
  macro.
* ``ctr_sram_pair``: the wrapper of one 256x64 macro, with its ties, the
  merge of its two channels' inputs and the split of ``A_DOUT``.

In ``ctr_top`` the loop ``g_sram`` of ``ctr_sram`` runs ``NUM_CH`` times
when ``SRAM_PAIR`` is 0 and not at all when it is 1; the block ``g_pair``
holds ``ctr_sram_pairs`` when ``SRAM_PAIR`` is 1. With ``SRAM_PAIR`` 0 the
instance names stay, and the synthesized netlist of the block is expected to
stay byte for byte. The rebuild of both released layouts from the changed
files, compared with release 1.4's (f7c6ff0), is the test. No port, register, cycle or latency of the engine
(``u_acq``) changes.

Word layout and channel map
---------------------------

Macro ``m`` holds a low channel in bits 31:0 and a high channel in bits
63:32, at the same address: the word of sweep step ``k`` of both channels
lies at address ``k``.

==========  ===================  ===================  ===================
``NUM_CH``  macro 0 (low, high)  macro 1 (low, high)  macro 2 (low, high)
==========  ===================  ===================  ===================
6           0, 1                 2, 3                 4, 5
5           0, 1                 2, 3                 4, none
4           0, 2                 1, 3                 none
==========  ===================  ===================  ===================

At 6 and 5 the pairs are adjacent channels, ``(2m, 2m + 1)``. At 4 the pairs
are ``(m, m + 2)``; the reason is in Slot schedule below. At 5, macro 2's
high half is unused: its bit mask stays 0 and its ``A_DOUT[63:32]`` is
unread. ``ctr_sram_pairs`` instantiates ``(NUM_CH + 1) / 2`` macros.

Inputs, bit mask and read capture
---------------------------------

The engine's per-channel input registers stay as they are and still stand
before the macro pins; ``ctr_sram_pair`` merges the two channels' registers
with gates only:

* ``A_MEN``, ``A_WEN``, ``A_REN``: the OR of the two channels' enables.
* ``A_ADDR``: the high channel's address when its memory enable is 1, else
  the low channel's. The two enables are never 1 together (Slot schedule).
* ``A_DIN``: the high channel's write data in bits 63:32, the low channel's
  in 31:0, always; the bit mask decides what is written.
* ``A_BM``: bits 31:0 equal the low channel's write enable, bits 63:32 the
  high channel's. A write (a ``CLEAR`` write of 0 or a ``SWEEP`` write-back)
  changes only its channel's half. A read ignores the mask.
* ``A_DOUT[31:0]`` goes to the low channel's read data and
  ``A_DOUT[63:32]`` to the high channel's, as wires. The engine's capture
  register of a channel (``u_acq.capture[c]``) loads at edge 10 only after a
  read of its own channel, as now; the other half of the word is never
  loaded. A write leaves ``A_DOUT`` as it is (the macro has no write-through
  unless ``A_WEN`` and ``A_REN`` are both 1, which the engine never drives).
* Ties, as in ``ctr_sram``: ``A_DLY`` 1 (the macro's datasheet). Up to
  release 1.6 ``A_BIST_EN`` and the other BIST inputs were tied to 0 and a
  chip's memory test reached the arrays only through the function. From
  release 1.7 the memory test drives them through ``ctr_mbist_port`` with
  ``WIDTH`` 64 (section Memory test). The macro has no repair function.
* The capture edge. A channel's capture register loads ``A_DOUT`` at edge
  10, the edge at which the partner's operation of the next slot can start
  (its read at ``NUM_CH`` 6 and 5, its write-back at 4, Slot schedule). The
  macro changes ``A_DOUT`` only after its clock-to-output delay from that
  edge, at least 1.85 ns at the fast corner (Liberty of the 256x64), so the
  capture takes the word of its own read. Static timing checks this as the
  hold of ``A_DOUT`` into ``u_acq.capture``; in the zero-delay bench the
  macro model's nonblocking update gives the same order. The runs
  ``workload``, ``qam_fast`` and ``qam256_offset`` sweep both channels of a
  pair and reach this edge.

Slot schedule
-------------

From section SRAM engine, a sample accepted at edge 0 that starts an
operation gives its macro at most two operations: one at edge 9 (the
``CLEAR`` write, the ``PEAK`` read, or the ``SWEEP`` read) and, for a
``SWEEP`` read-add-write, the write at edge 12. ``START``, ``TRACK`` and
``VSB`` start none, and a stale sample (a restart, or an ``APPLY`` that
restarts the channel, while the sample is in the pipeline) starts none.
Section Input stage and alignment fixes when samples are accepted: while
aligned, the slot counter advances every cycle, so channel ``c``'s samples
are accepted only at cycles ``a + c`` modulo ``NUM_CH``, where ``a`` is the
cycle of an accepted tag 0.

Two channels ``c`` and ``d`` that share a macro give it operations at
cycles ``a + c + {9, 12}`` and ``a + d + {9, 12}`` modulo ``NUM_CH``. They
meet only if ``d - c`` is 3 or -3 modulo ``NUM_CH``, or 0. Against each
channel pairing:

==========  ======  ==========================  ==========================  =========
``NUM_CH``  pair    low channel's cycles        high channel's cycles       overlap
==========  ======  ==========================  ==========================  =========
6           0, 1    3, 0                        4, 1                        none
6           2, 3    5, 2                        0, 3                        none
6           4, 5    1, 4                        2, 5                        none
5           0, 1    4, 2                        0, 3                        none
5           2, 3    1, 4                        2, 0                        none
4           0, 2    1, 0                        3, 2                        none
4           1, 3    2, 1                        0, 3                        none
4           0, 1    1, 0                        2, 1                        cycle 1
==========  ======  ==========================  ==========================  =========

Cycles are ``(a + c + 9)`` and ``(a + c + 12)`` modulo ``NUM_CH`` with
``a = 0``. The last row is the pairing that the derivative does not use: at
4, adjacent channels would put channel 1's write-back on channel 0's next
read (``d - c = 1`` is -3 modulo 4), which is why the map of 4 pairs
``(m, m + 2)``. The table holds for every state pairing, since every state
uses a subset of the two cycles:

===================  ==================================  ==================================
low, high            low channel                         high channel
===================  ==================================  ==================================
``CLEAR``            write at 9                          as low
``SWEEP``            read at 9, write at 12 (dwell end)  as low
``PEAK``             read at 9                           as low
``START``            none                                none
``TRACK``, ``VSB``   none                                none
restart, ``APPLY``   none while stale; the restarted     as low
                     channel's ``START`` and ``CLEAR``
                     keep its slot
===================  ==================================  ==================================

One channel's own operations never meet either: its next sample comes
``NUM_CH`` (4 or more) cycles later, so its next operation at 9 comes at 13
or later, after its write at 12. This is as in the block.

The alignment can change. After a tag mismatch at cycle ``m`` the input
stage blanks ``NUM_CH - 1`` cycles and accepts the next tag 0 at
``m + NUM_CH`` or later; the last sample of the old alignment was accepted
at ``m - 1`` or earlier. A sample of the old alignment and one of the new
are therefore ``NUM_CH + 1`` (5 or more) cycles apart, never 3, and the
macro sees no two operations across a realignment either. Reset clears the
engine's pipeline and accepts nothing before the first tag 0.

The property, that no macro has both channels' memory enables at 1 in one
cycle, is checked twice:

* an immediate assertion in ``ctr_sram_pair``, ``memory_enable !==
  2'b11``, evaluated at every clock edge while the synchronized reset is
  released, in every bench run of the derivative (``signoff/ctr_pair.toml``,
  check ``bench``); it has no action block, and it passes an unknown pair of
  enables, which the four-state reset check (``make xcheck``) holds until
  reset acts;
* a proof by a property checker (SymbiYosys with the IC3 engine ``abc
  pdr``) over the real ``ctr_in``, ``ctr_acq`` and ``ctr_sram_pairs`` at
  ``NUM_CH`` 4, 5 and 6. Every other input is free, which includes any
  acquisition state in any sample (the context read) and any restart. The
  harness starts in reset and then holds ``rst_n`` free. The clock-gate
  cell is cut out: no register on a gated clock is in the cone of the
  enables. The macro is a black box; the property is on its inputs. The
  proof also shows that a macro never sees ``A_WEN`` and ``A_REN`` together
  (no write-through). A bound or an undecided result fails the check.

Both are seen to fail on a map that collides: the map ``(0, 1)`` at
``NUM_CH`` 4 for the proof, and a fault that pairs channels 0 and 3 at 6 for
the bench (``d - c = 3``). Five more faults of the merge are planted for
the bench: a bit mask of all ones, the bit mask's halves swapped, the read
data's halves swapped, the write data's halves swapped, and the address
selected by the low channel's enable. One that the bench does not catch is
listed with the case that the bench does not drive.

Read path
---------

The read path is the first thing to close. In run 38g (160 MHz, ``ctr_compact``)
six of the ten worst setup endpoints are reads of SRAM 0 into
``u_acq.capture[0]``, the worst at +0.129 ns: the macro's access of
5.437 ns, two ``sg13g2_nand2_2``, and a capture clock that passes
``u_acq.g_channel[0].u_capture_gate`` and arrives 0.095 ns before the
macro's clock pin. In run 37 the capture registers lie in the row under
their macro's pin edge: ``capture[0]`` from x 395 to 805 um at y 692 to
703 um, under a macro at x 393.6 to 810.2 um whose pin edge is at y
720.38 um.

The slow Liberty of the 256x64 macro gives ``A_CLK`` to ``A_DOUT`` 0.0247 ns
later than the 256x32's at every point of its table (5.1510 against
5.1263 ns rising, 5.0408 against 5.0161 ns falling, at 0.008 ns and
0.8 fF). Its ``A_DOUT[31:0]`` lie from x 10.6 to 359.3 um of the macro and
``A_DOUT[63:32]`` from 425.0 to 773.6 um, 11.25 um apart within each half.
The 256x32's 32 outputs lie over 10.6 to 405.8 um, in two groups of 16 at
the same spacing. Each channel's capture register keeps
32 flip-flops under one half of the pin edge, over 349 um against 395 um,
and ``A_DOUT`` keeps one load. With the same placement of capture
registers and clock gates, the expected worst read slack at 6.25 ns is
+0.129 - 0.025 = +0.104 ns, slow corner, mode ``func``. The clock pin of
the 256x64 lies in the middle of the pin edge (x 386.4 um), and each capture
gate clocks 32 flip-flops within 400 um of it. Any other change of the
capture clock against the macro clock moves the slack one for one; the
layout's record gives it.

The merge gates stand on the input side, where the paths have time: in the
timing of run 18 at 6.25 ns (section Speed grade 160 MHz, SRAM read path)
the SRAM inputs' setup slack was +4.261 ns or more at the slow corner and
their hold slack +0.168 ns or more at the fast corner. The address select
and the enables' OR add one gate before the macro's pins, which adds to the
hold margin of the inputs. Two kinds of input path are new and are measured on the
derivative's layout: the bit mask, each half driven by one write-enable
register at a fanout of 32 across 350 um, and the address select.

Area and the macros' own power
------------------------------

Three 256x64 take 279,541.6 um2 against six 256x32's 296,931.0 um2
(-17,389.4 um2, -5.9%). The sign-off's power gives the six 256x32 0.001 mW
(run 38); this section does not trace that figure. From the
datasheets, as an estimate: an access costs 37.73 pJ in the 256x32 and
72.56 pJ in the 256x64 (total typical power, 1.20 V, 25 C, in uW/MHz), and
leakage is 99.0 and 198.0 nW a macro. In sign-off run 41's activity of
``workload`` (142 MHz) each of the four sweeping channels' macros sees
151,461 accesses a second; channels 3 and 4 see none. The same 605,844
accesses a second cost 22.9 uW in six 256x32 and 44.0 uW in three 256x64,
and leakage is 0.59 uW either way: about 23.5 against 44.6 uW, +0.021 mW,
0.06% of the block's 37.62 mW (run 38). The 160 MHz workload gives the same
rate (151,660 a second, run 41's 160 MHz run). The estimate takes the datasheet's figure
for every access, read or write, whatever the bit mask.

Floorplan of the derivative
---------------------------

This part was written before the derivative's first global route, from the
floorplan and placement of ``make place VARIANT=pair`` (flow of 6585b47 and
the RTL of 4f24522, 8 threads) and from run 37.

Outline and core. The target is the compact die less the macro and keep-out
area that the three 256x64 free. In variant compact the two rows of three
256x32, each with the 10.08 um keep-out on its west and inner side and
20.16 um between macros, take 2 x 1300.32 x 128.86 = 335,118.5 um2 of the
core. Rows of two and one 256x64 take 1599.20 x 128.86 + 794.56 x 128.86 =
308,459.9 um2. The difference, 26,658.6 um2, gives a target die of
1,420,144 um2. The die_aspect goal asks 1.999 to 2.001. At 223 rows
(842.94 um) the narrowest width in that window, 3,511 sites (1685.28 um),
gives 1,420,589.9 um2, above the target, so the die has 222 rows and the
most sites that the window allows:

=====  =====================  ==================  ==================
       width x height, um     area, um2           against compact
=====  =====================  ==================  ==================
die    1679.04 x 839.16       1,408,983.2         -2.61%
core   1644.48 x 816.48       1,342,685.0         -2.68%
=====  =====================  ==================  ==================

The die is 3,498 sites by 222 rows (ratio 2.0009), 0.79% below the target.
The core keeps the margins of the other variants. Synthesis gives 36,888
cells against 37,092 for the block; with scan flip-flops the cells take
612,479.8 um2 and the SRAMs 279,541.6 um2, a starting utilization of
66.44% (compact: 66.09%).

SRAMs. The south edge carries 104 pins west of the south row (section Pin
plan), and two 256x64 in one row take 1589.44 um of the core's 1644.48 um.
So two macros stand in the north row and one in the south row:

* macro 0 (channels 0 and 1) at (72.00, 709.04) um and macro 1 (channels 2
  and 3) at (876.96, 709.04) um, R0, pins facing south, flush with the
  north core edge, 20.48 um apart (the 20.16 um gap rounded to the site
  grid);
* macro 2 (channels 4 and 5) at (876.96, 11.34) um, MX, pins facing north,
  flush with the south core edge, in macro 1's column.

Both rows are flush with the east core edge. Only ``u_acq`` reads and
writes the SRAMs; in run 37 its cells lie between the rows with their mean
at (1,294, 319) um, and each channel's capture register lies in the row
under its macro's pin edge. The channels keep the block's order: the
lower-numbered channels north, the rest south. The north row leaves a strip
54.72 um wide west of macro 0; the block's west region free of SRAMs at full
height is gone, and the west units lie in the band and the south-west
quarter, which no SRAM occupies. The band between the rows is 558.76 um high
(compact: 590.26 um).

One cost of the wider north row is known before routing. ``u_acq.capture[0]``
and ``capture[1]`` stand under macro 0, from x about 72 to 860 um, where in
run 37 ``capture[0]`` stood from 395 to 805 um. Their paths through the
channel select (``u_acq.word``) into stage 7's registers
(``u_cloop.s7_carrier``, ``u_acq.s7_*``) are longer. In run 28g such paths
(``capture[0]`` to ``u_cloop.s7_carrier``) had +0.110 ns at 6.25 ns. They
are read at global route.

Pin plan. The pins keep the edges, layers and order of section Floorplan,
Pin plan; ``flow/pins.tcl`` places them from the variant's outline. The
south row holds 104 pins at the cap pitch of 3.84 um, from x 461.28 to
856.80 um, 20 um west of the south SRAM, Metal2 and Metal4 alternating.

Power grid. The grid keeps variant compact's layers and pitch: TopMetal1
stripe pairs at 151.2 um, 11 pairs 62.24 um from the west and east core
edges, from release 1.4's finding that the drop follows the current near
one via stack and the rail ends fed from one side (runs/r38-ir.rst). The
grid builder adds a short pair (x 35.84 and 44.96 um) in the strip west of
macro 0. Metal5 stripes cross each SRAM's supply pins. The feed points take
the chip's TopMetal2 straps at 1/6, 1/2 and 5/6 of the die height, 34 a net
(``signoff/ctr_pair_power.toml``, ``make power_sources VARIANT=pair``).

Spare cells and scan chains. ``flow/spares.tcl`` and ``flow/scan_stitch.tcl``
run unchanged: 798 spare cells in 42 groups (9,449.4 um2, 1.5% of the
logic's cell area), off scan and don't-touch, and nine chains by place.

Placement, clock trees and the ECO stage keep variant compact's settings:
target density 0.70, the same tree settings, ECO setup margin 0.04 ns and
the fast corner at 0.88 of the capacitance. At placement the cells take
68.44% of the core with the SRAMs (compact: 68.30%), and setup at 6.25 ns
reads +0.134 ns at the slow corner on the placement estimate (compact:
+0.152 ns).

Expected figures, against run 37 and with the reason:

=================================  ================  ==============================================
figure                             run 37 (38, 38g)  derivative, expected
=================================  ================  ==============================================
routed utilization                 70.64%            about 71% (2.7% smaller core, 2% fewer cells)
signal wire                        1,955,444 um      1,900,000 to 1,960,000 um (smaller die, wider
                                                     spread of the capture registers)
global-route overflow              none              none
setup, 6.25 ns, slow               +0.120 ns         at least +0.04 ns (ECO margin); read path
                                                     about +0.10 ns
hold buffers                       1.71%             about 1.7%; the 256x64 inputs add a few
power, 142 MHz                     37.62 mW          at most 37.62 mW: three SRAM clock pins in
                                                     place of six, less wire
IR drop, worst rail, 160 MHz       0.227%            0.2% to 0.25% (same pitch, similar current
                                                     per area)
clock skew (sign-off's figure)     0.152 ns          0.10 to 0.16 ns (run 46: set by the routed
                                                     wires of the tree's top branches)
=================================  ================  ==============================================

Candidates. The target outline above is the first candidate, judged at
placement and global route. A second or third candidate follows only on a
cause read in the first one's paths, congestion map or picture.

Result of the derivative
------------------------

Run 48 is the derivative's layout: ``make finish VARIANT=pair THREADS=8``
at 562744d in ``build/ctr_pair``, in about four minutes. The one candidate,
the target outline, had no overflow and +0.088 ns of setup at 6.25 ns at
global route (flow's correlated extraction, slow corner), so no second
candidate was built and the target outline holds (1,408,983 um2 against
the target of 1,420,144 um2). Runs 49 (``signoff/ctr_pair.toml``, 142 MHz)
and 49g (``signoff/ctr_pair_g160.toml``, 160 MHz), each with ``--record``,
judged run 48 with the files of 0e7cf1e and gave SIGNOFF PASS, 30 checks
passed each (``runs/r48-release.rst``). Against the expected figures and
run 37:

=================================  ================  ==================  ==================
figure                             run 37 (38, 38g)  expected            run 48 (49, 49g)
=================================  ================  ==================  ==================
routed utilization                 70.64%            about 71%           70.53%
signal wire                        1,955,444 um      1,900,000 to        1,870,630 um
                                                     1,960,000 um
global-route overflow              none              none                none
setup, 6.25 ns, slow               +0.120 ns         at least +0.04 ns   +0.105 ns
worst SRAM read, 6.25 ns, slow     +0.129 ns         about +0.104 ns     +0.108 ns
setup, 7.04 ns, slow               +0.910 ns         --                  +0.895 ns
hold, fast                         +0.126 ns         --                  +0.125 ns
hold buffers                       1.71%             about 1.7%          1.68%
power, 142 MHz                     37.62 mW          at most 37.62 mW    36.93 mW
power, 160 MHz                     42.31 mW          at most 42.31 mW    41.50 mW
IR drop, worst rail, 160 MHz       0.227%            0.2% to 0.25%       0.265%
clock skew (sign-off's figure)     0.152 ns          0.10 to 0.16 ns     0.161 ns
=================================  ================  ==================  ==================

* The worst read is macro 1's into ``u_acq.capture[3][24]`` (high half):
  +0.108 ns at 6.25 ns, 0.004 ns above the estimate. The reads of macros
  0 and 2 have +0.139 and +0.142 ns. The capture clocks of the six halves
  arrive 0.031 to 0.062 ns before their macro's clock. The longer spread of
  ``capture[0]`` and ``capture[1]`` under macro 0 did not bind: the path
  from ``u_acq.capture[0][0]`` into ``u_cloop.s7_carrier[29]`` has
  +0.114 ns. The block's worst endpoint at both grades is read port RA of
  the register file (+0.105 ns at 6.25 ns).
* The new SRAM input paths have time: the bit mask +2.662 ns or more and
  the address select +3.590 ns of setup, and every SRAM input +0.244 ns or
  more of hold at the fast corner. Macro 0's write enable has +0.571 ns of
  setup, with four hold delay cells and the bit mask's buffers on its path.
* The ECO stage ended at +0.037 ns on the flow's extraction, 0.003 ns
  under its margin of 0.04 ns. On this layout the flow reads at most
  0.020 ns more setup slack than sign-off over the 1,000 worst endpoints,
  and that endpoint has +0.109 ns at sign-off (``runs/r48-correlation.rst``).
* Power fell by 1.84% and 1.91% at the two grades; 0.31 of the 0.69 mW
  saved at 142 MHz is in the clock group (4.81 against 5.12 mW,
  ``runs/r49-power.rst``). The
  sign-off gives the three macros 0.004 mW; the datasheet estimate above
  (44.6 uW) is not a sign-off figure.
* The wire fell by 4.3%, more than expected; the half-perimeter wire after
  global route fell by 4.2% too, so the saving was made at placement.
* The worst IR drop, 0.265% (3.175 mV, ``VSS``, 160 MHz), lies at an output
  buffer of the east port column on a rail end fed from one side; 1.863 mV
  of it lies in joints through cells' pin shapes that the analysis does not
  split (``runs/r49-ir.rst``, design review D-2). It is above the expected
  range and about one eleventh of the 3% limit.
* The clock skew, 0.161 ns, has run 37's cause (``runs/clock-skew.rst``):
  the earliest register lies in the west branch, which came out 0.049 ns
  faster after routing, and the latest behind a ``u_gate_c`` clock gate of
  ``u_ctx`` whose first buffer is weak. The tree read 0.103 ns already on
  the placement estimate (run 37: 0.073 ns).

RTL freeze and outline
======================

The RTL is frozen as of commit 65648b2, the last commit that changed
``rtl/``. Its synthesis at six channels gives 34,175 cells, 4,463 registers
and 797,746 um2 of cells and SRAMs (``make synth``, slow corner, clk_dsp
built 0.6 ns short of 7.04 ns). From the freeze on, an RTL change needs a
reason from a report, a review finding or a failing test, named in its
commit. Three changes followed:

* d1f4b32 registers only the bits of the Gardner error that the timing loop
  reads, because the equivalence check found the others unread (the outputs
  are bit-exact, and the cell count is the same).
* 7e28222 adds ``VSTART[c]``, the start frequency of a VSB channel's pilot
  loop (review case SR-4). Synthesis then gives 35,887 cells, 4,751
  registers and 826,307 um2 of cells and SRAMs (+1,712 cells, +288
  registers). The outline stays as frozen; the starting utilization rises
  to 54.99%.
* a4a3002 and dde4138 add the VSB lock detector and ``VLOCK``, because the
  VSB lock bit did not show pilot lock (Design review findings, VSB lock
  detector). Synthesis then gives 36,200 cells, 4,784 registers and
  829,816 um2 of cells and SRAMs (+313 cells, +33 registers); the starting
  utilization is 55.24%.

Release 1.1 changes the RTL once more, as a metal-only ECO on the spare
cells of the base layout. Its patch ``eco/ctr_apb_regs.patch`` adds the
register ``setup_word`` to ``u_apb.u_regs``, so that a write whose address
moves between the APB phases writes nothing (design review, survivor 23, and
Callirrhoe-CTR ports and registers, section APB3 slave). In release 1.1
``rtl/`` stayed as in release 1.0, so that ``make`` rebuilt the base, and
``make eco_finish`` applied the patch to a copy. Release 1.0 builds from
46ffa84 and release 1.1 from 08e76ce. Synthesis of the patched RTL gives
36,113 cells, 4,794 registers and 829,399 um2 of cells and SRAMs. It is the
reference of the ECO's equivalence check, not a layout.

Release 1.2 folds that change into ``rtl/ctr_apb_regs.sv`` (49b9bd1).
Release 1.1 made it in metal only because it kept the base layers. Release
1.2 has a new full-layer layout, which takes the change from the RTL like
any other logic. The ten ``setup_word`` registers are ordinary scanned
registers there. The flow swaps them for scan flip-flops and stitches them
into chain 8 with the other ``pclk`` flip-flops, and no spare cell holds
them. On the placed layout of 49b9bd1, ``make targets`` counts 917
flip-flops on chain 8, the 907 of release 1.1 and these ten, and 4,794 on
the nine chains. Synthesis of the folded RTL at 49b9bd1 gives 36,874 cells,
4,794 registers and 838,950 um2 of cells and SRAMs (``make synth``, slow
corner, ``clk_dsp`` at 6.25 ns built 0.6 ns short). With ``grade_period``
set to 7.04 ns in ``constraints/ctr_flow.sdc``, the same synthesis gives
36,113 cells, 4,794 registers and 829,399 um2, the figures of the patched
RTL of release 1.1.

The 160 MHz grade may ask for three more changes, each restructuring logic
within its stage. They are proposed and not made. The report that asks for
them is ``scripts/grade_paths.tcl`` on run 18's layout at 6.25 ns (Speed
grade 160 MHz, Timing of run 18 at 6.25 ns). Each was to be made only if the next
layout, with the clock, sizing and placement fixes of that section, still
missed in its stage. The first layout at 6.25 ns (run 22) met in every
stage without them, so none is made.

* ``u_cpd``: the corner test compares z_i^2 + z_q^2 + 128 with 256 T in
  one adder tree (stage 6, ``u_cpd.s6_ec_valid`` -0.448 ns).
* ``u_cnco``: the rounding constant of ``rsh(mu F, 16)`` is added inside
  the product's tree, with Booth recoding of the frequency word (stage 2,
  ``u_cnco.s2_dphase`` -0.247 ns).
* ``u_farrow``: Horner step 2 adds ``v0`` and the rounding constant inside
  the product's tree (stage 3, ``u_farrow.s3_y_i`` -0.147 ns).

Release 1.3 changes the RTL for power (456c0d3). Its reason is the power
report of runs 23 and 23g (section Power, cause 1): 1,578 flip-flops on free
clocks whose data change on fewer than one edge in 1,000 took 6.20 mW at
142 MHz and 6.75 mW at 160 MHz. The change adds 17 clock gates behind
``ctr_clock_gate`` on the load enables those registers had, and an
``scan_en`` input to ``ctr_apb``, ``ctr_apb_regs``, ``ctr_config_cdc`` and
``ctr_status_cdc``. It changes no cycle, latency, bit or port of the block.
Synthesis of 456c0d3 gives 37,092 cells, 4,794 registers and 841,940 um2 of
cells and SRAMs (``make synth``, slow corner, ``clk_dsp`` at 6.25 ns).

The outline is fixed at the freeze by the 53% rule on the frozen RTL: cells
with scan flops 565,795 um2 and six SRAMs 296,931 um2 give a core of
1,627,785 um2.

=====  =====================  ==================
       width x height, um     area, um2
=====  =====================  ==================
die    1844.64 x 922.32       1,701,348
core   1810.08 x 899.64       1,628,420
=====  =====================  ==================

The core lies 17.28 um inside the die on the west and east edges and
11.34 um (three rows) on the south and north edges. The starting utilization
is 52.98%.
