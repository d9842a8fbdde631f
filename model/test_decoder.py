import random

import pytest

from model import bch, decoder, gf, nested, packets


def make_group(rng, counts, fixed=None):
    """Data, error positions and received words; fixed gives positions for some words."""
    fixed = fixed or {}
    data = [bytes(rng.getrandbits(8) for _ in range(1024)) for _ in range(4)]
    errors = []
    for w, count in enumerate(counts):
        if w in fixed:
            errors.append(sorted(fixed[w]))
        else:
            errors.append(sorted(rng.sample(range(bch.WORD_LENGTHS[w]), count)))
    words = nested.encode_group(data)
    for w in range(4):
        for p in errors[w]:
            words[w][p] ^= 1
    return data, errors, words


def check(result, data, errors, words, fail=(), nested_words=(), refresh_limit=40):
    """The result must match the known pattern and the outcome it was made for."""
    for w in range(4):
        if w in fail:
            assert not result.words[w].decoded, f"word {w} decoded"
            assert result.data[w] == bch.bits_to_bytes(words[w][:8192]), f"word {w} changed"
        else:
            assert result.words[w].decoded, f"word {w} did not decode"
            assert result.words[w].roots == errors[w], f"word {w} has other roots"
            assert result.data[w] == data[w], f"word {w} data"
        assert result.words[w].nested == (w in nested_words), f"word {w} nested flag"
    count = sum(len(errors[w]) for w in range(4) if w not in fail)
    expected = packets.group_record(0x5A5, sum(1 << w for w in fail),
                                    sum(1 << w for w in nested_words), count,
                                    count >= refresh_limit)
    assert result.record(0x5A5) == expected


def first_pass(positions, n):
    odd = bch.syndromes_of_positions(positions, n, range(1, 32, 2))
    return decoder.iterate(decoder.State(), decoder.syndrome_table(odd), 16)


# Berlekamp-Massey and Chien

@pytest.mark.parametrize("k", [0, 1, 5000, 8415])
def test_single_error_locator(k):
    n = 8416
    x = gf.alpha(k)
    state = first_pass([n - 1 - k], n)
    assert state.length == 1
    assert state.lam == [gf.power(x, 15), gf.power(x, 16)]
    assert decoder.chien(state.lam, n) == [n - 1 - k]


def test_locator_finds_the_pattern():
    rng = random.Random(11)
    for count in (1, 2, 9, 16):
        positions = sorted(rng.sample(range(8528), count))
        state = first_pass(positions, 8528)
        assert state.length == count
        assert decoder.search(state, 16, 8528) == positions


def test_search_rejects_a_wrong_locator():
    positions = [10, 200, 3000]
    state = first_pass(positions, 8416)
    state.lam[1] ^= 1
    assert decoder.search(state, 16, 8416) is None


def test_truncated_b_gives_the_same_locator():
    # u_bm keeps B only up to x^23
    rng = random.Random(12)
    for count in (17, 20, 23, 24, 30):
        positions = sorted(rng.sample(range(8472), count))
        odd = bch.syndromes_of_positions(positions, 8472)
        table = decoder.syndrome_table(odd)
        full = decoder.iterate(decoder.State(), table, 24)
        cut = decoder.iterate(decoder.State(), table, 24, b_limit=23)
        assert full.length <= 24
        assert (cut.lam, cut.length) == (full.lam, full.length)
        if count <= 24:
            assert full.length == count
        else:
            assert decoder.search(full, 24, 8472) is None


def test_truncation_check_sees_a_short_b():
    rng = random.Random(14)
    positions = sorted(rng.sample(range(8472), 22))
    table = decoder.syndrome_table(bch.syndromes_of_positions(positions, 8472))
    full = decoder.iterate(decoder.State(), table, 24)
    short = decoder.iterate(decoder.State(), table, 24, b_limit=10)
    assert (short.lam, short.length) != (full.lam, full.length)


def fits_saved_block(state):
    """Lambda in fields 0..L and B_j in field 33 - j never overlap in the saved block."""
    deg_b = max((j for j, c in enumerate(state.b) if c), default=0)
    return len(state.lam) - 1 <= state.length and deg_b <= 32 - state.length and state.gamma != 0


def test_saved_state_fits_its_block():
    rng = random.Random(15)
    for count in range(0, 31, 2):
        positions = sorted(rng.sample(range(8528), count))
        assert fits_saved_block(first_pass(positions, 8528)), count


def test_block_check_sees_a_long_b():
    state = first_pass([5, 6, 7], 8416)
    state.b = [0] * (33 - state.length) + [1]
    assert not fits_saved_block(state)


