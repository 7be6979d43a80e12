ENTRIES = 15
RECORD_BITS = 26
RECORD_MAX = (1 << (RECORD_BITS - 1)) - 1
RECORD_MIN = -(1 << (RECORD_BITS - 1))


def prod(x, y):
    return (x * y + (1 << 13)) >> 14


def _conj_product(a, b):
    return (prod(a[0], b[0]) + prod(a[1], b[1]), prod(a[0], b[1]) - prod(a[1], b[0]))


def entries(B, Y):
    b0, b1, b2 = B
    result = [prod(b[0], b[0]) + prod(b[1], b[1]) for b in (b0, b1, b2)]
    for first, second in ((b0, b1), (b0, b2), (b1, b2), (b0, Y), (b1, Y), (b2, Y)):
        result.extend(_conj_product(first, second))
    return result


def _trunc_scale(value, forget):
    if value < 0:
        return -((-value * forget) >> 16)
    return (value * forget) >> 16


def writeback_detail(A, S, forget):
    result = [_trunc_scale(a, forget) + s for a, s in zip(A, S)]
    shifted = any(v > RECORD_MAX or v < RECORD_MIN for v in result)
    if shifted:
        result = [v >> 1 for v in result]
    return result, shifted


def writeback(A, S, forget):
    return writeback_detail(A, S, forget)[0]
