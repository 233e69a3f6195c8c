import random
import unittest

from model import (
    MARKER_BEAT,
    channel_llrs,
    clean_iterations,
    clean_llrs,
    config_word,
    decode_frame_status,
    flip_bits,
    llr_beats,
    set_magnitudes,
    status_fields,
    stream_model,
)
from model.bch import PARITY_INDEX, decode_word
from model.stream import status_word
from model.tests.test_decoder import random_frame, reference_decode

LATE_WEIGHTS = [4, 4, 4, 3]


def single_error(frame, row, column, magnitude):
    return flip_bits(set_magnitudes(clean_llrs(frame, 2), [(row, column)], magnitude), [(row, column)])


def diagonal_errors(frame, seed, count, magnitude):
    generator = random.Random(seed)
    positions = list(zip(generator.sample(range(128), count), generator.sample(range(128), count)))
    return set_magnitudes(flip_bits(clean_llrs(frame, 2), positions), positions, magnitude)


def weight_six_codeword(seed):
    generator = random.Random(seed)
    while True:
        indices = generator.sample(range(128), 5)
        decoded, flips = decode_word(sum(1 << index for index in indices))
        extra = flips.bit_length() - 1
        if decoded and flips.bit_count() == 1 and extra not in indices:
            return sorted(indices + [extra])


def frame_beats(llrs):
    words = llr_beats(llrs)
    return [(word, 0, int(index == len(words) - 1)) for index, word in enumerate(words)]


def statuses(output):
    return [status_fields(data) for status, data in output[1:] if status]


# a frame that first converges in iteration 1, 2, 3 and 4 under LATE_WEIGHTS
def converging_frames():
    return {
        1: clean_llrs(random_frame(31), 2),
        2: single_error(random_frame(32), 50, 77, 0),
        3: diagonal_errors(random_frame(33), 33, 20, 2),
        4: diagonal_errors(random_frame(34), 34, 20, 3),
    }


class ConvergedIterationTest(unittest.TestCase):
    def test_first_clean_iteration_for_each_count(self):
        for first, llrs in converging_frames().items():
            for iterations in range(1, 5):
                with self.subTest(first=first, iterations=iterations):
                    _, _, _, converged = decode_frame_status(llrs, iterations, LATE_WEIGHTS)
                    self.assertEqual(converged, first if first <= iterations else 0)

    def test_later_clean_iterations_keep_the_first(self):
        clean = clean_iterations(clean_llrs(random_frame(35), 1), 4, [4, 4, 4, 4])
        self.assertEqual(clean, [(True, True)] * 4)
        self.assertEqual(decode_frame_status(clean_llrs(random_frame(35), 1), 4, [4, 4, 4, 4])[3], 1)

    def test_no_channel_error(self):
        frame = random_frame(36)
        for magnitude in range(4):
            with self.subTest(magnitude=magnitude):
                out_bits, rows_ok, cols_ok, converged = decode_frame_status(clean_llrs(frame, magnitude), 1, [4])
                self.assertEqual((out_bits, rows_ok, cols_ok, converged), (frame, 128, 128, 1))

    def test_never_decodes(self):
        llrs = channel_llrs(random_frame(37), 0.8, seed=37)
        for iterations in range(1, 5):
            with self.subTest(iterations=iterations):
                _, rows_ok, cols_ok, converged = decode_frame_status(llrs, iterations, [4, 4, 4, 4])
                self.assertEqual(converged, 0)
                self.assertLess(rows_ok, 64)
                self.assertLess(cols_ok, 64)

    # the column solves undo the row codeword, and the two votes cancel in every iteration
    def test_rows_clean_columns_not(self):
        frame = random_frame(38)
        llrs = flip_bits(clean_llrs(frame, 2), [(90, column) for column in weight_six_codeword(38)])
        self.assertEqual(clean_iterations(llrs, 4, [4, 4, 4, 4]), [(True, False)] * 4)
        self.assertEqual(decode_frame_status(llrs, 4, [4, 4, 4, 4])[3], 0)

    # the row fails first, then is a clean codeword, and the lower weight lets the columns win
    def test_rows_clean_columns_not_then_converged(self):
        frame = random_frame(39)
        columns = weight_six_codeword(39)
        extra = [column for column in (3, 40, 101, 2, 64, 88) if column not in columns][:3]
        word = sum(frame[17][column] << column for column in range(128)) ^ sum(1 << column for column in columns + extra)
        self.assertFalse(decode_word(word)[0])
        llrs = set_magnitudes(clean_llrs(frame, 2), [(17, column) for column in columns], 1)
        llrs = set_magnitudes(llrs, [(17, column) for column in extra], 0)
        llrs = flip_bits(llrs, [(17, column) for column in columns + extra])
        self.assertEqual(clean_iterations(llrs, 3, [4, 4, 3]), [(False, False), (True, False), (True, True)])
        self.assertEqual(decode_frame_status(llrs, 3, [4, 4, 3])[3], 3)
        self.assertEqual(decode_frame_status(llrs, 2, [4, 4])[3], 0)

    # the row vote mends the bit before the column solve
    def test_columns_clean_rows_not(self):
        frame = random_frame(40)
        for row, column in [(0, 5), (127, 60), (64, PARITY_INDEX)]:
            with self.subTest(row=row, column=column):
                llrs = single_error(frame, row, column, 0)
                self.assertEqual(clean_iterations(llrs, 2, [4, 4]), [(False, True), (True, True)])
                self.assertEqual(decode_frame_status(llrs, 1, [4])[3], 0)
                self.assertEqual(decode_frame_status(llrs, 2, [4, 4])[3], 2)

    # decoded with the parity bit as its only error position, which is not clean
    def test_parity_only_error(self):
        self.assertEqual(decode_word(1 << PARITY_INDEX), (True, 1 << PARITY_INDEX))
        llrs = single_error(random_frame(41), 30, PARITY_INDEX, 3)
        self.assertEqual(clean_iterations(llrs, 1, [4]), [(False, False)])

    def test_against_reference(self):
        cases = [(frame, LATE_WEIGHTS) for frame in converging_frames().values()]
        cases.append((channel_llrs(random_frame(42), 0.42, seed=5036), [4, 4, 4, 4]))
        for number, (llrs, weights) in enumerate(cases):
            with self.subTest(case=number):
                clean = []
                reference_decode(llrs, 4, weights, clean)
                self.assertEqual(clean_iterations(llrs, 4, weights), clean)


