"""Self-tests of the reference model."""

import sys
import unittest
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
import ssw_model as model  # noqa: E402


def relative_error(x):
    y, e = model.reciprocal(x)
    return abs(y * x / 2.0 ** (16 + e) - 1.0)


def sums_of(indices, deviations, amplitudes):
    return (len(indices), sum(indices), sum(i * i for i in indices), sum(deviations),
            sum(i * t for i, t in zip(indices, deviations)), sum(amplitudes),
            sum(i * a for i, a in zip(indices, amplitudes)))


class Reciprocal(unittest.TestCase):

    def test_error_with_exact_fraction(self):
        # Inputs below 2**13 have an exact 12-bit fraction
        worst = max(relative_error(x) for x in range(1, 1 << 13))
        self.assertLess(worst, 0.000475)
        self.assertGreater(worst, 0.00047)

    def test_error_with_truncated_fraction(self):
        # Wider inputs lose fraction bits to truncation, which adds up to 2**-12
        rng = np.random.default_rng(1)
        samples = [int(x) for x in rng.integers(1 << 13, 1 << 23, 200000)]
        samples += [(1 << e) * 2 - 1 for e in range(13, 23)]
        worst = max(relative_error(x) for x in samples)
        self.assertLess(worst, 0.000475 + 2.0 ** -12)

    def test_powers_of_two(self):
        for e in range(24):
            self.assertEqual(model.reciprocal(1 << e), (model.RECIPROCAL_B[0], e))

    def test_zero(self):
        self.assertEqual(model.reciprocal(0), (model.RECIPROCAL_B[0], 0))


class Acceptance(unittest.TestCase):

    def window(self, values, half_width=1, threshold=1000):
        # Values run from the left guard to the right guard around E
        correlation = np.zeros(40, dtype=np.int64)
        expected = 20
        correlation[expected - half_width - 1:expected + half_width + 2] = values
        peak, middle, left, right, outcome = model.judge_window(
            correlation, expected, half_width, threshold)
        return peak - expected, outcome, model.interpolate(middle, left, right)

    def test_flat_top_midway(self):
        offset, outcome, delta = self.window([0, 900, 1200, 1200, 900])
        self.assertEqual((offset, outcome, delta), (0, model.ACCEPTED, 128))

    def test_flat_top_on_left_guard(self):
        offset, outcome, _ = self.window([1200, 1200, 900, 800, 700], half_width=1)
        self.assertEqual((offset, outcome), (-1, model.LEFT_NOT_BELOW))

    def test_flat_top_on_right_guard(self):
        offset, outcome, delta = self.window([700, 800, 900, 1200, 1200], half_width=1)
        self.assertEqual((offset, outcome, delta), (1, model.ACCEPTED, 128))

    def test_peak_on_guard(self):
        self.assertEqual(self.window([1300, 1200, 900, 800, 700])[1], model.LEFT_NOT_BELOW)
        self.assertEqual(self.window([700, 800, 900, 1200, 1300])[1], model.RIGHT_ABOVE)

    def test_threshold(self):
        self.assertEqual(self.window([0, 900, 1000, 900, 0])[1], model.BELOW_THRESHOLD)
        self.assertEqual(self.window([0, 900, 1001, 900, 0])[1], model.ACCEPTED)

    def test_earliest_of_equal_maxima(self):
        offset, outcome, delta = self.window([0, 1200, 1100, 1200, 0])
        self.assertEqual((offset, outcome), (-1, model.ACCEPTED))
        self.assertEqual(delta, model.interpolate(1200, 0, 1100))

    def test_offset_sign_and_clamp(self):
        self.assertEqual(model.interpolate(1000, 1000 - 1, 1000 - 1), 0)
        self.assertLess(model.interpolate(1000, 900, 100), 0)
        self.assertGreater(model.interpolate(1000, 100, 900), 0)
        for left in range(0, 1000, 37):
            for right in range(0, 1001, 41):
                self.assertLessEqual(abs(model.interpolate(1000, left, right)), 128)


class Sums(unittest.TestCase):

    def determinant(self, indices):
        count, sum_index, sum_index_squared = sums_of(indices, [], [])[:3]
        return count * sum_index_squared - sum_index * sum_index

    def test_true_indices(self):
        without_ten = [i for i in range(64) if i != 10]
        self.assertEqual(self.determinant(without_ten), 1346336)
        self.assertEqual(self.determinant(list(range(63))), 1312416)
        self.assertEqual(self.determinant([7]), 0)

    def test_fewer_than_two_is_invalid(self):
        for indices in ([], [7]):
            sums = sums_of(indices, [100] * len(indices), [500] * len(indices))
            self.assertEqual(model.fit(*sums, 64, 1), (False, 0, 0))

    def test_amplitude_minimum(self):
        sums = sums_of([1, 2], [0, 0], [100, 100])
        self.assertTrue(model.fit(*sums, 4, 200)[0])
        self.assertFalse(model.fit(*sums, 4, 201)[0])
        sums = sums_of([1, 2], [0, 0], [-200, 100])
        self.assertFalse(model.fit(*sums, 4, 0)[0])

    def test_line_is_recovered(self):
        indices = list(range(64))
        deviations = [256 * 2 + 4 * i for i in indices]
        valid, time, _ = model.fit(*sums_of(indices, deviations, [300] * 64), 64, 1)
        self.assertTrue(valid)
        self.assertLessEqual(abs(time - (512 + 4 * 31.5)), 1)

    def test_centroid(self):
        indices = list(range(16))
        amplitudes = [100 if i == 12 else 0 for i in indices]
        _, _, position = model.fit(*sums_of(indices, [0] * 16, amplitudes), 16, 1)
        self.assertLessEqual(abs(position - (256 * 12 - 128 * 15)), 1)


class Stability(unittest.TestCase):

    def test_one_missed_mark_moves_time_by_a_rounding_step(self):
        marks = 64
        for deviation in range(-900, 901, 7):
            full = model.fit(*sums_of(list(range(marks)), [deviation] * marks, [300] * marks),
                             marks, 1)[1]
            self.assertLessEqual(abs(full - deviation), 1)
            for missed in (0, 10, 31, marks - 1):
                indices = [i for i in range(marks) if i != missed]
                reduced = model.fit(*sums_of(indices, [deviation] * len(indices),
                                             [300] * len(indices)), marks, 1)[1]
                self.assertLessEqual(abs(reduced - full), 1, (deviation, missed))


class Samples(unittest.TestCase):

    def test_lanes(self):
        positions = np.array([-32, -1, 0, 31, 5, -6, 7, -8])
        words = model.pack_samples(positions)
        self.assertEqual(words[0] & 63, 32)
        self.assertTrue(np.array_equal(model.unpack_samples(words), positions))

    def test_correlation_alignment(self):
        samples = np.zeros(64, dtype=np.int64)
        samples[40] = 1
        taps = list(range(1, model.SYNC_TAPS + 1))
        correlation = model.correlate(samples, taps)
        # Coefficient 0 meets the oldest sample, so a lone sample reaches c[40] through the last tap
        self.assertEqual(correlation[40], model.SYNC_TAPS)
        self.assertEqual(correlation[40 + model.SYNC_TAPS - 1], 1)
        self.assertEqual(correlation[39], 0)


if __name__ == "__main__":
    unittest.main()
