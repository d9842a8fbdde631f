# Channel packets, output beats and status records
from collections import namedtuple

from model import bch

TYPE_GROUP = 0x1
TYPE_REGISTER = 0x2

GROUP_BEATS = 2116
GROUP_BYTES = 4230
WORD_BYTES = tuple(n // 8 for n in bch.WORD_LENGTHS)
OUTPUT_BEATS = 512
BEATS_PER_WORD = 128

DECODE_CTRL = 0x001
REFRESH_LIMIT = 0x002

ACK_WRITTEN = 0
ACK_UNKNOWN_ADDRESS = 1
ACK_UNKNOWN_TYPE = 2
ACK_CUT = 3


def header(packet_type, field):
    if not 0 <= packet_type < 16 or not 0 <= field < 4096:
        raise ValueError("header type is 4 bits and its field 12 bits")
    return (packet_type << 12) | field


def group_packet(tag, words):
    """2116 beats of a group from its four received words (bit lists in sending order)."""
    if [len(w) for w in words] != list(bch.WORD_LENGTHS):
        raise ValueError("word lengths do not match the code")
    stream = b"".join(bch.bits_to_bytes(w) for w in words) + b"\x00"
    beats = [header(TYPE_GROUP, tag)]
    beats += [stream[2 * k] | (stream[2 * k + 1] << 8) for k in range(GROUP_BYTES // 2)]
    return beats


def parse_group_packet(beats):
    """Tag and four words (bit lists) of a group packet."""
    if len(beats) != GROUP_BEATS:
        raise ValueError(f"a group packet has {GROUP_BEATS} beats, not {len(beats)}")
    if beats[0] >> 12 != TYPE_GROUP:
        raise ValueError(f"header {beats[0]:04x} is not a group header")
    stream = bytearray()
    for beat in beats[1:]:
        if not 0 <= beat < 1 << 16:
            raise ValueError(f"beat {beat:x} is wider than 16 bits")
        stream += bytes((beat & 0xFF, beat >> 8))
    words = []
    start = 0
    for size in WORD_BYTES:
        words.append(bch.bytes_to_bits(stream[start:start + size]))
        start += size
    return beats[0] & 0xFFF, words


def register_packet(address, value):
    return [header(TYPE_REGISTER, address), value & 0xFFFF]


def output_beats(data):
    """512 output beats of 64 bits from the four 1024-byte data words as they leave."""
    beats = []
    for word in data:
        if len(word) != bch.DATA_BITS // 8:
            raise ValueError("a data word is 1024 bytes")
        beats += [int.from_bytes(word[8 * m:8 * m + 8], "little") for m in range(BEATS_PER_WORD)]
    return beats


def beat_bit(word, position):
    """Output beat and bit that carry data position p of word w."""
    return BEATS_PER_WORD * word + position // 64, 8 * ((position // 8) % 8) + 7 - position % 8


def group_record(tag, fail_mask, nested_mask, count, refresh, word_refresh=False):
    return ((tag & 0xFFF) << 18 | (fail_mask & 0xF) << 14 | (nested_mask & 0xF) << 10
            | (fail_mask != 0) << 9 | bool(refresh) << 8 | bool(word_refresh) << 7
            | (count & 0x7F))


def ack_record(result, header_field, value):
    return 1 << 30 | (result & 3) << 28 | (header_field & 0xFFF) << 16 | (value & 0xFFFF)


def abort_record(tag):
    return 2 << 30 | (tag & 0xFFF) << 18


def unpack_record(record):
    kind = record >> 30
    if kind == 0:
        return {"kind": "group", "tag": (record >> 18) & 0xFFF, "fail": (record >> 14) & 0xF,
                "nested": (record >> 10) & 0xF, "uncorrectable": (record >> 9) & 1,
                "refresh": (record >> 8) & 1, "word_refresh": (record >> 7) & 1,
                "count": record & 0x7F}
    if kind == 1:
        return {"kind": "ack", "result": (record >> 28) & 3, "header": (record >> 16) & 0xFFF,
                "value": record & 0xFFFF}
    if kind == 2:
        return {"kind": "abort", "tag": (record >> 18) & 0xFFF, "zero": record & 0x3FFFF}
    raise ValueError(f"record {record:08x} has kind 2'b11, which is never sent")


class Registers:
    """Configuration registers at their reset values, written by two-beat packets."""

    def __init__(self):
        self.decode_ctrl = 0x1
        self.refresh_limit = 40
        self.word_limit = 0

    @property
    def nested_en(self):
        return bool(self.decode_ctrl & 1)

    @property
    def pass_through(self):
        return bool(self.decode_ctrl & 2)

    @property
    def refresh_value(self):
        return self.word_limit << 8 | self.refresh_limit

    def packet(self, beats):
        """Apply a two-beat packet and return its acknowledgment record."""
        head, value = beats
        packet_type, field = head >> 12, head & 0xFFF
        if packet_type != TYPE_REGISTER:
            return ack_record(ACK_UNKNOWN_TYPE, field, value)
        if field == DECODE_CTRL:
            self.decode_ctrl = value & 0x3
            return ack_record(ACK_WRITTEN, field, self.decode_ctrl)
        if field == REFRESH_LIMIT:
            self.refresh_limit = value & 0x7F
            self.word_limit = (value >> 8) & 0x1F
            return ack_record(ACK_WRITTEN, field, self.refresh_value)
        return ack_record(ACK_UNKNOWN_ADDRESS, field, value)

    def cut(self, head):
        """Acknowledgment of a two-beat packet cut by a channel reset before its data beat."""
        return ack_record(ACK_CUT, head & 0xFFF, 0)


def block_lines(beats, out, record):
    """The 4166 lines of one group block, or the 4 lines of a register-write block (out None)."""
    lines = [f"{b:04x}" for b in beats]
    for beat in out or ():
        lines += [f"{(beat >> (16 * k)) & 0xFFFF:04x}" for k in range(4)]
    lines += [f"{record & 0xFFFF:04x}", f"{record >> 16:04x}"]
    return lines


BLOCK_LINES = GROUP_BEATS + 4 * OUTPUT_BEATS + 2
WRITE_LINES = 4

# out is None in a register-write block
Block = namedtuple("Block", "beats out record")


def read_blocks(path):
    """Blocks of a case file. The packet type in a block's first line gives its length."""
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if len(text) != 4 or any(c not in "0123456789abcdefABCDEF" for c in text):
                raise ValueError(f"{path}:{number}: not four hex digits: {line!r}")
            values.append(int(text, 16))
    if not values:
        raise ValueError(f"{path}: no blocks")
    blocks = []
    start = 0
    while start < len(values):
        packet_type = values[start] >> 12
        if packet_type == TYPE_GROUP:
            length = BLOCK_LINES
        elif packet_type == TYPE_REGISTER:
            length = WRITE_LINES
        else:
            raise ValueError(f"{path}:{start + 1}: block starts with {values[start]:04x}, "
                             f"neither a group nor a register-write header")
        if start + length > len(values):
            raise ValueError(f"{path}:{start + 1}: block of {length} lines cut short at "
                             f"{len(values) - start}")
        chunk = values[start:start + length]
        record = chunk[-2] | chunk[-1] << 16
        if packet_type == TYPE_GROUP:
            quarters = chunk[GROUP_BEATS:GROUP_BEATS + 4 * OUTPUT_BEATS]
            out = [sum(quarters[4 * m + k] << (16 * k) for k in range(4)) for m in range(OUTPUT_BEATS)]
            blocks.append(Block(chunk[:GROUP_BEATS], out, record))
        else:
            blocks.append(Block(chunk[:2], None, record))
        start += length
    return blocks
