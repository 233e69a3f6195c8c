import random
import unittest

from model import channel_llrs, clean_iterations, clean_llrs, decode_frame, encode_payload, flip_bits
from model.bch import solve
from model.channel import llr_code, llr_pair
from model.decoder import hard, saturate
from model.tests.test_code import horner_syndromes


def random_frame(seed):
    generator = random.Random(seed)
    return encode_payload([[generator.getrandbits(1) for _ in range(113)] for _ in range(113)])


def flips_of(decoded, errors):
    return set(errors) if decoded else set()


# a second decoder, bit by bit and without tables
def reference_decode(llrs, iterations, weights, clean=None):
    codes = [[llr_code(llr) for llr in row] for row in llrs]
    accumulator = [[0] * 128 for _ in range(128)]
    column_result = [(False, set())] * 128
    for iteration in range(iterations):
        weight = weights[iteration]
        written = [[0] * 128 for _ in range(128)]
        y = [[0] * 128 for _ in range(128)]
        rows_ok = 0
        rows_clean = True
        for r in range(128):
            a1_row = []
            x_row = []
            for c in range(128):
                a = accumulator[r][c]
                vote_c = 0
                if iteration > 0:
                    y_previous = hard(weights[iteration - 1], codes[r][c], a)
                    decoded, flips = column_result[c]
                    if decoded:
                        vote_c = -1 if y_previous ^ (r in flips) else 1
                a1 = saturate(a + vote_c)
                a1_row.append(a1)
                x_row.append(hard(weight, codes[r][c], a1))
            decoded, errors = solve(*horner_syndromes(x_row))
            rows_ok += decoded
            rows_clean = rows_clean and decoded and not errors
            flips = flips_of(decoded, errors)
            for c in range(128):
                vote_r = (-1 if x_row[c] ^ (c in flips) else 1) if decoded else 0
                a2 = saturate(a1_row[c] + vote_r)
                written[r][c] = a2
                y[r][c] = hard(weight, codes[r][c], a2)
        cols_ok = 0
        cols_clean = True
        for c in range(128):
            decoded, errors = solve(*horner_syndromes([y[r][c] for r in range(128)]))
            cols_ok += decoded
            cols_clean = cols_clean and decoded and not errors
            column_result[c] = (decoded, flips_of(decoded, errors))
        accumulator = written
        if clean is not None:
            clean.append((rows_clean, cols_clean))

    out = []
    for r in range(128):
        out_row = []
        for c in range(128):
            decoded, flips = column_result[c]
            y_previous = hard(weights[iterations - 1], codes[r][c], accumulator[r][c])
            out_row.append(y_previous ^ (decoded and r in flips))
        out.append(out_row)
    return out, rows_ok, cols_ok


def frame_errors(out, frame):
    return [(r, c) for r in range(128) for c in range(128) if out[r][c] != frame[r][c]]


class LaneTest(unittest.TestCase):
    def test_hard(self):
        minus_zero = llr_code((1, 0))
        plus_zero = llr_code(0)
        self.assertEqual(hard(4, plus_zero, 0), 0)
        self.assertEqual(hard(4, minus_zero, 0), 1)
        self.assertEqual(hard(4, llr_code(3), -3), 0)
        self.assertEqual(hard(4, llr_code(-3), 3), 1)
        self.assertEqual(hard(5, llr_code(3), -3), 0)
        self.assertEqual(hard(3, llr_code(3), -3), 1)
        self.assertEqual(hard(0, llr_code(-2), 1), 0)
        self.assertEqual(hard(0, llr_code(-2), 0), 1)
        self.assertEqual(hard(15, llr_code(-1), 3), 1)
        self.assertEqual(hard(11, llr_code(-1), 3), 0)

    def test_saturate(self):
        self.assertEqual([saturate(v) for v in (-5, -3, 0, 3, 4)], [-3, -3, 0, 3, 3])

    def test_rejects_bad_configuration(self):
        llrs = clean_llrs([[0] * 128 for _ in range(128)])
        for iterations, weights in [(0, [4] * 4), (5, [4] * 5), (2, [4]), (1, [16])]:
            with self.assertRaises(ValueError):
                decode_frame(llrs, iterations, weights)


