import itertools
import random
import unittest

from model import field
from model.bch import decode_word, encode_payload, solve, syndromes, to_word
from model.field import ANTILOG, multiply, power


def horner_syndromes(bits):
    s1 = s3 = parity = bits[0]
    alpha_cubed = power(2, 3)
    for index in range(1, 127):
        s1 = multiply(s1, 2) ^ bits[index]
        s3 = multiply(s3, alpha_cubed) ^ bits[index]
        parity ^= bits[index]
    return s1, s3, parity ^ bits[127]


def word_of(*indices):
    word = 0
    for index in indices:
        word ^= 1 << index
    return word


class FieldTest(unittest.TestCase):
    def test_tables(self):
        self.assertEqual(ANTILOG[1], 0b0000010)
        self.assertEqual(ANTILOG[7], 0b0001001)
        self.assertEqual(sorted(ANTILOG[:127]), list(range(1, 128)))
        for value in range(1, 128):
            self.assertEqual(ANTILOG[field.LOG[value]], value)

    def test_half_root(self):
        self.assertEqual(len(field.HALF_ROOT), 64)
        for c, root in field.HALF_ROOT.items():
            self.assertEqual(field.trace(c), 0)
            self.assertEqual(multiply(root, root) ^ root, c)


class SyndromeTest(unittest.TestCase):
    def test_matches_horner(self):
        generator = random.Random(3)
        for _ in range(200):
            bits = [generator.getrandbits(1) for _ in range(128)]
            self.assertEqual(syndromes(to_word(bits)), horner_syndromes(bits))

    def test_r2_index_0_126_127_apart(self):
        self.assertEqual(syndromes(word_of(0)), (ANTILOG[126], ANTILOG[3 * 126 % 127], 1))
        self.assertEqual(syndromes(word_of(126)), (1, 1, 1))
        self.assertEqual(syndromes(word_of(127)), (0, 0, 1))
        for index in (0, 126, 127):
            self.assertEqual(decode_word(word_of(index)), (True, word_of(index)))


class SolverTest(unittest.TestCase):
    def test_no_error(self):
        self.assertEqual(solve(0, 0, 0), (True, ()))

    def test_error_in_parity_bit(self):
        self.assertEqual(solve(0, 0, 1), (True, (127,)))
        self.assertEqual(decode_word(word_of(127)), (True, word_of(127)))

    def test_s1_zero_s3_not_zero(self):
        for parity in (0, 1):
            self.assertEqual(solve(0, 5, parity), (False, ()))

        # three locators that add to zero
        first, second = ANTILOG[10], ANTILOG[40]
        third = first ^ second
        indices = [126 - field.LOG[locator] for locator in (first, second, third)]
        s1, s3, parity = syndromes(word_of(*indices))
        self.assertEqual(s1, 0)
        self.assertNotEqual(s3, 0)
        self.assertEqual(decode_word(word_of(*indices)), (False, 0))
        self.assertEqual(decode_word(word_of(*indices, 127)), (False, 0))

    def test_single_error_odd_parity(self):
        for index in range(127):
            s1, s3, parity = syndromes(word_of(index))
            self.assertEqual(s3, power(s1, 3))
            self.assertEqual(parity, 1)
            self.assertEqual(solve(s1, s3, parity), (True, (index,)))

    def test_single_error_even_parity(self):
        for index in range(127):
            s1, s3, parity = syndromes(word_of(index, 127))
            self.assertEqual(parity, 0)
            self.assertEqual(solve(s1, s3, parity), (True, (index, 127)))

    def test_two_errors(self):
        for first, second in itertools.combinations(range(127), 2):
            word = word_of(first, second)
            s1, s3, parity = syndromes(word)
            self.assertNotEqual(s3, power(s1, 3))
            self.assertEqual(solve(s1, s3, parity), (True, (first, second)))
            self.assertEqual(decode_word(word), (True, word))

    def test_locator_without_roots(self):
        no_roots = [c for c in range(2, 128) if field.trace(c) == 1]
        self.assertTrue(no_roots)
        for s1 in (1, ANTILOG[33]):
            for c in no_roots[:8]:
                s3 = multiply(c ^ 1, power(s1, 3))
                self.assertEqual(solve(s1, s3, 0), (False, ()))

        # three errors with even parity can reach this row
        found = 0
        for indices in itertools.combinations(range(0, 127, 5), 3):
            s1, s3, parity = syndromes(word_of(*indices, 127))
            if s1 and s3 != power(s1, 3):
                c = field.divide(s3, power(s1, 3)) ^ 1
                if field.trace(c):
                    self.assertEqual(solve(s1, s3, parity), (False, ()))
                    found += 1
        self.assertGreater(found, 0)

    def test_parity_disagrees(self):
        for first, second in [(0, 1), (3, 90), (125, 126)]:
            word = word_of(first, second, 127)
            s1, s3, parity = syndromes(word)
            self.assertEqual(parity, 1)
            self.assertEqual(solve(s1, s3, parity), (False, ()))
            self.assertEqual(decode_word(word), (False, 0))

    def test_three_errors_never_miscorrect(self):
        for indices in itertools.combinations(range(0, 128, 4), 3):
            decoded, _ = decode_word(word_of(*indices))
            self.assertFalse(decoded)


class EncoderTest(unittest.TestCase):
    def test_round_trip(self):
        generator = random.Random(11)
        payload = [[generator.getrandbits(1) for _ in range(113)] for _ in range(113)]
        frame = encode_payload(payload)

        self.assertEqual(len(frame), 128)
        for row in range(113):
            self.assertEqual(frame[row][:113], payload[row])
        for row in frame:
            self.assertEqual(syndromes(to_word(row)), (0, 0, 0))
        for column in range(128):
            bits = [frame[row][column] for row in range(128)]
            self.assertEqual(syndromes(to_word(bits)), (0, 0, 0))

    def test_rejects_wrong_size(self):
        with self.assertRaises(ValueError):
            encode_payload([[0] * 113] * 112)
