"""Reads a counterexample of the survivor proofs (sby's trace.vcd) and prints the named signals at each step in hex,
then the first step at which the two named copies of a signal differ.
usage: python3 tests/formal/survivor_trace.py TRACE_VCD SIGNAL... [-- COPY_A COPY_B]
SIGNAL is a name under the top module, such as rst_free or u_harness.u_in.s5_strobe; COPY_A and COPY_B name the
signals whose difference is looked for."""
import sys

STEP_NS = 10  # sby writes step k at time 10 k


def read_vcd(path):
    """Returns {name: {time: value}} for every signal under the top module; x and z bits read as 0."""
    scope, codes, changes, time = [], {}, {}, 0
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and scope:
                name = ".".join(scope[1:] + [words[4]])
                codes.setdefault(words[3], []).append(name)
            elif words[0].startswith("#"):
                time = int(words[0][1:])
            elif words[0][0] == "b" and len(words) == 2:
                for name in codes.get(words[1], []):
                    changes.setdefault(name, {})[time] = int(words[0][1:].replace("x", "0").replace("z", "0"), 2)
            elif words[0][0] in "01xz" and len(words[0]) > 1:
                for name in codes.get(words[0][1:], []):
                    changes.setdefault(name, {})[time] = int(words[0][0] == "1")
    return changes


def value(changes, name, step):
    times = [t for t in changes[name] if t <= step * STEP_NS]
    return changes[name][max(times)] if times else 0


def main():
    args = sys.argv[2:]
    pair = []
    if "--" in args:
        pair = args[args.index("--") + 1:]
        args = args[:args.index("--")]
    changes = read_vcd(sys.argv[1])
    missing = [name for name in args + pair if name not in changes]
    if missing or len(pair) not in (0, 2):
        sys.exit("survivor_trace: %s lacks %s" % (sys.argv[1], " ".join(missing) or "a pair"))
    steps = max(t for name in args + pair for t in changes[name]) // STEP_NS + 1
    print("step  " + "  ".join(args))
    for step in range(steps):
        print("%4d  " % step + "  ".join("%*x" % (len(name), value(changes, name, step)) for name in args))
    if pair:
        differ = [step for step in range(steps)
                  if value(changes, pair[0], step) != value(changes, pair[1], step)]
        if not differ:
            sys.exit("survivor_trace: %s and %s never differ" % tuple(pair))
        print("first difference of %s and %s at step %d: %x and %x" % (
            pair[0], pair[1], differ[0], value(changes, pair[0], differ[0]), value(changes, pair[1], differ[0])))


if __name__ == "__main__":
    main()
