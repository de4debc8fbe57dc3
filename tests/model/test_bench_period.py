"""Bench periods of both grades: no pclk edge meets a clk_dsp edge, nor a change of rst_n or test_mode."""

import pathlib
import unittest

import numpy as np

import support  # noqa: F401
import ctr_model as cm
from grades import G142, G160

CASES = pathlib.Path(__file__).resolve().parents[2] / "tests" / "cases"

# cycles that the bench runs past the last stimulus word
TAIL_CYCLES = 64

RST_N = 1 << 29
TEST_MODE = 1 << 24
HOLD = 1 << 30


def period_ps(case):
    return G160.period_ps if case.startswith(G160.prefix) else G142.period_ps


def stimulus(case):
    return np.array([int(line, 16) for line in (CASES / case / "stim.hex").read_text().split()], dtype=np.int64)


def first_cycle(case):
    """The cycle of the folder's first stim word: 0 for a run, F (meta word 0) for a part, which has a bus.hex."""
    if not (CASES / case / "bus.hex").exists():
        return 0
    return int((CASES / case / "meta.hex").read_text().split()[0], 16)


def on_pclk_edge(times_ps):
    """Which of these instants fall on a rising pclk edge."""
    return (times_ps >= cm.PCLK_OFFSET) & ((times_ps - cm.PCLK_OFFSET) % cm.PCLK_PERIOD == 0)


def meeting_edges(period, cycles, first=0, held=()):
    """clk_dsp edges k from first to first + cycles - 1 whose rising edge falls on a pclk edge; held edges
    (stim bit 30 of a part) have none."""
    k = np.setdiff1d(np.arange(first, first + cycles, dtype=np.int64), np.asarray(held, dtype=np.int64))
    return k[on_pclk_edge(period * (k + 1))]


def meeting_changes(stim, period, first=0):
    """Words k whose rst_n or test_mode differs from word k - 1 and whose drive instant, period / 2 before
    edge k, falls on a pclk edge. The bench holds rst_n 1 and test_mode 0 past the last word, and a part
    starts after such words of its host."""
    words = np.concatenate([[RST_N] * bool(first), stim, [RST_N]]).astype(np.int64) & (RST_N | TEST_MODE)
    k = np.flatnonzero(np.diff(words) != 0) + (first if first else 1)
    return k[on_pclk_edge(period * (k + 1) - period // 2)]


class BenchPeriod(unittest.TestCase):
    """The model orders the two domains' updates at one instant otherwise than the simulator, so none may meet."""

    def cases(self):
        names = sorted(path.name for path in CASES.iterdir() if (path / "stim.hex").exists())
        self.assertIn("g160_qam_fast", names)
        self.assertIn("apb_reset", names)
        return names

    def test_no_clk_dsp_edge_on_a_pclk_edge(self):
        for case in self.cases():
            with self.subTest(case=case):
                stim = stimulus(case)
                first = first_cycle(case)
                held = first + np.flatnonzero(stim & HOLD)
                self.assertEqual(meeting_edges(period_ps(case), len(stim) + TAIL_CYCLES, first, held).tolist(), [])

    def test_no_rst_n_or_test_mode_change_on_a_pclk_edge(self):
        # at 6.24 ns the drive instant of every word k = 62 (mod 125) falls on a pclk edge; at 7.04 ns none does
        for case in self.cases():
            with self.subTest(case=case):
                self.assertEqual(meeting_changes(stimulus(case), period_ps(case), first_cycle(case)).tolist(), [])

    def test_the_checks_find_a_meeting(self):
        self.assertEqual(meeting_edges(6250, 40).tolist(), [7, 23, 39])
        release = np.array([0] * 62 + [RST_N] * 10, dtype=np.int64)
        self.assertEqual(meeting_changes(release, G160.period_ps).tolist(), [62])
        self.assertEqual(meeting_changes(release, G142.period_ps).tolist(), [])
        # a part's words count from its first cycle, and a held edge is no edge
        self.assertEqual(meeting_changes(release[2:], G160.period_ps, 2).tolist(), [62])
        self.assertEqual(meeting_edges(6250, 40, 7, [23]).tolist(), [7, 39])


if __name__ == "__main__":
    unittest.main()
