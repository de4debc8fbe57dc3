#!/usr/bin/env python3
"""Traces the scan chains of a layout netlist of ctr_top and checks their structure.

usage: scan_chains.py NETLIST LEF [LEF ...] --lengths FILE --report FILE
"""

import argparse
import re
import sys

CHAINS = 9
CHAIN_CLOCKS = ["clk_dsp"] * 8 + ["pclk"]

# cells that pass a scan or clock signal on unchanged
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
CLOCK_GATE = re.compile(r"^sg13g2_slgcp_")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PLAIN_SEQUENTIAL = re.compile(r"^sg13g2_(dfrbp|dlh|dll)")

# spare cells of the base layers (flow/spares.tcl): their flip-flops stay off the chains, with SCE tied low
SPARE = re.compile(r"^spare_")
TIE_LOW = re.compile(r"^sg13g2_tielo")

# the first register of ctr_sync and ctr_reset_sync
FIRST_STAGE = re.compile(r"\.stage1(\[\d+\])?(\$|$)")

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def output_pins(lef_files):
    outputs = {}
    for path in lef_files:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif len(words) >= 2 and words[0] == "PIN" and macro:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT" and macro and pin:
                outputs[macro].add(pin)
    return outputs


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+ctr_top\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        sys.exit(f"scan chains: no module ctr_top in {path}")
    body = module.group(1)
    if re.search(r"^\s*assign\b", body, re.M):
        sys.exit("scan chains: the netlist has assign statements, which this trace does not follow")
    instances = {}
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "inout", "module"):
            continue
        instances[name.strip()] = (cell, {pin: net.strip() for pin, net in CONNECTION.findall(pins)})
    return instances


