"""Reference decoder of a group and of a packet stream, and a checker of case files against it."""
import argparse
import sys
from dataclasses import dataclass, field
from operator import xor

from model import bch, gf, nested, packets

FIRST_T = 16
MIDDLE_T = 20
LAST_T = 24


@dataclass
class Settings:
    nested_en: bool = True
    pass_through: bool = False
    refresh_limit: int = 40
    word_limit: int = 0

    @classmethod
    def of(cls, registers):
        return cls(registers.nested_en, registers.pass_through, registers.refresh_limit,
                   registers.word_limit)


@dataclass
class State:
    """Inversion-free BM state after iteration r - 1."""
    lam: list = field(default_factory=lambda: [1])
    b: list = field(default_factory=lambda: [1])
    gamma: int = 1
    length: int = 0
    r: int = 0

    def copy(self):
        return State(list(self.lam), list(self.b), self.gamma, self.length, self.r)


@dataclass
class Pass:
    word: int
    t: int
    degree: int
    outcome: str


@dataclass
class WordResult:
    decoded: bool = False
    t: int = 0
    degree: int = 0
    roots: list = field(default_factory=list)

    @property
    def nested(self):
        return self.decoded and self.t > FIRST_T


@dataclass
class GroupResult:
    words: list
    passes: list
    data: list
    fail_mask: int
    nested_mask: int
    count: int
    refresh: bool
    word_refresh: bool = False

    def record(self, tag):
        return packets.group_record(tag, self.fail_mask, self.nested_mask, self.count, self.refresh,
                                    self.word_refresh)


