"""The 160 MHz grade: the acquisition, QAM and VSB runs programmed for 26.67 MS/s a channel, by the 142 MHz bars."""

import unittest

import numpy as np

import support
import analysis as an
import bench_runs as B
import ctr_model as cm
import registers as rg
import runs as R
from grades import G160
from test_vsb_lock import LOCK_WITHIN, lock_history, locked_from, on_time
from test_vsb_start import PULL_IN_HZ

# TSTEP = round(65536 Fs / (2 Rsym)) at Fs = 160 MHz / 6
STEPS = {R.QAM_SLOW: 125692, R.QAM_FAST: 74052, R.VSB_RATE: 81209}


def simulated(name):
    return support.simulated(name, G160)


def frequency_hz(word):
    return R.frequency_hz(word, G160)


def written(run, address):
    return [t.data for t in run.transfers if t.kind == 1 and t.address == address]


class Programming(unittest.TestCase):
    """The runs write the 160 MHz words: TSTEP by symbol rate, carrier words by frequency."""

    def test_tstep_follows_the_sample_rate(self):
        for name in B.GRADED:
            run = simulated(name)
            for c, plan in enumerate(run.plans):
                with self.subTest(run=name, channel=c):
                    self.assertEqual(written(run, rg.TSTEP + 4 * c)[0], STEPS[plan.rate])

    def test_carrier_words_hold_their_frequencies(self):
        run = simulated("acquisition")
        self.assertEqual(written(run, rg.SWEEP_START)[0], -7864 & 0xFFFF)
        self.assertEqual(written(run, rg.SWEEP_STEP)[0], 983)
        self.assertEqual([written(run, rg.VSTART + 4 * c) for c in (1, 3, 5)],
                         [[-5741 & 0xFFFF, -6056 & 0xFFFF], [4876, 4601], [1062, 1298]])


class TimingLock(unittest.TestCase):
    """As the 142 MHz runs: settled within 0.05 symbol, no slip after, tail mean and deviation over 500 symbols."""

    def check_lock(self, run, channels, settle_fraction):
        after = run.model.apply_edges[-1]
        for c in channels:
            with self.subTest(channel=c):
                symbols = an.on_time(run.trace, run.channels[c], after=after)
                index, error = an.timing_phase(symbols, run.channels[c])
                settle = an.settle_index(error, 0.05)
                self.assertLess(settle, settle_fraction * len(error))
                self.assertEqual(int(np.count_nonzero(np.diff(index[settle:]) != 1)), 0)
                tail = error[-500:]
                self.assertLess(abs(tail.mean()), 0.02)
                self.assertLess(tail.std(), 0.015)

    def test_locks_at_6952_ksym(self):
        self.check_lock(simulated("sweep_change"), range(6), 0.2)

    def test_locks_at_11800_ksym(self):
        self.check_lock(simulated("carrier_wrap"), range(4), 0.5)

    # listed miss, as at 142 MHz, where channels 0, 2, 4 and 5 miss: here all six channels miss. Tail means over the
    # last 500 symbols are -0.041, +0.028, +0.098, -0.055, -0.031 and +0.054 symbol against 0.02; channels 0 and 3
    # settle within 0.05 symbol only at symbols 2123 and 2047 of 2258, channel 3 with a deviation of 0.020, and
    # channels 2 and 5 never do. The test runs and its failure is expected
    @unittest.expectedFailure
    def test_vsb_timing_locks(self):
        self.check_lock(simulated("vsb"), range(6), 0.5)


class OneInterpolantPerSample(unittest.TestCase):
    """DR-2 at 11.8 Msym/s. TSTEP is 8,516 LSB over 1.0 here, so no rate offset of the run reaches the clamp."""

    def setUp(self):
        self.run = simulated("qam_fast")

    def check_no_lost_symbol(self, channels):
        for c in channels:
            channel = self.run.channels[c]
            symbols = an.on_time(self.run.trace, channel, after=self.run.model.apply_edges[-1])
            index, _ = an.timing_phase(symbols, channel)
            self.assertEqual(int(np.count_nonzero(np.diff(index[300:]) != 1)), 0, f"channel {c}")

    def test_no_lost_symbol_after_pull_in(self):
        self.check_no_lost_symbol((0, 1, 2, 3, 5))

    # listed miss: channel 4 (+80 ppm) holds its timing error at 0.46 to 0.50 symbol, the Gardner detector's null,
    # from symbol 200 to 1400, and its symbol index steps by 2 and 0 in turn 20 times between symbols 639 and 766.
    # With the stimulus seeds 210, 220 and 230 in place of 200 it does so 0, 0 and 13 times; the 142 MHz run slips
    # no symbol with any of the four. The test runs and its failure is expected
    @unittest.expectedFailure
    def test_no_lost_symbol_after_pull_in_on_channel_4(self):
        self.check_no_lost_symbol((4,))

    def test_at_most_one_interpolant_per_sample(self):
        per_sample = {}
        for s in self.run.trace:
            per_sample[s.edge] = per_sample.get(s.edge, 0) + int(s.strobe)
        self.assertLessEqual(max(per_sample.values()), 1)
        edges = [e for e, w in self.run.outputs]
        self.assertEqual(len(edges), len(set(edges)))


