"""QAM channels of the acquisition run in TRACK: carrier frequency error and corner decisions, at 142 and 160 MHz."""

import unittest

import numpy as np

import support
import analysis as an
import bench_runs as B
import ctr_model as cm
import runs as R
from grades import G142, G160

QAM_CHANNELS = (0, 2, 4)
TAIL = 300


def tracking_figures(run, c):
    """Frequency error (Hz) over the last TAIL symbols in TRACK, corner errors and corner points after lock."""
    channel = run.channels[c]
    symbols = an.on_time(run.trace, channel, after=run.model.apply_edges[0])
    tracking = [s for s in symbols if s.rd["acq_state"] == cm.TRACK]
    locked = [s for s in tracking if s.rd["lock_bit"]]
    if len(tracking) < TAIL or not locked:
        return None
    error_hz = R.frequency_hz(np.mean([s.cfreq for s in tracking[-TAIL:]]), run.grade) - run.plans[c].offset_hz
    errors, corners = an.corner_errors([s for s in tracking if s.edge > locked[0].edge], channel)
    return error_hz, errors, corners


class AcquisitionTracking(unittest.TestCase):
    """The peak search seeds a step within half a sweep step of the carrier, so the loop tracks it from there.

    Each QAM channel's tracked frequency lies within half a sweep step (12.5 kHz) of its carrier, and no corner
    point after the lock bit rises is decided wrongly.
    """

    def check(self, grade, channels):
        run = support.simulated("acquisition", grade)
        half_step_hz = R.frequency_hz(B.mixed_sweep(grade)[1], grade) / 2
        for c in channels:
            with self.subTest(grade=grade.name, channel=c):
                figures = tracking_figures(run, c)
                self.assertIsNotNone(figures, "no lock in TRACK")
                error_hz, errors, corners = figures
                self.assertLess(abs(error_hz), half_step_hz)
                self.assertGreater(corners, 0)
                self.assertEqual(errors, 0)

    def test_channels_0_and_4_at_142_mhz(self):
        self.check(G142, (0, 4))

    def test_channel_2_at_142_mhz(self):
        self.check(G142, (2,))

    def test_every_qam_channel_at_160_mhz(self):
        self.check(G160, QAM_CHANNELS)


if __name__ == "__main__":
    unittest.main()
