"""Summary in reStructuredText of the tables that scripts/correlate.tcl writes, one a mode, of setup or of hold: slack
differences between the flow's extraction and sign-off's, and the path nets' delay differences by layer, length and
fanout."""

import argparse
import csv
import re
import sys
import textwrap

QUANTILES = [("least", 0.0), ("1%", 0.01), ("10%", 0.1), ("median", 0.5), ("90%", 0.9), ("99%", 0.99),
             ("greatest", 1.0)]
# bins: name, least value, value that the bin stops short of
LENGTHS = [("under 10 um", 0, 10), ("10 to 50 um", 10, 50), ("50 to 200 um", 50, 200), ("200 to 500 um", 200, 500),
           ("500 um or more", 500, None)]
FANOUTS = [("1", 1, 2), ("2 to 3", 2, 4), ("4 to 7", 4, 8), ("8 or more", 8, None)]


def read_table(path):
    with open(path) as file:
        lines = [line for line in file if not line.startswith("#")]
    rows = list(csv.DictReader(lines, delimiter="\t"))
    if not rows:
        sys.exit(f"{path}: no rows")
    endpoints = {}
    nets = {}
    for row in rows:
        endpoints.setdefault(row["endpoint"], row)
        # a net arc on several worst paths counts once
        nets.setdefault((row["driver"], row["load"]), row)
    return rows, list(endpoints.values()), list(nets.values())


def read_signoff(path, delay):
    """Setup (max) or hold (min) slack by endpoint from a sign-off run's timing facts: lines
    'slack DELAY ROLE PORT SLACK PIN START'."""
    slacks = {}
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == delay:
                slacks[fields[5]] = min(float(fields[4]), slacks.get(fields[5], float("inf")))
    if not slacks:
        sys.exit(f"{path}: no {delay} slack")
    return slacks


def quantile(values, share):
    ordered = sorted(values)
    return ordered[round(share * (len(ordered) - 1))]


def table(header, rows, text=1):
    """A simple table; the first text columns left aligned, the others right aligned."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    def line(cells):
        return "  ".join(str(cell).ljust(width) if index < text else str(cell).rjust(width)
                         for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()
    return "\n".join([rule, line(header), rule, *[line(row) for row in rows], rule, ""])


def paragraph(text):
    return textwrap.fill(text, width=79, break_long_words=False, break_on_hyphens=False)


def ns(value):
    return f"{value:+.3f}"


def words(items):
    """A list in prose: 'a', 'a and b', 'a, b and c'."""
    return " and ".join([", ".join(items[:-1]), items[-1]] if len(items) > 1 else items)


def in_bin(value, low, high):
    return value >= low and (high is None or value < high)


def net_rows(nets, groups):
    rows = []
    for name, members in groups:
        if not members:
            continue
        flow = sum(float(net["delay_a"]) for net in members)
        signoff = sum(float(net["delay_b"]) for net in members)
        differences = [float(net["delay_b"]) - float(net["delay_a"]) for net in members]
        rows.append([name, len(members), f"{1000 * flow / len(members):.1f}", f"{1000 * signoff / len(members):.1f}",
                     f"{1000 * sum(differences) / len(members):.1f}", f"{1000 * max(differences):.1f}",
                     f"{signoff / flow:.2f}" if flow > 0 else "-"])
    return rows


def longest_layer(net):
    lengths = [(float(part.split(":")[1]), part.split(":")[0]) for part in net["layers"].split(",") if part]
    return max(lengths)[1] if lengths else "none"


HEADER = re.compile(r"check (setup|hold), corner (\w+), mode (\w+),")


def read_source(path):
    """The table's first line, without its comment mark, and the check, corner and mode that it names."""
    with open(path) as file:
        source = file.readline().lstrip("# ").strip()
    found = HEADER.search(source)
    if not found:
        sys.exit(f"{path}: the first line names no check, corner and mode")
    return source, found.groups()


def heading(text, level):
    """A section heading; level 0 is the title."""
    return [text, "=-~^"[level] * len(text), ""]


