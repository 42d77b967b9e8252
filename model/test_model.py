import math
import random
import sys
import unittest
from fractions import Fraction
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import ste_model as model


def exact_round(value):
    return math.floor(value + Fraction(1, 2))


def flat_line(value):
    return np.full(model.SAMPLES, value, dtype=np.int64)


class SeedTables(unittest.TestCase):
    def test_rsqrt_seeds(self):
        self.assertEqual(len(model.RSQRT_SEEDS), 48)
        for i, seed in zip(range(16, 64), model.RSQRT_SEEDS):
            self.assertEqual(seed, math.floor(65536 * math.sqrt(64 / (i + 0.5)) + 0.5))
            self.assertTrue(model.fits_unsigned(seed, 17))

    def test_reciprocal_seeds(self):
        self.assertEqual(len(model.RECIPROCAL_SEEDS), 64)
        for i, seed in enumerate(model.RECIPROCAL_SEEDS):
            self.assertEqual(seed, math.floor(2 ** 24 / (129 + 2 * i) + 0.5))
            self.assertTrue(model.fits_unsigned(seed, 17))


class LagSums(unittest.TestCase):
    def test_against_plain_sums(self):
        rng = random.Random(19)
        track = [rng.randint(-32768, 32767) for _ in range(model.SAMPLES)]
        reference = [rng.randint(-32768, 32767) for _ in range(model.SAMPLES)]

        def sample(line, index):
            return line[index] if 0 <= index < model.SAMPLES else 0

        for kernel, center in [(0, -128), (0, 0), (1, -20), (15, 3), (30, 90), (31, 0), (31, 127), (31, -128)]:
            cross, reference_energy, track_energy = model.lag_sums(track, reference, kernel, center)
            start = 16 * kernel
            self.assertEqual(track_energy, sum(sample(track, start + i) ** 2 for i in range(32)))
            for j in range(model.POSITIONS):
                lag = center - 6 + j
                self.assertEqual(cross[j], sum(sample(track, start + i) * sample(reference, start + i + lag) for i in range(32)))
                self.assertEqual(reference_energy[j], sum(sample(reference, start + i + lag) ** 2 for i in range(32)))


class Normalization(unittest.TestCase):
    def test_every_mantissa(self):
        for mantissa in range(1 << 14, 1 << 16):
            shift, y = model.normalize(mantissa << 20)
            self.assertEqual(shift, 0)
            error = y / 65536 * math.sqrt(mantissa / 65536) - 1
            self.assertLess(abs(error), 4e-4)
            self.assertTrue(model.fits_unsigned(y, 17))

    def test_energy_range(self):
        energies = [1, 2, 3, (1 << 35), (1 << 36) - 1, 32 << 30]
        energies += [(1 << n) + delta for n in range(1, 35) for delta in (-1, 0, 1)]
        for energy in energies:
            shift, y = model.normalize(energy)
            error = y * math.sqrt(energy) * 2 ** shift / 2 ** 34 - 1
            self.assertLess(abs(error), 4e-4, energy)

    def test_zero_energy_rejected(self):
        with self.assertRaises(AssertionError):
            model.normalize(0)