def test_resume_continues_the_saved_state():
    rng = random.Random(13)
    positions = sorted(rng.sample(range(8416), 22))
    table = decoder.syndrome_table(bch.syndromes_of_positions(positions, 8416))
    saved = decoder.iterate(decoder.State(), table, 16).copy()
    resumed = decoder.iterate(saved, table, 24)
    whole = decoder.iterate(decoder.State(), table, 24)
    assert resumed == whole and whole.length == 22


# Syndrome extension (DR-1)

def direct(positions, n, first, last):
    return bch.syndromes_of_positions(positions, n, range(first, last + 1, 2))


def test_single_error_extension():
    n = 8416
    k = 321
    x = gf.alpha(k)
    state = first_pass([n - 1 - k], n)
    table = decoder.syndrome_table(direct([n - 1 - k], n, 1, 31))
    extended = decoder.extend(state.lam, state.length, table, 33, 47)
    assert extended[33] == gf.power(x, 33)
    assert extended == direct([n - 1 - k], n, 33, 47)


def test_extension_check_sees_a_missing_inversion():
    n = 8416
    k = 321
    state = first_pass([n - 1 - k], n)
    table = decoder.syndrome_table(direct([n - 1 - k], n, 1, 31))
    table[32] = gf.sq(table[16])
    unscaled = gf.mul(state.lam[1], table[32])
    assert unscaled == gf.power(gf.alpha(k), 48)
    assert unscaled != direct([n - 1 - k], n, 33, 33)[33]


def test_extension_check_sees_a_wrong_locator():
    positions = [7, 900, 8000]
    state = first_pass(positions, 8528)
    table = decoder.syndrome_table(direct(positions, 8528, 1, 31))
    wrong = list(state.lam)
    wrong[2] ^= 3
    assert decoder.extend(wrong, state.length, table, 33, 47) != direct(positions, 8528, 33, 47)


@pytest.mark.parametrize("word", range(4))
def test_extension_matches_direct_syndromes(word):
    rng = random.Random(20 + word)
    n = bch.WORD_LENGTHS[word]
    for count in (2, 8, 16):
        positions = sorted(rng.sample(range(n), count))
        state = first_pass(positions, n)
        table = decoder.syndrome_table(direct(positions, n, 1, 31))
        assert decoder.extend(state.lam, state.length, table, 33, 47) == direct(positions, n, 33, 47)


def test_extension_from_a_t20_locator():
    rng = random.Random(24)
    n = 8472
    for count in (17, 20):
        positions = sorted(rng.sample(range(n), count))
        table = decoder.syndrome_table(direct(positions, n, 1, 39))
        state = decoder.iterate(decoder.State(), table, 20)
        assert state.length == count
        assert decoder.extend(state.lam, state.length, table, 41, 47) == direct(positions, n, 41, 47)


def test_extension_of_a_decoded_word_in_a_group():
    rng = random.Random(25)
    data, errors, words = make_group(rng, (9, 16, 0, 3))
    for w in range(4):
        odd = bch.syndromes(words[w], range(1, 32, 2))
        state = decoder.iterate(decoder.State(), decoder.syndrome_table(odd), 16)
        table = decoder.syndrome_table(odd)
        n = bch.WORD_LENGTHS[w]
        assert decoder.extend(state.lam, state.length, table, 33, 47) == direct(errors[w], n, 33, 47)


# Group decoding

def test_random_patterns_up_to_16():
    rng = random.Random(30)
    for counts in ((0, 0, 0, 0), (16, 16, 16, 16), (3, 0, 11, 7), (1, 14, 5, 16)):
        data, errors, words = make_group(rng, counts)
        result = decoder.decode_group(words)
        check(result, data, errors, words)
        assert [p.t for p in result.passes] == [16] * 4


def test_decoder_check_sees_a_wrong_pattern():
    rng = random.Random(31)
    data, errors, words = make_group(rng, (2, 3, 4, 5))
    result = decoder.decode_group(words)
    errors[2] = errors[2][1:]
    with pytest.raises(AssertionError):
        check(result, data, errors, words)


def test_decoder_check_sees_a_wrong_status():
    rng = random.Random(32)
    data, errors, words = make_group(rng, (0, 18, 0, 0))
    result = decoder.decode_group(words)
    with pytest.raises(AssertionError):
        check(result, data, errors, words)


@pytest.mark.parametrize("count", range(17, 25))
def test_one_word_beyond_16(count):
    rng = random.Random(40 + count)
    word = count % 4
    counts = [rng.randint(0, 16) for _ in range(4)]
    counts[word] = count
    data, errors, words = make_group(rng, counts)
    result = decoder.decode_group(words)
    check(result, data, errors, words, nested_words=(word,))
    assert result.passes[-1].t == 24


