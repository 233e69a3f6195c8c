POLYNOMIAL = 0b10001001
ORDER = 127

ANTILOG = [0] * (2 * ORDER)
LOG = [None] * 128

value = 1
for exponent in range(ORDER):
    ANTILOG[exponent] = value
    ANTILOG[exponent + ORDER] = value
    LOG[value] = exponent
    value <<= 1
    if value & 0x80:
        value ^= POLYNOMIAL


def multiply(a, b):
    if a == 0 or b == 0:
        return 0
    return ANTILOG[LOG[a] + LOG[b]]


def divide(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^7)")
    if a == 0:
        return 0
    return ANTILOG[(LOG[a] - LOG[b]) % ORDER]


def power(a, n):
    if a == 0:
        return 0 if n else 1
    return ANTILOG[(LOG[a] * n) % ORDER]


def trace(a):
    total = 0
    for _ in range(7):
        total ^= a
        a = multiply(a, a)
    return total


# one root of Y^2 + Y = c for every c of trace 0, the other root is Y + 1
HALF_ROOT = {}
for y in range(128):
    HALF_ROOT.setdefault(multiply(y, y) ^ y, y)
