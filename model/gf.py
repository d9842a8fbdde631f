# GF(2^14) arithmetic on log and antilog tables

M = 14
ORDER = (1 << M) - 1
POLY = 0x4443

EXP = [0] * ORDER
LOG = [0] * (1 << M)

_value = 1
for _e in range(ORDER):
    EXP[_e] = _value
    LOG[_value] = _e
    _value <<= 1
    if _value >> M:
        _value ^= POLY
del _value, _e

# Long enough for EXP_WIDE[c + i * p] with c < ORDER, i <= 24 and p below the longest word
EXP_WIDE = EXP * 16


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[(LOG[a] + LOG[b]) % ORDER]


def sq(a):
    return mul(a, a)


def inv(a):
    if a == 0:
        raise ZeroDivisionError("inverse of 0 in GF(2^14)")
    return EXP[(ORDER - LOG[a]) % ORDER]


def div(a, b):
    return mul(a, inv(b))


def alpha(e):
    return EXP[e % ORDER]


def power(a, e):
    if a == 0:
        return 1 if e == 0 else 0
    return EXP[(LOG[a] * e) % ORDER]


def mul_slow(a, b):
    """Shift-and-add product, independent of the tables."""
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a >> M:
            a ^= POLY
    return product
