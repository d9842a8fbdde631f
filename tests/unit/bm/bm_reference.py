#!/usr/bin/env python3
"""Reference of the inversion-free BM passes and the case file for the bm unit testbench."""
import argparse
import random
import sys

POLY = 0x4443
ORDER = 16383
WORD_LENGTH = [8416, 8416, 8472, 8528]

# token positions in a case line
LENGTH_16 = 67
LENGTH_20 = 78
LENGTH_24 = 87

EXP = [0] * (2 * ORDER)
LOG = [0] * (ORDER + 1)
value = 1
for power in range(ORDER):
    EXP[power] = value
    EXP[power + ORDER] = value
    LOG[value] = power
    value <<= 1
    if value & 0x4000:
        value ^= POLY


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def power(a, e):
    if a == 0:
        return 0
    return EXP[(LOG[a] * e) % ORDER]


def evaluate(poly, x):
    result = 0
    for coefficient in reversed(poly):
        result = mul(result, x) ^ coefficient
    return result


def syndromes_of(positions, n):
    """S_1..S_47 (index 0 unused) of errors at sending positions p, X = alpha^(n-1-p)."""
    table = [0] * 48
    for p in positions:
        x = EXP[n - 1 - p]
        for j in range(1, 48):
            table[j] ^= power(x, j)
    return table


def full_table(odd):
    """S_1..S_47 from the odd ones, S_2j = S_j^2."""
    table = [0] * 48
    for j in range(1, 48, 2):
        table[j] = odd[j]
    for j in range(2, 48, 2):
        table[j] = mul(table[j // 2], table[j // 2])
    return table


class State:
    def __init__(self):
        self.lam = [1]
        self.b = [1]
        self.gamma = 1
        self.length = 0
        self.r = 0

    def copy(self):
        other = State()
        other.lam = list(self.lam)
        other.b = list(self.b)
        other.gamma = self.gamma
        other.length = self.length
        other.r = self.r
        return other


def degree(poly):
    top = len(poly) - 1
    while top > 0 and poly[top] == 0:
        top -= 1
    return top if poly[top] else -1


def iterate(state, table, r_end):
    """Iterations state.r .. r_end - 1 of the specification, without truncation."""
    for r in range(state.r, r_end):
        delta = 0
        for i in range(state.length + 1):
            k = 2 * r + 1 - i
            if k >= 1 and i < len(state.lam):
                delta ^= mul(state.lam[i], table[k])
        lam = [mul(state.gamma, c) for c in state.lam]
        lam += [0] * (len(state.b) + 1 - len(lam))
        for i, c in enumerate(state.b):
            lam[i + 1] ^= mul(delta, c)
        if delta != 0 and state.length <= r:
            state.b = [0] + state.lam
            state.gamma = delta
            state.length = 2 * r + 1 - state.length
        else:
            state.b = [0, 0] + state.b
        state.lam = lam
        # degree bounds that the state block layout relies on
        assert degree(state.lam) <= state.length
        assert degree(state.b) <= 2 * (r + 1) - state.length
    state.r = r_end
    return state


def rows_of(fields, count):
    rows = []
    for row in range(count):
        word = 0
        for lane in range(4):
            word |= (fields[4 * row + lane] & 0x3FFF) << (14 * lane)
        rows.append(word)
    return rows


def saved_block(state):
    """SS(s, w): Lambda_i in field i up to L, B_j in field 33 - j, gamma 34, L 35; B above x^23 is 0."""
    fields = [0] * 36
    for i in range(min(state.length, 33) + 1):
        if i < len(state.lam):
            fields[i] = state.lam[i]
    for j in range(min(23, 32 - state.length) + 1):
        if j < len(state.b):
            fields[33 - j] = state.b[j]
    fields[34] = state.gamma
    fields[35] = state.length
    return rows_of(fields, 9)


def result_block(state):
    """SR(q): Lambda_0..24 with 0 above L, L in field 27."""
    fields = [0] * 28
    for i in range(min(state.length, 24) + 1):
        if i < len(state.lam):
            fields[i] = state.lam[i]
    fields[27] = state.length
    return rows_of(fields, 7)


def check_roots(state, positions, n):
    if state.length != len(positions):
        return False
    for p in positions:
        if evaluate(state.lam, EXP[ORDER - (n - 1 - p)]) != 0:
            return False
    return True


def make_case(rng, kind, errors=None):
    word = rng.randrange(4)
    slot = rng.randrange(3)
    q = rng.randrange(2)
    n = WORD_LENGTH[word]
    positions = []
    if kind == 0:
        count = rng.randint(0, 30) if errors is None else errors
        positions = sorted(rng.sample(range(n), count))
        table = syndromes_of(positions, n)
    elif kind == 1:
        # random odd syndromes, some with a run of leading zeros so that L jumps past t
        odd = [0] * 48
        zeros = rng.choice([0, 0, rng.randrange(24)])
        for j in range(1, 48, 2):
            if j > 2 * zeros and rng.random() >= 0.3:
                odd[j] = rng.randrange(1, ORDER)
        table = full_table(odd)
    else:
        # a pattern within the first pass, with nested syndromes that do not belong to it
        count = rng.randint(0, 16) if errors is None else errors
        positions = sorted(rng.sample(range(n), count))
        odd = syndromes_of(positions, n)
        for j in range(33, 48, 2):
            odd[j] = rng.randrange(ORDER)
        table = full_table(odd)
    odd_values = [table[j] for j in range(1, 48, 2)]
    junk = [rng.randrange(ORDER + 1) for _ in range(8)]

    first = iterate(State(), table, 16)
    middle = iterate(first.copy(), table, 20)
    last = iterate(first.copy(), table, 24)

    if kind != 1:
        # the reference itself must locate what the passes can correct
        for state, t in ((first, 16), (middle, 20), (last, 24))[:3 if kind == 0 else 1]:
            if len(positions) <= t and not check_roots(state, positions, n):
                raise SystemExit(f"reference locator wrong for {len(positions)} errors at t = {t}")

    tokens = [word, slot, q, kind, len(positions)]
    tokens += positions + [0] * (30 - len(positions))
    tokens += odd_values + junk
    for state, block in ((first, saved_block(first)), (middle, result_block(middle)),
                         (last, result_block(last))):
        tokens += [state.length, int(state.length <= 24)] + block
    return tokens


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=2000)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one bit of one expected saved block, to see the bench fail")
    parser.add_argument("output")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    cases = []
    # every error count on every pass, then random ones and random syndromes
    for errors in range(31):
        cases.append(make_case(rng, 0, errors))
    while len(cases) < args.count:
        cases.append(make_case(rng, rng.choice([0, 0, 0, 0, 1, 1, 2])))
    if args.corrupt:
        cases[7][LENGTH_16 + 2 + 3] ^= 1 << 20

    with open(args.output, "w") as handle:
        handle.write(f"{len(cases):x}\n")
        for tokens in cases:
            handle.write(" ".join(f"{value:x}" for value in tokens) + "\n")
    fails = [0] * 3
    beyond = 0
    for tokens in cases:
        for index, (first, t) in enumerate(((LENGTH_16, 16), (LENGTH_20, 20), (LENGTH_24, 24))):
            fails[index] += tokens[first] > t
        beyond += tokens[LENGTH_24] > 24
    print(f"{len(cases)} cases written to {args.output}; fail at 16, 20, 24: {fails}; "
          f"L beyond 24 at the end: {beyond}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
