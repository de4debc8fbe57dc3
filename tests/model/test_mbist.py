"""The memory test of the plan (section Memory test) in the model: the March passes, the timing from edge A, the
organizations, MBIST_STATUS, the start flag, IGNORED and test_mode, asserted on model/mbist.py and on the parts
mbist and mbist_pair."""

import unittest

import support  # noqa: F401 (the model's folder on the path)
import ctr_model as cm
import mbist as mb
import mbist_parts as mp
import parts
import registers as rg
from test_part_apb_reset import PartCase

parts.BUILDERS.update(mp.BUILDERS)

FULL = 0xFFFFFFFF


def old_pass_3(width):
    """Pass 3 before the review (MT-1): w 1 under K, r K, w 1 under ~K, r 1, w 0 under K, r ~K, w 0 under ~K, r 0."""
    ones = (1 << width) - 1
    k = mb.even_mask(width)
    ops = []
    for a in range(mb.WORDS):
        ops += [("w", a, ones, k), ("r", a, k), ("w", a, ones, ones ^ k), ("r", a, ones),
                ("w", a, 0, k), ("r", a, ones ^ k), ("w", a, 0, ones ^ k), ("r", a, 0)]
    return ops


def run_ops(ops, width, faults):
    """The first failing operation of ops over a macro of zeros, or None."""
    macro = mb.Macro(width, [0] * mb.WORDS, faults)
    for i, op in enumerate(ops):
        if op[0] == "w":
            macro.write(op[1], op[2], op[3])
        elif macro.read(op[1]) != op[2]:
            return i
    return None


def test_alone(num_ch, memory, faults=(), test_mode=()):
    """One test in a model of num_ch channels, from edge A = 0 to edge E, with test_mode 1 at the edges given.
    Returns the model after edge E."""
    model = cm.CtrModel(num_ch=num_ch)
    model.organize(memory, faults)
    model._start_test(0, 0)
    for e in range(mb.END + 1):
        model.test_mode = int(e in test_mode)
        model._test_edge(e)
    return model


class Passes(unittest.TestCase):

    def test_operations_and_edges(self):
        # 28 N operations, from A + 10 to L = A + 7177, edge E = A + 7179
        for width in (32, 64):
            self.assertEqual(len(mb.march_ops(width)), 28 * mb.WORDS)
        self.assertEqual(mb.FIRST_OPERATION, 10)
        self.assertEqual(mb.FIRST_OPERATION + mb.OPERATIONS - 1, 7177)
        self.assertEqual(mb.END, 7179)

    def test_pass_3_offers_masked_bits_the_opposite_value(self):
        for width in (32, 64):
            ones = (1 << width) - 1
            k = mb.even_mask(width)
            ops = mb.march_ops(width)[20 * mb.WORDS:20 * mb.WORDS + 8]
            self.assertEqual(ops, [("w", 0, ones, k), ("r", 0, k), ("w", 0, ones ^ k, ones ^ k), ("r", 0, ones),
                                   ("w", 0, 0, k), ("r", 0, ones ^ k), ("w", 0, k, ones ^ k), ("r", 0, 0)])
            held = 0
            for op in ops:
                if op[0] == "w":
                    kept = ones ^ op[3]
                    self.assertEqual((op[2] ^ held) & kept, kept, "a masked bit offered the value it holds")
                    held = (held & kept) | (op[2] & op[3])
                else:
                    self.assertEqual(held, op[2])

    def test_mask_fault_on_even_bit_caught_only_by_revised_pass_3(self):
        for width in (32, 64):
            ops = mb.march_ops(width)
            old = ops[:20 * mb.WORDS] + old_pass_3(width)
            for bit in (8, 9):
                fault = [mb.Fault("mask", 0, 0x7C, bit)]
                self.assertIsNotNone(run_ops(ops, width, fault), f"bit {bit}")
            self.assertIsNone(run_ops(old, width, [mb.Fault("mask", 0, 0x7C, 8)]))
            self.assertIsNotNone(run_ops(old, width, [mb.Fault("mask", 0, 0x66, 9)]))

    def test_every_fault_part_fails(self):
        for name, fault in mp.FAULTS.items():
            for width in (32, 64):
                first = mb.run_test([0] * mb.WORDS, width, [fault])[2]
                self.assertIsNotNone(first, name)
                self.assertEqual(first[1] & 0xFF, fault.other if fault.kind == "alias" and first[1] & 0xFF !=
                                 fault.address else first[1] & 0xFF)

    def test_good_macro_passes_and_ends_at_zero(self):
        for width in (32, 64):
            words, dout, first = mb.run_test(list(range(mb.WORDS)), width)
            self.assertIsNone(first)
            self.assertEqual(words, [0] * mb.WORDS)
            self.assertEqual(dout, 0)


