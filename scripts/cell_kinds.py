"""Counts the cells of final DEFs by kind (instance name, then master), side by side as an RST table."""

import argparse
import glob
import json
import os
import re

# kind of a component: the first row whose test holds for (name, master) takes it
KINDS = [
    ("SRAMs", lambda name, master: master.startswith("RM_IHPSG13")),
    ("fillers (FILLER*)", lambda name, master: name.startswith("FILLER")),
    ("spare cells (spare_*)", lambda name, master: name.startswith("spare_")),
    ("clock tree buffers (clkbuf_*)", lambda name, master: name.startswith("clkbuf_")),
    ("hold buffers (holdN)", lambda name, master: re.fullmatch(r"hold\d+", name)),
    ("repair: rebufferN", lambda name, master: re.fullmatch(r"rebuffer\d+", name)),
    ("repair: remapN", lambda name, master: re.fullmatch(r"remap\d+", name)),
    ("repair: fanoutN", lambda name, master: re.fullmatch(r"fanout\d+", name)),
    ("repair: load_slewN", lambda name, master: re.fullmatch(r"load_slew\d+", name)),
    ("port buffers (inputN, outputN)", lambda name, master: re.fullmatch(r"(input|output)\d+", name)),
    ("port diodes (port_diode_N)", lambda name, master: re.fullmatch(r"port_diode_\d+", name)),
    # synthesis names a cell that no unit holds by number alone; the repair keeps or removes it
    ("logic: unnamed synthesis cells (_N_)", lambda name, master: re.fullmatch(r"_\d+_", name)),
    ("logic: flip-flops", lambda name, master: re.match(r"sg13g2_(s?df|dl)", master)),
    ("logic: clock gates", lambda name, master: "lgcp" in master),
    ("logic: tie cells", lambda name, master: re.match(r"sg13g2_tie", master)),
    ("logic: other cells", lambda name, master: True),
]

# the kit's views, found as flow/gds.py finds them, with the SRAM of every design file of the project
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2")
KIT = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DESIGNS = [os.path.join(ROOT, "design.json")] + sorted(glob.glob(os.path.join(ROOT, "designs", "*.json")))
MACROS = sorted({macro for path in DESIGNS for macro in json.load(open(path))["macros"]})
LEFS = [os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef")] + \
       [os.path.join(KIT, "sg13g2_sram", "lef", macro + ".lef") for macro in MACROS]


def master_areas(paths):
    areas = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    areas[macro] = float(words[1]) * float(words[3])
    return areas


def components(path):
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                yield words[1], words[2]


def count(path, areas):
    counts = {label: [0, 0.0] for label, _ in KINDS}
    for name, master in components(path):
        if master not in areas:
            raise SystemExit(f"{path}: master {master} of {name} is in none of the LEFs")
        label = next(label for label, test in KINDS if test(name, master))
        counts[label][0] += 1
        counts[label][1] += areas[master]
    if not any(number for number, _ in counts.values()):
        raise SystemExit(f"{path}: no COMPONENTS section with components")
    return counts


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", metavar="LABEL=DEF", help="column label and final DEF")
    parser.add_argument("--lef", action="append", help="cell LEF for the masters' sizes (default: the kit's)")
    args = parser.parse_args()
    areas = master_areas(args.lef or LEFS)
    labels, results = [], []
    for run in args.runs:
        label, equals, path = run.partition("=")
        if not equals:
            parser.error(f"{run}: not LABEL=DEF")
        labels.append(label)
        results.append(count(path, areas))
    header = ["kind"] + [f"{label} {unit}" for label in labels for unit in ("cells", "um2")]
    rows = []
    for kind, _ in KINDS:
        rows.append([kind] + [f"{value:,.0f}" if unit == 0 else f"{value:,.1f}"
                              for result in results for unit, value in enumerate(result[kind])])
    for total, excluded in (("placed cells, no fill, no SRAMs", ("SRAMs", "fillers (FILLER*)")), ("all", ())):
        sums = [[sum(result[kind][unit] for kind, _ in KINDS if kind not in excluded) for unit in (0, 1)]
                for result in results]
        rows.append([total] + [f"{value:,.0f}" if unit == 0 else f"{value:,.1f}"
                               for pair in sums for unit, value in enumerate(pair)])
    print(table(header, rows))


if __name__ == "__main__":
    main()
