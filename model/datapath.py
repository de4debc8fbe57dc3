"""Arithmetic of each unit of the block, one function per step, integers only."""

from arith import rsh, sat, sgn, wrap
from gen_sincos import table

SINE = table()
PILOT_SHIFT = 9


def timing_nco(tacc, onflag, control, step):
    """Timing NCO step: returns strobe, mu, ontime, next tacc, next onflag."""
    decrement = min(65536 + control, step)
    diff = tacc - decrement
    strobe = diff < 65536
    mu = max(diff, 0) if strobe else 0
    tacc_next = wrap(diff + step, 21) if strobe else wrap(diff, 21)
    ontime = strobe and not onflag
    onflag_next = onflag ^ strobe
    return strobe, mu, ontime, tacc_next, onflag_next


def farrow_coefficients(x0, x1, x2, x3):
    """Stage 1 coefficients a2 (S14) and a1 (S15) of one rail."""
    a2 = x0 - x1 - x2 + x3
    a1 = -x0 + 3 * x1 - x2 - x3
    return a2, a1


def horner_first(a2, a1, mu):
    """Stage 2: p = rsh(a2 mu, 14) + 4 a1 (S18)."""
    return rsh(a2 * mu, 14) + 4 * a1


def horner_second(p, x2, mu):
    """Stage 3: interpolant y = sat12(rsh(p mu + x2 2^19, 19))."""
    return sat(rsh(p * mu + x2 * (1 << 19), 19), 12)


def farrow(x0, x1, x2, x3, mu):
    """Interpolant of one rail between x2 and x1 at mu (U0.16)."""
    a2, a1 = farrow_coefficients(x0, x1, x2, x3)
    return horner_second(horner_first(a2, a1, mu), x2, mu)


def carrier_advance(cphase, frequency, mu):
    """Stage 2: dphase = rsh(mu F, 16) and the next cphase."""
    return rsh(mu * frequency, 16), wrap(cphase + frequency, 20)


def table_address(cphase, dphase):
    """Stage 3: theta = wrap20(cphase + dphase), address = wrap10(rsh(theta, 10))."""
    theta = wrap(cphase + dphase, 20)
    return wrap(rsh(theta, 10), 10)


def sincos(address):
    """Quarter-wave table lookup: returns (sin, cos), S12."""
    quadrant = address >> 8
    index = address & 0xFF
    if quadrant == 0:
        return SINE[index], SINE[256 - index]
    if quadrant == 1:
        return SINE[256 - index], -SINE[index]
    if quadrant == 2:
        return -SINE[index], -SINE[256 - index]
    return -SINE[256 - index], SINE[index]


def derotate(y_i, y_q, sin, cos):
    """Stages 4 and 5: z = y exp(-j theta), round, saturate to S12."""
    z_i = sat(rsh(y_i * cos + y_q * sin, 11), 12)
    z_q = sat(rsh(y_q * cos - y_i * sin, 11), 12)
    return z_i, z_q


def gardner_product(z_i, z_q, on_i, on_q, mid_i, mid_q, vsb):
    """Stage 6 Gardner product e on z (S26): both rails in QAM, twice the in-phase rail in VSB."""
    if vsb:
        return 2 * (z_i - on_i) * mid_i
    return (z_i - on_i) * mid_i + (z_q - on_q) * mid_q


def gardner_error(product):
    """Stage 7: et = sat16(rsh(e, 10))."""
    return sat(rsh(product, 10), 16)


def timing_filter(tint, error, kpt, kit):
    """Stage 7 timing PI: returns the next tint (S18) and tctl (S16)."""
    tint_next = sat(tint + rsh(error, kit), 18)
    tctl_next = sat(rsh(tint_next, 2) + rsh(error, kpt), 16)
    return tint_next, tctl_next


def corner_error(z_i, z_q, threshold):
    """Stage 6 QAM phase error on a corner point, rsh(z_i^2 + z_q^2, 8) >= T, or None for another symbol."""
    if rsh(z_i * z_i + z_q * z_q, 8) >= threshold:
        return sat(sgn(z_i) * z_q - sgn(z_q) * z_i, 12)
    return None


def fourth_power(z_i, z_q):
    """Stages 6 and 7: z^4 scaled to S16 per rail."""
    z2_i = sat(rsh(z_i * z_i - z_q * z_q, 8), 16)
    z2_q = sat(rsh(z_i * z_q, 7), 16)
    z4_i = sat(rsh(z2_i * z2_i - z2_q * z2_q, 18), 16)
    z4_q = sat(rsh(z2_i * z2_q, 17), 16)
    return z4_i, z4_q


def carrier_filter(cint, error, kpc, kic):
    """Stage 7 carrier PI: returns the next cint (S20) and cfreq (S16)."""
    cint_next = sat(cint + rsh(error * 256, kic), 20)
    cfreq_next = sat(rsh(cint_next, 4) + rsh(error * 16, kpc), 16)
    return cint_next, cfreq_next


def pilot_average(average, z_i):
    """Stage 7 VSB pilot level: average (S16, 2^-4 units) + rsh(16 z_i - average, 8); stays between both terms."""
    return average + rsh(16 * z_i - average, PILOT_SHIFT)


def lock_count(bit, count, good, lock_on, lock_off):
    """Stage 7 lock counter: returns the next lock bit and count (U5)."""
    if good:
        count = min(count + 1, 31)
    else:
        count = max(count - 1, 0)
    if count >= lock_on:
        bit = 1
    elif count <= lock_off:
        bit = 0
    return bit, count


def lock_detector(bit, count, error, lock_err, lock_on, lock_off):
    """Stage 7 QAM lock detector: counts a carrier error below LOCK_ERR in magnitude."""
    return lock_count(bit, count, abs(error) < lock_err, lock_on, lock_off)


def pilot_lock(bit, count, average, pilot_level, lock_on, lock_off):
    """Stage 7 VSB lock detector: counts a pilot average, as read, of at least 16 VLOCK, or 8 VLOCK while locked."""
    return lock_count(bit, count, average >= (8 if bit else 16) * pilot_level, lock_on, lock_off)
