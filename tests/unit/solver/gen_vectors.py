#!/usr/bin/env python3
"""Write the solver unit-test vectors.

Each round is a block of 512 words of 128 bits in the file:
  0        control: LOADING 15:0, stall percent 23:16, flags 31:24
           (bit 0 clear test), request count 39:32, expected pivot
           failures 47:40, solves before the clear 55:48, clear offset 63:56
  1..52    requested RBs in request order, one per word
  64..271  record SRAM words 0 to 207
  272..310 weight store words 208 to 246 before the round
  320..358 weight store words after every requested RB is solved
  384..487 the six float24 weights of RB r in words 384+2r and 385+2r,
           three to a word in 36-bit slots, as the RTL holds them
Expected weights come from the operation list in gen_program.py on the
float24 operations of model/float24.py, and for three branches they must
equal those of model/solver.py.
"""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, HERE)

import accum  # noqa: E402
import float24 as f24  # noqa: E402
import solver as model  # noqa: E402
import gen_program  # noqa: E402

RBS = 52
STRIDE = 512
MASK26 = (1 << 26) - 1


def basis_bin(rng, scales):
    return [(rng.randint(-s, s), rng.randint(-s, s)) for s in scales]


def accumulate(rng, scales, symbols, forget, mix, noise, correlated=None):
    """Records as the write-back builds them, block shift included."""
    record = [0] * 15
    for _ in range(symbols):
        total = [0] * 15
        for _ in range(12):
            B = basis_bin(rng, scales)
            if correlated is not None:
                source, target, jitter = correlated
                B[target] = (B[source][0] + rng.randint(-jitter, jitter),
                             B[source][1] + rng.randint(-jitter, jitter))
                B[target] = tuple(max(-32768, min(32767, v)) for v in B[target])
            y_re = sum(m[0] * b[0] - m[1] * b[1] for m, b in zip(mix, B)) // 4
            y_im = sum(m[0] * b[1] + m[1] * b[0] for m, b in zip(mix, B)) // 4
            y_re += rng.randint(-noise, noise)
            y_im += rng.randint(-noise, noise)
            Y = (max(-32768, min(32767, y_re)), max(-32768, min(32767, y_im)))
            total = [t + e for t, e in zip(total, accum.entries(B, Y))]
        record = accum.writeback(record, total, forget)
    return record


def random_scale(rng):
    return rng.choice([0, 91, 150, 300, 1000, 4000, 12000, 32767])


def make_record(rng, kind, branches):
    mix = [(rng.randint(-4, 4), rng.randint(-4, 4)) for _ in range(3)]
    forget = rng.choice([0, 0xFD71, 0x8000, 0xFFFF, rng.randrange(65536)])
    symbols = rng.choice([1, 1, 2, 3, 8])
    noise = rng.choice([0, 1, 10, 1000])
    if kind == "random":
        scales = [random_scale(rng) for _ in range(3)]
    elif kind == "tiny":
        scales = [rng.choice([91, 128, 181, 256]) for _ in range(3)]
    elif kind == "ties":
        scales = [rng.randint(500, 6000) for _ in range(3)]
    elif kind == "full":
        scales = [32767, rng.choice([32767, 20000]), rng.choice([32767, 5000])]
        forget = rng.choice([0xFD71, 0xFFFF])
        symbols = 150
    elif kind == "silent1":
        scales = [rng.choice([50, 1000, 32767]) for _ in range(3)]
        scales[rng.randrange(branches)] = 0
    elif kind == "silent2":
        scales = [0, 0, 0]
        scales[rng.randrange(branches)] = rng.choice([50, 1000, 32767])
    elif kind == "zero":
        return [0] * 15
    elif kind == "singular":
        scales = [rng.choice([1000, 32767])] * 3
        source = rng.randrange(branches)
        target = (source + 1) % branches
        record = accumulate(rng, scales, symbols, forget, mix, noise, (source, target, rng.choice([0, 1, 3])))
        return restrict(record, branches)
    else:
        raise ValueError(kind)
    return restrict(accumulate(rng, scales, symbols, forget, mix, noise), branches)


def restrict(record, branches):
    if branches == 2:
        for i in (2, 5, 6, 7, 8, 13, 14):
            record[i] = 0
    return record


def solve(record, loading, branches):
    inputs, e_gram, e_corr = gen_program.normalize(record, loading)
    result = gen_program.reference(inputs, branches)
    if result is None:
        weights = None
    else:
        shift = e_gram - e_corr + 15
        weights = [(f24.to_int_rne_sat16(result[2 * b], shift), f24.to_int_rne_sat16(result[2 * b + 1], shift))
                   for b in range(branches)]
    if branches == 3:
        ok, expect = model.solve(record, loading)
        if ok != (result is not None) or (ok and [tuple(w) for w in expect] != weights):
            raise SystemExit("the operation list and model/solver.py disagree on %r, LOADING %d" % (record, loading))
    if result is None:
        return False, None, None
    # the RTL leaves the correlations unscaled, so its weights carry 2^-eC
    floats = []
    for sign, mantissa, exponent in result:
        if mantissa:
            exponent -= e_corr
        floats.append((sign << 35) | ((exponent & 0xFFF) << 23) | mantissa)
    return True, weights, floats


