import random
import re
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from swbmodel import bridge, crc, ecc, packet as pk  # noqa: E402


# SEC-DED

def rtl_columns():
    text = (ROOT / "rtl" / "swb_secded_cols.vh").read_text()
    tables = {}
    for k, r, value in re.findall(r"SECDED_COLS_(\d+)_(\d+)\s*=\s*512'h([0-9a-fA-F]+)", text):
        number = int(value, 16)
        tables[int(k), int(r)] = [number >> (8 * i) & 0xFF for i in range(int(k))]
    return tables


def test_columns_match_rtl_table():
    tables = rtl_columns()
    assert set(tables) == {(64, 8), (9, 5), (8, 5)}
    for (k, r), columns in tables.items():
        assert columns == ecc.hsiao_columns(k, r), f"({k + r},{k}) columns differ from the RTL"


def test_column_table_comparison_fails_on_a_changed_column():
    columns = ecc.hsiao_columns(64, 8)
    columns[13] ^= 0x01
    assert columns != rtl_columns()[64, 8]


def test_documented_columns():
    columns = ecc.WORD.columns
    assert columns[:5] == [0x07, 0x0B, 0x0D, 0x0E, 0x13]
    assert columns[56:] == [0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F, 0x57]


def test_zero_is_a_code_word():
    assert ecc.encode_word(0) == 0
    assert ecc.decode_word(0).status == ecc.CLEAN


@pytest.mark.parametrize("code", [ecc.WORD, ecc.CHARACTER, ecc.MASK])
def test_every_single_flip_is_corrected(code):
    rng = random.Random(code.data_bits)
    for _ in range(20):
        data = rng.getrandbits(code.data_bits)
        check = code.encode(data)
        for bit in range(code.data_bits):
            result = code.decode(data ^ 1 << bit, check)
            assert (result.status, result.data) == (ecc.CORRECTED, data)
            assert result.syndrome == code.columns[bit]
        for bit in range(code.check_bits):
            result = code.decode(data, check ^ 1 << bit)
            assert (result.status, result.data, result.syndrome) == (ecc.CORRECTED, data, 1 << bit)


@pytest.mark.parametrize("code", [ecc.WORD, ecc.CHARACTER, ecc.MASK])
def test_every_double_flip_is_uncorrectable(code):
    width = code.data_bits + code.check_bits
    data = random.Random(7).getrandbits(code.data_bits)
    word = code.encode(data) << code.data_bits | data
    for first in range(width):
        for second in range(first + 1, width):
            flipped = word ^ (1 << first) ^ (1 << second)
            result = code.decode(flipped & (1 << code.data_bits) - 1, flipped >> code.data_bits)
            assert result.status == ecc.UNCORRECTABLE
            assert result.data == flipped & (1 << code.data_bits) - 1


# CRC

def test_crc_check_values():
    assert crc.crc16_pkt(b"123456789") == 0x29B1
    assert crc.fcs16(b"123456789") == 0x906E


def test_crc_check_value_fails_on_a_changed_byte():
    assert crc.crc16_pkt(b"123456780") != 0x29B1
    assert crc.fcs16(b"023456789") != 0x906E


# PACKETS

def test_plain_write_round_trip():
    data = bytes(range(1, 22))
    raw = pk.plain_write(0xFE, 0x31, 0x1234, 0x000105, data)
    assert len(raw) == pk.HEADER_BYTES + len(data) + 2
    outcome = bridge.evaluate(raw, pk.EOP, bridge.PortConfig())
    assert outcome.accepted
    assert outcome.command.transaction_id == 0x1234
    assert [w.address for w in outcome.writes] == [0x20, 0x21, 0x22, 0x23]
    assert [w.mask for w in outcome.writes] == [0xE0, 0xFF, 0xFF, 0x03]
    rebuilt = bytearray()
    for byte_address in range(0x105, 0x105 + len(data)):
        word = next(w for w in outcome.writes if w.address == byte_address >> 3)
        rebuilt.append(word.data >> (8 * (byte_address & 7)) & 0xFF)
    assert bytes(rebuilt) == data


def test_masked_write_skips_zero_masks():
    groups = [(0x81, bytes(range(8))), (0x00, bytes(8)), (0xFF, bytes(range(8, 16)))]
    outcome = bridge.evaluate(pk.masked_write(0xFE, 0, 1, 0x40, groups), pk.EOP,
                              bridge.PortConfig())
    assert outcome.accepted
    assert [(w.address, w.mask) for w in outcome.writes] == [(8, 0x81), (10, 0xFF)]
    assert outcome.writes[0].masked_data() == 0x07 << 56 | 0x00


