"""Tables of the block's pins for the integration notes, read from a final DEF: pins of each edge, first and last
pin centre of each signal port, and the supply pins' TopMetal1 stripes.

usage: python3 scripts/pin_table.py FINAL.def
"""
import re
import sys
from collections import defaultdict

PIN = re.compile(r"^\s*- (\S+) \+ NET \S+(.*?);", re.M | re.S)
PORT_SHAPES = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PORT_PLACE = re.compile(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
EDGE_ORDER = ("west", "east", "south", "north")


def read_pins(text, units):
    """Each pin: direction, use and its shapes as (layer, x1, y1, x2, y2) in um on the die."""
    section = text[text.index("\nPINS "):text.index("END PINS")]
    pins = {}
    for name, body in PIN.findall(section):
        direction = re.search(r"\+ DIRECTION (\S+)", body).group(1)
        use = re.search(r"\+ USE (\S+)", body).group(1)
        shapes = []
        for port in body.split("+ PORT")[1:]:
            place = PORT_PLACE.search(port)
            if place is None:
                raise SystemExit(f"{name}: a port without a placement")
            x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            # the DEFs of this flow place every pin unrotated; any other orientation is refused, not guessed
            if orientation != "N":
                raise SystemExit(f"{name}: orientation {orientation} is not handled")
            for layer, x1, y1, x2, y2 in PORT_SHAPES.findall(port):
                shapes.append((layer, (x + int(x1)) / units, (y + int(y1)) / units,
                               (x + int(x2)) / units, (y + int(y2)) / units))
        if not shapes:
            raise SystemExit(f"{name}: no shape")
        pins[name] = (direction, use, shapes)
    return pins


def edge_of(shape, width, height):
    _, x1, y1, x2, y2 = shape
    touches = {"west": x1 <= 0, "east": x2 >= width, "south": y1 <= 0, "north": y2 >= height}
    edges = [edge for edge, touch in touches.items() if touch]
    if len(edges) != 1:
        raise SystemExit(f"a pin shape at ({x1}, {y1}) touches {len(edges)} die edges")
    return edges[0]


def layer_text(layers):
    """Layer of each bit: one layer, or two alternating by bit parity."""
    if len(set(layers)) == 1:
        return layers[0]
    even, odd = set(layers[0::2]), set(layers[1::2])
    if len(even) == 1 and len(odd) == 1 and even != odd:
        return f"{even.pop()} even bits, {odd.pop()} odd bits"
    return ", ".join(f"{layer} bit {bit}" for bit, layer in enumerate(layers))


def signal_rows(pins, width, height):
    """One row per port, buses gathered from their bits, ordered by edge and position along it."""
    buses = defaultdict(dict)
    for name, (direction, use, shapes) in pins.items():
        if use != "SIGNAL":
            continue
        if len(shapes) != 1:
            raise SystemExit(f"{name}: {len(shapes)} shapes, one expected")
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        port, bit = (match.group(1), int(match.group(2))) if match else (name, 0)
        buses[port][bit] = (direction, shapes[0])
    rows = []
    for port, bits in buses.items():
        if sorted(bits) != list(range(len(bits))):
            raise SystemExit(f"{port}: bits are not 0 to {len(bits) - 1}")
        ordered = [bits[bit] for bit in range(len(bits))]
        directions = {direction for direction, _ in ordered}
        edges = {edge_of(shape, width, height) for _, shape in ordered}
        if len(directions) != 1 or len(edges) != 1:
            raise SystemExit(f"{port}: bits differ in direction or edge")
        edge = edges.pop()
        axis = "y" if edge in ("west", "east") else "x"
        centres = [(s[1] + s[3]) / 2 if axis == "x" else (s[2] + s[4]) / 2 for _, s in ordered]
        steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
        if len(steps) > 1:
            raise SystemExit(f"{port}: pins not at one pitch ({sorted(steps)})")
        span = f"{axis} {centres[0]:.2f}" + (f" to {centres[-1]:.2f}" if len(centres) > 1 else "")
        direction = {"INPUT": "in", "OUTPUT": "out"}.get(directions.pop(), "inout")
        rows.append((EDGE_ORDER.index(edge), centres[0], f"``{port}``", str(len(bits)), direction, edge,
                     layer_text([s[0] for _, s in ordered]), span))
    return [row[2:] for row in sorted(rows)]


def simple_table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    return "\n".join([rule, lines[0], rule] + lines[1:] + [rule])


def supply_rows(pins):
    """One row per stripe, west to east, with the x centre and y ends of each supply pin's stripe."""
    columns = []
    for name, (direction, use, shapes) in sorted(pins.items()):
        if use == "SIGNAL":
            continue
        if {shape[0] for shape in shapes} != {"TopMetal1"}:
            raise SystemExit(f"{name}: a shape off TopMetal1")
        stripes = sorted(((shape[1] + shape[3]) / 2, shape[2], shape[4]) for shape in shapes)
        columns.append((name, [(f"{x:.2f}", f"{low:.2f} to {high:.2f}") for x, low, high in stripes]))
    header = ["stripe"]
    for name, _ in columns:
        header += [f"``{name}`` x, um", f"``{name}`` y, um"]
    rows = []
    for index in range(max(len(stripes) for _, stripes in columns)):
        row = [str(index + 1)]
        for _, stripes in columns:
            row += stripes[index] if index < len(stripes) else ("--", "--")
        rows.append(row)
    return header, rows


def edge_rows(pins, width, height):
    """One row per edge with signal pins: count, the centre line and the pitch between neighbouring pins."""
    centres = defaultdict(list)
    for direction, use, shapes in pins.values():
        if use == "SIGNAL":
            _, x1, y1, x2, y2 = shapes[0]
            centres[edge_of(shapes[0], width, height)].append(((x1 + x2) / 2, (y1 + y2) / 2))
    rows = []
    for edge in EDGE_ORDER:
        if edge not in centres:
            rows.append((edge, "0", "--", "--"))
            continue
        along, across = (1, 0) if edge in ("west", "east") else (0, 1)
        lines = {round(point[across], 3) for point in centres[edge]}
        positions = sorted(point[along] for point in centres[edge])
        pitches = sorted({round(b - a, 3) for a, b in zip(positions, positions[1:])})
        axis = "x" if across == 0 else "y"
        rows.append((edge, str(len(positions)), ", ".join(f"{axis} = {line:.2f}" for line in sorted(lines)),
                     ", ".join(f"{pitch:.2f}" for pitch in pitches)))
    return rows


def main():
    text = open(sys.argv[1]).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    if die[0] != 0 or die[1] != 0:
        raise SystemExit("the die's origin is not (0, 0)")
    pins = read_pins(text, units)
    print(simple_table(("edge", "pins", "centre line, um", "pitch, um"), edge_rows(pins, die[2], die[3])))
    print()
    print(simple_table(("port", "width", "dir", "edge", "layer", "pin centres, um"), signal_rows(pins, die[2], die[3])))
    print()
    print(simple_table(*supply_rows(pins)))


main()
