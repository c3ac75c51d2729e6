from fractions import Fraction
import math

BIAS = 63
FRACTION_BITS = 16
SIGN_BIT = 1 << 23
MAXIMUM = 0x7FFFFF
ZERO = 0
FLOOR_SHIFT = 13


def fields(a):
    return (a >> 23) & 1, (a >> 16) & 0x7F, a & 0xFFFF


def is_zero(a):
    return (a >> 16) & 0x7F == 0


def round_pack(sign, significand, scale):
    if significand == 0:
        return ZERO

    # round to 17 bits, exponent unbounded
    length = significand.bit_length()
    if length > 17:
        drop = length - 17
        kept = significand >> drop
        rest = significand & ((1 << drop) - 1)
        half = 1 << (drop - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
            if kept == 1 << 17:
                kept >>= 1
                drop += 1
        exponent = scale + drop + 16
    else:
        kept = significand << (17 - length)
        exponent = scale + length - 1

    # saturate or flush
    biased = exponent + BIAS
    if biased > 127:
        return (sign << 23) | MAXIMUM
    if biased < 1:
        return ZERO
    return (sign << 23) | (biased << 16) | (kept & 0xFFFF)


def encode(value):
    value = Fraction(value)
    if value == 0:
        return ZERO
    sign = 1 if value < 0 else 0
    value = abs(value)
    numerator, denominator = value.numerator, value.denominator

    # scale to an integer with more than 17 bits and keep a sticky bit
    shift = max(0, 40 + denominator.bit_length() - numerator.bit_length())
    quotient, remainder = divmod(numerator << shift, denominator)
    significand = (quotient << 1) | (1 if remainder else 0)
    return round_pack(sign, significand, -shift - 1)


def decode(a):
    sign, exponent, fraction = fields(a)
    if exponent == 0:
        return 0.0
    value = math.ldexp((1 << 16) | fraction, exponent - BIAS - 16)
    return -value if sign else value


def to_fraction(a):
    sign, exponent, fraction = fields(a)
    if exponent == 0:
        return Fraction(0)
    value = Fraction((1 << 16) | fraction) * Fraction(2) ** (exponent - BIAS - 16)
    return -value if sign else value


def mul(a, b):
    sign_a, exponent_a, fraction_a = fields(a)
    sign_b, exponent_b, fraction_b = fields(b)
    if exponent_a == 0 or exponent_b == 0:
        return ZERO
    product = ((1 << 16) | fraction_a) * ((1 << 16) | fraction_b)
    scale = exponent_a + exponent_b - 2 * BIAS - 32
    return round_pack(sign_a ^ sign_b, product, scale)


def add(a, b):
    sign_a, exponent_a, fraction_a = fields(a)
    sign_b, exponent_b, fraction_b = fields(b)
    if exponent_a == 0 and exponent_b == 0:
        return ZERO
    if exponent_a == 0:
        return b
    if exponent_b == 0:
        return a

    # exact sum on a common scale
    low = min(exponent_a, exponent_b)
    term_a = ((1 << 16) | fraction_a) << (exponent_a - low)
    term_b = ((1 << 16) | fraction_b) << (exponent_b - low)
    total = (-term_a if sign_a else term_a) + (-term_b if sign_b else term_b)
    if total == 0:
        return ZERO
    sign = 1 if total < 0 else 0
    return round_pack(sign, abs(total), low - BIAS - 16)


def sub(a, b):
    return add(a, b ^ SIGN_BIT)


def from_int(value, shift):
    value &= 0xFFFF
    if value & 0x8000:
        value -= 1 << 16
    if value == 0:
        return ZERO
    return round_pack(1 if value < 0 else 0, abs(value), -shift)


def order_key(a):
    sign, exponent, fraction = fields(a)
    if exponent == 0:
        return 0
    magnitude = (exponent << 16) | fraction
    return -magnitude if sign else magnitude


def less_than(a, b):
    return order_key(a) < order_key(b)


def _seed(index):
    odd = index >> 7
    step = index & 0x7F
    n = (257 + 2 * step) * (2 if odd else 1)

    # round_half_up(2^15 / sqrt(n)) is the largest y with (2y - 1)^2 * n <= 2^32
    return (math.isqrt((1 << 32) // n) + 1) // 2


TABLE = [_seed(index) for index in range(256)]


def rsqrt_floor(p, ref):
    # pivot floor
    ref_sign, ref_exponent, ref_fraction = fields(ref)
    if ref_exponent == 0 or ref_sign or ref_exponent <= FLOOR_SHIFT:
        floor = ZERO
    else:
        floor = ((ref_exponent - FLOOR_SHIFT) << 16) | ref_fraction
    if less_than(p, floor):
        v, flag = floor, 1
    else:
        v, flag = p, 0

    sign, exponent, fraction = fields(v)
    if exponent == 0 or sign:
        return MAXIMUM, flag

    # seed lookup
    mantissa = (1 << 16) | fraction
    unbiased = exponent - BIAS
    if unbiased & 1:
        x = mantissa << 1
        even_exponent = unbiased - 1
        odd = 1
    else:
        x = mantissa
        even_exponent = unbiased
        odd = 0
    y0 = TABLE[(odd << 7) | (fraction >> 9)]

    # one newton step
    square = y0 * y0
    t = (x * square) >> 20
    u = 3 * (1 << 18) - t
    product = y0 * u

    # normalise to 17 bits
    leading = product.bit_length() - 1
    if leading > 16:
        drop = leading - 16
        kept = product >> drop
        rest = product & ((1 << drop) - 1)
        half = 1 << (drop - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
            if kept == 1 << 17:
                kept >>= 1
                leading += 1
    else:
        kept = product << (16 - leading)

    result_exponent = leading - 30 - even_exponent // 2 + BIAS
    return (result_exponent << 16) | (kept & 0xFFFF), flag
