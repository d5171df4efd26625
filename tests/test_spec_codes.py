import itertools
import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from swbmodel import crc, ecc  # noqa: E402

CHECK_INPUT = b"123456789"


# REFERENCE DEFINITIONS

def crc_pkt_bitwise(data):
    value = 0xFFFF
    for byte in data:
        value ^= byte << 8
        for _ in range(8):
            value = (value << 1 ^ 0x1021) & 0xFFFF if value & 0x8000 else value << 1 & 0xFFFF
    return value


def fcs_bitwise(data):
    value = 0xFFFF
    for byte in data:
        value ^= byte
        for _ in range(8):
            value = value >> 1 ^ 0x8408 if value & 1 else value >> 1
    return value ^ 0xFFFF


def odd_weight_columns(data_bits, check_bits):
    columns = []
    for weight in range(3, check_bits + 1, 2):
        columns += [v for v in range(1 << check_bits) if bin(v).count("1") == weight]
    return columns[:data_bits]


def check_by_definition(data, columns, check_bits):
    check = 0
    for j in range(check_bits):
        parity = 0
        for i, column in enumerate(columns):
            if column >> j & 1:
                parity ^= data >> i & 1
        check |= parity << j
    return check


WORD_COLUMNS = odd_weight_columns(64, 8)
CODES = {
    "72_64": (ecc.WORD, 64, 8),
    "14_9": (ecc.CHARACTER, 9, 5),
    "13_8": (ecc.MASK, 8, 5),
}


def sample_words(bits, count, seed):
    rng = random.Random(seed)
    return [0, (1 << bits) - 1] + [rng.getrandbits(bits) for _ in range(count)]


# CRC-16/PKT AND FCS-16

def test_crc16_pkt_check_value():
    assert crc.crc16_pkt(CHECK_INPUT) == 0x29B1


def test_fcs16_check_value():
    assert crc.fcs16(CHECK_INPUT) == 0x906E


def test_reference_crcs_reproduce_the_check_values():
    assert crc_pkt_bitwise(CHECK_INPUT) == 0x29B1
    assert fcs_bitwise(CHECK_INPUT) == 0x906E


def test_crcs_follow_their_definition_on_random_messages():
    rng = random.Random(16)
    for length in list(range(0, 20)) + [511, 512, 576]:
        message = bytes(rng.getrandbits(8) for _ in range(length))
        assert crc.crc16_pkt(message) == crc_pkt_bitwise(message), f"CRC-16/PKT, {length} bytes"
        assert crc.fcs16(message) == fcs_bitwise(message), f"FCS-16, {length} bytes"


def test_crc_is_sent_most_significant_byte_first():
    assert crc.crc_bytes(0x29B1) == b"\x29\xB1"


def test_packet_crc_over_message_and_its_crc_is_zero():
    # No reflection and no final XOR, so the residue of a good message is zero.
    rng = random.Random(3)
    for length in (1, 8, 13, 100):
        message = bytes(rng.getrandbits(8) for _ in range(length))
        assert crc.crc16_pkt(message + crc.crc_bytes(crc.crc16_pkt(message))) == 0


# (72,64) COLUMNS

def test_reference_columns_match_the_documented_examples():
    assert WORD_COLUMNS[:5] == [0x07, 0x0B, 0x0D, 0x0E, 0x13]
    assert WORD_COLUMNS[56:] == [0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F, 0x57]
    assert len(set(WORD_COLUMNS)) == 64


@pytest.mark.parametrize("name", sorted(CODES))
def test_single_data_bit_encodes_to_its_column(name):
    code, data_bits, check_bits = CODES[name]
    columns = odd_weight_columns(data_bits, check_bits)
    assert [code.encode(1 << i) for i in range(data_bits)] == columns


@pytest.mark.parametrize("name", sorted(CODES))
def test_encoder_is_the_parity_of_the_columns(name):
    code, data_bits, check_bits = CODES[name]
    columns = odd_weight_columns(data_bits, check_bits)
    for data in sample_words(data_bits, 50, data_bits):
        assert code.encode(data) == check_by_definition(data, columns, check_bits), hex(data)


def test_stored_word_layout_and_zero_code_word():
    for data in sample_words(64, 20, 1):
        assert ecc.encode_word(data) == check_by_definition(data, WORD_COLUMNS, 8) << 64 | data
    assert ecc.encode_word(0) == 0
    decoded = ecc.decode_word(0)
    assert (decoded.status, decoded.data, decoded.syndrome) == (ecc.CLEAN, 0, 0)


# SINGLE AND DOUBLE FLIPS

def test_every_single_flip_of_a_stored_word_is_corrected():
    for data in sample_words(64, 6, 72):
        word = ecc.encode_word(data)
        for bit in range(72):
            decoded = ecc.decode_word(word ^ 1 << bit)
            syndrome = WORD_COLUMNS[bit] if bit < 64 else 1 << (bit - 64)
            assert (decoded.status, decoded.data, decoded.syndrome) == \
                (ecc.CORRECTED, data, syndrome), f"data {data:016x}, bit {bit}"


def test_every_double_flip_of_a_stored_word_is_uncorrectable():
    for data in sample_words(64, 2, 2):
        word = ecc.encode_word(data)
        for first, second in itertools.combinations(range(72), 2):
            flipped = word ^ 1 << first ^ 1 << second
            decoded = ecc.decode_word(flipped)
            assert decoded.status == ecc.UNCORRECTABLE, f"data {data:016x}, bits {first} {second}"
            assert decoded.data == flipped & (1 << 64) - 1


@pytest.mark.parametrize("name", sorted(CODES))
def test_every_syndrome_gets_its_documented_class(name):
    code, data_bits, check_bits = CODES[name]
    columns = odd_weight_columns(data_bits, check_bits)
    data = sample_words(data_bits, 1, 5)[2]
    check = code.encode(data)
    for syndrome in range(1 << check_bits):
        decoded = code.decode(data, check ^ syndrome)
        assert decoded.syndrome == syndrome
        if syndrome == 0:
            expected = (ecc.CLEAN, data)
        elif bin(syndrome).count("1") == 1:
            expected = (ecc.CORRECTED, data)
        elif syndrome in columns:
            # The syndrome sits in the check bits, so the decoder flips a good data bit.
            expected = (ecc.CORRECTED, data ^ 1 << columns.index(syndrome))
        else:
            expected = (ecc.UNCORRECTABLE, data)
        assert (decoded.status, decoded.data) == expected, f"syndrome {syndrome:#x}"


@pytest.mark.parametrize("name", ["14_9", "13_8"])
def test_narrow_codes_correct_single_and_detect_double_flips(name):
    code, data_bits, check_bits = CODES[name]
    width = data_bits + check_bits
    for data in sample_words(data_bits, 20, width):
        stored = code.encode(data) << data_bits | data
        for bit in range(width):
            flipped = stored ^ 1 << bit
            decoded = code.decode(flipped & (1 << data_bits) - 1, flipped >> data_bits)
            assert (decoded.status, decoded.data) == (ecc.CORRECTED, data)
        for first, second in itertools.combinations(range(width), 2):
            flipped = stored ^ 1 << first ^ 1 << second
            decoded = code.decode(flipped & (1 << data_bits) - 1, flipped >> data_bits)
            assert decoded.status == ecc.UNCORRECTABLE
