from .bch import LENGTH, decode_word
from .channel import llr_code

MAX_ITERATIONS = 4


def saturate(value):
    return max(-3, min(3, value))


def hard(weight, code, accumulator):
    sign = code >> 2
    magnitude = code & 3
    total = weight * (-magnitude if sign else magnitude) + 4 * accumulator
    if total > 0:
        return 0
    if total < 0:
        return 1
    return sign


# HARD[weight][code][accumulator + 3]
HARD = [[[hard(weight, code, accumulator) for accumulator in range(-3, 4)] for code in range(8)] for weight in range(16)]


def _check_configuration(iterations, weights):
    if not 1 <= iterations <= MAX_ITERATIONS:
        raise ValueError(f"iteration count {iterations} outside 1..{MAX_ITERATIONS}")
    if len(weights) < iterations or any(not 0 <= weight <= 15 for weight in weights[:iterations]):
        raise ValueError(f"weights {weights} do not give {iterations} codes from 0 to 15")


def decode_frame(llrs, iterations, weights):
    out_bits, rows_ok, cols_ok, _ = _decode(llrs, iterations, weights)
    return out_bits, rows_ok, cols_ok


def decode_frame_status(llrs, iterations, weights):
    """The decoded bits, the row and column counts of the last iteration, and the converged iteration:
    the first, from 1, in which every row solve and every column solve returned decoded with no error
    position, or 0."""
    out_bits, rows_ok, cols_ok, clean = _decode(llrs, iterations, weights)
    return out_bits, rows_ok, cols_ok, converged_iteration(clean)


def clean_iterations(llrs, iterations, weights):
    """For each iteration, whether all of its row solves and all of its column solves were clean."""
    return _decode(llrs, iterations, weights)[3]


def converged_iteration(clean):
    return next((number for number, (rows, columns) in enumerate(clean, 1) if rows and columns), 0)


def _decode(llrs, iterations, weights):
    _check_configuration(iterations, weights)
    codes = [[llr_code(llr) for llr in row] for row in llrs]
    if len(codes) != LENGTH or any(len(row) != LENGTH for row in codes):
        raise ValueError("a frame holds 128 rows of 128 LLRs")

    # accumulators are kept offset by 3 to index the tables directly
    accumulators = [[3] * LENGTH for _ in range(LENGTH)]
    column_decoded = [False] * LENGTH
    column_flips = [0] * LENGTH
    previous_weight = None
    rows_ok = cols_ok = 0
    clean = []

    for iteration in range(iterations):
        weight = weights[iteration]
        hard_now = HARD[weight]
        hard_previous = HARD[previous_weight] if iteration else None
        column_words = [0] * LENGTH
        rows_ok = 0
        rows_clean = True

        for row in range(LENGTH):
            llr_row = codes[row]
            stored = accumulators[row]

            # column vote, A1 and x
            a1_row = [0] * LENGTH
            x_word = 0
            for column in range(LENGTH):
                code = llr_row[column]
                a1 = stored[column]
                if iteration and column_decoded[column]:
                    y_previous = hard_previous[code][a1]
                    corrected = y_previous ^ ((column_flips[column] >> row) & 1)
                    if corrected:
                        if a1 > 0:
                            a1 -= 1
                    elif a1 < 6:
                        a1 += 1
                a1_row[column] = a1
                if hard_now[code][a1]:
                    x_word |= 1 << column

            # row solve and row vote
            decoded, flips = decode_word(x_word)
            if decoded:
                rows_ok += 1
            rows_clean = rows_clean and decoded and flips == 0
            for column in range(LENGTH):
                a2 = a1_row[column]
                if decoded:
                    corrected = ((x_word ^ flips) >> column) & 1
                    if corrected:
                        if a2 > 0:
                            a2 -= 1
                    elif a2 < 6:
                        a2 += 1
                stored[column] = a2
                if hard_now[llr_row[column]][a2]:
                    column_words[column] |= 1 << row

        # column decode on y
        cols_ok = 0
        cols_clean = True
        for column in range(LENGTH):
            column_decoded[column], column_flips[column] = decode_word(column_words[column])
            if column_decoded[column]:
                cols_ok += 1
            cols_clean = cols_clean and column_decoded[column] and column_flips[column] == 0
        clean.append((rows_clean, cols_clean))
        previous_weight = weight

    # output pass
    hard_last = HARD[previous_weight]
    out_bits = []
    for row in range(LENGTH):
        llr_row = codes[row]
        stored = accumulators[row]
        out_row = []
        for column in range(LENGTH):
            bit = hard_last[llr_row[column]][stored[column]]
            if column_decoded[column]:
                bit ^= (column_flips[column] >> row) & 1
            out_row.append(bit)
        out_bits.append(out_row)

    return out_bits, rows_ok, cols_ok, clean
