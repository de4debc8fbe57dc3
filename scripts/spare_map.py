#!/usr/bin/env python3
"""Map of the spare cells of a routed layout as SVG: core, SRAMs, each spare group, and the spares that an ECO uses.

usage: spare_map.py DEF SVG

A spare (an instance named spare_*) counts as used when one of its pins, the clock pin aside, is on a net other than
its group's tie nets.
"""
import os
import re
import sys

SCALE = 0.5  # pixels per um
SRAM_LEF = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef", "{}.lef")


def sram_size(master):
    """Width and height of an SRAM master, um, from the kit's LEF."""
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", open(SRAM_LEF.format(master)).read(), re.M)
    if not size:
        sys.exit(f"spare_map: no SIZE in {SRAM_LEF.format(master)}")
    return float(size.group(1)), float(size.group(2))


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    places = {}
    for name, master, x, y in re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components):
        places[name] = (master, int(x) / units, int(y) / units)
    nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S).group(1)
    used = set()
    for net, body in re.findall(r"- (\S+)((?:\s*\( \S+ \S+ \))*)", nets):
        if re.match(r"spare_\w+_tie(lo|hi)\d+$", net):
            continue
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body):
            if inst.startswith("spare_") and pin != "CLK":
                used.add(inst)
    return die, places, used


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    die, places, used = read_def(sys.argv[1])
    width, height = die[2] * SCALE, die[3] * SCALE

    def box(x, y, w, h, style):
        return (f'<rect x="{x * SCALE:.1f}" y="{height - (y + h) * SCALE:.1f}" width="{w * SCALE:.1f}" '
                f'height="{h * SCALE:.1f}" {style}/>')

    shapes = [box(0, 0, die[2], die[3], 'fill="white" stroke="black"')]
    for name, (master, x, y) in places.items():
        if master.startswith("RM_IHPSG13"):
            shapes.append(box(x, y, *sram_size(master), 'fill="#ccd" stroke="#669"'))
    groups = {}
    for name, (master, x, y) in places.items():
        match = re.match(r"spare_([a-z]+\d+)_", name)
        if match:
            groups.setdefault(match.group(1), []).append((x, y))
    for site, points in sorted(groups.items()):
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        shapes.append(f'<circle cx="{x * SCALE:.1f}" cy="{height - y * SCALE:.1f}" r="4" fill="#9c9" stroke="#363"/>')
    for name in sorted(used):
        master, x, y = places[name]
        shapes.append(box(x, y, 4.0, 4.0, 'fill="red"'))
    if not groups:
        sys.exit("spare_map: no spare cell in " + sys.argv[1])
    title = (f"spare groups {len(groups)} (green), spares used {len(used)} (red), "
             f"SRAMs (blue), die {die[2]:.2f} x {die[3]:.2f} um")
    svg = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height + 20:.0f}">',
           *shapes, f'<text x="4" y="{height + 15:.0f}" font-size="12">{title}</text>', "</svg>"]
    open(sys.argv[2], "w").write("\n".join(svg) + "\n")
    print(title)


if __name__ == "__main__":
    main()
