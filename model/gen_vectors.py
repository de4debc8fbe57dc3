"""Write the bench vectors of every run into tests/cases/<run>/ from the reference model."""

import argparse
import pathlib
import sys

import bench_runs
import runs as R


def hex_lines(words):
    return "".join(f"{w & 0xFFFFFFFF:08x}\n" for w in words)


def expect_words(outputs):
    words = []
    for edge, word in outputs:
        words += [edge, word]
    return words + [0xFFFFFFFF]


def apb_words(transfers):
    """Four words per transfer; a write with a moved access-phase address is kind 3 and carries it as word 4,
    and a write with no setup phase is kind 4."""
    words = []
    for t in sorted(transfers, key=lambda t: t.edge):
        data = t.data if t.kind == 1 else t.prdata & t.mask
        if t.access_address is not None:
            words += [(3 << 28) | (t.pslverr << 27) | t.edge, t.address, data, t.access_address]
            continue
        if not t.setup:
            words += [(4 << 28) | (t.pslverr << 27) | t.edge, t.address, data, 0]
            continue
        words += [(t.kind << 28) | (t.pslverr << 27) | t.edge, t.address, data, t.mask if t.kind == 2 else 0]
    return words + [0]


def meta_words(run):
    carrier_channel, carrier_edge = run.carrier_latency
    timing_channel, timing_edge = run.timing_latency
    return [len(run.stim), len(run.outputs), run.flags, carrier_channel, carrier_edge, timing_channel, timing_edge,
            run.window[0], run.window[1], 0, 0, 0]


def write_run(run, root):
    folder = root / run.name
    folder.mkdir(parents=True, exist_ok=True)
    run.simulate(keep_trace=False)
    files = {
        "stim.hex": run.stim,
        "expect.hex": expect_words(run.outputs),
        "apb.hex": apb_words(run.transfers),
        "meta.hex": meta_words(run),
    }
    if run.flags & 2:
        carrier = run.simulate(suppress={"carrier": run.carrier_latency}, keep_trace=False)
        timing = run.simulate(suppress={"timing": run.timing_latency}, keep_trace=False)
        files["expect_nc.hex"] = expect_words(carrier.outputs)
        files["expect_nt.hex"] = expect_words(timing.outputs)
    for name, words in files.items():
        (folder / name).write_text(hex_lines(words))
    return folder


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases", help="folder that receives one folder per run")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    args = parser.parse_args()
    names = args.runs or list(bench_runs.BUILDERS)
    for name in names:
        if name not in bench_runs.BUILDERS:
            sys.exit(f"unknown run {name}")
        run = bench_runs.BUILDERS[name]()
        folder = write_run(run, pathlib.Path(args.out))
        print(f"{name}: {len(run.stim)} cycles, {len(run.outputs)} interpolants, {len(run.transfers)} APB transfers "
              f"-> {folder}")


if __name__ == "__main__":
    main()