class ReferenceTest(unittest.TestCase):
    def test_against_lane_steps(self):
        frame = random_frame(21)
        cases = [
            (0.55, 4, [4, 4, 4, 4]),
            (0.6, 3, [1, 3, 6, 0]),
            (0.5, 2, [0, 15, 4, 4]),
        ]
        for sigma, iterations, weights in cases:
            with self.subTest(sigma=sigma, iterations=iterations, weights=weights):
                llrs = channel_llrs(frame, sigma, seed=iterations)
                clean = []
                self.assertEqual(decode_frame(llrs, iterations, weights), reference_decode(llrs, iterations, weights, clean))
                self.assertEqual(clean_iterations(llrs, iterations, weights), clean)

    def test_corrects_moderate_noise(self):
        frame = random_frame(22)
        llrs = channel_llrs(frame, 0.45, seed=3)
        out, rows_ok, cols_ok = decode_frame(llrs, 4, [2, 2, 3, 3])
        self.assertEqual(frame_errors(out, frame), [])
        self.assertEqual((rows_ok, cols_ok), (128, 128))


class DesignReviewTest(unittest.TestCase):
    # the failing row leaves its errors to the columns
    def test_r2_rows_0_126_127_of_one_column(self):
        frame = random_frame(1)
        for target in (0, 126, 127):
            with self.subTest(row=target):
                llrs = flip_bits(clean_llrs(frame, magnitude=1), [(target, 9), (target, 20), (target, 30)])
                out, rows_ok, cols_ok = decode_frame(llrs, 1, [4])
                self.assertEqual(frame_errors(out, frame), [])
                self.assertEqual((rows_ok, cols_ok), (127, 128))

    # a weight below 1.0 lets the row vote outweigh an LLR of magnitude 1 in
    # the first pass. At 1.0 the two tie and the error stays for one more pass.
    def test_r2_columns_0_126_127_of_one_row(self):
        frame = random_frame(2)
        for target in (0, 126, 127):
            with self.subTest(column=target):
                llrs = flip_bits(clean_llrs(frame, magnitude=1), [(9, target), (20, target), (30, target)])
                out, rows_ok, cols_ok = decode_frame(llrs, 1, [3])
                self.assertEqual(frame_errors(out, frame), [])
                self.assertEqual((rows_ok, cols_ok), (128, 128))

    def test_r3_different_pattern_in_every_column(self):
        frame = random_frame(3)
        pool = list(range(0, 128, 3))[:40]
        patterns = []
        for c in range(128):
            rows = {pool[c % 40], pool[(31 * c + c // 40 + 1) % 40]}
            if c % 5 == 0:
                rows = {pool[(c // 5) % 40]}
            patterns.append(frozenset(rows))
        self.assertEqual(len(set(patterns)), 128)

        positions = [(r, c) for c, rows in enumerate(patterns) for r in rows]
        per_row = {}
        for r, _ in positions:
            per_row[r] = per_row.get(r, 0) + 1
        self.assertGreaterEqual(min(per_row.values()), 3)

        llrs = flip_bits(clean_llrs(frame, magnitude=1), positions)
        out, rows_ok, cols_ok = decode_frame(llrs, 1, [4])
        self.assertEqual(frame_errors(out, frame), [])
        self.assertEqual(cols_ok, 128)
        self.assertLess(rows_ok, 128)

        out, rows_ok, cols_ok = decode_frame(llrs, 4, [4, 4, 4, 4])
        self.assertEqual(frame_errors(out, frame), [])

    def test_r4_confident_channel_error_leaves_corrected(self):
        frame = random_frame(4)
        row, column = next((r, c) for r in range(128) for c in range(128) if frame[r][c])
        llrs = flip_bits(clean_llrs(frame, magnitude=3), [(row, column)])
        self.assertEqual(llr_pair(llrs[row][column]), (0, 3))

        out, rows_ok, cols_ok = decode_frame(llrs, 4, [4, 4, 4, 4])
        self.assertEqual(frame_errors(out, frame), [])
        self.assertEqual((rows_ok, cols_ok), (128, 128))

        # the hard input alone ties at a saturated accumulator and keeps the error
        self.assertEqual(hard(4, llr_code(3), -3), 0)
