"""The timing NCO over the whole TSTEP range: one interpolant every W / 65536 input samples of a channel."""

import math
import unittest

import support
import datapath as dp
import parts as P

TAG_SHIFT = 25
SYM_BIT = 24


def channel_interpolants(part, channel):
    """Per interpolant of the channel in the part's traffic, in order: the index of its input sample among the
    channel's samples there; and the count of those samples."""
    samples = [s for s in part.trace if s.tag == channel and s.edge >= part.find("w")["start"]]
    return [n for n, s in enumerate(samples) if s.strobe], len(samples)


class TimingWidePart(unittest.TestCase):
    """The timing_wide part: constant inputs, tctl 0, TSTEP[c] from 0x10000 to 0xFFFFF."""

    @classmethod
    def setUpClass(cls):
        cls.bench = support.part("timing_wide")
        cls.outputs = cls.bench.part_outputs(cls.bench.model)

    def test_control_word_stays_zero(self):
        # the rates below hold only with d = 65536
        start = self.bench.find("w")["start"]
        self.assertEqual({s.tctl for s in self.bench.trace if s.edge >= start}, {0})

    def test_interpolant_count_is_65536_over_w(self):
        for c, w in enumerate(P.WIDE_STEPS):
            with self.subTest(channel=c, step=hex(w)):
                index, samples = channel_interpolants(self.bench, c)
                outputs = [out for _, out in self.outputs if (out >> TAG_SHIFT) & 7 == c]
                self.assertEqual(len(outputs), len(index))
                # the first sample strobes with mu 0; the rest follow at W / 65536 samples an interpolant
                expected = (samples - 1 - index[0]) * 65536 / w
                self.assertLessEqual(abs(len(index) - 1 - expected), 1.0)

    def test_spacing_is_floor_or_ceiling_of_w(self):
        for c, w in enumerate(P.WIDE_STEPS):
            with self.subTest(channel=c, step=hex(w)):
                index, _ = channel_interpolants(self.bench, c)
                gaps = {b - a for a, b in zip(index[1:], index[2:])}
                self.assertLessEqual(gaps, {math.floor(w / 65536), math.ceil(w / 65536)})

    def test_symbols_and_midpoints_alternate(self):
        for c in range(len(P.WIDE_STEPS)):
            with self.subTest(channel=c):
                symbols = [(out >> SYM_BIT) & 1 for _, out in self.outputs if (out >> TAG_SHIFT) & 7 == c]
                self.assertTrue(all(a != b for a, b in zip(symbols, symbols[1:])))


class TimingNcoRange(unittest.TestCase):
    """The NCO alone at the largest W and every control word's extremes: tacc stays below 2^20 + 2^16."""

    def test_largest_step_rate(self):
        tacc, onflag, strobes, count = 0, 0, 0, 200000
        for _ in range(count):
            strobe, mu, ontime, tacc, onflag = dp.timing_nco(tacc, onflag, 0, 0xFFFFF)
            strobes += strobe
            self.assertLess(tacc, 2 ** 20 + 2 ** 16)
        self.assertLessEqual(abs(strobes - count * 65536 / 0xFFFFF), 2)

    def test_extreme_control_words_keep_tacc_in_21_bits(self):
        for control in (-32768, 32767):
            with self.subTest(control=control):
                tacc, onflag = 0, 0
                for _ in range(5000):
                    strobe, mu, ontime, tacc, onflag = dp.timing_nco(tacc, onflag, control, 0xFFFFF)
                    self.assertTrue(0 <= tacc < 2 ** 20 + 2 ** 16)


if __name__ == "__main__":
    unittest.main()