@pytest.mark.parametrize("pair,counts", [
    ((0, 3), (20, 24)), ((0, 3), (24, 20)), ((0, 2), (22, 20)), ((0, 1), (20, 22)),
    ((1, 2), (24, 20)), ((2, 3), (20, 22)),
])
def test_two_words_beyond_16(pair, counts):
    rng = random.Random(100 * pair[0] + 10 * pair[1] + counts[0])
    all_counts = [rng.randint(0, 16) for _ in range(4)]
    for w, c in zip(pair, counts):
        all_counts[w] = c
    data, errors, words = make_group(rng, all_counts)
    result = decoder.decode_group(words)
    check(result, data, errors, words, nested_words=pair)
    tried = [p for p in result.passes if p.t > 16]
    assert tried[-1].t == 24
    assert tried[-2].outcome == "decoded" and tried[-2].t == 20


def test_tie_is_tried_in_word_order():
    rng = random.Random(50)
    data, errors, words = make_group(rng, (3, 20, 5, 20))
    result = decoder.decode_group(words)
    check(result, data, errors, words, nested_words=(1, 3))
    middle = [p for p in result.passes if p.t == 20]
    assert [(p.word, p.degree) for p in middle] == [(1, 20)]


def test_three_failing_words():
    rng = random.Random(51)
    data, errors, words = make_group(rng, (18, 6, 17, 24))
    result = decoder.decode_group(words)
    check(result, data, errors, words, fail=(0, 2, 3))
    assert all(p.t == 16 for p in result.passes)


def test_four_failing_words():
    rng = random.Random(52)
    data, errors, words = make_group(rng, (17, 17, 17, 17))
    check(decoder.decode_group(words), data, errors, words, fail=(0, 1, 2, 3))


def test_burst_of_24_adjacent_bits():
    rng = random.Random(53)
    start = 64 * 100 + 52
    data, errors, words = make_group(rng, (4, 0, 9, 2), fixed={1: range(start, start + 24)})
    result = decoder.decode_group(words)
    check(result, data, errors, words, nested_words=(1,))
    assert result.passes[1].outcome == "failed"


@pytest.mark.parametrize("count", [25, 26, 32])
def test_one_word_beyond_24(count):
    rng = random.Random(60 + count)
    data, errors, words = make_group(rng, (5, count, 1, 12))
    result = decoder.decode_group(words)
    check(result, data, errors, words, fail=(1,))


def test_two_words_beyond_20():
    rng = random.Random(63)
    data, errors, words = make_group(rng, (26, 2, 2, 25))
    check(decoder.decode_group(words), data, errors, words, fail=(0, 3))


def test_word_decoded_at_20_stays_corrected_when_the_other_fails():
    rng = random.Random(64)
    data, errors, words = make_group(rng, (20, 3, 3, 26))
    result = decoder.decode_group(words)
    check(result, data, errors, words, fail=(3,), nested_words=(0,))
    assert [(p.word, p.t, p.outcome) for p in result.passes if p.t > 16] == [
        (0, 20, "decoded"), (3, 24, "failed")]


def test_nested_pass_disabled():
    rng = random.Random(65)
    data, errors, words = make_group(rng, (2, 19, 0, 7))
    result = decoder.decode_group(words, decoder.Settings(nested_en=False))
    check(result, data, errors, words, fail=(1,))
    assert len(result.passes) == 4


def test_pass_through_keeps_data_and_status():
    rng = random.Random(66)
    data, errors, words = make_group(rng, (4, 0, 21, 16))
    normal = decoder.decode_group(words)
    through = decoder.decode_group(words, decoder.Settings(pass_through=True))
    check(normal, data, errors, words, nested_words=(2,))
    assert through.record(1) == normal.record(1)
    assert through.data == [bch.bits_to_bytes(w[:8192]) for w in words]
    assert through.data != normal.data


def test_refresh_limit():
    rng = random.Random(67)
    data, errors, words = make_group(rng, (10, 10, 10, 10))
    for limit, flag in ((40, True), (41, False), (0, True), (127, False)):
        result = decoder.decode_group(words, decoder.Settings(refresh_limit=limit))
        assert result.count == 40 and result.refresh == flag


def test_errors_outside_data_are_counted_not_applied():
    rng = random.Random(68)
    tail = {w: rng.sample(range(8193, bch.WORD_LENGTHS[w]), 5) for w in range(4)}
    tail[1] += [8191, 8192]
    tail[3] += [8191, 8192, bch.WORD_LENGTHS[3] - 1]
    data, errors, words = make_group(rng, (5, 5, 5, 5), fixed=tail)
    result = decoder.decode_group(words)
    check(result, data, errors, words)
    assert result.count == 25
    assert bch.bits_to_bytes(words[1][:8192])[1023] == data[1][1023] ^ 1
