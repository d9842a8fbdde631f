# Nested parity: the 168 shared bits of a group solved as a linear system over GF(2)
from functools import lru_cache

from model import bch, gf

LAYER0 = tuple(range(33, 48, 2))
LAYER1 = tuple(range(33, 40, 2))
UNKNOWNS = tuple((word, b) for word in (2, 3) for b in range(bch.NESTED_BITS[word]))
SIZE = 14 * (len(LAYER0) + len(LAYER1))


def layer_sums(word_syndromes):
    """D0_j and D1_j of four words from their syndromes (dicts by j)."""
    d0 = {}
    d1 = {}
    for j in LAYER0:
        d0[j] = 0
        for w in range(4):
            d0[j] ^= word_syndromes[w][j]
    for j in LAYER1:
        d1[j] = 0
        for w in range(4):
            d1[j] ^= gf.mul(gf.alpha(w), word_syndromes[w][j])
    return d0, d1


def pack(d0, d1):
    """The 168 equation bits: layer 0 by j, then layer 1 by j, 14 bits each."""
    vector = 0
    shift = 0
    for j in LAYER0:
        vector |= d0[j] << shift
        shift += 14
    for j in LAYER1:
        vector |= d1[j] << shift
        shift += 14
    return vector


def _unit_positions(word, b):
    # One nested bit and the own parity that it brings, as positions in the word
    n = bch.WORD_LENGTHS[word]
    message = [0] * (bch.DATA_BITS + bch.NESTED_BITS[word])
    message[bch.DATA_BITS + b] = 1
    codeword = bch.encode(message)
    return [p for p in range(n) if codeword[p]]


@lru_cache(maxsize=None)
def system():
    """Columns of the system, its rank and the inverse rows (ints over the 168 bits)."""
    columns = []
    for word, b in UNKNOWNS:
        n = bch.WORD_LENGTHS[word]
        s = bch.syndromes_of_positions(_unit_positions(word, b), n, LAYER0)
        zero = {j: 0 for j in LAYER0}
        per_word = [zero, zero, zero, zero]
        per_word[word] = s
        columns.append(pack(*layer_sums(per_word)))
    rows = [0] * SIZE
    for u, column in enumerate(columns):
        for e in range(SIZE):
            if (column >> e) & 1:
                rows[e] |= 1 << u
    rank, inverse = _invert(rows)
    return tuple(columns), rank, inverse


def _invert(rows):
    work = list(rows)
    ident = [1 << i for i in range(SIZE)]
    rank = 0
    for col in range(SIZE):
        pivot = next((r for r in range(rank, SIZE) if (work[r] >> col) & 1), None)
        if pivot is None:
            continue
        work[rank], work[pivot] = work[pivot], work[rank]
        ident[rank], ident[pivot] = ident[pivot], ident[rank]
        for r in range(SIZE):
            if r != rank and (work[r] >> col) & 1:
                work[r] ^= work[rank]
                ident[r] ^= ident[rank]
        rank += 1
    if rank < SIZE:
        return rank, None
    return rank, tuple(ident)


def solve(vector):
    """Nested bits that cancel the given equation bits, as one int over UNKNOWNS."""
    _, rank, inverse = system()
    if inverse is None:
        raise ArithmeticError(f"nested system has rank {rank}, not {SIZE}")
    bits = 0
    for u, row in enumerate(inverse):
        bits |= (bin(row & vector).count("1") & 1) << u
    return bits


def encode_group(data):
    """Four codewords (bit lists in sending order) from four 1024-byte data words."""
    if len(data) != 4 or any(len(d) != bch.DATA_BITS // 8 for d in data):
        raise ValueError("a group is four words of 1024 bytes")
    messages = [bch.bytes_to_bits(d) + [0] * bch.NESTED_BITS[w] for w, d in enumerate(data)]
    first = [bch.encode(m) for m in messages]
    high = [bch.syndromes(c, LAYER0) for c in first]
    nested = solve(pack(*layer_sums(high)))
    for u, (word, b) in enumerate(UNKNOWNS):
        messages[word][bch.DATA_BITS + b] = (nested >> u) & 1
    return [first[0], first[1], bch.encode(messages[2]), bch.encode(messages[3])]
