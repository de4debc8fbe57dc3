"""Fixed-point primitives of the block: round-half-up shift, saturation, wrap."""


def rsh(value, shift):
    """Round-half-up right shift: floor((v + 2^(k-1)) / 2^k), or v for k = 0."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    """Clamp to the two's-complement range of the given width."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def usat(value, bits):
    """Clamp to the unsigned range of the given width."""
    return min(max(value, 0), (1 << bits) - 1)


def wrap(value, bits):
    """Value modulo 2^bits."""
    return value & ((1 << bits) - 1)


def signed(value, bits):
    """Read a bits-wide pattern as two's complement."""
    value = wrap(value, bits)
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def sgn(value):
    """+1 for v >= 0, -1 otherwise."""
    return 1 if value >= 0 else -1
