import math
import random

# an LLR is a pair (sign, magnitude): sign 1 is negative and favors bit 1,
# magnitude 0 to 3. The pair keeps -0 apart from +0. Plain signed ints are
# also accepted wherever LLRs go in, and 0 is then +0.
MINUS_ZERO = (1, 0)

# the received sample is cut into magnitude bins of half the BPSK amplitude,
# so a noiseless bit lands at magnitude 2 and only a favorable noise of half
# the amplitude or more gives 3. Negative samples within one step give -0.
QUANT_STEP = 0.5


def llr_pair(llr):
    if isinstance(llr, int):
        if not -3 <= llr <= 3:
            raise ValueError(f"LLR {llr} out of range")
        return (1 if llr < 0 else 0, abs(llr))
    sign, magnitude = llr
    if sign not in (0, 1) or not 0 <= magnitude <= 3:
        raise ValueError(f"LLR {llr} out of range")
    return (sign, magnitude)


def llr_code(llr):
    sign, magnitude = llr_pair(llr)
    return (sign << 2) | magnitude


def quantize(sample, step=QUANT_STEP):
    sign = 1 if sample < 0 else 0
    magnitude = min(3, int(abs(sample) / step))
    return (sign, magnitude)


# Box-Muller from random() alone, because random() is the only generator
# whose sequence Python keeps from one version to the next.
def _gaussian_pairs(generator):
    while True:
        radius = math.sqrt(-2.0 * math.log(1.0 - generator.random()))
        angle = 2.0 * math.pi * generator.random()
        yield radius * math.cos(angle)
        yield radius * math.sin(angle)


def channel_llrs(frame, sigma, seed, step=QUANT_STEP):
    noise = _gaussian_pairs(random.Random(seed))
    llrs = []
    for row in frame:
        llrs.append([quantize((-1.0 if bit else 1.0) + sigma * next(noise), step) for bit in row])
    return llrs


def clean_llrs(frame, magnitude=3):
    return [[(bit, magnitude) for bit in row] for row in frame]


def flip_bits(llrs, positions):
    result = [[llr_pair(llr) for llr in row] for row in llrs]
    for row, column in positions:
        sign, magnitude = result[row][column]
        result[row][column] = (sign ^ 1, magnitude)
    return result


def set_magnitudes(llrs, positions, magnitude):
    result = [[llr_pair(llr) for llr in row] for row in llrs]
    for row, column in positions:
        result[row][column] = (result[row][column][0], magnitude)
    return result


def hard_bits(llrs):
    return [[llr_pair(llr)[0] for llr in row] for row in llrs]
