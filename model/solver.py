from float24 import add, from_exact, is_positive, mul, neg, rcp, sub, to_int_rne_sat16

GRAM_TOP = 22


def _exponent(largest):
    if largest == 0:
        return 0
    return GRAM_TOP - (largest.bit_length() - 1)


def _scaled(value, exponent, offset=0):
    if exponent >= 0:
        return from_exact(value * (1 << exponent) + offset)
    return from_exact(value + offset * (1 << -exponent), 1 << -exponent)


def normalize(acc, loading):
    e_gram = _exponent(max(acc[0], acc[1], acc[2]))
    e_corr = _exponent(max(abs(v) for v in acc[9:15]))
    inputs = {
        "A00": _scaled(acc[0], e_gram, loading),
        "A11": _scaled(acc[1], e_gram, loading),
        "A22": _scaled(acc[2], e_gram, loading),
    }
    for name, index in (("A01", 3), ("A02", 5), ("A12", 7)):
        inputs[name] = (_scaled(acc[index], e_gram), _scaled(acc[index + 1], e_gram))
    for name, index in (("B0", 9), ("B1", 11), ("B2", 13)):
        inputs[name] = (_scaled(acc[index], e_corr), _scaled(acc[index + 1], e_corr))
    return inputs, e_gram, e_corr


# complex operations

def cmul(x, y):
    return sub(mul(x[0], y[0]), mul(x[1], y[1])), add(mul(x[0], y[1]), mul(x[1], y[0]))


def cjmul(x, y):
    return add(mul(x[0], y[0]), mul(x[1], y[1])), sub(mul(x[0], y[1]), mul(x[1], y[0]))


def rmul(x, a):
    return mul(x[0], a), mul(x[1], a)


def csub(x, y):
    return sub(x[0], y[0]), sub(x[1], y[1])


def norm(x):
    return add(mul(x[0], x[0]), mul(x[1], x[1]))


def conj_scale(x, r):
    return mul(x[0], r), neg(mul(x[1], r))


def trace(inputs):
    # every named value of the LDL^H solve, stopping at the first pivot that is not positive
    v = dict(inputs)
    v["ok"] = False

    # factor
    if not is_positive(v["A00"]):
        return v
    v["R0"] = rcp(v["A00"])
    v["L10"] = conj_scale(v["A01"], v["R0"])
    v["L20"] = conj_scale(v["A02"], v["R0"])
    v["D1"] = sub(v["A11"], mul(norm(v["A01"]), v["R0"]))
    if not is_positive(v["D1"]):
        return v
    v["R1"] = rcp(v["D1"])
    v["U"] = csub(v["A12"], cmul(v["A02"], v["L10"]))
    v["L21"] = conj_scale(v["U"], v["R1"])
    v["D2"] = sub(sub(v["A22"], mul(norm(v["A02"]), v["R0"])), mul(norm(v["U"]), v["R1"]))
    if not is_positive(v["D2"]):
        return v
    v["R2"] = rcp(v["D2"])

    # substitute
    v["Z1"] = csub(v["B1"], cmul(v["L10"], v["B0"]))
    v["Z2"] = csub(csub(v["B2"], cmul(v["L20"], v["B0"])), cmul(v["L21"], v["Z1"]))
    v["Y0"] = rmul(v["B0"], v["R0"])
    v["Y1"] = rmul(v["Z1"], v["R1"])
    v["Y2"] = rmul(v["Z2"], v["R2"])
    v["W2"] = v["Y2"]
    v["W1"] = csub(v["Y1"], cjmul(v["L21"], v["W2"]))
    v["W0"] = csub(csub(v["Y0"], cjmul(v["L10"], v["W1"])), cjmul(v["L20"], v["W2"]))
    v["ok"] = True
    return v


def solve(acc, loading):
    inputs, e_gram, e_corr = normalize(acc, loading)
    values = trace(inputs)
    if not values["ok"]:
        return False, None
    shift = e_gram - e_corr + 15
    weights = [(to_int_rne_sat16(values[name][0], shift), to_int_rne_sat16(values[name][1], shift))
               for name in ("W0", "W1", "W2")]
    return True, weights
