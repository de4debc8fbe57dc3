"""Cycle behaviour of the model: latencies, alignment, restart, reset and the register bank."""

import unittest

import support
import ctr_model as cm
import registers as rg
import runs
import traffic as tr
from arith import rsh


def traffic(tags, first=16, cycles=200):
    """Stimulus with a reset of 8 cycles and valid samples of the given tags from cycle first (None = gap)."""
    stim = [tr.word(0, 0, 0, 0, rst_n=0)] * tr.RESET_CYCLES
    stim += [tr.word(0, 0, 0, 0)] * (first - tr.RESET_CYCLES)
    for k in range(first, cycles):
        tag = tags[(k - first) % len(tags)]
        stim.append(tr.word(0, 0, 0, 0) if tag is None else tr.word(1, tag, 5 * k % 1000, -3 * k % 1000))
    return stim


def run_model(stim, transfers=()):
    model = cm.CtrModel(trace=[])
    model.run(stim, list(transfers), len(stim) + 20)
    return model


class Latency(unittest.TestCase):
    def test_first_sample_after_reset_leaves_seven_cycles_later_as_a_symbol(self):
        model = run_model(traffic(range(6)))
        edge, word = model.outputs[0]
        self.assertEqual(edge, 16 + 7)
        self.assertEqual((word >> 25) & 7, 0)
        self.assertEqual((word >> 24) & 1, 1)

    def test_one_interpolant_per_channel_slot_at_most(self):
        model = run_model(traffic(range(6)))
        last = {}
        for edge, word in model.outputs:
            tag = (word >> 25) & 7
            if tag in last:
                self.assertGreaterEqual(edge - last[tag], 6)
            last[tag] = edge

    def test_loop_delay_is_two_samples(self):
        run = support.simulated("timing_slow")
        for loop, (channel, edge) in (("carrier", run.carrier_latency), ("timing", run.timing_latency)):
            other = run.simulate(suppress={loop: (channel, edge)}, keep_trace=False)
            first = support.bench_runs.first_difference(run.outputs, other.outputs, channel, edge)
            self.assertEqual(first - edge, 12, loop)


class Alignment(unittest.TestCase):
    def test_samples_before_tag_zero_are_dropped_without_error(self):
        model = run_model(traffic([3, 4, 5, 0, 1, 2]))
        self.assertEqual(model.outputs[0][0], 16 + 3 + 7)
        self.assertEqual(model.errcount, 0)

    def test_gap_advances_the_slot_counter(self):
        model = run_model(traffic([0, 1, None, 3, 4, 5]))
        self.assertEqual(model.errcount, 0)
        tags = [(w >> 25) & 7 for e, w in model.outputs[:6]]
        self.assertEqual(tags, [0, 1, 3, 4, 5, 0])

    def test_mismatch_counts_and_realigns_on_tag_zero(self):
        run = support.simulated("tag_errors")
        burst = support.bench_runs.BURST_ERRORS
        errors = [t for t in run.model.error_log if t < run.directed_start]
        self.assertEqual(errors[:4], [2003, 2012, 4001, 7000])
        self.assertEqual(len(errors), 4 + burst)
        reads = {(t.address, t.edge): t for t in run.transfers if t.kind == 2}
        counts = [t.prdata for (address, edge), t in sorted(reads.items(), key=lambda item: item[0][1])
                  if address == rg.ERRCOUNT]
        self.assertEqual(counts, [3, 0, 1 + burst, 0])
        self.assertTrue(counts[2] & (1 << 9))

    def test_burst_errors_come_every_seven_cycles(self):
        run = support.simulated("tag_errors")
        errors = [t for t in run.model.error_log if t < run.directed_start][4:]
        self.assertEqual(set(b - a for a, b in zip(errors, errors[1:])), {7})

    def test_blanking_after_a_mismatch(self):
        stim = traffic(range(6))
        stim[30] = tr.word(1, 4, 0, 0)
        stim[32] = tr.word(1, 0, 0, 0)
        model = run_model(stim)
        self.assertEqual(model.error_log, [30])
        sources = [e - 7 for e, w in model.outputs]
        self.assertEqual([a for a in sources if 30 <= a < 40], [])
        self.assertIn(40, sources)

    def test_tag_at_or_above_channel_count_is_an_error(self):
        model = run_model(traffic([0, 1, 2, 3, 4, 6]))
        self.assertGreater(model.errcount, 0)
        self.assertEqual(model.error_log[0], 16 + 5)


