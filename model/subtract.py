def saturate16(value):
    return max(-32768, min(32767, value))


def branch_product(w, b):
    product_re = (w[0] * b[0] - w[1] * b[1] + (1 << 13)) >> 14
    product_im = (w[0] * b[1] + w[1] * b[0] + (1 << 13)) >> 14
    return product_re, product_im


def clean(Y, B, W):
    sum_re = 2 * Y[0]
    sum_im = 2 * Y[1]
    for w, b in zip(W, B):
        product_re, product_im = branch_product(w, b)
        sum_re -= product_re
        sum_im -= product_im
    return saturate16((sum_re + 1) >> 1), saturate16((sum_im + 1) >> 1)
