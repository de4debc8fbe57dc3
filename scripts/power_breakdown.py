"""Writes the power breakdown of sign-off runs as reStructuredText: by group, by unit, and by register group.

Inputs, each from one sign-off run folder: report.json (the run's power groups), power/instances.tsv (power per
instance, typical corner, the run's workload), power/power.tcl (the Liberty files the power was computed with),
activity/activity.tcl (per-pin toggle rates of the bench's gate-level run) and layout/final.v (the netlist the
power was computed on). Standard library only.
usage: python3 scripts/power_breakdown.py RUN [RUN ...] [--out FILE] [--top N]
"""
import argparse
import collections
import json
import os
import re
import statistics
import sys

UNITS = ("u_in", "u_ctx", "u_tnco", "u_farrow", "u_ted", "u_tloop", "u_cnco", "u_sincos", "u_derot", "u_cpd",
         "u_fd4", "u_cloop", "u_acq", "u_out", "u_apb")
# cells that no unit names: a repair or hold cell of the flow, by the prefix of its name
UNNAMED = (("rebuffer", r"rebuffer\d+"), ("remap", r"remap\d+"), ("fanout", r"fanout\d+"), ("input", r"input\d+"),
           ("output", r"output\d+"), ("_NNN_", r"_\d+_"), ("hold", r"hold\d+"), ("load_slew", r"load_slew\d+"),
           ("port_diode", r"port_diode_\d+"))
# a register changes data 'far less often' than its clock below this many Q transitions per rising clock edge
IDLE_RATIO = 0.01
PORT_UNITS = (("in_", "u_in"), ("out_", "u_out"), ("apb_", "u_apb.u_regs"))


def liberty_cells(paths):
    """Per cell: kind ('seq', 'icg', 'macro' or 'comb') and pin directions, from the Liberty files."""
    cells = {}
    for path in paths:
        text = open(path).read()
        parts = re.split(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)
        for name, body in zip(parts[1::2], parts[2::2]):
            if "clock_gating_integrated_cell" in body:
                kind = "icg"
            elif re.search(r"\b(ff|latch)\s*\(", body):
                kind = "seq"
            elif "is_macro_cell" in body or name.startswith("RM_"):
                kind = "macro"
            else:
                kind = "comb"
            pins = {}
            pin_group = r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?(\w+)"
            for pin, direction in re.findall(pin_group, body):
                pins.setdefault(pin, direction)
            cells[name] = (kind, pins)
    return cells


def liberty_paths(run):
    text = open(os.path.join(run, "power", "power.tcl")).read()
    found = re.search(r"set ::so::libs \[list (.*)\]", text)
    if not found:
        raise SystemExit(f"{run}: power/power.tcl names no Liberty files")
    return re.findall(r"\"([^\"]+)\"", found.group(1))


