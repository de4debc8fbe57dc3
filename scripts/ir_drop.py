"""Writes where the static IR drop of sign-off runs comes from: worst point, split along its supply path, local current.

For each run and supply net: the worst cell pin, the nearest TopMetal1 stripe and feed point, the drop split into
the parts of the path feed point -> TopMetal1 stripe -> via stack -> Metal1 rail -> cell pin, the current drawn
near the worst point, and the same figures at the ten worst rails. Runs are compared side by side.

Inputs, each from one sign-off run folder: ir/NET.voltage.csv (cell pin voltages), ir/NET.current.csv (current of
every resistor of the grid), ir/NET.log (the solver's summary), ir/NET.tcl (the sign-off's resistances and feed
points), power/instances.tsv (power per instance) and report.json. The grid (stripes, rails, via stacks) is read
from a layout's DEF, which must hold the grid the runs were solved on: one --def for every run, or one --def per
run in the order of the runs, so that layouts of different grids compare side by side. Standard library only.
usage: python3 scripts/ir_drop.py RUN_FOLDER [RUN_FOLDER ...] --def FINAL.def [--def FINAL.def ...] [--out FILE.rst]
"""
import argparse
import collections
import heapq
import json
import math
import os
import re
import sys

LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
VOLTAGE_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
CURRENT_HEADER = ("Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,"
                  "Current")
POWER_HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
WORST_RAILS = 10
# the local window around a worst point: half its width in um, and rails of the same net on each side
WINDOW_UM = 37.8
WINDOW_RAILS = 1
# figures the run states twice must agree: the log prints three significant digits
AGREE = 0.006
# a joint through a pin shape narrower than this (um) weighs as this wide in the path search
JOINT_UM = 0.01
# joints on a path are counted where they carry this share of the stack's current or more
JOINT_SHARE = 0.01


def fail(message):
    raise SystemExit(f"ir_drop.py: {message}")


class NoPath(Exception):
    """The path of a pin cannot be split; the message says why, and the report shows it."""


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return open(path).read()


# ---------------------------------------------------------------- grid from the DEF

def read_grid(path):
    """Per supply net: use, TopMetal1 stripes, Metal1 rails and via stacks, in um; with the DEF's via definitions."""
    text = read_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    units = int(units.group(1))
    vias = {}
    if "\nVIAS " in text:
        body = text[text.index("\nVIAS ") + 1:text.index("\nEND VIAS")]
        for line in body.splitlines()[1:]:
            found = re.match(r"\s*- (\S+) .*\+ LAYERS (\S+) (\S+) (\S+) .*\+ ROWCOL (\d+) (\d+)", line)
            if not found:
                fail(f"{path}: unparsed line in VIAS: {line.strip()}")
            name, bottom, cut, top, rows, cols = found.groups()
            vias[name] = (bottom, cut, top, int(rows) * int(cols))
    if "\nSPECIALNETS " not in text:
        fail(f"{path}: no SPECIALNETS")
    body = text[text.index("\nSPECIALNETS ") + 1:text.index("\nEND SPECIALNETS")].splitlines()[1:]
    nets = {}
    net = None
    wire = re.compile(r"\s*(?:\+ ROUTED|NEW) (\w+) (\d+) \+ SHAPE (\w+) \( (\d+) (\d+) \) "
                      r"(?:\( (\S+) (\S+) \)|(\S+))( ;)?$")
    for line in body:
        header = re.match(r"\s*- (\S+) ", line)
        if header:
            net = {"use": None, "stripes": {}, "rails": {}, "stacks": collections.defaultdict(list)}
            nets[header.group(1)] = net
            use = re.search(r"\+ USE (\w+)", line)
            net["use"] = use.group(1) if use else None
            continue
        use = re.match(r"\s*\+ USE (\w+)", line)
        if use:
            net["use"] = use.group(1)
            continue
        if line.strip() == ";":
            continue
        found = wire.match(line)
        if not found or net is None:
            fail(f"{path}: unparsed line in SPECIALNETS: {line.strip()}")
        layer, width, _, x1, y1, x2, y2, via, _ = found.groups()
        x1, y1, width = int(x1) / units, int(y1) / units, int(width) / units
        if via:
            if via not in vias:
                fail(f"{path}: via {via} has no definition in VIAS")
            net["stacks"][(x1, y1)].append(vias[via])
            continue
        x2 = x1 if x2 == "*" else int(x2) / units
        y2 = y1 if y2 == "*" else int(y2) / units
        if layer == "TopMetal1" and x1 == x2:
            net["stripes"][x1] = width
        elif layer == "Metal1" and y1 == y2:
            net["rails"][y1] = width
    for name, net in nets.items():
        if net["use"] not in ("POWER", "GROUND"):
            fail(f"{path}: net {name} is neither POWER nor GROUND")
        if not net["stripes"] or not net["rails"]:
            fail(f"{path}: net {name} has no TopMetal1 stripe or no Metal1 rail")
    if not nets:
        fail(f"{path}: SPECIALNETS is empty")
    return nets, units


