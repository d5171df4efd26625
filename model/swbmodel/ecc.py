"""Hsiao SEC-DED codes of the bridge."""
from dataclasses import dataclass

CLEAN = 0
CORRECTED = 1
UNCORRECTABLE = 2

STATUS_LETTER = {CLEAN: "C", CORRECTED: "S", UNCORRECTABLE: "U"}
LETTER_STATUS = {letter: status for status, letter in STATUS_LETTER.items()}


def hsiao_columns(data_bits, check_bits):
    """Return the H-matrix columns of the data bits as a list of ints."""
    vectors = [
        value
        for weight in range(3, check_bits + 1, 2)
        for value in range(1 << check_bits)
        if bin(value).count("1") == weight
    ]
    if len(vectors) < data_bits:
        raise ValueError(f"no ({data_bits + check_bits},{data_bits}) Hsiao code")
    return vectors[:data_bits]


@dataclass(frozen=True)
class Decoded:
    """Result of a decode: corrected data, syndrome and status class."""

    data: int
    syndrome: int
    status: int

    @property
    def letter(self):
        return STATUS_LETTER[self.status]


class SecDed:
    """One code width: ``encode`` gives the check bits, ``decode`` corrects."""

    def __init__(self, data_bits, check_bits):
        self.data_bits = data_bits
        self.check_bits = check_bits
        self.columns = hsiao_columns(data_bits, check_bits)
        self._column_bit = {column: bit for bit, column in enumerate(self.columns)}

        # Byte-wise lookup of the check contribution
        self._byte_tables = []
        for base in range(0, data_bits, 8):
            table = []
            for value in range(256):
                check = 0
                for offset in range(8):
                    if value >> offset & 1 and base + offset < data_bits:
                        check ^= self.columns[base + offset]
                table.append(check)
            self._byte_tables.append(table)

    def encode(self, data):
        """Check bits of ``data``."""
        if data < 0 or data >> self.data_bits:
            raise ValueError("data wider than the code")
        check = 0
        for index, table in enumerate(self._byte_tables):
            check ^= table[(data >> (8 * index)) & 0xFF]
        return check

    def decode(self, data, check):
        """Decode a stored pair. Uncorrectable data is returned as read."""
        syndrome = self.encode(data) ^ check
        if syndrome == 0:
            return Decoded(data, 0, CLEAN)
        if syndrome in self._column_bit:
            return Decoded(data ^ (1 << self._column_bit[syndrome]), syndrome, CORRECTED)
        if syndrome & (syndrome - 1) == 0:
            return Decoded(data, syndrome, CORRECTED)
        return Decoded(data, syndrome, UNCORRECTABLE)


WORD = SecDed(64, 8)
CHARACTER = SecDed(9, 5)
MASK = SecDed(8, 5)

DATA_MASK = (1 << 64) - 1


def encode_word(data):
    """72-bit stored word (check bits in [71:64]) for 64 data bits."""
    return WORD.encode(data) << 64 | data


def decode_word(word):
    """Decode a 72-bit stored word."""
    return WORD.decode(word & DATA_MASK, word >> 64)