def summarize(path, facts_path, margin, fast_scale, level):
    """The sections of one table, their headings at the given level."""
    rows_all, endpoints, nets = read_table(path)
    source, (check, corner, mode) = read_source(path)
    timed_c = all(row["slack_c"] for row in endpoints)
    roles = sorted({row["check"] for row in endpoints})
    reading = ("scaled as the flow reads it at this corner" if corner == "slow"
               else "unscaled, as the flow reads it at this corner" if fast_scale == 1.0
               else f"its capacitance scaled by {fast_scale:g}, as the flow reads it at this corner")
    out = [f"Table: {source}.", ""]
    out += [f"The table holds the {len(endpoints):,} {check} endpoints ({words(roles)} checks) with the least "
            f"slack on sign-off's parasitics (b), each once, at the {corner} corner in mode ``{mode}``. Slack (a) is "
            "the endpoint's slack on the SPEF file that the flow wrote, read as written, with the constraints' "
            "derates. Slack (c), where the table has it, is the same on the routed wires extracted and read by the "
            f"flow's own procedure (``extract_wires``), {reading}. A positive difference means that the flow reads "
            "more slack than sign-off. Net delays are the arrival differences from driver to load along the "
            "endpoint's worst path in (b), traced again through the same pins in (a).", ""]

    signoff = [float(row["slack_b"]) for row in endpoints]
    out += [f"Slack (b) runs from {min(signoff):.3f} to {max(signoff):.3f} ns.", ""]

    if facts_path:
        facts = read_signoff(facts_path, "max" if check == "setup" else "min")
        missing = [row["endpoint"] for row in endpoints if row["endpoint"] not in facts]
        if missing:
            sys.exit(f"{facts_path}: no slack for {missing[0]} and {len(missing) - 1} more")
        out += heading("Timer against sign-off", level)
        inside = [row for row in endpoints if "/" in row["endpoint"] and "/" in row["startpoint"]]
        ports = [row for row in endpoints if row not in inside]
        rows = []
        for name, group in (("register and memory paths", inside), ("paths from or to a port", ports)):
            if group:
                gaps = [float(row["slack_b"]) - facts[row["endpoint"]] for row in group]
                rows.append([name, len(group), ns(min(gaps)), ns(max(gaps))])
        out += [f"Slack (b) against the sign-off run's own slack at each endpoint (``{facts_path}``), in ns:", ""]
        out += [table(["endpoints", "count", "least", "greatest"], rows)]

    out += heading("Slack difference", level)
    columns = [("(a) - (b)", "difference_a_b")] + ([("(c) - (b)", "difference_c_b")] if timed_c else [])
    rows = []
    for name, key in columns:
        values = [float(row[key]) for row in endpoints]
        rows.append([name] + [ns(quantile(values, share)) for _, share in QUANTILES]
                    + [sum(value > 0 for value in values), sum(value > 0.005 for value in values)])
    out += ["Slack difference over the endpoints, in ns, and the count of endpoints where the flow reads more "
            "slack than sign-off, and more by over 0.005 ns:", ""]
    out += [table(["difference"] + [name for name, _ in QUANTILES] + ["above 0", "above 0.005"], rows)]
    if timed_c:
        over = [row for row in endpoints if float(row["difference_c_b"]) - margin > 0]
        out += [f"With the ECO stage's {check} margin of {margin:.3f} ns, slack (c) less the margin is at or below "
                f"slack (b) at {len(endpoints) - len(over):,} of {len(endpoints):,} endpoints.", ""]

    out += heading("Where the difference arises", level)
    rows = []
    for name, time in (("launch clock latency", "launch"), ("capture clock latency", "capture"),
                       ("data arrival, launch included", "arrival")):
        values = [float(row[f"{time}_b"]) - float(row[f"{time}_a"]) for row in endpoints]
        rows.append([name] + [ns(quantile(values, share)) for _, share in QUANTILES])
    data = [(float(row["arrival_b"]) - float(row["launch_b"])) - (float(row["arrival_a"]) - float(row["launch_a"]))
            for row in endpoints]
    rows.append(["data path, launch to endpoint"] + [ns(quantile(data, share)) for _, share in QUANTILES])
    wire = {row["endpoint"]: 0.0 for row in endpoints}
    for row in rows_all:
        wire[row["endpoint"]] += float(row["delay_b"]) - float(row["delay_a"])
    values = [wire[row["endpoint"]] for row in endpoints]
    rows.append(["nets of the data path"] + [ns(quantile(values, share)) for _, share in QUANTILES])
    cells = [data[index] - wire[row["endpoint"]] for index, row in enumerate(endpoints)]
    rows.append(["cells of the data path"] + [ns(quantile(cells, share)) for _, share in QUANTILES])
    out += ["Increase from (a) to (b) of the times of each endpoint's worst path in (b), in ns:", ""]
    out += [table(["time"] + [name for name, _ in QUANTILES], rows)]

    out += heading("Net delay", level)
    out += [f"The worst paths hold {len(nets):,} distinct nets from driver to load. Delays in ps: mean (a), mean (b), "
            "mean and greatest increase, and the ratio of the sums.", ""]
    header = ["mean (a)", "mean (b)", "mean increase", "greatest increase", "(b) / (a)"]
    layers = sorted({longest_layer(net) for net in nets})
    out += ["By the layer that carries most of the net's length:", ""]
    out += [table(["layer", "nets"] + header,
                  net_rows(nets, [(layer, [net for net in nets if longest_layer(net) == layer]) for layer in layers]))]
    out += ["By routed length:", ""]
    out += [table(["length", "nets"] + header,
                  net_rows(nets, [(name, [net for net in nets if in_bin(float(net["length_um"]), low, high)])
                                  for name, low, high in LENGTHS]))]
    out += ["By fanout:", ""]
    out += [table(["fanout", "nets"] + header,
                  net_rows(nets, [(name, [net for net in nets if in_bin(int(net["fanout"]), low, high)])
                                  for name, low, high in FANOUTS]))]

    out += heading("Largest differences", level)
    for name, key in columns:
        flow = "slack_a" if key == "difference_a_b" else "slack_c"
        worst = sorted(endpoints, key=lambda row: -float(row[key]))[:8]
        out += [f"Endpoints where {name} is largest, in ns:", ""]
        out += [table(["endpoint", "startpoint", f"slack {flow[-1]}", "slack b", name],
                      [[f"``{row['endpoint']}``", f"``{row['startpoint']}``", f"{float(row[flow]):.4f}", row["slack_b"],
                        ns(float(row[key]))] for row in worst], text=2)]
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="TSV files of scripts/correlate.tcl, one a mode, of one check")
    parser.add_argument("--signoff-facts", action="append", default=[],
                        help="the sign-off run's timing facts of each table's mode and corner, in the tables' order")
    parser.add_argument("--margin", type=float, required=True, help="the ECO stage's margin of the check in ns")
    parser.add_argument("--fast-scale", type=float, default=1.0,
                        help="the capacitance scale at which the flow reads the fast corner (flow/variants)")
    parser.add_argument("--command", required=True, help="the command that made the tables, for the header")
    arguments = parser.parse_args()
    if arguments.signoff_facts and len(arguments.signoff_facts) != len(arguments.tables):
        sys.exit(f"{len(arguments.tables)} tables and {len(arguments.signoff_facts)} sign-off facts")
    checks = {read_source(path)[1][0] for path in arguments.tables}
    if len(checks) != 1:
        sys.exit("the tables are of more than one check")

    out = heading("Flow timing against sign-off timing" + (" (hold)" if checks == {"hold"} else ""), 0)
    names = ", ".join(f"``{path.rsplit('/', 1)[-1]}``" for path in arguments.tables)
    out += ["Generated by ``scripts/correlate_summary.py`` from the tables of ``scripts/correlate.tcl``, which the "
            f"command below writes as {names}, with this file beside them. Do not edit. Command::", "",
            f"    {arguments.command}", ""]
    facts = arguments.signoff_facts or [None] * len(arguments.tables)
    for path, facts_path in zip(arguments.tables, facts):
        if len(arguments.tables) == 1:
            out += summarize(path, facts_path, arguments.margin, arguments.fast_scale, 1)
        else:
            out += heading(f"Mode {read_source(path)[1][2]}", 1)
            out += summarize(path, facts_path, arguments.margin, arguments.fast_scale, 2)
    # prose is wrapped; tables and the literal command are not
    out = [text if "\n" in text or text.startswith(" ") else paragraph(text) for text in out]
    print("\n".join(out).rstrip())


if __name__ == "__main__":
    main()
