import random
import unittest
from fractions import Fraction
from unittest import mock

import accum
import float24
import solver


def complex_fraction(pair):
    return (Fraction(pair[0]), Fraction(pair[1]))


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cdiv(a, b):
    norm = b[0] ** 2 + b[1] ** 2
    return ((a[0] * b[0] + a[1] * b[1]) / norm, (a[1] * b[0] - a[0] * b[1]) / norm)


def exact_solve(acc, loading):
    # Gaussian elimination in rationals on the same normalized system
    _, e_gram, e_corr = solver.normalize(acc, 0)
    scale_gram = Fraction(2) ** e_gram
    scale_corr = Fraction(2) ** e_corr
    g01 = (acc[3], acc[4])
    g02 = (acc[5], acc[6])
    g12 = (acc[7], acc[8])
    matrix = [
        [(acc[0] * scale_gram + loading, Fraction(0)), complex_fraction(g01), complex_fraction(g02)],
        [(Fraction(g01[0]), Fraction(-g01[1])), (acc[1] * scale_gram + loading, Fraction(0)), complex_fraction(g12)],
        [(Fraction(g02[0]), Fraction(-g02[1])), (Fraction(g12[0]), Fraction(-g12[1])), (acc[2] * scale_gram + loading, Fraction(0))],
    ]
    for i in range(3):
        for j in range(3):
            if i != j:
                matrix[i][j] = (matrix[i][j][0] * scale_gram, matrix[i][j][1] * scale_gram)
    vector = [(Fraction(acc[9 + 2 * i]) * scale_corr, Fraction(acc[10 + 2 * i]) * scale_corr) for i in range(3)]
    for column in range(3):
        for row in range(column + 1, 3):
            factor = cdiv(matrix[row][column], matrix[column][column])
            for k in range(column, 3):
                product = cmul(factor, matrix[column][k])
                matrix[row][k] = (matrix[row][k][0] - product[0], matrix[row][k][1] - product[1])
            product = cmul(factor, vector[column])
            vector[row] = (vector[row][0] - product[0], vector[row][1] - product[1])
    result = [None] * 3
    for row in (2, 1, 0):
        total = vector[row]
        for k in range(row + 1, 3):
            product = cmul(matrix[row][k], result[k])
            total = (total[0] - product[0], total[1] - product[1])
        result[row] = cdiv(total, matrix[row][row])
    weight_scale = Fraction(2) ** (e_gram - e_corr + 15)
    return [(w[0] * weight_scale, w[1] * weight_scale) for w in result]


def random_record(rng, bins=12, amplitude=3000, coupling=((0.3, 0.1), (-0.2, 0.05), (0.1, -0.1)), silent=()):
    total = [0] * 15
    for _ in range(bins):
        basis = []
        for branch in range(3):
            if branch in silent:
                basis.append((0, 0))
            else:
                basis.append((rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude)))
        y_re = sum(c[0] * b[0] - c[1] * b[1] for c, b in zip(coupling, basis)) + rng.gauss(0, 20)
        y_im = sum(c[0] * b[1] + c[1] * b[0] for c, b in zip(coupling, basis)) + rng.gauss(0, 20)
        y = (max(-32768, min(32767, round(y_re))), max(-32768, min(32767, round(y_im))))
        total = [a + b for a, b in zip(total, accum.entries(basis, y))]
    return total


def solver_failures(seed=5, count=200):
    rng = random.Random(seed)
    failures = []
    for _ in range(count):
        record = random_record(rng, amplitude=rng.choice([300, 3000, 20000]))
        scale = rng.choice([1, 7, 100])
        record = [v * scale for v in record]
        ok, weights = solver.solve(record, 64)
        if not ok:
            failures.append(f"pivot failed on {record}")
            continue
        exact = exact_solve(record, 64)
        for got, expected in zip(weights, exact):
            for part in range(2):
                target = max(-32768, min(32767, expected[part]))
                if abs(got[part] - target) > 2 + abs(target) * Fraction(1, 2 ** 14):
                    failures.append(f"weight {got} against {float(expected[0]):.2f},{float(expected[1]):.2f}")
    return failures


class SolverTest(unittest.TestCase):
    def test_against_exact(self):
        self.assertEqual(solver_failures(), [])

    def test_normalize(self):
        rng = random.Random(6)
        for _ in range(200):
            record = [v * rng.randint(1, 500) for v in random_record(rng)]
            inputs, e_gram, e_corr = solver.normalize(record, 0)
            largest = max(record[0:3]) * Fraction(2) ** e_gram
            self.assertTrue(2 ** 22 <= largest < 2 ** 23)
            self.assertEqual(inputs["A00"], float24.from_exact(record[0] * Fraction(2) ** e_gram))
            largest = max(abs(v) for v in record[9:15]) * Fraction(2) ** e_corr
            self.assertTrue(2 ** 22 <= largest < 2 ** 23)

    def test_zero_record(self):
        self.assertEqual(solver.solve([0] * 15, 0), (False, None))
        ok, weights = solver.solve([0] * 15, 64)
        self.assertTrue(ok)
        self.assertEqual(weights, [(0, 0)] * 3)

    def test_silent_branches(self):
        rng = random.Random(7)
        record = random_record(rng, silent=(2,))
        ok, weights = solver.solve(record, 64)
        self.assertTrue(ok)
        self.assertEqual(weights[2], (0, 0))
        self.assertEqual(solver.solve(record, 0)[0], False)
        record = random_record(rng, silent=(1, 2))
        ok, weights = solver.solve(record, 64)
        self.assertTrue(ok)
        self.assertEqual(weights[1:], [(0, 0), (0, 0)])

    def test_negative_pivot(self):
        record = [100, 100, 100, 200, 0, 0, 0, 0, 0, 50, 0, 0, 0, 0, 0]
        self.assertEqual(solver.solve(record, 0)[0], False)

    def test_detects_conjugate_error(self):
        with mock.patch.object(solver, "cjmul", solver.cmul):
            self.assertNotEqual(solver_failures(count=20), [])


if __name__ == "__main__":
    unittest.main()
