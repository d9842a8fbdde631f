import random

import pytest

from model import bch, gf


def evaluate(poly, x):
    value = 0
    for d in range(poly.bit_length()):
        if (poly >> d) & 1:
            value ^= gf.power(x, d)
    return value


def own_syndromes_zero(bits):
    return all(bch.syndrome(bits, j) == 0 for j in range(1, 33))


def test_cosets_are_distinct_and_full():
    cosets = [frozenset(bch.coset(i)) for i in range(1, 48, 2)]
    assert len(set(cosets)) == 24
    assert all(len(c) == 14 for c in cosets)


def test_generator():
    g = bch.generator()
    assert g.bit_length() - 1 == 224
    assert [evaluate(g, gf.alpha(j)) for j in range(1, 33)] == [0] * 32
    assert evaluate(g, gf.alpha(33)) != 0


def test_minimal_polynomial_has_its_root():
    for i in (1, 3, 31, 47):
        poly = bch.minimal_polynomial(i)
        assert poly.bit_length() - 1 == 14
        assert evaluate(poly, gf.alpha(i)) == 0
        assert evaluate(poly, gf.alpha(i + 2)) != 0


@pytest.mark.parametrize("word", range(4))
def test_codewords_have_zero_own_syndromes(word):
    rng = random.Random(word)
    n = bch.WORD_LENGTHS[word]
    message = [rng.getrandbits(1) for _ in range(n - bch.PARITY_BITS)]
    codeword = bch.encode(message)
    assert len(codeword) == n
    assert codeword[:len(message)] == message
    assert own_syndromes_zero(codeword)


def test_syndrome_check_sees_a_flipped_bit():
    rng = random.Random(9)
    codeword = bch.encode([rng.getrandbits(1) for _ in range(8192)])
    codeword[4000] ^= 1
    assert not own_syndromes_zero(codeword)


def test_parity_matches_long_division():
    rng = random.Random(3)
    message = [rng.getrandbits(1) for _ in range(8248)]
    value = int("".join(map(str, message)), 2) << 224
    remainder = bch.poly_mod(value, bch.generator())
    assert bch.parity(message) == [(remainder >> (223 - p)) & 1 for p in range(224)]


def test_even_syndromes_are_squares():
    rng = random.Random(4)
    bits = [rng.getrandbits(1) for _ in range(8416)]
    for j in range(1, 24):
        assert bch.syndrome(bits, 2 * j) == gf.sq(bch.syndrome(bits, j))


def test_syndromes_of_positions_match_the_word():
    positions = [0, 17, 8191, 8415]
    bits = [0] * 8416
    for p in positions:
        bits[p] = 1
    assert bch.syndromes_of_positions(positions, 8416) == bch.syndromes(bits)
    # position p is the coefficient of x^(n-1-p)
    assert bch.syndromes_of_positions([8415], 8416)[1] == 1
    assert bch.syndromes_of_positions([0], 8416)[1] == gf.alpha(8415)


def test_bytes_and_bits():
    assert bch.bytes_to_bits(b"\x80\x01") == [1] + [0] * 14 + [1]
    assert bch.bits_to_bytes([1] + [0] * 14 + [1]) == b"\x80\x01"
    with pytest.raises(ValueError):
        bch.parity([1] * 7)
