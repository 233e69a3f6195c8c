import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import (  # noqa: E402
    channel_llrs,
    clean_llrs,
    config_word,
    encode_payload,
    flip_bits,
    llr_beats,
    set_magnitudes,
    stream_model,
    write_input_file,
    write_output_file,
)


def payload(generator):
    return [[generator.getrandbits(1) for _ in range(113)] for _ in range(113)]


def frame_beats(llrs):
    data = llr_beats(llrs)
    return [(word, 0, int(number == len(data) - 1)) for number, word in enumerate(data)]


def config_beat(iterations, weights):
    return [(config_word(iterations, weights), 1, 0)]


def stream_case(generator):
    beats = []

    # reset configuration, a noisy channel
    frame = encode_payload(payload(generator))
    beats += frame_beats(channel_llrs(frame, 0.75, 1))

    # weights that differ in every iteration
    beats += config_beat(3, (2, 5, 3, 7))
    frame = encode_payload(payload(generator))
    beats += frame_beats(channel_llrs(frame, 0.8, 2))

    # one iteration with a zero weight
    beats += config_beat(1, (0, 4, 4, 4))
    frame = encode_payload(payload(generator))
    beats += frame_beats(channel_llrs(frame, 0.6, 3))

    # single errors at rows 0, 126 and 127 of one column and the same columns of one row,
    # and confident wrong values that only the column decision corrects
    beats += config_beat(2, (4, 6, 4, 4))
    frame = encode_payload(payload(generator))
    llrs = clean_llrs(frame, 2)
    llrs = flip_bits(llrs, [(0, 5), (126, 20), (127, 33), (9, 0), (40, 126), (77, 127)])
    llrs = set_magnitudes(llrs, [(60, 60), (61, 90)], 3)
    llrs = flip_bits(llrs, [(60, 60), (61, 90)])
    beats += frame_beats(llrs)

    # a channel where many rows and columns fail
    beats += config_beat(4, (4, 4, 4, 4))
    frame = encode_payload(payload(generator))
    beats += frame_beats(channel_llrs(frame, 1.05, 4))

    # back-to-back frames for the frame interval
    for seed in range(5, 9):
        frame = encode_payload(payload(generator))
        beats += frame_beats(channel_llrs(frame, 0.7, seed))

    return beats, stream_model(beats)


def reset_case(generator):
    # A reset cuts the first frame off in one of its row passes. The bench holds the
    # stream after its 256 beats until the reset ends, and the frames after it must not
    # see any state of the first.
    first = frame_beats(channel_llrs(encode_payload(payload(generator)), 0.9, 11))
    after = config_beat(2, (3, 5, 4, 4))
    after += frame_beats(channel_llrs(encode_payload(payload(generator)), 0.8, 12))
    after += frame_beats(channel_llrs(encode_payload(payload(generator)), 0.7, 13))
    return first + after, [stream_model([])[0]] + stream_model(after)


def main(folder):
    generator = random.Random(20261220)
    for name, case in (("stream", stream_case), ("reset", reset_case)):
        beats, expected = case(generator)
        write_input_file(Path(folder) / f"{name}_in.hex", beats)
        write_output_file(Path(folder) / f"{name}_out.hex", expected)


if __name__ == "__main__":
    main(sys.argv[1])
