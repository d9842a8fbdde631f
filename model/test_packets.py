import random

import pytest

from model import bch, packets


def random_words(seed):
    rng = random.Random(seed)
    return [[rng.getrandbits(1) for _ in range(n)] for n in bch.WORD_LENGTHS]


def test_group_packet_layout():
    words = random_words(1)
    beats = packets.group_packet(0xABC, words)
    assert len(beats) == 2116
    assert beats[0] == 0x1ABC
    stream = bch.bits_to_bytes(words[0])
    assert beats[1] == stream[0] | stream[1] << 8
    # bit 7 of byte 0 is the first bit of word 0
    assert (beats[1] >> 7) & 1 == words[0][0]
    # word 1 starts at byte 1052, the low byte of data beat 526
    assert beats[1 + 526] & 0xFF == bch.bits_to_bytes(words[1])[0]
    # the pad byte is the high byte of the last beat
    assert beats[-1] >> 8 == 0
    assert all(0 <= b < 1 << 16 for b in beats)


def test_group_packet_round_trip():
    words = random_words(2)
    tag, parsed = packets.parse_group_packet(packets.group_packet(0x123, words))
    assert tag == 0x123 and parsed == words


def test_parser_rejects_bad_packets():
    beats = packets.group_packet(5, random_words(3))
    with pytest.raises(ValueError):
        packets.parse_group_packet(beats[:-1])
    with pytest.raises(ValueError):
        packets.parse_group_packet([0x2005] + beats[1:])
    with pytest.raises(ValueError):
        packets.parse_group_packet(beats[:-1] + [0x10000])
    with pytest.raises(ValueError):
        packets.header(16, 0)


def test_output_beats():
    data = [bytes((w + b) & 0xFF for b in range(1024)) for w in range(4)]
    beats = packets.output_beats(data)
    assert len(beats) == 512
    assert beats[0] & 0xFF == data[0][0]
    assert beats[0] >> 56 == data[0][7]
    assert beats[128 * 3 + 127] >> 56 == data[3][1023]


@pytest.mark.parametrize("word,position", [(0, 0), (0, 7), (1, 63), (2, 64), (3, 8191)])
def test_bit_mapping(word, position):
    bits = [[0] * 8192 for _ in range(4)]
    bits[word][position] = 1
    beats = packets.output_beats([bch.bits_to_bytes(b) for b in bits])
    beat, bit = packets.beat_bit(word, position)
    assert [m for m in range(512) if beats[m]] == [beat]
    assert beats[beat] == 1 << bit


def test_group_record():
    record = packets.group_record(0xFED, 0b1010, 0b0100, 75, True)
    assert record == (0xFED << 18) | (0b1010 << 14) | (0b0100 << 10) | (1 << 9) | (1 << 8) | 75
    fields = packets.unpack_record(record)
    assert fields["kind"] == "group" and fields["uncorrectable"] == 1 and fields["count"] == 75
    assert packets.group_record(1, 0, 0b11, 3, False) >> 9 & 1 == 0
    assert fields["word_refresh"] == 0 and record >> 7 & 1 == 0


def test_word_refresh_is_bit_7():
    plain = packets.group_record(0x123, 0, 0b0100, 40, True)
    flagged = packets.group_record(0x123, 0, 0b0100, 40, True, word_refresh=True)
    assert flagged == plain | 0x80
    assert packets.unpack_record(flagged)["word_refresh"] == 1
    assert packets.unpack_record(flagged)["count"] == 40


def test_other_records():
    assert packets.ack_record(packets.ACK_UNKNOWN_TYPE, 0x345, 0xBEEF) == 0x6345BEEF
    assert packets.abort_record(0x801) == (2 << 30) | (0x801 << 18)
    assert packets.unpack_record(packets.abort_record(7))["tag"] == 7
    with pytest.raises(ValueError):
        packets.unpack_record(0xC0000000)


def test_registers():
    registers = packets.Registers()
    assert registers.nested_en and not registers.pass_through and registers.refresh_limit == 40
    assert registers.packet(packets.register_packet(0x001, 0xFFFE)) == 0x40010002
    assert not registers.nested_en and registers.pass_through
    assert registers.packet(packets.register_packet(0x002, 0x00FF)) == 0x4002007F
    assert registers.refresh_limit == 0x7F and registers.word_limit == 0
    assert registers.packet(packets.register_packet(0x003, 0x1234)) == 0x50031234
    assert registers.packet([0x7001, 0x0005]) == 0x60010005
    assert registers.refresh_limit == 0x7F and registers.decode_ctrl == 0x2


