"""Wrong seeds and false locks of the acquisition run's QAM programming on stimulus seeds it was not derived from."""

import sys
import unittest

import numpy as np

import support  # noqa: F401
import analysis as an
import bench_runs as B
import ctr_model as cm
import runs as R
from grades import G142, G160
from runs import ChannelPlan

# Chosen after the programming (K 16, P 4, D 64, LOCK_ERR 200) was fixed, and not changed since: seed set s gives
# channel c the stimulus seed FIRST_SEED + 10 s + c.
FIRST_SEED = 4100
SEED_SETS = 6
QAM_CHANNELS = (0, 2, 4)
TAIL = 300

# These carriers lie 0.12 to 0.16 step from a step. model/sweep_rates.py gives, for 64-QAM at 0.1 and 0.2 step,
# 0.19% and 0.61% of sweeps seeded more than half a step off at 142 MHz. With 18 sweeps per grade, two or more wrong
# seeds come with a chance of 1.4% at a rate of 1%. test_acquisition_positions draws the carriers over the whole
# step. So few sweeps catch only a gross fault: 1 pass of 48 symbols with LOCK_ERR 1000 gives 5 wrong
# seeds and 2 false locks at 142 MHz, but release 1.2's 2 passes of 48 symbols gave 0 and 0.
MOST_WRONG_SEEDS = 1


def qam_run(seed_set, grade):
    """The acquisition run's QAM channels and programming with other symbols; the VSB slots stay idle."""
    offsets = {0: -178e3, 2: -22e3, 4: 79e3}
    plans = []
    for c in range(R.NUM_CH):
        if c in QAM_CHANNELS:
            plans.append(ChannelPlan("qam", R.QAM_SLOW, [16, 0, 64, 0, 16, 0][c], ppm=[15, -25, 5, -10, 30, 0][c],
                                     offset_hz=offsets[c], phase=0.7 * c + seed_set, timing_error=R.TIMING_ERRORS[c],
                                     seed=FIRST_SEED + 10 * seed_set + c))
        else:
            plans.append(ChannelPlan("idle"))
    settings = R.base_settings(plans, sweep=B.mixed_sweep(grade), lock=B.ACQUISITION_LOCK, grade=grade)
    cycles = grade.cycles(B.VSB_RUN_CYCLES) + B.vsb_delay(grade)
    run = R.traffic_run(f"acquisition_seeds_{seed_set}", cycles, plans, settings, grade=grade)
    run.simulate()
    return run


def outcome(run, c, step_hz):
    """(wrong seed, false lock) of channel c: a seed more than half a step from the carrier, and a lock bit that
    rose while the loop ended more than half a step from it."""
    model = run.model
    offset_hz = run.plans[c].offset_hz
    seed_hz = R.frequency_hz(model.active.f_start + model.peak[c] * model.active.f_step, run.grade)
    symbols = an.on_time(run.trace, run.channels[c], after=model.apply_edges[0])
    tracking = [s for s in symbols if s.rd["acq_state"] == cm.TRACK]
    error_hz = R.frequency_hz(np.mean([s.cfreq for s in tracking[-TAIL:]]), run.grade) - offset_hz
    locked = any(s.write_c["lock_bit"] for s in tracking)
    return abs(seed_hz - offset_hz) > step_hz / 2, locked and abs(error_hz) > step_hz / 2


class SeedsAfterTheProgramming(unittest.TestCase):
    """18 sweeps per grade: at most one wrong seed and no false lock."""

    def check(self, grade):
        step_hz = R.frequency_hz(B.mixed_sweep(grade)[1], grade)
        wrong = false = 0
        for seed_set in range(SEED_SETS):
            run = qam_run(seed_set, grade)
            for c in QAM_CHANNELS:
                seeded_wrong, locked_falsely = outcome(run, c, step_hz)
                wrong += seeded_wrong
                false += locked_falsely
        sweeps = SEED_SETS * len(QAM_CHANNELS)
        print(f"\n{grade.name}: {wrong} wrong seeds and {false} false locks in {sweeps} sweeps", file=sys.stderr)
        self.assertLessEqual(wrong, MOST_WRONG_SEEDS)
        self.assertEqual(false, 0)

    def test_at_142_mhz(self):
        self.check(G142)

    def test_at_160_mhz(self):
        self.check(G160)


if __name__ == "__main__":
    unittest.main()
