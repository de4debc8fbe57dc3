"""VSB lock detector: the low-passed in-phase pilot level against VLOCK; the QAM lock detector beside it."""

import unittest

import numpy as np

import support
import bench_runs as B
import ctr_model as cm
import datapath as dp
import registers as rg
import runs as R
from runs import ChannelPlan

# symbols from START by which the lock bit is 1 for good, by carrier gains KPC, KIC (plan, VSB lock)
LOCK_WITHIN = {(2, 8): 2000, (4, 10): 3000}
FAR_RUN_CYCLES = 120000
FAR_HZ = 20e3


def on_time(run, channel, after):
    return [s for s in run.trace if s.tag == channel and s.ontime and s.edge > after]


def lock_history(symbols):
    return np.array([s.write_c["lock_bit"] for s in symbols])


def locked_from(history):
    """Index of the first symbol from which the lock bit stays 1 to the end, or None."""
    if not history[-1]:
        return None
    return len(history) - int(np.argmin(history[::-1])) if not history.all() else 0


def vsb_plans(offsets, pilot=R.st.VSB_PILOT, start_hz=40e3):
    return [ChannelPlan("vsb", R.VSB_RATE, offset_hz=start_hz + offsets[c], phase=0.5 * c,
                        timing_error=R.TIMING_ERRORS[c], seed=700 + c, start_hz=start_hz, pilot=pilot)
            for c in range(R.NUM_CH)]


def simulated_plans(name, plans, carrier, cycles=FAR_RUN_CYCLES):
    run = R.traffic_run(name, cycles, plans, R.base_settings(plans, carrier=carrier, lock=B.VSB_LOCK))
    run.simulate()
    return run


class PilotAverage(unittest.TestCase):
    def test_average_moves_towards_the_input_and_never_past_it(self):
        rng = np.random.default_rng(3)
        for _ in range(20000):
            average = int(rng.integers(-32768, 32753))
            z_i = int(rng.integers(-2048, 2048))
            target = 16 * z_i
            after = dp.pilot_average(average, z_i)
            self.assertLessEqual(min(average, target), after)
            self.assertLessEqual(after, max(average, target))

    def test_average_settles_on_a_constant_pilot(self):
        average = 0
        for _ in range(20 * (1 << dp.PILOT_SHIFT)):
            average = dp.pilot_average(average, 114)
        self.assertLessEqual(abs(average - 16 * 114), 1 << (dp.PILOT_SHIFT - 1))


class PullIn(unittest.TestCase):
    """A VSB channel whose pilot loop pulls in shows lock within LOCK_WITHIN symbols of START, and keeps it."""

    def check(self, name, channel, symbols, gains):
        with self.subTest(run=name, channel=channel):
            start = locked_from(lock_history(symbols))
            self.assertIsNotNone(start)
            self.assertLess(start, LOCK_WITHIN[gains])

    def test_vsb_run(self):
        run = support.simulated("vsb")
        for c in range(R.NUM_CH):
            self.check("vsb", c, on_time(run, c, run.model.apply_edges[-1]), (2, 8))

    def test_acquisition_run_after_each_start(self):
        run = support.simulated("acquisition")
        first, second = run.model.apply_edges
        for c in sorted(B.VSB_PILOTS):
            self.check("acquisition, first start", c, [s for s in on_time(run, c, first) if s.edge < second],
                       (4, 10))
            self.check("acquisition, restart", c, on_time(run, c, second), (4, 10))

    def test_lock_holds_over_9000_symbols(self):
        # pilots within 6 kHz of f_vsb at KPC, KIC 2, 8 and within 4 kHz at 4, 10 (plan, VSB lock)
        cases = {(2, 8): [0, 2e3, -2e3, 4e3, -4e3, 6e3], (4, 10): [0, 1e3, -1e3, 2e3, -3e3, 4e3]}
        for carrier, offsets in cases.items():
            run = simulated_plans(f"long_lock_{carrier[0]}_{carrier[1]}", vsb_plans(offsets), carrier)
            for c in range(R.NUM_CH):
                symbols = on_time(run, c, run.model.apply_edges[-1])
                self.assertGreater(len(symbols), 9000)
                self.check(run.name, c, symbols, carrier)

    def test_pilot_alone_locks_at_once(self):
        run = support.simulated("workload")
        history = lock_history(on_time(run, 4, run.model.apply_edges[0]))
        self.assertLess(locked_from(history), 100)


