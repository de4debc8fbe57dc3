"""Reads the counterexample of tests/formal/pair_schedule.sby (sby's trace.vcd): prints each step's reset, the
channel of the sample accepted, and the memory enables by channel, then every step at which a macro sees both channels' memory enables.
usage: python3 tests/formal/pair_trace.py TRACE_VCD"""
import re
import sys

TOP = "pair_schedule"
SIGNALS = ["rst_n", "u_in.s0_select", "u_in.accept", "u_in.aligned", "restart_now", "sram_memory_enable",
           "sram_write_enable", "sram_read_enable"]
MACRO = re.compile(r"u_sram\.g_macro<(\d+)>\.u_pair\.memory_enable$")
STEP_NS = 10  # sby writes step k at time 10 k


def read_vcd(path):
    """Returns {name: width}, and {name: {time: value}} for each signal under the harness."""
    scope, codes, widths, changes, time = [], {}, {}, {}, 0
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and scope and scope[0] == TOP:
                name = ".".join(scope[1:] + [words[4]])
                codes.setdefault(words[3], []).append(name)
                widths[name] = int(words[2])
            elif words[0].startswith("#"):
                time = int(words[0][1:])
            elif words[0][0] == "b" and len(words) == 2:
                for name in codes.get(words[1], []):
                    changes.setdefault(name, {})[time] = int(words[0][1:], 2)
            elif words[0][0] in "01" and len(words[0]) > 1:
                for name in codes.get(words[0][1:], []):
                    changes.setdefault(name, {})[time] = int(words[0][0])
    return widths, changes


def value(changes, name, step):
    times = [t for t in changes[name] if t <= step * STEP_NS]
    return changes[name][max(times)]


def channels(bits, count):
    return ",".join(str(c) for c in range(count) if bits >> c & 1) or "-"


def main():
    widths, changes = read_vcd(sys.argv[1])
    missing = [name for name in SIGNALS if name not in changes]
    if missing:
        sys.exit(f"pair_trace: {sys.argv[1]} lacks {' '.join(missing)}")
    count = widths["sram_memory_enable"]
    steps = max(t for name in SIGNALS for t in changes[name]) // STEP_NS + 1
    macros = sorted((int(MACRO.match(name).group(1)), name) for name in changes if MACRO.match(name))
    print("step  rst_n  accepted  aligned  restart  memory  write  read   (channels)")
    for step in range(steps):
        v = {name: value(changes, name, step) for name in SIGNALS}
        accepted = channels(v["u_in.s0_select"], count) if v["u_in.accept"] else "-"
        print(f"{step:4d}  {v['rst_n']:5d}  {accepted:>8}  {v['u_in.aligned']:7d}  {channels(v['restart_now'], count):>7}"
              f"  {channels(v['sram_memory_enable'], count):>6}  {channels(v['sram_write_enable'], count):>5}"
              f"  {channels(v['sram_read_enable'], count):>5}")
    collisions = 0
    for step in range(steps):
        for macro, name in macros:
            if value(changes, name, step) == 3:
                collisions += 1
                v = {name: value(changes, name, step) for name in SIGNALS}
                print(f"step {step}: macro {macro} sees both channels' memory enables; memory enables of channels "
                      f"{channels(v['sram_memory_enable'], count)}, write {channels(v['sram_write_enable'], count)}, "
                      f"read {channels(v['sram_read_enable'], count)}")
    if not collisions:
        sys.exit("pair_trace: no step with both channels' memory enables at one macro")


if __name__ == "__main__":
    main()
