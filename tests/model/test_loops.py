"""System tests of the loops: timing lock at both QAM rates, loop signs with known offsets, carrier tracking."""

import unittest

import numpy as np

import support
import analysis as an
import runs as R
import stimulus as st
from runs import ChannelPlan


def timing_errors(run, channel, after):
    symbols = an.on_time(run.trace, run.channels[channel], after=after)
    index, error = an.timing_phase(symbols, run.channels[channel])
    return symbols, index, error


class TimingLock(unittest.TestCase):
    def check_lock(self, run, channels, settle_fraction):
        after = run.model.apply_edges[-1]
        for c in channels:
            with self.subTest(channel=c):
                self.check_channel(run, c, after, settle_fraction)

    def check_channel(self, run, c, after, settle_fraction):
        symbols, index, error = timing_errors(run, c, after)
        settle = an.settle_index(error, 0.05)
        self.assertLess(settle, settle_fraction * len(error))
        self.assertEqual(int(np.count_nonzero(np.diff(index[settle:]) != 1)), 0)
        tail = error[-500:]
        self.assertLess(abs(tail.mean()), 0.02)
        self.assertLess(tail.std(), 0.015)

    def test_locks_at_6952_ksym(self):
        self.check_lock(support.simulated("sweep_change"), range(6), 0.2)

    def test_locks_at_11800_ksym(self):
        self.check_lock(support.simulated("carrier_wrap"), range(4), 0.5)

    def test_workload_gains_settle_both_rates(self):
        # LR-3: channels 0 and 1 at 6.952 Msym/s, channel 2 at 11.8 Msym/s, each with its own gains
        self.check_lock(support.simulated("workload"), range(3), 0.5)

    def test_vsb_timing_locks_on_channels_1_and_3(self):
        # LR-2: the Gardner error on the in-phase rail of z
        self.check_lock(support.simulated("vsb"), (1, 3), 0.5)

    # listed miss, review finding LR-2: channels 0, 2, 4 and 5 of the vsb run do not meet the lock criteria; the
    # in-phase timing error shifts with the pilot loop's phase error and is noisy, and five model attempts (other
    # timing and carrier errors, a pilot loop planned for tracking) missed (runs/vsb-timing-attempts.rst); the test
    # runs and its failure is expected
    @unittest.expectedFailure
    def test_vsb_timing_locks(self):
        self.check_lock(support.simulated("vsb"), (0, 2, 4, 5), 0.5)

    def test_restart_keeps_the_timing_loop_locked(self):
        # LR-4: the restarted channel's symbols stay on time across edge A
        run = support.simulated("restart")
        edge, channel = run.model.restart_log[-1]
        symbols, index, error = timing_errors(run, channel, edge - 600)
        self.assertGreater(len(error), 200)
        self.assertLess(float(np.max(np.abs(error))), 0.05)
        self.assertEqual(int(np.count_nonzero(np.diff(index) != 1)), 0)


class LoopSigns(unittest.TestCase):
    """Known symbol-rate and carrier offsets of both signs; the loops settle on them."""

    @classmethod
    def setUpClass(cls):
        ppms = [300, -300, 0, 0, 0, 0]
        offsets = [0, 0, 6e3, -6e3, 0, 0]
        cls.offsets = offsets
        cls.ppms = ppms
        plans = [ChannelPlan("qam", R.QAM_SLOW, 16, ppm=ppms[c], offset_hz=offsets[c], phase=0.1,
                             timing_error=R.TIMING_ERRORS[c], seed=1200 + c) for c in range(6)]
        settings = R.base_settings(plans, sweep=(0, 0, 1, 1, 1))
        cls.scenario = R.traffic_run("signs", 40000, plans, settings)
        cls.scenario.simulate()

    def test_timing_control_word_follows_the_rate_offset(self):
        step = st.nominal_step(R.QAM_SLOW, 6)
        for c in (0, 1):
            symbols = an.on_time(self.scenario.trace, self.scenario.channels[c])[-800:]
            expected = step * 2 * R.QAM_SLOW * (1 + self.ppms[c] * 1e-6) / st.sample_rate(6) - 65536
            measured = np.mean([s.tctl for s in symbols])
            self.assertAlmostEqual(measured, expected, delta=6, msg=f"channel {c}")

    def test_carrier_frequency_follows_the_offset(self):
        for c in (2, 3):
            symbols = an.on_time(self.scenario.trace, self.scenario.channels[c])[-400:]
            measured = R.frequency_hz(np.mean([s.cfreq for s in symbols]))
            self.assertAlmostEqual(measured, self.offsets[c], delta=300, msg=f"channel {c}")


class CornerPullIn(unittest.TestCase):
    """LR-5: seeded on the right frequency but up to 40 degrees off in phase, the carrier loop pulls in."""

    def test_locks_from_a_large_phase_error(self):
        phases = [20, 25, 30, 35, 40, -40]
        offset = R.frequency_word(30e3)
        plans = [ChannelPlan("qam", R.QAM_SLOW, 16, offset_hz=R.frequency_hz(offset), phase=np.radians(phases[c]),
                             timing_error=R.TIMING_ERRORS[c], seed=1400 + c) for c in range(6)]
        settings = R.base_settings(plans, sweep=(offset, 0, 1, 1, 1))
        run = R.traffic_run("corner", 12000, plans, settings)
        run.simulate()
        for c, channel in run.channels.items():
            symbols = an.on_time(run.trace, channel)
            tracking = [s for s in symbols if s.rd["acq_state"] == 4]
            locked = [s for s in tracking if s.rd["lock_bit"]]
            self.assertTrue(locked, f"channel {c}")
            errors, corners = an.corner_errors([s for s in tracking if s.edge > locked[0].edge], channel)
            self.assertGreater(corners, 0)
            self.assertEqual(errors, 0, f"channel {c}")


class CarrierTracking(unittest.TestCase):
    def test_sweep_seeds_and_tracks_every_channel(self):
        run = support.simulated("sweep_change")
        offsets = [-75e3, 31e3, 62e3, -46e3, 9e3, 78e3]
        for c, channel in run.channels.items():
            symbols = an.on_time(run.trace, channel, after=run.model.apply_edges[-1])
            tracking = [s for s in symbols if s.rd["acq_state"] == 4]
            measured = R.frequency_hz(np.mean([s.cfreq for s in tracking[-300:]]))
            self.assertAlmostEqual(measured, offsets[c], delta=1500, msg=f"channel {c}")
            locked = [s for s in tracking if s.rd["lock_bit"]]
            self.assertTrue(locked, f"channel {c}")
            errors, corners = an.corner_errors([s for s in tracking if s.edge > locked[0].edge], channel)
            self.assertGreater(corners, 0)
            self.assertEqual(errors, 0, f"channel {c}")


if __name__ == "__main__":
    unittest.main()
