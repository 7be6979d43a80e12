"""Accumulator arithmetic written from the specification (Accumulator and record store).

The functions and arguments are those of the reference model's accum module.
"""

RECORD_BITS = 26


def prod(x, y):
    return (x * y + (1 << 13)) >> 14


def _cross(a, b):
    return [prod(a[0], b[0]) + prod(a[1], b[1]),
            prod(a[0], b[1]) - prod(a[1], b[0])]


def entries(B, Y):
    diagonal = [prod(re, re) + prod(im, im) for re, im in B]
    return (diagonal
            + _cross(B[0], B[1]) + _cross(B[0], B[2]) + _cross(B[1], B[2])
            + _cross(B[0], Y) + _cross(B[1], Y) + _cross(B[2], Y))


def _toward_zero(value, shift):
    return value >> shift if value >= 0 else -((-value) >> shift)


def writeback_detail(A, S, forget, scaled=_toward_zero):
    new = [scaled(forget * a, 16) + s for a, s in zip(A, S)]
    low, high = -(1 << (RECORD_BITS - 1)), (1 << (RECORD_BITS - 1)) - 1
    shifted = any(v < low or v > high for v in new)
    if shifted:
        new = [v >> 1 for v in new]
    return new, shifted


def writeback(A, S, forget, scaled=_toward_zero):
    return writeback_detail(A, S, forget, scaled)[0]
