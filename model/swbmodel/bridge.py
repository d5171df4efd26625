"""What a port does with one packet: discard, drop, reject or execute."""
from dataclasses import dataclass, field

from . import packet as pk
from .crc import crc16_pkt

MEMORY_BYTES = 1 << 23
RESERVE_BYTES = 4096                       # spare words at the top, out of reach of the ports
WINDOW_LIMIT_MAX = MEMORY_BYTES - RESERVE_BYTES
WORD_MASK_FULL = 0xFF

DISCARD = "discard"
DROPPED = "dropped"
REPLY = "reply"


@dataclass
class PortConfig:
    """Host configuration of one port (register reset values by default)."""

    logical_address: int = 0xFE
    window_base: int = 0
    window_limit: int = WINDOW_LIMIT_MAX


@dataclass(frozen=True)
class WordWrite:
    """One write word as it crosses the slot interface."""

    address: int
    mask: int
    data: int

    def masked_data(self):
        return self.data & lane_bits(self.mask)


@dataclass(frozen=True)
class WordRead:
    """One read word and the lanes of it that the reply uses."""

    address: int
    lanes: int


@dataclass
class Outcome:
    """Result of evaluating one packet at a port."""

    kind: str
    reason: str = ""
    command: pk.Command = None
    status: int = pk.SUCCESS
    writes: list = field(default_factory=list)
    reads: list = field(default_factory=list)

    @property
    def accepted(self):
        """True if the command reaches the scheduler."""
        return self.kind == REPLY and self.status == pk.SUCCESS

    @property
    def is_write(self):
        return self.command is not None and self.command.command in (pk.WRITE, pk.MASKED_WRITE)

    @property
    def is_read(self):
        return self.command is not None and self.command.command == pk.READ

    def byte_range(self):
        """Memory byte addresses [first, last) touched by an accepted command."""
        return self.command.address, self.command.address + self.command.length


def lane_bits(mask):
    """64-bit data mask for an 8-bit byte mask."""
    bits = 0
    for lane in range(8):
        if mask >> lane & 1:
            bits |= 0xFF << (8 * lane)
    return bits


def merge(old, mask, data):
    """Bytes of ``data`` in ``mask`` over ``old``."""
    bits = lane_bits(mask)
    return (old & ~bits & (1 << 64) - 1) | (data & bits)


def byte_words(address, data):
    """Word writes of a plain write: consecutive bytes, partial end words only."""
    words = {}
    for offset, value in enumerate(data):
        byte_address = address + offset
        word, lane = byte_address >> 3, byte_address & 7
        mask, bits = words.get(word, (0, 0))
        words[word] = (mask | 1 << lane, bits | value << (8 * lane))
    return [WordWrite(word, mask, bits) for word, (mask, bits) in sorted(words.items())]


def masked_words(address, groups):
    """Word writes of a masked write, zero-mask groups left out."""
    words = []
    for index, (mask, lanes) in enumerate(groups):
        if mask:
            words.append(WordWrite((address >> 3) + index, mask, int.from_bytes(lanes, "little")))
    return words


def read_words(address, length):
    """Words of a read and the lanes of each that fall inside the byte range."""
    words = []
    last = address + length - 1
    for word in range(address >> 3, (last >> 3) + 1):
        lanes = 0
        for lane in range(8):
            if address <= 8 * word + lane <= last:
                lanes |= 1 << lane
        words.append(WordRead(word, lanes))
    return words


def evaluate(raw, end, config):
    """Evaluate a packet (bytes before the end marker) at a port."""
    if end in (pk.DROP, pk.PERR, pk.HOLD):
        return Outcome(DROPPED, "link dropped inside the packet")
    command = pk.split_command(raw)
    if command is None:
        return Outcome(DISCARD, "shorter than the header")
    if not command.header_crc_ok:
        return Outcome(DISCARD, "header CRC", command)
    if command.target != config.logical_address:
        return Outcome(DISCARD, "target logical address", command)
    if command.protocol != pk.PROTOCOL_ID:
        return Outcome(DISCARD, "protocol ID", command)

    status = _status(command, end, config)
    outcome = Outcome(REPLY, command=command, status=status)
    if status != pk.SUCCESS:
        return outcome

    if command.command == pk.WRITE:
        outcome.writes = byte_words(command.address, command.body[:command.length])
    elif command.command == pk.MASKED_WRITE:
        outcome.writes = masked_words(command.address,
                                      pk.masked_groups(command.body, command.length))
    else:
        outcome.reads = read_words(command.address, command.length)
    return outcome


def _status(command, end, config):
    code, address, length, body = command.command, command.address, command.length, command.body
    if code not in pk.COMMANDS:
        return pk.UNKNOWN_COMMAND

    # Length and alignment
    if code == pk.WRITE and not 1 <= length <= pk.MAX_WRITE_LENGTH:
        return pk.BAD_LENGTH
    if code == pk.MASKED_WRITE and (address & 7 or length & 7
                                    or not 8 <= length <= pk.MAX_WRITE_LENGTH):
        return pk.BAD_LENGTH
    if code == pk.READ and length == 0:
        return pk.BAD_LENGTH

    # Window
    if address + length > MEMORY_BYTES or address < config.window_base \
            or address + length > config.window_limit:
        return pk.OUTSIDE_WINDOW

    # Data field
    if end == pk.EEP:
        return pk.DATA_LENGTH_ERROR
    if code == pk.READ:
        return pk.DATA_LENGTH_ERROR if body else pk.SUCCESS
    field_bytes = length if code == pk.WRITE else 9 * (length // 8)
    if len(body) != field_bytes + 2:
        return pk.DATA_LENGTH_ERROR
    if crc16_pkt(body[:field_bytes]) != (body[-2] << 8 | body[-1]):
        return pk.DATA_CRC_ERROR
    return pk.SUCCESS


def write_reply(outcome, uncorrectable=False):
    """Expected reply of a write or of any rejected command."""
    command = outcome.command
    status = outcome.status
    if outcome.accepted and uncorrectable:
        status = pk.UNCORRECTABLE
    return pk.reply_packet(command.reply_address, command.command, status,
                           command.transaction_id)


def read_reply(outcome, word_data, uncorrectable=False):
    """Expected reply of an accepted read. ``word_data`` maps word address to data."""
    command = outcome.command
    data = read_data(command.address, command.length, word_data)
    trailer = pk.UNCORRECTABLE if uncorrectable else pk.SUCCESS
    return pk.reply_packet(command.reply_address, command.command, pk.SUCCESS,
                           command.transaction_id, data, trailer)


def read_data(address, length, word_data):
    """Bytes [address, address + length) from a map of word address to data."""
    out = bytearray()
    for byte_address in range(address, address + length):
        out.append(word_data[byte_address >> 3] >> (8 * (byte_address & 7)) & 0xFF)
    return bytes(out)