class CorrelationAccuracy(unittest.TestCase):
    def test_close_to_float(self):
        rng = np.random.RandomState(3)
        worst = 0.0
        for n in range(600):
            amplitude = int(2 ** rng.uniform(0, 15))
            reference = rng.randint(-amplitude, amplitude + 1, model.SAMPLES)
            kind = n % 4
            if kind == 0:
                track = reference.copy()
            elif kind == 1:
                track = -reference
            elif kind == 2:
                track = np.roll(reference, rng.randint(-3, 4)) + rng.randint(-amplitude // 4 - 1, amplitude // 4 + 2, model.SAMPLES)
            else:
                track = rng.randint(-amplitude, amplitude + 1, model.SAMPLES)
            track = np.clip(track, -32768, 32767)
            kernel = rng.randint(0, 32)
            center = rng.randint(-20, 21)

            cross, reference_energy, track_energy = model.lag_sums(track, reference, kernel, center)
            for j in range(model.POSITIONS):
                rho = model.correlation(cross[j], track_energy, reference_energy[j])
                if track_energy and reference_energy[j]:
                    exact = cross[j] / math.sqrt(track_energy * reference_energy[j])
                    worst = max(worst, abs(rho / model.RHO_ONE - exact))
                else:
                    self.assertEqual(rho, 0)
        self.assertLess(worst, 16 / model.RHO_ONE)

    def test_identical_kernels_give_one(self):
        line = np.arange(model.SAMPLES) * 37 % 2001 - 1000
        cross, reference_energy, track_energy = model.lag_sums(line, line, 9, 0)
        rho = model.correlation(cross[6], track_energy, reference_energy[6])
        self.assertLessEqual(abs(rho - model.RHO_ONE), 2)


class Refinement(unittest.TestCase):
    def check(self, a, b, e):
        q = model.refine(a, b, e)
        denominator = 2 * (2 * b - a - e)
        if denominator == 0:
            self.assertEqual(q, 0)
            return
        self.assertLessEqual(abs(q - exact_round(Fraction(-64 * (a - e), denominator))), 1, (a, b, e))
        self.assertLessEqual(abs(q), 32)

    def test_random_triples(self):
        rng = random.Random(7)
        for _ in range(20000):
            b = rng.randint(1, model.RHO_ONE + 8)
            a = rng.randint(max(-model.RHO_ONE, b - rng.choice((4, 300, 40000))), b)
            e = rng.randint(max(-model.RHO_ONE, b - rng.choice((4, 300, 40000))), b)
            self.check(a, b, e)

    def test_extreme_triples(self):
        top = (1 << 17) - 1
        bottom = -(1 << 17)
        for a, b, e in [(0, 0, 0), (5, 5, 5), (1, 1, 0), (0, 1, 1), (0, 1, 0),
                        (top, top, bottom), (bottom, top, top), (bottom, top, bottom),
                        (top - 1, top, bottom), (16384, 16384, -16384), (-16384, 16384, 16384)]:
            self.check(a, b, e)

    def test_half_sample_signs(self):
        self.assertEqual(model.refine(1000, 1000, 0), -32)
        self.assertEqual(model.refine(0, 1000, 1000), 32)
        self.assertEqual(model.refine(500, 1000, 500), 0)

    def test_denominator_limit(self):
        with self.assertRaises(AssertionError):
            model.refine(1000, 0, 0)


class LeftNeighbour(unittest.TestCase):
    # rho 0.50, 0.10, 0.10, 0.30, 0.90, 0.40 at positions 0 to 5: the peak at 4 arrives in the beat
    # after its left neighbour
    def test_neighbour_from_the_previous_beat(self):
        rho = [round(value * model.RHO_ONE) for value in (0.50, 0.10, 0.10, 0.30, 0.90, 0.40)] + [0] * 6
        self.assertEqual(model.peak(rho), 4)
        self.assertEqual(model.refine(rho[3], rho[4], rho[5]), 3)
        self.assertEqual(model.refine(round(0.80 * model.RHO_ONE), rho[4], rho[5]), -21)

    def test_peak_list_follows_the_expected_words(self):
        import gen_cases

        reference = np.tile(np.arange(model.SAMPLES) * 37 % 2001 - 1000, (model.LINES, 1))
        first = np.roll(reference, 2, axis=1)
        first[5] = np.roll(reference[5], -3)
        second = first.copy()
        second[5] = np.roll(reference[5], -1)
        tracking, _ = gen_cases.run([reference, first, second], [0, 1, 2])
        peaks = gen_cases.peak_positions(tracking)
        self.assertEqual(len(peaks), 2 * model.LINES * model.KERNELS)
        self.assertEqual(peaks[(5 * 2 + 0) * model.KERNELS + 10], 9)
        self.assertEqual(peaks[(6 * 2 + 0) * model.KERNELS + 10], 4)
        self.assertEqual(peaks[(6 * 2 + 1) * model.KERNELS + 10], 6)
        self.assertEqual(peaks[(5 * 2 + 1) * model.KERNELS + 10], tracking[1][0][5][10].peak)
        self.assertNotEqual(tracking[1][0][5][10].peak, 9)


class ExactSeeds(unittest.TestCase):
    def test_y_is_the_seed(self):
        import gen_cases

        self.assertEqual(len(gen_cases.EXACT_MANTISSAS), 31)
        for mantissa in gen_cases.EXACT_MANTISSAS:
            seed = model.RSQRT_SEEDS[(mantissa >> 10) - 16]
            self.assertEqual(model.normalize(mantissa << 20), (0, seed))
            self.assertEqual(model.normalize(mantissa << 4), (8, seed))

    def test_fitted_kernels(self):
        import gen_cases

        rng = np.random.RandomState(5)
        track = rng.randint(-3000, 3001, size=(model.LINES, model.SAMPLES)).astype(np.int64)
        fitted = gen_cases.exact_track(track, rng)
        energies = [int(fitted[line, 16 * k:16 * k + 32] @ fitted[line, 16 * k:16 * k + 32])
                    for line in range(model.LINES) for k in range(model.KERNELS - 1)]
        exact = sum(gen_cases.exact_mantissa(energy) for energy in energies)
        self.assertGreater(exact, 0.95 * len(energies))

    def test_check_rejects_unfitted_frames(self):
        import gen_cases

        frames, tags = gen_cases.exact_seed(fit=False)
        tracking, tables = gen_cases.run(frames, tags)
        _, failures = gen_cases.check_exact_seed(frames, tracking, tables)
        self.assertEqual(failures, ["exact seeds in tracking frame 0", "exact seeds in tracking frame 1"])


class PeakAndTies(unittest.TestCase):
    def test_largest_wins(self):
        rho = [0] * 12
        rho[9] = 5
        self.assertEqual(model.peak(rho), 9)

    def test_tie_prefers_center(self):
        self.assertEqual(model.peak([7] * 12), 6)
        rho = [0] * 12
        rho[2] = rho[7] = 9
        self.assertEqual(model.peak(rho), 7)

    def test_tie_equal_distance_prefers_lower(self):
        rho = [0] * 12
        rho[5] = rho[7] = 9
        self.assertEqual(model.peak(rho), 5)
        rho = [0] * 12
        rho[0] = rho[11] = 3
        self.assertEqual(model.peak(rho), 11)
        rho = [0] * 12
        rho[1] = rho[11] = 3
        self.assertEqual(model.peak(rho), 1)
        rho[0] = 3
        self.assertEqual(model.peak(rho), 1)

    def test_negative_tie(self):
        self.assertEqual(model.peak([-4] * 12), 6)


class ResultWord(unittest.TestCase):
    def test_fields(self):
        self.assertEqual(model.result_word(-1, 0x80, 31, 0, True, False), 0xFFFF80FE)
        self.assertEqual(model.result_word(-8576, 0, 0, 5, False, True), 0xDE800001)
        self.assertEqual(model.result_word(8448, 255, 17, 31, False, False), 0x2100FF88)

    def test_center_rounding_and_clamp(self):
        self.assertEqual(model.new_center(-32), 0)
        self.assertEqual(model.new_center(-33), -1)
        self.assertEqual(model.new_center(31), 0)
        self.assertEqual(model.new_center(32), 1)
        self.assertEqual(model.new_center(8448), 127)
        self.assertEqual(model.new_center(-8576), -128)


class InvalidEstimates(unittest.TestCase):
    def test_zero_tracking_energy(self):
        reference = np.arange(model.SAMPLES) % 50 - 25
        track = np.zeros(model.SAMPLES, dtype=np.int64)
        result = model.estimate(*model.lag_sums(track, reference, 3, -9), -9, 10, 3)
        self.assertFalse(result.valid)
        self.assertEqual(result.track_energy, 0)
        self.assertEqual(result.new_center, -9)
        self.assertEqual(result.word, ((64 * -9) & 0xFFFF) << 16 | 10 << 3 | 1)

    def test_kernel_zero_keeps_first_flag(self):
        track = np.zeros(model.SAMPLES, dtype=np.int64)
        result = model.estimate(*model.lag_sums(track, track, 0, 0), 0, 2, 0)
        self.assertEqual(result.word, 2 << 3 | 0b101)

    def test_reference_blank_over_all_lags(self):
        reference = flat_line(3000)
        reference[150:200] = 0
        track = flat_line(-20)
        result = model.estimate(*model.lag_sums(track, reference, 10, 0), 0, 1, 10)
        self.assertGreater(result.track_energy, 0)
        self.assertFalse(any(result.reference_energy))
        self.assertFalse(result.valid)

    def test_negated_reference(self):
        reference = 4000 + (np.arange(model.SAMPLES) * 7 % 23) * 100
        track = -reference
        result = model.estimate(*model.lag_sums(track, reference, 12, 0), 0, 3, 12)
        self.assertLess(result.rho[result.peak], 0)
        self.assertFalse(result.valid)
        self.assertEqual(result.correlation, 0)

    def test_zero_peak_with_partial_reference(self):
        reference = flat_line(3000)
        reference[234:269] = 0
        track = flat_line(0)
        track[240:272] = -3000
        result = model.estimate(*model.lag_sums(track, reference, 15, 0), 0, 21, 15)
        self.assertEqual(result.reference_energy[:4], [0, 0, 0, 0])
        self.assertTrue(all(result.reference_energy[4:]))
        self.assertEqual(result.peak, 3)
        self.assertEqual(result.rho[3], 0)
        self.assertFalse(result.valid)


class ExtremeInputs(unittest.TestCase):
    def test_full_scale_negative(self):
        line = flat_line(-32768)
        for kernel in (0, 10, 31):
            cross, reference_energy, track_energy = model.lag_sums(line, line, kernel, 0)
            self.assertLessEqual(max(cross), 1 << 35)
            self.assertLessEqual(track_energy, 1 << 35)
            result = model.estimate(cross, reference_energy, track_energy, 0, 4, kernel)
            self.assertTrue(result.valid)
            self.assertEqual(result.correlation, 255)
            self.assertEqual(result.peak, 6)
        self.assertEqual(model.lag_sums(line, line, 10, 0)[0][6], 1 << 35)
        self.assertEqual(model.lag_sums(line, line, 31, 0)[2], 16 << 30)

    def test_opposite_full_scale(self):
        track = flat_line(32767)
        reference = flat_line(-32768)
        result = model.estimate(*model.lag_sums(track, reference, 20, 0), 0, 0, 20)
        self.assertEqual(min(result.cross), -32 * 32767 * 32768)
        self.assertFalse(result.valid)

    def test_all_zero(self):
        line = flat_line(0)
        result = model.estimate(*model.lag_sums(line, line, 5, 40), 40, 6, 5)
        self.assertFalse(result.valid)
        self.assertEqual(result.displacement, 2560)

    def test_single_samples(self):
        for value in (-32768, 32767, 1, -1):
            track = flat_line(0)
            reference = flat_line(0)
            track[16 * 7 + 5] = value
            reference[16 * 7 + 8] = value
            result = model.estimate(*model.lag_sums(track, reference, 7, 0), 0, 8, 7)
            self.assertTrue(result.valid)
            self.assertEqual(result.peak, 9)
            self.assertEqual(result.displacement, 192)
            self.assertEqual(result.correlation, 255)

    def test_kernel_31_tail(self):
        track = flat_line(1200)
        reference = flat_line(1200)
        cross, reference_energy, track_energy = model.lag_sums(track, reference, 31, 0)
        self.assertEqual(track_energy, 16 * 1200 ** 2)
        self.assertEqual(reference_energy[6], 16 * 1200 ** 2)
        self.assertEqual(reference_energy[0], 22 * 1200 ** 2)
        result = model.estimate(cross, reference_energy, track_energy, 0, 31, 31)
        self.assertTrue(result.valid)

    def test_center_clamps(self):
        track = flat_line(0)
        track[0:32] = 1000
        rising = 100 + 60 * np.arange(model.SAMPLES)
        result = model.estimate(*model.lag_sums(track, rising, 0, 127), 127, 0, 0)
        self.assertEqual((result.peak, result.edge, result.displacement, result.new_center), (11, True, 8448, 127))

        track = flat_line(0)
        track[320:352] = 1000
        falling = 60 * (260 - np.arange(model.SAMPLES))
        result = model.estimate(*model.lag_sums(track, falling, 20, -128), -128, 0, 20)
        self.assertEqual((result.peak, result.edge, result.displacement, result.new_center), (0, True, -8576, -128))


class PriorTableLayout(unittest.TestCase):
    def test_every_center_has_its_own_byte(self):
        seen = set()
        for line in range(model.LINES):
            for kernel in range(model.KERNELS):
                address, offset = model.PriorTable.location(line, kernel)
                self.assertLess(address, model.TABLE_WORDS)
                seen.add((address, offset))
        self.assertEqual(len(seen), 1024)

    def test_byte_write(self):
        table = model.PriorTable([0xA5A5A5A5] * model.TABLE_WORDS)
        table.write(9, 6, -3)
        self.assertEqual(table.words[73], 0xA5FDA5A5)
        self.assertEqual(table.read(9, 6), -3)
        self.assertEqual(table.read(9, 7), -91)
        self.assertEqual(sum(word != 0xA5A5A5A5 for word in table.words), 1)


class Ensembles(unittest.TestCase):
    def test_centers_follow_previous_frame(self):
        rng = np.random.RandomState(11)
        base = rng.randint(-9000, 9001, (model.LINES, model.SAMPLES + 64))
        smooth = (base[:, :-2] + 2 * base[:, 1:-1] + base[:, 2:]) // 4
        reference = smooth[:, 32:32 + model.SAMPLES]
        first = smooth[:, 36:36 + model.SAMPLES]
        second = smooth[:, 40:40 + model.SAMPLES]

        junk = model.PriorTable([random.Random(5).getrandbits(32) for _ in range(model.TABLE_WORDS)])
        tracker = model.Tracker(junk)
        self.assertIsNone(tracker.frame(reference, 0))
        one = tracker.frame(first, 1)
        two = tracker.frame(second, 2)
        self.assertTrue(all(result.center == 0 for row in one for result in row))
        self.assertEqual(one[3][10].new_center, 4)
        self.assertEqual(two[3][10].center, 4)
        self.assertEqual(two[3][10].peak, 10)
        self.assertLessEqual(abs(two[3][10].displacement - 512), 8)
        self.assertEqual(junk.read(3, 10), 8)

        words = model.process([reference, first, second], [0, 1, 2])
        self.assertEqual(len(words), model.LINES)
        self.assertEqual(words[3][:32], [result.word for result in one[3]])
        self.assertEqual(words[3][32:], [result.word for result in two[3]])

        again = model.Tracker(junk)
        again.frame(reference, 0)
        self.assertEqual([r.word for r in again.frame(first, 7)[3]], words[3][:32])

    def test_center_runs_into_clamp(self):
        reference = np.tile(100 + 60 * np.arange(model.SAMPLES), (model.LINES, 1))
        track = np.full((model.LINES, model.SAMPLES), 1000)
        tracker = model.Tracker()
        tracker.frame(reference, 0)
        centers = []
        for frame in range(27):
            result = tracker.frame(track, 1 + frame)[0][0]
            centers.append(result.new_center)
        self.assertEqual(centers[:3], [5, 10, 15])
        self.assertEqual(centers[-2:], [127, 127])
        self.assertEqual(centers, sorted(centers))
        self.assertEqual(result.displacement, 8448)
        self.assertEqual(tracker.table.read(0, 0), 127)

    def test_tracking_needs_reference(self):
        with self.assertRaises(AssertionError):
            model.Tracker().frame(np.zeros((32, 512), dtype=np.int64), 1)


if __name__ == "__main__":
    unittest.main()
