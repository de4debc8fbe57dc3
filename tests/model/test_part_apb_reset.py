"""The part apb_reset on the host apb: transfers and resets as the specification's sections APB3 slave (Other moves,
Transfers and reset) and Resets state them, asserted on the model's bus samples and output stream."""

import unittest

import support
import ctr_model as cm
import parts
import registers as rg
import traffic as tr

FULL = 0xFFFFFFFF
# clk_dsp edges from a sample's edge 0 to the edge at which the equalizer samples its interpolant
LATENCY = 7


class PartCase(unittest.TestCase):
    """Helpers over a simulated part: the outputs sampled at a pclk edge, by name."""

    name = None

    @classmethod
    def setUpClass(cls):
        cls.part = support.part(cls.name)
        cls.model = cls.part.model

    def sample(self, m):
        """(apb_pready, apb_pslverr, apb_prdata masked, mask) as they stand just before pclk edge m."""
        return self.model.bus_samples[m]

    def response(self, m):
        """(apb_pslverr, apb_prdata) of the transfer that completes at m, after checking apb_pready 1 there."""
        pready, pslverr, prdata, mask = self.sample(m)
        self.assertEqual(pready, 1, f"no apb_pready at pclk edge {m}")
        self.assertEqual(mask, FULL, f"apb_prdata not fully known at pclk edge {m}")
        return pslverr, prdata

    def read_after(self, m, address):
        """The response of the read of address that completes at the first completing edge from m on."""
        trace = self.part.bus
        for edge in range(m, m + 8):
            psel, penable, pwrite, paddr, _ = trace.get(edge, (0, 0, 0, 0, 0))
            if psel and penable and not pwrite and paddr == address and self.sample(edge)[0]:
                return self.response(edge)
        self.fail(f"no read of {address:#x} completes from pclk edge {m}")

    def reset_window(self, episode):
        """pclk edges from the first one after rst_n falls to the first active one."""
        fall = cm.clk_time(episode["fall"], self.part.period) - self.part.period // 2
        first = next(m for m in range(episode["first_active"] - 40, episode["first_active"])
                     if cm.pclk_time(m) > fall)
        return range(first, episode["first_active"] + 1)

    def outputs_between(self, first, last):
        return [(edge, word) for edge, word in self.model.outputs if first <= edge <= last]

    def accepted_at(self, edge):
        return [s for s in self.part.trace if s.edge == edge]


