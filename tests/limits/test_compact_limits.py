"""The derivative ctr_compact's limits equal the specification's in every bar but the outline goal, within 1,450,000 um2."""

import importlib.util
import re
import tomllib
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SOURCE = ROOT / "signoff/ctr.limits.toml"
DERIVED = ROOT / "signoff/ctr_compact.limits.toml"
CEILING_UM2 = 1450000

spec = importlib.util.spec_from_file_location("compact_limits", ROOT / "scripts/compact_limits.py")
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


class CompactLimits(unittest.TestCase):

    def setUp(self):
        self.source = tomllib.loads(SOURCE.read_text())
        self.derived = tomllib.loads(DERIVED.read_text())

    def test_every_bar_but_the_outline_is_the_specifications(self):
        source, _ = split_outline(self.source)
        derived, _ = split_outline(self.derived)
        self.assertEqual(derived, source)

    def test_outline_goal_keeps_its_keys(self):
        _, source = split_outline(self.source)
        _, derived = split_outline(self.derived)
        self.assertEqual(sorted(derived), sorted(source))

    def test_outline_goal_within_ceiling(self):
        _, derived = split_outline(self.derived)
        self.assertLessEqual(derived["min"], derived["max"])
        self.assertLessEqual(derived["max"], CEILING_UM2)

    def test_window_has_the_locked_form(self):
        # the locked goal's comment gives the block's outline; the generator's rule must give the locked window
        _, source = split_outline(self.source)
        width, height = re.search(r"(\d+\.\d+) x (\d+\.\d+) um =", SOURCE.read_text()).groups()
        self.assertEqual(generator.window(generator.area(width, height)), (source["min"], source["max"]))

    def test_window_holds_the_variants_die(self):
        # the die of flow/variants/compact.tcl, read here without the generator
        text = (ROOT / "flow/variants/compact.tcl").read_text()
        width = float(re.search(r"^set die_width (\S+)$", text, re.M).group(1))
        height = float(re.search(r"^set die_height (\S+)$", text, re.M).group(1))
        _, derived = split_outline(self.derived)
        self.assertLessEqual(derived["min"], width * height)
        self.assertLessEqual(width * height, derived["max"])

    def test_committed_file_is_the_generators_output(self):
        variant = (ROOT / generator.VARIANT).read_text()
        self.assertEqual(DERIVED.read_text(), generator.render(SOURCE.read_text(), variant))


if __name__ == "__main__":
    unittest.main()
