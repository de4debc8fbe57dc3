"""The part sweep_wide on the host sweep_change: a QAM sweep of more than 32 steps on channel 3, whose peak a design
with channel 3's SRAM address bit 5 held at 1 misses."""

import unittest

import support
import ctr_model as cm
import parts
import registers as rg
from test_part_apb_reset import PartCase

ALIAS = 32


class StuckAddressBit(cm.CtrModel):
    """The model with channel 3's SRAM address bit 5 held at 1: sweep steps k and k - 32 share a word."""

    def _sram_address(self, channel, address):
        return address | ALIAS if channel == parts.SWEEP_CHANNEL else address


class SweepWide(PartCase):
    name = "sweep_wide"

    @classmethod
    def setUpClass(cls):
        super().setUpClass()
        cls.stuck = cls.part.simulate(model_class=StuckAddressBit)

    def channel_outputs(self, model, channel):
        return [(e, w) for e, w in self.part.part_outputs(model) if w >> 25 & 7 == channel]

    def test_sweep_reaches_past_step_32(self):
        self.assertGreaterEqual(parts.SWEEP_STEPS, ALIAS + 1)
        self.assertGreaterEqual(parts.CARRIER_STEP, ALIAS)
        self.assertLess(parts.CARRIER_STEP, parts.SWEEP_STEPS)

    def test_channel_3_alone_restarts(self):
        e = self.part.find("s")
        self.assertEqual([c for a, c in self.model.restart_log if a == e["edge_a"]], [parts.SWEEP_CHANNEL])

    def test_peak_at_carrier_step(self):
        e = self.part.find("s")
        self.assertEqual(self.response(e["peak_read"]), (0, parts.CARRIER_STEP))
        self.assertEqual(self.model.state[parts.SWEEP_CHANNEL], 4)

    def test_stuck_address_bit_picks_alias_and_changes_channel_3(self):
        e = self.part.find("s")
        self.assertEqual(self.stuck.bus_samples[e["peak_read"]][2], parts.CARRIER_STEP - ALIAS)
        self.assertNotEqual(self.channel_outputs(self.stuck, parts.SWEEP_CHANNEL),
                            self.channel_outputs(self.model, parts.SWEEP_CHANNEL))
        # long lists: compared whole, without unittest's difference listing
        for channel in range(6):
            if channel != parts.SWEEP_CHANNEL:
                same = self.channel_outputs(self.stuck, channel) == self.channel_outputs(self.model, channel)
                self.assertTrue(same, f"channel {channel}'s interpolants differ")
        self.assertTrue(self.part.host_outputs(self.stuck) == self.part.host_outputs(self.model))

    def test_host_share_is_host(self):
        host = support.simulated("sweep_change")
        self.assertTrue(self.part.host_outputs(self.model) == host.outputs, "the host's interpolants differ")
        self.assertEqual([(t.edge, t.prdata, t.mask, t.pslverr) for t in self.part.transfers],
                         [(t.edge, t.prdata, t.mask, t.pslverr) for t in host.transfers])
        self.assertEqual(self.model.bus_samples[self.part.window()[0]][:2], (1, 0))
        self.assertEqual(self.part.bus[self.part.find("s")["peak_read"] - 1][3], rg.PEAK + 4 * parts.SWEEP_CHANNEL)


if __name__ == "__main__":
    unittest.main()
