#!/usr/bin/env python3
"""Write the vectors of the write-back during a solve's record reads.

Each case is a block of 16 words of 128 bits:
  0       control: LOADING 15:0, stall percent 23:16, RB 29:24, offset
          plus 64 in 39:32, bit 40 set in every case. The offset is the
          cycle of the write-back's first read request less that of the
          solver's first record read request.
  1..4    the RB's record as the first write-back left it (record A)
  5..8    the words that the second write-back writes (record B)
  9..10   the RB's one or two weight store words before the case
  11..12  the same words with the weights of record B
  13..14  the same words with the weights of record A
Record A sums 12 bins on subcarriers 0, 4, 8 and so on, record B 12 bins on
subcarriers 1, 5, 9 and so on with another leakage. Both solve without a
pivot failure, and every word of the record changes.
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
import gen_vectors  # noqa: E402

RBS = 52
BLOCK = 16
OFFSETS = range(-14, 15)
STALLED = 23


def clip(value):
    return max(-32768, min(32767, value))


def record_sums(rng, amplitude, mix, rotate, branches):
    # branch 1 is 0.9 times branch 0 delayed by a quarter symbol, which turns
    # by -j from one subcarrier to the next
    noise = amplitude // 10
    total = [0] * 15
    for _ in range(12):
        b0 = (rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
        re, im = (b0[0] * 9) // 10, (b0[1] * 9) // 10
        if rotate:
            re, im = im, -re
        b1 = (clip(re + rng.randint(-noise, noise)), clip(im + rng.randint(-noise, noise)))
        if branches == 3:
            b2 = (rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
        else:
            b2 = (0, 0)
        basis = [b0, b1, b2]
        y_re = sum(m[0] * b[0] - m[1] * b[1] for m, b in zip(mix, basis)) // 4
        y_im = sum(m[0] * b[1] + m[1] * b[0] for m, b in zip(mix, basis)) // 4
        y = (clip(y_re + rng.randint(-noise, noise)), clip(y_im + rng.randint(-noise, noise)))
        total = [t + e for t, e in zip(total, accum.entries(basis, y))]
    return total


def make_pair(rng, branches, loading):
    while True:
        amplitude = rng.choice([1500, 3000, 3000, 6000])
        forget = rng.choice([0, 0, 0, 0xFD71, 0x8000])
        first_mix = [(rng.randint(-4, 4), rng.randint(-4, 4)) for _ in range(3)]
        second_mix = [(rng.randint(-4, 4), rng.randint(-4, 4)) for _ in range(3)]
        first = record_sums(rng, amplitude, first_mix, False, branches)
        second = accum.writeback(first, record_sums(rng, amplitude, second_mix, True, branches), forget)
        first = gen_vectors.restrict(first, branches)
        second = gen_vectors.restrict(second, branches)
        try:
            first_ok, first_weights, _ = gen_vectors.solve(first, loading, branches)
            second_ok, second_weights, _ = gen_vectors.solve(second, loading, branches)
        except f24.ExponentRange:
            continue
        if not (first_ok and second_ok) or first_weights == second_weights:
            continue
        first_words = gen_vectors.pack_records([first])
        second_words = gen_vectors.pack_records([second])
        # every word must change, so a read on either side of the writes tells
        if any(a == b for a, b in zip(first_words, second_words)):
            continue
        return first_words, second_words, first_weights, second_weights


def store_words(old, rb, weights):
    words = list(old)
    for b, (re, im) in enumerate(weights):
        index = 3 * rb + b
        word = (index >> 2) - (3 * rb >> 2)
        lane = index & 3
        value = (re & 0xFFFF) | ((im & 0xFFFF) << 16)
        words[word] &= ~(0xFFFFFFFF << (32 * lane))
        words[word] |= value << (32 * lane)
    return words


def make_case(rng, branches, rb, offset, stall):
    loading = rng.randrange(8192, 16384)
    first_words, second_words, first_weights, second_weights = make_pair(rng, branches, loading)
    old = [rng.getrandbits(128), rng.getrandbits(128)]
    if (3 * rb & 3) + branches - 1 <= 3:
        old[1] = 0
    block = [0] * BLOCK
    block[0] = loading | (stall << 16) | (rb << 24) | ((offset + 64) << 32) | (1 << 40)
    block[1:5] = first_words
    block[5:9] = second_words
    block[9:11] = old
    block[11:13] = store_words(old, rb, second_weights)
    block[13:15] = store_words(old, rb, first_weights)
    return block


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--branches", type=int, default=3)
    parser.add_argument("--seed", type=int, default=2025)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed + args.branches)
    blocks = []
    rbs = list(range(RBS))
    rng.shuffle(rbs)
    for i, offset in enumerate(OFFSETS):
        blocks.append(make_case(rng, args.branches, rbs[i], offset, 0))
    for i in range(STALLED):
        offset = rng.choice(OFFSETS)
        blocks.append(make_case(rng, args.branches, rbs[len(OFFSETS) + i], offset, 25))
    with open(args.out, "w") as handle:
        handle.write("// generated by tests/unit/solver/gen_rewrite.py --branches %d --seed %d, do not edit\n"
                     % (args.branches, args.seed))
        for block in blocks:
            for word in block:
                handle.write("%032x\n" % word)
    print("%d cases" % len(blocks))


if __name__ == "__main__":
    main()
