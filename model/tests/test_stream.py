import random
import unittest

from model import (
    MARKER_BEAT,
    MINUS_ZERO,
    channel_llrs,
    clean_llrs,
    config_word,
    decode_frame,
    decode_frame_status,
    flip_bits,
    llr_beats,
    status_fields,
    stream_model,
)
from model.stream import status_word
from model.tests.test_decoder import random_frame

FRAME = random_frame(7)
LLRS = channel_llrs(FRAME, 0.55, seed=9)
WORDS = llr_beats(LLRS)


def data_beats(words, last_at=-1):
    if last_at == -1:
        last_at = len(words)
    return [(word, 0, index + 1 == last_at) for index, word in enumerate(words)]


def frame_beats():
    return data_beats(WORDS)


def config_beat(iterations, weights, last=0):
    return (config_word(iterations, weights), 1, last)


def expected_data(iterations, weights):
    out_bits, rows_ok, cols_ok = decode_frame(LLRS, iterations, weights)
    beats = []
    for row in out_bits:
        for half in range(2):
            beats.append((0, sum(bit << lane for lane, bit in enumerate(row[64 * half : 64 * half + 64]))))
    return beats, rows_ok, cols_ok


def split_frames(output):
    frames = []
    current = []
    for status, data in output[1:]:
        current.append((status, data))
        if status:
            frames.append(current)
            current = []
    return frames, current


class BeatLayoutTest(unittest.TestCase):
    def test_llr_lanes(self):
        self.assertEqual(len(WORDS), 256)
        for row, half, lane in [(0, 0, 0), (5, 1, 63), (127, 1, 17), (64, 0, 40)]:
            code = (WORDS[2 * row + half] >> (3 * lane)) & 7
            sign, magnitude = LLRS[row][64 * half + lane]
            self.assertEqual(code, (sign << 2) | magnitude)

    def test_config_word(self):
        self.assertEqual(config_word(3, [1, 2, 3, 15]), 0xF3213)


class StreamTest(unittest.TestCase):
    def test_marker_only(self):
        self.assertEqual(stream_model([]), [MARKER_BEAT])
        self.assertEqual(MARKER_BEAT, (1, 1))

    def test_default_frame(self):
        output = stream_model(frame_beats())
        self.assertEqual(output[0], MARKER_BEAT)
        self.assertEqual(len(output), 258)

        beats, rows_ok, cols_ok = expected_data(4, [4, 4, 4, 4])
        self.assertEqual(output[1:257], beats)
        out_bits, _, _, converged = decode_frame_status(LLRS, 4, [4, 4, 4, 4])
        corrected = sum(bit != sign for bits, llrs in zip(out_bits, LLRS) for bit, (sign, _) in zip(bits, llrs))
        self.assertGreater(corrected, 0)
        status, word = output[257]
        self.assertEqual(status, 1)
        self.assertEqual(
            status_fields(word),
            {
                "reset_mark": 0,
                "default_cfg": 1,
                "iterations": 4,
                "converged": converged,
                "dropped": 0,
                "rows_ok": rows_ok,
                "cols_ok": cols_ok,
                "frame": 0,
                "corrected": corrected,
            },
        )
        self.assertEqual(word, 0b10 | 4 << 2 | converged << 5 | rows_ok << 16 | cols_ok << 24 | corrected << 48)

    def test_short_and_long_frames_dropped(self):
        short = data_beats(WORDS[:10])
        long = data_beats(WORDS + WORDS[:44], last_at=300)
        last_on_first = data_beats(WORDS[:1])
        beats = short + long + last_on_first + frame_beats() + short + frame_beats()
        frames, rest = split_frames(stream_model(beats))
        self.assertEqual(rest, [])
        self.assertEqual(len(frames), 2)
        first, second = (status_fields(frame[-1][1]) for frame in frames)
        self.assertEqual((first["dropped"], first["frame"]), (3, 0))
        self.assertEqual((second["dropped"], second["frame"]), (1, 1))

    def test_long_frame_beats_past_256_discarded(self):
        beats = data_beats(WORDS + WORDS[:1], last_at=257) + frame_beats()
        frames, _ = split_frames(stream_model(beats))
        self.assertEqual(len(frames), 1)
        self.assertEqual(status_fields(frames[0][-1][1])["dropped"], 1)

    def test_dropped_saturates(self):
        beats = [(0, 0, 1)] * 300 + frame_beats() + [(0, 0, 1)] * 2 + frame_beats()
        frames, _ = split_frames(stream_model(beats))
        self.assertEqual([status_fields(frame[-1][1])["dropped"] for frame in frames], [255, 2])

    def test_incomplete_frame_gives_nothing(self):
        beats = data_beats(WORDS[:200], last_at=None)
        self.assertEqual(stream_model(beats), [MARKER_BEAT])

    def test_config_clamping(self):
        for raw, used in [(0, 1), (1, 1), (4, 4), (5, 4), (6, 4), (7, 4)]:
            with self.subTest(raw=raw):
                weights = [2, 3, 5, 6]
                frames, _ = split_frames(stream_model([config_beat(raw, weights)] + frame_beats()))
                fields = status_fields(frames[0][-1][1])
                self.assertEqual((fields["iterations"], fields["default_cfg"]), (used, 0))
                beats, rows_ok, cols_ok = expected_data(used, weights)
                self.assertEqual(frames[0][:-1], beats)
                self.assertEqual((fields["rows_ok"], fields["cols_ok"]), (rows_ok, cols_ok))

    def test_config_applies_from_next_first_beat(self):
        middle = data_beats(WORDS)
        middle.insert(100, config_beat(2, [1, 1, 1, 1], last=1))
        beats = [config_beat(1, [7, 0, 0, 0]), config_beat(3, [3, 3, 3, 3])] + middle + frame_beats()
        frames, _ = split_frames(stream_model(beats))
        self.assertEqual(len(frames), 2)

        self.assertEqual(frames[0][:-1], expected_data(3, [3, 3, 3, 3])[0])
        self.assertEqual(status_fields(frames[0][-1][1])["iterations"], 3)
        self.assertEqual(frames[1][:-1], expected_data(2, [1, 1, 1, 1])[0])
        self.assertEqual(status_fields(frames[1][-1][1])["iterations"], 2)

    def test_config_inside_dropped_frame(self):
        short = data_beats(WORDS[:20])
        short.insert(5, config_beat(1, [2, 0, 0, 0]))
        beats = short + frame_beats()
        frames, _ = split_frames(stream_model(beats))
        fields = status_fields(frames[0][-1][1])
        self.assertEqual((fields["iterations"], fields["default_cfg"], fields["dropped"]), (1, 0, 1))
        self.assertEqual(frames[0][:-1], expected_data(1, [2, 0, 0, 0])[0])


