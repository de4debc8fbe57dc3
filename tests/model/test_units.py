"""Unit arithmetic against hand-worked cases: Farrow, both NCOs, table, derotator, detectors, filters."""

import pathlib
import unittest

import support  # noqa: F401
import datapath as dp
from gen_sincos import render, table

W_FAST = 65722
W_SLOW = 111553


class Farrow(unittest.TestCase):
    def test_mu_zero_returns_base_sample(self):
        self.assertEqual(dp.farrow(100, -50, 37, 900, 0), 37)
        self.assertEqual(dp.farrow(-2048, 2047, -2048, 2047, 0), -2048)

    def test_ramp_is_exact(self):
        self.assertEqual(dp.farrow(0, -100, -200, -300, 16384), -175)
        self.assertEqual(dp.farrow(0, -100, -200, -300, 49152), -125)

    def test_known_parabola(self):
        # samples (400, 100, 0, 100) give y = 200 mu^2 - 100 mu
        self.assertEqual(dp.farrow_coefficients(400, 100, 0, 100), (400, -200))
        self.assertEqual(dp.farrow(400, 100, 0, 100, 16384), -12)
        self.assertEqual(dp.farrow(400, 100, 0, 100, 32768), 0)
        self.assertEqual(dp.farrow(400, 100, 0, 100, 65535), 100)

    def test_output_saturates(self):
        self.assertEqual(dp.farrow(-2048, 2047, 2047, -2048, 32768), 2047)


class TimingNco(unittest.TestCase):
    def test_strobe_with_fraction(self):
        self.assertEqual(dp.timing_nco(95536, 0, 0, W_SLOW), (True, 30000, True, 141553, 1))

    def test_no_strobe(self):
        self.assertEqual(dp.timing_nco(140000, 1, 0, W_SLOW), (False, 0, False, 74464, 1))

    def test_midpoint_toggles_flag(self):
        strobe, mu, ontime, tacc, onflag = dp.timing_nco(70000, 1, 0, W_SLOW)
        self.assertEqual((strobe, mu, ontime, onflag), (True, 4464, False, 0))

    def test_control_word_moves_the_next_interpolant(self):
        # DR-1: a new word changes mu of the very next sample
        self.assertEqual(dp.timing_nco(95536, 0, 100, W_SLOW)[1], 29900)
        self.assertEqual(dp.timing_nco(95536, 0, -100, W_SLOW)[1], 30100)

    def test_mu_clamps_at_zero(self):
        strobe, mu, ontime, tacc, onflag = dp.timing_nco(65536 + 10, 0, 100, W_SLOW)
        self.assertEqual((strobe, mu, tacc), (True, 0, 65446 - 65536 + W_SLOW))

    def test_step_clamp_keeps_one_interpolant_per_sample(self):
        # DR-2: at 11.8 Msym/s a large word clamps 1 + c to the nominal step
        tacc, onflag = 30000 + W_FAST, 0
        for _ in range(1000):
            strobe, mu, ontime, tacc, onflag = dp.timing_nco(tacc, onflag, 32767, W_FAST)
            self.assertTrue(strobe)
            self.assertEqual(mu, 30000)

    def test_negative_word_never_wraps_the_accumulator(self):
        # DR-2: word -200 LSB at a step of 1.0028 loses no interpolant
        tacc, onflag, strobes = 0, 0, 0
        for _ in range(20000):
            strobe, mu, ontime, tacc, onflag = dp.timing_nco(tacc, onflag, -200, W_FAST)
            strobes += strobe
            self.assertLess(tacc, 2 * W_FAST)
            self.assertTrue(0 <= mu < 65536)
        self.assertAlmostEqual(strobes, 20000 * 65336 / W_FAST, delta=2)


class CarrierNco(unittest.TestCase):
    def test_phase_wraps(self):
        # DR-3: the accumulator wraps instead of saturating
        self.assertEqual(dp.carrier_advance((1 << 20) - 100, 4431, 0), (0, 4331))
        self.assertEqual(dp.carrier_advance(50, -4431, 0), (0, (1 << 20) + 50 - 4431))

    def test_phase_at_mu(self):
        self.assertEqual(dp.carrier_advance(0, 26584, 32768)[0], 13292)
        self.assertEqual(dp.carrier_advance(0, -26584, 32768)[0], -13292)

    def test_table_address_wraps(self):
        self.assertEqual(dp.table_address((1 << 20) - 100, 300), 0)
        self.assertEqual(dp.table_address((1 << 20) - 1, 0), 0)
        self.assertEqual(dp.table_address(1023 * 1024 + 511, 0), 1023)
        self.assertEqual(dp.table_address(512, 0), 1)


