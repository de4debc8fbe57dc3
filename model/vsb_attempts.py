"""Model attempts at the VSB timing miss (review findings LR-2, SR-1), judged by the vsb and acquisition runs.

Each attempt changes the VSB branch of the model only; QAM channels and the rest of the block stay as specified.
The script prints, for each attempt and the design as specified, the criteria of the model test
test_vsb_timing_locks on the six channels of the vsb run (settle symbol, tail mean and spread of the timing error in
symbol periods) and the same figures for the VSB channels of the acquisition run after their restart, with the
true carrier phase error over the last 500 symbols.

  1  decision-directed (Mueller and Mueller) timing error on the eight VSB levels, pilot loop as specified
  2  attempt 1 with a decision-directed carrier phase error once the VSB lock detector shows lock
  3  low-passed pilot error (2^-4 per symbol, kept in fd_q) for the carrier loop; timing error held at 0 until the
     VSB lock detector shows lock, then attempt 1's error
  4  pilot loop with pull-in gains (KPC 1, KIC 9) until the VSB lock bit and tracking gains (KPC 3, KIC 12) after it,
     in place of CGAIN on VSB channels; timing error as specified
  5  attempt 4's pilot loop; timing error held at 0 until the VSB lock bit, then attempt 1's error

Attempts 2 to 5 use the specified VSB lock detector (VLOCK as the runs set it).

With --ideal it runs the vsb run with the derotation angle taken from the stimulus (the true carrier phase) in place
of the carrier loop's, so that the timing loop alone is judged: once with the specified timing error and once with
attempt 1's, each at the run's timing gains.

With --held-out it runs the attempts on a second VSB stimulus in place of the vsb and acquisition runs: other
seeds, timing errors and carrier offsets of both signs, written after attempt 4's gains were fixed.

With --pilot-loop it prints the derivation of attempt 4's gains: for each pair of carrier gain exponents, the loop's
proportional and integral gains per symbol, damping, natural frequency and noise bandwidth, and the phase error of a
per-symbol model of the pilot loop on one VSB stimulus (mean, rms, and spread of its mean over 500 symbols), in steady
state.

With --open-loop it prints instead the mean of five errors on one VSB stimulus through the model's resampler, open
loop, at carrier phase errors of -0.1, 0 and +0.1 rad and timing errors of -0.05, 0 and +0.05 symbol periods: the
decision-directed timing error of attempt 1, the decision-directed carrier error of attempt 2 (/256), the pilot
error z_q, the in-phase Gardner error and the Gardner error on both rails (/1024); and the wander over 256 symbols of
the Gardner error with and without a band-edge prefilter (the difference of on-time and of midpoint interpolants one
symbol apart).
"""

import argparse

import numpy as np

import analysis as an
import bench_runs as B
import ctr_model as cm
import datapath as dp
import runs as R
import stimulus as st
from arith import rsh, sat

# symbol unit of the VSB stimulus (420 LSB rms over the eight levels and the pilot); the pilot is 1.25 units
LEVEL = 91
PILOT = LEVEL + (LEVEL >> 2)
# Mueller and Mueller error scale: slope about 209 LSB of et per symbol period, against 62 for the Gardner error
MM_SHIFT = 6
DD_SHIFT = 8
PILOT_SHIFT = 4