# ---------------------------------------------------------------- one run

def read_log(path):
    text = read_text(path)
    figures = {}
    for key, label in (("power", "Total power"), ("supply", "Supply voltage"), ("worst", "Worstcase IR drop")):
        found = re.search(rf"^{label}\s*:\s*(\S+) ", text, re.M)
        try:
            figures[key] = float(found.group(1))
        except (AttributeError, ValueError):
            fail(f"{path}: no line '{label}' with a number")
    return figures


def read_solver_script(path, units):
    """The sign-off's resistances (ohm a square, ohm a cut) and feed points (um), from the solver's script."""
    text = read_text(path)
    volts = re.search(r'^set ::so::volts "([\d.]+)"$', text, re.M)
    ohms = re.search(r"^set ::so::ohms \[list (.*)\]$", text, re.M)
    sources = re.search(r"^set ::so::sources \[list (.*)\]$", text, re.M)
    if not volts or not ohms or not sources:
        fail(f"{path}: no ::so::volts, ::so::ohms or ::so::sources")
    words = re.findall(r"\"([^\"]+)\"", ohms.group(1))
    resistance = {layer: float(value) for layer, value in zip(words[0::2], words[1::2])}
    feeds = []
    for layer, box in re.findall(r"\[list \"(\w+)\" \[list ([\"\d ]+)\]\]", sources.group(1)):
        corners = re.findall(r"\d+", box)
        if len(corners) != 4:
            fail(f"{path}: unparsed feed point: {box}")
        x1, y1, x2, y2 = (int(value) / units for value in corners)
        feeds.append((layer, (x1 + x2) / 2, (y1 + y2) / 2, (x1, y1, x2, y2)))
    if not feeds:
        fail(f"{path}: no feed point in ::so::sources")
    return float(volts.group(1)), resistance, feeds


def read_pins(path):
    """Cell pins of one net: (instance, terminal, layer, x, y, volts)."""
    lines = read_text(path).splitlines()
    if not lines or lines[0] != VOLTAGE_HEADER:
        fail(f"{path}: header is not '{VOLTAGE_HEADER}'")
    pins = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.rsplit(",", 5)
        try:
            if len(fields) != 6 or not fields[0] or fields[2] not in LAYERS:
                raise ValueError
            pins.append((fields[0].replace("\\", ""), fields[1], fields[2], float(fields[3]), float(fields[4]),
                         float(fields[5])))
        except ValueError:
            fail(f"{path}:{number}: unparsed line: {line}")
    if not pins:
        fail(f"{path}: no pin, the net is empty")
    return pins


def read_currents(path):
    """Resistors of one net: ((layer, x, y), (layer, x, y), amperes)."""
    lines = read_text(path).splitlines()
    if not lines or lines[0] != CURRENT_HEADER:
        fail(f"{path}: header is not '{CURRENT_HEADER}'")
    edges = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        try:
            if len(fields) != 7 or fields[0] not in LAYERS or fields[3] not in LAYERS:
                raise ValueError
            edges.append(((fields[0], float(fields[1]), float(fields[2])),
                          (fields[3], float(fields[4]), float(fields[5])), float(fields[6])))
        except ValueError:
            fail(f"{path}:{number}: unparsed line: {line}")
    if not edges:
        fail(f"{path}: no resistor, the net is empty")
    return edges


def read_power(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0] != POWER_HEADER:
        fail(f"{path}: header is not the power report's")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            power[fields[0].replace("\\", "")] = (fields[1], float(fields[5]))
        except (IndexError, ValueError):
            fail(f"{path}:{number}: unparsed line: {line}")
    if not power:
        fail(f"{path}: no instance")
    return power


def read_report(path):
    try:
        report = json.loads(read_text(path))
        items = {item["name"]: item["text"] for item in report["checks"]["power"]["items"]}
        period = re.search(r"runs clk_dsp at ([\d.]+) ns", items["period/clk_dsp"])
        power_mw = report["figures"]["power_mw"]
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path}: no power figure or clk_dsp period ({error})")
    if not period:
        fail(f"{path}: unparsed clk_dsp period: {items['period/clk_dsp']}")
    return {"period_ns": float(period.group(1)), "power_mw": power_mw}


