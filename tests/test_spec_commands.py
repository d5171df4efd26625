import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from swbmodel import bridge, packet as pk  # noqa: E402

PORT = 0xFE
REPLY_TO = 0x20
OK, UNKNOWN, OUTSIDE, LENGTH, DATA_CRC, DATA_LENGTH = 0x00, 0x02, 0x03, 0x04, 0x05, 0x06

DEFAULT = bridge.PortConfig()
WINDOW = bridge.PortConfig(logical_address=PORT, window_base=0x1000, window_limit=0x3000)


def crc_pkt_bitwise(data):
    value = 0xFFFF
    for byte in data:
        value ^= byte << 8
        for _ in range(8):
            value = (value << 1 ^ 0x1021) & 0xFFFF if value & 0x8000 else value << 1 & 0xFFFF
    return value


def with_crc(data):
    value = crc_pkt_bitwise(data)
    return bytes(data) + bytes([value >> 8, value & 0xFF])


def header(command, address, length, target=PORT, protocol=0xF5, tid=0x0101):
    return with_crc(bytes([target, protocol, command, REPLY_TO, tid >> 8, tid & 0xFF,
                           address >> 16 & 0xFF, address >> 8 & 0xFF, address & 0xFF,
                           length >> 8, length & 0xFF]))


def plain(address, data, length=None):
    return header(0x01, address, len(data) if length is None else length) + with_crc(data)


def masked(address, groups, length=None):
    field = b"".join(bytes([mask]) + lanes for mask, lanes in groups)
    return header(0x02, address, 8 * len(groups) if length is None else length) + with_crc(field)


def read(address, length):
    return header(0x03, address, length)


def evaluate(raw, end=pk.EOP, config=DEFAULT):
    return bridge.evaluate(raw, end, config)


def lanes_of(data, mask):
    return {lane: data >> 8 * lane & 0xFF for lane in range(8) if mask >> lane & 1}


def assert_rejected(outcome, status):
    assert outcome.kind == bridge.REPLY
    assert outcome.status == status
    assert outcome.writes == [] and outcome.reads == []
    raw, end = bridge.write_reply(outcome)
    assert raw == with_crc(bytes([REPLY_TO, 0xF5, outcome.command.command | 0x80, status,
                                  0x01, 0x01, 0x00, 0x00]))
    assert end == pk.EOP


# DISCARDED WITHOUT REPLY

@pytest.mark.parametrize("case", ["header_crc", "target", "protocol", "short"])
def test_bad_header_is_discarded(case):
    raw = bytearray(read(0x100, 8))
    if case == "header_crc":
        raw[12] ^= 0x01
    elif case == "target":
        raw = bytearray(header(0x03, 0x100, 8, target=0x41))
    elif case == "protocol":
        raw = bytearray(header(0x03, 0x100, 8, protocol=0xF4))
    else:
        raw = raw[:12]
    outcome = evaluate(bytes(raw))
    assert outcome.kind == bridge.DISCARD
    assert outcome.writes == [] and outcome.reads == []


def test_port_address_is_the_configured_one():
    config = bridge.PortConfig(logical_address=0x42)
    assert evaluate(read(0x100, 8), config=config).kind == bridge.DISCARD
    assert evaluate(header(0x03, 0x100, 8, target=0x42), config=config).status == OK


@pytest.mark.parametrize("end", [pk.DROP, pk.PERR])
def test_packet_cut_by_the_link_leaves_no_trace(end):
    raw = plain(0x100, bytes(range(64)))
    for cut in (5, 13, 40, len(raw)):
        outcome = evaluate(raw[:cut], end)
        assert outcome.kind == bridge.DROPPED, f"cut at {cut}"
        assert outcome.writes == [] and outcome.reads == []


# REJECTED WITH A STATUS

@pytest.mark.parametrize("command", [0x00, 0x04, 0x07, 0x83, 0xFF])
def test_unknown_command(command):
    assert_rejected(evaluate(header(command, 0x100, 8)), UNKNOWN)


