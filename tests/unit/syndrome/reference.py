#!/usr/bin/env python3
"""Groups of received words with their odd syndromes and layer sums, for the syndrome unit bench."""

import argparse
import random

GF_M = 14
GF_ORDER = (1 << GF_M) - 1
GF_POLY = (1 << 14) | (1 << 10) | (1 << 6) | (1 << 1) | 1
WORD_BITS = (8416, 8416, 8472, 8528)
PARITY_BITS = 224

EXP = [0] * (2 * GF_ORDER)
LOG = [0] * (1 << GF_M)
value = 1
for power in range(GF_ORDER):
    EXP[power] = value
    LOG[value] = power
    value <<= 1
    if value >> GF_M:
        value ^= GF_POLY
for power in range(GF_ORDER, 2 * GF_ORDER):
    EXP[power] = EXP[power - GF_ORDER]
assert len(set(EXP[:GF_ORDER])) == GF_ORDER, "field polynomial is not primitive"


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def minimal_poly(j):
    """Binary minimal polynomial of alpha^j, as an int with bit k for x^k."""
    conjugates = []
    e = j % GF_ORDER
    while e not in conjugates:
        conjugates.append(e)
        e = (2 * e) % GF_ORDER
    poly = [1]
    for e in conjugates:
        root = EXP[e]
        shifted = [0] + poly
        scaled = [gf_mul(root, c) for c in poly] + [0]
        poly = [s ^ r for s, r in zip(shifted, scaled)]
    assert all(c in (0, 1) for c in poly)
    return sum(c << k for k, c in enumerate(poly))


def clmul(a, b):
    result = 0
    while b:
        if b & 1:
            result ^= a
        a <<= 1
        b >>= 1
    return result


def poly_mod(a, g):
    degree = g.bit_length() - 1
    while a.bit_length() - 1 >= degree:
        a ^= g << (a.bit_length() - 1 - degree)
    return a


GENERATOR = 1
for j in range(1, 32, 2):
    GENERATOR = clmul(GENERATOR, minimal_poly(j))
assert GENERATOR.bit_length() - 1 == PARITY_BITS


def syndrome(word, j):
    """S_j = r(alpha^j), bit k of word being the coefficient of x^k."""
    total = 0
    k = 0
    while word:
        if word & 1:
            total ^= EXP[(j * k) % GF_ORDER]
        word >>= 1
        k += 1
    return total


def make_word(rng, n, kind):
    if kind == "random":
        return rng.getrandbits(n)
    message = rng.getrandbits(n - PARITY_BITS) << PARITY_BITS
    codeword = message ^ poly_mod(message, GENERATOR)
    for j in range(1, 33):
        assert syndrome(codeword, j) == 0, "encoder and evaluation disagree"
    errors = rng.sample(range(n), rng.randint(0, 30))
    for k in errors:
        codeword ^= 1 << k
    return codeword


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--groups", type=int, default=12)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    lines = [f"{args.groups:x}"]
    for _ in range(args.groups):
        sums0 = [0] * 8
        sums1 = [0] * 4
        for w, n in enumerate(WORD_BITS):
            word = make_word(rng, n, rng.choice(["random", "codeword"]))
            data = word.to_bytes(n // 8, "big")
            odd = [syndrome(word, j) for j in range(1, 48, 2)]
            for m in range(8):
                sums0[m] ^= odd[16 + m]
            for m in range(4):
                sums1[m] ^= gf_mul(EXP[w], odd[16 + m])
            lines.append(f"{len(data):x}")
            for start in range(0, len(data), 32):
                lines.append(" ".join(f"{b:02x}" for b in data[start:start + 32]))
            lines.append(" ".join(f"{s:04x}" for s in odd))
        lines.append(" ".join(f"{s:04x}" for s in sums0 + sums1))
    with open(args.out, "w", encoding="ascii") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