# ---------------------------------------------------------------- the path model

def cell_class(name, cell):
    """Clock tree buffer, clock gate, flip-flop or latch, or other cell: the classes the local current is split in."""
    if name.startswith("clkbuf_"):
        return "clock tree"
    if "lgcp" in cell:
        return "clock gate"
    if re.match(r"sg13g2_(s?df|dlh|dll)", cell):
        return "flop"
    return "other"


class Net:
    """One net of one run: pins, grid, and the resistor currents, arranged for the path split."""

    def __init__(self, run, name, grid, power, units):
        self.name = name
        here = os.path.join(run, "ir")
        self.log = read_log(os.path.join(here, f"{name}.log"))
        self.volts, self.ohms, feeds = read_solver_script(os.path.join(here, f"{name}.tcl"), units)
        for layer in ("Metal1", "TopMetal1"):
            if layer not in self.ohms:
                fail(f"{here}/{name}.tcl: no resistance for {layer}")
        self.supply = self.log["supply"]
        self.pins = read_pins(os.path.join(here, f"{name}.voltage.csv"))
        edges = read_currents(os.path.join(here, f"{name}.current.csv"))
        self.stripes = grid["stripes"]
        self.rail_ys = sorted(grid["rails"])
        self.rail_width = grid["rails"]
        self.stacks = grid["stacks"]
        self.pitch = min(b - a for a, b in zip(sorted(self.stripes), sorted(self.stripes)[1:]))
        self.row_height = min(b - a for a, b in zip(self.rail_ys, self.rail_ys[1:])) / 2
        self.feeds = []
        for layer, x, y, box in feeds:
            stripe = self.stripe_at(x)
            if layer != "TopMetal1" or stripe is None:
                fail(f"{here}/{name}.tcl: feed point ({x:.2f}, {y:.2f}) is on no TopMetal1 stripe of the DEF; "
                     "the DEF is not the grid this run was solved on")
            self.feeds.append((stripe, y, box))
        self.drop = [abs(pin[5] - self.supply) for pin in self.pins]
        self.power = power
        self.current = {}
        for pin in self.pins:
            if pin[0] not in power:
                fail(f"{run}/power/instances.tsv: no instance {pin[0]}")
            self.current[pin[0]] = power[pin[0]][1] / self.volts
        # among pins of equal drop (the file gives whole microvolts), the one drawing most current
        self.worst = max(range(len(self.pins)), key=lambda i: (self.drop[i], self.current[self.pins[i][0]]))
        if abs(self.drop[self.worst] - self.log["worst"]) > AGREE * self.log["worst"]:
            fail(f"{here}: worst drop {self.drop[self.worst]:.4e} V of {name}.voltage.csv differs from the log's "
                 f"{self.log['worst']:.3e} V")
        self.rail_of = [self.rail(pin) for pin in self.pins]
        self.arrange(edges, here)

    def stripe_at(self, x):
        for centre, width in self.stripes.items():
            if abs(x - centre) <= width / 2:
                return centre
        return None

    def rail_index(self, y):
        """Index of the net's Metal1 rail within half a row of y, or None."""
        index = min(range(len(self.rail_ys)), key=lambda i: abs(self.rail_ys[i] - y))
        return index if abs(self.rail_ys[index] - y) < self.row_height / 2 else None

    def rail(self, pin):
        """Rail of a standard cell's supply pin (a Metal1 pin named as the net), or None for a macro's pins."""
        return self.rail_index(pin[4]) if pin[1] == self.name and pin[2] == "Metal1" else None

    def arrange(self, edges, here):
        """Stripe chains, via stacks and per-rail Metal1 graphs from the resistor list."""
        chains = collections.defaultdict(list)
        self.vias = {}
        self.rail_graph = collections.defaultdict(lambda: collections.defaultdict(list))
        self.stack_count = 0
        for node0, node1, amperes in edges:
            if node0[0] == node1[0] == "TopMetal1" and node0[1] == node1[1] and node0[1] in self.stripes:
                chains[node0[1]].append((min(node0[2], node1[2]), max(node0[2], node1[2]), amperes))
            elif node0[0] != node1[0]:
                lower, upper = (node0, node1) if LAYERS.index(node0[0]) < LAYERS.index(node1[0]) else (node1, node0)
                self.vias[(lower[0], upper[1], lower[2])] = (lower, upper, amperes)
                if lower[0] == "Metal1" and upper[1] in self.stripes:
                    self.stack_count += 1
            elif node0[0] == "Metal1":
                rail = self.rail_index(node0[2])
                if rail is None:
                    continue
                along, across = abs(node0[1] - node1[1]), abs(node0[2] - node1[2])
                if along > across:
                    # along the rail: the rail's own width
                    ohms, joint = self.ohms["Metal1"] * along / self.rail_width[self.rail_ys[rail]], False
                else:
                    # across it, through a cell's pin shape, whose resistance the current file does not give;
                    # this weight only steers the path search
                    ohms, joint = self.ohms["Metal1"] * across / max(along, JOINT_UM), True
                self.rail_graph[rail][node0[1:]].append((node1[1:], ohms, amperes, joint))
                self.rail_graph[rail][node1[1:]].append((node0[1:], ohms, amperes, joint))
        if not self.stack_count:
            fail(f"{here}/{self.name}.current.csv: no via stack on a stripe of the DEF")
        self.profile = {}
        self.closure = 0.0
        for x, segments in chains.items():
            self.stripe_profile(x, sorted(segments), here)

    def stripe_profile(self, x, segments, here):
        """Drop from the feed points along one stripe, per TopMetal1 node; the sign turns where the current is least.

        The current file gives magnitudes only. Between two feed points the current runs away from each (for VDD;
        towards each for VSS) and turns at one segment, the one with the least current; the mismatch of the two
        sides there is the closure of the model, reported as a check.
        """
        width = self.stripes[x]
        ys = [segments[0][0]]
        drops = []
        for low, high, amperes in segments:
            if abs(low - ys[-1]) > 1e-6:
                fail(f"{here}/{self.name}.current.csv: TopMetal1 stripe at x {x} is broken between y {ys[-1]} "
                     f"and {low}")
            ys.append(high)
            drops.append((amperes, amperes * self.ohms["TopMetal1"] * (high - low) / width))
        # the solver joins every node inside a feed point's box to the ideal supply
        boxes = sorted((box[1], box[3], y) for stripe, y, box in self.feeds if stripe == x)
        if not boxes:
            fail(f"{here}/{self.name}.tcl: stripe at x {x} has no feed point")
        value = [None] * len(ys)
        feed_nodes = []
        for low, high, y in boxes:
            inside = [i for i, node in enumerate(ys) if low - 1e-3 <= node <= high + 1e-3]
            if not inside:
                fail(f"{here}/{self.name}.current.csv: no TopMetal1 node of the stripe at x {x} inside the feed "
                     f"point at y {y:.2f}")
            for i in inside:
                value[i] = (0.0, y)
            feed_nodes.append((inside[0], inside[-1]))
        first, last = feed_nodes[0][0], feed_nodes[-1][1]
        for i in range(first - 1, -1, -1):
            value[i] = (value[i + 1][0] + drops[i][1], value[first][1])
        for i in range(last + 1, len(ys)):
            value[i] = (value[i - 1][0] + drops[i - 1][1], value[last][1])
        for (_, a), (b, _) in zip(feed_nodes, feed_nodes[1:]):
            turn = min(range(a, b), key=lambda i: drops[i][0])
            for i in range(a + 1, turn + 1):
                value[i] = (value[i - 1][0] + drops[i - 1][1], value[a][1])
            for i in range(b - 1, turn, -1):
                value[i] = (value[i + 1][0] + drops[i][1], value[b][1])
            self.closure = max(self.closure, abs(abs(value[turn][0] - value[turn + 1][0]) - drops[turn][1]))
        for y, item in zip(ys, value):
            self.profile[(x, y)] = item

    def via_ohms(self, stack, lower):
        for bottom, cut, _, cuts in stack:
            if bottom == lower:
                if cut not in self.ohms:
                    fail(f"{self.name}: no resistance for {cut} in the solver's script")
                return self.ohms[cut] / cuts
        return None

    def rail_drop(self, rail, start, pin, floor):
        """Drop at the rail's width along the Metal1 path of least resistance from the stack's rail node to the
        rail node nearest the pin, and the count of joints through pin shapes on it that carry floor amperes or more.
        """
        graph = self.rail_graph[rail]
        target = min(graph, key=lambda node: abs(node[0] - pin[3]) + abs(node[1] - pin[4]))
        queue = [(0.0, 0.0, 0, start)]
        best = {start: 0.0}
        done = set()
        while queue:
            ohms, volts, joints, node = heapq.heappop(queue)
            if node in done:
                continue
            if node == target:
                return volts, joints
            done.add(node)
            for other, step, amperes, joint in graph[node]:
                if other not in done and (other not in best or best[other] > ohms + step):
                    best[other] = ohms + step
                    heapq.heappush(queue, (ohms + step, volts + (0.0 if joint else step * amperes),
                                           joints + (joint and amperes >= floor), other))
        return None

    def split(self, index, stripe):
        """Drop parts (V) of the path feed -> stripe -> stack -> rail -> pin through one stripe."""
        pin = self.pins[index]
        rail = self.rail_of[index]
        if rail is None:
            raise NoPath("not a standard cell's rail pin")
        y = self.rail_ys[rail]
        stack = self.stacks.get((stripe, y))
        if not stack:
            raise NoPath(f"no via stack in the DEF at ({stripe:.2f}, {y:.2f})")
        parts = {"stack": 0.0, "stack_amperes": 0.0}
        node = None
        for lower, upper in zip(LAYERS, LAYERS[1:]):
            via = self.vias.get((lower, stripe, y))
            ohms = self.via_ohms(stack, lower)
            if via is None or ohms is None:
                raise NoPath(f"no {lower} via of the stack at ({stripe:.2f}, {y:.2f}) in the current file or DEF")
            parts["stack"] += via[2] * ohms
            parts["stack_amperes"] = max(parts["stack_amperes"], via[2])
            if lower == "Metal1":
                node = via[0][1:]
            if upper == "TopMetal1":
                top = (stripe, via[1][2])
        if top not in self.profile:
            raise NoPath(f"the stack's TopMetal1 node at y {top[1]:.2f} is on no stripe chain")
        parts["stripe"], parts["feed_y"] = self.profile[top]
        found = self.rail_drop(rail, node, pin, JOINT_SHARE * parts["stack_amperes"])
        if found is None:
            raise NoPath("no Metal1 path from the stack to the pin")
        parts["rail"], parts["joints"] = found
        parts["x"] = stripe
        parts["rest"] = self.drop[index] - parts["stripe"] - parts["stack"] - parts["rail"]
        near = [i for i in range(len(self.pins)) if self.rail_of[i] == rail]
        closest = min(near, key=lambda i: abs(self.pins[i][3] - node[0]))
        parts["stack_pin"] = (self.pins[closest][0], self.pins[closest][3], self.drop[closest])
        return parts

    def neighbours(self, x):
        xs = sorted(self.stripes)
        left = max((s for s in xs if s <= x), default=None)
        right = min((s for s in xs if s >= x), default=None)
        return left, right

    def describe(self, index):
        """Every figure of one pin: location, nearest stripe and feed, split through both stripes, local current."""
        pin = self.pins[index]
        name, _, _, x, y, _ = pin
        left, right = self.neighbours(x)
        nearest = min((s for s in (left, right) if s is not None), key=lambda s: abs(s - x))
        other = right if nearest == left else left
        feed = min(self.feeds, key=lambda f: math.hypot(f[0] - x, f[1] - y))
        rail = self.rail_of[index]
        figures = {
            "instance": name, "cell": self.power[name][0], "x": x, "y": y, "drop": self.drop[index],
            "rail_y": self.rail_ys[rail] if rail is not None else None,
            "stripe": nearest, "stripe_distance": abs(nearest - x),
            "span": (right - left) if left is not None and right is not None and right != left else None,
            "feed": feed[:2], "feed_distance": math.hypot(feed[0] - x, feed[1] - y),
        }
        for key, stripe in (("near", nearest), ("far", other)):
            figures[key], figures[key + "_why"] = None, "no stripe on that side"
            if stripe is not None:
                try:
                    figures[key] = self.split(index, stripe)
                except NoPath as reason:
                    figures[key + "_why"] = str(reason)
        if rail is not None:
            low = left if left is not None else -math.inf
            high = right if right is not None else math.inf
            figures["segment"] = self.local(lambda i: self.rail_of[i] == rail and low <= self.pins[i][3] <= high)
            figures["window"] = self.local(lambda i: self.rail_of[i] is not None
                                           and abs(self.rail_of[i] - rail) <= WINDOW_RAILS
                                           and abs(self.pins[i][3] - x) <= WINDOW_UM)
        return figures

    def local(self, keep):
        """Current (A) of the instances whose pin the predicate keeps, by cell class."""
        classes = collections.Counter()
        seen = set()
        for i, pin in enumerate(self.pins):
            if pin[0] not in seen and keep(i):
                seen.add(pin[0])
                classes[cell_class(pin[0], self.power[pin[0]][0])] += self.current[pin[0]]
        return classes

    def worst_rails(self, count):
        """Index of the worst pin on each of the count worst rails."""
        worst = {}
        for i, rail in enumerate(self.rail_of):
            if rail is not None and (rail not in worst or (self.drop[i], self.current[self.pins[i][0]]) >
                                     (self.drop[worst[rail]], self.current[self.pins[worst[rail]][0]])):
                worst[rail] = i
        return sorted(worst.values(), key=lambda i: (-self.drop[i], -self.current[self.pins[i][0]]))[:count]