class CorrectedCountTest(unittest.TestCase):
    def frame_status(self, llrs):
        output = stream_model(data_beats(llr_beats(llrs)))
        self.assertEqual(len(output), 258)
        self.assertEqual(output[0], MARKER_BEAT)
        return output, status_fields(output[-1][1])

    def test_clean_frame(self):
        _, fields = self.frame_status(clean_llrs(FRAME, 2))
        self.assertEqual(fields["corrected"], 0)

    def test_flips_in_distinct_rows_and_columns(self):
        generator = random.Random(12)
        clean_output, _ = self.frame_status(clean_llrs(FRAME, 2))
        for count in (1, 37, 128):
            with self.subTest(count=count):
                positions = list(zip(generator.sample(range(128), count), generator.sample(range(128), count)))
                output, fields = self.frame_status(flip_bits(clean_llrs(FRAME, 2), positions))
                self.assertEqual(output[:-1], clean_output[:-1])
                self.assertEqual((fields["corrected"], fields["rows_ok"], fields["cols_ok"]), (count, 128, 128))
                self.assertEqual(output[-1][1] >> 63, 0)

    def test_zero_magnitude_takes_the_sign(self):
        generator = random.Random(13)
        wrong = list(zip(generator.sample(range(128), 40), generator.sample(range(128), 40)))
        right = generator.sample([(row, column) for row in range(128) for column in range(128)], 200)
        llrs = clean_llrs(FRAME, 2)
        for row, column in right:
            llrs[row][column] = (FRAME[row][column], 0)
        for row, column in wrong:
            llrs[row][column] = (FRAME[row][column] ^ 1, 0)
        self.assertIn(MINUS_ZERO, [llrs[row][column] for row, column in wrong])
        self.assertIn(MINUS_ZERO, [llrs[row][column] for row, column in right])
        _, fields = self.frame_status(llrs)
        self.assertEqual(fields["corrected"], 40)

    def test_field_bits(self):
        self.assertEqual(status_word(0, 0, 0, 0, 0, 0, 16384), 1 << 62)
        self.assertEqual(status_fields(1 << 63 | 0x7FFF << 48)["corrected"], 0x7FFF)
        self.assertEqual(status_fields(MARKER_BEAT[1])["corrected"], 0)
        self.assertEqual(MARKER_BEAT[1], 1)
