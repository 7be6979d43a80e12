import random
import unittest
from unittest import mock

import accum
import subtract


def random_pair(rng, amplitude=32768):
    return (rng.randint(-amplitude, amplitude - 1), rng.randint(-amplitude, amplitude - 1))


def forgetting_failures():
    failures = []
    # values decay to zero under every FORGET below 1.0, from either sign
    for forget in (0xFD71, 0xFFFF, 0x8000):
        for start in (1, -1, 37, -37, 1000):
            value = [start] + [0] * 14
            for _ in range(3000):
                value = accum.writeback(value, [0] * 15, forget)
                if value[0] == 0:
                    break
            if value[0] != 0:
                failures.append(f"FORGET 0x{forget:04X} leaves {value[0]} from {start}")
    return failures


class AccumTest(unittest.TestCase):
    def test_product(self):
        rng = random.Random(8)
        for _ in range(5000):
            x, y = random_pair(rng)
            self.assertEqual(accum.prod(x, y), (x * y + 8192) // 16384)
            self.assertEqual(accum.prod(x, y), accum.prod(y, x))
            self.assertTrue(-2 ** 17 <= accum.prod(x, y) < 2 ** 17)
        self.assertEqual(accum.prod(-32768, -32768), 65536)

    def test_hermitian_identities(self):
        rng = random.Random(9)
        for _ in range(2000):
            basis = [random_pair(rng) for _ in range(3)]
            entries = accum.entries(basis, basis[0])
            self.assertTrue(all(v >= 0 for v in entries[0:3]))
            self.assertEqual(entries[9], entries[0])
            self.assertEqual(entries[10], 0)
            self.assertEqual((entries[11], entries[12]), (entries[3], -entries[4]))
            self.assertEqual((entries[13], entries[14]), (entries[5], -entries[6]))
            self.assertTrue(all(-2 ** 18 <= v < 2 ** 18 for v in entries))
            swapped = accum.entries([basis[1], basis[0], basis[2]], basis[2])
            self.assertEqual((swapped[3], swapped[4]), (entries[3], -entries[4]))

    def test_writeback(self):
        self.assertEqual(accum.writeback([5, -5] + [0] * 13, [1] * 15, 0), [1] * 15)
        self.assertEqual(accum.writeback([3, -3] + [0] * 13, [0] * 15, 0x8000)[0:2], [1, -1])
        top = accum.RECORD_MAX
        self.assertEqual(accum.writeback([top - 10] + [0] * 14, [10] + [0] * 14, 0xFFFF)[0], ((top - 10) * 0xFFFF >> 16) + 10)
        result, shifted = accum.writeback_detail([top] + [-7] * 14, [2000] + [-3] * 14, 0xFFFF)
        self.assertTrue(shifted)
        self.assertEqual(result[1], (-6 - 3) >> 1)
        self.assertTrue(all(accum.RECORD_MIN <= v <= accum.RECORD_MAX for v in result))
        result, shifted = accum.writeback_detail([accum.RECORD_MIN + 5] + [0] * 14, [-2 ** 20] + [0] * 14, 0xFFFF)
        self.assertTrue(shifted)

    def test_forgetting_decays(self):
        self.assertEqual(forgetting_failures(), [])

    def test_detects_rounded_forgetting(self):
        def nearest(value, forget):
            return (value * forget + 0x8000) >> 16

        with mock.patch.object(accum, "_trunc_scale", nearest):
            self.assertNotEqual(forgetting_failures(), [])


class SubtractTest(unittest.TestCase):
    def test_zero_weights(self):
        rng = random.Random(10)
        for _ in range(1000):
            y = random_pair(rng)
            basis = [random_pair(rng) for _ in range(3)]
            self.assertEqual(subtract.clean(y, basis, [(0, 0)] * 3), y)

    def test_unit_weight(self):
        rng = random.Random(11)
        for _ in range(1000):
            b = random_pair(rng, 10000)
            out = subtract.clean(b, [b, (0, 0), (0, 0)], [(32767, 0), (0, 0), (0, 0)])
            self.assertLessEqual(max(abs(out[0]), abs(out[1])), 1)

    def test_rounding_and_saturation(self):
        self.assertEqual(subtract.clean((0, 0), [(1, 0)] * 3, [(8192, 0), (0, 0), (0, 0)]), (0, 0))
        # p = -65534 for both parts, so s = (131068, -2)
        self.assertEqual(subtract.clean((32767, -32768), [(32767, 32767), (0, 0), (0, 0)], [(-32768, 0), (0, 0), (0, 0)]),
                         (32767, -1))
        self.assertEqual(subtract.clean((-32768, 0), [(32767, 0), (0, 0), (0, 0)], [(32767, 0), (0, 0), (0, 0)]),
                         (-32768, 0))
        self.assertEqual(subtract.branch_product((-32768, 32767), (-32768, -32768)), (131070, 2))


if __name__ == "__main__":
    unittest.main()
