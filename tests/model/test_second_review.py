"""Timing NCO borrow, realignment after a tag error and the Horner operand width, on units and the directed cases
that end the tag_errors run."""

import itertools
import math
import unittest
from fractions import Fraction

import numpy as np

import support
import ctr_model as cm
import datapath as dp
import directed_runs as dr
import traffic as tr
from arith import sat

NUM_CH = 6
W_SLOW = 111552
CONTROL = 7


def nco_run(tacc, onflag, control, step, count):
    """Strobe, mu, ontime and the signed diff of count samples at a fixed control word."""
    rows = []
    for _ in range(count):
        diff = tacc - min(65536 + control, step)
        strobe, mu, ontime, tacc, onflag = dp.timing_nco(tacc, onflag, control, step)
        rows.append((strobe, mu, ontime, diff))
    return rows, tacc


def accepted_by_rule(stim, num_ch=NUM_CH):
    """Edges of the samples that the input stage accepts, written from the alignment rules alone."""
    accepted = []
    aligned = False
    slot = 0
    resume = 0
    for edge, word in enumerate(stim):
        if not (word >> 29) & 1:
            aligned, slot, resume = False, 0, 0
            continue
        valid = (word >> 28) & 1
        tag = (word >> 25) & 7
        if aligned:
            if valid and tag == slot:
                accepted.append(edge)
            elif valid:
                aligned = False
                resume = edge + num_ch
            slot = (slot + 1) % num_ch
        elif valid and tag == 0 and edge >= resume:
            accepted.append(edge)
            aligned = True
            slot = 1
    return accepted


def tag_stimulus(tags, first=16):
    """Reset, then one valid sample per tag from cycle first (None = gap)."""
    stim = [tr.word(0, 0, 0, 0, rst_n=0)] * tr.RESET_CYCLES
    stim += [tr.word(0, 0, 0, 0)] * (first - tr.RESET_CYCLES)
    for k, tag in enumerate(tags):
        value = (37 * k) % 2000 - 1000, (91 * k) % 2000 - 1000
        stim.append(tr.word(0, 0, 0, 0) if tag is None else tr.word(1, tag, *value))
    return stim


def directed_run():
    """The tag_errors run; its directed cases start with an rst_n pulse at cycle directed_start."""
    return support.simulated("tag_errors")


def directed_samples(run):
    """Accepted samples of the directed cases."""
    return [s for s in run.trace if s.edge >= run.directed_start]


def run_model(stim):
    model = cm.CtrModel(trace=[])
    model.run(stim, [], len(stim) + 20)
    return model


def closest_spacing(trace):
    """Smallest distance in cycles between two accepted samples of one channel."""
    last = {}
    closest = None
    for s in sorted(trace, key=lambda s: s.edge):
        if s.tag in last:
            gap = s.edge - last[s.tag]
            closest = gap if closest is None else min(closest, gap)
        last[s.tag] = s.edge
    return closest


def exact_parabola(x0, x1, x2, x3, mu):
    """Piecewise-parabolic interpolant (alpha = 1/2) between x2 and x1, in exact rationals."""
    v2 = Fraction(x0 - x1 - x2 + x3, 2)
    v1 = Fraction(-x0 + 3 * x1 - x2 - x3, 2)
    m = Fraction(mu, 65536)
    return (v2 * m + v1) * m + x2


def check_rounding(case, x0, x1, x2, x3, mu):
    """The integer Farrow equals round-half-up and sat12 of the exact value, or differs by one within 1/16 of a half."""
    exact = exact_parabola(x0, x1, x2, x3, mu)
    rounded = sat(math.floor(exact + Fraction(1, 2)), 12)
    y = dp.farrow(x0, x1, x2, x3, mu)
    if y == rounded:
        return
    fraction = exact - math.floor(exact)
    case.assertLessEqual(abs(fraction - Fraction(1, 2)), Fraction(1, 16), (x0, x1, x2, x3, mu, y, exact))
    case.assertEqual(abs(y - rounded), 1, (x0, x1, x2, x3, mu))


