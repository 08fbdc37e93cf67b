"""Bit-exact reference model of the Quartzite-PUC correction arithmetic.

The functions follow the specification's arithmetic section step by step,
on Python integers, so that each intermediate value can be compared with
the RTL's pipeline registers.
"""

from puc_tables import COEFF_FRAC, EXP2, LOG2

LOG2E_Q20 = 1512775
LN2_Q20 = 726817
RATE_MAX = 0xFFFF
RECIP_MAX = (1 << 24) - 1


def rne_shift(value, shift):
    """Shift right by `shift` bits, rounding to nearest, ties to even."""
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def leading_one(n):
    return n.bit_length() - 1


def reciprocal(n):
    """The host's 24-bit reciprocal of N, with k the position of N's leading one."""
    k = leading_one(n)
    return min(RECIP_MAX, _round_div(1 << (24 + k), n)), k


def _round_div(numerator, denominator):
    quotient, remainder = divmod(numerator, denominator)
    if 2 * remainder > denominator or (2 * remainder == denominator and quotient & 1):
        quotient += 1
    return quotient


def horner(rows, segment, t):
    c0, c1, c2 = rows[segment]
    s1 = c1 + rne_shift(c2 * t, 16)
    return c0 + rne_shift(s1 * t, 16)


def exp2_mantissa(f):
    """2^f for f in units of 2^-20, as a 1.23 mantissa."""
    acc = horner(EXP2, f >> 16, f & 0xFFFF)
    mantissa = rne_shift(acc, COEFF_FRAC - 23)
    return min(max(mantissa, 1 << 23), (1 << 24) - 1)


def log2_fraction(mantissa_fraction):
    """log2(1 + m) for a 23-bit fraction m, in units of 2^-25."""
    segment = mantissa_fraction >> 19
    t = (mantissa_fraction >> 3) & 0xFFFF
    acc = horner(LOG2, segment, t)
    value = rne_shift(acc, COEFF_FRAC - 25)
    return min(max(value, 0), (1 << 25) - 1)


def scaled_bin(h, recip, k):
    """h * recip * 2^-(24+k) as a 1.23 mantissa and exponent, or None for h = 0."""
    if h == 0:
        return None
    product = h * recip
    lead = leading_one(product)
    if lead >= 23:
        mantissa = rne_shift(product, lead - 23)
        if mantissa == 1 << 24:
            mantissa = 1 << 23
            lead += 1
    else:
        mantissa = product << (23 - lead)
    return mantissa, lead - 24 - k


def rate(h, recip, k, s):
    """Corrected rate r (2.14) of a bin h with window sum S (8.14)."""
    scaled = scaled_bin(h, recip, k)
    if scaled is None:
        return 0
    mantissa_hr, exponent_hr = scaled

    t20 = rne_shift(s * LOG2E_Q20, 14)
    integer = t20 >> 20
    mantissa_e = exp2_mantissa(t20 & 0xFFFFF)

    exponent = exponent_hr + integer
    if exponent >= 0:
        return RATE_MAX
    product = mantissa_hr * mantissa_e
    shift = min(22 - exponent, 49)
    x = rne_shift(product, shift)
    if x >= 1 << 24:
        return RATE_MAX
    if x == 0:
        return 0

    u = (1 << 24) - x
    top = leading_one(u)
    kz = 24 - top
    if kz >= 7:
        return RATE_MAX
    m = u << (23 - top)
    log_m = log2_fraction(m - (1 << 23))
    z = (kz << 25) - log_m
    return min(rne_shift(z * LN2_Q20, 31), RATE_MAX)


def correct_pixel(bins, recip, k, d):
    """Corrected rates of one pixel's histogram, with window length d."""
    rates = []
    s = 0
    for b, h in enumerate(bins):
        r = rate(h, recip, k, s)
        leaving = rates[b - d] if b >= d else 0
        rates.append(r)
        s = s + r - leaving
    return rates


def config_rejected(n, d):
    """True for a configuration that the block forwards without applying it."""
    return n == 0 or not 1 <= d <= 64


def forward_config(beat):
    """The 130-bit configuration beat as it leaves the block.

    Bit 127 carries the rejection flag from release 1.2, whatever the host sent
    in it. Every other bit is forwarded unchanged.
    """
    n = beat & 0xFFFF
    d = (beat >> 40) & 0x7F
    flag = 1 << 127
    return (beat & ~flag) | (flag if config_rejected(n, d) else 0)
