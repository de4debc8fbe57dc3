"""The reset_restart run of the bench's list repeats reset_traffic and then restart, interpolant for interpolant."""

import unittest

import support
import bench_runs as B
import directed_runs as dr


def responses(transfers, shift=0):
    return [(t.edge - shift, t.kind, t.address, t.prdata, t.mask, t.pslverr) for t in transfers]


class ResetRestart(unittest.TestCase):
    """Each part gives the output stream and APB responses of its own run, so every check of both runs stands."""

    @classmethod
    def setUpClass(cls):
        cls.merged = support.simulated("reset_restart")
        cls.first = support.simulated("reset_traffic")
        cls.second = support.simulated("restart")

    def test_second_part_starts_in_phase_with_pclk(self):
        self.assertEqual(self.merged.restart_start % dr.ALIGN_CYCLES, 0)
        self.assertGreaterEqual(self.merged.restart_start, len(self.first.stim) + B.DRAIN_CYCLES)

    def test_first_part_is_reset_traffic(self):
        start = self.merged.restart_start
        self.assertEqual([o for o in self.merged.outputs if o[0] < start], self.first.outputs)
        count = len(self.first.transfers)
        self.assertEqual(responses(self.merged.transfers[:count]), responses(self.first.transfers))

    def test_second_part_is_restart(self):
        start = self.merged.restart_start
        shifted = [(edge + start, word) for edge, word in self.second.outputs]
        self.assertEqual([o for o in self.merged.outputs if o[0] >= start], shifted)
        count = len(self.first.transfers)
        shift = start // dr.ALIGN_CYCLES * dr.ALIGN_PCLK
        self.assertEqual(responses(self.merged.transfers[count:], shift), responses(self.second.transfers))
        self.assertEqual(self.merged.restarted, self.second.restarted)


if __name__ == "__main__":
    unittest.main()
