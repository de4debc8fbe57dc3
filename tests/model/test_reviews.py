"""Plan-review findings DR-1, DR-2, DR-3, DR-4, DR-6 and DR-8, each shown on a run of the model."""

import unittest

import numpy as np

import support
import analysis as an
import registers as rg
import runs as R
import traffic as tr
from runs import ChannelPlan


class LoopLatency(unittest.TestCase):
    """DR-1: the timing word moves the channel's second next sample, at both QAM rates."""

    def test_references_show_twelve_cycles(self):
        for name in ("workload", "timing_slow"):
            run = support.simulated(name)
            for loop, (channel, edge) in (("carrier", run.carrier_latency), ("timing", run.timing_latency)):
                other = run.simulate(suppress={loop: (channel, edge)}, keep_trace=False)
                first = support.bench_runs.first_difference(run.outputs, other.outputs, channel, edge)
                self.assertEqual(first - edge, 12, f"{name} {loop}")


class OneInterpolantPerSample(unittest.TestCase):
    """DR-2: 11.8 Msym/s with the largest timing offsets and gains."""

    def setUp(self):
        self.run = support.simulated("qam_fast")

    def test_step_clamp_is_exercised(self):
        clamped = [s for s in self.run.trace if 65536 + s.tctl > self.run.model.active.steps[s.tag]]
        self.assertGreater(len(clamped), 1000)

    def test_no_lost_symbol_after_pull_in(self):
        for c, channel in self.run.channels.items():
            symbols = an.on_time(self.run.trace, channel, after=self.run.model.apply_edges[-1])
            index, _ = an.timing_phase(symbols, channel)
            self.assertEqual(int(np.count_nonzero(np.diff(index[300:]) != 1)), 0, f"channel {c}")

    def test_at_most_one_interpolant_per_sample(self):
        per_sample = {}
        for s in self.run.trace:
            per_sample[s.edge] = per_sample.get(s.edge, 0) + int(s.strobe)
        self.assertLessEqual(max(per_sample.values()), 1)
        edges = [e for e, w in self.run.outputs]
        self.assertEqual(len(edges), len(set(edges)))


class PhaseWraps(unittest.TestCase):
    """DR-3: a long run with carrier offsets of both signs past many phase wraps."""

    def setUp(self):
        self.run = support.simulated("carrier_wrap")

    def wraps(self, channel, sign):
        phases = [s.cphase for s in self.run.trace if s.tag == channel and s.edge > 20000]
        steps = np.diff(phases)
        return int(np.count_nonzero(sign * steps < -(1 << 19)))

    def test_phase_wraps_both_ways(self):
        self.assertGreater(self.wraps(0, 1), 100)
        self.assertGreater(self.wraps(4, -1), 100)

    def test_loops_hold_the_offsets_across_the_wraps(self):
        offsets = {0: 612e3, 1: 563e3, 4: -602e3, 5: -597e3}
        for c, offset in offsets.items():
            symbols = [s for s in self.run.trace if s.tag == c and s.strobe and s.ontime and s.edge > 40000]
            measured = R.frequency_hz(np.mean([s.cfreq for s in symbols]))
            self.assertAlmostEqual(measured, offset, delta=3000, msg=f"channel {c}")