class ApbReset(PartCase):
    """rst_n falls while transfers are in progress under traffic; each held transfer completes as stated."""

    name = "apb_reset"

    def test_ports_zero_in_reset(self):
        # apb_pready, apb_prdata and apb_pslverr stand at 0 from rst_n's fall to the first active edge
        for episode in self.part.episodes:
            if "fall" not in episode.edges:
                continue
            with self.subTest(episode=episode.name):
                for m in self.reset_window(episode):
                    self.assertEqual(self.sample(m), (0, 0, 0, FULL), f"pclk edge {m}")
                # the out ports carry no interpolant from rst_n's fall to the first active clk_dsp edge
                self.assertEqual(self.outputs_between(episode["fall"], episode["clk_first"]), [])

    def test_out_ports_busy_when_rst_n_falls(self):
        for episode in self.part.episodes:
            if "fall" in episode.edges:
                with self.subTest(episode=episode.name):
                    self.assertTrue(self.outputs_between(episode["fall"] - 8, episode["fall"] - 1))

    def test_tag_0_at_first_active_clk_dsp_edge_is_edge_0(self):
        # the sample present at the first active edge is accepted and leaves an interpolant; earlier ones are
        # ignored and are no tag errors
        outputs = dict(self.model.outputs)
        for episode in self.part.episodes:
            if "fall" not in episode.edges:
                continue
            with self.subTest(episode=episode.name):
                first = episode["clk_first"]
                word = self.part.stim[first - self.part.first]
                self.assertEqual(self.part.stim[first - 1 - self.part.first], word)
                self.assertEqual(word >> 25 & 0x1F, 0b11000)  # rst_n 1, in_valid 1, tag 0
                samples = self.accepted_at(first)
                self.assertEqual([s.tag for s in samples], [0])
                self.assertEqual(outputs[first + LATENCY] >> 25, 0)
                self.assertEqual([s for s in self.part.trace if episode["fall"] <= s.edge < first], [])
        self.assertEqual([e for e in self.model.error_log if e >= self.part.first], [])

    def held(self, name):
        """The episode, after checking that its transfer completes at the edge after the first active one."""
        episode = self.part.find(name)
        self.assertEqual(self.sample(episode["first_active"])[0], 0)
        self.assertEqual(self.sample(episode["done"])[0], 1)
        self.assertEqual(episode["done"], episode["first_active"] + 1)
        return episode

    def test_a1_write_held_from_setup_phase_lands(self):
        e = self.held("a1")
        self.assertEqual(self.sample(e["setup"] - 1)[1], 1)
        self.assertEqual(self.response(e["done"]), (0, 0))
        self.assertEqual(self.read_after(e["done"] + 1, rg.CGAIN), (0, 0x0A03))

    def test_a2_write_held_from_access_phase_lands_completed_write_undone(self):
        e = self.held("a2")
        self.assertEqual(self.response(e["done"]), (0, 0))
        self.assertEqual(self.read_after(e["done"] + 1, rg.SWEEP_START), (0, 0x4321))
        self.assertEqual(self.read_after(e["done"] + 3, rg.CORNER), (0, 0))

    def test_a3_read_held_from_setup_phase_returns_reset_value(self):
        e = self.held("a3")
        self.assertEqual(self.sample(e["setup"] - 1)[2], 0x155)
        self.assertEqual(self.sample(e["setup"])[2], 0)
        self.assertEqual(self.response(e["done"]), (0, 0x7FF))

    def test_a4_read_held_from_access_phase_returns_reset_value(self):
        e = self.held("a4")
        self.assertEqual(self.sample(e["setup"])[2], 0x12345)
        self.assertEqual(self.sample(e["setup"] + 1)[2], 0)
        self.assertEqual(self.response(e["done"]), (0, 0x10000))

    def test_a5_dropped_transfer_completes_nothing(self):
        e = self.part.find("a5")
        self.assertLess(e["dropped"], e["first_active"])
        for m in range(e["dropped"], e["first_active"] + 3):
            self.assertEqual(self.part.bus.get(m, (0,))[0], 0)
        self.assertEqual(self.read_after(e["first_active"] + 2, rg.TGAIN + 8), (0, 0))
        self.assertEqual(self.read_after(e["first_active"] + 4, rg.MODE), (0, 0))

    def test_a6_held_ctrl_write_finds_nothing_pending(self):
        e = self.held("a6")
        period = self.part.period
        # the CTRL write before it started a transfer that was pending at its capture edge
        self.assertEqual(self.response(e["ctrl_first"]), (0, 0))
        self.assertEqual(self.response(e["done"]), (0, 0))
        self.assertEqual(self.response(e["ctrl_read"]), (0, 1))
        self.assertEqual(self.response(e["later_read"]), (0, 0))
        edge_a = tr.apply_edge(e["done"], period)
        self.assertIn(edge_a, self.model.apply_edges)
        self.assertEqual(sorted(c for a, c in self.model.restart_log if a == edge_a), list(range(6)))

    def test_a7_address_moved_before_first_active_edge_writes_moved_to_register(self):
        e = self.held("a7")
        self.assertEqual(self.part.bus[e["setup"]][3], parts.UNMAPPED)
        self.assertEqual(self.response(e["done"]), (0, 0))
        self.assertEqual(self.read_after(e["done"] + 1, rg.CGAIN), (0, 0x0C05))

    def test_a8_address_moved_after_first_active_edge_writes_nothing(self):
        e = self.held("a8")
        self.assertEqual(self.part.bus[e["done"]][3], rg.CORNER)
        self.assertEqual(self.response(e["done"]), (0, 0))
        self.assertEqual(self.read_after(e["done"] + 1, rg.CGAIN), (0, 0))
        self.assertEqual(self.read_after(e["done"] + 3, rg.CORNER), (0, 0))

    def test_a9_moved_write_returns_response_of_first_active_edge(self):
        e = self.held("a9")
        self.assertEqual(self.response(e["done"]), (1, 0))
        self.assertEqual(self.read_after(e["done"] + 1, rg.CGAIN), (0, 0))

    def test_c_pclk_domain_alone_in_reset(self):
        e = self.held("c")
        period = self.part.period
        # clk_dsp leaves reset first: its first active edge lies before the first active pclk edge
        self.assertLess(cm.clk_time(e["clk_first"], period), cm.pclk_time(e["first_active"]))
        self.assertGreater(cm.pclk_time(e["setup"]), cm.clk_time(e["clk_first"], period) - period)
        # samples from the first active clk_dsp edge are accepted on the reset configuration while pclk is in reset
        window = [s for s in self.part.trace
                  if e["clk_first"] <= s.edge and cm.clk_time(s.edge, period) < cm.pclk_time(e["first_active"])]
        self.assertGreaterEqual(len(window), 2)
        self.assertTrue(all(s.strobe for s in window))
        self.assertEqual(self.response(e["done"]), (0, 0))
        self.assertEqual(self.read_after(e["done"] + 1, rg.TSTEP + 12), (0, 0x0ABCD))

    def test_d_first_cycle_after_reset(self):
        expected = {"d1": (rg.CGAIN, 0x0102, (0, 0)), "d2": (None, None, (0, 0x10000)),
                    "d3": (rg.CORNER, 0x0203, (0, 0)), "d4": (None, None, (0, 0x7FF))}
        for name, (address, value, response) in expected.items():
            with self.subTest(episode=name):
                e = self.held(name)
                psel, penable, _, _, _ = self.part.bus[e["first_active"]]
                self.assertEqual((psel, penable), (1, 0 if name in ("d1", "d2") else 1))
                self.assertEqual(self.part.bus.get(e["first_active"] - 1, (0,))[0], 0)
                self.assertEqual(self.response(e["done"]), response)
                if address is not None:
                    self.assertEqual(self.read_after(e["done"] + 1, address), (0, value))

    def test_d_no_tag_error_from_samples_before_edge_0(self):
        e = self.part.find("d4")
        self.assertEqual(self.response(e["errcount"]), (0, 0))
        pready, pslverr, prdata, mask = self.sample(e["status"])
        self.assertEqual((pready, pslverr, prdata & 1, mask & 1), (1, 0, 0, 1))

    def test_e1_back_to_back_write_read_and_ctrl(self):
        e = self.part.find("e1")
        self.assertEqual(e["read"], e["write"] + 2)
        self.assertEqual(self.response(e["read"]), (0, 0x0B06))
        self.assertEqual(e["ctrl_read"], e["ctrl"] + 2)
        self.assertEqual(self.response(e["ctrl_read"]), (0, 1))
        self.assertEqual(self.response(e["later_read"]), (0, 0))

    def test_e2_writes_set_up_as_reads(self):
        e = self.part.find("e2")
        cgain, ident, unmapped = e["done"]
        self.assertEqual(self.response(cgain), (0, 0x0B06))
        self.assertEqual(self.read_after(cgain + 1, rg.CGAIN), (0, 0x0C07))
        self.assertEqual(self.response(ident), (0, rg.ID_VALUE | 6))
        self.assertEqual(self.read_after(ident + 1, rg.CGAIN), (0, 0x0C07))
        self.assertEqual(self.response(unmapped), (1, 0))
        self.assertEqual(self.read_after(unmapped + 1, rg.CGAIN), (0, 0x0C07))

    def test_e3_ctrl_write_set_up_as_read_while_pending_starts_second_transfer(self):
        e = self.part.find("e3")
        period = self.part.period
        self.assertEqual(e["second"], e["clear"] + 2)
        self.assertEqual(self.response(e["second"]), (0, 1))
        reads = [self.response(m)[1] for m in e["ctrl_reads"]]
        self.assertEqual(reads[-1], 0)
        self.assertEqual(self.response(e["mode_read"]), (0, 0))
        edge_a = tr.apply_edge(e["second"], period)
        self.assertIn(edge_a, self.model.apply_edges)
        self.assertEqual([c for a, c in self.model.restart_log if a == edge_a], [2])

    def test_e4_pwrite_falls_at_completing_edge(self):
        e = self.part.find("e4")
        cgain, ident = e["done"]
        self.assertEqual(self.response(cgain), (0, 0))
        self.assertEqual(self.response(ident), (1, 0))
        self.assertEqual(self.response(e["read"]), (0, 0x0C07))

    def test_e5_psel_falls_in_access_phase(self):
        e = self.part.find("e5")
        write, read = e["dropped"]
        self.assertEqual(self.part.bus[write][:2], (0, 1))
        self.assertEqual(self.sample(write)[1:3], (0, 0))
        for m in range(read, read + 3):
            self.assertEqual(self.sample(m)[1:3], (0, rg.ID_VALUE | 6))
        self.assertEqual(self.response(e["read"]), (0, 0x0C07))


if __name__ == "__main__":
    unittest.main()