class DirectedCasesInTagErrors(unittest.TestCase):
    """The directed cases follow an rst_n pulse under traffic and repeat, cycle for cycle, their run from reset."""

    def test_reset_falls_under_traffic(self):
        run = directed_run()
        first = run.directed_start
        words = run.stim[first - 1:first + tr.RESET_CYCLES]
        self.assertEqual([(w >> 28) & 3 for w in words], [3] + [1] * tr.RESET_CYCLES)
        self.assertEqual([e for e, w in run.outputs if first <= e < first + tr.RESET_CYCLES], [])

    def test_outputs_and_errors_repeat_the_cases_from_reset(self):
        run = directed_run()
        first = run.directed_start
        alone = dr.cases()
        alone.simulate()
        self.assertEqual([(e - first, w) for e, w in run.outputs if e >= first], alone.outputs)
        self.assertEqual([t - first for t in run.model.error_log if t >= first], alone.model.error_log)


class TimingNcoBorrow(unittest.TestCase):
    """A positive control word takes tacc below zero: the sample strobes with mu 0 and tacc adds W."""

    def test_borrow_strobes_with_mu_zero(self):
        strobe, mu, ontime, tacc, onflag = dp.timing_nco(65539, 1, CONTROL, W_SLOW)
        self.assertEqual((strobe, mu, ontime, onflag), (True, 0, False, 0))
        self.assertEqual(tacc, 65539 - 65543 + W_SLOW)

    def test_borrow_loses_no_interpolant(self):
        rows, _ = nco_run(65539, 0, CONTROL, W_SLOW, 200)
        self.assertLess(rows[0][3], 0)
        strobes = [r[0] for r in rows]
        self.assertFalse(any(not a and not b for a, b in zip(strobes, strobes[1:])))
        ontimes = [r[2] for r in rows if r[0]]
        self.assertEqual(ontimes, [i % 2 == 0 for i in range(len(ontimes))])

    def test_long_run_count_at_6952_with_positive_control(self):
        count = 200000
        start = W_SLOW + 12345
        rows, tacc = nco_run(start, 0, CONTROL, W_SLOW, count)
        strobes = sum(r[0] for r in rows)
        borrows = sum(1 for r in rows if r[0] and r[3] < 0)
        self.assertEqual(strobes * W_SLOW, count * (65536 + CONTROL) + tacc - start)
        self.assertLessEqual(abs(strobes - count * (65536 + CONTROL) / W_SLOW), 1)
        self.assertGreater(borrows, 5)
        self.assertLess(tacc, 2 * W_SLOW)
        flags = [r[0] for r in rows]
        self.assertFalse(any(not a and not b for a, b in zip(flags, flags[1:])))


class DirectedBorrows(unittest.TestCase):
    """The directed cases' channels 1 and 5 hold tctl at 251 and 7 and borrow in mid-stream."""

    def setUp(self):
        self.run = directed_run()

    def channel(self, c):
        return [s for s in directed_samples(self.run) if s.tag == c]

    def borrows(self, c):
        """Samples whose diff is negative, with the tacc they read."""
        samples = self.channel(c)
        found = []
        for before, s in zip(samples, samples[1:]):
            read = before.write_a["tacc"]
            if s.tctl > 0 and read - min(65536 + s.tctl, W_SLOW) < 0:
                found.append((s, read))
        return found

    def test_each_borrow_strobes_with_mu_zero(self):
        for c, control, least in ((1, 251, 20), (5, CONTROL, 1)):
            found = self.borrows(c)
            self.assertGreaterEqual(len(found), least, f"channel {c}")
            for s, read in found:
                self.assertEqual(s.tctl, control)
                self.assertTrue(65536 <= read < 65536 + control)
                self.assertTrue(s.strobe)
                self.assertEqual(s.mu, 0)
                self.assertEqual(s.write_a["tacc"], read - 65536 - control + W_SLOW)

    def test_no_lost_interpolant(self):
        for c in dr.BORROWS:
            control = self.channel(c)[-1].tctl
            samples = [s for s in self.channel(c) if s.tctl == control]
            strobes = [s.strobe for s in samples]
            self.assertFalse(any(not a and not b for a, b in zip(strobes, strobes[1:])), f"channel {c}")
            ontimes = [s.ontime for s in samples if s.strobe]
            self.assertTrue(all(a != b for a, b in zip(ontimes, ontimes[1:])), f"channel {c}")
            first = self.channel(c)[self.channel(c).index(samples[0]) - 1].write_a["tacc"]
            total = len(samples) * (65536 + control) + samples[-1].write_a["tacc"] - first
            self.assertEqual(sum(strobes) * W_SLOW, total, f"channel {c}")

    def test_outputs_of_borrows_leave(self):
        edges = {e - 7 for e, w in self.run.outputs}
        for c in dr.BORROWS:
            for s, read in self.borrows(c):
                self.assertIn(s.edge, edges)


