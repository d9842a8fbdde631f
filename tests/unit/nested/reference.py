#!/usr/bin/env python3
"""Memory images, jobs and expected results for the nested-syndrome unit bench.

Every expected value is a syndrome of an error pattern computed directly from the error
positions, so the extension (with its Lambda_0 inversion) and the solves are checked
against the values they stand for, not against a second copy of their own arithmetic.
"""

import argparse
import itertools
import random

GF_M = 14
GF_ORDER = (1 << GF_M) - 1
GF_POLY = (1 << 14) | (1 << 10) | (1 << 6) | (1 << 1) | 1
WORD_BITS = (8416, 8416, 8472, 8528)
SYND_ROWS = 256
STATE_ROWS = 128
EXT16, SOLVE1, SOLVE2, EXT20 = range(4)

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


def gf_inv(a):
    return EXP[(GF_ORDER - LOG[a]) % GF_ORDER]


def error_pattern(rng, word, count):
    """Error locators X = alpha^(n-1-p) of count distinct positions p."""
    n = WORD_BITS[word]
    return [(n - 1 - p) % GF_ORDER for p in rng.sample(range(n), count)]


def syndromes(locators, top=48):
    """S_j of the error pattern for j = 1..top, as a list indexed by j."""
    s = [0] * (top + 1)
    for j in range(1, top + 1):
        for e in locators:
            s[j] ^= EXP[(j * e) % GF_ORDER]
    return s


def berlekamp_massey(s, iterations):
    """The specification's inversion-free binary BM; returns Lambda, B, gamma and L."""
    lam = [1]
    b = [1]
    gamma = 1
    length = 0
    for r in range(iterations):
        delta = 0
        for i in range(length + 1):
            k = 2 * r + 1 - i
            if i < len(lam) and k >= 1:
                delta ^= gf_mul(lam[i], s[k])
        size = max(len(lam), len(b) + 1)
        new = [0] * size
        for i, c in enumerate(lam):
            new[i] ^= gf_mul(gamma, c)
        for i, c in enumerate(b):
            new[i + 1] ^= gf_mul(delta, c)
        if delta != 0 and length <= r:
            b = [0] + lam
            gamma = delta
            length = 2 * r + 1 - length
        else:
            b = [0, 0] + b
        lam = new
    while len(lam) > 1 and lam[-1] == 0:
        lam.pop()
    return lam, b, gamma, length


def check_locator(lam, length, locators):
    assert length == len(locators), "BM degree differs from the error count"
    assert lam[0] != 0
    for e in locators:
        total = 0
        for i, c in enumerate(lam):
            total ^= gf_mul(c, EXP[(-i * e) % GF_ORDER])
        assert total == 0, "BM locator misses an error"


def pair(low, high):
    return (high << 16) | low


def slot_base(slot):
    return 80 * slot