class Restart(unittest.TestCase):
    def test_restart_clears_the_carrier_fields_only(self):
        run = support.simulated("restart")
        edge, channel = run.model.restart_log[-1]
        self.assertEqual(channel, run.restarted)
        after = [s for s in run.trace if s.tag == channel and s.edge > edge]
        carrier = ("cint", "cfreq", "fd_i", "fd_q", "acq_state", "acq_step", "lock_bit", "lock_cnt")
        self.assertEqual((after[0].cphase, after[0].cfreq), (0, 0))
        self.assertEqual({field: after[0].rd[field] for field in carrier}, dict.fromkeys(carrier, 0))
        self.assertEqual(after[1].rd["acq_state"], 1)
        self.assertEqual(after[0].rd["g_valid"], 1)
        quiet = support.bench_runs.restart()
        for t in quiet.transfers:
            if t.kind == 1 and t.address == rg.MODE and t.edge > tr.pclk_after(run.model.apply_edges[-2]):
                t.data &= ~(0x3F << 8)
        quiet.simulate()
        same = [s for s in quiet.trace if s.tag == channel and s.edge == after[0].edge][0]
        self.assertNotEqual(same.tctl, 0)
        self.assertEqual((after[0].tctl, after[0].mu), (same.tctl, same.mu))

    def test_stale_samples_write_timing_and_zero_carrier(self):
        run = support.simulated("restart")
        edge, channel = run.model.restart_log[-1]
        stale = [s for s in run.trace if s.tag == channel and edge - 7 <= s.edge <= edge]
        self.assertEqual(stale[0].edge, edge - 7)
        self.assertEqual(stale[0].rd["acq_state"], 4 if channel != 3 else 5)
        self.assertNotEqual(stale[0].write_c["cfreq"], 0)
        carrier = ("cint", "cfreq", "fd_i", "acq_state", "lock_bit", "lock_cnt")
        timing = ("tint", "tctl", "g_on_i", "g_on_q", "g_mid_i", "g_mid_q", "g_valid")
        following = stale[1]
        self.assertEqual({field: following.rd[field] for field in carrier}, dict.fromkeys(carrier, 0))
        self.assertEqual({field: following.rd[field] for field in timing},
                         {field: stale[0].write_c[field] for field in timing})
        self.assertEqual(following.rd["g_valid"], 1)


class RestartRuleAtEdgeA(unittest.TestCase):
    """The restart rule reads acq_state as stored before edge A; a write at edge A does not count."""

    @staticmethod
    def scenario(pclk_edge=None):
        plans = support.bench_runs.small_plans(1100)
        settings = runs.base_settings(plans, sweep=(0, 64, 2, 1, 1))
        run = runs.traffic_run("edge_a", 1500, plans, settings)
        if pclk_edge is None:
            return run, None, None
        run.transfers += [tr.write(rg.CTRL, 1, pclk_edge)]
        run.simulate()
        apply = run.model.apply_edges[-1]
        writer = next((s for s in run.trace if s.edge == apply - 8), None)
        return run, apply, writer

    def find(self, before, written):
        first = self.scenario()[0].next_edge
        for pclk_edge in range(first, first + 120):
            run, apply, writer = self.scenario(pclk_edge)
            if writer is not None and (writer.rd["acq_state"], writer.write_c["acq_state"]) == (before, written):
                return run, apply, writer
        self.fail(f"no APPLY finds a sample writing {before} to {written} at edge A")

    def test_peak_to_track_at_edge_a_restarts(self):
        run, apply, writer = self.find(cm.PEAK, cm.TRACK)
        self.assertIn((apply, writer.tag), run.model.restart_log)
        following = [s for s in run.trace if s.tag == writer.tag and s.edge > writer.edge][0]
        self.assertEqual((following.rd["acq_state"], following.rd["cfreq"], following.rd["cint"]), (0, 0, 0))
        self.assertEqual(following.rd["tint"], writer.write_c["tint"])

    def test_tracking_channel_keeps_its_write_at_edge_a(self):
        run, apply, writer = self.find(cm.TRACK, cm.TRACK)
        self.assertNotIn((apply, writer.tag), run.model.restart_log)
        following = [s for s in run.trace if s.tag == writer.tag and s.edge > writer.edge][0]
        self.assertEqual(following.rd, writer.write_c)


