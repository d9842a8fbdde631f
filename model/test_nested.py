import random

from model import bch, nested


def group_data(seed):
    rng = random.Random(seed)
    return [bytes(rng.getrandbits(8) for _ in range(1024)) for _ in range(4)]


def layers_vanish(words):
    d0, d1 = nested.layer_sums([bch.syndromes(w) for w in words])
    return not any(d0.values()) and not any(d1.values())


def test_system_has_full_rank():
    _, rank, inverse = nested.system()
    assert rank == 168 == nested.SIZE
    assert inverse is not None


def test_rank_check_sees_a_singular_system():
    columns, _, _ = nested.system()
    rows = [0] * nested.SIZE
    for u, column in enumerate(columns):
        for e in range(nested.SIZE):
            if (column >> e) & 1:
                rows[e] |= 1 << u
    rows[5] = rows[6]
    rank, inverse = nested._invert(rows)
    assert rank == 167 and inverse is None


def test_encoded_groups_satisfy_both_layers():
    for seed in range(3):
        words = nested.encode_group(group_data(seed))
        assert [len(w) for w in words] == list(bch.WORD_LENGTHS)
        for w in words:
            assert all(bch.syndrome(w, j) == 0 for j in range(1, 33))
        assert layers_vanish(words)


def test_layer_check_sees_a_wrong_nested_bit():
    words = nested.encode_group(group_data(7))
    message = words[3][:8304]
    message[8192 + 40] ^= 1
    words[3] = bch.encode(message)
    assert all(bch.syndrome(words[3], j) == 0 for j in range(1, 33))
    assert not layers_vanish(words)


def test_layer_check_sees_a_foreign_word():
    words = nested.encode_group(group_data(8))
    words[0] = nested.encode_group(group_data(9))[0]
    assert not layers_vanish(words)


def test_data_is_kept():
    data = group_data(10)
    words = nested.encode_group(data)
    for w in range(4):
        assert bch.bits_to_bytes(words[w][:8192]) == data[w]
    assert words[0][8192:] == bch.parity(words[0][:8192])