def syndrome_table(odd, top=47):
    """S_0..S_top from known odd syndromes, even ones by squaring, None where unknown."""
    table = [None] * (top + 1)
    for j in range(1, top + 1):
        if j % 2:
            table[j] = odd.get(j)
        elif table[j // 2] is not None:
            table[j] = gf.sq(table[j // 2])
    return table


def _trim(poly):
    while len(poly) > 1 and poly[-1] == 0:
        poly.pop()
    return poly


def iterate(state, table, r_end, b_limit=None):
    """Runs iterations state.r .. r_end - 1 in place. b_limit drops B above that degree."""
    for r in range(state.r, r_end):
        delta = 0
        for i in range(min(state.length, len(state.lam) - 1) + 1):
            k = 2 * r + 1 - i
            if k >= 1:
                delta ^= gf.mul(state.lam[i], table[k])

        lam = [gf.mul(state.gamma, c) for c in state.lam]
        lam += [0] * (len(state.b) + 1 - len(lam))
        for i, c in enumerate(state.b):
            lam[i + 1] ^= gf.mul(delta, c)

        if delta != 0 and state.length <= r:
            state.b = [0] + state.lam
            state.gamma = delta
            state.length = 2 * r + 1 - state.length
        else:
            state.b = [0, 0] + state.b
        if b_limit is not None:
            state.b = state.b[:b_limit + 1]
        state.lam = _trim(lam)
        state.b = _trim(state.b)
    state.r = max(state.r, r_end)
    return state


def chien(lam, n):
    """Positions p of a word of length n where Lambda(alpha^-(n-1-p)) = 0."""
    acc = [lam[0]] * n
    for i in range(1, len(lam)):
        if lam[i]:
            start = (gf.LOG[lam[i]] - i * (n - 1)) % gf.ORDER
            acc = list(map(xor, acc, gf.EXP_WIDE[start:start + i * n:i]))
    return [p for p, value in enumerate(acc) if value == 0]


def search(state, t, n):
    """Roots when the pass decodes (L <= t and exactly L roots), else None."""
    if state.length > t:
        return None
    roots = chien(state.lam, n)
    return roots if len(roots) == state.length else None


def extend(lam, length, table, j_first, j_last):
    """Odd syndromes j_first..j_last of the pattern located by Lambda (Lambda_0 S_j = sum Lambda_k S_j-k)."""
    scale = gf.inv(lam[0])
    for j in range(j_first, j_last + 1):
        if j % 2 == 0:
            table[j] = gf.sq(table[j // 2])
            continue
        acc = 0
        for k in range(1, length + 1):
            if k < len(lam):
                acc ^= gf.mul(lam[k], table[j - k])
        table[j] = gf.mul(scale, acc)
    return {j: table[j] for j in range(j_first, j_last + 1) if j % 2}


def _own(odd):
    return {j: odd[j] for j in range(1, 2 * FIRST_T, 2)}


def decode_group(words, settings=None):
    settings = settings or Settings()
    received = [bch.syndromes(w) for w in words]
    d0, d1 = nested.layer_sums(received)
    lengths = [len(w) for w in words]
    results = [WordResult() for _ in range(4)]
    passes = []
    saved = []

    def decoded(w, t, state, roots):
        results[w] = WordResult(True, t, state.length, roots)

    # first pass of every word
    for w in range(4):
        state = iterate(State(), syndrome_table(_own(received[w])), FIRST_T)
        saved.append(state.copy())
        roots = search(state, FIRST_T, lengths[w])
        passes.append(Pass(w, FIRST_T, state.length, "decoded" if roots is not None else "failed"))
        if roots is not None:
            decoded(w, FIRST_T, state, roots)
    failed = [w for w in range(4) if not results[w].decoded]

    # contributions of the words decoded in the first pass
    contribution = {}
    for w in range(4):
        if results[w].decoded:
            table = syndrome_table(_own(received[w]))
            contribution[w] = extend(saved[w].lam, saved[w].length, table, 33, 47)

    def resume(w, nested_odd, t):
        table = syndrome_table({**_own(received[w]), **nested_odd})
        return iterate(saved[w].copy(), table, t)

    def last_step(w, nested_odd):
        state = resume(w, nested_odd, LAST_T)
        roots = search(state, LAST_T, lengths[w])
        passes.append(Pass(w, LAST_T, state.length, "decoded" if roots is not None else "failed"))
        if roots is not None:
            decoded(w, LAST_T, state, roots)

    if failed and settings.nested_en and len(failed) <= 2:
        others = [w for w in range(4) if w not in failed]
        x = {j: d0[j] for j in nested.LAYER0}
        for i in others:
            for j in nested.LAYER0:
                x[j] ^= contribution[i][j]

        if len(failed) == 1:
            last_step(failed[0], x)
        else:
            f, g = failed
            y = {j: d1[j] for j in nested.LAYER1}
            for i in others:
                for j in nested.LAYER1:
                    y[j] ^= gf.mul(gf.alpha(i), contribution[i][j])
            split = {f: {}, g: {}}
            for j in nested.LAYER1:
                split[f][j] = gf.div(y[j] ^ gf.mul(gf.alpha(g), x[j]), gf.alpha(f) ^ gf.alpha(g))
                split[g][j] = x[j] ^ split[f][j]

            middle = {w: resume(w, split[w], MIDDLE_T) for w in failed}
            first, second = sorted(failed, key=lambda w: (middle[w].length, w))
            for w in (first, second):
                if middle[w].length > MIDDLE_T:
                    passes.append(Pass(w, MIDDLE_T, middle[w].length, "not tried"))

            for a, b in ((first, second), (second, first)):
                if middle[a].length > MIDDLE_T:
                    break
                roots = search(middle[a], MIDDLE_T, lengths[a])
                passes.append(Pass(a, MIDDLE_T, middle[a].length,
                                   "decoded" if roots is not None else "failed"))
                if roots is not None:
                    decoded(a, MIDDLE_T, middle[a], roots)
                    table = syndrome_table({**_own(received[a]), **split[a]})
                    high = extend(middle[a].lam, middle[a].length, table, 41, 47)
                    last_step(b, {**split[b], **{j: x[j] ^ high[j] for j in high}})
                    break

    data = []
    for w in range(4):
        bits = list(words[w][:bch.DATA_BITS])
        if results[w].decoded and not settings.pass_through:
            for p in results[w].roots:
                if p < bch.DATA_BITS:
                    bits[p] ^= 1
        data.append(bch.bits_to_bytes(bits))

    fail_mask = sum(1 << w for w in range(4) if not results[w].decoded)
    nested_mask = sum(1 << w for w in range(4) if results[w].nested)
    count = sum(r.degree for r in results if r.decoded)
    highest = max((r.degree for r in results if r.decoded), default=0)
    word_refresh = settings.word_limit != 0 and highest >= settings.word_limit
    return GroupResult(results, passes, data, fail_mask, nested_mask, count,
                       count >= settings.refresh_limit, word_refresh)


def decode_stream(stream, registers=None):
    """Records and output beats of a packet sequence in header order. Each group is decoded
    with the registers as they stand at its header, so a write reaches only later groups.
    A two-beat packet gives its acknowledgment and no output (None)."""
    registers = registers or packets.Registers()
    results = []
    for beats in stream:
        if beats[0] >> 12 == packets.TYPE_GROUP:
            tag, words = packets.parse_group_packet(beats)
            result = decode_group(words, Settings.of(registers))
            results.append((result.record(tag), packets.output_beats(result.data)))
        else:
            results.append((registers.packet(beats), None))
    return results


def check_file(path, out=None):
    """Decodes every block of a case file again, from the reset configuration, with each
    register write taking effect for the groups after it. Returns the number of mismatching
    blocks."""
    out = out or sys.stdout
    mismatches = 0
    blocks = packets.read_blocks(path)
    results = decode_stream([block.beats for block in blocks])
    for index, (block, (record, beats_out)) in enumerate(zip(blocks, results)):
        if block.out is None:
            if record != block.record:
                mismatches += 1
                print(f"{path}: block {index} write {block.beats[0]:04x} {block.beats[1]:04x}:"
                      f" acknowledgment {record:08x} expected {block.record:08x}", file=out)
            continue
        wrong = [m for m in range(packets.OUTPUT_BEATS) if beats_out[m] != block.out[m]]
        if wrong or record != block.record:
            mismatches += 1
            print(f"{path}: block {index} tag {block.beats[0] & 0xFFF:03x}: {len(wrong)} output"
                  f" beats differ (first {wrong[:4]}), record {record:08x} expected"
                  f" {block.record:08x}", file=out)
    print(f"{path}: {len(blocks)} blocks, {mismatches} mismatches", file=out)
    return mismatches


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", help="case files (.hex)")
    args = parser.parse_args(argv)
    status = 0
    for path in args.files:
        try:
            if check_file(path):
                status = 1
        except (OSError, ValueError) as error:
            print(f"{path}: {error}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
