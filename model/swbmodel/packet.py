"""Command and reply packets of the bridge, byte by byte.

A packet is handled here as the bytes before its end marker. The end marker
is one of ``EOP``, ``EEP``, or, on the stimulus side only, ``DROP``,
``PERR`` and ``HOLD`` (the packet stays open with no more characters).
"""
from dataclasses import dataclass

from .crc import crc16_pkt, crc_bytes

PROTOCOL_ID = 0xF5

WRITE = 0x01
MASKED_WRITE = 0x02
READ = 0x03
COMMANDS = (WRITE, MASKED_WRITE, READ)

SUCCESS = 0x00
UNKNOWN_COMMAND = 0x02
OUTSIDE_WINDOW = 0x03
BAD_LENGTH = 0x04
DATA_CRC_ERROR = 0x05
DATA_LENGTH_ERROR = 0x06
UNCORRECTABLE = 0x10

HEADER_BYTES = 13
REPLY_HEADER_BYTES = 10
MAX_WRITE_LENGTH = 512
MAX_READ_LENGTH = 65535

EOP = "EOP"
EEP = "EEP"
DROP = "DROP"
PERR = "PERR"
HOLD = "HOLD"
END_MARKERS = (EOP, EEP, DROP, PERR, HOLD)


class PacketError(ValueError):
    """A packet that cannot be parsed as the expected kind."""


# COMMAND BUILDERS

def command_header(target, command, reply_address, transaction_id, address, length,
                   protocol=PROTOCOL_ID, header_crc=None):
    """The 13 header bytes. ``header_crc`` overrides the computed CRC."""
    if not 0 <= address < 1 << 24 or not 0 <= length < 1 << 16:
        raise ValueError("address or length does not fit its field")
    header = bytes([
        target, protocol, command, reply_address,
        transaction_id >> 8 & 0xFF, transaction_id & 0xFF,
        address >> 16 & 0xFF, address >> 8 & 0xFF, address & 0xFF,
        length >> 8, length & 0xFF,
    ])
    crc = crc16_pkt(header) if header_crc is None else header_crc
    return header + crc_bytes(crc)


def plain_write(target, reply_address, transaction_id, address, data,
                length=None, data_crc=None, header_crc=None):
    """Plain write of ``data`` to consecutive byte addresses."""
    length = len(data) if length is None else length
    crc = crc16_pkt(data) if data_crc is None else data_crc
    header = command_header(target, WRITE, reply_address, transaction_id, address,
                            length, header_crc=header_crc)
    return header + bytes(data) + crc_bytes(crc)


def masked_write(target, reply_address, transaction_id, address, groups,
                 length=None, data_crc=None, header_crc=None):
    """Masked write. ``groups`` is a list of (mask, 8 data bytes of lanes 0 to 7)."""
    field = bytearray()
    for mask, lanes in groups:
        if len(lanes) != 8:
            raise ValueError("a masked group carries exactly eight bytes")
        field.append(mask)
        field.extend(lanes)
    length = 8 * len(groups) if length is None else length
    crc = crc16_pkt(field) if data_crc is None else data_crc
    header = command_header(target, MASKED_WRITE, reply_address, transaction_id,
                            address, length, header_crc=header_crc)
    return header + bytes(field) + crc_bytes(crc)


def read_command(target, reply_address, transaction_id, address, length, header_crc=None):
    """Read of ``length`` bytes from ``address``."""
    return command_header(target, READ, reply_address, transaction_id, address, length,
                          header_crc=header_crc)


# COMMAND PARSING

@dataclass(frozen=True)
class Command:
    """Header fields of a command and the bytes that follow the header."""

    target: int
    protocol: int
    command: int
    reply_address: int
    transaction_id: int
    address: int
    length: int
    header_crc: int
    body: bytes

    @property
    def header_crc_ok(self):
        return crc16_pkt(self.header_bytes()[:11]) == self.header_crc

    def header_bytes(self):
        return command_header(self.target, self.command, self.reply_address,
                              self.transaction_id, self.address, self.length,
                              protocol=self.protocol, header_crc=self.header_crc)


def split_command(packet):
    """Split a received packet into header fields and body, None if too short."""
    if len(packet) < HEADER_BYTES:
        return None
    return Command(
        target=packet[0],
        protocol=packet[1],
        command=packet[2],
        reply_address=packet[3],
        transaction_id=packet[4] << 8 | packet[5],
        address=packet[6] << 16 | packet[7] << 8 | packet[8],
        length=packet[9] << 8 | packet[10],
        header_crc=packet[11] << 8 | packet[12],
        body=bytes(packet[HEADER_BYTES:]),
    )


def masked_groups(body, length):
    """Split a masked write body into (mask, lanes) groups, without the CRC."""
    count = length // 8
    return [(body[9 * i], bytes(body[9 * i + 1:9 * i + 9])) for i in range(count)]


# REPLIES

def reply_header(reply_address, command, status, transaction_id, length):
    """The 10 reply header bytes including their CRC."""
    header = bytes([
        reply_address, PROTOCOL_ID, command | 0x80, status,
        transaction_id >> 8 & 0xFF, transaction_id & 0xFF,
        length >> 8, length & 0xFF,
    ])
    return header + crc_bytes(crc16_pkt(header))


def reply_packet(reply_address, command, status, transaction_id, data=None, trailer=SUCCESS):
    """Bytes and end marker of a reply. ``data`` is None for a header-only reply."""
    if data is None:
        return reply_header(reply_address, command, status, transaction_id, 0), EOP
    body = bytes(data) + bytes([trailer])
    packet = (reply_header(reply_address, command, status, transaction_id, len(data))
              + body + crc_bytes(crc16_pkt(body)))
    return packet, EEP if trailer == UNCORRECTABLE else EOP


@dataclass(frozen=True)
class Reply:
    """A received reply, split into its fields."""

    reply_address: int
    protocol: int
    command: int
    status: int
    transaction_id: int
    length: int
    header_crc_ok: bool
    data: bytes
    trailer: int = None
    data_crc_ok: bool = None


def parse_reply(packet):
    """Parse a complete reply. Raises PacketError on a malformed packet."""
    if len(packet) < REPLY_HEADER_BYTES:
        raise PacketError(f"reply of {len(packet)} bytes is shorter than its header")
    header = bytes(packet[:8])
    crc_ok = crc16_pkt(header) == (packet[8] << 8 | packet[9])
    length = packet[6] << 8 | packet[7]
    fields = dict(
        reply_address=packet[0], protocol=packet[1], command=packet[2], status=packet[3],
        transaction_id=packet[4] << 8 | packet[5], length=length, header_crc_ok=crc_ok,
    )
    rest = bytes(packet[REPLY_HEADER_BYTES:])
    if not rest:
        return Reply(data=b"", **fields)
    if len(rest) != length + 3:
        raise PacketError(f"reply carries {len(rest)} bytes after its header, "
                          f"length field {length} needs {length + 3}")
    body = rest[:length + 1]
    data_crc_ok = crc16_pkt(body) == (rest[-2] << 8 | rest[-1])
    return Reply(data=rest[:length], trailer=rest[length], data_crc_ok=data_crc_ok, **fields)
