#!/usr/bin/env python3
"""Write operation vectors for the float24 units, checked by tb_f24.v.

One vector a line, 128 bits: kind 127:124 (0 mul, 1 add, 2 convert,
3 rcp, 4 to_int), flag 123:120 (negate, subtract, or convert mode), operand
a 119:84, operand b or bias 83:48, expected result 47:0 (float24 packed as
sign 35, exponent 34:23, mantissa 22:0; a reciprocal of a pivot that is not
positive expects bit 47; to_int expects 16 bits).
"""

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import float24 as f24  # noqa: E402

TOP = (1 << 23) - 1
LOW = 1 << 22


def pack(value):
    sign, mantissa, exponent = value
    if not (value == f24.ZERO or LOW <= mantissa <= TOP):
        raise ValueError("not a float24 value: %r" % (value,))
    return (sign << 35) | ((exponent & 0xFFF) << 23) | mantissa


def mantissa(rng):
    return rng.choice([LOW, TOP, LOW + 1, TOP - 1, 0x600000, 0x400001 | rng.getrandbits(4) << 10,
                       rng.randrange(LOW, TOP + 1), rng.randrange(LOW, TOP + 1),
                       LOW | (rng.getrandbits(12) << 10), TOP ^ rng.getrandbits(3)])


def value(rng, exponent_range=40):
    if rng.random() < 0.04:
        return f24.ZERO
    return (rng.getrandbits(1), mantissa(rng), rng.randint(-exponent_range, exponent_range))


def line(kind, flag, a, b, expect):
    return "%032x" % ((kind << 124) | (flag << 120) | (a << 84) | (b << 48) | expect)


def mul_cases(rng, count):
    lines = []
    for _ in range(count):
        a, b = value(rng), value(rng)
        if rng.random() < 0.2:
            # products just below a power of two carry out of the mantissa
            a = (a[0], TOP - rng.randrange(3), a[2])
            b = (b[0], LOW + rng.randrange(3), b[2])
        if rng.random() < 0.2:
            # twelve-bit mantissas give exact ties
            a = (a[0], LOW | rng.getrandbits(12) << 10, a[2])
            b = (b[0], LOW | rng.getrandbits(12) << 10, b[2])
        negate = rng.getrandbits(1)
        result = f24.mul(a, b)
        if negate:
            result = f24.neg(result)
        lines.append(line(0, negate, pack(a), pack(b), pack(result)))
    return lines


def add_cases(rng, count):
    lines = []
    for _ in range(count):
        a = value(rng, 30)
        choice = rng.random()
        if choice < 0.3:
            b = (rng.getrandbits(1), mantissa(rng), a[2] + rng.randint(-3, 3))
        elif choice < 0.4 and a[1]:
            b = (1 - a[0], a[1] ^ rng.getrandbits(rng.randint(0, 6)), a[2])
        elif choice < 0.5:
            b = (rng.getrandbits(1), mantissa(rng), a[2] - rng.randint(24, 40))
        elif choice < 0.55:
            b = (rng.getrandbits(1), mantissa(rng), a[2] - rng.randint(60, 3000))
        elif choice < 0.7:
            # an all-ones mantissa plus a little carries out
            a = (a[0], TOP, a[2])
            b = (a[0], mantissa(rng), a[2] - rng.randint(20, 26))
        else:
            b = value(rng, 30)
        b = b if -2048 <= b[2] <= 2047 else f24.ZERO
        subtract = rng.getrandbits(1)
        result = f24.sub(a, b) if subtract else f24.add(a, b)
        lines.append(line(1, subtract, pack(a), pack(b), pack(result)))
    return lines


def convert_cases(rng, count):
    lines = []
    for _ in range(count):
        if rng.random() < 0.5:
            # an entry v, stored as 26-bit two's complement
            raw = rng.choice([0, 1, -1, (1 << 25) - 1, -(1 << 25), (1 << 24) - 1, -(1 << 24) + 1,
                              (1 << 23) + 1, rng.randint(-(1 << 25), (1 << 25) - 1),
                              rng.randint(-5000, 5000)])
            exponent = rng.randint(-2, 22)
            result = f24.from_exact(raw * (1 << exponent)) if exponent >= 0 else f24.from_exact(raw, 1 << -exponent)
            a = raw & ((1 << 26) - 1)
            b = (exponent + 3) & 0xFFF
            flag = 0
        else:
            # a diagonal (v << s) + (LOADING << 2) at 2^-2
            shift = rng.randint(0, 24)
            raw = rng.randint(0, ((1 << 25) - 1) >> shift)
            loading = rng.choice([0, 64, 65535, rng.randrange(65536)])
            total = (raw << shift) + (loading << 2)
            result = f24.from_exact(total, 4)
            a = raw << shift
            b = loading
            flag = 1
        lines.append(line(2, flag, a, b, pack(result)))
    return lines


def rcp_cases(rng, count):
    lines = []
    for _ in range(count):
        a = value(rng, 60)
        if rng.random() < 0.1:
            a = (0, LOW, a[2])
        if a[0] == 0 and a[1]:
            expect = pack(f24.rcp(a))
        else:
            expect = 1 << 47
        lines.append(line(3, 0, pack(a), 0, expect))
    return lines


def to_int_cases(rng, count):
    lines = []
    for _ in range(count):
        a = value(rng, 30)
        bias = rng.randint(10, 60)
        if rng.random() < 0.5 and a[1]:
            a = (a[0], a[1], rng.randint(-26, 2) - (bias - 23))
        if rng.random() < 0.1:
            a = (1, LOW, -7 - (bias - 23))
        expect = f24.to_int_rne_sat16(a, bias - 23) & 0xFFFF
        lines.append(line(4, 0, pack(a), bias, expect))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=24)
    parser.add_argument("--count", type=int, default=1500)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    lines = (mul_cases(rng, args.count) + add_cases(rng, args.count) + convert_cases(rng, args.count)
             + rcp_cases(rng, args.count // 5) + to_int_cases(rng, args.count))
    with open(args.out, "w") as handle:
        handle.write("// generated by tests/unit/solver/gen_ops.py --seed %d --count %d, do not edit\n"
                     % (args.seed, args.count))
        handle.write("\n".join(lines) + "\n")
    print("%d operation vectors" % len(lines))


if __name__ == "__main__":
    main()
