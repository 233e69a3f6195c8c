from .field import ANTILOG, HALF_ROOT, LOG, divide, multiply, power, trace

LENGTH = 128
PARITY_INDEX = 127
INFO_LENGTH = 113


def locator(index):
    return ANTILOG[126 - index]


def index_of(locator_value):
    return 126 - LOG[locator_value]


# syndrome tables, one per byte of the 128-bit component
S1_TABLE = []
S3_TABLE = []
for chunk in range(16):
    s1_row = [0] * 256
    s3_row = [0] * 256
    for byte in range(1, 256):
        low = byte & -byte
        bit = low.bit_length() - 1
        index = 8 * chunk + bit
        s1 = s3 = 0
        if index != PARITY_INDEX:
            s1 = locator(index)
            s3 = power(s1, 3)
        s1_row[byte] = s1_row[byte ^ low] ^ s1
        s3_row[byte] = s3_row[byte ^ low] ^ s3
    S1_TABLE.append(s1_row)
    S3_TABLE.append(s3_row)


def syndromes(word):
    s1 = s3 = 0
    parity = word.bit_count() & 1
    chunk = 0
    while word:
        byte = word & 0xFF
        if byte:
            s1 ^= S1_TABLE[chunk][byte]
            s3 ^= S3_TABLE[chunk][byte]
        word >>= 8
        chunk += 1
    return s1, s3, parity


def solve(s1, s3, parity):
    if s1 == 0:
        if s3 != 0:
            return False, ()
        if parity:
            return True, (PARITY_INDEX,)
        return True, ()

    cube = power(s1, 3)
    if s3 == cube:
        if parity:
            return True, (index_of(s1),)
        return True, (index_of(s1), PARITY_INDEX)

    if parity:
        return False, ()
    c = divide(s3, cube) ^ 1
    if trace(c):
        return False, ()
    root = HALF_ROOT[c]
    first = multiply(s1, root)
    second = multiply(s1, root ^ 1)
    return True, tuple(sorted((index_of(first), index_of(second))))


def decode_word(word):
    decoded, errors = solve(*syndromes(word))
    flips = 0
    for index in errors:
        flips |= 1 << index
    return decoded, flips


def to_word(bits):
    word = 0
    for index, bit in enumerate(bits):
        if bit:
            word |= 1 << index
    return word


# generator polynomial m1(x) m3(x), bit k holds the coefficient of x^k
def _minimal_polynomial(element):
    polynomial = [1]
    conjugate = element
    while True:
        extended = [0] + polynomial
        for degree, coefficient in enumerate(polynomial):
            extended[degree] ^= multiply(coefficient, conjugate)
        polynomial = extended
        conjugate = multiply(conjugate, conjugate)
        if conjugate == element:
            break
    assert all(coefficient in (0, 1) for coefficient in polynomial)
    return sum(coefficient << degree for degree, coefficient in enumerate(polynomial))


def _multiply_binary(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        b >>= 1
    return product


def _remainder(dividend, divisor):
    degree = divisor.bit_length() - 1
    while dividend.bit_length() - 1 >= degree:
        dividend ^= divisor << (dividend.bit_length() - 1 - degree)
    return dividend


GENERATOR = _multiply_binary(_minimal_polynomial(ANTILOG[1]), _minimal_polynomial(ANTILOG[3]))
CHECK_LENGTH = GENERATOR.bit_length() - 1
assert CHECK_LENGTH == 126 - INFO_LENGTH + 1

# BCH parity of each information index as a word over indices 113..126
_CHECK_WORDS = []
for _index in range(INFO_LENGTH):
    _remainder_bits = _remainder(1 << (126 - _index), GENERATOR)
    _word = 0
    for _degree in range(CHECK_LENGTH):
        if (_remainder_bits >> _degree) & 1:
            _word |= 1 << (126 - _degree)
    _CHECK_WORDS.append(_word)


def encode_word(info_word):
    word = info_word & ((1 << INFO_LENGTH) - 1)
    remaining = word
    while remaining:
        low = remaining & -remaining
        word ^= _CHECK_WORDS[low.bit_length() - 1]
        remaining ^= low
    if word.bit_count() & 1:
        word |= 1 << PARITY_INDEX
    return word


def encode_payload(bits):
    if len(bits) != INFO_LENGTH or any(len(row) != INFO_LENGTH for row in bits):
        raise ValueError("payload must be 113 rows of 113 bits")

    rows = [encode_word(to_word(row)) for row in bits]

    columns = []
    for column in range(LENGTH):
        info = 0
        for row in range(INFO_LENGTH):
            info |= ((rows[row] >> column) & 1) << row
        columns.append(encode_word(info))

    return [[(columns[column] >> row) & 1 for column in range(LENGTH)] for row in range(LENGTH)]
