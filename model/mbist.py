"""The memory test of the plan (section Memory test): March passes over each macro, faults, and first failures."""

# clk_dsp edges from edge A of the start (Timing of the test)
FIRST_OPERATION = 10
OPERATIONS = 7168
END = 7179
# a read's compare is registered two edges after the macro's read edge
COMPARE_DELAY = 2
WORDS = 256

ORGANIZATIONS = {
    # name: (macros at NUM_CH 6, WIDTH)
    "six": (6, 32),
    "pair": (3, 64),
}


def num_macros(memory, num_ch):
    """NUM_MACROS: NUM_CH in ctr, (NUM_CH + 1) / 2 in ctr_pair."""
    return num_ch if ORGANIZATIONS[memory][1] == 32 else (num_ch + 1) // 2


def macro_channels(memory, num_ch, m):
    """The channels whose words make macro m's word: (channel of bits 31:0, channel of bits 63:32 or None). In
    ctr_pair the derivative's channel map gives (2m, 2m + 1) at NUM_CH 5 and 6 and (m, m + 2) at 4; at 5 the high
    half of macro 2 has no channel."""
    if ORGANIZATIONS[memory][1] == 32:
        return m, None
    low, high = (m, m + 2) if num_ch == 4 else (2 * m, 2 * m + 1)
    return low, high if high < num_ch else None


def status_constant(memory, num_ch):
    """The constant fields of MBIST_STATUS: [19:16] NUM_MACROS, [20] 1 for 64-bit words."""
    return num_macros(memory, num_ch) << 16 | int(ORGANIZATIONS[memory][1] == 64) << 20


def even_mask(width):
    """K: every even bit set."""
    return int("01" * (width // 2), 2)


def checkerboard(address, width):
    """Bit i of the checkerboard word of address a is i[0] ^ a[0]."""
    k = even_mask(width)
    return k if address & 1 else k ^ ((1 << width) - 1)


def pair_word(width, even, odd):
    """The word with every even bit at even and every odd bit at odd: the data (even, odd) of pass 3."""
    k = even_mask(width)
    return (k if even else 0) | ((k ^ ((1 << width) - 1)) if odd else 0)


def march_ops(width):
    """The test's operations in order: (kind, address, data, mask) for a write, (kind, address, expected) for a
    read. Operation i is at the macros at edge A + FIRST_OPERATION + i. Pass 3: up(w (1, 1) under K, r K,
    w (0, 1) under ~K, r 1, w (0, 0) under K, r ~K, w (1, 0) under ~K, r 0); each masked write offers the masked
    bits the value opposite to the one they hold."""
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
        ops += [("w", a, pair_word(width, 1, 1), k), ("r", a, k),
                ("w", a, pair_word(width, 0, 1), ones ^ k), ("r", a, ones),
                ("w", a, pair_word(width, 0, 0), k), ("r", a, ones ^ k),
                ("w", a, pair_word(width, 1, 0), ones ^ k), ("r", a, 0)]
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


def run_test(words, width, faults=(), operations=OPERATIONS, skipped=frozenset(), dout=None, compared=None):
    """The first operations of the test over one macro's words.

    skipped: indices of the operations that the macro does not perform (test_mode 1 holds A_BIST_EN at 0); a read
    among them compares the word that the macro last put out, dout before the first read. compared: the mask of
    the bits that the check compares (all by default).
    Returns the words after them, A_DOUT after them, and the first failure as (operation index, MBIST_RESULT word),
    or None."""
    macro = Macro(width, words, faults)
    compared = (1 << width) - 1 if compared is None else compared
    first = None
    for i, op in enumerate(march_ops(width)[:operations]):
        if i in skipped:
            if op[0] == "w":
                continue
            if dout is None:
                raise ValueError(f"operation {i}, a read, is skipped before the macro put out any word")
            word = dout
        elif op[0] == "w":
            macro.write(op[1], op[2], op[3])
            continue
        else:
            word = macro.read(op[1])
            dout = word
        diff = (word ^ op[2]) & compared
        if first is None and diff:
            first = (i, result_word(op[1], diff))
    return macro.words, dout, first