@pytest.mark.parametrize("raw", [
    plain(0x100, b""),
    plain(0x100, bytes(513)),
    masked(0x104, [(0xFF, bytes(8))]),
    masked(0x100, [(0xFF, bytes(8))], length=12),
    masked(0x100, [], length=0),
    masked(0x100, [(0xFF, bytes(8))] * 65),
    read(0x100, 0),
], ids=["plain_0", "plain_513", "masked_unaligned", "masked_12", "masked_0", "masked_520", "read_0"])
def test_bad_length_or_alignment(raw):
    assert_rejected(evaluate(raw), LENGTH)


@pytest.mark.parametrize("raw", [
    plain(0x0FFF, bytes(4)),
    plain(0x2FFC, bytes(5)),
    masked(0x0FF8, [(0x01, bytes(8))]),
    masked(0x3000, [(0x01, bytes(8))]),
    read(0x0000, 8),
    read(0x2F00, 0x101),
    read(0x801000, 8),
], ids=["below", "across_limit", "masked_below", "masked_at_limit", "read_below",
        "read_across", "bit_23"])
def test_outside_the_window(raw):
    assert_rejected(evaluate(raw, config=WINDOW), OUTSIDE)


def test_address_bit_23_is_outside_the_default_window():
    assert_rejected(evaluate(read(0x800000, 8)), OUTSIDE)
    assert_rejected(evaluate(plain(0x7FFFFC, bytes(8))), OUTSIDE)
    assert_rejected(evaluate(plain(0x7FFE00, bytes(512))), OUTSIDE)


def test_window_edges_are_inside():
    assert evaluate(plain(0x1000, bytes(8)), config=WINDOW).status == OK
    assert evaluate(plain(0x2FF8, bytes(8)), config=WINDOW).status == OK
    assert evaluate(read(0x2F00, 0x100), config=WINDOW).status == OK
    assert evaluate(read(0x0, 0xFFFF)).status == OK
    assert evaluate(plain(0x7FEE00, bytes(512))).status == OK


def test_data_crc_error():
    good = plain(0x100, bytes(range(16)))
    bad = good[:-1] + bytes([good[-1] ^ 0x80])
    assert_rejected(evaluate(bad), DATA_CRC)
    good = masked(0x100, [(0x0F, bytes(range(8)))])
    bad = good[:-2] + bytes([good[-2] ^ 0x01]) + good[-1:]
    assert_rejected(evaluate(bad), DATA_CRC)


def test_data_field_shorter_or_longer_or_ended_by_eep():
    data = bytes(range(16))
    assert_rejected(evaluate(plain(0x100, data, length=17)), DATA_LENGTH)
    assert_rejected(evaluate(plain(0x100, data, length=15)), DATA_LENGTH)
    assert_rejected(evaluate(plain(0x100, data) + b"\x00"), DATA_LENGTH)
    assert_rejected(evaluate(plain(0x100, data), pk.EEP), DATA_LENGTH)
    assert_rejected(evaluate(masked(0x100, [(0xFF, bytes(8))])[:-3]), DATA_LENGTH)
    assert_rejected(evaluate(read(0x100, 8) + b"\x00"), DATA_LENGTH)
    assert_rejected(evaluate(read(0x100, 8), pk.EEP), DATA_LENGTH)


def test_first_fault_in_the_documented_order_wins():
    assert_rejected(evaluate(header(0x07, 0x900000, 0), config=WINDOW), UNKNOWN)
    assert_rejected(evaluate(plain(0x0, b"", length=0), config=WINDOW), LENGTH)
    assert_rejected(evaluate(plain(0x0, bytes(8))[:-1], config=WINDOW), OUTSIDE)
    bad_crc = plain(0x1000, bytes(8))
    bad_crc = bad_crc[:-1] + bytes([bad_crc[-1] ^ 1])
    assert_rejected(evaluate(bad_crc, pk.EEP, config=WINDOW), DATA_LENGTH)
    assert_rejected(evaluate(bad_crc + b"\x00", config=WINDOW), DATA_LENGTH)


# ACCEPTED COMMANDS

def test_aligned_plain_write_gives_full_words_little_endian():
    data = bytes(range(1, 17))
    outcome = evaluate(plain(0x100, data))
    assert outcome.status == OK
    assert [(w.address, w.mask) for w in outcome.writes] == [(0x20, 0xFF), (0x21, 0xFF)]
    assert outcome.writes[0].data == int.from_bytes(data[:8], "little")
    assert outcome.writes[1].data == int.from_bytes(data[8:], "little")
    raw, end = bridge.write_reply(outcome)
    assert raw[3] == OK and raw[6:8] == b"\x00\x00" and end == pk.EOP


