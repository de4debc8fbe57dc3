"""APB register map of u_apb and the configuration it carries."""

CTRL = 0x000
ID = 0x004
MODE = 0x008
CGAIN = 0x010
SWEEP_START = 0x014
SWEEP_STEP = 0x018
SWEEP_SIZE = 0x01C
CORNER = 0x020
LOCK = 0x024
VLOCK = 0x028
TSTEP = 0x040
TGAIN = 0x060
VSTART = 0x0A0
STATUS = 0x080
ERRCOUNT = 0x084
ACQ = 0x088
PEAK = 0x0C0
MBIST_CTRL = 0x300
MBIST_STATUS = 0x304
MBIST_RESULT = 0x340

ID_VALUE = 0x43540100


def config_masks(num_ch):
    """Writable bits of every configuration register, by address."""
    channel_bits = (1 << num_ch) - 1
    masks = {
        MODE: channel_bits | (channel_bits << 8),
        CGAIN: 0x0F0F,
        SWEEP_START: 0xFFFF,
        SWEEP_STEP: 0xFFFF,
        SWEEP_SIZE: 0x03FF0FFF,
        CORNER: 0xFFFF,
        LOCK: 0x1F1F0FFF,
        VLOCK: 0x7FF,
    }
    for c in range(num_ch):
        masks[TSTEP + 4 * c] = 0xFFFFF
        masks[TGAIN + 4 * c] = 0x0F0F
        masks[VSTART + 4 * c] = 0xFFFF
    return masks


def config_resets(num_ch):
    """Reset value of every configuration register, by address."""
    values = {address: 0 for address in config_masks(num_ch)}
    values[VLOCK] = 0x7FF
    for c in range(num_ch):
        values[TSTEP + 4 * c] = 0x10000
    return values


def status_addresses(num_ch):
    """Read-only status registers, by address."""
    return [STATUS, ERRCOUNT, ACQ] + [PEAK + 4 * c for c in range(num_ch)]


def mbist_status_addresses(num_macros):
    """The memory test's read-only registers, by address: MBIST_STATUS and MBIST_RESULT[m] of each macro."""
    return [MBIST_STATUS] + [MBIST_RESULT + 4 * m for m in range(num_macros)]


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


class Config:
    """Active configuration decoded from a copy of the configuration registers."""

    def __init__(self, registers, num_ch):
        mode = registers[MODE]
        self.mode = [(mode >> c) & 1 for c in range(num_ch)]
        self.restart = [(mode >> (8 + c)) & 1 for c in range(num_ch)]
        self.kpt = [registers[TGAIN + 4 * c] & 0xF for c in range(num_ch)]
        self.kit = [(registers[TGAIN + 4 * c] >> 8) & 0xF for c in range(num_ch)]
        self.kpc = registers[CGAIN] & 0xF
        self.kic = (registers[CGAIN] >> 8) & 0xF
        self.f_start = signed16(registers[SWEEP_START])
        self.f_step = signed16(registers[SWEEP_STEP])
        size = registers[SWEEP_SIZE]
        self.km1 = size & 0xFF
        self.pm1 = (size >> 8) & 0xF
        self.dm1 = (size >> 16) & 0x3FF
        self.threshold = registers[CORNER] & 0xFFFF
        lock = registers[LOCK]
        self.lock_err = lock & 0xFFF
        self.lock_on = (lock >> 16) & 0x1F
        self.lock_off = (lock >> 24) & 0x1F
        self.pilot_level = registers[VLOCK] & 0x7FF
        self.steps = [registers[TSTEP + 4 * c] for c in range(num_ch)]
        self.f_vsb = [signed16(registers[VSTART + 4 * c]) for c in range(num_ch)]
