# Component code: generator, systematic encoder and syndromes
from functools import lru_cache, reduce
from itertools import compress
from operator import xor

from model import gf

T = 16
DATA_BITS = 8192
PARITY_BITS = 224
NESTED_BITS = (0, 0, 56, 112)
WORD_LENGTHS = tuple(DATA_BITS + nested + PARITY_BITS for nested in NESTED_BITS)
ODD_SYNDROMES = tuple(range(1, 48, 2))


def coset(i):
    members = []
    k = i % gf.ORDER
    while k not in members:
        members.append(k)
        k = (2 * k) % gf.ORDER
    return members


def minimal_polynomial(i):
    """Binary minimal polynomial of alpha^i as an int, bit d for x^d."""
    coeffs = [1]
    for k in coset(i):
        root = gf.alpha(k)
        shifted = [0] + coeffs
        for d in range(len(coeffs)):
            shifted[d] ^= gf.mul(coeffs[d], root)
        coeffs = shifted
    if any(c not in (0, 1) for c in coeffs):
        raise ArithmeticError(f"minimal polynomial of alpha^{i} is not binary")
    return sum(c << d for d, c in enumerate(coeffs))


def poly_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        b >>= 1
    return product


def poly_mod(a, b):
    degree = b.bit_length() - 1
    while a.bit_length() - 1 >= degree:
        a ^= b << (a.bit_length() - 1 - degree)
    return a


@lru_cache(maxsize=None)
def generator():
    g = 1
    for i in range(1, 2 * T, 2):
        g = poly_mul(g, minimal_polynomial(i))
    return g


@lru_cache(maxsize=None)
def _remainder_table():
    g = generator()
    return tuple(poly_mod(v << PARITY_BITS, g) for v in range(256))


def parity(message_bits):
    """Own parity of a message (data and nested bits) in sending order."""
    if len(message_bits) % 8:
        raise ValueError("message length must be whole bytes")
    table = _remainder_table()
    mask = (1 << PARITY_BITS) - 1
    shift = PARITY_BITS - 8
    remainder = 0
    for byte in bits_to_bytes(message_bits):
        top = (remainder >> shift) ^ byte
        remainder = ((remainder << 8) & mask) ^ table[top]
    return [(remainder >> (PARITY_BITS - 1 - p)) & 1 for p in range(PARITY_BITS)]


def encode(message_bits):
    return list(message_bits) + parity(message_bits)


def bytes_to_bits(data):
    return [(byte >> (7 - b)) & 1 for byte in data for b in range(8)]


def bits_to_bytes(bits):
    out = bytearray(len(bits) // 8)
    for i in range(len(out)):
        value = 0
        for bit in bits[8 * i:8 * i + 8]:
            value = (value << 1) | bit
        out[i] = value
    return bytes(out)


@lru_cache(maxsize=None)
def _powers(j, n):
    # alpha^(j (n-1-p)) for every position p of a word of length n
    return tuple(gf.EXP[(j * (n - 1 - p)) % gf.ORDER] for p in range(n))


def syndrome(bits, j):
    return reduce(xor, compress(_powers(j, len(bits)), bits), 0)


def syndromes(bits, indices=ODD_SYNDROMES):
    """S_j = r(alpha^j) of a word given in sending order, as a dict by j."""
    return {j: syndrome(bits, j) for j in indices}


def syndromes_of_positions(positions, n, indices=ODD_SYNDROMES):
    """Syndromes of the pattern with ones at the given positions."""
    result = {}
    for j in indices:
        value = 0
        for p in positions:
            value ^= gf.EXP[(j * (n - 1 - p)) % gf.ORDER]
        result[j] = value
    return result
