"""The arithmetic of model/sweep_rates.py against the block's: fourth power and QAM lock detector."""

import unittest

import numpy as np

import support  # noqa: F401
import bench_runs as B
import datapath as dp
import sweep_rates as sr


class SweepRatesArithmetic(unittest.TestCase):
    def test_fourth_power_is_bit_exact(self):
        rng = np.random.default_rng(5)
        z_i = rng.integers(-2048, 2048, 20000)
        z_q = rng.integers(-2048, 2048, 20000)
        z4_i, z4_q = sr.fourth_power(z_i, z_q)
        for n in range(len(z_i)):
            self.assertEqual((int(z4_i[n]), int(z4_q[n])), dp.fourth_power(int(z_i[n]), int(z_q[n])))

    def test_lock_bits_follow_the_lock_detector(self):
        # errors mostly under LOCK_ERR and mostly over it in turn, every 100 symbols, so the count crosses both
        # thresholds
        rng = np.random.default_rng(6)
        small = (np.arange(400) // 100) % 2 == 0
        errors = np.where(small, rng.integers(-250, 251, (20, 400)), rng.integers(-905, 906, (20, 400)))
        corner = rng.random((20, 400)) < 0.5
        lock_err, lock_on, lock_off = B.ACQUISITION_LOCK
        history = sr.lock_bits(errors, corner, lock_err)
        for trial in range(20):
            bit = count = 0
            for n in range(400):
                if corner[trial, n]:
                    bit, count = dp.lock_detector(bit, count, int(errors[trial, n]), lock_err, lock_on, lock_off)
                self.assertEqual(bool(history[trial, n]), bool(bit))


if __name__ == "__main__":
    unittest.main()
