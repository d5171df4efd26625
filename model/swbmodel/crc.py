"""CRC-16/PKT of the packets and FCS-16 of the HDLC frames."""


def _table_msb(polynomial):
    table = []
    for value in range(256):
        crc = value << 8
        for _ in range(8):
            crc = (crc << 1) ^ polynomial if crc & 0x8000 else crc << 1
        table.append(crc & 0xFFFF)
    return table


def _table_lsb(polynomial):
    table = []
    for value in range(256):
        crc = value
        for _ in range(8):
            crc = (crc >> 1) ^ polynomial if crc & 1 else crc >> 1
        table.append(crc)
    return table


_PKT_TABLE = _table_msb(0x1021)
_FCS_TABLE = _table_lsb(0x8408)


def crc16_pkt(data, crc=0xFFFF):
    """CRC-16/PKT: polynomial 0x1021, init 0xFFFF, not reflected, no final XOR."""
    for byte in data:
        crc = ((crc << 8) & 0xFFFF) ^ _PKT_TABLE[(crc >> 8) ^ byte]
    return crc


def fcs16(data):
    """FCS-16: polynomial 0x1021 reflected, init 0xFFFF, final XOR 0xFFFF."""
    crc = 0xFFFF
    for byte in data:
        crc = (crc >> 8) ^ _FCS_TABLE[(crc ^ byte) & 0xFF]
    return crc ^ 0xFFFF


def crc_bytes(value):
    """A 16-bit CRC as sent, most significant byte first."""
    return bytes([value >> 8, value & 0xFF])