class Organizations(unittest.TestCase):

    def test_num_macros_and_status_constant(self):
        self.assertEqual([mb.num_macros("pair", n) for n in (4, 5, 6)], [2, 3, 3])
        self.assertEqual(mb.num_macros("six", 6), 6)
        self.assertEqual(mb.status_constant("six", 6), 0x00060000)
        self.assertEqual(mb.status_constant("pair", 6), 0x00130000)

    def test_channel_map(self):
        self.assertEqual([mb.macro_channels("pair", 6, m) for m in range(3)], [(0, 1), (2, 3), (4, 5)])
        self.assertEqual([mb.macro_channels("pair", 5, m) for m in range(3)], [(0, 1), (2, 3), (4, None)])
        self.assertEqual([mb.macro_channels("pair", 4, m) for m in range(2)], [(0, 2), (1, 3)])

    def test_num_ch_5_compares_bits_31_0_of_macro_2(self):
        high = test_alone(5, "pair", [mb.Fault("stuck1", 2, 0x10, 40)])
        self.assertEqual(high.test_results, [0, 0, 0])
        low = test_alone(5, "pair", [mb.Fault("stuck1", 2, 0x10, 7)])
        self.assertEqual(low.test_results[2] & 0xBFFF, 0x8710)

    def test_num_ch_4_reports_the_macro_of_the_channel_map(self):
        model = cm.CtrModel(num_ch=4)
        model.organize("pair")
        model.memory[2][5] = 0x1234
        self.assertEqual(model.macro_words(0)[5], 0x1234 << 32)
        faulty = test_alone(4, "pair", [mb.Fault("stuck0", 1, 0x20, 33)])
        self.assertEqual([r >> 15 for r in faulty.test_results], [0, 1])

    def test_status_after_a_passing_test(self):
        for memory, value in (("six", 0x00060002), ("pair", 0x00130002)):
            model = test_alone(6, memory)
            self.assertEqual(model.status_words()[rg.MBIST_STATUS], value)


class TestMode(unittest.TestCase):

    def test_reads_under_test_mode_compare_the_last_word_put_out(self):
        # pass 1's up(r B, w ~B): operation 256 reads word 0, 257 writes it, 258 reads word 1 under test_mode, where
        # A_DOUT still holds word 0's checkerboard word
        read = mb.march_ops(32)[258]
        self.assertEqual(read, ("r", 1, mb.checkerboard(1, 32)))
        model = test_alone(6, "six", test_mode={mb.FIRST_OPERATION + 258})
        self.assertEqual(model.test_results, [mb.result_word(1, mb.checkerboard(0, 32) ^ read[2])] * 6)
        self.assertEqual(model.test_busy, 0)
        self.assertEqual(model.test_done, 1)

    def test_writes_under_test_mode_do_not_reach_the_macro(self):
        # pass 3's last write of word 255, w (1, 0) under ~K, skipped: word 255 keeps ~K and the last read fails
        last_write = mb.FIRST_OPERATION + mb.OPERATIONS - 2
        model = test_alone(6, "six", test_mode={last_write})
        k = mb.even_mask(32)
        self.assertEqual(model.memory[0][255], k ^ FULL)
        self.assertEqual(model.test_results[0], mb.result_word(255, k ^ FULL))