def pack_records(records):
    words = []
    for record in records:
        values = record + [0]
        for w in range(4):
            word = 0
            for lane in range(4):
                word |= (values[4 * w + lane] & MASK26) << (32 * lane)
            words.append(word)
    return words


def weight_words(weights):
    words = [0] * 39
    for i, (re, im) in enumerate(weights):
        words[i >> 2] |= ((re & 0xFFFF) | ((im & 0xFFFF) << 16)) << (32 * (i & 3))
    return words


def make_round(rng, spec, branches):
    loading = spec["loading"]
    kinds = spec["kinds"]
    records = []
    results = []
    for rb in range(RBS):
        while True:
            kind = kinds[rb] if rb < len(kinds) else rng.choice(spec["mix"])
            record = make_record(rng, kind, branches)
            try:
                ok, weights, floats = solve(record, loading, branches)
            except f24.ExponentRange:
                continue
            if spec.get("solvable") and not ok:
                continue
            break
        records.append(record)
        results.append((ok, weights, floats))
    old = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(3 * RBS)]
    requests = list(range(RBS)) if spec.get("all", True) else rng.sample(range(RBS), spec["count"])
    if not spec.get("ascending"):
        rng.shuffle(requests)
    else:
        requests.sort()
    new = list(old)
    fails = 0
    for rb in requests:
        ok, weights, _ = results[rb]
        if not ok:
            fails += 1
            continue
        for b in range(branches):
            new[3 * rb + b] = weights[b]
    block = [0] * STRIDE
    control = loading | (spec.get("stall", 0) << 16) | (spec.get("flags", 0) << 24)
    control |= len(requests) << 32 | fails << 40
    control |= spec.get("clear_after", 0) << 48 | spec.get("clear_offset", 0) << 56
    block[0] = control
    for i, rb in enumerate(requests):
        block[1 + i] = rb
    block[64:64 + 208] = pack_records(records)
    block[272:272 + 39] = weight_words(old)
    block[320:320 + 39] = weight_words(new)
    for rb, (ok, _, floats) in enumerate(results):
        if ok:
            floats = floats + [0] * (6 - len(floats))
            for half in range(2):
                word = 0
                for slot in range(3):
                    word |= floats[3 * half + slot] << (36 * slot)
                block[384 + 2 * rb + half] = word
    kinds_used = sum(1 for ok, _, _ in results if not ok)
    return block, len(requests), fails, kinds_used


def rounds_for(branches, rng):
    special = ["zero", "silent1", "silent2", "singular", "full", "tiny", "ties"]
    mix = ["random"] * 6 + ["tiny", "ties", "ties", "full", "singular", "silent1", "silent2"]
    if branches == 2:
        return [
            dict(loading=64, stall=0, kinds=special, mix=mix),
            dict(loading=0, stall=30, kinds=special, mix=mix),
        ]
    return [
        dict(loading=64, stall=0, kinds=special, mix=mix),
        dict(loading=0, stall=30, kinds=special, mix=mix),
        dict(loading=0, stall=0, kinds=["zero"] * 4 + ["silent1"] * 4, mix=mix),
        dict(loading=rng.randrange(1, 65536), stall=50, kinds=special, mix=mix),
        dict(loading=65535, stall=20, kinds=[], mix=mix),
        dict(loading=rng.randrange(1, 16), stall=0, kinds=[], mix=["ties", "tiny", "random"]),
        dict(loading=64, stall=25, kinds=["full"] * 20, mix=mix),
        dict(loading=rng.randrange(65536), stall=10, kinds=[], mix=["ties"]),
        dict(loading=64, stall=20, kinds=[], mix=mix, solvable=True, ascending=True,
             flags=1, clear_after=rng.randrange(3, 40), clear_offset=rng.randrange(0, 150)),
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--branches", type=int, default=3)
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed + args.branches)
    blocks = []
    total = 0
    fails = 0
    for spec in rounds_for(args.branches, rng):
        block, count, failed, _ = make_round(rng, spec, args.branches)
        blocks.append(block)
        total += count
        fails += failed
    with open(args.out, "w") as handle:
        handle.write("// generated by tests/unit/solver/gen_vectors.py --branches %d --seed %d, do not edit\n"
                     % (args.branches, args.seed))
        for block in blocks:
            for word in block:
                handle.write("%032x\n" % word)
    print("%d rounds, %d solves, %d pivot failures" % (len(blocks), total, fails))


if __name__ == "__main__":
    main()