def level_index(zc):
    """Odd level index -7 to 7 of an in-phase value with the pilot removed."""
    return max(-7, min(7, 2 * (zc // (2 * LEVEL)) + 1))


def mm_product(z_i, previous_i):
    """Decision-directed timing product, scaled to the Gardner product's S26; positive when late."""
    zc = z_i - PILOT
    zp = previous_i - PILOT
    return (level_index(zc) * zp - level_index(zp) * zc) << MM_SHIFT


class Attempt1(cm.CtrModel):
    def _vsb(self, s):
        return self.active.mode[s.tag] and s.rd["acq_state"] == cm.VSB

    def _use_mm(self, s):
        return True

    def _stage6(self, s, e, writes):
        super()._stage6(s, e, writes)
        if self._vsb(s) and s.product_t is not None and self._use_mm(s):
            s.product_t = mm_product(s.z_i, s.rc["g_on_i"])


class PilotLock(Attempt1):
    """Timing error of attempt 1 once the specified VSB lock detector shows lock; carrier error from carrier_error."""

    def _use_mm(self, s):
        return s.rd["lock_bit"] == 1

    def carrier_error(self, s, wc):
        return s.error_c

    def _acquisition(self, s, cfg, wc):
        if s.rd["acq_state"] == cm.VSB and s.error_c is not None:
            s.error_c = self.carrier_error(s, wc)
        super()._acquisition(s, cfg, wc)


class Attempt2(PilotLock):
    def _use_mm(self, s):
        return True

    def carrier_error(self, s, wc):
        if not s.rd["lock_bit"]:
            return s.error_c
        zc = s.z_i - PILOT
        residual = zc - level_index(zc) * LEVEL
        return sat(rsh(-residual * s.z_q, DD_SHIFT), 12)


class Attempt3(PilotLock):
    def _stage6(self, s, e, writes):
        super()._stage6(s, e, writes)
        if self._vsb(s) and s.product_t is not None and not s.rd["lock_bit"]:
            s.product_t = 0

    def carrier_error(self, s, wc):
        wc["fd_q"] = wc["fd_q"] + rsh(16 * s.z_q - wc["fd_q"], PILOT_SHIFT)
        return rsh(wc["fd_q"], 4)


# attempt 4's gain exponents: pull-in until the VSB lock bit, tracking after it (derivation: --pilot-loop)
PULL_GAINS = (1, 9)
TRACK_GAINS = (3, 12)


class Attempt4(cm.CtrModel):
    """VSB channels take PULL_GAINS until their lock bit and TRACK_GAINS after it, in place of CGAIN."""

    def _stage7(self, s, e, writes):
        cfg = self.active
        if not (cfg.mode[s.tag] and s.rd["acq_state"] == cm.VSB):
            super()._stage7(s, e, writes)
            return
        programmed = (cfg.kpc, cfg.kic)
        cfg.kpc, cfg.kic = TRACK_GAINS if s.rd["lock_bit"] else PULL_GAINS
        try:
            super()._stage7(s, e, writes)
        finally:
            cfg.kpc, cfg.kic = programmed


class Attempt5(Attempt4):
    """Attempt 4's pilot loop; timing error 0 until the VSB lock bit, attempt 1's error after it."""

    def _stage6(self, s, e, writes):
        super()._stage6(s, e, writes)
        if self.active.mode[s.tag] and s.rd["acq_state"] == cm.VSB and s.product_t is not None:
            s.product_t = mm_product(s.z_i, s.rc["g_on_i"]) if s.rd["lock_bit"] else 0


ATTEMPTS = {"specified": cm.CtrModel, "1": Attempt1, "2": Attempt2, "3": Attempt3, "4": Attempt4, "5": Attempt5}


def ideal_carrier(model_class, run, plans):
    """The model class with the derotation angle of each VSB symbol taken from the stimulus."""

    class Ideal(model_class):
        def _stage3(self, s, e, writes):
            super()._stage3(s, e, writes)
            if not self.active.mode[s.tag]:
                return
            record, plan = run.channels[s.tag], plans[s.tag]
            n = (s.edge - record.start - s.tag) // record.num_ch
            instant = n - 2 + s.mu / 65536
            true = 2 * np.pi * plan.offset_hz * instant / st.sample_rate(record.num_ch) + plan.phase
            s.address = int(np.floor(true / (2 * np.pi) * 1024 + 0.5)) % 1024
            s.sin, s.cos = dp.sincos(s.address)

    return Ideal


def simulate(run, model_class, plans=None, ideal=False):
    if ideal:
        model_class = ideal_carrier(model_class, run, plans)
    model = model_class(R.NUM_CH, trace=[])
    transfers = [cm.Transfer(t.kind, t.address, t.data, t.edge) for t in run.transfers]
    model.run(run.stim, transfers, run.cycles + 20)
    run.model, run.trace = model, model.trace
    return run


def carrier_phase_error(run, channel, plan, symbols):
    """True carrier phase error (rad) of each symbol: stimulus rotation minus the derotation angle."""
    record = run.channels[channel]
    errors = []
    for s in symbols:
        n = (s.edge - record.start - channel) // record.num_ch
        instant = n - 2 + s.mu / 65536
        true = 2 * np.pi * plan.offset_hz * instant / st.sample_rate(record.num_ch) + plan.phase
        derotation = 2 * np.pi * ((s.cphase + s.dphase) % (1 << 20)) / 2 ** 20
        errors.append(np.angle(np.exp(1j * (true - derotation))))
    return np.array(errors)


def figures(run, plans, channels):
    """Per channel: pass of the test's criteria, settle symbol, symbols, tail mean and spread, tail phase error."""
    after = run.model.apply_edges[-1]
    rows = []
    for c in channels:
        symbols = an.on_time(run.trace, run.channels[c], after=after)
        index, error = an.timing_phase(symbols, run.channels[c])
        settle = an.settle_index(error, 0.05)
        tail = error[-500:]
        slips = int(np.count_nonzero(np.diff(index[settle:]) != 1))
        passed = settle < 0.5 * len(error) and slips == 0 and abs(tail.mean()) < 0.02 and tail.std() < 0.015
        phase = carrier_phase_error(run, c, plans[c], symbols[-500:])
        rows.append((c, passed, settle, len(error), tail.mean(), tail.std(), phase.mean(), phase.std()))
    return rows


def vsb_run():
    run = B.vsb()
    offsets = [43e3, 37e3, 40e3, 46e3, 35e3, 41e3]
    plans = [R.ChannelPlan("vsb", R.VSB_RATE, ppm=[10, -10, 0, 20, -20, 5][c], offset_hz=offsets[c], phase=c)
             for c in range(R.NUM_CH)]
    return run, plans


def held_out_run():
    """A second VSB stimulus, written after attempt 4's gains were fixed: other seeds, timing errors and carrier
    offsets of both signs (each pilot 1 to 6 kHz from its VSTART, on either side), the vsb run's length and
    settings."""
    offsets = [-35e3, 31e3, -44e3, 38e3, -41e3, 45e3]
    starts = [-40e3, 36e3, -40e3, 40e3, -37e3, 40e3]
    plans = [R.ChannelPlan("vsb", R.VSB_RATE, ppm=[-15, 12, 25, -5, 8, -20][c], offset_hz=offsets[c],
                           phase=[2.5, -1.0, 0.3, -2.2, 1.4, -0.6][c],
                           timing_error=[-0.07, 0.05, 0.08, -0.04, -0.06, 0.03][c], seed=700 + c,
                           start_hz=starts[c]) for c in range(R.NUM_CH)]
    settings = R.base_settings(plans, carrier=(2, 8), lock=B.VSB_LOCK)
    return R.traffic_run("vsb_held_out", 30000, plans, settings), plans


def acquisition_run():
    run = B.acquisition()
    plans = {c: R.ChannelPlan("vsb", R.VSB_RATE, offset_hz=hz, phase=0.7 * c) for c, hz in B.VSB_PILOTS.items()}
    return run, plans


def open_loop(samples=60000, seed=5):
    """Open-loop errors of one VSB stimulus against carrier phase and timing offsets."""
    import vsb_bias
    rng = np.random.default_rng(seed)
    signal, _, _ = st.vsb(rng, R.VSB_RATE, samples, R.NUM_CH)
    ratio = st.sample_rate(R.NUM_CH) / R.VSB_RATE
    symbols = np.arange(100, int(samples / ratio) - 100)
    print("phase  timing   decision-directed timing  decision-directed carrier  pilot z_q  Gardner  both rails")
    for phase in (-0.1, 0.0, 0.1):
        rail_i, rail_q = st.quantize(signal * np.exp(1j * phase))
        for timing in (-0.05, 0.0, 0.05):
            y = vsb_bias.interpolants(rail_i, rail_q, (symbols / 2.0 + timing) * ratio)
            on, mid = y[0::2], y[1::2]
            count = min(len(on) - 1, len(mid))
            zc = on.real - PILOT
            levels = np.array([level_index(int(v)) for v in zc])
            mm = levels[1:] * zc[:-1] - levels[:-1] * zc[1:]
            dd = -(zc - levels * LEVEL) * on.imag
            gardner = 2 * (on[1:count + 1].real - on[:count].real) * mid[:count].real
            # both rails, as for QAM: free of the carrier phase
            both = ((on[1:count + 1] - on[:count]) * np.conj(mid[:count])).real
            print(f"{phase:+.2f}  {timing:+.3f}  {mm.mean():24.1f}  {dd.mean() / 256:25.1f}  {on.imag.mean():9.1f}  "
                  f"{gardner.mean() / 1024:7.1f}  {both.mean() / 1024:10.1f}")
    rail_i, rail_q = st.quantize(signal)
    on = vsb_bias.interpolants(rail_i, rail_q, (symbols / 2.0) * ratio)[0::2]
    for block in (250, 1000):
        means = on.imag[:len(on) // block * block].reshape(-1, block).mean(axis=1)
        print(f"pilot error z_q: spread of its mean over {block} symbols {means.std():.2f} LSB, "
              f"{means.std() / PILOT:.3f} rad; rms {on.imag.std():.0f} LSB, in-phase rms {on.real.std():.0f} LSB")
    wander = {}
    for timing in (-0.05, 0.0, 0.05):
        y = vsb_bias.interpolants(rail_i, rail_q, (symbols / 2.0 + timing) * ratio).real
        on, mid = y[0::2], y[1::2]
        count = min(len(on) - 1, len(mid))
        plain = (on[:count] - on[1:count + 1]) * mid[:count]
        step_on, step_mid = on[1:] - on[:-1], mid[1:] - mid[:-1]
        count = min(len(step_on) - 1, len(step_mid))
        filtered = (step_on[:count] - step_on[1:count + 1]) * step_mid[:count]
        wander[timing] = (plain, filtered)
    for k, name in enumerate(("Gardner", "Gardner after the band-edge prefilter")):
        slope = (wander[0.05][k].mean() - wander[-0.05][k].mean()) / 0.1
        centre = wander[0.0][k]
        blocks = centre[:len(centre) // 256 * 256].reshape(-1, 256).mean(axis=1)
        print(f"{name}: wander over 256 symbols {blocks.std() / abs(slope):.3f} symbol periods")


def pilot_loop(samples=120000, seed=7, start=2000):
    """Per-symbol pilot loop on one VSB stimulus at zero timing error, for each pair of gain exponents."""
    import vsb_bias
    rng = np.random.default_rng(seed)
    signal, _, _ = st.vsb(rng, R.VSB_RATE, samples, R.NUM_CH)
    rail_i, rail_q = st.quantize(signal)
    ratio = st.sample_rate(R.NUM_CH) / R.VSB_RATE
    on = vsb_bias.interpolants(rail_i, rail_q, np.arange(100, int(samples / ratio) - 100) * ratio)
    # radians of carrier phase per symbol for one LSB of cfreq, and the pilot error's slope (LSB per radian)
    unit = ratio * 2 * np.pi / 2 ** 20
    print(f"{len(on)} symbols; pilot {on.real.mean():.0f} LSB, in-phase data {on.real.std():.0f} LSB rms, "
          f"quadrature data {on.imag.std():.0f} LSB rms")
    print("KPC KIC  Kp/symbol  Ki/symbol  damping  wn rad/symbol  BL kHz  phase mean  rms    500-symbol spread")
    for kpc, kic in ((2, 8), (1, 9), (2, 10), (2, 11), (3, 10), (3, 11), (3, 12), (3, 13), (4, 12), (4, 14)):
        kp = unit * PILOT * 2.0 ** (4 - kpc)
        ki = unit * PILOT * 2.0 ** (4 - kic)
        phase, cint, pending, track = 0.0, 0.0, 0.0, []
        for z in on:
            error = (z * np.exp(-1j * phase)).imag
            cint += error * 2.0 ** (8 - kic)
            # the frequency word of this symbol's error acts one symbol later, as in the pipeline
            phase += unit * pending
            pending = cint / 16 + error * 2.0 ** (4 - kpc)
            track.append(phase)
        # carrier phase error as the attempts tables give it: stimulus (0 here) minus the derotation angle
        tail = -np.array(track[start:])
        means = tail[:len(tail) // 500 * 500].reshape(-1, 500).mean(axis=1)
        damping, natural = kp / (2 * np.sqrt(ki)), np.sqrt(ki)
        # one-sided noise bandwidth of a second-order loop, (wn / 2)(zeta + 1 / (4 zeta)) per symbol, in kHz
        bandwidth = natural / 2 * (damping + 1 / (4 * damping)) * R.VSB_RATE / 1e3
        print(f"{kpc:3d} {kic:3d}  {kp:9.2e}  {ki:9.2e}  {damping:7.2f}  {natural:13.2e}  {bandwidth:6.1f}  "
              f"{tail.mean():+10.3f}  {tail.std():.3f}  {means.std():.3f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("attempts", nargs="*", default=list(ATTEMPTS))
    parser.add_argument("--open-loop", action="store_true", help="print the open-loop errors instead")
    parser.add_argument("--ideal", action="store_true", help="judge the timing loop alone on the vsb run")
    parser.add_argument("--pilot-loop", action="store_true", help="print the derivation of attempt 4's gains")
    parser.add_argument("--held-out", action="store_true", help="run the attempts on the second VSB stimulus")
    args = parser.parse_args()
    if args.open_loop:
        open_loop()
        return
    if args.pilot_loop:
        pilot_loop()
        return
    if args.ideal:
        print("timing error  ch  test  settle/symbols  tail mean  tail std")
        for name, model_class in (("specified", cm.CtrModel), ("attempt 1", Attempt1)):
            run, plans = vsb_run()
            simulate(run, model_class, plans, ideal=True)
            for c, passed, settle, count, mean, spread, _, _ in figures(run, plans, range(R.NUM_CH)):
                print(f"{name:12s}{c:4d}  {'pass' if passed else 'fail'}  {settle:6d}/{count:<6d}  {mean:+9.3f}  "
                      f"{spread:8.3f}")
        return
    print("attempt   run          ch  test  settle/symbols  tail mean  tail std  phase mean  phase std")
    runs = (("vsb", vsb_run, range(R.NUM_CH)), ("acquisition", acquisition_run, sorted(B.VSB_PILOTS)))
    if args.held_out:
        runs = (("held-out", held_out_run, range(R.NUM_CH)),)
    for name in args.attempts:
        for label, builder, channels in runs:
            run, plans = builder()
            simulate(run, ATTEMPTS[name])
            for c, passed, settle, count, mean, spread, phase, phase_spread in figures(run, plans, channels):
                print(f"{name:10s}{label:13s}{c:2d}  {'pass' if passed else 'fail'}  {settle:6d}/{count:<6d}  "
                      f"{mean:+9.3f}  {spread:8.3f}  {phase:+10.3f}  {phase_spread:9.3f}")


if __name__ == "__main__":
    main()