class Case:
    def __init__(self, rng):
        self.rng = rng
        self.synd = [pair(rng.getrandbits(14), rng.getrandbits(14)) for _ in range(SYND_ROWS)]
        self.state = [rng.getrandbits(56) for _ in range(STATE_ROWS)]
        self.expect = None
        self.jobs = []

    def put_pairs(self, row, values):
        for m in range(len(values) // 2):
            self.synd[row + m] = pair(values[2 * m], values[2 * m + 1])

    def put_fields(self, row, fields):
        for f, v in enumerate(fields):
            if f % 4 == 0:
                self.state[row + f // 4] = 0
            self.state[row + f // 4] |= v << (14 * (f % 4))

    def word_syndromes(self, slot, word, s):
        self.put_pairs(slot_base(slot) + 12 * word, [s[j] for j in range(1, 48, 2)])

    def saved_state(self, slot, word, s):
        """State block SS(slot, word) after the t = 16 pass."""
        lam, b, gamma, length = berlekamp_massey(s, 16)
        fields = [self.rng.getrandbits(14) for _ in range(36)]
        for i in range(length + 1):
            fields[i] = lam[i] if i < len(lam) else 0
        for j in range(33 - length):
            fields[33 - j] = b[j] if j < len(b) and j <= 23 else 0
        fields[34] = gamma
        fields[35] = length
        self.put_fields(9 * (4 * slot + word), fields)
        return lam, length

    def resumed_state(self, q, s):
        """Locator block SR(q) after a resume to t = 20."""
        lam, _, _, length = berlekamp_massey(s, 20)
        fields = [lam[i] if i < len(lam) else 0 for i in range(25)] + [0, 0, length]
        self.put_fields(108 + 7 * q, fields)
        return lam, length

    def job(self, op, slot=0, word=0, word2=0, mask=0, deg=0, q=0):
        self.jobs.append((op, slot, word, word2, mask, deg, q))

    def lines(self):
        out = [f"{len(self.jobs):x}"]
        out += [" ".join(f"{v:x}" for v in job) for job in self.jobs]
        out += [" ".join(f"{v:08x}" for v in self.synd[r:r + 8]) for r in range(0, SYND_ROWS, 8)]
        out += [" ".join(f"{v:016x}" for v in self.state[r:r + 4]) for r in range(0, STATE_ROWS, 4)]
        out += [" ".join(f"{v:08x}" for v in self.expect[r:r + 8]) for r in range(0, SYND_ROWS, 8)]
        return out


def decoded_word(case, slot, word, count, run_extension):
    """A word that decodes in the first pass; returns its error syndromes."""
    locators = error_pattern(case.rng, word, count)
    s = syndromes(locators)
    case.word_syndromes(slot, word, s)
    lam, length = case.saved_state(slot, word, s)
    check_locator(lam, length, locators)
    if run_extension:
        case.job(EXT16, slot=slot, word=word, deg=length)
    else:
        case.put_pairs(slot_base(slot) + 48 + 4 * word, [s[j] for j in range(33, 48, 2)])
    return s


def layer_sums(case, slot, word_synd):
    d0 = [0] * 8
    d1 = [0] * 4
    for i, s in enumerate(word_synd):
        for m, j in enumerate(range(33, 48, 2)):
            d0[m] ^= s[j]
        for m, j in enumerate(range(33, 40, 2)):
            d1[m] ^= gf_mul(EXP[i], s[j])
    case.put_pairs(slot_base(slot) + 64, d0)
    case.put_pairs(slot_base(slot) + 68, d1)


def ext16_case(rng):
    case = Case(rng)
    slot = rng.randrange(3)
    word = rng.randrange(4)
    s = decoded_word(case, slot, word, rng.choice([0, 1, 2, 3, rng.randint(4, 16), 16]), True)
    expect = list(case.synd)
    for m in range(4):
        expect[slot_base(slot) + 48 + 4 * word + m] = pair(s[33 + 4 * m], s[35 + 4 * m])
    case.expect = expect
    return case


def ext20_case(rng):
    case = Case(rng)
    slot = rng.randrange(3)
    word_a = rng.randrange(4)
    word_b = rng.choice([w for w in range(4) if w != word_a])
    q = rng.randrange(2)
    locators = error_pattern(rng, word_a, rng.choice([rng.randint(17, 20), 20, rng.randint(0, 16)]))
    s_a = syndromes(locators)
    s_b = syndromes(error_pattern(rng, word_b, rng.randint(0, 24)))
    case.word_syndromes(slot, word_a, s_a)
    case.put_pairs(240 + 4 * q, [s_a[j] for j in range(33, 40, 2)])
    case.put_pairs(248, [s_a[j] ^ s_b[j] for j in range(41, 48, 2)])
    lam, length = case.resumed_state(q, s_a)
    check_locator(lam, length, locators)
    case.job(EXT20, slot=slot, word=word_a, deg=length, q=q)
    expect = list(case.synd)
    for m in range(2):
        expect[240 + 4 * (1 - q) + 2 + m] = pair(s_b[41 + 4 * m], s_b[43 + 4 * m])
    case.expect = expect
    return case


def group_case(rng, failed, run_extension, resume):
    """A group with the given failed words; the decoded words' contributions are either
    given or formed by EXT16 jobs, then the solve runs, then optionally EXT20."""
    case = Case(rng)
    slot = rng.randrange(3)
    word_synd = []
    failed_locators = {}
    for w in range(4):
        if w in failed:
            failed_locators[w] = error_pattern(rng, w, rng.randint(17, 24) if len(failed) == 1 else rng.randint(17, 20))
            s = syndromes(failed_locators[w])
            case.word_syndromes(slot, w, s)
        else:
            s = decoded_word(case, slot, w, rng.randint(0, 16), run_extension)
        word_synd.append(s)
    layer_sums(case, slot, word_synd)
    mask = sum(1 << w for w in range(4) if w not in failed)
    base = slot_base(slot)
    updates = {}
    if run_extension:
        for w in range(4):
            if w not in failed:
                for m in range(4):
                    updates[base + 48 + 4 * w + m] = pair(word_synd[w][33 + 4 * m], word_synd[w][35 + 4 * m])
    if len(failed) == 1:
        f = failed[0]
        case.job(SOLVE1, slot=slot, word=f, mask=mask)
        for m in range(4):
            updates[240 + m] = pair(word_synd[f][33 + 4 * m], word_synd[f][35 + 4 * m])
    else:
        f, g = failed
        case.job(SOLVE2, slot=slot, word=f, word2=g, mask=mask)
        sf = word_synd[f]
        sg = word_synd[g]
        for m in range(2):
            updates[240 + m] = pair(sf[33 + 4 * m], sf[35 + 4 * m])
            updates[244 + m] = pair(sg[33 + 4 * m], sg[35 + 4 * m])
            updates[248 + m] = pair(sf[41 + 4 * m] ^ sg[41 + 4 * m], sf[43 + 4 * m] ^ sg[43 + 4 * m])
        if resume:
            q = rng.randrange(2)
            word_a = failed[q]
            s_a = word_synd[word_a]
            s_b = word_synd[failed[1 - q]]
            lam, length = case.resumed_state(q, s_a)
            check_locator(lam, length, failed_locators[word_a])
            case.job(EXT20, slot=slot, word=word_a, deg=length, q=q)
            for m in range(2):
                updates[240 + 4 * (1 - q) + 2 + m] = pair(s_b[41 + 4 * m], s_b[43 + 4 * m])
    expect = list(case.synd)
    for row, v in updates.items():
        expect[row] = v
    case.expect = expect
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--repeat", type=int, default=2)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    cases = []
    for _ in range(args.repeat):
        cases += [ext16_case(rng) for _ in range(12)]
        cases += [ext20_case(rng) for _ in range(12)]
        for f in range(4):
            cases.append(group_case(rng, [f], False, False))
            cases.append(group_case(rng, [f], True, False))
        for f, g in itertools.combinations(range(4), 2):
            cases.append(group_case(rng, [f, g], False, False))
            cases.append(group_case(rng, [f, g], True, True))
    lines = [f"{len(cases):x}"]
    for case in cases:
        lines += case.lines()
    with open(args.out, "w", encoding="ascii") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