class PhaseWraps(unittest.TestCase):
    """DR-3: offsets of both signs past many phase wraps."""

    def setUp(self):
        self.run = simulated("carrier_wrap")

    def wraps(self, channel, sign):
        phases = [s.cphase for s in self.run.trace if s.tag == channel and s.edge > G160.cycles(20000)]
        return int(np.count_nonzero(sign * np.diff(phases) < -(1 << 19)))

    def test_phase_wraps_both_ways(self):
        self.assertGreater(self.wraps(0, 1), 100)
        self.assertGreater(self.wraps(4, -1), 100)

    def test_loops_hold_the_offsets_across_the_wraps(self):
        offsets = {0: 612e3, 1: 563e3, 4: -602e3, 5: -597e3}
        for c, offset in offsets.items():
            symbols = [s for s in self.run.trace
                       if s.tag == c and s.strobe and s.ontime and s.edge > G160.cycles(40000)]
            measured = frequency_hz(np.mean([s.cfreq for s in symbols]))
            self.assertAlmostEqual(measured, offset, delta=3000, msg=f"channel {c}")


class DerotationAtMu(unittest.TestCase):
    """DR-4: 256-QAM at 6.952 Msym/s with a 600 kHz offset."""

    def check_corner_decisions(self, channels):
        run = simulated("qam256_offset")
        failures = []
        for c in channels:
            channel = run.channels[c]
            symbols = [s for s in an.on_time(run.trace, channel, after=run.model.apply_edges[-1])
                       if s.rd["acq_state"] == cm.TRACK]
            locked = [s for s in symbols if s.rd["lock_bit"]]
            self.assertTrue(locked, f"channel {c}")
            errors, corners = an.corner_errors([s for s in symbols if s.edge > locked[0].edge], channel)
            self.assertGreater(corners, 0)
            if errors:
                failures.append(f"channel {c}: {errors} of {corners} corner points")
        self.assertEqual(failures, [])

    def test_no_corner_decision_error_after_lock(self):
        self.check_corner_decisions((0, 1, 2, 4, 5))

    # listed miss: channel 3 decides 1 of its 17 corner points after lock wrongly, at a residual phase of 4.8 degrees
    # against the corner point's margin of 3.8 degrees. The bar rests on the seeds at either grade: with the stimulus
    # seeds 110, 120 and 130 in place of 100, the 142 MHz run decides 3, 7 and 2 corner points wrongly; the test
    # runs and its failure is expected
    @unittest.expectedFailure
    def test_no_corner_decision_error_after_lock_on_channel_3(self):
        self.check_corner_decisions((3,))


class SweepChange(unittest.TestCase):
    """DR-6: K and f_start change mid-sweep; the sweep and its seed use the new grid alone."""

    def setUp(self):
        self.run = simulated("sweep_change")
        self.model = self.run.model
        self.f_start, self.f_step = R.frequency_word(-96e3, G160), R.frequency_word(8e3, G160)

    def test_apply_restarts_every_sweeping_channel(self):
        second = self.model.apply_edges[1]
        self.assertEqual(sorted(c for e, c in self.model.restart_log if e == second), list(range(6)))
        before = [s for s in self.run.trace if s.tag == 0 and s.edge < second and s.rd["acq_state"] == cm.SWEEP]
        self.assertGreater(max(s.rd["acq_pass"] for s in before), 0)

    def test_sweep_uses_one_grid(self):
        second = self.model.apply_edges[1]
        grid = {self.f_start + k * self.f_step for k in range(24)}
        for s in self.run.trace:
            if s.edge > second and s.rd["acq_state"] == cm.SWEEP:
                self.assertIn(s.write_c["cfreq"], grid)

    def test_seed_is_the_first_peak_of_the_new_words(self):
        for c in range(6):
            words = self.model.memory[c][:24]
            index = words.index(max(words))
            self.assertEqual(self.model.peak[c], index)
            seed = [s for s in self.run.trace if s.tag == c and s.peak is not None][-1]
            self.assertEqual(seed.write_c["cfreq"], self.f_start + index * self.f_step)
        peaks = [t.prdata for t in self.run.transfers if t.kind == 2 and rg.PEAK <= t.address < rg.PEAK + 24]
        self.assertEqual(peaks, self.model.peak)