class NeverLocks(unittest.TestCase):
    """Channels that must never show lock over 10,000 symbols."""

    def check_never(self, run):
        for c in range(R.NUM_CH):
            with self.subTest(run=run.name, channel=c):
                symbols = on_time(run, c, run.model.apply_edges[-1])
                self.assertGreater(len(symbols), 9000)
                self.assertEqual(int(lock_history(symbols).sum()), 0)
                self.assertEqual(symbols[-1].write_c["acq_state"], cm.VSB)

    def test_pilot_outside_the_pull_in_range(self):
        # with KPC 4 and KIC 10 the pilot loop does not pull in from 50 kHz and more within the run
        offsets = [50e3, -50e3, 70e3, -70e3, 100e3, -100e3]
        run = simulated_plans("far_pilot", vsb_plans(offsets), carrier=(4, 10))
        self.check_never(run)
        for c in range(R.NUM_CH):
            with self.subTest(channel=c):
                symbols = on_time(run, c, run.model.apply_edges[-1])
                carrier = np.mean([R.frequency_hz(s.rd["cint"] / 16) - 40e3 for s in symbols[-1000:]])
                self.assertGreater(abs(carrier - offsets[c]), FAR_HZ)

    def test_no_pilot(self):
        offsets = [0, 3e3, -3e3, 6e3, -6e3, 1e3]
        self.check_never(simulated_plans("no_pilot", vsb_plans(offsets, pilot=0.0), carrier=(2, 8)))


class Separation(unittest.TestCase):
    """VLOCK acts only on VSB channels and LOCK_ERR only on QAM channels."""

    def rerun(self, name, address, value):
        run = B.BUILDERS[name]()
        for t in run.transfers:
            if t.kind == 1 and t.address == address:
                t.data = value
        run.simulate()
        return run

    def test_qam_lock_follows_the_carrier_error_count(self):
        run = support.simulated("sweep_change")
        cfg = run.model.active
        for c in range(R.NUM_CH):
            with self.subTest(channel=c):
                tracked = [s for s in run.trace if s.tag == c and s.rd["acq_state"] == cm.TRACK
                           and s.error_c is not None and s.edge > run.model.apply_edges[-1]]
                self.assertGreater(len(tracked), 100)
                for s in tracked:
                    count = s.rd["lock_cnt"]
                    count = min(count + 1, 31) if abs(s.error_c) < cfg.lock_err else max(count - 1, 0)
                    bit = 1 if count >= cfg.lock_on else 0 if count <= cfg.lock_off else s.rd["lock_bit"]
                    self.assertEqual((s.write_c["lock_bit"], s.write_c["lock_cnt"]), (bit, count))

    def test_vlock_leaves_qam_channels(self):
        base = support.simulated("acquisition")
        other = self.rerun("acquisition", rg.VLOCK, 1)
        for c in (0, 2, 4):
            with self.subTest(channel=c):
                mine = [(s.edge, s.write_c["lock_bit"], s.write_c["lock_cnt"]) for s in base.trace if s.tag == c]
                theirs = [(s.edge, s.write_c["lock_bit"], s.write_c["lock_cnt"]) for s in other.trace if s.tag == c]
                self.assertEqual(mine, theirs)

    def test_lock_err_leaves_vsb_channels(self):
        base = support.simulated("vsb")
        other = self.rerun("vsb", rg.LOCK, R.lock_word(1, 24, 8))
        for c in range(R.NUM_CH):
            with self.subTest(channel=c):
                mine = [(s.edge, s.write_c["lock_bit"], s.write_c["lock_cnt"]) for s in base.trace if s.tag == c]
                theirs = [(s.edge, s.write_c["lock_bit"], s.write_c["lock_cnt"]) for s in other.trace if s.tag == c]
                self.assertEqual(mine, theirs)

    def test_vlock_waits_for_apply(self):
        # the vsb run writes VLOCK = 2047 and then CLEAR_ERR alone: the active level stays, and so do the lock bits
        run = support.simulated("vsb")
        write = next(t for t in run.transfers if t.kind == 1 and t.address == rg.VLOCK and t.data == 0x7FF)
        self.assertEqual(run.model.active.pilot_level, R.PILOT_LOCK_LEVEL)
        self.assertEqual(run.model.apb_regs[rg.VLOCK], 0x7FF)
        later = [t for t in run.transfers if t.kind == 2 and t.address == rg.STATUS and t.edge > write.edge]
        self.assertGreater(len(later), 2)
        for t in later:
            self.assertEqual(t.prdata & 0x3F00, 0x3F00)

    def test_vlock_reset_value_shows_no_vsb_lock(self):
        run = self.rerun("vsb", rg.VLOCK, 0x7FF)
        for c in range(R.NUM_CH):
            with self.subTest(channel=c):
                self.assertEqual(int(lock_history(on_time(run, c, 0)).sum()), 0)


if __name__ == "__main__":
    unittest.main()