class RealignmentAfterTagError(unittest.TestCase):
    """A tag 0 within NUM_CH - 1 cycles after a mismatch is dropped without error; later it realigns."""

    def test_tags_0_5_0_drop_the_second_tag_0(self):
        tags = list(range(6)) * 3 + [0, 5, 0, 1, 2, 3, 4, 5] + list(range(6)) * 3
        stim = tag_stimulus(tags)
        model = run_model(stim)
        mismatch = 16 + 19
        self.assertEqual(model.error_log, [mismatch])
        accepted = [s.edge for s in model.trace]
        self.assertNotIn(mismatch + 1, accepted)
        self.assertEqual(min(a for a in accepted if a > mismatch), mismatch + 7)
        self.assertEqual(accepted, accepted_by_rule(stim))
        self.assertGreaterEqual(closest_spacing(model.trace), NUM_CH)

    def test_tag_0_at_each_offset_after_a_mismatch(self):
        for offset in range(1, NUM_CH + 2):
            tags = list(range(6)) * 3 + [0, 3] + [None] * (offset - 1) + list(range(6)) * 4
            stim = tag_stimulus(tags)
            model = run_model(stim)
            mismatch = 16 + 19
            accepted = [s.edge for s in model.trace]
            self.assertEqual(model.error_log, [mismatch], f"offset {offset}")
            self.assertEqual(mismatch + offset in accepted, offset >= NUM_CH, f"offset {offset}")
            self.assertEqual(accepted, accepted_by_rule(stim), f"offset {offset}")
            self.assertGreaterEqual(closest_spacing(model.trace), NUM_CH, f"offset {offset}")

    def test_directed_cases_acceptance(self):
        run = directed_run()
        samples = directed_samples(run)
        accepted = sorted(s.edge for s in samples)
        self.assertEqual(accepted, [k for k in accepted_by_rule(run.stim) if k >= run.directed_start])
        self.assertGreaterEqual(closest_spacing(samples), NUM_CH)
        errors = [t for t in run.model.error_log if t >= run.directed_start]
        self.assertEqual(len(errors), 1 + len(dr.REALIGN_OFFSETS))
        stim = run.stim
        tag_zero = [k for k in range(len(stim)) if (stim[k] >> 28) & 1 and not (stim[k] >> 25) & 7]
        for t in errors:
            first = min(k for k in tag_zero if k > t)
            self.assertEqual(first in accepted, first - t >= NUM_CH, f"mismatch at {t}")
        self.assertEqual(sorted(min(k for k in tag_zero if k > t) - t for t in errors),
                         [1] + list(dr.REALIGN_OFFSETS))

    def test_directed_cases_state_equals_a_sequential_reference(self):
        """Each sample reads its channel's state as left by the channel's previous sample, field by field."""
        run = directed_run()
        steps = run.model.active.steps
        for c in range(NUM_CH):
            state = cm.zero_context()
            for s in [s for s in directed_samples(run) if s.tag == c]:
                strobe, mu, ontime, tacc, onflag = dp.timing_nco(state["tacc"], state["onflag"], s.tctl, steps[c])
                self.assertEqual((s.strobe, s.mu, s.ontime), (strobe, mu, ontime), f"channel {c} edge {s.edge}")
                self.assertEqual(s.write_a["tacc"], tacc)
                self.assertEqual(s.write_a["win_i"][1:], state["win_i"][:2])
                self.assertEqual(s.write_a["win_q"][1:], state["win_q"][:2])
                self.assertEqual(s.cphase, state["cphase"])
                self.assertEqual(s.rc, {f: state[f] for f in s.rc}, f"channel {c} edge {s.edge}")
                self.assertEqual(s.rd, {f: state[f] for f in s.rd}, f"channel {c} edge {s.edge}")
                state.update(s.write_a)
                state.update(s.write_b)
                state.update(s.write_c)


