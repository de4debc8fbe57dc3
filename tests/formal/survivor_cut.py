"""Cuts the arithmetic of a flattened two-copy miter (Yosys JSON) for the survivor proofs.

usage: survivor_cut.py IN.json OUT.json TYPE[,TYPE...]   (cell types without the $, such as mul,add)

Copy a's names hold u_farrow_a or g_copy[0], copy b's u_farrow_b or g_copy[1]. A cell of one of the given types
in copy b and one in copy a are twins when they have the same type and parameters and their operands are the same
function of the same-named signals once copy b's names are read as copy a's (a signal with a name inside a copy is
known by that name, any other by its driver). Each twin pair is cut: copy a's result becomes any value in every
step ($anyseq), and copy b's result is copy a's when the two operand sets are equal and any value otherwise. This
over-approximates every pair of equal functions, the cut function among them. A cell without a twin is left as it
is. The script prints each pair and fails when it finds no pair.
"""
import json
import sys

COPY_B_TO_A = (("u_farrow_b", "u_farrow_a"), ("g_copy[1]", "g_copy[0]"))
FLIP_FLOPS = {"$ff", "$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
              "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$anyinit"}


def normal(name):
    for b, a in COPY_B_TO_A:
        name = name.replace(b, a)
    return name


def binary(value, width=32):
    return format(value, "0%db" % width)


def main(in_path, out_path, type_list):
    types = set("$" + name for name in type_list.split(","))
    design = json.load(open(in_path))
    if len(design["modules"]) != 1:
        sys.exit("survivor_cut: expected one flattened module")
    module = next(iter(design["modules"].values()))
    cells = module["cells"]

    # names of every bit: names inside a copy first, then other public names
    names = {}

    def in_copy(name):
        return any(a in name or b in name for b, a in COPY_B_TO_A)

    for name, net in sorted(module["netnames"].items(),
                            key=lambda item: (not in_copy(item[0]), item[0].startswith("$"), item[0])):
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in names:
                names[bit] = "%s[%d]" % (name, index)
    drivers = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for index, bit in enumerate(bits):
                    drivers[bit] = (name, port, index)

    # signature of a bit: constants and the names of registers and inputs, through the combinational cells; each
    # distinct signature is numbered in the order found, so that the result does not depend on Python's hashing
    memo = {}
    numbers = {}

    def number(key):
        return numbers.setdefault(key, len(numbers))

    def signature(bit, norm):
        if not isinstance(bit, int):
            return bit
        key = (bit, norm)
        if key in memo:
            return memo[key]
        stack = [bit]
        while stack:
            top = stack[-1]
            if (top, norm) in memo:
                stack.pop()
                continue
            driver = drivers.get(top)
            if (driver is None or cells[driver[0]]["type"] in FLIP_FLOPS or cells[driver[0]]["type"] == "$anyseq"
                    or in_copy(names.get(top, ""))):
                name = names.get(top, "?%d" % top)
                memo[(top, norm)] = ("leaf", normal(name) if norm else name)
                stack.pop()
                continue
            cell = cells[driver[0]]
            inputs = [b for port in sorted(cell["connections"]) if cell["port_directions"][port] == "input"
                      for b in cell["connections"][port] if isinstance(b, int)]
            missing = [b for b in inputs if (b, norm) not in memo]
            if missing:
                stack.extend(missing)
                continue
            memo[(top, norm)] = number((cell["type"], tuple(sorted(cell["parameters"].items())), driver[1],
                                        driver[2], tuple(
                (port, tuple(memo.get((b, norm), b) for b in cell["connections"][port]))
                for port in sorted(cell["connections"]) if cell["port_directions"][port] == "input")))
            stack.pop()
        return memo[key]

    def operands(name, norm):
        cell = cells[name]
        return (cell["type"], tuple(sorted(cell["parameters"].items())),
                tuple((port, tuple(signature(b, norm) for b in cell["connections"][port]))
                      for port in sorted(cell["connections"]) if cell["port_directions"][port] == "input"))

    cut_cells = sorted(name for name, cell in cells.items() if cell["type"] in types)
    copy_a = {}
    for name in cut_cells:
        if operands(name, False) == operands(name, True):
            copy_a.setdefault(operands(name, True), []).append(name)
    pairs = []
    for name in cut_cells:
        key = operands(name, True)
        if operands(name, False) != key:
            twins = copy_a.get(key, [])
            if len(twins) == 1 and cells[twins[0]]["type"] == cells[name]["type"]:
                pairs.append((twins[0], name))
            else:
                print("survivor_cut: %s (%s, %s) left: %d twins" % (
                    name, cells[name]["type"], cells[name]["attributes"].get("src", "?"), len(twins)))
    if not pairs:
        sys.exit("survivor_cut: no pair of cells to cut")

    next_bit = 1 + max(b for net in module["netnames"].values() for b in net["bits"] if isinstance(b, int))

    def new_bits(width):
        nonlocal next_bit
        bits = list(range(next_bit, next_bit + width))
        next_bit += width
        return bits

    for number, (a, b) in enumerate(pairs):
        cell_a, cell_b = cells[a], cells[b]
        width = len(cell_b["connections"]["Y"])
        ports = sorted(p for p in cell_b["connections"] if cell_b["port_directions"][p] == "input")
        operands_a = [b for p in ports for b in cell_a["connections"][p]]
        operands_b = [b for p in ports for b in cell_b["connections"][p]]
        equal = new_bits(1)
        free = new_bits(width)
        prefix = "$survivor_cut$%d$" % number
        cells[prefix + "a"] = {
            "hide_name": 1, "type": "$anyseq", "parameters": {"WIDTH": binary(len(cell_a["connections"]["Y"]))},
            "attributes": {}, "port_directions": {"Y": "output"}, "connections": {"Y": cell_a["connections"]["Y"]}}
        cells[prefix + "free"] = {
            "hide_name": 1, "type": "$anyseq", "parameters": {"WIDTH": binary(width)},
            "attributes": {}, "port_directions": {"Y": "output"}, "connections": {"Y": free}}
        cells[prefix + "equal"] = {
            "hide_name": 1, "type": "$eq",
            "parameters": {"A_SIGNED": binary(0), "B_SIGNED": binary(0), "A_WIDTH": binary(len(operands_a)),
                           "B_WIDTH": binary(len(operands_b)), "Y_WIDTH": binary(1)},
            "attributes": {}, "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": operands_a, "B": operands_b, "Y": equal}}
        cells[prefix + "b"] = {
            "hide_name": 1, "type": "$mux", "parameters": {"WIDTH": binary(width)},
            "attributes": {}, "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
            "connections": {"A": free, "B": cell_a["connections"]["Y"], "S": equal, "Y": cell_b["connections"]["Y"]}}
        module["netnames"][prefix + "equal_y"] = {"hide_name": 1, "bits": equal, "attributes": {}}
        module["netnames"][prefix + "free_y"] = {"hide_name": 1, "bits": free, "attributes": {}}
        print("survivor_cut: pair %d: %s (%s) and %s (%s), %d bits" % (
            number, a, cell_a["attributes"].get("src", "?"), b, cell_b["attributes"].get("src", "?"), width))
        del cells[a]
        del cells[b]
    print("survivor_cut: %d pairs cut, %d cells of the cut types left" % (
        len(pairs), sum(1 for cell in cells.values() if cell["type"] in types)))
    json.dump(design, open(out_path, "w"))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3])