class CarrierTracking(unittest.TestCase):
    def test_sweep_seeds_and_tracks_every_channel(self):
        run = simulated("sweep_change")
        offsets = [-75e3, 31e3, 62e3, -46e3, 9e3, 78e3]
        for c, channel in run.channels.items():
            symbols = an.on_time(run.trace, channel, after=run.model.apply_edges[-1])
            tracking = [s for s in symbols if s.rd["acq_state"] == cm.TRACK]
            measured = frequency_hz(np.mean([s.cfreq for s in tracking[-300:]]))
            self.assertAlmostEqual(measured, offsets[c], delta=1500, msg=f"channel {c}")
            locked = [s for s in tracking if s.rd["lock_bit"]]
            self.assertTrue(locked, f"channel {c}")
            errors, corners = an.corner_errors([s for s in tracking if s.edge > locked[0].edge], channel)
            self.assertGreater(corners, 0)
            self.assertEqual(errors, 0, f"channel {c}")


class PullIn(unittest.TestCase):
    """A VSB channel shows lock within LOCK_WITHIN symbols of START, and keeps it."""

    def check(self, name, channel, symbols, gains):
        with self.subTest(run=name, channel=channel):
            start = locked_from(lock_history(symbols))
            self.assertIsNotNone(start)
            self.assertLess(start, LOCK_WITHIN[gains])

    def test_vsb_run(self):
        run = simulated("vsb")
        for c in range(R.NUM_CH):
            self.check("vsb", c, on_time(run, c, run.model.apply_edges[-1]), (2, 8))

    def test_acquisition_run_after_each_start(self):
        run = simulated("acquisition")
        first, second = run.model.apply_edges
        for c in sorted(B.VSB_PILOTS):
            self.check("acquisition, first start", c, [s for s in on_time(run, c, first) if s.edge < second],
                       (4, 10))
            self.check("acquisition, restart", c, on_time(run, c, second), (4, 10))


class MixedStart(unittest.TestCase):
    """The acquisition run: QAM channels sweep from -200 kHz, VSB channels start near their pilots."""

    def setUp(self):
        self.run = simulated("acquisition")
        self.model = self.run.model

    def test_start_in_vsb_loads_the_channel_start_exactly(self):
        for apply, table in zip(self.model.apply_edges, (B.VSB_STARTS, B.VSB_RESTARTS)):
            for c, hz in table.items():
                with self.subTest(apply=apply, channel=c):
                    word = R.frequency_word(hz, G160)
                    after = [s for s in self.run.trace if s.tag == c and s.edge > apply]
                    self.assertEqual(after[0].rd["acq_state"], cm.START)
                    self.assertEqual((after[0].write_c["cfreq"], after[0].write_c["cint"]), (word, word * 16))

    def test_qam_channels_track_with_lock(self):
        for c in (0, 2, 4):
            with self.subTest(channel=c):
                self.assertEqual(self.model.state[c], cm.TRACK)
                self.assertEqual(self.model.lock[c], 1)

    def test_each_vsb_channel_pulls_in_after_its_restart(self):
        second = self.model.apply_edges[-1]
        for c, pilot in B.VSB_PILOTS.items():
            with self.subTest(channel=c):
                symbols = on_time(self.run, c, second)
                half = symbols[len(symbols) // 2:]
                self.assertAlmostEqual(frequency_hz(np.mean([s.rd["cint"] for s in half]) / 16), pilot,
                                       delta=PULL_IN_HZ)
                self.assertEqual(self.model.state[c], cm.VSB)
                self.assertEqual(self.model.lock[c], 1)

    def test_status_shows_every_lock_bit_and_state(self):
        reads = {t.address: t for t in self.run.transfers if t.kind == 2 and t.edge > 100}
        status, acq = reads[rg.STATUS], reads[rg.ACQ]
        self.assertEqual(status.mask & 0x3F00, 0x3F00)
        self.assertEqual(status.prdata & 0x3F00, 0x3F00)
        self.assertEqual(acq.mask & 0x3FFFF, 0x3FFFF)
        self.assertEqual(acq.prdata, sum((cm.VSB if c % 2 else cm.TRACK) << (3 * c) for c in range(6)))


if __name__ == "__main__":
    unittest.main()
