"""The derivatives' limits equal the specification's in every bar but the outline goal, within each one's ceiling."""

import importlib.util
import re
import tomllib
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SOURCE = ROOT / "signoff/ctr.limits.toml"

spec = importlib.util.spec_from_file_location("derived_limits", ROOT / "scripts/derived_limits.py")
generator = importlib.util.module_from_spec(spec)
spec.loader.exec_module(generator)


def split_outline(limits):
    """The limits without the die_area_um2 goal, and that goal."""
    outline = [goal for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    if len(outline) != 1:
        raise AssertionError(f"{len(outline)} die_area_um2 goals, expected one")
    rest = dict(limits)
    rest["goal"] = [goal for goal in limits["goal"] if goal is not outline[0]]
    return rest, outline[0]


class DerivedLimits:
    """The tests of one derivative: its variant, limits file and ceiling of the die area, um2."""

    variant = None
    derived = None
    ceiling_um2 = None

    def setUp(self):
        self.source = tomllib.loads(SOURCE.read_text())
        self.limits = tomllib.loads((ROOT / self.derived).read_text())

    def test_every_bar_but_the_outline_is_the_specifications(self):
        source, _ = split_outline(self.source)
        derived, _ = split_outline(self.limits)
        self.assertEqual(derived, source)

    def test_outline_goal_keeps_its_keys(self):
        _, source = split_outline(self.source)
        _, derived = split_outline(self.limits)
        self.assertEqual(sorted(derived), sorted(source))

    def test_outline_goal_within_ceiling(self):
        _, derived = split_outline(self.limits)
        self.assertLessEqual(derived["min"], derived["max"])
        self.assertLessEqual(derived["max"], self.ceiling_um2)

    def test_window_has_the_locked_form(self):
        # the locked goal's comment gives the block's outline; the generator's rule must give the locked window
        _, source = split_outline(self.source)
        width, height = re.search(r"(\d+\.\d+) x (\d+\.\d+) um =", SOURCE.read_text()).groups()
        self.assertEqual(generator.window(generator.area(width, height)), (source["min"], source["max"]))

    def test_window_holds_the_variants_die(self):
        # the die of the variant's file, read here without the generator
        text = (ROOT / f"flow/variants/{self.variant}.tcl").read_text()
        width = float(re.search(r"^set die_width (\S+)$", text, re.M).group(1))
        height = float(re.search(r"^set die_height (\S+)$", text, re.M).group(1))
        _, derived = split_outline(self.limits)
        self.assertLessEqual(derived["min"], width * height)
        self.assertLessEqual(width * height, derived["max"])

    def test_committed_file_is_the_generators_output(self):
        variant = (ROOT / f"flow/variants/{self.variant}.tcl").read_text()
        self.assertEqual((ROOT / self.derived).read_text(), generator.render(SOURCE.read_text(), variant, self.variant))


class CompactLimits(DerivedLimits, unittest.TestCase):
    variant = "compact"
    derived = "signoff/ctr_compact.limits.toml"
    ceiling_um2 = 1450000


class PairLimits(DerivedLimits, unittest.TestCase):
    # at most the die of ctr_compact, 1701.12 x 850.50 um = 1,446,802.6 um2
    variant = "pair"
    derived = "signoff/ctr_pair.limits.toml"
    ceiling_um2 = 1446803


if __name__ == "__main__":
    unittest.main()
