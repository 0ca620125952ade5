# ============================================================================
# fp32.py : bit-exact binary32 multiply and add
# ============================================================================

QUIET_NAN     = 0x7FC00000
POSITIVE_ZERO = 0x00000000
NEGATIVE_ZERO = 0x80000000
INFINITY      = 0x7F800000
SIGN_BIT      = 0x80000000

ZERO     = 0
NORMAL   = 1
INFINITE = 2
NAN      = 3


def decode(bits):
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF

    # zeros and subnormals both read as zero of their sign
    if exponent == 0:
        return sign, ZERO, 0, 0
    if exponent == 0xFF:
        if fraction:
            return sign, NAN, 0, 0
        return sign, INFINITE, 0, 0

    # value is significand * 2^scale
    return sign, NORMAL, (1 << 23) | fraction, exponent - 150


def round_and_pack(sign, significand, scale):
    length = significand.bit_length()

    # round to 24 bits, ties to even
    if length > 24:
        shift = length - 24
        kept = significand >> shift
        remainder = significand & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and kept & 1):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
        scale += shift
    else:
        kept = significand << (24 - length)
        scale -= 24 - length

    # tininess after rounding
    biased = scale + 150
    if biased < 1:
        return sign << 31
    if biased >= 0xFF:
        return (sign << 31) | INFINITY

    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


def multiply(a, b):
    sign_a, kind_a, significand_a, scale_a = decode(a)
    sign_b, kind_b, significand_b, scale_b = decode(b)
    sign = sign_a ^ sign_b

    if kind_a == NAN or kind_b == NAN:
        return QUIET_NAN
    if {kind_a, kind_b} == {ZERO, INFINITE}:
        return QUIET_NAN
    if kind_a == INFINITE or kind_b == INFINITE:
        return (sign << 31) | INFINITY
    if kind_a == ZERO or kind_b == ZERO:
        return sign << 31

    return round_and_pack(sign, significand_a * significand_b, scale_a + scale_b)


def add(a, b):
    sign_a, kind_a, significand_a, scale_a = decode(a)
    sign_b, kind_b, significand_b, scale_b = decode(b)

    if kind_a == NAN or kind_b == NAN:
        return QUIET_NAN
    if kind_a == INFINITE and kind_b == INFINITE:
        if sign_a != sign_b:
            return QUIET_NAN
        return (sign_a << 31) | INFINITY
    if kind_a == INFINITE:
        return (sign_a << 31) | INFINITY
    if kind_b == INFINITE:
        return (sign_b << 31) | INFINITY

    # zero operands
    if kind_a == ZERO and kind_b == ZERO:
        return (sign_a & sign_b) << 31
    if kind_a == ZERO:
        return b
    if kind_b == ZERO:
        return a

    # exact sum on the smaller scale
    scale = min(scale_a, scale_b)
    value_a = significand_a << (scale_a - scale)
    value_b = significand_b << (scale_b - scale)
    if sign_a:
        value_a = -value_a
    if sign_b:
        value_b = -value_b
    total = value_a + value_b

    # exact cancellation gives +0
    if total == 0:
        return POSITIVE_ZERO

    return round_and_pack(1 if total < 0 else 0, abs(total), scale)
