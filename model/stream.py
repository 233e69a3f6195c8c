from .bch import LENGTH
from .channel import llr_code
from .decoder import decode_frame_status

LANES = 64
FRAME_BEATS = 2 * LENGTH
RESET_ITERATIONS = 4
RESET_WEIGHTS = (4, 4, 4, 4)
MARKER_BEAT = (1, 1)


def llr_beats(llrs):
    beats = []
    for row in llrs:
        for half in range(2):
            data = 0
            for lane in range(LANES):
                data |= llr_code(row[LANES * half + lane]) << (3 * lane)
            beats.append(data)
    return beats


def llrs_from_beats(beats):
    llrs = []
    for row in range(LENGTH):
        values = []
        for half in range(2):
            data = beats[2 * row + half]
            for lane in range(LANES):
                code = (data >> (3 * lane)) & 7
                values.append((code >> 2, code & 3))
        llrs.append(values)
    return llrs


def output_beats(out_bits):
    beats = []
    for row in out_bits:
        for half in range(2):
            data = 0
            for lane in range(LANES):
                data |= row[LANES * half + lane] << lane
            beats.append((0, data))
    return beats


def config_word(iterations, weights):
    data = iterations & 7
    for position, weight in enumerate(weights):
        data |= (weight & 15) << (4 + 4 * position)
    return data


def read_config(data):
    iterations = data & 7
    if iterations == 0:
        iterations = 1
    elif iterations > 4:
        iterations = 4
    weights = tuple((data >> (4 + 4 * position)) & 15 for position in range(4))
    return iterations, weights


def corrected_bits(llrs, out_bits):
    return sum(bit != llr[0] for llr_row, bit_row in zip(llrs, out_bits) for llr, bit in zip(llr_row, bit_row))


# corrected is sent from release 1.1 on, and release 1.0 sends 0 in its bits
def status_word(default_cfg, iterations, dropped, rows_ok, cols_ok, frame, corrected, converged=0):
    return (
        (int(default_cfg) << 1)
        | (iterations << 2)
        | (converged << 5)
        | (dropped << 8)
        | (rows_ok << 16)
        | (cols_ok << 24)
        | ((frame & 0xFFFF) << 32)
        | (corrected << 48)
    )


def status_fields(word):
    return {
        "reset_mark": word & 1,
        "default_cfg": (word >> 1) & 1,
        "iterations": (word >> 2) & 7,
        "converged": (word >> 5) & 7,
        "dropped": (word >> 8) & 0xFF,
        "rows_ok": (word >> 16) & 0xFF,
        "cols_ok": (word >> 24) & 0xFF,
        "frame": (word >> 32) & 0xFFFF,
        "corrected": (word >> 48) & 0x7FFF,
    }


def stream_model(beats):
    output = [MARKER_BEAT]

    config = (RESET_ITERATIONS, RESET_WEIGHTS, True)
    dropped = 0
    frame_number = 0
    count = 0
    words = []
    frame_config = frame_dropped = None

    for data, cfg, last in beats:
        if cfg:
            iterations, weights = read_config(data)
            config = (iterations, weights, False)
            continue

        if count == 0:
            frame_config = config
            frame_dropped = dropped
            words = []
        count += 1
        if count <= FRAME_BEATS:
            words.append(data)
        if not last:
            continue

        # a frame ends only at llr_last
        if count == FRAME_BEATS:
            iterations, weights, default_cfg = frame_config
            llrs = llrs_from_beats(words)
            out_bits, rows_ok, cols_ok, converged = decode_frame_status(llrs, iterations, weights)
            output.extend(output_beats(out_bits))
            corrected = corrected_bits(llrs, out_bits)
            status = status_word(default_cfg, iterations, frame_dropped, rows_ok, cols_ok, frame_number, corrected,
                                 converged)
            output.append((1, status))
            frame_number += 1
            dropped = 0
        else:
            dropped = min(255, dropped + 1)
        count = 0

    return output
