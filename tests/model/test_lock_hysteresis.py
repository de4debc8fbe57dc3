"""The lock detector's hysteresis in the qam256_offset run: STATUS reads while a count lies between LOCK_OFF and LOCK_ON."""

import copy
import unittest
from unittest import mock

import support
import bench_runs as B
import ctr_model as cm
import datapath as dp
import registers as rg


def lock_count_without_hysteresis(bit, count, good, lock_on, lock_off):
    """Mutant 29 of the mutants check: 'count_next <= cfg_lock_off' stuck at 1, so a count below LOCK_ON clears the bit."""
    count = min(count + 1, 31) if good else max(count - 1, 0)
    return int(count >= lock_on), count


class LockHysteresis(unittest.TestCase):
    """Each hysteresis read finds its channel locked with the count in the band, and reads lock 1 there."""

    def setUp(self):
        self.run = support.simulated("qam256_offset")
        self.reads = {t.edge: t for t in self.run.transfers if t.kind == 2 and t.address == rg.STATUS}

    def updates(self, channel):
        """(clk_dsp edge at which the status takes it, lock bit, count) of each lock update of channel in TRACK."""
        return [(s.edge + B.STATUS_STAGE, s.write_c["lock_bit"], s.write_c["lock_cnt"]) for s in self.run.trace
                if s.tag == channel and s.error_c is not None and s.rd["acq_state"] == cm.TRACK]

    def test_reads_inside_the_band(self):
        cfg = self.run.model.active
        self.assertEqual((cfg.lock_on, cfg.lock_off), (31, 16))
        self.assertGreaterEqual(len(self.run.hysteresis_reads), 3)
        period = self.run.grade.period_ps
        for c, edge in self.run.hysteresis_reads:
            t = self.reads[edge]
            bit = 1 << (8 + c)
            self.assertTrue(t.prdata & bit, f"channel {c}, pclk edge {edge}: lock bit expected 1")
            self.assertTrue(t.mask & bit, f"channel {c}, pclk edge {edge}: lock bit not compared")
            # every lock update from before the status window to the completing edge is locked and in the band
            start = cm.pclk_time(edge - 1 - B.STATUS_WINDOW)
            updates = self.updates(c)
            before = [u for u in updates if cm.clk_time(u[0], period) <= start]
            inside = [u for u in updates if start < cm.clk_time(u[0], period) <= cm.pclk_time(edge)]
            for when, locked, count in before[-1:] + inside:
                self.assertEqual(locked, 1, f"channel {c}, clk_dsp edge {when}")
                self.assertTrue(cfg.lock_off < count < cfg.lock_on, f"channel {c}, clk_dsp edge {when}: count {count}")

    def test_reads_catch_a_detector_without_hysteresis(self):
        self.assertGreaterEqual(len(self.run.hysteresis_reads), 3)
        mutated = copy.copy(self.run)
        with mock.patch.object(dp, "lock_count", lock_count_without_hysteresis):
            mutated.simulate(keep_trace=False)
        for c, edge in self.run.hysteresis_reads:
            expected = self.reads[edge]
            seen = next(t for t in mutated.transfers if t.edge == edge)
            self.assertTrue((seen.prdata ^ expected.prdata) & expected.mask & (1 << (8 + c)), f"pclk edge {edge}")


if __name__ == "__main__":
    unittest.main()
