#!/usr/bin/env python3
"""Writes the figures of a bench run on a layout netlist to a report; fails unless the run ends in BENCH PASS.

usage: bench_figures.py LOG REPORT NETLIST
"""

import re
import sys

FIGURES = ["out_latency_cycles", "loop_latency_cycles", "samples_per_cycle"]


def main():
    log, report, netlist = sys.argv[1:4]
    lines = [line.rstrip("\n") for line in open(log, errors="replace")]
    figures = {}
    for line in lines:
        match = re.fullmatch(r"FIGURE (\w+) (\S+)", line.strip())
        if match:
            figures[match.group(1)] = match.group(2)
    last = next((line.strip() for line in reversed(lines) if line.strip()), "(empty log)")
    verdict = [line.strip() for line in lines if line.startswith(("BENCH PASS", "BENCH FAIL"))]

    problems = []
    if last != "BENCH PASS":
        problems.append(f"the run does not end in BENCH PASS: {verdict[-1] if verdict else last}")
    for name in FIGURES:
        if name not in figures:
            problems.append(f"no FIGURE {name}")

    out = [f"netlist: {netlist}", f"log: {log}"]
    out += [f"{name} {figures.get(name, 'not printed')}" for name in FIGURES]
    out += [f"FAIL {problem}" for problem in problems]
    out.append("NETLIST LATENCY FAIL" if problems else "NETLIST LATENCY PASS")
    open(report, "w").write("\n".join(out) + "\n")
    print("\n".join(out))
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
