import random

import pytest

from model import gf


def order_of_x(poly, degree=14):
    """Multiplicative order of x modulo a binary polynomial of the given degree."""
    value = 1
    for order in range(1, 1 << degree):
        value <<= 1
        if value >> degree:
            value ^= poly
        if value == 1:
            return order
    return None


def test_polynomial_is_primitive():
    assert gf.POLY == (1 << 14) | (1 << 10) | (1 << 6) | (1 << 1) | 1
    assert order_of_x(gf.POLY) == gf.ORDER


def test_primitive_check_rejects_a_bad_polynomial():
    # x^14 + x^7 + 1 divides x^21 - 1, so x has order 21 modulo it
    assert order_of_x((1 << 14) | (1 << 7) | 1) != gf.ORDER


def test_tables():
    assert sorted(gf.EXP) == list(range(1, 1 << 14))
    assert gf.EXP[14] == 0x443
    assert all(gf.LOG[gf.EXP[e]] == e for e in range(gf.ORDER))
    assert gf.EXP_WIDE[gf.ORDER + 5] == gf.EXP[5]


def test_table_product_matches_shift_and_add():
    rng = random.Random(1)
    for _ in range(2000):
        a = rng.randrange(1 << 14)
        b = rng.randrange(1 << 14)
        assert gf.mul(a, b) == gf.mul_slow(a, b)
    assert gf.mul(0, 5) == 0 and gf.mul(5, 0) == 0


def test_product_check_sees_a_wrong_table():
    broken = list(gf.EXP)
    broken[100] ^= 1
    a, b = gf.EXP[40], gf.EXP[60]
    assert broken[(gf.LOG[a] + gf.LOG[b]) % gf.ORDER] != gf.mul_slow(a, b)


def test_inverses():
    for a in range(1, 1 << 14):
        assert gf.mul(a, gf.inv(a)) == 1
    assert gf.inv(1) == 1
    assert gf.inv(2) == gf.EXP[gf.ORDER - 1]
    with pytest.raises(ZeroDivisionError):
        gf.inv(0)


def test_inverse_check_sees_a_wrong_inverse():
    assert gf.mul(1234, gf.inv(1234) ^ 1) != 1


def test_powers():
    assert gf.alpha(-1) == gf.inv(2)
    assert gf.power(gf.alpha(3), 5) == gf.alpha(15)
    assert gf.power(0, 0) == 1 and gf.power(0, 3) == 0
    assert gf.sq(gf.alpha(9000)) == gf.alpha(18000)