class SineTable(unittest.TestCase):
    def test_table_values(self):
        s = table()
        self.assertEqual((s[0], s[1], s[64], s[128], s[256]), (0, 13, 783, 1447, 2047))
        self.assertEqual(len(s), 257)

    def test_quadrants(self):
        self.assertEqual(dp.sincos(0), (0, 2047))
        self.assertEqual(dp.sincos(128), (1447, 1447))
        self.assertEqual(dp.sincos(256), (2047, 0))
        self.assertEqual(dp.sincos(512), (0, -2047))
        self.assertEqual(dp.sincos(640), (-1447, -1447))
        self.assertEqual(dp.sincos(768), (-2047, 0))

    def test_generated_rom_is_current(self):
        rom = pathlib.Path(__file__).resolve().parents[2] / "rtl" / "ctr_sincos_rom.sv"
        self.assertEqual(rom.read_text(), render())
        self.assertIn("9'd128: value = 12'sd1447;", render())


class Derotator(unittest.TestCase):
    def test_quarter_turn_back(self):
        self.assertEqual(dp.derotate(0, 1000, *dp.sincos(256)), (1000, 0))
        self.assertEqual(dp.derotate(1000, 0, *dp.sincos(256)), (0, -1000))

    def test_zero_phase_keeps_value(self):
        self.assertEqual(dp.derotate(1000, -500, *dp.sincos(0)), (1000, -500))

    def test_saturates(self):
        self.assertEqual(dp.derotate(2047, 2047, *dp.sincos(128)), (2047, 0))


class Detectors(unittest.TestCase):
    def test_gardner_sign_late_is_positive(self):
        self.assertEqual(dp.gardner_error(dp.gardner_product(500, 0, -500, 0, 100, 0, 0)), 98)
        self.assertEqual(dp.gardner_error(dp.gardner_product(500, 0, -500, 0, -100, 0, 0)), -98)

    def test_gardner_vsb_uses_twice_the_in_phase_rail(self):
        self.assertEqual(dp.gardner_product(500, 300, -500, -300, 100, 50, 0), 130000)
        self.assertEqual(dp.gardner_product(500, 300, -500, -300, 100, 50, 1), 200000)
        self.assertEqual(dp.gardner_error(130000), 127)
        self.assertEqual(dp.gardner_error(200000), 195)
        self.assertEqual(dp.gardner_error(1 << 26), 32767)

    def test_corner_error_sign(self):
        # a corner point turned by +5 degrees gives a positive error in every quadrant
        self.assertEqual(dp.corner_error(582, 693, 3000), 111)
        self.assertEqual(dp.corner_error(-582, -693, 3000), 111)
        self.assertEqual(dp.corner_error(-693, 582, 3000), 111)
        self.assertIsNone(dp.corner_error(100, 693, 3000))

    def test_corner_test_is_on_the_power(self):
        # rsh(582^2 + 693^2, 8) = 3199
        self.assertIsNotNone(dp.corner_error(582, 693, 3199))
        self.assertIsNone(dp.corner_error(582, 693, 3200))
        # a corner point turned by 40 degrees is still recognized
        self.assertEqual(dp.corner_error(79, 902, 3000), 823)
        self.assertEqual(dp.corner_error(-902, 79, 3000), 823)

    def test_fourth_power(self):
        self.assertEqual(dp.fourth_power(1000, 0), (58, 0))
        self.assertEqual(dp.fourth_power(0, 1000), (58, 0))
        self.assertEqual(dp.fourth_power(500, 500), (-15, 0))
        self.assertEqual(dp.fourth_power(1000, 500), (-25, 87))


class LoopFilters(unittest.TestCase):
    def test_timing_filter(self):
        self.assertEqual(dp.timing_filter(0, 1000, 0, 4), (63, 1016))
        self.assertEqual(dp.timing_filter(131071, 32767, 0, 0), (131071, 32767))

    def test_carrier_filter_raises_frequency_on_positive_error(self):
        self.assertEqual(dp.carrier_filter(0, 100, 4, 10), (25, 102))
        self.assertEqual(dp.carrier_filter(0, -100, 4, 10), (-25, -102))
        self.assertEqual(dp.carrier_filter(524287, 2047, 0, 0), (524287, 32767))

    def test_lock_hysteresis(self):
        bit, count = 0, 0
        for _ in range(20):
            bit, count = dp.lock_detector(bit, count, 10, 50, 20, 5)
        self.assertEqual((bit, count), (1, 20))
        for _ in range(14):
            bit, count = dp.lock_detector(bit, count, 60, 50, 20, 5)
        self.assertEqual((bit, count), (1, 6))
        bit, count = dp.lock_detector(bit, count, 60, 50, 20, 5)
        self.assertEqual((bit, count), (0, 5))


if __name__ == "__main__":
    unittest.main()
