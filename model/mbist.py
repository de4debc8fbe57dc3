"""The memory test of the plan (section Memory test): March passes over each macro, faults, and first failures."""

# clk_dsp edges from edge A of the start (Timing of the test)
FIRST_OPERATION = 9
OPERATIONS = 7168
END = 7178
# a read's compare is registered two edges after the macro's read edge
COMPARE_DELAY = 2
WORDS = 256

ORGANIZATIONS = {
    # name: (macros, WIDTH); the macro word of macro m is channel m's word, or {channel 2m+1, channel 2m}
    "six": (6, 32),
    "pair": (3, 64),
}


def even_mask(width):
    """K: every even bit set."""
    return int("01" * (width // 2), 2)


def checkerboard(address, width):
    """Bit i of the checkerboard word of address a is i[0] ^ a[0]."""
    k = even_mask(width)
    return k if address & 1 else k ^ ((1 << width) - 1)


def march_ops(width):
    """The test's operations in order: (kind, address, data, mask) for a write, (kind, address, expected) for a
    read. Operation i is at the macros at edge A + FIRST_OPERATION + i."""
    ones = (1 << width) - 1
    k = even_mask(width)
    up = range(WORDS)
    down = range(WORDS - 1, -1, -1)
    ops = []
    for background in (lambda a: checkerboard(a, width), lambda a: 0):
        ops += [("w", a, background(a), ones) for a in up]
        for order, first, second in ((up, 0, ones), (up, ones, 0), (down, 0, ones), (down, ones, 0)):
            for a in order:
                ops.append(("r", a, background(a) ^ first))
                ops.append(("w", a, background(a) ^ second, ones))
        ops += [("r", a, background(a)) for a in up]
    for a in up:
        ops += [("w", a, ones, k), ("r", a, k), ("w", a, ones, ones ^ k), ("r", a, ones),
                ("w", a, 0, k), ("r", a, ones ^ k), ("w", a, 0, ones ^ k), ("r", a, 0)]
    if len(ops) != OPERATIONS:
        raise AssertionError(f"the March passes have {len(ops)} operations, not {OPERATIONS}")
    return ops


class Fault:
    """One fault of a macro at its pins: kind, macro, address, bit; other is the aliased address (alias) or the
    aggressor bit (coupling).

    stuck0, stuck1: bit of word address reads as 0 or 1.
    alias: every access to address goes to word other.
    coupling: a write of address takes bit bit's data from bit other's.
    mask: a write of address writes bit bit whatever its mask bit.
    """

    KINDS = ("stuck0", "stuck1", "alias", "coupling", "mask")

    def __init__(self, kind, macro, address, bit=0, other=None):
        if kind not in self.KINDS:
            raise ValueError(f"unknown fault {kind}")
        self.kind = kind
        self.macro = macro
        self.address = address
        self.bit = bit
        self.other = other


class Macro:
    """A macro's words as its pins see them, with the faults planted on it."""

    def __init__(self, width, words, faults=()):
        self.width = width
        self.words = list(words)
        self.faults = list(faults)

    def _decode(self, address):
        for f in self.faults:
            if f.kind == "alias" and address == f.address:
                return f.other
        return address

    def _stuck(self, address, word):
        for f in self.faults:
            if f.address == address and f.kind == "stuck0":
                word &= ~(1 << f.bit)
            elif f.address == address and f.kind == "stuck1":
                word |= 1 << f.bit
        return word

    def write(self, address, data, mask):
        for f in self.faults:
            if f.address != address:
                continue
            if f.kind == "coupling":
                data = (data & ~(1 << f.bit)) | ((data >> f.other & 1) << f.bit)
            elif f.kind == "mask":
                mask |= 1 << f.bit
        word = self._decode(address)
        self.words[word] = self._stuck(word, (self.words[word] & ~mask) | (data & mask))

    def read(self, address):
        word = self._decode(address)
        return self._stuck(word, self.words[word])


def result_word(address, diff):
    """MBIST_RESULT[m] of a first failure: [7:0] address, [13:8] lowest failing bit, [14] more than one bit,
    [15] FAIL."""
    low = (diff & -diff).bit_length() - 1
    return address | (low << 8) | (int(bin(diff).count("1") > 1) << 14) | (1 << 15)


def run_test(words, width, faults=(), operations=OPERATIONS):
    """The first operations of the test over one macro's words. Returns the words after them, the last read word,
    and the first failure as (operation index, MBIST_RESULT word), or None."""
    macro = Macro(width, words, faults)
    first = None
    last_read = None
    for i, op in enumerate(march_ops(width)[:operations]):
        if op[0] == "w":
            macro.write(op[1], op[2], op[3])
            continue
        word = macro.read(op[1])
        last_read = word
        if first is None and word != op[2]:
            first = (i, result_word(op[1], word ^ op[2]))
    return macro.words, last_read, first
