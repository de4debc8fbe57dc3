"""Gives every flip-flop with an asynchronous reset its reset value as initial value (Yosys JSON, flattened).

usage: survivor_init.py IN.json OUT.json

The survivor proofs hold rst_n low in their first step, and clk is low there, so the first value of such a
flip-flop and of a clock-gate latch (open while clk is low) is never seen: the reset value, or the latch's input,
shows in that step and is stored at its end. Giving them that value as initial value removes no behaviour and lets
the two copies of a miter start equal. Flip-flops without a reset, such as the mutant's s1_a1_q, keep a free initial
value. The script prints the counts and fails when it finds no flip-flop with a reset.
"""
import json
import sys

RESET_TYPES = {"$adff", "$adffe"}
LATCH_TYPES = {"$dlatch"}


def main(in_path, out_path):
    design = json.load(open(in_path))
    if len(design["modules"]) != 1:
        sys.exit("survivor_init: expected one flattened module")
    module = next(iter(design["modules"].values()))
    flip_flops = latches = 0
    for name, cell in sorted(module["cells"].items()):
        if cell["type"] in RESET_TYPES:
            value = cell["parameters"]["ARST_VALUE"]
            flip_flops += 1
        elif cell["type"] in LATCH_TYPES:
            value = "0" * len(cell["connections"]["Q"])
            latches += 1
        else:
            continue
        bits = cell["connections"]["Q"]
        if len(value) != len(bits) or set(value) - {"0", "1"}:
            sys.exit("survivor_init: %s has reset value %s" % (name, value))
        module["netnames"]["$survivor_init$%d" % (flip_flops + latches)] = {
            "hide_name": 1, "bits": bits, "attributes": {"init": value}}
    if flip_flops == 0:
        sys.exit("survivor_init: no flip-flop with an asynchronous reset")
    print("survivor_init: %d flip-flops at their reset value, %d latches at 0" % (flip_flops, latches))
    json.dump(design, open(out_path, "w"))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