class GainChangeUnderTraffic(unittest.TestCase):
    """An APPLY that changes CGAIN and LOCK while the channels track, with one channel restarted by its bit."""

    def setUp(self):
        self.run = support.simulated("tag_errors")
        self.apply = self.run.gain_change

    def test_only_the_flagged_channel_restarts(self):
        restarted = [c for e, c in self.run.model.restart_log if e == self.apply]
        self.assertEqual(restarted, [support.bench_runs.GAIN_CHANGE_RESTART])
        before = [s for s in self.run.trace if s.tag == 1 and s.edge < self.apply][-1]
        self.assertEqual(before.write_c["acq_state"], cm.TRACK)

    def test_a_carrier_update_lies_between_the_write_and_edge_a(self):
        old, new = runs.CARRIER_GAINS[1], support.bench_runs.TRACKING_GAINS[1]
        updates = [s for s in self.run.trace if self.apply - 8 <= s.edge <= self.apply - 7 and s.error_c is not None
                   and s.rd["acq_state"] == cm.TRACK]
        self.assertTrue(any(rsh(s.error_c * 256, old) != rsh(s.error_c * 256, new) for s in updates))

    def test_a_status_read_shows_a_lock_bit_below_count_28(self):
        lock_on = support.bench_runs.LOCK_CLIMB[1]
        counts = {}
        shown = []
        reads = sorted((t for t in self.run.transfers if t.kind == 2 and t.address == rg.STATUS
                        and t.edge > tr.pclk_after(self.apply)), key=lambda t: t.edge)
        samples = iter(s for s in self.run.trace if s.edge > self.apply)
        s = next(samples)
        for t in reads:
            while cm.clk_time(s.edge + 8) < t.setup_time - 16 * cm.PCLK_PERIOD:
                counts[s.tag] = s.write_c["lock_cnt"]
                s = next(samples)
            for c, count in counts.items():
                bit = 1 << (8 + c)
                if t.mask & t.prdata & bit and lock_on <= count < 28:
                    shown.append(c)
        self.assertTrue(shown)


class Reset(unittest.TestCase):
    def test_reset_at_each_tag_phase_realigns_without_error(self):
        run = support.simulated("reset_traffic")
        self.assertEqual(run.model.error_log, [])
        phases = set()
        for start, length in run.pulses:
            release = start + length
            quiet = [e for e, w in run.outputs if start <= e < release + 2 + 7]
            self.assertEqual(quiet, [])
            first_edge, word = [(e, w) for e, w in run.outputs if e >= release + 2 + 7][0]
            self.assertEqual(((word >> 25) & 7, (word >> 24) & 1), (0, 1))
            phases.add((release + 2 - 16) % 6)
        self.assertEqual(phases, set(range(6)))

    def test_register_access_in_first_cycle_after_reset(self):
        run = support.simulated("reset_traffic")
        for start, length in run.pulses:
            first = tr.first_active_pclk(start + length)
            access = [t for t in run.transfers if t.edge == first + 1]
            self.assertEqual((access[0].address, access[0].prdata, access[0].pslverr), (rg.ID, 0x43540106, 0))