def test_unaligned_plain_write_has_partial_end_words_only():
    rng = random.Random(9)
    for _ in range(200):
        address = rng.randrange(0, 0x800000 - 512)
        data = bytes(rng.getrandbits(8) for _ in range(rng.randrange(1, 513)))
        outcome = evaluate(plain(address, data))
        assert outcome.status == OK
        expected = {}
        for offset, byte in enumerate(data):
            word, lane = divmod(address + offset, 8)
            expected.setdefault(word, {})[lane] = byte
        assert [w.address for w in outcome.writes] == sorted(expected)
        for write in outcome.writes:
            assert lanes_of(write.data, write.mask) == expected[write.address]
        for write in outcome.writes[1:-1]:
            assert write.mask == 0xFF


def test_masked_write_keeps_masks_and_drops_empty_groups():
    groups = [(0x81, bytes(range(8))), (0x00, bytes(range(8, 16))), (0x3C, bytes(range(16, 24)))]
    outcome = evaluate(masked(0x200, groups))
    assert outcome.status == OK
    assert [(w.address, w.mask) for w in outcome.writes] == [(0x40, 0x81), (0x42, 0x3C)]
    assert lanes_of(outcome.writes[0].data, 0x81) == {0: 0, 7: 7}
    assert lanes_of(outcome.writes[1].data, 0x3C) == {2: 18, 3: 19, 4: 20, 5: 21}


def test_masked_write_of_empty_masks_is_accepted_and_writes_nothing():
    outcome = evaluate(masked(0x200, [(0x00, bytes(8))] * 3))
    assert outcome.status == OK and outcome.writes == []


def test_merge_takes_exactly_the_masked_lanes():
    rng = random.Random(11)
    for _ in range(200):
        old, data, mask = rng.getrandbits(64), rng.getrandbits(64), rng.getrandbits(8)
        expected = 0
        for lane in range(8):
            source = data if mask >> lane & 1 else old
            expected |= (source >> 8 * lane & 0xFF) << 8 * lane
        assert bridge.merge(old, mask, data) == expected


def test_read_words_and_lanes():
    outcome = evaluate(read(0x103, 10))
    assert outcome.status == OK
    assert [(r.address, r.lanes) for r in outcome.reads] == [(0x20, 0xF8), (0x21, 0x1F)]


def test_read_reply_carries_data_from_the_command_address():
    outcome = evaluate(read(0x103, 10))
    words = {0x20: 0x1122334455667788, 0x21: 0x99AABBCCDDEEFF00}
    raw, end = bridge.read_reply(outcome, words)
    data = bytes([0x55, 0x44, 0x33, 0x22, 0x11, 0x00, 0xFF, 0xEE, 0xDD, 0xCC])
    expected = with_crc(bytes([REPLY_TO, 0xF5, 0x83, 0x00, 0x01, 0x01, 0x00, 10])) \
        + with_crc(data + b"\x00")
    assert (raw, end) == (expected, pk.EOP)


def test_read_reply_with_an_uncorrectable_word_ends_with_eep():
    outcome = evaluate(read(0x100, 16))
    words = {0x20: 0x0807060504030201, 0x21: 0x100F0E0D0C0B0A09}
    raw, end = bridge.read_reply(outcome, words, uncorrectable=True)
    expected = with_crc(bytes([REPLY_TO, 0xF5, 0x83, 0x00, 0x01, 0x01, 0x00, 16])) \
        + with_crc(bytes(range(1, 17)) + b"\x10")
    assert (raw, end) == (expected, pk.EEP)


def test_write_reply_with_an_uncorrectable_word_has_status_0x10():
    outcome = evaluate(masked(0x100, [(0x01, bytes(8))]))
    raw, end = bridge.write_reply(outcome, uncorrectable=True)
    assert raw == with_crc(bytes([REPLY_TO, 0xF5, 0x82, 0x10, 0x01, 0x01, 0x00, 0x00]))
    assert end == pk.EOP