def test_read_reply_round_trip():
    outcome = bridge.evaluate(pk.read_command(0xFE, 0x44, 9, 0x3, 10), pk.EOP,
                              bridge.PortConfig())
    assert [(w.address, w.lanes) for w in outcome.reads] == [(0, 0xF8), (1, 0x1F)]
    words = {0: 0x0706050403020100, 1: 0x0F0E0D0C0B0A0908}
    raw, end = bridge.read_reply(outcome, words)
    reply = pk.parse_reply(raw)
    assert end == pk.EOP
    assert reply.header_crc_ok and reply.data_crc_ok
    assert reply.data == bytes(range(3, 13))
    assert (reply.command, reply.status, reply.trailer) == (0x83, 0, 0)
    raw, end = bridge.read_reply(outcome, words, uncorrectable=True)
    assert end == pk.EEP and pk.parse_reply(raw).trailer == 0x10


def test_reply_parser_sees_a_corrupted_byte():
    outcome = bridge.evaluate(pk.read_command(0xFE, 0x44, 9, 0x0, 8), pk.EOP,
                              bridge.PortConfig())
    raw = bytearray(bridge.read_reply(outcome, {0: 0x55})[0])
    raw[12] ^= 0x04
    assert not pk.parse_reply(bytes(raw)).data_crc_ok
    raw[1] ^= 0x01
    assert not pk.parse_reply(bytes(raw)).header_crc_ok


CONFIG = bridge.PortConfig(logical_address=0x40, window_base=0x1000, window_limit=0x3000)


@pytest.mark.parametrize("raw, end, kind, status", [
    (pk.read_command(0x40, 0, 1, 0x1000, 8), pk.EOP, bridge.REPLY, pk.SUCCESS),
    (pk.read_command(0x40, 0, 1, 0x1000, 8, header_crc=0), pk.EOP, bridge.DISCARD, None),
    (pk.read_command(0x41, 0, 1, 0x1000, 8), pk.EOP, bridge.DISCARD, None),
    (pk.read_command(0x40, 0, 1, 0x1000, 8)[:12], pk.EOP, bridge.DISCARD, None),
    (pk.command_header(0x40, 3, 0, 1, 0x1000, 8, protocol=0xF4), pk.EOP, bridge.DISCARD, None),
    (pk.command_header(0x40, 7, 0, 1, 0x1000, 8), pk.EOP, bridge.REPLY, pk.UNKNOWN_COMMAND),
    (pk.read_command(0x40, 0, 1, 0x2FF8, 9), pk.EOP, bridge.REPLY, pk.OUTSIDE_WINDOW),
    (pk.read_command(0x40, 0, 1, 0x0FFF, 1), pk.EOP, bridge.REPLY, pk.OUTSIDE_WINDOW),
    (pk.read_command(0x40, 0, 1, 0x1000, 0), pk.EOP, bridge.REPLY, pk.BAD_LENGTH),
    (pk.plain_write(0x40, 0, 1, 0x1000, bytes(513)), pk.EOP, bridge.REPLY, pk.BAD_LENGTH),
    (pk.masked_write(0x40, 0, 1, 0x1004, [(1, bytes(8))]), pk.EOP, bridge.REPLY, pk.BAD_LENGTH),
    (pk.masked_write(0x40, 0, 1, 0x1000, [(1, bytes(8))], length=12), pk.EOP, bridge.REPLY,
     pk.BAD_LENGTH),
    (pk.plain_write(0x40, 0, 1, 0x1000, bytes(4), data_crc=0), pk.EOP, bridge.REPLY,
     pk.DATA_CRC_ERROR),
    (pk.plain_write(0x40, 0, 1, 0x1000, bytes(4), length=5), pk.EOP, bridge.REPLY,
     pk.DATA_LENGTH_ERROR),
    (pk.plain_write(0x40, 0, 1, 0x1000, bytes(4)), pk.EEP, bridge.REPLY, pk.DATA_LENGTH_ERROR),
    (pk.plain_write(0x40, 0, 1, 0x1000, bytes(4)), pk.DROP, bridge.DROPPED, None),
])
def test_command_outcomes(raw, end, kind, status):
    outcome = bridge.evaluate(raw, end, CONFIG)
    assert outcome.kind == kind
    if status is not None:
        assert outcome.status == status
    if not outcome.accepted:
        assert outcome.writes == [] and outcome.reads == []
