"""Fixed-point primitives against hand-worked cases of the specification's notation."""

import unittest

import support  # noqa: F401
from arith import rsh, sat, sgn, signed, usat, wrap


class RoundHalfUp(unittest.TestCase):
    def test_positive_halves_round_up(self):
        self.assertEqual(rsh(5, 1), 3)
        self.assertEqual(rsh(6, 2), 2)
        self.assertEqual(rsh(1, 1), 1)

    def test_negative_halves_round_up(self):
        self.assertEqual(rsh(-5, 1), -2)
        self.assertEqual(rsh(-6, 2), -1)
        self.assertEqual(rsh(-1, 1), 0)
        self.assertEqual(rsh(-3, 1), -1)

    def test_below_half_rounds_down(self):
        self.assertEqual(rsh(-7, 2), -2)
        self.assertEqual(rsh(5, 2), 1)

    def test_zero_shift_is_identity(self):
        self.assertEqual(rsh(-12345, 0), -12345)


class Saturation(unittest.TestCase):
    def test_signed_limits(self):
        self.assertEqual(sat(2048, 12), 2047)
        self.assertEqual(sat(-2049, 12), -2048)
        self.assertEqual(sat(-2048, 12), -2048)
        self.assertEqual(sat(40000, 16), 32767)

    def test_unsigned_limits(self):
        self.assertEqual(usat(-1, 32), 0)
        self.assertEqual(usat(1 << 32, 32), 0xFFFFFFFF)

    def test_wrap_and_sign(self):
        self.assertEqual(wrap(-1, 20), 0xFFFFF)
        self.assertEqual(wrap(1 << 20, 20), 0)
        self.assertEqual(signed(0x8000, 16), -32768)
        self.assertEqual(sgn(0), 1)
        self.assertEqual(sgn(-1), -1)


if __name__ == "__main__":
    unittest.main()
