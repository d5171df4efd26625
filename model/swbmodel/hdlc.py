"""HDLC framing of the variant B downlinks: blocks in memory and bits on the line."""
from dataclasses import dataclass, field

from .crc import fcs16

FLAG = 0x7E
ABORT = 0x7F
MAX_PAYLOAD = 2048
LENGTH_BYTES = 2
BIT_NS = 100

# Ends of a block
COMPLETE = "complete"
FORMAT_ERROR = "format"
UNREAD = "unread"

# Ends of a frame on the line
END_FLAG = "FLAG"
END_ABORT = "ABORT"
END_ODD = "ODD"
FRAME_ENDS = (END_FLAG, END_ABORT, END_ODD)


# BLOCK PARSING

@dataclass(frozen=True)
class BlockFrame:
    """One frame of a block: where its length field sits and its payload."""

    offset: int
    payload: bytes

    @property
    def end(self):
        """Block offset one past the last payload byte."""
        return self.offset + LENGTH_BYTES + len(self.payload)


@dataclass
class Block:
    frames: list = field(default_factory=list)
    end: str = COMPLETE
    reason: str = ""


def parse_block(data, length=None):
    """Split a block into frames.

    ``data`` holds the block's bytes from its first byte on. ``length`` is the
    block length and defaults to ``len(data)``. When ``data`` is shorter than
    the block (a read that stopped early), parsing stops at the first frame
    whose bytes were not all read, and the block ends as ``UNREAD``.
    """
    data = bytes(data)
    length = len(data) if length is None else length
    block = Block()
    offset = 0
    while offset < length:
        if offset + LENGTH_BYTES > length:
            # A length field cut by the end of the block runs past it
            block.end, block.reason = FORMAT_ERROR, f"length field at {offset} cut by the end"
            return block
        if offset + LENGTH_BYTES > len(data):
            block.end = UNREAD
            return block
        size = data[offset] << 8 | data[offset + 1]
        if size == 0:
            return block
        if size > MAX_PAYLOAD:
            block.end, block.reason = FORMAT_ERROR, f"length {size} at {offset}"
            return block
        end = offset + LENGTH_BYTES + size
        if end > length:
            block.end = FORMAT_ERROR
            block.reason = f"frame at {offset} runs {end - length} past the end"
            return block
        if end > len(data):
            block.end = UNREAD
            return block
        block.frames.append(BlockFrame(offset, data[offset + LENGTH_BYTES:end]))
        offset = end
    return block


def build_block(payloads, terminate=True):
    """Block bytes for a list of payloads, with a zero length after them if asked."""
    data = bytearray()
    for payload in payloads:
        if not 1 <= len(payload) <= MAX_PAYLOAD:
            raise ValueError(f"payload of {len(payload)} bytes")
        data += len(payload).to_bytes(2, "big") + bytes(payload)
    if terminate:
        data += bytes(LENGTH_BYTES)
    return bytes(data)


# FRAMES AND LINE BITS

def fcs_bytes(payload):
    """The FCS-16 as it follows the payload, low byte first."""
    value = fcs16(payload)
    return bytes([value & 0xFF, value >> 8])


def frame_bytes(payload):
    """Bytes between the flags of a whole frame."""
    return bytes(payload) + fcs_bytes(payload)


def fcs_good(data):
    """True if the last two bytes of ``data`` are the FCS-16 of the bytes before."""
    data = bytes(data)
    return len(data) > LENGTH_BYTES and fcs_bytes(data[:-LENGTH_BYTES]) == data[-LENGTH_BYTES:]


def byte_bits(data):
    """Bits of ``data`` in line order, least significant first."""
    return [byte >> bit & 1 for byte in data for bit in range(8)]


def stuff(bits):
    """Insert a zero after every five consecutive ones."""
    out, ones = [], 0
    for bit in bits:
        out.append(bit)
        ones = ones + 1 if bit else 0
        if ones == 5:
            out.append(0)
            ones = 0
    return out


def frame_line_bits(payload, abort_after=None):
    """A frame as it leaves the framer, from its opening flag to its closing flag.

    With ``abort_after``, only that many bytes of the payload and FCS are sent,
    followed by the abort sequence instead of the closing flag.
    """
    body = frame_bytes(payload)
    if abort_after is None:
        return byte_bits([FLAG]) + stuff(byte_bits(body)) + byte_bits([FLAG])
    return byte_bits([FLAG]) + stuff(byte_bits(body[:abort_after])) + byte_bits([ABORT])


def block_line_bits(block, idle_flags=1):
    """The line of a whole block with ``idle_flags`` extra flags between frames."""
    bits = []
    for frame in block.frames:
        bits += frame_line_bits(frame.payload) + byte_bits([FLAG]) * idle_flags
    return bits


def block_line_ns(block):
    """Line time of a block with one idle flag between frames."""
    return len(block_line_bits(block)) * BIT_NS


# LINE DECODER

@dataclass(frozen=True)
class LineFrame:
    """A frame found on the line. ``data`` holds whole bytes only."""

    start: int
    end: int
    data: bytes
    kind: str
    odd_bits: int = 0


def _pack(bits):
    data = bytearray()
    for index in range(len(bits) // 8):
        data.append(sum(bit << n for n, bit in enumerate(bits[8 * index:8 * index + 8])))
    return bytes(data)


def decode_bits(bits):
    """Frames in a captured bit stream.

    The receiver hunts for a flag, removes stuffed zeros, and closes a frame
    on a flag or on seven ones (an abort). A frame's ``start`` is the index of
    the last bit of its opening flag and ``end`` that of the bit that closed
    it. Flags back to back carry no frame. A frame that directly follows a
    closing flag shares that flag, which the framer never does, and is
    reported with ``start`` equal to the previous frame's ``end``.
    """
    frames = []
    hunting = True
    ones = 0
    buffer = []
    mark = 0
    opened = None
    for index, bit in enumerate(bits):
        if bit:
            ones += 1
            if not hunting:
                buffer.append(1)
            if ones == 7 and not hunting:
                frames.append(LineFrame(opened, index, _pack(buffer[:mark]), END_ABORT, mark % 8))
                hunting = True
            continue
        if ones == 6:
            # A flag closes the frame and opens the next
            if not hunting and mark:
                frame_bits = buffer[:mark]
                kind = END_FLAG if len(frame_bits) % 8 == 0 else END_ODD
                frames.append(LineFrame(opened, index, _pack(frame_bits), kind,
                                        len(frame_bits) % 8))
            hunting = False
            opened = index
            buffer, mark = [], 0
        elif ones == 5 and not hunting:
            mark = len(buffer)
        elif ones < 5 and not hunting:
            mark = len(buffer)
            buffer.append(0)
        ones = 0
    return frames
