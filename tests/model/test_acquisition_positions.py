"""QAM sweeps with the carriers drawn over the whole step: far seeds, lock within the restart allowance, false locks.

Chosen before the first run and not changed since: seed set s (0 to 3) gives channel c the stimulus seed
5300 + 10 s + c; the carrier of channel c in set s lies at -200 kHz + (k + u) x 25 kHz, with step k drawn from 2 to
13 and place u from [0, 1) by numpy's default generator at POSITION_SEED, one (k, u) pair per channel in order of
s and c. Both grades take the same carriers. Channels 0, 2, 3 and 5 carry 64-QAM and channels 1 and 4 16-QAM, so a
grade sees 16 sweeps of 64-QAM and 8 of 16-QAM.
"""

import sys
import unittest

import numpy as np

import support  # noqa: F401
import analysis as an
import bench_runs as B
import ctr_model as cm
import runs as R
import sweep_rates as sr
from grades import G142, G160
from runs import ChannelPlan

POSITION_SEED = 1303
FIRST_SEED = 5300
SEED_SETS = 4
ORDERS = (64, 16, 64, 64, 16, 64)
TAIL = 300

# model/sweep_rates.py: at most 2% of sweeps seed one step or more off at the worst place of the carrier, less over
# the whole step. Two or more such seeds in a grade's 24 sweeps come with a chance of 8.3% at 2%, and in its 16
# sweeps of 64-QAM with a chance of 1.9% at 1.36%, the script's 64-QAM rate at the worst place.
MOST_FAR_SEEDS = 1
SWEEP_SYMBOLS = sr.STEPS * sr.PASSES * sr.DWELL
# the run lasts the sweep and the longest allowance, and 2,000 cycles more for the programming before traffic
RUN_CYCLES_142 = int((SWEEP_SYMBOLS + max(sr.ALLOWANCES.values())) / R.QAM_SLOW * 142e6) + 2000


def carriers():
    """Carrier offsets in Hz per seed set and channel."""
    rng = np.random.default_rng(POSITION_SEED)
    return [[sr.GRID_START_HZ + (rng.integers(2, 14) + rng.uniform()) * sr.GRID_STEP_HZ for _ in ORDERS]
            for _ in range(SEED_SETS)]


def qam_run(seed_set, offsets, grade):
    """Six QAM channels with the acquisition run's sweep and lock settings."""
    plans = [ChannelPlan("qam", R.QAM_SLOW, ORDERS[c], ppm=[15, -25, 5, -10, 30, 0][c], offset_hz=offsets[c],
                         phase=0.7 * c + seed_set, timing_error=R.TIMING_ERRORS[c], seed=FIRST_SEED + 10 * seed_set + c)
             for c in range(R.NUM_CH)]
    settings = R.base_settings(plans, sweep=B.mixed_sweep(grade), lock=B.ACQUISITION_LOCK, grade=grade)
    run = R.traffic_run(f"acquisition_positions_{seed_set}", grade.cycles(RUN_CYCLES_142), plans, settings,
                        grade=grade)
    run.simulate()
    return run


def outcome(run, c, step_hz):
    """Seed distance from the carrier (Hz), symbol periods from the APPLY to the first lock (None without one), and
    whether the lock bit rose while the loop ended more than half a step from the carrier."""
    model = run.model
    offset_hz = run.plans[c].offset_hz
    seed_hz = R.frequency_hz(model.active.f_start + model.peak[c] * model.active.f_step, run.grade)
    symbols = an.on_time(run.trace, run.channels[c], after=model.apply_edges[0])
    tracking = [s for s in symbols if s.rd["acq_state"] == cm.TRACK]
    locks = [n for n, s in enumerate(symbols) if s.rd["acq_state"] == cm.TRACK and s.write_c["lock_bit"]]
    error_hz = R.frequency_hz(np.mean([s.cfreq for s in tracking[-TAIL:]]), run.grade) - offset_hz
    first = locks[0] + 1 if locks else None
    return abs(seed_hz - offset_hz), first, first is not None and abs(error_hz) > step_hz / 2


class CarriersOverTheStep(unittest.TestCase):
    """Per grade: at most one seed one step or more off, every channel seeded within one step shows lock within its
    constellation's restart allowance, and no false lock."""

    def check(self, grade):
        step_hz = R.frequency_hz(B.mixed_sweep(grade)[1], grade)
        far = late = false = 0
        for seed_set, offsets in enumerate(carriers()):
            run = qam_run(seed_set, offsets, grade)
            for c, order in enumerate(ORDERS):
                distance, first, locked_falsely = outcome(run, c, step_hz)
                deadline = SWEEP_SYMBOLS + sr.ALLOWANCES[order]
                place = (offsets[c] - sr.GRID_START_HZ) / sr.GRID_STEP_HZ % 1
                print(f"{grade.name} set {seed_set} channel {c} {order}-QAM at {offsets[c] / 1e3:+8.2f} kHz "
                      f"(place {place:.2f}): seed {distance / 1e3:5.2f} kHz off, first lock {first}", file=sys.stderr)
                if distance >= step_hz:
                    far += 1
                elif first is None or first > deadline:
                    late += 1
                false += locked_falsely
        print(f"{grade.name}: {far} seeds one step or more off, {late} late locks, {false} false locks in "
              f"{SEED_SETS * len(ORDERS)} sweeps", file=sys.stderr)
        self.assertLessEqual(far, MOST_FAR_SEEDS)
        self.assertEqual(late, 0)
        self.assertEqual(false, 0)

    def test_at_142_mhz(self):
        self.check(G142)

    def test_at_160_mhz(self):
        self.check(G160)


if __name__ == "__main__":
    unittest.main()