def test_word_limit_field():
    registers = packets.Registers()
    assert registers.word_limit == 0 and registers.refresh_value == 0x0028
    assert registers.packet(packets.register_packet(0x002, 0x1028)) == 0x40021028
    assert (registers.word_limit, registers.refresh_limit) == (16, 40)
    # a write sets both fields, so a release 1.0 value turns WORD_LIMIT off
    assert registers.packet(packets.register_packet(0x002, 0x0030)) == 0x40020030
    assert (registers.word_limit, registers.refresh_limit) == (0, 48)


def test_reserved_bits_of_refresh_limit_read_0():
    registers = packets.Registers()
    assert registers.packet(packets.register_packet(0x002, 0xFFFF)) == 0x40021F7F
    assert (registers.word_limit, registers.refresh_limit) == (31, 127)
    assert registers.packet(packets.register_packet(0x002, 0xE080)) == 0x40020000
    assert (registers.word_limit, registers.refresh_limit) == (0, 0)


def test_cut_write_changes_nothing():
    registers = packets.Registers()
    registers.packet(packets.register_packet(0x002, 0x1128))
    assert registers.cut(packets.header(packets.TYPE_REGISTER, 0x002)) == 0x70020000
    assert (registers.word_limit, registers.refresh_limit, registers.decode_ctrl) == (17, 40, 1)


def test_block_lines_round_trip(tmp_path):
    beats = packets.group_packet(0x42, random_words(4))
    out = [(m * 0x0123456789ABCDEF) & ((1 << 64) - 1) for m in range(512)]
    lines = packets.block_lines(beats, out, 0x01234567)
    assert len(lines) == packets.BLOCK_LINES == 4166
    assert lines[2116] == f"{out[0] & 0xFFFF:04x}" and lines[2119] == f"{out[0] >> 48:04x}"
    assert lines[-2:] == ["4567", "0123"]
    path = tmp_path / "x.hex"
    path.write_text("\n".join(lines + lines) + "\n")
    blocks = packets.read_blocks(path)
    assert len(blocks) == 2 and blocks[1] == (beats, out, 0x01234567)


def test_write_blocks_between_groups(tmp_path):
    beats = packets.group_packet(0x43, random_words(6))
    out = [m for m in range(512)]
    group = packets.block_lines(beats, out, 0x00C0FFEE)
    write = packets.block_lines([0x2002, 0x1028], None, 0x40021028)
    assert write == ["2002", "1028", "1028", "4002"]
    path = tmp_path / "mixed.hex"
    path.write_text("\n".join(write + group + write + write + group) + "\n")
    blocks = packets.read_blocks(path)
    assert [b.out is None for b in blocks] == [True, False, True, True, False]
    assert blocks[0] == ([0x2002, 0x1028], None, 0x40021028)
    assert blocks[4] == (beats, out, 0x00C0FFEE)


def test_reader_rejects_bad_files(tmp_path):
    lines = packets.block_lines(packets.group_packet(1, random_words(5)), [0] * 512, 0)
    path = tmp_path / "bad.hex"
    path.write_text("\n".join(lines[:-1]) + "\n")
    with pytest.raises(ValueError):
        packets.read_blocks(path)
    lines[7] = "12g4"
    path.write_text("\n".join(lines) + "\n")
    with pytest.raises(ValueError):
        packets.read_blocks(path)
    path.write_text("")
    with pytest.raises(ValueError):
        packets.read_blocks(path)


@pytest.mark.parametrize("lines", [
    ["2002", "1028", "1028"],
    ["2002", "1028", "1028", "4002", "1001"],
    ["3002", "1028", "1028", "4002"],
    ["0000", "1028", "1028", "4002"],
])
def test_reader_rejects_bad_write_blocks(lines, tmp_path):
    path = tmp_path / "bad.hex"
    path.write_text("\n".join(lines) + "\n")
    with pytest.raises(ValueError):
        packets.read_blocks(path)