class Mbist(PartCase):
    name = "mbist"
    reset = 0x00060000

    def status(self, m):
        pready, pslverr, prdata, mask = self.sample(m)
        return prdata, mask

    def test_reset_values(self):
        e = self.part.find("r0")
        self.assertEqual(self.response(e["reads"][1]), (0, self.reset))
        e = self.part.find("t5")
        self.assertEqual(self.response(e["reads"][1]), (0, self.reset))

    def test_writes_refused_while_pending(self):
        t1 = self.part.find("t1")
        self.assertEqual(self.part.bus[t1["refused_zero"]][4], 0)
        self.assertEqual(self.sample(t1["refused_zero"])[1], 1)
        t5 = self.part.find("t5")
        self.assertEqual(self.part.bus[t5["refused"]][4], 1)
        self.assertEqual(self.sample(t5["refused"])[1], 1)
        for e in (t1, t5):
            self.assertEqual(self.model.test_log.count(e["edge_a"]), 1)
            self.assertEqual([a for a in self.model.test_log if e["edge_a"] < a < e["edge_a"] + 100], [])

    def test_start_flag_reads_busy_right_after_start(self):
        for name in ("t1", "t5", "t7"):
            for m in self.part.find(name)["flag"][:3]:
                value, mask = self.status(m)
                self.assertEqual((value & 3, mask & 3), (1, 3), f"{name} at pclk edge {m}")
        # t5's START follows a test that ended with DONE 1, which the status still holds at the START's edge
        start = cm.pclk_time(self.part.find("t5")["refused"] - 2)
        self.assertEqual(self.model.status_values(rg.MBIST_STATUS, start, start)[-1] & 3, 2)

    def test_test_mode_fails_every_macro(self):
        e = self.part.find("e1")
        value = self.response(e["reads"][1])[1]
        macros = self.part.find("a")["macros"]
        self.assertEqual(value & 0xFF0F, ((1 << macros) - 1) << 8 | 0xE)
        results = [self.response(m)[1] for m in e["reads"][2:2 + macros]]
        self.assertTrue(all(r >> 15 for r in results))

    def test_ignored_starts(self):
        t2 = self.part.find("t2")
        self.assertNotIn(t2["edge_a"], self.model.test_log)
        t7 = self.part.find("t7")
        self.assertEqual(t7["edge_e"], t7["edge_a"] + mb.END)
        self.assertIn(t7["edge_a"], self.model.test_log)
        self.assertNotIn(t7["edge_e"], self.model.test_log)
        self.assertEqual(self.response(t7["reads"][1]), (0, self.reset | 0xA))
        self.assertEqual([self.response(m)[1] for m in t7["reads"][2:2 + mp.FAULT_RESULTS]], [0] * mp.FAULT_RESULTS)

    def test_passing_test(self):
        e = self.part.find("t6")
        self.assertEqual(self.response(e["reads"][1]), (0, self.reset | 2))

    def test_dropped_writes_fail_every_macro_at_the_first_dropped_word(self):
        # t8: test_mode 1 over writes of pass 1's up(w B) alone; up(r B, w ~B) reads 0 at word DROP_FROM first
        e = self.part.find("t8")
        self.assertEqual(e["first"], e["edge_a"] + mb.FIRST_OPERATION + mp.DROP_FROM)
        macros = self.part.find("a")["macros"]
        width = 64 if self.reset >> 20 & 1 else 32
        first = mb.result_word(mp.DROP_FROM, mb.checkerboard(mp.DROP_FROM, width))
        self.assertEqual(self.response(e["reads"][0]), (0, self.reset | ((1 << macros) - 1) << 8 | 0x6))
        self.assertEqual([self.response(m) for m in e["reads"][1:1 + macros]], [(0, first)] * macros)
        self.assertEqual([self.response(m)[0] for m in e["reads"][1 + macros:]], [1] * (6 - macros))


class MbistPair(Mbist):
    name = "mbist_pair"
    reset = 0x00130000


class MbistBits(PartCase):
    """mbist_bits: a first failure on a word of the function, whose lowest failing bit is 11."""

    name = "mbist_bits"
    reset = 0x00060000

    def test_sweep_leaves_the_planned_word(self):
        # each channel's restart sweep adds one metric to word 0, which its CLEAR wrote 0; ACQ reads TRACK (4) for
        # every channel after the test
        e = self.part.find("b")
        adds = [s for s in self.part.trace if e["restart_a"] < s.edge < e["edge_a"] and s.sram and s.sram[0] == "add"]
        self.assertEqual(sorted(s.tag for s in adds), list(range(6)))
        self.assertEqual({(s.sram[1], s.sram[2]) for s in adds}, {(0, mp.BITS_WORD)})
        self.assertEqual(self.response(e["reads"][-1]), (0, 0o444444))

    def test_every_macro_fails_first_at_word_0_bit_11(self):
        e = self.part.find("b")
        macros = mb.ORGANIZATIONS[self.part.memory][0]
        width = 64 if self.reset >> 20 & 1 else 32
        self.assertEqual((mp.BITS_WORD ^ mb.checkerboard(0, width)) & 0xFFF, 1 << 11)
        self.assertEqual(self.response(e["reads"][0]), (0, self.reset | ((1 << macros) - 1) << 8 | 0x6))
        self.assertEqual([self.response(m) for m in e["reads"][1:1 + macros]], [(0, 0xCB00)] * macros)


class MbistBitsPair(MbistBits):
    name = "mbist_bits_pair"
    reset = 0x00130000


if __name__ == "__main__":
    unittest.main()
