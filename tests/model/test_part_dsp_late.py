"""The part dsp_late on the host reset_restart: the clk_dsp domain alone in reset with clk_dsp held, as the
specification's sections Resets, Configuration transfer and APB3 slave (Other moves) state it."""

import unittest

import support  # noqa: F401
import ctr_model as cm
import stimulus as st
from test_part_apb_reset import LATENCY, PartCase

# the timing step written to channel 1 (6.952 Msym/s): 111552, one interpolant per 1.70 samples
SLOW_CHANNEL = 1


class DspLate(PartCase):
    name = "dsp_late"

    def held_words(self, episode):
        return range(episode["fall"], episode["clk_start"])

    def interpolants_per_sample(self, channel, first, last):
        outputs = sum(1 for edge, word in self.model.outputs
                      if first + LATENCY <= edge <= last + LATENCY and word >> 25 & 7 == channel)
        samples = sum(1 for s in self.part.trace if first <= s.edge <= last and s.tag == channel)
        return outputs / samples

    def test_clk_dsp_held_from_fall_to_start(self):
        for name in ("b", "w"):
            e = self.part.find(name)
            with self.subTest(episode=name):
                words = [self.part.stim[k - self.part.first] for k in self.held_words(e)]
                self.assertTrue(all(w & cm.HOLD for w in words))
                self.assertFalse(self.part.stim[e["clk_start"] - self.part.first] & cm.HOLD)
                # stretch of many pclk cycles with rst_n high and clk_dsp held
                held = (e["clk_start"] - e["rise"]) * self.part.period / cm.PCLK_PERIOD
                self.assertGreater(held, 60)
                # samples of tag 0 are presented while clk_dsp is held, and none is accepted
                self.assertTrue(any(w >> 28 & 1 and not w >> 25 & 7 for w in words))
                self.assertEqual([s for s in self.part.trace if e["fall"] <= s.edge < e["clk_first"]], [])
                self.assertEqual(self.outputs_between(e["fall"], e["clk_first"]), [])

    def test_b_transfers_complete_while_clk_dsp_held(self):
        e = self.part.find("b")
        period = self.part.period
        self.assertLess(cm.pclk_time(e["status"][-1]), cm.clk_time(e["clk_start"], period) - period)
        # the write and a read at the earliest edge after the pclk domain's release
        self.assertEqual(self.sample(e["first_active"])[0], 0)
        self.assertEqual(e["write"], e["first_active"] + 1)
        self.assertEqual(self.response(e["write"]), (0, 0))
        self.assertEqual(self.response(e["read"]), (0, st.nominal_step(11.8e6, 6)))
        self.assertEqual(self.response(e["apply"]), (0, 0))
        for m in e["ctrl_reads"]:
            self.assertEqual(self.response(m), (0, 1))
        for m in e["status"]:
            self.assertEqual(self.response(m), (0, 0))

    def test_b_edge_a_third_active_edge_after_release(self):
        e = self.part.find("b")
        self.assertEqual(e["clk_first"], e["clk_start"] + 2)
        self.assertEqual(e["edge_a"], e["clk_first"] + 2)
        self.assertIn(e["edge_a"], self.model.apply_edges)
        self.assertEqual([a for a in self.model.apply_edges if e["fall"] <= a < e["edge_a"]], [])
        self.assertEqual(sorted(c for a, c in self.model.restart_log if a == e["edge_a"]), list(range(6)))
        self.assertEqual(self.response(e["ctrl_after"]), (0, 0))

    def test_b_tag_0_at_first_active_edge_is_edge_0(self):
        e = self.part.find("b")
        # a sample with tag 0 at the edge before as well, which the domain ignores
        word = self.part.stim[e["clk_first"] - self.part.first]
        self.assertEqual(self.part.stim[e["clk_first"] - 1 - self.part.first], word)
        self.assertEqual(word >> 25 & 0x1F, 0b11000)
        self.assertEqual([s.tag for s in self.accepted_at(e["clk_first"])], [0])
        self.assertEqual(dict(self.model.outputs)[e["clk_first"] + LATENCY] >> 25, 0)
        self.assertEqual(self.response(e["errcount"]), (0, 0))
        pready, pslverr, prdata, mask = self.sample(e["status_after"])
        self.assertEqual((pslverr, prdata & 1, mask & 1), (0, 0, 1))
        self.assertEqual([k for k in self.model.error_log if k >= self.part.first], [])

    def test_b_configuration_takes_effect(self):
        # TSTEP[1] = 111552 after edge A: one interpolant per 111552 / 65536 samples
        e = self.part.find("b")
        rate = self.interpolants_per_sample(SLOW_CHANNEL, e["edge_a"] + 12, self.part.find("w")["fall"] - 1)
        self.assertAlmostEqual(rate, 65536 / st.nominal_step(6.952e6, 6), delta=0.02)

    def test_w_first_accesses_without_setup_phase(self):
        # the read's first phase stands at the first active edge, which captures it; the write's first phase
        # stands at the edge after the read's completing one and completes there with the read's response 0
        e = self.part.find("w")
        for m in (e["first_active"], e["read"], e["write"]):
            self.assertEqual(self.part.bus[m][:2], (1, 1))
        self.assertEqual(self.sample(e["first_active"])[0], 0)
        self.assertEqual(self.response(e["read"]), (0, 0x10000))
        self.assertEqual(e["write"], e["read"] + 1)
        self.assertEqual(self.sample(e["write"])[:2], (1, 0))
        self.assertEqual(self.response(e["read_back"]), (0, 0x0F00D))

    def test_w_toggles_cancel_with_clk_dsp_in_reset(self):
        e = self.part.find("w")
        self.assertEqual(self.response(e["read"]), (0, 0x10000))
        self.assertEqual(e["read"], e["first_active"] + 1)
        self.assertEqual(self.response(e["apply"]), (0, 0))
        self.assertEqual(self.response(e["ctrl_read"]), (0, 1))
        # the CTRL write set up as a read returns CTRL's read data and a read's response
        self.assertEqual(self.part.bus[e["second"] - 1][2], 0)
        self.assertEqual(self.part.bus[e["second"]][2], 1)
        self.assertEqual(self.response(e["second"]), (0, 1))
        for m in e["ctrl_reads"]:
            self.assertEqual(self.response(m), (0, 0))
        self.assertEqual(self.response(e["mode_read"]), (0, 0))
        self.assertEqual(self.response(e["ctrl_after"]), (0, 0))
        self.assertEqual([a for a in self.model.apply_edges if a >= e["fall"]], [])

    def test_w_channels_run_on_reset_configuration(self):
        e = self.part.find("w")
        last = self.part.first + len(self.part.stim) - 1
        rate = self.interpolants_per_sample(SLOW_CHANNEL, e["clk_first"] + 12, last)
        self.assertEqual(rate, 1.0)

    def test_held_word_outside_reset_is_refused(self):
        idle = 1 << 29
        # held while rst_n is low and while the synchronizer has taken one edge only: allowed
        words = [0] * 6 + [cm.HOLD] * 2 + [idle] + [idle | cm.HOLD] * 3 + [idle] * 4
        cm.CtrModel().run(words, [], len(words))
        # held after two edges with rst_n high, and in test mode with rst_n high: refused
        with self.assertRaises(ValueError):
            cm.CtrModel().run([0] * 8 + [idle] * 2 + [idle | cm.HOLD], [], 11)
        with self.assertRaises(ValueError):
            cm.CtrModel().run([0] * 8 + [idle | 1 << 24 | cm.HOLD], [], 9)


if __name__ == "__main__":
    unittest.main()
