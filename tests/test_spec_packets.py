import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from swbmodel import packet as pk  # noqa: E402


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


# COMMANDS

def test_read_command_typed_in_full():
    raw = pk.read_command(0xFE, 0x20, 0xBEEF, 0x123456, 0x0100)
    assert raw == bytes.fromhex("FE F5 03 20 BE EF 12 34 56 01 00 ED FD")


def test_plain_write_typed_in_full():
    raw = pk.plain_write(0xFE, 0x20, 0x0007, 0x000008, bytes([0xA1, 0xB2, 0xC3]))
    assert raw == bytes.fromhex("FE F5 01 20 00 07 00 00 08 00 03 8D 40 A1 B2 C3 D7 70")


def test_command_header_fields_in_order():
    header = pk.command_header(0x42, pk.READ, 0x17, 0x0102, 0x7FFFF8, 0xFFFF)
    assert header == with_crc(bytes([0x42, 0xF5, 0x03, 0x17, 0x01, 0x02,
                                     0x7F, 0xFF, 0xF8, 0xFF, 0xFF]))
    assert len(header) == 13


def test_plain_write_is_header_data_and_data_crc():
    rng = random.Random(1)
    for length in (1, 7, 8, 9, 511, 512):
        data = bytes(rng.getrandbits(8) for _ in range(length))
        address = rng.randrange(0, 0x7FFE00)
        raw = pk.plain_write(0xFE, 0x33, 0x4455, address, data)
        header = with_crc(bytes([0xFE, 0xF5, 0x01, 0x33, 0x44, 0x55,
                                 address >> 16, address >> 8 & 0xFF, address & 0xFF,
                                 length >> 8, length & 0xFF]))
        assert raw == header + with_crc(data), f"{length} bytes at {address:#x}"


def test_masked_write_is_groups_of_mask_and_eight_lanes():
    groups = [(0x81, bytes(range(8))), (0x00, bytes(8)), (0xFF, bytes(range(0xF0, 0xF8)))]
    raw = pk.masked_write(0xFE, 0x20, 0x0001, 0x000100, groups)
    field = b"".join(bytes([mask]) + lanes for mask, lanes in groups)
    header = with_crc(bytes([0xFE, 0xF5, 0x02, 0x20, 0x00, 0x01, 0x00, 0x01, 0x00, 0x00, 24]))
    assert raw == header + with_crc(field)
    assert len(raw) == 13 + 27 + 2


def test_split_command_returns_the_header_fields():
    raw = pk.masked_write(0x42, 0x21, 0xCAFE, 0x000040, [(0x0F, bytes(range(8)))])
    command = pk.split_command(raw)
    assert (command.target, command.protocol, command.command, command.reply_address,
            command.transaction_id, command.address, command.length) == \
        (0x42, 0xF5, 0x02, 0x21, 0xCAFE, 0x40, 8)
    assert command.header_crc_ok
    assert pk.split_command(raw[:12]) is None


# REPLIES

def test_reply_header_fields_in_order():
    header = pk.reply_header(0x20, pk.READ, 0x00, 0xBEEF, 10)
    assert header == with_crc(bytes([0x20, 0xF5, 0x83, 0x00, 0xBE, 0xEF, 0x00, 0x0A]))


def test_write_reply_is_a_header_with_zero_length():
    for status in (0x00, 0x02, 0x03, 0x04, 0x05, 0x06, 0x10):
        raw, end = pk.reply_packet(0x2A, pk.WRITE, status, 0x0007)
        assert raw == with_crc(bytes([0x2A, 0xF5, 0x81, status, 0x00, 0x07, 0x00, 0x00]))
        assert end == pk.EOP


def test_read_reply_typed_in_full():
    raw, end = pk.reply_packet(0x2A, pk.READ, 0x00, 0x0007, bytes([0xA1, 0xB2, 0xC3]))
    assert raw == bytes.fromhex("2A F5 83 00 00 07 00 03 22 26 A1 B2 C3 00 CB 9A")
    assert end == pk.EOP


def test_read_reply_crc_covers_data_and_trailer():
    data = bytes(range(40))
    raw, end = pk.reply_packet(0x20, pk.READ, 0x00, 0x1234, data, trailer=0x10)
    header = with_crc(bytes([0x20, 0xF5, 0x83, 0x00, 0x12, 0x34, 0x00, 40]))
    assert raw == header + with_crc(data + b"\x10")
    assert end == pk.EEP


def test_parse_reply_reads_back_every_field():
    data = bytes(range(9))
    raw, _ = pk.reply_packet(0x20, pk.READ, 0x00, 0x1234, data, trailer=0x10)
    reply = pk.parse_reply(raw)
    assert (reply.reply_address, reply.protocol, reply.command, reply.status,
            reply.transaction_id, reply.length, reply.data, reply.trailer) == \
        (0x20, 0xF5, 0x83, 0x00, 0x1234, 9, data, 0x10)
    assert reply.header_crc_ok and reply.data_crc_ok

    damaged = bytearray(raw)
    damaged[12] ^= 0x01
    assert not pk.parse_reply(bytes(damaged)).data_crc_ok
