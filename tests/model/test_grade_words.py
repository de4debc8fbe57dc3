"""Timing steps and carrier words of the graded runs at 142 and 160 MHz, from the specification's formulas."""

import math
import unittest

import support  # noqa: F401
import bench_runs as B
import registers as rg
from grades import G142, G160

# clk_dsp rate of each grade as the specification states it, not as the model derives it
CLOCK_HZ = {G142.name: 142e6, G160.name: 160e6}
NUM_CH = 6

# frequencies in Hz that each run writes, by register, in the order of its writes (Callirrhoe-CTR ports and
# registers, Settings by clock rate)
FREQUENCIES = {
    "acquisition": {rg.SWEEP_START: [-200e3], rg.SWEEP_STEP: [25e3],
                    rg.VSTART + 4: [-146e3, -154e3], rg.VSTART + 12: [124e3, 117e3], rg.VSTART + 20: [27e3, 33e3]},
    "sweep_change": {rg.SWEEP_START: [-100e3, -96e3], rg.SWEEP_STEP: [12.5e3, 8e3]},
    "qam_fast": {rg.SWEEP_START: [-80e3], rg.SWEEP_STEP: [10e3]},
    "carrier_wrap": {rg.SWEEP_START: [450e3], rg.SWEEP_STEP: [12.5e3], rg.VSTART + 16: [-600e3],
                     rg.VSTART + 20: [-600e3]},
    "qam256_offset": {rg.SWEEP_START: [600e3], rg.SWEEP_STEP: [0.0]},
    "vsb": {rg.VSTART + 4 * c: [40e3] for c in range(NUM_CH)},
    "workload": {rg.SWEEP_START: [-200e3], rg.SWEEP_STEP: [25e3], rg.VSTART + 12: [40e3], rg.VSTART + 16: [40e3]},
}


def round_half_up(x):
    return math.floor(x + 0.5)


def sample_rate(grade):
    return CLOCK_HZ[grade.name] / NUM_CH


def tstep(grade, symbol_rate):
    """W = round(65536 Fs / (2 Rsym))."""
    return round_half_up(65536 * sample_rate(grade) / (2 * symbol_rate))


def carrier_word(grade, hz):
    """round(2^20 f / Fs) as S16, written as its low 16 bits."""
    return round_half_up(2 ** 20 * hz / sample_rate(grade)) & 0xFFFF


def writes(run, address):
    return [t.data for t in run.transfers if t.kind == 1 and t.address == address]


class GradeWords(unittest.TestCase):

    def check_run(self, name, grade):
        run = B.build(name, grade)
        for c, plan in enumerate(run.plans):
            with self.subTest(grade=grade.name, run=name, channel=c):
                self.assertEqual(writes(run, rg.TSTEP + 4 * c), [tstep(grade, plan.rate)])
        for address, frequencies in FREQUENCIES[name].items():
            with self.subTest(grade=grade.name, run=name, address=hex(address)):
                self.assertEqual(writes(run, address), [carrier_word(grade, hz) for hz in frequencies])

    def test_every_graded_run_is_listed(self):
        self.assertEqual(sorted(FREQUENCIES), sorted(B.GRADED))

    def test_words_at_142_mhz(self):
        for name in FREQUENCIES:
            self.check_run(name, G142)

    def test_words_at_160_mhz(self):
        for name in FREQUENCIES:
            self.check_run(name, G160)

    def test_formulas_give_the_documented_words(self):
        # a few words of the specification's tables, by hand
        self.assertEqual(tstep(G160, 11.8e6), 74052)
        self.assertEqual(tstep(G160, 6.952e6), 125692)
        self.assertEqual(carrier_word(G160, 600e3), 23593)
        self.assertEqual(carrier_word(G160, -200e3), -7864 & 0xFFFF)
        self.assertEqual(carrier_word(G142, 600e3), 26584)


if __name__ == "__main__":
    unittest.main()
