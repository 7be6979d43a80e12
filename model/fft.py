import math

SIZE = 1024
PASSES = 5


def quarter_table():
    return [min(32767, math.floor(32768 * math.cos(2 * math.pi * r / SIZE) + 0.5)) for r in range(257)]


_QUARTER = quarter_table()


def twiddle(k):
    q = k >> 8
    r = k & 255
    c = _QUARTER
    if q == 0:
        return c[r], -c[256 - r]
    if q == 1:
        return -c[256 - r], -c[r]
    if q == 2:
        return -c[r], c[256 - r]
    return c[256 - r], c[r]


def digitrev(k):
    result = 0
    for _ in range(PASSES):
        result = (result << 2) | (k & 3)
        k >>= 2
    return result


def saturate16(value):
    return max(-32768, min(32767, value))


def scale(value, shift):
    return saturate16((value + (1 << (14 + shift))) >> (15 + shift))


def fft_pass(x, p, shift):
    y = list(x)
    length = SIZE >> (2 * p)
    quarter = length >> 2
    stride = 1 << (2 * p)
    for group in range(0, SIZE, length):
        for j in range(quarter):
            index = [group + j + m * quarter for m in range(4)]
            (a_re, a_im), (b_re, b_im), (c_re, c_im), (d_re, d_im) = (x[i] for i in index)

            # radix-4 butterfly, exact
            t = [
                (a_re + b_re + c_re + d_re, a_im + b_im + c_im + d_im),
                (a_re + b_im - c_re - d_im, a_im - b_re - c_im + d_re),
                (a_re - b_re + c_re - d_re, a_im - b_im + c_im - d_im),
                (a_re - b_im - c_re + d_im, a_im + b_re - c_im - d_re),
            ]

            y[index[0]] = (scale(t[0][0] << 15, shift), scale(t[0][1] << 15, shift))
            for m in range(1, 4):
                cos_value, sin_value = twiddle(m * j * stride)
                t_re, t_im = t[m]
                product_re = t_re * cos_value - t_im * sin_value
                product_im = t_re * sin_value + t_im * cos_value
                y[index[m]] = (scale(product_re, shift), scale(product_im, shift))
    return y


def fft(x, fft_scale):
    for p in range(PASSES):
        x = fft_pass(x, p, (fft_scale >> (2 * p)) & 3)
    return x