class Run:
    def __init__(self, folder, definition, grid, units):
        self.folder = folder
        self.definition = definition
        self.label = os.path.basename(os.path.normpath(folder))
        self.report = read_report(os.path.join(folder, "report.json"))
        self.power = read_power(os.path.join(folder, "power", "instances.tsv"))
        self.total_w = sum(power for _, power in self.power.values())
        self.nets = {name: Net(folder, name, net, self.power, units) for name, net in grid.items()}
        for name, net in self.nets.items():
            if abs(net.log["power"] - self.total_w) > AGREE * self.total_w:
                fail(f"{folder}: power/instances.tsv sums to {self.total_w:.4e} W, ir/{name}.log solved "
                     f"{net.log['power']:.3e} W")


# ---------------------------------------------------------------- report

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def mv(volts):
    return "--" if volts is None else f"{volts * 1e3:.3f}"


def ua(amperes):
    return f"{amperes * 1e6:.1f}"


def part(split, key):
    return "--" if split is None else mv(split[key])


def by_class(counter):
    listed = ", ".join(f"{name} {ua(counter[name])}" for name in ("clock tree", "flop", "clock gate", "other")
                       if counter[name])
    return f"{listed}; total {ua(sum(counter.values()))}"


def worst_rows(figures, net, block_amperes):
    """Figure name and value for the worst point of one net of one run."""
    near, far = figures["near"], figures["far"]
    segment, window = figures.get("segment", collections.Counter()), figures.get("window", collections.Counter())
    rows = [
        ("worst drop, mV", mv(figures["drop"])),
        ("worst drop, % of supply", f"{100 * figures['drop'] / net.volts:.4f}"),
        ("instance", f"``{figures['instance']}``"),
        ("cell", figures["cell"]),
        ("pin x, y (um)", f"{figures['x']:.2f}, {figures['y']:.2f}"),
        ("rail y (um)", "--" if figures["rail_y"] is None else f"{figures['rail_y']:.2f}"),
        ("nearest stripe x (um), distance (um)", f"{figures['stripe']:.2f}, {figures['stripe_distance']:.2f}"),
        ("stripes around the pin, span (um)", "--" if figures["span"] is None else f"{figures['span']:.2f}"),
        ("nearest feed point x, y (um), distance (um)",
         f"{figures['feed'][0]:.2f}, {figures['feed'][1]:.2f}, {figures['feed_distance']:.1f}"),
        ("path's feed point y (um), length along the stripe (um)",
         "--" if near is None else f"{near['feed_y']:.2f}, {abs(near['feed_y'] - figures['rail_y']):.1f}"),
        ("feed point -> TopMetal1 stripe, mV", "no split: " + figures["near_why"] if near is None else
         mv(near["stripe"])),
        ("via stack, mV", part(near, "stack")),
        ("Metal1 rail at its width, mV", part(near, "rail")),
        ("rest: joints through pin shapes, mV", part(near, "rest")),
        ("joints on the path", "--" if near is None else near["joints"]),
        ("stripe + stack: rail node under the stripe, mV", "--" if near is None else
         mv(near["stripe"] + near["stack"])),
        ("pin nearest that node: instance, x (um), drop (mV)", "--" if near is None else
         f"``{near['stack_pin'][0]}``, {near['stack_pin'][1]:.2f}, {mv(near['stack_pin'][2])}"),
        ("stack current (uA)", "--" if near is None else ua(near["stack_amperes"])),
        ("through the other stripe: x (um)", "--" if far is None else f"{far['x']:.2f}"),
        ("  stripe, stack, rail, rest (mV); joints", "no split: " + figures["far_why"] if far is None else
         f"{mv(far['stripe'])}, {mv(far['stack'])}, {mv(far['rail'])}, {mv(far['rest'])}; {far['joints']}"),
        ("  stack current (uA)", "--" if far is None else ua(far["stack_amperes"])),
        ("rail segment between the stripes (uA)", by_class(segment)),
        (f"window +-{WINDOW_UM} um, +-{WINDOW_RAILS} rail (uA)", by_class(window)),
        ("block (mA)", f"{block_amperes * 1e3:.2f}"),
        ("block current over its stacks (uA a stack)", ua(block_amperes / net.stack_count)),
        ("rail segment, share of the block (%)", f"{100 * sum(segment.values()) / block_amperes:.3f}"),
    ]
    return rows


