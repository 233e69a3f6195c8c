import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import gen_cases  # noqa: E402
from model import (  # noqa: E402
    channel_llrs,
    clean_llrs,
    config_word,
    decode_frame_status,
    encode_payload,
    flip_bits,
    llr_beats,
    set_magnitudes,
    status_fields,
    stream_model,
    write_input_file,
    write_output_file,
)
from model.bch import PARITY_INDEX  # noqa: E402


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


def converged_fields(expected):
    return [status_fields(data)["converged"] for status, data in expected if status and not data & 1]


def converged_case(generator):
    beats = gen_cases.converged()[0]
    expected = stream_model(beats)
    assert sorted(set(converged_fields(expected))) == [0, 1, 2, 3, 4], converged_fields(expected)
    return beats, expected


def converged_reset_case(generator):
    # The first frame is clean under the reset configuration, so the engine records iteration 1
    # about 50 cycles into the second row pass, and the reset comes after that. Of the two frames
    # after the reset, one never converges and the other converges in iteration 2.
    frame = encode_payload(payload(generator))
    llrs = clean_llrs(frame, 2)
    assert decode_frame_status(llrs, 4, (4, 4, 4, 4))[3] == 1
    first = frame_beats(llrs)

    after = frame_beats(channel_llrs(encode_payload(payload(generator)), 0.8, 14))
    frame = encode_payload(payload(generator))
    llrs = flip_bits(set_magnitudes(clean_llrs(frame, 2), [(70, PARITY_INDEX)], 0), [(70, PARITY_INDEX)])
    after += frame_beats(llrs)
    expected = [stream_model([])[0]] + stream_model(after)
    assert converged_fields(expected) == [0, 2], converged_fields(expected)
    return first + after, expected


def dirty_case(generator):
    # The bench forces one solver entry of iteration 1 to decoded with only valid1 set. The channel
    # holds every bit at magnitude 2, so that vote cannot turn a hard bit, the beats stay the model's,
    # and only the converged field moves from 1 to 2.
    beats = config_beat(2, (4, 4, 4, 4))
    beats += frame_beats(clean_llrs(encode_payload(payload(generator)), 2))
    expected = stream_model(beats)
    assert converged_fields(expected) == [1]
    expected = [(status, data & ~0xE0 | 2 << 5 if status and not data & 1 else data) for status, data in expected]
    assert converged_fields(expected) == [2]
    return beats, expected


def main(folder):
    generator = random.Random(20261220)
    cases = (
        ("stream", stream_case),
        ("reset", reset_case),
        ("converged", converged_case),
        ("converged_reset", converged_reset_case),
        ("dirty", dirty_case),
    )
    for name, case in cases:
        beats, expected = case(generator)
        write_input_file(Path(folder) / f"{name}_in.hex", beats)
        write_output_file(Path(folder) / f"{name}_out.hex", expected)


if __name__ == "__main__":
    main(sys.argv[1])
