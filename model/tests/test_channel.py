import unittest

from model import channel_llrs, clean_llrs, flip_bits, hard_bits, set_magnitudes
from model.channel import MINUS_ZERO, llr_code, quantize

ZERO_FRAME = [[0] * 128 for _ in range(128)]


class QuantizerTest(unittest.TestCase):
    def test_bins(self):
        self.assertEqual(quantize(1.0), (0, 2))
        self.assertEqual(quantize(0.49), (0, 0))
        self.assertEqual(quantize(0.5), (0, 1))
        self.assertEqual(quantize(1.6), (0, 3))
        self.assertEqual(quantize(9.0), (0, 3))
        self.assertEqual(quantize(-0.2), MINUS_ZERO)
        self.assertEqual(quantize(-1.2), (1, 2))

    def test_codes(self):
        self.assertEqual(llr_code(MINUS_ZERO), 0b100)
        self.assertEqual(llr_code(0), 0b000)
        self.assertEqual(llr_code(-3), 0b111)
        self.assertEqual(llr_code((0, 2)), 0b010)
        with self.assertRaises(ValueError):
            llr_code(4)
        with self.assertRaises(ValueError):
            llr_code((2, 1))


class ChannelTest(unittest.TestCase):
    def test_seeded(self):
        first = channel_llrs(ZERO_FRAME, 0.5, seed=5)
        self.assertEqual(first, channel_llrs(ZERO_FRAME, 0.5, seed=5))
        self.assertNotEqual(first, channel_llrs(ZERO_FRAME, 0.5, seed=6))

    def test_noise_level(self):
        llrs = channel_llrs(ZERO_FRAME, 0.5, seed=1)
        errors = sum(map(sum, hard_bits(llrs)))
        # Q(2) is 2.3% of 16384 bits
        self.assertTrue(250 < errors < 500, errors)
        self.assertIn(MINUS_ZERO, [llr for row in llrs for llr in row])

    def test_noiseless(self):
        frame = [[(row + column) & 1 for column in range(128)] for row in range(128)]
        llrs = channel_llrs(frame, 0.0, seed=0)
        self.assertEqual(llrs, clean_llrs(frame, magnitude=2))

    def test_planting(self):
        llrs = clean_llrs(ZERO_FRAME)
        planted = set_magnitudes(flip_bits(llrs, [(3, 4), (5, 6)]), [(5, 6)], 0)
        self.assertEqual(planted[3][4], (1, 3))
        self.assertEqual(planted[5][6], MINUS_ZERO)
        self.assertEqual(planted[0][0], (0, 3))
        self.assertEqual(llrs[3][4], (0, 3))