def netlist(path):
    """Instances (name: cell, {pin: [nets]}) and ports ({name: direction}) of a flat Verilog netlist."""
    text = open(path).read()
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    instances, ports = {}, {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("wire"):
            continue
        words = statement.split()
        if words[0] in ("input", "output", "inout"):
            ports[words[-1]] = words[0]
            continue
        found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not found:
            raise SystemExit(f"{path}: unparsed statement: {statement[:120]}")
        cell, name, connections = found.groups()
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", connections):
            pins[pin] = [net.lstrip("\\") for net in re.findall(r"\\\S+|[^\s{},]+", expression)]
        instances[name.lstrip("\\")] = (cell, pins)
    return instances, ports


def activity(path):
    """Toggle rate in transitions per second of each pin, keyed 'instance.PIN' as the bench writes them."""
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in open(path):
        found = pattern.match(line)
        if found:
            rates[re.sub(r"\\(.)", r"\1", found.group(1))] = float(found.group(2))
        elif line.startswith("set "):
            raise SystemExit(f"{path}: unparsed line: {line.strip()}")
    return rates


def unit_row(name):
    """The unit row of a cell or net named by its unit, or None for a name without one."""
    top = name.split(".")[0]
    if top.startswith("g_sram["):
        return top + (" (memory test port)" if ".u_port." in name else " (SRAM)")
    if top.startswith("g_mbist["):
        return "memory test checks"
    if top == "u_mbist":
        return "memory test sequencer"
    if top == "g_pair":
        macro = re.match(r"g_pair\.u_sram\.(g_macro\[\d+\])\.", name)
        return f"g_pair.{macro.group(1)} (SRAM)" if macro else "g_pair shared"
    if top == "u_ctx":
        channel = re.match(r"u_ctx\.(g_channel\[\d+\])\.", name)
        return f"u_ctx.{channel.group(1)}" if channel else "u_ctx shared"
    if top == "u_apb":
        second = name.split(".")[1] if name.count(".") > 1 else ""
        return f"u_apb.{second}" if second in ("u_regs", "u_config", "u_status") else "u_apb shared"
    if top in UNITS:
        return top
    if top.startswith("u_reset_sync"):
        return "reset synchronizers"
    return None


class Run:
    """One sign-off run: its instances with power and kind, the nets, and the activity."""

    def __init__(self, folder):
        self.folder = folder
        self.figures = json.load(open(os.path.join(folder, "report.json")))["figures"]
        self.cells = liberty_cells(liberty_paths(folder))
        self.instances, self.ports = netlist(os.path.join(folder, "layout", "final.v"))
        self.rates = activity(os.path.join(folder, "activity", "activity.tcl"))
        self.power = {}
        with open(os.path.join(folder, "power", "instances.tsv")) as table:
            header = table.readline().split()
            if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                raise SystemExit(f"{folder}: power/instances.tsv has header {header}")
            for line in table:
                name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
                self.power[name] = (cell, float(total) * 1e3)
        missing = [n for n in self.instances if n not in self.power]
        if missing:
            raise SystemExit(f"{folder}: {len(missing)} netlist instances without power, first {missing[0]}")
        self.drivers, self.sinks = {}, collections.defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            directions = self.cells[cell][1]
            for pin, nets in pins.items():
                if pin not in directions:
                    raise SystemExit(f"{folder}: pin {cell}.{pin} not in the Liberty files")
                for net in nets:
                    if directions[pin] == "output":
                        self.drivers[net] = (name, pin)
                    else:
                        self.sinks[net].append((name, pin))
        self.roots = {}

    def kind(self, name):
        return self.cells[self.power[name][0]][0]

    def outputs(self, name):
        cell, pins = self.instances[name]
        return [net for pin, nets in pins.items() if self.cells[cell][1][pin] == "output" for net in nets]

    def inputs(self, name):
        cell, pins = self.instances[name]
        return [net for pin, nets in pins.items() if self.cells[cell][1][pin] == "input" for net in nets]

    def clock_root(self, net):
        """(clock port, clock gate instance or None) that a clock net comes from, through buffers and gates."""
        if net not in self.roots:
            self.roots[net] = (None, None)
            driver = self.drivers.get(net)
            if driver is None:
                root = (net, None) if self.ports.get(net) == "input" else (None, None)
            else:
                name = driver[0]
                cell, pins = self.instances[name]
                if self.kind(name) == "icg":
                    root = (self.clock_root(pins["CLK"][0])[0], name)
                elif len(self.inputs(name)) == 1:
                    root = self.clock_root(self.inputs(name)[0])
                else:
                    root = (None, None)
            self.roots[net] = root
        return self.roots[net]

    def clocking(self, name):
        """'free clk_dsp', 'free pclk' or 'gated <unit>' for a register or clock buffer."""
        cell, pins = self.instances[name]
        # a flop or clock gate is clocked at CLK, a latch at GATE, a clock buffer at its one input
        net = pins["CLK"][0] if "CLK" in pins else pins["GATE"][0] if "GATE" in pins else self.inputs(name)[0]
        port, gate = self.clock_root(net)
        if port is None:
            return "unknown clock"
        return f"{port} after {gate.split('.')[0]} gates" if gate else f"free {port}"


def category(name):
    for label, pattern in UNNAMED:
        if re.fullmatch(pattern, name):
            return label
    return None


def own_row(run, name):
    """The row of a cell by its own name and kind; None for a cell that no unit names."""
    kind = run.kind(name)
    if name.startswith("clkbuf"):
        return "clock tree, " + run.clocking(name)
    if kind == "icg":
        return "clock gates, " + name.split(".")[0]
    if name.startswith("spare"):
        return "spare cells"
    row = unit_row(name)
    if row == "u_apb.u_config":
        if kind == "seq":
            return "u_apb.u_config registers, " + run.clocking(name)
        return "u_apb.u_config logic"
    return row


def port_row(net):
    base = net.split("[")[0]
    for prefix, row in PORT_UNITS:
        if base.startswith(prefix):
            return row
    return None


def attribute(run, name, rows):
    """Unit of a cell that no unit names, with the rule that decided it: its output net's name, else the named
    cells and output ports it drives (through other unnamed cells), else those that drive it."""
    for net in run.outputs(name):
        row = unit_row(net)
        if row:
            return ("u_apb.u_config logic" if row == "u_apb.u_config" else row), "output net", False
    for direction in ("drives", "driven by"):
        seen, frontier, found = {name}, [name], collections.Counter()
        while frontier and not found:
            following = []
            for cell in frontier:
                if direction == "drives":
                    ends = [(sink, net) for net in run.outputs(cell) for sink, _ in run.sinks[net]]
                    ends += [(None, net) for net in run.outputs(cell) if run.ports.get(net.split("[")[0]) == "output"]
                else:
                    ends = [(run.drivers[net][0] if net in run.drivers else None, net) for net in run.inputs(cell)]
                for other, net in ends:
                    if other is None:
                        if net.split("[")[0] in run.ports and port_row(net):
                            found[port_row(net)] += 1
                    elif rows.get(other):
                        found[rows[other]] += 1
                    elif other not in seen and category(other):
                        seen.add(other)
                        following.append(other)
            frontier = following
        if found:
            return found.most_common(1)[0][0], direction, len(found) > 1
    return "unattributed", "none", False


def register_group(name):
    """Register name without bit index or cell suffix: u_apb.u_config.cfg_tstep for cfg_tstep[17]$_DFF_PP0_."""
    return re.sub(r"(\[\d+\])+$", "", name.split("$")[0])


def table(header, rows, title=None):
    """A reStructuredText simple table."""
    cells = [header] + [[str(c) for c in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = ([title, ""] if title else []) + [rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in cells[:1]] + [rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in cells[1:]]
    return lines + [rule, ""]


def mw(value):
    """mW to three decimals; a figure that would round to 0.000 but is not zero in two significant digits."""
    return f"{value:.3f}" if value >= 5e-4 or value == 0 else f"{value:.1e}"


class Breakdown:
    """The figures of one run, from which the tables and findings are written."""

    def __init__(self, run):
        self.run = run
        names = [n for n in run.instances]
        self.rows = {n: own_row(run, n) for n in names}
        self.unnamed = {n: category(n) for n in names if self.rows[n] is None}
        left = [n for n in names if self.rows[n] is None and self.unnamed[n] is None]
        if left:
            raise SystemExit(f"{run.folder}: {len(left)} cells neither named by a unit nor of a known kind: {left[:5]}")
        # a cell that repair cells drive or are driven by names their unit; a clock gate stands for its unit
        named = {n: unit_row(n) if run.kind(n) == "icg" else r for n, r in self.rows.items()
                 if r and not n.startswith(("clkbuf", "spare"))}
        self.attributed = {n: attribute(run, n, named) for n in self.unnamed}
        self.registers = [n for n in names if run.kind(n) == "seq"]

    def power(self, name):
        return self.run.power[name][1]

    def totals(self, row_of):
        """Per row: cells, sequential mW, combinational (every other cell) mW, total mW."""
        out = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        for name in self.run.instances:
            entry = out[row_of(name)]
            entry[0] += 1
            entry[1 if self.run.kind(name) == "seq" else 2] += self.power(name)
            entry[3] += self.power(name)
        return out

    def group_lines(self):
        f = self.run.figures
        keys = ("internal", "switching", "leakage", "clock", "sequential", "combinational", "macro")
        rows = [[k, mw(f[f"{k}_power_mw"])] for k in keys] + [["total", mw(f["power_mw"])]]
        mine = collections.defaultdict(float)
        for name in self.run.instances:
            kind = self.run.kind(name)
            mine["clock" if name.startswith("clkbuf") or kind == "icg" else
                 {"seq": "sequential", "macro": "macro"}.get(kind, "combinational")] += self.power(name)
        lines = table(["group", "mW"], rows)
        lines += ["Internal, switching and leakage add to the total; so do clock, sequential, combinational and "
                  "macro. From instances.tsv, the clock group (clock tree buffers and clock gates) is "
                  f"{mw(mine['clock'])} mW, sequential {mw(mine['sequential'])} mW, combinational "
                  f"{mw(mine['combinational'])} mW, macro {mw(mine['macro'])} mW.", ""]
        return lines

    def unit_lines(self):
        total = self.run.figures["power_mw"]
        own = self.totals(lambda n: self.rows[n] or f"unnamed: {self.unnamed[n]}")
        lines = table(["row", "cells", "seq mW", "comb mW", "total mW", "share"],
                      [[k, v[0], mw(v[1]), mw(v[2]), mw(v[3]), f"{100 * v[3] / total:.2f}%"]
                       for k, v in sorted(own.items(), key=lambda kv: -kv[1][3])],
                      "Own cells. A row 'unnamed' holds cells whose names carry no unit.")
        found = sum(v[3] for v in own.values())
        lines += [f"Sum of the rows: {found:.4f} mW; report total: {total:.4f} mW; difference "
                  f"{(found - total) * 1e3:+.3f} uW.", ""]
        return lines

    def attribution_lines(self):
        total = self.run.figures["power_mw"]
        labels = [label for label, _ in UNNAMED]
        per = collections.defaultdict(lambda: collections.defaultdict(float))
        count = collections.Counter()
        rules = collections.defaultdict(float)
        mixed = 0.0
        for name, (row, rule, several) in self.attributed.items():
            per[row][self.unnamed[name]] += self.power(name)
            count[row] += 1
            rules[rule] += self.power(name)
            mixed += self.power(name) if several else 0.0
        used = [l for l in labels if any(per[r][l] for r in per)]
        own = self.totals(lambda n: self.rows[n] or "unnamed")
        rows = []
        for row in sorted(per, key=lambda r: -sum(per[r].values())):
            with_own = own[row][3] + sum(per[row].values()) if row in own else sum(per[row].values())
            rows.append([row, count[row]] + [mw(per[row][l]) for l in used] +
                        [mw(sum(per[row].values())), mw(with_own), f"{100 * with_own / total:.2f}%"])
        lines = table(["unit", "cells"] + [f"{l} mW" for l in used] + ["attributed mW", "unit with them mW", "share"],
                      rows, "Cells without a unit name, attributed by their connections.")
        left = sorted(n for n, a in self.attributed.items() if a[0] == "unattributed")
        lines += ["Unattributed: " + (", ".join(f"``{n}`` ({self.run.instances[n][0]} on "
                                                f"{', '.join(self.run.inputs(n) + self.run.outputs(n))})"
                                                for n in left) if len(left) <= 20 else f"{len(left)} cells") +
                  f"; {mw(sum(self.power(n) for n in left))} mW.", ""] if left else []
        lines += [f"Rule, in order: the unit in the name of an output net ({mw(rules['output net'])} mW); else the "
                  "unit of the named cells and output ports that it drives, directly or through other unnamed cells, "
                  f"the unit with most sink pins ({mw(rules['drives'])} mW); else the unit of the named cells and "
                  f"input ports that drive it ({mw(rules['driven by'])} mW); else unattributed "
                  f"({mw(rules['none'])} mW). Ports: ``in_*`` to ``u_in``, ``out_*`` to ``u_out``, ``apb_*`` to "
                  f"``u_apb.u_regs``. Cells whose sinks lie in more than one unit take the unit with most sinks: "
                  f"{mw(mixed)} mW. Spare cells and clock tree buffers are not attributed.", ""]
        unit_total = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        for name in self.run.instances:
            row = self.rows[name] or self.attributed[name][0]
            entry = unit_total[row]
            entry[0] += 1
            entry[1 if self.run.kind(name) == "seq" else 2] += self.power(name)
            entry[3] += self.power(name)
        lines += table(["row", "cells", "seq mW", "comb mW", "total mW", "share"],
                       [[k, v[0], mw(v[1]), mw(v[2]), mw(v[3]), f"{100 * v[3] / total:.2f}%"]
                        for k, v in sorted(unit_total.items(), key=lambda kv: -kv[1][3])],
                       "Units with the attributed cells.")
        found = sum(v[3] for v in unit_total.values())
        lines += [f"Sum of the rows: {found:.4f} mW; report total: {total:.4f} mW; difference "
                  f"{(found - total) * 1e3:+.3f} uW.", ""]
        return lines

    def register_figures(self):
        """Per register group: flops, mW, clocking, clock rate, mean Q rate, mean D rate, Q changes per rising edge."""
        groups = collections.defaultdict(list)
        for name in self.registers:
            groups[register_group(name)].append(name)
        out = []
        for group, names in groups.items():
            clocking = sorted({self.run.clocking(n) for n in names})
            clock = statistics.mean(self.rate(n, "CLK") for n in names)
            q = statistics.mean(self.rate(n, "Q") for n in names)
            d = statistics.mean(self.rate(n, "D") for n in names)
            out.append((group, len(names), sum(self.power(n) for n in names), ", ".join(clocking), clock, q, d,
                        2 * q / clock if clock else 0.0))
        return sorted(out, key=lambda g: -g[2])

    def rate(self, name, pin):
        key = f"{name}.{pin}"
        if key not in self.run.rates:
            raise SystemExit(f"{self.run.folder}: no activity for {key}")
        return self.run.rates[key]

    def idle(self, group):
        return group[3].startswith("free") and group[7] < IDLE_RATIO


def register_lines(breakdown, top):
    groups = breakdown.register_figures()
    rows = [[g[0], g[1], mw(g[2]), f"{1e3 * g[2] / g[1]:.2f}", g[3], f"{g[4] / 1e6:.4g}", f"{g[5] / 1e6:.3g}",
             f"{g[6] / 1e6:.3g}", f"{g[7]:.3g}", "idle, free clock" if breakdown.idle(g) else ""]
            for g in groups[:top]]
    lines = table(["register", "flops", "mW", "uW/flop", "clock", "clock Mtr/s", "Q Mtr/s", "D Mtr/s", "Q/edge",
                   "mark"], rows, f"The {top} register groups of most power.")
    lines += ["Mtr/s: million transitions per second, from activity.tcl (the clock pin, and the mean over the "
              "group's Q and D pins). Q/edge: Q transitions per rising edge of the register's clock. 'free' is a "
              "clock leaf with no clock gate between it and the port. Marked: free clock and Q/edge under "
              f"{IDLE_RATIO}.", ""]
    return lines


def is_idle(breakdown, name):
    """A register on a free clock whose Q changes at under IDLE_RATIO of its rising clock edges."""
    clock = breakdown.rate(name, "CLK")
    ratio = 2 * breakdown.rate(name, "Q") / clock if clock else 0.0
    return breakdown.run.clocking(name).startswith("free") and ratio < IDLE_RATIO


def idle_figures(breakdown):
    """Power of each register, keyed by 'idle on <clock>' for the idle registers on a free clock, else 'other'."""
    out = {}
    for name in breakdown.registers:
        key = f"idle on {breakdown.run.clocking(name)}" if is_idle(breakdown, name) else "other"
        out.setdefault(key, []).append(breakdown.power(name))
    return out


def findings(breakdowns):
    lines = ["Findings", "--------", ""]
    for b in breakdowns:
        f = b.run.figures
        idle = idle_figures(b)
        period = f["period_clk_dsp_ns"]
        total = f["power_mw"]
        clock_tree = sum(b.power(n) for n in b.run.instances if n.startswith("clkbuf"))
        gates = sum(b.power(n) for n in b.run.instances if b.run.kind(n) == "icg")
        repair = collections.defaultdict(float)
        for n, label in b.unnamed.items():
            repair[label] += b.power(n)
        by_unit = collections.defaultdict(float)
        for n, a in b.attributed.items():
            by_unit[a[0]] += b.power(n)
        apb = [n for n in b.run.instances if n.startswith("u_apb") and b.run.kind(n) == "seq"]
        parts = []
        for key in sorted(k for k in idle if k != "other"):
            values = idle[key]
            parts.append(f"{len(values)} idle flops on {key[8:]} take {mw(sum(values))} mW "
                         f"(median {1e3 * statistics.median(values):.2f} uW a flop)")
        other = idle.get("other", [])
        largest = [g for g in b.register_figures() if b.idle(g)][:4]
        # power of the active registers on a free clock above the median idle register on that clock
        floors = {k[8:]: statistics.median(v) for k, v in idle.items() if k != "other"}
        above = sum(b.power(n) - floors[b.run.clocking(n)] for n in b.registers
                    if b.run.clocking(n) in floors and not is_idle(b, n))
        active_free = sum(1 for n in b.registers if b.run.clocking(n) in floors and not is_idle(b, n))
        domains = collections.defaultdict(float)
        for n in b.run.instances:
            if n.startswith("clkbuf"):
                domains[b.rows[n][len("clock tree, "):]] += b.power(n)
        lines += [f"{os.path.basename(os.path.normpath(b.run.folder))}, ``clk_dsp`` {1e3 / period:.0f} MHz "
                  f"({period} ns), total {mw(total)} mW:", "",
                  f"- Free-running clocks into idle registers: {'; '.join(parts)}; "
                  f"{100 * sum(sum(v) for k, v in idle.items() if k != 'other') / total:.1f}% of the total. "
                  "Largest: " + ", ".join(f"``{g[0]}`` ({g[1]} flops, {mw(g[2])} mW)" for g in largest) + ". "
                  f"``u_apb``'s {len(apb)} flops take {mw(sum(b.power(n) for n in apb))} mW.",
                  f"- Data-pin toggles: the {len(other)} other flops take {mw(sum(other))} mW; the {active_free} "
                  f"of them on a free clock take {mw(above)} mW above the median idle flop of their clock. "
                  f"Combinational cells take {mw(f['combinational_power_mw'])} mW, repair cells among them.",
                  f"- Clock tree: buffers {mw(clock_tree)} mW (" +
                  ", ".join(f"{k} {mw(v)} mW" for k, v in sorted(domains.items(), key=lambda kv: -kv[1])) +
                  f"), clock gates {mw(gates)} mW; {100 * (clock_tree + gates) / total:.1f}% of the total.",
                  "- Repair and hold cells: " + ", ".join(f"{label} {mw(v)} mW" for label, v in
                                                     sorted(repair.items(), key=lambda kv: -kv[1]) if v >= 5e-4) +
                  f"; {mw(sum(repair.values()))} mW in all "
                  f"({100 * sum(repair.values()) / total:.1f}%), most of it attributed to " +
                  ", ".join(f"``{k}`` {mw(v)} mW" for k, v in sorted(by_unit.items(), key=lambda kv: -kv[1])[:3]) +
                  f"; {mw(by_unit['unattributed'])} mW unattributed.", ""]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="+", help="sign-off run folders")
    parser.add_argument("--out", help="output file (default: standard output)")
    parser.add_argument("--top", type=int, default=40, help="register groups listed (default 40)")
    args = parser.parse_args()
    breakdowns = [Breakdown(Run(folder)) for folder in args.runs]
    title = "Power breakdown of sign-off runs " + ", ".join(os.path.basename(os.path.normpath(r)) for r in args.runs)
    lines = [title, "=" * len(title), "",
             "Generated by ``scripts/power_breakdown.py``; do not edit. Command::", "",
             "    python3 scripts/power_breakdown.py " + " ".join(args.runs) +
             (f" --out {args.out}" if args.out else "") + ("" if args.top == 40 else f" --top {args.top}"), "",
             "Power is the sign-off's, at the typical corner (``typ_1p20V_25C``), each run on its own workload "
             "and period; per instance from ``power/instances.tsv``, per pin activity from "
             "``activity/activity.tcl``, connections from ``layout/final.v``.", ""]
    lines += findings(breakdowns)
    for b in breakdowns:
        name = os.path.basename(os.path.normpath(b.run.folder))
        heading = f"{name}: ``clk_dsp`` {b.run.figures['period_clk_dsp_ns']} ns"
        lines += [heading, "-" * len(heading), "", "Power by group (report.json), mW.", ""]
        lines += b.group_lines() + b.unit_lines() + b.attribution_lines() + register_lines(b, args.top)
    text = "\n".join(lines).rstrip() + "\n"
    if args.out:
        open(args.out, "w").write(text)
    else:
        sys.stdout.write(text)


main()
