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


# WORD_REFRESH

def word_flag(words, word_limit, **settings):
    result = decoder.decode_group(words, decoder.Settings(word_limit=word_limit, **settings))
    assert result.record(0x5A5) >> 7 & 1 == result.word_refresh
    return result.word_refresh


@pytest.fixture(scope="module")
def nested_group():
    """Words 0 and 3 fail the first pass. Word 0 decodes at t = 20 with degree 20 and word 3
    at t = 24 with degree 22. The other words decode at 9 and 14."""
    data, errors, words = make_group(random.Random(70), (20, 9, 14, 22))
    result = decoder.decode_group(words)
    assert [(p.word, p.t, p.degree, p.outcome) for p in result.passes if p.t > 16] == [
        (0, 20, 20, "decoded"), (3, 24, 22, "decoded")]
    return words


@pytest.fixture(scope="module")
def degree_24_group():
    data, errors, words = make_group(random.Random(71), (3, 24, 0, 11))
    result = decoder.decode_group(words)
    assert [(p.word, p.t, p.degree, p.outcome) for p in result.passes if p.t > 16] == [
        (1, 24, 24, "decoded")]
    return words


def test_limit_0_gives_release_1_0_record(nested_group):
    result = decoder.decode_group(nested_group)
    assert not result.word_refresh and result.record(0x5A5) >> 7 & 1 == 0
    assert result.record(0x5A5) == packets.group_record(0x5A5, 0, 0b1001, 65, True)


def test_limit_1_with_a_clean_group():
    data, errors, words = make_group(random.Random(72), (0, 0, 0, 0))
    assert not word_flag(words, 1)
    assert decoder.decode_group(words).count == 0


def test_limit_1_with_one_error():
    data, errors, words = make_group(random.Random(73), (0, 0, 0, 1))
    assert word_flag(words, 1)
    assert not word_flag(words, 2)


@pytest.mark.parametrize("limit,flag", [(15, True), (16, True), (17, False)])
def test_first_pass_degree_at_the_limit(limit, flag):
    data, errors, words = make_group(random.Random(74), (3, 16, 0, 9))
    assert word_flag(words, limit) == flag


def test_word_flag_is_not_the_count():
    data, errors, words = make_group(random.Random(75), (12, 12, 12, 12))
    result = decoder.decode_group(words, decoder.Settings(word_limit=13))
    assert result.refresh and not result.word_refresh
    data, errors, words = make_group(random.Random(76), (0, 15, 0, 0))
    result = decoder.decode_group(words, decoder.Settings(word_limit=12))
    assert not result.refresh and result.word_refresh


@pytest.mark.parametrize("limit,flag", [(20, True), (22, True), (23, False)])
def test_nested_words_count_with_their_nested_degree(nested_group, limit, flag):
    assert word_flag(nested_group, limit) == flag


def test_word_decoded_at_20_counts_when_the_other_fails():
    rng = random.Random(64)
    data, errors, words = make_group(rng, (20, 3, 3, 26))
    result = decoder.decode_group(words)
    assert [(p.word, p.t, p.outcome) for p in result.passes if p.t > 16] == [
        (0, 20, "decoded"), (3, 24, "failed")]
    assert word_flag(words, 20)
    assert not word_flag(words, 21)


def test_failed_word_does_not_count():
    data, errors, words = make_group(random.Random(77), (0, 30, 0, 0))
    result = decoder.decode_group(words)
    assert result.fail_mask == 0b0010
    assert min(p.degree for p in result.passes if p.word == 1) >= 16
    assert not word_flag(words, 1)


def test_failed_word_does_not_count_without_the_nested_pass():
    data, errors, words = make_group(random.Random(78), (2, 0, 17, 5))
    result = decoder.decode_group(words, decoder.Settings(nested_en=False, word_limit=16))
    assert result.fail_mask == 0b0100 and result.passes[2].degree >= 16
    assert not result.word_refresh
    assert word_flag(words, 5, nested_en=False)
    assert not word_flag(words, 6, nested_en=False)


def test_all_words_failed():
    data, errors, words = make_group(random.Random(52), (17, 17, 17, 17))
    result = decoder.decode_group(words, decoder.Settings(nested_en=False, word_limit=1))
    assert result.fail_mask == 0xF and not result.word_refresh


@pytest.mark.parametrize("limit,flag", [(0, False), (20, True), (23, False)])
def test_pass_through_keeps_the_word_flag(nested_group, limit, flag):
    normal = decoder.decode_group(nested_group, decoder.Settings(word_limit=limit))
    through = decoder.decode_group(nested_group, decoder.Settings(word_limit=limit,
                                                                  pass_through=True))
    assert through.record(1) == normal.record(1)
    assert through.word_refresh == flag
    assert through.data == [bch.bits_to_bytes(w[:8192]) for w in nested_group] != normal.data


def test_limit_24_is_the_last_that_can_set_it(degree_24_group):
    assert word_flag(degree_24_group, 24)


@pytest.mark.parametrize("limit", range(25, 32))
def test_limits_above_24_never_set_it(degree_24_group, limit):
    assert not word_flag(degree_24_group, limit)


def test_settings_follow_header_order(nested_group):
    group_a = packets.group_packet(0xA, nested_group)
    group_b = packets.group_packet(0xB, nested_group)
    stream = [group_a, packets.register_packet(0x002, 0x1414), group_b,
              packets.register_packet(0x001, 0x0003), group_a,
              packets.register_packet(0x002, 0x0028)]
    records = [record for record, _ in decoder.decode_stream(stream)]
    base = packets.group_record(0, 0, 0b1001, 65, True) & 0x3FFFF
    assert records[0] == 0xA << 18 | base
    assert records[1] == 0x40021414
    assert records[2] == 0xB << 18 | base | 0x80
    assert records[3] == 0x40010003
    assert records[4] == 0xA << 18 | base | 0x80
    assert records[5] == 0x40020028
    outputs = [out for _, out in decoder.decode_stream(stream)]
    assert outputs[0] == outputs[2] != outputs[4]
    assert outputs[1] is None
