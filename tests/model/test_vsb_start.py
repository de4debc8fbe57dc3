"""VSB start frequency: a VSB channel's pilot loop starts at its own VSTART[c], beside QAM channels that sweep."""

import unittest

import numpy as np

import support
import ctr_model as cm
import registers as rg
import runs as R

# the pilot loop's frequency wanders by a few kHz on the VSB data, so the pull-in is judged on a mean
PULL_IN_HZ = 3e3
FAR_HZ = 30e3
WINDOW = 200


def carrier_hz(symbols):
    """Mean frequency of the carrier integrator over the symbols, in Hz."""
    return R.frequency_hz(np.mean([s.rd["cint"] for s in symbols]) / 16)


def vsb_symbols(run, channel, after):
    return [s for s in run.trace if s.tag == channel and s.ontime and s.edge > after]


class MixedStart(unittest.TestCase):
    """The acquisition run: QAM channels sweep from -200 kHz, VSB channels start near their pilots."""

    def setUp(self):
        self.run = support.simulated("acquisition")
        self.model = self.run.model

    def test_start_in_vsb_loads_the_channel_start_exactly(self):
        starts = (support.bench_runs.VSB_STARTS, support.bench_runs.VSB_RESTARTS)
        for apply, table in zip(self.model.apply_edges, starts):
            for c, hz in table.items():
                with self.subTest(apply=apply, channel=c):
                    word = R.frequency_word(hz)
                    self.assertNotEqual(word, self.model.active.f_start)
                    after = [s for s in self.run.trace if s.tag == c and s.edge > apply]
                    self.assertEqual(after[0].rd["acq_state"], cm.START)
                    self.assertEqual((after[0].write_c["cfreq"], after[0].write_c["cint"]), (word, word * 16))
                    self.assertEqual((after[0].write_c["lock_bit"], after[0].write_c["lock_cnt"]), (0, 0))
                    self.assertEqual((after[1].rd["acq_state"], after[1].rd["cfreq"], after[1].rd["cint"]),
                                     (cm.VSB, word, word * 16))

    def test_vsb_restart_leaves_the_sweeping_and_tracking_qam_channels(self):
        first, second = self.model.apply_edges
        self.assertEqual(sorted(c for e, c in self.model.restart_log if e == first), list(range(6)))
        self.assertEqual(sorted(c for e, c in self.model.restart_log if e == second),
                         sorted(support.bench_runs.VSB_PILOTS))
        for c in (0, 2, 4):
            self.assertEqual(self.model.state[c], cm.TRACK)
            self.assertEqual(self.model.lock[c], 1)

    def test_each_vsb_channel_pulls_in_after_its_restart(self):
        second = self.model.apply_edges[-1]
        for c, pilot in support.bench_runs.VSB_PILOTS.items():
            with self.subTest(channel=c):
                symbols = vsb_symbols(self.run, c, second)
                self.assertAlmostEqual(carrier_hz(symbols[len(symbols) // 2:]), pilot, delta=PULL_IN_HZ)
                self.assertEqual(self.model.state[c], cm.VSB)
                self.assertEqual(self.model.lock[c], 1)

    def test_status_shows_every_lock_bit_and_state(self):
        reads = {t.address: t for t in self.run.transfers if t.kind == 2 and t.edge > 100}
        status, acq = reads[rg.STATUS], reads[rg.ACQ]
        self.assertEqual(status.mask & 0x3F00, 0x3F00)
        self.assertEqual(status.prdata & 0x3F00, 0x3F00)
        self.assertEqual(acq.mask & 0x3FFFF, 0x3FFFF)
        self.assertEqual(acq.prdata, sum((cm.VSB if c % 2 else cm.TRACK) << (3 * c) for c in range(6)))


class StartAtTheSweepStart(unittest.TestCase):
    """A VSB channel started at the QAM sweep's start, as before VSTART, stays far from its pilot."""

    def test_pilot_loop_does_not_pull_in_from_the_sweep_start(self):
        f_start = support.bench_runs.MIXED_SWEEP[0]
        far = {c: R.frequency_hz(f_start) for c in support.bench_runs.VSB_PILOTS}
        run = support.bench_runs.acquisition(vsb_starts=far, vsb_restarts=far)
        run.simulate()
        for c, pilot in support.bench_runs.VSB_PILOTS.items():
            with self.subTest(channel=c):
                symbols = vsb_symbols(run, c, run.model.apply_edges[0])
                self.assertEqual(symbols[1].rd["cfreq"], f_start)
                nearest = min(abs(carrier_hz(symbols[n:n + WINDOW]) - pilot)
                              for n in range(0, len(symbols) - WINDOW, WINDOW))
                self.assertGreater(nearest, FAR_HZ)


class Registers(unittest.TestCase):
    def setUp(self):
        self.transfers = sorted(support.simulated("apb").transfers, key=lambda t: t.edge)

    def test_vstart_resets_to_zero_and_reads_back_sixteen_bits(self):
        for c in range(6):
            address = rg.VSTART + 4 * c
            accesses = [t for t in self.transfers if t.address == address]
            self.assertEqual((accesses[0].kind, accesses[0].prdata, accesses[0].pslverr), (2, 0, 0))
            pairs = list(zip(accesses, accesses[1:]))
            ones = [read for write, read in pairs if write.kind == 1 and write.data == 0xFFFFFFFF]
            self.assertEqual(ones[0].prdata, 0xFFFF)
            written = [(write.data & 0xFFFF, read.prdata) for write, read in pairs
                       if write.kind == 1 and read.kind == 2]
            self.assertTrue(all(value == read for value, read in written))
            self.assertGreaterEqual(len(written), 2)

    def test_vstart_above_the_channel_count_is_unmapped(self):
        for address in (rg.VSTART + 4 * 6, rg.VSTART + 4 * 7):
            accesses = [t for t in self.transfers if t.address == address]
            self.assertEqual({t.kind for t in accesses}, {1, 2})
            self.assertTrue(all(t.pslverr for t in accesses), hex(address))


if __name__ == "__main__":
    unittest.main()
