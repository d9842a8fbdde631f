"""Writes the case files in tests/cases/ from seeded random groups."""
import argparse
import random
from pathlib import Path

from model import bch, decoder, gf, nested, packets

REPO = Path(__file__).resolve().parent.parent
CASES = REPO / "tests" / "cases"


def random_data(rng):
    return [bytes(rng.getrandbits(8) for _ in range(bch.DATA_BITS // 8)) for _ in range(4)]


def random_positions(rng, word, count):
    return sorted(rng.sample(range(bch.WORD_LENGTHS[word]), count))


def burst_positions(start, length=24):
    return list(range(start, start + length))


class Group:
    """One group: data, error positions per word and the outcome the pattern was made for."""

    def __init__(self, tag, data, errors, fail=(), nested_words=(), purpose=""):
        self.tag = tag
        self.data = data
        self.errors = errors
        self.fail = set(fail)
        self.nested_words = set(nested_words)
        self.purpose = purpose

    def received(self):
        words = nested.encode_group(self.data)
        for w, positions in enumerate(self.errors):
            for p in positions:
                words[w][p] ^= 1
        return words

    def expected_data(self, pass_through=False):
        out = []
        for w in range(4):
            data = bytearray(self.data[w])
            if w in self.fail or pass_through:
                for p in self.errors[w]:
                    if p < bch.DATA_BITS:
                        data[p // 8] ^= 0x80 >> (p % 8)
            out.append(bytes(data))
        return out

    def record(self, settings=None):
        settings = settings or decoder.Settings()
        degrees = [len(self.errors[w]) for w in range(4) if w not in self.fail]
        fail_mask = sum(1 << w for w in self.fail)
        nested_mask = sum(1 << w for w in self.nested_words)
        word_refresh = settings.word_limit != 0 and max(degrees, default=0) >= settings.word_limit
        return packets.group_record(self.tag, fail_mask, nested_mask, sum(degrees),
                                    sum(degrees) >= settings.refresh_limit, word_refresh)

    def outcome(self):
        if self.fail:
            return "uncorrectable, fail " + " ".join(str(w) for w in sorted(self.fail))
        if self.nested_words:
            return "corrected, nested " + " ".join(str(w) for w in sorted(self.nested_words))
        return "corrected"


def clean(rng, tag):
    yield Group(tag, random_data(rng), [[], [], [], []])
    counts = (16, 0, 16, 8)
    yield Group(tag + 1, random_data(rng), [random_positions(rng, w, c) for w, c in enumerate(counts)])


def workload(rng, tag):
    for g in range(6):
        counts = [rng.randint(0, 16) for _ in range(4)]
        yield Group(tag + g, random_data(rng), [random_positions(rng, w, c) for w, c in enumerate(counts)])


def others(rng, counts, low=0, high=16):
    """Error counts with the given words fixed and random counts in the rest."""
    return [counts[w] if w in counts else rng.randint(low, high) for w in range(4)]


def make_group(rng, tag, counts, **outcome):
    return Group(tag, random_data(rng), [random_positions(rng, w, c) for w, c in enumerate(counts)],
                 **outcome)


class Write:
    """A register-write packet and what it sets up."""

    def __init__(self, address, value, purpose):
        self.address = address
        self.value = value
        self.purpose = purpose


def drawn_group(rng, tag, counts, purpose, steps=None, accept=None, high=16, **outcome):
    """A group with the given counts and random ones (0 to high) elsewhere, drawn again until the
    model reaches the outcome it was made for, its passes after the first are the given steps
    (word, t, outcome), and accept(passes) holds."""
    while True:
        group = make_group(rng, tag, others(rng, counts, high=high), purpose=purpose, **outcome)
        result = decoder.decode_group(group.received())
        later = [p for p in result.passes if p.t > decoder.FIRST_T]
        if result.record(tag) != group.record():
            continue
        if steps is not None and [(p.word, p.t, p.outcome) for p in later] != steps:
            continue
        if accept is None or accept(later):
            return group


def refresh_write(word_limit, refresh_limit=40, purpose=""):
    return Write(packets.REFRESH_LIMIT, word_limit << 8 | refresh_limit,
                 purpose or f"WORD_LIMIT {word_limit} for the groups after it")


RESTORE = "back to the reset value, so the next file starts from it"


def word_limit_low(rng, tag):
    yield refresh_write(1)
    yield make_group(rng, tag, (0, 0, 0, 0),
                     purpose="limit 1 with every decoded word at degree 0 gives no WORD_REFRESH")
    yield make_group(rng, tag + 1, (0, 0, 1, 0),
                     purpose="limit 1 with one error in word 2, at the limit")
    yield refresh_write(16)
    yield make_group(rng, tag + 2, (3, 16, 0, 9),
                     purpose="word 1 at the limit of 16 with a count of 28, so WORD_REFRESH "
                             "without REFRESH")
    yield refresh_write(17)
    yield make_group(rng, tag + 3, (16, 16, 16, 16),
                     purpose="every word one below the limit of 17 with a count of 64, so REFRESH "
                             "without WORD_REFRESH")
    yield drawn_group(rng, tag + 4, {2: 17}, steps=[(2, 24, "decoded")], nested_words=(2,),
                      purpose="word 2 decodes at t = 24 with degree 17, at the limit")
    yield refresh_write(0, purpose=RESTORE)


def word_limit_nested(rng, tag):
    yield refresh_write(20)
    yield drawn_group(rng, tag, {0: 20, 3: 26}, steps=[(0, 20, "decoded"), (3, 24, "failed")],
                      fail=(3,), nested_words=(0,),
                      purpose="word 0 decodes at t = 20 with degree 20, at the limit, and word 3 "
                              "fails, so the group is uncorrectable and flagged")
    yield drawn_group(rng, tag + 1, {1: 30}, steps=[(1, 24, "failed")], fail=(1,),
                      accept=lambda later: later[0].degree > 20,
                      purpose="word 1 fails at t = 24 with a degree above the limit and does not "
                              "count, and every word that decoded is below the limit")
    yield refresh_write(24)
    yield drawn_group(rng, tag + 2, {1: 20, 2: 24}, steps=[(1, 20, "decoded"), (2, 24, "decoded")],
                      nested_words=(1, 2),
                      purpose="word 1 decodes at t = 20 and word 2 at t = 24 with degree 24, "
                              "at the limit")
    yield drawn_group(rng, tag + 3, {3: 23}, steps=[(3, 24, "decoded")], nested_words=(3,),
                      purpose="word 3 decodes at t = 24 with degree 23, one below the limit")

    # every limit above 24 against a word decoded at 24
    plan = [(25, 0x80, {0: 24}), (26, 0, {0: 24, 3: 20}), (27, 0, {2: 24}), (28, 0, {1: 20, 3: 24}),
            (29, 0, {1: 24}), (30, 0, {2: 24, 3: 18}), (31, 0, {3: 24})]
    for g, (limit, extra, counts) in enumerate(plan):
        if limit == 31:
            yield Write(packets.REFRESH_LIMIT, 0xFFFF,
                        "WORD_LIMIT 31 and REFRESH_LIMIT 127, reserved bits 15:13 and 7 read 0")
        elif extra:
            yield Write(packets.REFRESH_LIMIT, limit << 8 | extra | 40,
                        f"WORD_LIMIT {limit}, reserved bit 7 reads 0")
        else:
            yield refresh_write(limit)
        yield drawn_group(rng, tag + 4 + g, counts, nested_words=tuple(counts),
                          purpose=f"a word decoded at degree 24, below the limit of {limit}")

    yield refresh_write(0, purpose="WORD_LIMIT 0 for the group after it, which is also the reset "
                                   "value the next file starts from")
    yield drawn_group(rng, tag + 11, {0: 24, 2: 20}, nested_words=(0, 2),
                      purpose="limit 0 never sets WORD_REFRESH, here against a word decoded at 24")


def word_limit_order(rng, tag):
    yield refresh_write(12, purpose="WORD_LIMIT 12 and REFRESH_LIMIT 40 for the next two groups")
    before = "decoded under the old limits, as the write after it arrives while it is in flight"
    yield make_group(rng, tag, (11, 11, 11, 11), purpose="count 44 and degree 11 " + before)
    yield make_group(rng, tag + 1, (10, 11, 9, 11), purpose="count 41 and degree 11 " + before)
    yield refresh_write(11, 60, purpose="WORD_LIMIT 11 and REFRESH_LIMIT 60, written behind two "
                                        "groups in flight, which keep the old values")
    yield make_group(rng, tag + 2, (11, 11, 11, 11),
                     purpose="count 44 and degree 11 under the new limits, so both flags differ "
                             "from the groups before the write (WORD_REFRESH set, REFRESH not)")
    yield Write(packets.DECODE_CTRL, 0x0003, "PASS_THROUGH on, NESTED_EN kept")
    yield drawn_group(rng, tag + 3, {1: 18, 2: 22}, steps=[(1, 20, "decoded"), (2, 24, "decoded")],
                      high=10, nested_words=(1, 2),
                      purpose="PASS_THROUGH leaves the data as received and the record as "
                              "decoded, WORD_REFRESH set by nested words above the limit")
    yield Write(packets.DECODE_CTRL, 0x0001, "PASS_THROUGH off, " + RESTORE)
    yield refresh_write(0, purpose=RESTORE)


def _product_mod(a, b, modulus):
    """a b modulo a monic polynomial; polynomials over GF(2^14) as lists, constant first."""
    product = [0] * (len(a) + len(b) - 1)
    for i, x in enumerate(a):
        for k, y in enumerate(b):
            product[i + k] ^= gf.mul(x, y)
    degree = len(modulus) - 1
    for top in range(len(product) - 1, degree - 1, -1):
        c = product[top]
        for i in range(degree + 1):
            product[top - degree + i] ^= gf.mul(c, modulus[i])
    return (product + [0] * degree)[:degree]


def _x_power_mod(exponent, modulus):
    result = [1]
    base = [0, 1]
    while exponent:
        if exponent & 1:
            result = _product_mod(result, base, modulus)
        base = _product_mod(base, base, modulus)
        exponent >>= 1
    return result


def cube_root_codeword(rng):
    """33 field elements whose power sums vanish for j = 1..32, so they are the support of a
    word of the t = 16 code at its full length 2^14 - 1. The cube roots x of a cube y = a^3
    have power sums a^j for j a multiple of 3 and 0 otherwise, so the cube roots of 11 cubes
    whose power sums vanish for k = 1..10 will do. We draw six cubes, the t = 5 iteration
    gives the locator of the five that cancel their power sums, and the draw is kept when
    that locator divides y^((2^14 - 1) / 3) - 1, which makes its roots five distinct cubes
    (a few thousand draws)."""
    cube_order = gf.ORDER // 3
    cubes = [gf.alpha(3 * i) for i in range(cube_order)]
    while True:
        drawn = rng.sample(cubes, 6)
        odd = {k: 0 for k in range(1, 10, 2)}
        for y in drawn:
            for k in odd:
                odd[k] ^= gf.power(y, k)
        state = decoder.iterate(decoder.State(), decoder.syndrome_table(odd), 5)
        if state.length != 5 or len(state.lam) != 6:
            continue
        scale = gf.inv(state.lam[0])
        reversed_locator = [gf.mul(c, scale) for c in reversed(state.lam)]
        if _x_power_mod(cube_order, reversed_locator) != [1, 0, 0, 0, 0]:
            continue
        rest = [gf.alpha(gf.ORDER - 1 - p) for p in decoder.chien(state.lam, gf.ORDER)]
        if len(rest) != 5 or set(rest) & set(drawn):
            continue
        roots = []
        for y in drawn + rest:
            for i in range(3):
                roots.append(gf.alpha(gf.LOG[y] // 3 + i * cube_order))
        return roots


def short_locator_pattern(rng, word, roots):
    """24 error positions of a word whose syndromes up to S_32 are those of ten other
    positions, some of them past the end of the word. Its t = 16 pass therefore ends at L = 10
    and fails, with B of degree 22, so that every field of the saved state is in use, and its
    resume to 24 finds the 24 errors. The roots and zero make a word of the extended code,
    whose syndromes stay zero under x -> a x + b, so we look for an image with no point at
    zero and 24 points inside the word, and take those as the errors."""
    n = bch.WORD_LENGTHS[word]
    while True:
        a = rng.randrange(1, gf.ORDER + 1)
        b = rng.randrange(gf.ORDER + 1)
        image = [gf.mul(a, x) ^ b for x in roots + [0]]
        if 0 in image:
            continue
        inside = [n - 1 - gf.LOG[x] for x in image if gf.LOG[x] < n]
        if len(inside) < 24 or len(inside) == len(image):
            continue
        positions = sorted(rng.sample(inside, 24))
        odd = bch.syndromes_of_positions(positions, n, range(1, 2 * decoder.FIRST_T, 2))
        state = decoder.iterate(decoder.State(), decoder.syndrome_table(odd), decoder.FIRST_T)
        if state.length == 10 and len(state.b) == 23 and len(decoder.chien(state.lam, n)) < 10:
            return positions


def nested_pairs(rng, tag):
    plan = [((0, 3), (20, 24)), ((0, 3), (24, 20)), ((0, 3), (22, 20)), ((0, 3), (20, 22)),
            ((1, 2), (22, 20)), ((1, 2), (24, 20)), ((0, 1), (20, 22)), ((0, 1), (20, 20))]
    for g, (pair, pair_counts) in enumerate(plan):
        counts = others(rng, dict(zip(pair, pair_counts)), low=1)
        yield make_group(rng, tag + g, counts, nested_words=pair)

    # A word that fails its first pass at L = 10 and decodes on the resume to 24, so the
    # resume needs the whole saved state. First it fails alone, then with word 0 at 20 errors.
    roots = cube_root_codeword(rng)
    errors = [random_positions(rng, w, c) for w, c in enumerate(others(rng, {1: 0}, low=1))]
    errors[1] = short_locator_pattern(rng, 1, roots)
    yield Group(tag + len(plan), random_data(rng), errors, nested_words=(1,))
    errors = [random_positions(rng, w, c) for w, c in enumerate(others(rng, {0: 20, 3: 0}, low=1))]
    errors[3] = short_locator_pattern(rng, 3, roots)
    yield Group(tag + len(plan) + 1, random_data(rng), errors, nested_words=(0, 3))


def single24(rng, tag):
    yield make_group(rng, tag, others(rng, {2: 24}), nested_words=(2,))
    yield make_group(rng, tag + 1, others(rng, {0: 17}), nested_words=(0,))


def uncorrectable(rng, tag):
    yield make_group(rng, tag, others(rng, {0: 17, 1: 20, 3: 24}), fail=(0, 1, 3))
    yield make_group(rng, tag + 1, others(rng, {1: 26, 2: 26}), fail=(1, 2))
    yield make_group(rng, tag + 2, others(rng, {3: 26}), fail=(3,))


def burst(rng, tag):
    # one burst inside beat 37 of word 0, one across the boundary of beats 90 and 91 of word 3
    for g, (word, start) in enumerate(((0, 64 * 37 + 20), (3, 64 * 90 + 50))):
        counts = others(rng, {word: 0}, high=8)
        errors = [random_positions(rng, w, c) for w, c in enumerate(counts)]
        errors[word] = burst_positions(start)
        yield Group(tag + g, random_data(rng), errors, nested_words=(word,))
    # 16 errors one per ten bits of word 0, so 16 Chien cycles in a row hold one root each
    counts = others(rng, {0: 0}, high=8)
    errors = [random_positions(rng, w, c) for w, c in enumerate(counts)]
    errors[0] = list(range(2000, 2160, 10))
    yield Group(tag + 2, random_data(rng), errors)


def parity(rng, tag):
    # errors outside the data bits are counted by the decoder but never leave the block
    def tail(word, count):
        return sorted(rng.sample(range(bch.DATA_BITS, bch.WORD_LENGTHS[word]), count))
    yield Group(tag, random_data(rng), [tail(0, 16), tail(1, 1), tail(2, 12), tail(3, 16)])
    errors = [random_positions(rng, 0, 3), [], tail(2, 10) + random_positions(rng, 2, 10),
              tail(3, 20) + random_positions(rng, 3, 4)]
    errors = [sorted(set(e)) for e in errors]
    yield Group(tag + 1, random_data(rng), errors, nested_words=(2, 3))


def high_degree_pattern(rng, word, count=21, t=decoder.MIDDLE_T):
    """Error positions whose own locator at t has degree above t (21 errors at t = 20: about
    one pattern in 2^14; 28 or more errors: about every other one)."""
    n = bch.WORD_LENGTHS[word]
    while True:
        positions = sorted(rng.sample(range(n), count))
        odd = bch.syndromes_of_positions(positions, n, range(1, 2 * t, 2))
        state = decoder.iterate(decoder.State(), decoder.syndrome_table(odd), t)
        if state.length > t:
            return positions


def not_tried(rng, tag):
    # the t = 20 degree of a word depends only on its own pattern, so both groups share one
    high = high_degree_pattern(rng, 1)
    errors = [random_positions(rng, 0, 5), high, random_positions(rng, 2, 20), random_positions(rng, 3, 9)]
    yield Group(tag, random_data(rng), errors, nested_words=(1, 2))
    errors = [random_positions(rng, 0, 2), list(high), random_positions(rng, 2, 11), random_positions(rng, 3, 23)]
    yield Group(tag + 1, random_data(rng), errors, fail=(1, 3))


def code_generator(t):
    g = 1
    for i in range(1, 2 * t, 2):
        g = bch.poly_mul(g, bch.minimal_polynomial(i))
    return g


def past_end(word, t=decoder.FIRST_T):
    """Positions at the end of the word whose syndromes S_1..S_2t are those of one error at
    position n, just past its end: the remainder of x^(2^14 - 2) by the generator of the
    t-error code. It lies in the own parity for t = 16 and fills the nested and own parity
    bits of word 2 for t = 20 and of word 3 for t = 24."""
    n = bch.WORD_LENGTHS[word]
    remainder = bch.poly_mod(1 << (gf.ORDER - 1), code_generator(t))
    if remainder.bit_length() > n - bch.DATA_BITS:
        raise ValueError(f"the remainder for t = {t} does not fit after the data of word {word}")
    return [n - 1 - d for d in range(remainder.bit_length()) if remainder >> d & 1]


def beyond(rng, tag):
    # the t = 16 locator has count roots in the data and one at position n, which the
    # search must not count, so the word fails and its resume to 24 fails too
    for g, (word, count) in enumerate(((2, 9), (0, 15), (3, 5))):
        errors = [random_positions(rng, w, c) for w, c in enumerate(others(rng, {word: 0}))]
        errors[word] = sorted(rng.sample(range(bch.DATA_BITS), count)) + past_end(word)
        yield Group(tag + g, random_data(rng), errors, fail=(word,))


def small_code_pattern(rng, word):
    """Data positions of a shifted generator of the t = 12 code: S_1..S_23 vanish, so the
    first pass jumps to L = 25 at iteration 12."""
    g12 = code_generator(12)
    n = bch.WORD_LENGTHS[word]
    shift = rng.randrange(bch.PARITY_BITS + bch.NESTED_BITS[word], n - g12.bit_length())
    return sorted(n - 1 - (d + shift) for d in range(g12.bit_length()) if g12 >> d & 1)


def overload(rng, tag):
    # word 1 fails the resume to 24 (L > 24) while word 3 is still searched
    errors = [random_positions(rng, 0, 6), high_degree_pattern(rng, 1, 30, decoder.LAST_T),
              random_positions(rng, 2, 12), random_positions(rng, 3, 8)]
    yield Group(tag, random_data(rng), errors, fail=(1,))
    # word 3 alone fails the resume to 24
    errors = [random_positions(rng, 0, 3), random_positions(rng, 1, 16), [],
              high_degree_pattern(rng, 3, 30, decoder.LAST_T)]
    yield Group(tag + 1, random_data(rng), errors, fail=(3,))
    # neither of words 0 and 2 can be tried at 20 while word 3 is still searched
    errors = [high_degree_pattern(rng, 0, 28), random_positions(rng, 1, 4),
              high_degree_pattern(rng, 2, 28), random_positions(rng, 3, 6)]
    yield Group(tag + 2, random_data(rng), errors, fail=(0, 2))
    # word 1 reaches L = 25 in the first pass and keeps it in the resume
    errors = [random_positions(rng, 0, 10), small_code_pattern(rng, 1), random_positions(rng, 2, 2),
              random_positions(rng, 3, 14)]
    yield Group(tag + 3, random_data(rng), errors, fail=(1,))


def pairs(rng, tag):
    # Word 2 looks like 12 errors and one past its end up to t = 20, so its degree 13 is
    # below the 20 of word 1 and it is tried first. It fails, word 1 decodes at 20, and word
    # 2, resumed to 24, fails on its real syndromes.
    errors = [random_positions(rng, 0, 7), random_positions(rng, 1, 20),
              sorted(rng.sample(range(bch.DATA_BITS), 12)) + past_end(2, decoder.MIDDLE_T),
              random_positions(rng, 3, 9)]
    yield Group(tag, random_data(rng), errors, fail=(2,), nested_words=(1,))
    # Words 0 and 1 fail, and word 3 fails only in its search. It looks like five errors and
    # one past its end up to t = 24, so its extension matches its real syndromes and the
    # solve for words 0 and 1 would even succeed, but three failed words leave the group
    # uncorrectable.
    errors = [random_positions(rng, 0, 20), random_positions(rng, 1, 21), random_positions(rng, 2, 11),
              sorted(rng.sample(range(bch.DATA_BITS), 5)) + past_end(3, decoder.LAST_T)]
    yield Group(tag + 1, random_data(rng), errors, fail=(0, 1, 3))


SETS = {
    "clean": (1, 0x101, clean),
    "workload": (2, 0x201, workload),
    "nested": (3, 0x301, nested_pairs),
    "single24": (4, 0x401, single24),
    "uncorrectable": (5, 0x501, uncorrectable),
    "burst": (6, 0x601, burst),
    "parity": (7, 0x701, parity),
    "nottried": (8, 0x801, not_tried),
    "beyond": (9, 0x901, beyond),
    "overload": (10, 0xA01, overload),
    "pairs": (11, 0xB01, pairs),
    "wordlimit": (12, 0xC01, word_limit_low),
    "wordnested": (13, 0xD01, word_limit_nested),
    "wordorder": (14, 0xE01, word_limit_order),
}


def check_group(group, words, out, record, settings=None):
    """The model must reach the outcome that the pattern was made for. Returns its nested passes."""
    result = decoder.decode_group(words, settings)
    if result.record(group.tag) != record or packets.output_beats(result.data) != out:
        raise AssertionError(f"group {group.tag:03x}: the model gives record "
                             f"{result.record(group.tag):08x}, the pattern expects {record:08x}")
    return [f"word {p.word} t {p.t} {p.outcome}" for p in result.passes if p.t > decoder.FIRST_T]


def group_note(group, record, trace):
    counts = " ".join(f"{len(e):2d}" for e in group.errors)
    fields = packets.unpack_record(record)
    flags = "".join(f", {name}" for name in ("REFRESH", "WORD_REFRESH") if fields[name.lower()])
    steps = f" ({', '.join(trace)})" if trace else ""
    return f"{group.tag:03x}  {counts}  {group.outcome()}, count {fields['count']}{flags}{steps}"


def write_set(name, directory=CASES, check=check_group):
    seed, tag, make = SETS[name]
    rng = random.Random(seed)
    blocks = list(make(rng, tag))
    registers = packets.Registers()
    lines = []
    notes = [f"# generated by model/gen_cases.py with seed {seed}"]
    if any(isinstance(block, Write) for block in blocks):
        notes += ["# block  group: tag, errors in words 0 1 2 3, expected outcome",
                  "# block  write: address, data beat, expected acknowledgment",
                  "#        what the block tests"]
    else:
        notes.append("# tag  errors in words 0 1 2 3  expected outcome")
    for index, block in enumerate(blocks):
        if isinstance(block, Write):
            beats = packets.register_packet(block.address, block.value)
            record = registers.packet(beats)
            lines += packets.block_lines(beats, None, record)
            notes += [f"{index:2d}  write {block.address:03x} {block.value:04x}  ack {record:08x}",
                      f"    {block.purpose}"]
            continue
        settings = decoder.Settings.of(registers)
        words = block.received()
        record = block.record(settings)
        out = packets.output_beats(block.expected_data(settings.pass_through))
        trace = check(block, words, out, record, settings)
        lines += packets.block_lines(packets.group_packet(block.tag, words), out, record)
        if block.purpose:
            notes += [f"{index:2d}  group {group_note(block, record, trace)}", f"    {block.purpose}"]
        else:
            notes.append(group_note(block, record, trace))
    if vars(registers) != vars(packets.Registers()):
        raise ValueError(f"set {name} leaves the registers at {vars(registers)}, not at reset")
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    (directory / f"{name}.hex").write_text("\n".join(lines) + "\n")
    (directory / f"{name}.txt").write_text("\n".join(notes) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sets", nargs="*", default=list(SETS), help="sets to write")
    args = parser.parse_args()
    for name in args.sets:
        write_set(name)


if __name__ == "__main__":
    main()