class ResetInTestMode(unittest.TestCase):
    """test_mode hands rst_n to both domains: a pulse between two pclk edges, then a read in the first active cycle."""

    def test_status_reads_its_reset_value_at_the_first_active_edge(self):
        run = support.simulated("tag_errors")
        start, length = run.short_reset
        first = tr.first_active_pclk(start + length, test_mode=True)
        self.assertEqual(first, tr.first_active_pclk(start + length) - 2)
        self.assertLess(cm.pclk_time(first - 1), cm.clk_time(start) - cm.CLK_PERIOD // 2)
        self.assertGreater(cm.pclk_time(first), cm.clk_time(start + length) - cm.CLK_PERIOD // 2)
        reads = sorted((t for t in run.transfers if t.kind == 2 and t.address == rg.STATUS), key=lambda t: t.edge)
        before = [t for t in reads if t.edge < first][-1]
        after = [t for t in reads if t.edge == first + 1][0]
        self.assertEqual((before.prdata & before.mask) & 1, 1)
        self.assertEqual((after.prdata, after.mask), (0, 0xFFFFFFFF))


class Registers(unittest.TestCase):
    def setUp(self):
        self.transfers = support.simulated("apb").transfers

    def test_reset_values(self):
        expected = {rg.CTRL: 0, rg.ID: 0x43540106, rg.MODE: 0, rg.TGAIN: 0, rg.TGAIN + 20: 0, rg.CORNER: 0,
                    rg.SWEEP_SIZE: 0, rg.LOCK: 0, rg.TSTEP: 0x10000, rg.TSTEP + 20: 0x10000, rg.ERRCOUNT: 0,
                    rg.PEAK: 0}
        first = {}
        for t in self.transfers:
            if t.kind == 2:
                first.setdefault(t.address, t.prdata)
        for address, value in expected.items():
            self.assertEqual(first[address], value, hex(address))

    def test_all_ones_read_back_the_field_masks(self):
        masks = rg.config_masks(6)
        ordered = sorted(self.transfers, key=lambda t: t.edge)
        for write, read in zip(ordered, ordered[1:]):
            if write.kind == 1 and write.data == 0xFFFFFFFF and write.address in masks and read.kind == 2:
                self.assertEqual(read.prdata, masks[write.address], hex(write.address))

    def test_error_responses(self):
        errors = {(t.kind, t.address) for t in self.transfers if t.pslverr}
        for address in (0x00C, 0x02C, 0x03C, 0x078, 0x090, 0x100, 0x800, 0xFFC):
            self.assertIn((1, address), errors)
            self.assertIn((2, address), errors)
        for address in (rg.ID, rg.STATUS, rg.ERRCOUNT, rg.ACQ, rg.PEAK):
            self.assertIn((1, address), errors)
        self.assertNotIn((2, rg.ID), errors)

    def test_one_bit_neighbours_are_unmapped_and_change_nothing(self):
        mapped = [rg.CTRL, rg.ID] + sorted(rg.config_masks(6)) + rg.status_addresses(6)
        neighbours = support.bench_runs.unmapped_neighbours(mapped)
        self.assertEqual(len(neighbours), 173)
        # the block of neighbour accesses ends before the first moved write
        block_end = min(t.edge for t in self.transfers if t.access_address is not None)
        accesses = [t for t in self.transfers if t.address in neighbours and t.access_address is None
                    and t.edge < block_end]
        self.assertEqual({(t.kind, t.address) for t in accesses}, {(k, a) for k in (1, 2) for a in neighbours})
        self.assertTrue(all(t.pslverr for t in accesses))
        ordered = sorted(self.transfers, key=lambda t: t.edge)
        last = max(t.edge for t in accesses)
        before = {t.address: t.prdata for t in ordered if t.kind == 2 and t.edge < last}
        after = [t for t in ordered if t.kind == 2 and t.edge > last][:len(rg.config_masks(6))]
        self.assertEqual({t.address: t.prdata for t in after}, {t.address: before[t.address] for t in after})

    def test_moved_address_writes_change_nothing(self):
        ordered = sorted(self.transfers, key=lambda t: t.edge)
        moved = [t for t in ordered if t.access_address is not None and (t.address ^ t.access_address) & ~3]
        cases = support.bench_runs.MOVED_WRITES
        self.assertEqual([(t.address, t.access_address, t.data) for t in moved], [case[:3] for case in cases])
        self.assertEqual([t.pslverr for t in moved], [0, 1, 1, 0, 0, 0])
        masks = rg.config_masks(6)
        for t, (setup, access, data, target) in zip(moved, cases):
            with self.subTest(setup=hex(setup), access=hex(access)):
                index = ordered.index(t)
                mapped = [a for a in (access, setup) if a != support.bench_runs.MOVED_ADDRESS]
                reads = ordered[index + 1:index + 1 + len(mapped)]
                write, read = ordered[index + 1 + len(mapped):index + 3 + len(mapped)]
                self.assertEqual([(r.kind, r.address) for r in reads], [(2, a) for a in mapped])
                for r in reads:
                    if r.address == rg.CTRL or r.address in masks:
                        before = [b for b in ordered[:index] if b.kind == 2 and b.address == r.address][-1]
                        self.assertEqual((r.prdata, r.pslverr), (before.prdata, 0))
                expected = 1 if target == rg.CTRL else data & masks[target]
                self.assertNotIn(expected, [r.prdata for r in reads])
                self.assertEqual((write.kind, write.address, write.data, write.pslverr), (1, target, data, 0))
                self.assertEqual((read.kind, read.address, read.prdata), (2, target, expected))

    def test_moved_write_to_ctrl_requests_no_transfer(self):
        model = support.simulated("apb").model
        ordered = sorted(self.transfers, key=lambda t: t.edge)
        moved = [t for t in ordered if t.access_address == rg.CTRL][0]
        legal = [t for t in ordered if t.kind == 1 and t.address == rg.CTRL and t.edge > moved.edge][0]
        later = [e for e in model.apply_edges if cm.clk_time(e) > moved.setup_time]
        self.assertEqual(later, [tr.apply_edge(legal.edge)])

    def test_address_moving_in_bits_one_and_zero_lands(self):
        ordered = sorted(self.transfers, key=lambda t: t.edge)
        moved = [t for t in ordered if t.access_address is not None and not (t.address ^ t.access_address) & ~3]
        self.assertEqual([(t.address, t.access_address, t.pslverr) for t in moved], [(rg.CORNER, rg.CORNER | 2, 0)])
        read = ordered[ordered.index(moved[0]) + 1]
        self.assertEqual((read.kind, read.address, read.prdata), (2, rg.CORNER, moved[0].data & 0xFFFF))

    def test_write_without_setup_after_reset(self):
        run = support.simulated("apb")
        ordered = sorted(self.transfers, key=lambda t: t.edge)
        writes = [t for t in ordered if not t.setup]
        cases = support.bench_runs.WRITES_WITHOUT_SETUP
        self.assertEqual([(t.address, t.data, t.pslverr) for t in writes], [case + (0,) for case in cases])
        start, length = run.reset_pulse
        self.assertEqual(writes[0].edge, tr.first_active_pclk(start + length) + 1)
        # the last capture edge before the reset was at the unmapped address of the first write
        before = ordered[ordered.index(writes[0]) - 1]
        self.assertEqual((before.kind, before.address, before.pslverr), (2, support.bench_runs.MOVED_ADDRESS, 1))
        self.assertLess(cm.pclk_time(before.edge), cm.clk_time(start) - cm.CLK_PERIOD // 2)
        reads = [ordered[ordered.index(t) + 1] for t in writes]
        self.assertEqual([(r.kind, r.address, r.prdata, r.pslverr) for r in reads],
                         [(2, rg.CGAIN, 0, 0), (2, rg.CGAIN, cases[1][1] & 0x0F0F, 0)])

    def test_ctrl_while_pending(self):
        ctrl = [t for t in sorted(self.transfers, key=lambda t: t.edge) if t.address == rg.CTRL and t.edge > 300]
        summary = [(t.kind, t.data if t.kind == 1 else t.prdata, t.pslverr) for t in ctrl]
        self.assertEqual(summary[:8], [(1, 1, 0), (1, 1, 1), (2, 0, 0), (1, 2, 0), (1, 0, 1), (1, 3, 0), (2, 1, 0),
                                       (2, 0, 0)])

    def test_restart_bits_clear_when_taken(self):
        mode_reads = [t.prdata for t in sorted(self.transfers, key=lambda t: t.edge)
                      if t.kind == 2 and t.address == rg.MODE]
        self.assertEqual(mode_reads[-3:], [0, 0x3F00, 0])


if __name__ == "__main__":
    unittest.main()