class ConvergedFieldTest(unittest.TestCase):
    def test_bits_7_to_5(self):
        for converged in range(5):
            with self.subTest(converged=converged):
                self.assertEqual(status_word(0, 0, 0, 0, 0, 0, 0, converged), converged << 5)
        word = status_word(1, 4, 255, 128, 128, 0xFFFF, 0x7FFF, 7)
        self.assertEqual(word & 0xFF, 0b11110010)
        self.assertEqual(status_fields(word)["converged"], 7)
        self.assertEqual(status_fields(word & ~0xE0)["converged"], 0)
        self.assertEqual(status_fields(0xE0), {**status_fields(0), "converged": 7})
        self.assertEqual(status_word(1, 4, 255, 128, 128, 0xFFFF, 0x7FFF), word & ~0xE0)

    def test_marker_beat(self):
        self.assertEqual(stream_model([]), [MARKER_BEAT])
        self.assertEqual(status_fields(MARKER_BEAT[1]), {**status_fields(0), "reset_mark": 1})
        output = stream_model(frame_beats(clean_llrs(random_frame(43), 2)))
        self.assertEqual(output[0], MARKER_BEAT)
        self.assertEqual([status for status, data in output].count(1), 2)

    def test_stream_status_with_each_count(self):
        beats = []
        expected = []
        for iterations, (first, llrs) in zip((1, 4, 3, 2), converging_frames().items()):
            beats.append((config_word(iterations, LATE_WEIGHTS), 1, 0))
            beats += frame_beats(llrs)
            expected.append(first if first <= iterations else 0)

        # a dropped frame between two counts leaves the next frame's field alone
        beats += [(word, 0, int(index == 39)) for index, word in enumerate(llr_beats(clean_llrs(random_frame(44), 2))[:40])]
        beats.append((config_word(4, LATE_WEIGHTS), 1, 0))
        beats += frame_beats(converging_frames()[4])
        expected.append(4)

        fields = statuses(stream_model(beats))
        self.assertEqual([field["converged"] for field in fields], expected)
        self.assertEqual(expected, [1, 2, 3, 0, 4])
        self.assertEqual([field["iterations"] for field in fields], [1, 4, 3, 2, 4])
        self.assertEqual(fields[-1]["dropped"], 1)

    def test_default_configuration(self):
        fields = statuses(stream_model(frame_beats(single_error(random_frame(45), 9, 9, 0))))
        self.assertEqual((fields[0]["default_cfg"], fields[0]["iterations"], fields[0]["converged"]), (1, 4, 2))
