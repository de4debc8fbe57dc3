"""Prints the main figures of sign-off runs side by side as an RST table, from each run's report.json."""

import argparse
import json

# figure, label, unit, scale and format; a figure that a run lacks prints as --
FIGURES = [
    ("period_clk_dsp_ns", "clk_dsp period, func", "ns", 1, "{:.2f}"),
    ("synth_cells", "cells after synthesis", "", 1, "{:,.0f}"),
    ("placed_cells", "placed cells", "", 1, "{:,.0f}"),
    ("registers", "registers", "", 1, "{:,.0f}"),
    ("cell_area_um2", "standard-cell area", "um2", 1, "{:,.0f}"),
    ("setup_slack_func_slow_1p08V_125C_ns", "setup WNS, func, slow", "ns", 1, "{:+.3f}"),
    ("setup_slack_func_typ_1p20V_25C_ns", "setup WNS, func, typ", "ns", 1, "{:+.3f}"),
    ("setup_slack_func_fast_1p32V_m40C_ns", "setup WNS, func, fast", "ns", 1, "{:+.3f}"),
    ("setup_slack_shift_slow_1p08V_125C_ns", "setup WNS, shift, slow", "ns", 1, "{:+.3f}"),
    ("hold_slack_func_fast_1p32V_m40C_ns", "hold WNS, func, fast", "ns", 1, "{:+.3f}"),
    ("hold_slack_func_slow_1p08V_125C_ns", "hold WNS, func, slow", "ns", 1, "{:+.3f}"),
    ("hold_slack_shift_fast_1p32V_m40C_ns", "hold WNS, shift, fast", "ns", 1, "{:+.3f}"),
    ("max_delays_ns", "longest set_max_delay", "ns", 1, "{:.2f}"),
    ("clock_arrival_clk_dsp_func_slow_1p08V_125C_ns", "clk_dsp mean arrival, slow", "ns", 1, "{:.3f}"),
    ("clock_arrival_clk_dsp_func_fast_1p32V_m40C_ns", "clk_dsp mean arrival, fast", "ns", 1, "{:.3f}"),
    ("clock_skew_ns", "clock skew", "ns", 1, "{:.3f}"),
    ("power_mw", "power, workload, typical", "mW", 1, "{:.1f}"),
    ("ir_drop_pct", "static IR drop, worst rail", "%", 1, "{:.3f}"),
    ("drc_violations", "DRC violations", "", 1, "{:.0f}"),
    ("router_violations", "router violations", "", 1, "{:.0f}"),
    ("bench_out_latency_cycles", "output latency", "cycles", 1, "{:.0f}"),
    ("bench_loop_latency_cycles", "loop latency", "cycles", 1, "{:.0f}"),
    ("bench_samples_per_cycle", "samples per cycle", "", 1, "{:.1f}"),
]


def cell(figures, key, unit, scale, form):
    if key not in figures:
        return "--"
    text = form.format(figures[key] * scale)
    return f"{text} {unit}".strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="LABEL=path/to/report.json")
    args = parser.parse_args()
    runs = []
    for item in args.runs:
        label, path = item.split("=", 1)
        with open(path) as handle:
            report = json.load(handle)
        runs.append((label, report["figures"], report["verdict"]))
    rows = [["figure"] + [label for label, _, _ in runs]]
    rows.append(["verdict"] + [verdict for _, _, verdict in runs])
    for key, label, unit, scale, form in FIGURES:
        rows.append([label] + [cell(figures, key, unit, scale, form) for _, figures, _ in runs])
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows[1:]]
    lines.append(rule)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
