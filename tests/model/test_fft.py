import cmath
import math
import random
import unittest
from unittest import mock

import fft


def exact_dft(x, k):
    total = 0j
    for n, (re, im) in enumerate(x):
        total += complex(re, im) * cmath.exp(-2j * math.pi * ((n * k) % fft.SIZE) / fft.SIZE)
    return total


def error_bound(fft_scale):
    # worst case per pass: half an LSB of rounding per component, and the twiddle error
    # (0.71 of 32768) on a butterfly sum of up to four full-scale values
    bound = 0.0
    for p in range(fft.PASSES):
        shift = (fft_scale >> (2 * p)) & 3
        gain = 1.0
        for later in range(p + 1, fft.PASSES):
            gain *= 4 / 2 ** ((fft_scale >> (2 * later)) & 3)
        bound += (math.sqrt(0.5) + 4 * math.sqrt(2) * 0.71 / 2 ** shift) * gain
    return bound


def rms_estimate(fft_scale):
    # uniform rounding noise of each pass, grown in power by 4 / 4**s in every later pass
    variance = 0.0
    for p in range(fft.PASSES):
        gain = 1.0
        for later in range(p + 1, fft.PASSES):
            gain *= 4 / 4 ** ((fft_scale >> (2 * later)) & 3)
        variance += gain / 6
    return math.sqrt(variance)


def fft_failures(transform, seed=1):
    failures = []
    rng = random.Random(seed)
    for fft_scale, amplitude in ((0x2AA, 8000), (0x155, 300), (0x156, 600), (0x000, 8)):
        total_shift = sum((fft_scale >> (2 * p)) & 3 for p in range(fft.PASSES))
        x = [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude)) for _ in range(fft.SIZE)]
        y = transform(x, fft_scale)
        bound = error_bound(fft_scale)
        squared = 0.0
        checked = list(range(0, fft.SIZE, 7)) + [1, 255, 256, 511, 512, 767, 1023]
        for k in checked:
            expected = exact_dft(x, k) / 2 ** total_shift
            got = complex(*y[fft.digitrev(k)])
            error = abs(got - expected)
            squared += error ** 2
            if error > bound:
                failures.append(f"FFT_SCALE 0x{fft_scale:03X} bin {k}: error {error:.2f} above {bound:.2f}")
                break
        rms = math.sqrt(squared / len(checked))
        if rms > 1.5 * rms_estimate(fft_scale) + 0.5:
            failures.append(f"FFT_SCALE 0x{fft_scale:03X}: rms error {rms:.2f} LSB")
    return failures


class FftTest(unittest.TestCase):
    def test_quarter_table(self):
        table = fft.quarter_table()
        self.assertEqual(len(table), 257)
        self.assertEqual(table[0], 32767)
        self.assertEqual(table[256], 0)
        for r, value in enumerate(table):
            exact = 32768 * math.cos(2 * math.pi * r / 1024)
            self.assertLessEqual(abs(min(exact, 32767) - value), 0.5 + 1e-9)
            # no entry may sit near a rounding tie, where the table script and the model could disagree
            self.assertGreater(abs(exact - math.floor(exact) - 0.5), 1e-6)

    def test_twiddle(self):
        for k in range(766):
            cos_value, sin_value = fft.twiddle(k)
            expected = 32768 * cmath.exp(-2j * math.pi * k / 1024)
            self.assertLessEqual(abs(cos_value - expected.real), 1.0)
            self.assertLessEqual(abs(sin_value - expected.imag), 1.0)

    def test_digitrev(self):
        values = [fft.digitrev(k) for k in range(1024)]
        self.assertEqual(sorted(values), list(range(1024)))
        self.assertTrue(all(fft.digitrev(v) == k for k, v in enumerate(values)))
        self.assertEqual(fft.digitrev(1), 256)

    def test_impulse(self):
        x = [(0, 0)] * 1024
        x[0] = (1000, -500)
        self.assertEqual(set(fft.fft(x, 0)), {(1000, -500)})

    def test_against_dft(self):
        self.assertEqual(fft_failures(fft.fft), [])

    def test_saturation(self):
        x = [(32767, 32767)] * 1024
        y = fft.fft(x, 0)
        self.assertEqual(y[0], (32767, 32767))

    def test_detects_wrong_twiddle(self):
        original = fft.twiddle

        def conjugate(k):
            cos_value, sin_value = original(k)
            return cos_value, -sin_value

        with mock.patch.object(fft, "twiddle", conjugate):
            self.assertNotEqual(fft_failures(fft.fft), [])

    def test_detects_wrong_rounding(self):
        with mock.patch.object(fft, "scale", lambda value, shift: fft.saturate16(value >> (15 + shift))):
            self.assertNotEqual(fft_failures(fft.fft), [])


if __name__ == "__main__":
    unittest.main()