class Netlist:
    def __init__(self, instances, outputs):
        self.instances = instances
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in instances.items():
            if cell not in outputs:
                sys.exit(f"scan chains: cell {cell} of {name} is in no LEF given")
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in outputs[cell]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def cell(self, name):
        return self.instances[name][0]

    def pin(self, name, pin):
        return self.instances[name][1].get(pin)

    def reach(self, net):
        """Scan data pins and ports reached from net through buffers and inverters, each with its inversion."""
        scan_pins = []
        ports = []
        pending = [(net, False)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if re.fullmatch(r"scan_out\[\d+\]", current):
                ports.append((current, inverted))
            for name, pin in self.loads.get(current, []):
                cell = self.cell(name)
                if BUFFER.match(cell) and pin == "A":
                    pending.append((self.pin(name, "X"), inverted))
                elif INVERTER.match(cell) and pin == "A":
                    pending.append((self.pin(name, "Y"), not inverted))
                elif pin == "SCD":
                    scan_pins.append((name, inverted))
        return scan_pins, ports

    def source(self, net, through_clock_gates):
        """Port or register pin at the root of net, through buffers, inverters and, if asked, clock gates."""
        inverted = False
        while net in self.driver:
            name, pin = self.driver[net]
            cell = self.cell(name)
            if BUFFER.match(cell):
                net = self.pin(name, "A")
            elif INVERTER.match(cell):
                net = self.pin(name, "A")
                inverted = not inverted
            elif through_clock_gates and CLOCK_GATE.match(cell):
                net = self.pin(name, "CLK")
            else:
                return (name, pin), inverted
        return (net, None), inverted


def trace(netlist):
    problems = []
    chains = []
    for chain in range(CHAINS):
        flops = []
        net = f"scan_in[{chain}]"
        while True:
            scan_pins, ports = netlist.reach(net)
            if len(scan_pins) == 1 and not ports and not scan_pins[0][1]:
                flop = scan_pins[0][0]
                if flop in flops:
                    problems.append(f"chain {chain}: loops back to {flop}")
                    break
                flops.append(flop)
                net = netlist.pin(flop, "Q")
                if net is None:
                    problems.append(f"chain {chain}: {flop} has no Q net")
                    break
            elif not scan_pins and ports == [(f"scan_out[{chain}]", False)]:
                break
            else:
                reached = [f"{'inverted ' if inverted else ''}{name}" for name, inverted in scan_pins + ports]
                problems.append(f"chain {chain}: after {len(flops)} flops, net {net} reaches "
                                f"{', '.join(reached) or 'no scan input or port'}")
                break
        chains.append(flops)
    return chains, problems


def clock_of(netlist, flop):
    (root, pin), inverted = netlist.source(netlist.pin(flop, "CLK"), True)
    if pin is not None or inverted:
        return f"{'inverted ' if inverted else ''}{root}{'/' + pin if pin else ''}"
    return root


def check(netlist, chains, problems):
    lines = []
    clocks = {}
    on_chain = set()
    for chain, flops in enumerate(chains):
        on_chain.update(flops)
        for flop in flops:
            clocks[flop] = clock_of(netlist, flop)
        domains = sorted({clocks[f] for f in flops})
        if domains != [CHAIN_CLOCKS[chain]]:
            problems.append(f"chain {chain}: clocked by {', '.join(domains) or 'nothing'}, "
                            f"not by {CHAIN_CLOCKS[chain]} alone")
        if flops:
            lines.append(f"scan chain {chain}: {len(flops)} flops on {', '.join(domains)}, "
                         f"{flops[0]} to {flops[-1]}")

    # spare flip-flops: on no chain, and never in shift, since their SCE is tied low
    spares = {n for n, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell) and SPARE.match(n)}
    for name in sorted(spares & on_chain)[:10]:
        problems.append(f"spare {name} is on a chain")
    for name in sorted(spares):
        (root, pin), _ = netlist.source(netlist.pin(name, "SCE"), False)
        if pin is None or not TIE_LOW.match(netlist.cell(root)):
            problems.append(f"spare {name} has SCE from {root}, not from a tie-low cell")
    lines.append(f"spare flip-flops off the chains: {len(spares)}")

    # every other register is a scan flop on exactly one chain
    scan_flops = {n for n, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell) and not SPARE.match(n)}
    plain = sorted(n for n, (cell, _) in netlist.instances.items() if PLAIN_SEQUENTIAL.match(cell))
    for name in plain[:10]:
        problems.append(f"{name} ({netlist.cell(name)}) is a register without scan")
    missing = sorted(scan_flops - on_chain)
    for name in missing[:10]:
        problems.append(f"{name} is on no chain")
    lines.append(f"scan flops: {len(scan_flops)}, on chains: {len(on_chain)}, registers without scan: {len(plain)}")

    # synchronizer first stages, by name and by a D input from the other clock's register
    first_stages = sorted(n for n in scan_flops if FIRST_STAGE.search(n))
    if not first_stages:
        problems.append("no synchronizer first stage (.stage1) found by name")
    lines.append(f"synchronizer first stages: {len(first_stages)}")
    for chain, flops in enumerate(chains):
        if not flops:
            continue
        last = flops[-1]
        if last in first_stages:
            problems.append(f"chain {chain} ends on the synchronizer first stage {last}")
        (root, pin), _ = netlist.source(netlist.pin(last, "D"), False)
        if pin == "Q" and SCAN_FLOP.match(netlist.cell(root)) and clock_of(netlist, root) != clocks[last]:
            problems.append(f"chain {chain} ends on {last}, whose D comes from {root} on {clock_of(netlist, root)}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("lef", nargs="+")
    parser.add_argument("--lengths", required=True, help="chain lengths, one decimal line a chain")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    netlist = Netlist(read_netlist(args.netlist), output_pins(args.lef))
    chains, problems = trace(netlist)
    lines = [f"netlist: {args.netlist}"] + check(netlist, chains, problems)
    lines += [f"FAIL {p}" for p in problems]
    lines.append("SCAN CHAINS FAIL" if problems else "SCAN CHAINS PASS")
    open(args.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if problems:
        sys.exit(1)
    open(args.lengths, "w").write("".join(f"{len(flops)}\n" for flops in chains))


if __name__ == "__main__":
    main()
