"""Write the bench vectors of every run and every part into tests/cases/<name>/ from the reference model."""

import argparse
import pathlib
import sys

import bench_runs
import mbist_parts
import parts

parts.BUILDERS.update(mbist_parts.BUILDERS)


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


def meta_words(run, outputs=None):
    carrier_channel, carrier_edge = run.carrier_latency
    timing_channel, timing_edge = run.timing_latency
    count = len(run.outputs if outputs is None else outputs)
    return [len(run.stim), count, run.flags, carrier_channel, carrier_edge, timing_channel, timing_edge,
            run.window[0], run.window[1], 0, 0, 0]


def run_files(run):
    """The files of a host run, by name, as word lists."""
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
    return files


def bus_words(trace, samples):
    """Four words per pclk edge of the part's bus trace: inputs and expected outputs, then ffffffff."""
    words = []
    for m in sorted(trace):
        psel, penable, pwrite, paddr, pwdata = trace[m]
        pready, pslverr, prdata, mask = samples[m]
        words += [paddr | psel << 12 | penable << 13 | pwrite << 14 | pready << 16 | pslverr << 17, pwdata,
                  prdata & mask, mask]
    return words + [0xFFFFFFFF]


def part_files(part, host_files):
    """The files of a part, from one model run of its host and the part. The host's share of that run must give
    the host's own files word for word."""
    host = part.host_run
    if host.flags & 2:
        raise ValueError(f"host {host.name} has loop-latency references, which a part cannot carry")
    model = part.simulate()
    share = {
        "stim.hex": (host.stim + part.stim)[:part.first],
        "expect.hex": expect_words(part.host_outputs(model)),
        "apb.hex": apb_words(part.transfers),
        "meta.hex": meta_words(host, part.host_outputs(model)),
    }
    for name, words in share.items():
        if [w & 0xFFFFFFFF for w in words] != [w & 0xFFFFFFFF for w in host_files[name]]:
            raise ValueError(f"part {part.name}: the host's share of the run does not give {host.name}/{name}")
    if set(host_files) != set(share):
        raise ValueError(f"part {part.name}: host {host.name} has files that a part cannot carry")
    if part.first != host_files["meta.hex"][0]:
        raise ValueError(f"part {part.name} does not start at its host's cycle count")
    first, count = part.window()
    if first <= max(t.edge for t in part.transfers):
        raise ValueError(f"part {part.name}: the bus trace starts before the host's last transfer")
    if not part.stim or any(word >> 31 for word in part.stim):
        raise ValueError(f"part {part.name}: no stimulus, or a word with bit 31 set")
    outputs = part.part_outputs(model)
    return {
        "meta.hex": [part.first, len(part.stim), len(outputs), first, count] + [0] * 7,
        "stim.hex": part.stim,
        "expect.hex": expect_words(outputs),
        "bus.hex": bus_words(part.bus_trace(), model.bus_samples),
    }


def write_files(folder, files):
    folder.mkdir(parents=True, exist_ok=True)
    for name, words in files.items():
        (folder / name).write_text(hex_lines(words))
    return folder


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases", help="folder that receives one folder per run")
    parser.add_argument("runs", nargs="*", help="runs and parts to write (default: all)")
    args = parser.parse_args()
    names = args.runs or list(bench_runs.BUILDERS) + list(parts.BUILDERS)
    root = pathlib.Path(args.out)
    host_files = {}
    host_runs = {}
    for name in names:
        if name in bench_runs.BUILDERS:
            run = bench_runs.BUILDERS[name]()
            host_files[name] = run_files(run)
            host_runs[name] = run
            folder = write_files(root / name, host_files[name])
            print(f"{name}: {len(run.stim)} cycles, {len(run.outputs)} interpolants, {len(run.transfers)} APB "
                  f"transfers -> {folder}")
        elif name in parts.BUILDERS:
            part = parts.BUILDERS[name]()
            if part.host not in host_files:
                host_files[part.host] = run_files(part.host_run)
                host_runs[part.host] = part.host_run
            # the host alone, simulated, gives the last edge of the host's share
            part.host_run = host_runs[part.host]
            try:
                files = part_files(part, host_files[part.host])
            except ValueError as error:
                sys.exit(str(error))
            folder = write_files(root / name, files)
            meta = files["meta.hex"]
            print(f"{name}: host {part.host}, cycles {meta[0]} to {meta[0] + meta[1] - 1}, {meta[2]} interpolants, "
                  f"pclk edges {meta[3]} to {meta[3] + meta[4] - 1} -> {folder}")
        else:
            sys.exit(f"unknown run or part {name}")


if __name__ == "__main__":
    main()