def report(runs, command, nets):
    described = {}
    for run in runs:
        for name, net in run.nets.items():
            described[(run.label, name)] = (net.describe(net.worst),
                                            [net.describe(i) for i in net.worst_rails(WORST_RAILS)])
    # the model's error: the rest of every reported path that has no joint
    closure = collections.defaultdict(float)
    for (label, name), (worst, rails) in described.items():
        for figures in [worst] + rails:
            for split in (figures["near"], figures["far"]):
                if split is not None and split["joints"] == 0:
                    closure[(label, name)] = max(closure[(label, name)], abs(split["rest"]))
    out = []
    title = "Static IR drop by supply path: " + ", ".join(run.label for run in runs)
    out += [title, "=" * len(title), ""]
    out += ["Generated by ``scripts/ir_drop.py``; do not edit the generated sections. A section added by hand "
            "follows them and says so in its heading. Command::", "", "    " + command, ""]
    out += ["Inputs", "------", ""]
    out += ["Static drop at the typical corner, from each run's ``ir/NET.voltage.csv`` (pin voltages) and "
            "``ir/NET.current.csv`` (current of each grid resistor, magnitude only), with the sign-off's "
            "resistances and feed points from ``ir/NET.tcl`` and the instance power of ``power/instances.tsv``. "
            "The grid is the DEF's, a via stack Metal1 to TopMetal1 at each crossing of a rail and a stripe. A "
            "run's own layout may place its cells elsewhere (the pin locations are the run's); its feed points must "
            "lie on the DEF's stripes, or the script fails.", ""]
    grids = {}
    for run in runs:
        net = next(iter(run.nets.values()))
        grids.setdefault(run.definition, (net, []))[1].append(run.label)
    for definition, (net, labels) in grids.items():
        out += [f"Grid of ``{definition}`` ({', '.join(labels)}): TopMetal1 stripes "
                f"{net.stripes[min(net.stripes)]:.1f} um wide at a pitch of {net.pitch:.2f} um a net, Metal1 rails "
                f"{net.rail_width[net.rail_ys[0]]:.2f} um wide every {2 * net.row_height:.2f} um a net.", ""]
    rows = []
    for run in runs:
        for name, net in run.nets.items():
            kinds = collections.Counter(round(sum(net.ohms[cut] / cuts for _, cut, _, cuts in stack), 6)
                                        for (_, y), stack in net.stacks.items() if y in net.rail_width)
            stack_ohms = kinds.most_common(1)[0][0]
            rows.append((run.label, name, f"{1e3 / run.report['period_ns']:.0f} MHz ({run.report['period_ns']} ns)",
                         f"{run.report['power_mw']:.2f}", f"{net.log['power'] * 1e3:.1f}", len(net.pins),
                         len(net.feeds), net.stack_count, f"{stack_ohms:.2f}", mv(net.log["worst"]),
                         f"{net.closure * 1e6:.2f}", f"{closure[(run.label, name)] * 1e6:.1f}"))
    out += table(("run", "net", "clk_dsp, workload", "power mW", "solved mW", "pins", "feeds", "stacks", "stack ohm",
                  "log worst mV", "stripe closure uV", "path closure uV"), rows)
    out += ["Power is report.json's; solved is the log's total power. Stack ohm: the most common stack on a rail "
            "in the DEF, each cut layer's resistance over its cuts, summed. Stripe closure: the largest mismatch where "
            "a stripe's current turns between two feed points. Path closure: the largest rest of the reported paths "
            "that have no joint through a pin shape.", ""]
    models = collections.defaultdict(list)
    for run in runs:
        for name, net in run.nets.items():
            models[tuple(net.ohms.items())].append(f"{run.label} {name}")
    for model, users in models.items():
        out += [f"Resistances of the sign-off (``ir/NET.tcl``) for {', '.join(users)}: " + ", ".join(
            f"{layer} {value}" for layer, value in model) + " (ohm a square for metal, ohm a cut for vias).", ""]
    out += ["Method", "------", ""]
    out += [
        "- The worst point is the pin of largest drop in ``NET.voltage.csv`` (supply less pin voltage for VDD, "
        "pin voltage for VSS); among equal drops, the pin of the instance drawing most current. The script "
        "fails where it differs from the log's worst case.",
        "- Stripe part: the TopMetal1 segments from the feed point to the node where the rail's stack meets the "
        "stripe, each segment's current times its resistance (sheet resistance times length over the stripe "
        "width). Between two feed points the current turns once, at the segment of least current.",
        "- Stack part: each via of the stack, its current times the cut layer's resistance over the cuts of the "
        "DEF's via.",
        "- Rail part: the Metal1 path of least resistance from the stack's Metal1 node to the rail node nearest "
        "the pin, each segment along the rail its current times its resistance at the rail's width. The current "
        "file gives no current between the rail nodes of one pin, so the part stops at the pin's nodes.",
        "- Rest: the pin drop less the three parts. Where the path crosses cell pin shapes (joints: Metal1 "
        "connections across the rail, carrying 1% or more of the stack current), the current file gives their "
        "current but not their resistance; the rest is then their drop. Where the path has no joint, the rest is the error of this split (path closure).",
        "- Local current: instance power over the supply voltage, for the instances whose pin sits on the worst "
        "rail between the two stripes around the worst point (rail segment), and for those within "
        f"{WINDOW_UM} um in x on that rail and the net's {WINDOW_RAILS} rail each side (window). Classes: clock "
        "tree (``clkbuf_*``), flop (flip-flops and latches), clock gate (``*lgcp*``), other.",
        ""]
    for name in nets:
        heading = f"Worst point of {name}"
        out += [heading, "-" * len(heading), ""]
        columns = [worst_rows(described[(run.label, name)][0], run.nets[name], run.total_w / run.nets[name].volts)
                   for run in runs]
        rows = [(label,) + tuple(column[i][1] for column in columns) for i, (label, _) in enumerate(columns[0])]
        out += table(("figure",) + tuple(run.label for run in runs), rows)
    for name in nets:
        for run in runs:
            heading = f"{WORST_RAILS} worst rails of {name}, {run.label}"
            out += [heading, "-" * len(heading), ""]
            rows = []
            notes = []
            for rank, figures in enumerate(described[(run.label, name)][1], 1):
                near = figures["near"]
                if near is None:
                    notes.append(f"Rail {rank}: no split, {figures['near_why']}.")
                rows.append((rank, f"{figures['rail_y']:.2f}", f"``{figures['instance']}``", figures["cell"],
                             f"{figures['x']:.2f}", mv(figures["drop"]), f"{figures['stripe_distance']:.1f}",
                             part(near, "stripe"), part(near, "stack"), part(near, "rail"), part(near, "rest"),
                             "--" if near is None else near["joints"],
                             "--" if near is None else ua(near["stack_amperes"]),
                             ua(sum(figures["segment"].values())), ua(figures["segment"]["clock tree"])))
            out += table(("#", "rail y um", "worst pin", "cell", "x um", "drop mV", "to stripe um", "stripe mV",
                          "stack mV", "rail mV", "rest mV", "joints", "stack uA", "segment uA", "clock tree uA"),
                         rows)
            out += [" ".join(notes), ""] if notes else []
    out += ["Per rail: the worst pin of the rail; parts through the nearest stripe; segment: the rail's current "
            "between the two stripes around the pin, of which clock tree buffers.", ""]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="+", metavar="RUN_FOLDER")
    parser.add_argument("--def", dest="definitions", required=True, action="append", metavar="FINAL.def")
    parser.add_argument("--out", metavar="FILE.rst")
    args = parser.parse_args()
    if len(args.definitions) not in (1, len(args.runs)):
        fail(f"{len(args.definitions)} --def for {len(args.runs)} runs: give one for all runs or one for each")
    definitions = args.definitions * len(args.runs) if len(args.definitions) == 1 else args.definitions
    grids = {path: read_grid(path) for path in dict.fromkeys(definitions)}
    nets = list(grids[definitions[0]][0])
    for path, (grid, _) in grids.items():
        if list(grid) != nets:
            fail(f"{path}: supply nets {', '.join(grid)} differ from {definitions[0]}'s {', '.join(nets)}")
    runs = [Run(folder, path, *grids[path]) for folder, path in zip(args.runs, definitions)]
    command = "python3 scripts/ir_drop.py " + " ".join(sys.argv[1:])
    text = report(runs, command, nets)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
