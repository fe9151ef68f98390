"""Tabor-PBA number formats and operations"""

import bisect
from fractions import Fraction

from tables import EXP_TABLE, RECIP_TABLE, SIGMOID_TABLE

FP32_NAN = 0x7FC00000
BF16_NAN = 0x7FC0
FP32_ONE = 0x3F800000
SCALE = 0x3E5105EC
LOG2E = 94548

MIN_EXPONENT = -126
MAX_EXPONENT = 127


# FP8 E4M3

def fp8_is_nan(code):
    return code & 0x7F == 0x7F


def fp8_units(code):
    """Value of a finite FP8 code as an integer number of 2^-9."""
    exponent = (code >> 3) & 0xF
    fraction = code & 0x7
    if exponent == 0:
        magnitude = fraction
    else:
        magnitude = (8 + fraction) << (exponent - 1)
    return -magnitude if code & 0x80 else magnitude


FP8_UNITS = [0 if fp8_is_nan(code) else fp8_units(code) for code in range(256)]


def fp8_decode(code):
    if fp8_is_nan(code):
        return None
    return Fraction(FP8_UNITS[code], 512)


def fp8_encode(value):
    """Nearest finite E4M3 code, ties to an even code, saturating at 448."""
    value = Fraction(value)
    sign = 0x80 if value < 0 else 0
    units = abs(value) * 512

    # positive codes 0x00 to 0x7E are in increasing order
    code = bisect.bisect_right(FP8_UNITS, units, 0, 0x7F) - 1
    if code < 0x7E:
        middle = Fraction(FP8_UNITS[code] + FP8_UNITS[code + 1], 2)
        if units > middle or (units == middle and code % 2):
            code += 1
    return sign | code


# FP32 and BF16

def fp32_is_nan(bits):
    return (bits >> 23) & 0xFF == 0xFF


def fp32_split(bits):
    """Exact value of a finite FP32 pattern as (integer, power of two)."""
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0:
        mantissa, power = fraction, -149
    else:
        mantissa, power = fraction | 0x800000, exponent - 150
    return (-mantissa if bits >> 31 else mantissa), power


def fp32_decode(bits):
    if fp32_is_nan(bits):
        return None
    mantissa, power = fp32_split(bits)
    return Fraction(mantissa) * Fraction(2) ** power


def round_scaled(mantissa, power, bits=24):
    """FP32 pattern of mantissa x 2^power rounded once to the given significant bits."""
    if mantissa == 0:
        return 0
    sign = 1 if mantissa < 0 else 0
    magnitude = abs(mantissa)

    # round to nearest, ties to even
    shift = magnitude.bit_length() - bits
    if shift > 0:
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept >> bits:
            kept >>= 1
            shift += 1
        magnitude = kept
        power += shift

    # flush below 2^-126
    top = magnitude.bit_length() - 1
    exponent = top + power
    if exponent < MIN_EXPONENT:
        return 0
    assert exponent <= MAX_EXPONENT, "FP32 overflow"

    fraction = (magnitude << (23 - top)) & 0x7FFFFF
    return sign << 31 | (exponent + 127) << 23 | fraction


def round_fraction(value, bits=24):
    """FP32 pattern of an exact rational rounded once to the given significant bits."""
    value = Fraction(value)
    if value == 0:
        return 0
    magnitude = abs(value)

    # scale into [2^(bits-1), 2^bits)
    power = magnitude.numerator.bit_length() - magnitude.denominator.bit_length() - bits
    scaled = magnitude / Fraction(2) ** power
    while scaled >= 2**bits:
        scaled /= 2
        power += 1
    while scaled < 2 ** (bits - 1):
        scaled *= 2
        power -= 1

    # let round_scaled do the flush and the exponent field; round() on a Fraction ties to even
    mantissa = round(scaled)
    return round_scaled(-mantissa if value < 0 else mantissa, power, bits)


def fp32(value):
    return round_fraction(value, 24)


