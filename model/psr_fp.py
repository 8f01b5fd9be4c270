"""Bit-exact binary32 arithmetic of the merge datapath, in integers."""

QNAN = 0x7FC00000
POS_ZERO = 0x00000000
NEG_ZERO = 0x80000000
INFINITY = 0x7F800000
SIGN_BIT = 0x80000000

FRACTION_BITS = 23
EXPONENT_MAX = 0xFF
BIAS = 127
MIN_QUANTUM = -149


def _fields(bits):
    return bits >> 31, (bits >> 23) & EXPONENT_MAX, bits & 0x7FFFFF


def _is_nan(bits):
    _, exponent, fraction = _fields(bits)
    return exponent == EXPONENT_MAX and fraction != 0


def _flush_input(bits):
    # Subnormal operands count as a zero of their own sign.
    sign, exponent, fraction = _fields(bits)
    if exponent == 0:
        return sign << 31
    return bits


def _zero(sign):
    return sign << 31


def _inf(sign):
    return (sign << 31) | INFINITY


def _finite(bits):
    # Finite non-zero normal operand as (sign, integer significand, power of two).
    sign, exponent, fraction = _fields(bits)
    significand = (1 << FRACTION_BITS) | fraction
    return sign, significand, exponent - BIAS - FRACTION_BITS


def _round(sign, significand, power):
    """Round sign * significand * 2**power to binary32, then flush a subnormal."""
    top = significand.bit_length() - 1 + power
    quantum = max(top - FRACTION_BITS, MIN_QUANTUM)
    shift = quantum - power
    if shift <= 0:
        mantissa = significand << -shift
    else:
        mantissa = significand >> shift
        remainder = significand & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and mantissa & 1):
            mantissa += 1

    # Carry out of the significand moves up one binade.
    if mantissa >> (FRACTION_BITS + 1):
        mantissa >>= 1
        quantum += 1

    # Gradual underflow first, then the flush of a subnormal result.
    if mantissa < (1 << FRACTION_BITS):
        return _zero(sign)

    exponent = quantum + FRACTION_BITS + BIAS
    if exponent >= EXPONENT_MAX:
        return _inf(sign)
    return (sign << 31) | (exponent << FRACTION_BITS) | (mantissa & 0x7FFFFF)


def fp_mul(a, b):
    a &= 0xFFFFFFFF
    b &= 0xFFFFFFFF
    if _is_nan(a) or _is_nan(b):
        return QNAN
    a = _flush_input(a)
    b = _flush_input(b)
    sign = (a ^ b) >> 31
    a_inf = (a & 0x7FFFFFFF) == INFINITY
    b_inf = (b & 0x7FFFFFFF) == INFINITY
    a_zero = (a & 0x7FFFFFFF) == 0
    b_zero = (b & 0x7FFFFFFF) == 0

    if (a_inf and b_zero) or (b_inf and a_zero):
        return QNAN
    if a_inf or b_inf:
        return _inf(sign)
    if a_zero or b_zero:
        return _zero(sign)

    _, a_significand, a_power = _finite(a)
    _, b_significand, b_power = _finite(b)
    return _round(sign, a_significand * b_significand, a_power + b_power)


def fp_add(a, b):
    a &= 0xFFFFFFFF
    b &= 0xFFFFFFFF
    if _is_nan(a) or _is_nan(b):
        return QNAN
    a = _flush_input(a)
    b = _flush_input(b)
    a_inf = (a & 0x7FFFFFFF) == INFINITY
    b_inf = (b & 0x7FFFFFFF) == INFINITY
    a_zero = (a & 0x7FFFFFFF) == 0
    b_zero = (b & 0x7FFFFFFF) == 0

    if a_inf and b_inf:
        return a if a == b else QNAN
    if a_inf:
        return a
    if b_inf:
        return b

    # Zeros add to -0 only when both are -0.
    if a_zero and b_zero:
        return a & b
    if a_zero:
        return b
    if b_zero:
        return a

    a_sign, a_significand, a_power = _finite(a)
    b_sign, b_significand, b_power = _finite(b)
    power = min(a_power, b_power)
    a_value = a_significand << (a_power - power)
    b_value = b_significand << (b_power - power)
    total = (-a_value if a_sign else a_value) + (-b_value if b_sign else b_value)

    # Exact cancellation gives +0 under round to nearest.
    if total == 0:
        return POS_ZERO
    if total < 0:
        return _round(1, -total, power)
    return _round(0, total, power)


def merge(acc, nbr, s, local):
    return fp_add(acc, fp_add(nbr, fp_mul(s, local)))
