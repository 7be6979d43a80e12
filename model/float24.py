from fractions import Fraction

MANTISSA_BITS = 23
MANTISSA_MIN = 1 << (MANTISSA_BITS - 1)
EXPONENT_MIN = -2048
EXPONENT_MAX = 2047

ZERO = (0, 0, 0)


class ExponentRange(ArithmeticError):
    pass


def _pack(sign, mantissa, exponent):
    if mantissa == 0:
        return ZERO
    if not EXPONENT_MIN <= exponent <= EXPONENT_MAX:
        raise ExponentRange(exponent)
    return (sign, mantissa, exponent)


def _round_integer(sign, magnitude, exponent):
    # value is magnitude * 2**exponent, magnitude a non-negative integer
    if magnitude == 0:
        return ZERO
    shift = magnitude.bit_length() - MANTISSA_BITS
    if shift <= 0:
        return _pack(sign, magnitude << -shift, exponent + shift)
    mantissa = magnitude >> shift
    remainder = magnitude - (mantissa << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and mantissa & 1):
        mantissa += 1
    if mantissa == 1 << MANTISSA_BITS:
        mantissa = MANTISSA_MIN
        shift += 1
    return _pack(sign, mantissa, exponent + shift)


def _round_ratio(sign, numerator, denominator):
    # value is numerator / denominator, both positive integers
    if numerator == 0:
        return ZERO
    exponent = numerator.bit_length() - denominator.bit_length() - MANTISSA_BITS
    while True:
        if exponent >= 0:
            quotient, remainder = divmod(numerator, denominator << exponent)
            scaled_denominator = denominator << exponent
        else:
            quotient, remainder = divmod(numerator << -exponent, denominator)
            scaled_denominator = denominator
        if quotient >= 1 << MANTISSA_BITS:
            exponent += 1
        elif quotient < MANTISSA_MIN:
            exponent -= 1
        else:
            break
    twice = 2 * remainder
    if twice > scaled_denominator or (twice == scaled_denominator and quotient & 1):
        quotient += 1
    if quotient == 1 << MANTISSA_BITS:
        quotient = MANTISSA_MIN
        exponent += 1
    return _pack(sign, quotient, exponent)


def from_exact(num, den=1):
    value = Fraction(num, den)
    sign = 1 if value < 0 else 0
    return _round_ratio(sign, abs(value.numerator), value.denominator)


def to_fraction(a):
    sign, mantissa, exponent = a
    value = Fraction(mantissa) * Fraction(2) ** exponent
    return -value if sign else value


def neg(a):
    sign, mantissa, exponent = a
    if mantissa == 0:
        return ZERO
    return (1 - sign, mantissa, exponent)


def mul(a, b):
    return _round_integer(a[0] ^ b[0], a[1] * b[1], a[2] + b[2])


def add(a, b):
    if a[1] == 0:
        return b
    if b[1] == 0:
        return a
    exponent = min(a[2], b[2])
    total = (-1 if a[0] else 1) * (a[1] << (a[2] - exponent)) + (-1 if b[0] else 1) * (b[1] << (b[2] - exponent))
    return _round_integer(1 if total < 0 else 0, abs(total), exponent)


def sub(a, b):
    return add(a, neg(b))


def rcp(a):
    sign, mantissa, exponent = a
    if mantissa == 0:
        raise ZeroDivisionError("float24 reciprocal of zero")
    if exponent <= 0:
        return _round_ratio(sign, 1 << -exponent, mantissa)
    return _round_ratio(sign, 1, mantissa << exponent)


def is_positive(a):
    return a[0] == 0 and a[1] != 0


def to_int_rne_sat16(a, shift):
    sign, mantissa, exponent = a
    total = exponent + shift
    if total >= 0:
        magnitude = mantissa << total
    else:
        magnitude = mantissa >> -total
        remainder = mantissa - (magnitude << -total)
        half = 1 << (-total - 1)
        if remainder > half or (remainder == half and magnitude & 1):
            magnitude += 1
    value = -magnitude if sign else magnitude
    return max(-32768, min(32767, value))