def bf16(bits):
    if fp32_is_nan(bits):
        return BF16_NAN
    mantissa, power = fp32_split(bits)
    return round_scaled(mantissa, power, 8) >> 16


def bf16_to_fp32(half):
    if half & 0x7F80 == 0x7F80:
        return FP32_NAN
    return half << 16


def fp8_to_fp32(code):
    if fp8_is_nan(code):
        return FP32_NAN
    return round_scaled(FP8_UNITS[code], -9)


def negate(bits):
    return bits ^ 0x80000000


# Arithmetic

def add(a, b):
    if fp32_is_nan(a) or fp32_is_nan(b):
        return FP32_NAN
    a_mantissa, a_power = fp32_split(a)
    b_mantissa, b_power = fp32_split(b)
    power = min(a_power, b_power)
    total = (a_mantissa << (a_power - power)) + (b_mantissa << (b_power - power))
    return round_scaled(total, power)


def mul(a, b, out_bits=24):
    if fp32_is_nan(a) or fp32_is_nan(b):
        return FP32_NAN
    a_mantissa, a_power = fp32_split(a)
    b_mantissa, b_power = fp32_split(b)
    return round_scaled(a_mantissa * b_mantissa, a_power + b_power, out_bits)


def order_key(bits):
    magnitude = bits & 0x7FFFFFFF
    return -magnitude if bits >> 31 else magnitude


def greater(a, b):
    assert not fp32_is_nan(a) and not fp32_is_nan(b)
    return order_key(a) > order_key(b)


def tree_sum(a_codes, b_codes):
    """Exact sum of FP8 products in units of 2^-18, and whether any operand is NaN."""
    nan = any(fp8_is_nan(code) for code in a_codes) or any(fp8_is_nan(code) for code in b_codes)
    total = sum(FP8_UNITS[a] * FP8_UNITS[b] for a, b in zip(a_codes, b_codes))
    return total, nan


def fixed_to_fp32(value, nan=False):
    if nan:
        return FP32_NAN
    return round_scaled(value, -18)


def product_tree(a_codes, b_codes):
    return fixed_to_fp32(*tree_sum(a_codes, b_codes))


# Exponential, reciprocal and sigmoid

def exp(x):
    """BF16 exponential of an FP32 value x <= 0."""
    if fp32_is_nan(x):
        return BF16_NAN
    mantissa, power = fp32_split(x)
    assert mantissa <= 0, "exp is defined for x <= 0"
    magnitude = abs(mantissa)
    if magnitude and magnitude.bit_length() - 1 + power >= 7:
        return 0

    # fixed-point argument and base-2 exponent
    if power + 16 >= 0:
        argument = magnitude << (power + 16)
    else:
        argument = magnitude >> -(power + 16)
    scaled = (argument * LOG2E) >> 16
    whole = scaled >> 16
    fraction = scaled & 0xFFFF
    if whole >= 126:
        return 0

    # interpolate the table
    index = fraction >> 10
    remainder = fraction & 0x3FF
    upper = EXP_TABLE[index]
    lower = EXP_TABLE[index + 1]
    value = upper - (((upper - lower) * remainder) >> 10)
    return round_scaled(value, -17 - whole, 8) >> 16


def recip(l):
    """FP32 reciprocal with 17 significant bits of an FP32 value l >= 1."""
    if fp32_is_nan(l):
        return FP32_NAN
    exponent = ((l >> 23) & 0xFF) - 127
    fraction = l & 0x7FFFFF
    assert l >> 31 == 0 and exponent >= 0, "recip is defined for l >= 1"

    index = fraction >> 17
    remainder = (fraction >> 7) & 0x3FF
    upper = RECIP_TABLE[index]
    lower = RECIP_TABLE[index + 1]
    value = upper - (((upper - lower) * remainder) >> 10)
    return round_scaled(value, -17 - exponent)


def sigmoid(code):
    return SIGMOID_TABLE[code]
