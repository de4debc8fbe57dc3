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
            symbols, index, error = timing_errors(run, c, after)
            settle = an.settle_index(error, 0.05)
            self.assertLess(settle, settle_fraction * len(error), f"channel {c}")
            self.assertEqual(int(np.count_nonzero(np.diff(index[settle:]) != 1)), 0, f"channel {c}")
            tail = error[-500:]
            self.assertLess(abs(tail.mean()), 0.02, f"channel {c}")
            self.assertLess(tail.std(), 0.015, f"channel {c}")

    def test_locks_at_6952_ksym(self):
        self.check_lock(support.simulated("sweep_change"), range(6), 0.2)

    def test_locks_at_11800_ksym(self):
        self.check_lock(support.simulated("carrier_wrap"), range(4), 0.5)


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