class DerotationAtMu(unittest.TestCase):
    """DR-4: 256-QAM at 6.952 Msym/s with a 600 kHz offset."""

    def test_tone_phase_is_independent_of_mu(self):
        frequency = R.frequency_word(600e3)
        plans = [ChannelPlan("tone", R.QAM_SLOW, offset_hz=R.frequency_hz(frequency), amplitude=1500, phase=0.3 * c,
                             timing_gains=(15, 15)) for c in range(6)]
        settings = R.base_settings(plans, threshold=0xFFFF, sweep=(frequency, 0, 1, 1, 1))
        settings.append((rg.MODE, ((1 << 6) - 1) << 8))
        run = R.traffic_run("tone", 8000, plans, settings)
        run.simulate()
        for c in range(6):
            angles = np.degrees([np.angle(complex(s.z_i, s.z_q)) for s in run.trace
                                 if s.tag == c and s.strobe and s.edge > 1000])
            spread = np.ptp((angles - angles[0] + 180) % 360)
            self.assertLess(spread, 1.0, f"channel {c}")

    def test_no_corner_decision_error_after_lock(self):
        run = support.simulated("qam256_offset")
        failures = []
        for c, channel in run.channels.items():
            after = run.model.apply_edges[-1]
            symbols = [s for s in an.on_time(run.trace, channel, after=after) if s.rd["acq_state"] == 4]
            locked = [s for s in symbols if s.rd["lock_bit"]]
            self.assertTrue(locked, f"channel {c}")
            errors, corners = an.corner_errors([s for s in symbols if s.edge > locked[0].edge], channel)
            self.assertGreater(corners, 0)
            if errors:
                failures.append(f"channel {c}: {errors} of {corners} corner points")
        self.assertEqual(failures, [])


class SweepChange(unittest.TestCase):
    """DR-6: K and f_start change mid-sweep; the sweep and its seed use the new grid alone."""

    def setUp(self):
        self.run = support.simulated("sweep_change")
        self.model = self.run.model

    def test_apply_restarts_every_sweeping_channel(self):
        second = self.model.apply_edges[1]
        self.assertEqual(sorted(c for e, c in self.model.restart_log if e == second), list(range(6)))
        before = [s for s in self.run.trace if s.tag == 0 and s.edge < second and s.rd["acq_state"] == 2]
        self.assertGreater(max(s.rd["acq_pass"] for s in before), 0)

    def test_sweep_uses_one_grid(self):
        second = self.model.apply_edges[1]
        f_start, f_step = R.frequency_word(-96e3), R.frequency_word(8e3)
        grid = {f_start + k * f_step for k in range(24)}
        for s in self.run.trace:
            if s.edge > second and s.rd["acq_state"] == 2:
                self.assertIn(s.write_c["cfreq"], grid)

    def test_seed_is_the_first_peak_of_the_new_words(self):
        f_start, f_step = R.frequency_word(-96e3), R.frequency_word(8e3)
        for c in range(6):
            words = self.model.memory[c][:24]
            index = words.index(max(words))
            self.assertEqual(self.model.peak[c], index)
            seed = [s for s in self.run.trace if s.tag == c and s.peak is not None][-1]
            self.assertEqual(seed.write_c["cfreq"], f_start + index * f_step)
        peaks = [t.prdata for t in self.run.transfers if t.kind == 2 and rg.PEAK <= t.address < rg.PEAK + 24]
        self.assertEqual(peaks, self.model.peak)


class RestartUnderTraffic(unittest.TestCase):
    """DR-8: one channel restarted by its MODE restart bit and APPLY; the others are untouched."""

    def test_other_channels_are_bit_identical(self):
        run = support.simulated("restart")
        quiet = support.bench_runs.restart()
        for t in quiet.transfers:
            if t.kind == 1 and t.address == rg.MODE and t.edge > tr.pclk_after(run.model.apply_edges[-2]):
                t.data &= ~(0x3F << 8)
        quiet.simulate(keep_trace=False)
        restart_edge = run.model.restart_log[-1][0]
        for c in range(6):
            mine = [o for o in run.outputs if (o[1] >> 25) & 7 == c]
            theirs = [o for o in quiet.outputs if (o[1] >> 25) & 7 == c]
            if c == run.restarted:
                self.assertNotEqual(mine, theirs)
                # a sample with edge 0 at A - 1 reads the cleared phase in stage 2
                self.assertEqual([o for o in mine if o[0] - 7 < restart_edge - 1],
                                 [o for o in theirs if o[0] - 7 < restart_edge - 1])
            else:
                self.assertEqual(mine, theirs, f"channel {c}")

    def test_only_the_restarted_channel_leaves_tracking(self):
        run = support.simulated("restart")
        restart_edge = run.model.restart_log[-1][0]
        self.assertEqual([c for e, c in run.model.restart_log if e == restart_edge], [run.restarted])


if __name__ == "__main__":
    unittest.main()