class HornerOperandWidth(unittest.TestCase):
    """p keeps S18: full-scale transitions interpolate exactly to the documented rounding."""

    def test_transition_at_half(self):
        x3, x2, x1, x0 = -2000, -2000, 2000, 2000
        a2, a1 = dp.farrow_coefficients(x0, x1, x2, x3)
        self.assertEqual((Fraction(a2, 2), Fraction(a1, 2), x2), (0, 4000, -2000))
        p = dp.horner_first(a2, a1, 32768)
        self.assertEqual(p, 32000)
        self.assertGreater(p, 2047)
        self.assertEqual(dp.farrow(x0, x1, x2, x3, 32768), 0)

    def test_full_scale_patterns_at_mu_corners(self):
        corners = (0, 1, 32767, 32768, 32769, 65534, 65535)
        patterns = list(itertools.product((-2048, 2047), repeat=4)) + [(2000, 2000, -2000, -2000)]
        largest = 0
        for (x0, x1, x2, x3), mu in itertools.product(patterns, corners):
            a2, a1 = dp.farrow_coefficients(x0, x1, x2, x3)
            p = dp.horner_first(a2, a1, mu)
            largest = max(largest, abs(p))
            self.assertTrue(-(1 << 17) <= p < (1 << 17))
            check_rounding(self, x0, x1, x2, x3, mu)
        # |p| peaks at 4 x 12285 at mu = 0, far past S12
        self.assertEqual(largest, 49140)

    def test_random_windows_against_the_exact_parabola(self):
        rng = np.random.default_rng(5)
        for _ in range(20000):
            x0, x1, x2, x3 = (int(v) for v in rng.integers(-2048, 2048, 4))
            check_rounding(self, x0, x1, x2, x3, int(rng.integers(0, 65536)))

    def test_directed_cases_interpolants(self):
        run = directed_run()
        half = 0
        corners = set()
        for s in directed_samples(run):
            if s.tag not in (2, 3) or not s.strobe:
                continue
            for rail in ("i", "q"):
                a2, a1 = getattr(s, f"a2_{rail}"), getattr(s, f"a1_{rail}")
                x2 = getattr(s, f"x2_{rail}")
                y = getattr(s, f"y_{rail}")
                self.assertEqual(y, dp.horner_second(dp.horner_first(a2, a1, s.mu), x2, s.mu))
                x0 = getattr(s, f"x_{rail}")
                x1 = s.write_a[f"win_{rail}"][1]
                x3 = a2 - x0 + x1 + x2
                check_rounding(self, x0, x1, x2, x3, s.mu)
            if (s.mu, s.a2_i, s.a1_i, s.x2_i) == (32768, 0, 8000, -2000):
                half += 1
                self.assertEqual((s.y_i, s.z_i), (0, 0))
            corners.add(min(s.mu, 65535 - s.mu, abs(s.mu - 32768)))
        self.assertGreater(half, 10)
        self.assertIn(0, corners)
        self.assertLessEqual(min(c for c in corners if c > 0), 1)


if __name__ == "__main__":
    unittest.main()
