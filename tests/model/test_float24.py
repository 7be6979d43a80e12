import random
import unittest
from fractions import Fraction
from unittest import mock

import float24


def reference_round(value):
    if value == 0:
        return (0, 0, 0)
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = 0
    while magnitude / Fraction(2) ** exponent >= 2 ** 23:
        exponent += 1
    while magnitude / Fraction(2) ** exponent < 2 ** 22:
        exponent -= 1
    scaled = magnitude / Fraction(2) ** exponent
    mantissa = int(scaled)
    rest = scaled - mantissa
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and mantissa % 2 == 1):
        mantissa += 1
    if mantissa == 2 ** 23:
        mantissa = 2 ** 22
        exponent += 1
    return (sign, mantissa, exponent)


def random_value(rng):
    mantissa = rng.randint(2 ** 22, 2 ** 23 - 1)
    if rng.random() < 0.1:
        mantissa = rng.choice([2 ** 22, 2 ** 23 - 1, 2 ** 22 + 1])
    return (rng.randint(0, 1), mantissa, rng.randint(-60, 30))


def operation_failures(seed=2, count=3000):
    rng = random.Random(seed)
    failures = []
    for _ in range(count):
        a = random_value(rng)
        b = random_value(rng)
        if rng.random() < 0.2:
            b = (b[0], b[1], a[2] + rng.randint(-25, 25))
        fa, fb = float24.to_fraction(a), float24.to_fraction(b)
        cases = [
            ("mul", float24.mul(a, b), fa * fb),
            ("add", float24.add(a, b), fa + fb),
            ("sub", float24.sub(a, b), fa - fb),
        ]
        if float24.is_positive(a):
            cases.append(("rcp", float24.rcp(a), 1 / fa))
        for name, got, exact in cases:
            if got != reference_round(exact):
                failures.append(f"{name}({a}, {b}) gave {got}, expected {reference_round(exact)}")
    return failures


def tie_failures():
    failures = []
    # exact ties of the 24th bit: odd and even mantissas
    for mantissa in (2 ** 22, 2 ** 22 + 1, 2 ** 23 - 1, 5000001):
        for extra in (1, 3):
            exact = Fraction(2 * mantissa + 1, 2) * extra
            if float24.from_exact(exact.numerator, exact.denominator) != reference_round(exact):
                failures.append(f"tie at {exact}")
    a = (0, 2 ** 23 - 1, 0)
    b = (0, 2 ** 22, -23)
    if float24.add(a, b) != reference_round(float24.to_fraction(a) + float24.to_fraction(b)):
        failures.append("add carry into the exponent")
    return failures


class Float24Test(unittest.TestCase):
    def test_operations(self):
        self.assertEqual(operation_failures(), [])

    def test_ties(self):
        self.assertEqual(tie_failures(), [])

    def test_from_exact(self):
        rng = random.Random(3)
        for _ in range(2000):
            value = Fraction(rng.randint(-2 ** 40, 2 ** 40), rng.randint(1, 2 ** 30))
            self.assertEqual(float24.from_exact(value.numerator, value.denominator), reference_round(value))
        self.assertEqual(float24.from_exact(0), (0, 0, 0))
        self.assertEqual(float24.from_exact(-3), (1, 3 * 2 ** 21, -21))

    def test_neg_and_sign(self):
        self.assertEqual(float24.neg((0, 0, 0)), (0, 0, 0))
        self.assertEqual(float24.neg((0, 2 ** 22, 3)), (1, 2 ** 22, 3))
        self.assertFalse(float24.is_positive((0, 0, 0)))
        self.assertFalse(float24.is_positive((1, 2 ** 22, 0)))
        self.assertEqual(float24.sub((0, 2 ** 22, 0), (0, 2 ** 22, 0)), (0, 0, 0))

    def test_to_int(self):
        rng = random.Random(4)
        for _ in range(2000):
            a = random_value(rng)
            shift = rng.randint(-10, 30)
            exact = float24.to_fraction(a) * Fraction(2) ** shift
            floor = exact.numerator // exact.denominator
            rest = exact - floor
            expected = floor + (1 if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and floor % 2) else 0)
            expected = max(-32768, min(32767, expected))
            self.assertEqual(float24.to_int_rne_sat16(a, shift), expected)
        self.assertEqual(float24.to_int_rne_sat16((0, 5 * 2 ** 20, -21), 0), 2)
        self.assertEqual(float24.to_int_rne_sat16((0, 7 * 2 ** 20, -21), 0), 4)

    def test_detects_round_half_up(self):
        def half_up(sign, magnitude, exponent):
            shift = magnitude.bit_length() - 23
            if shift <= 0:
                return float24._pack(sign, magnitude << -shift, exponent + shift)
            mantissa = (magnitude + (1 << (shift - 1))) >> shift
            if mantissa == 1 << 23:
                mantissa >>= 1
                shift += 1
            return float24._pack(sign, mantissa, exponent + shift)

        with mock.patch.object(float24, "_round_integer", half_up):
            self.assertNotEqual(operation_failures(count=500) + tie_failures(), [])


if __name__ == "__main__":
    unittest.main()
