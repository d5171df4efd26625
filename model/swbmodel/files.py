"""Readers and writers of the testbench and model files.

Every reader raises ``FormatError`` with the file name and line number on a
line it cannot parse, so that a damaged file never passes as empty.
"""
from dataclasses import dataclass
from pathlib import Path

from . import packet as pk


class FormatError(ValueError):
    """A line of a testbench file that does not parse."""


def _lines(path):
    path = Path(path)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        yield number, stripped.split()


def _fail(path, number, reason):
    raise FormatError(f"{Path(path).name}:{number}: {reason}")


def _hex(path, number, text, bits=None):
    try:
        value = int(text, 16)
    except ValueError:
        _fail(path, number, f"{text!r} is not hexadecimal")
    if value < 0 or bits is not None and value >> bits:
        _fail(path, number, f"{text} does not fit in {bits} bits")
    return value


def _dec(path, number, text):
    if not text.isdigit():
        _fail(path, number, f"{text!r} is not a decimal number")
    return int(text)


# LINK SCRIPTS

@dataclass(frozen=True)
class Send:
    raw: bytes
    end: str


@dataclass(frozen=True)
class WaitReplies:
    count: int


@dataclass(frozen=True)
class WaitLink:
    link: int
    count: int


@dataclass(frozen=True)
class Delay:
    ns: int


@dataclass(frozen=True)
class Credit:
    enable: bool


@dataclass(frozen=True)
class CreditAtDrop:
    """Credit withheld until the link next leaves Run."""


@dataclass(frozen=True)
class CreditBack:
    stall_ns: int
    limit_ns: int


@dataclass(frozen=True)
class DropAfter:
    characters: int


@dataclass(frozen=True)
class Mark:
    name: str


def format_link_record(record):
    if isinstance(record, Send):
        body = " ".join(f"{b:02x}" for b in record.raw)
        return f"P {len(record.raw)} {body} {record.end}".replace("  ", " ")
    if isinstance(record, WaitReplies):
        return f"W {record.count}"
    if isinstance(record, WaitLink):
        return f"L {record.link} {record.count}"
    if isinstance(record, Delay):
        return f"D {record.ns}"
    if isinstance(record, Credit):
        return f"C {int(record.enable)}"
    if isinstance(record, CreditAtDrop):
        return "C 2"
    if isinstance(record, CreditBack):
        return f"B {record.stall_ns} {record.limit_ns}"
    if isinstance(record, DropAfter):
        return f"Y {record.characters}"
    if isinstance(record, Mark):
        return f"F {record.name}"
    raise TypeError(record)


def write_link_script(path, records):
    Path(path).write_text("".join(format_link_record(r) + "\n" for r in records))


def read_link_script(path):
    records = []
    for number, fields in _lines(path):
        kind, args = fields[0], fields[1:]
        if kind == "P":
            if not args:
                _fail(path, number, "P without a length")
            count = _dec(path, number, args[0])
            if len(args) != count + 2:
                _fail(path, number, f"P {count} carries {len(args) - 2} bytes")
            end = args[-1]
            if end not in pk.END_MARKERS:
                _fail(path, number, f"unknown end marker {end}")
            raw = bytes(_hex(path, number, b, 8) for b in args[1:-1])
            records.append(Send(raw, end))
        elif kind == "W" and len(args) == 1:
            records.append(WaitReplies(_dec(path, number, args[0])))
        elif kind == "L" and len(args) == 2:
            records.append(WaitLink(_dec(path, number, args[0]), _dec(path, number, args[1])))
        elif kind == "D" and len(args) == 1:
            records.append(Delay(_dec(path, number, args[0])))
        elif kind == "C" and args == ["2"]:
            records.append(CreditAtDrop())
        elif kind == "C" and args in (["0"], ["1"]):
            records.append(Credit(args[0] == "1"))
        elif kind == "B" and len(args) == 2:
            records.append(CreditBack(_dec(path, number, args[0]), _dec(path, number, args[1])))
        elif kind == "Y" and len(args) == 1:
            records.append(DropAfter(_dec(path, number, args[0])))
        elif kind == "F" and len(args) == 1:
            records.append(Mark(args[0]))
        else:
            _fail(path, number, f"unknown link script record {' '.join(fields)!r}")
    return records


# LINK MONITOR

@dataclass(frozen=True)
class Received:
    time: int
    raw: bytes
    end: str
    line: int = 0


@dataclass(frozen=True)
class LinkEvent:
    time: int
    kind: str
    line: int = 0


RX_ENDS = ("EOP", "EEP", "CUT")
LINK_EVENTS = ("up", "down")


def format_received(record):
    if isinstance(record, Received):
        body = "".join(f" {b:02x}" for b in record.raw)
        return f"R {record.time} {len(record.raw)}{body} {record.end}"
    return f"E {record.time} {record.kind}"


def write_link_monitor(path, records):
    Path(path).write_text("".join(format_received(r) + "\n" for r in records))


def read_link_monitor(path):
    records = []
    for number, fields in _lines(path):
        kind, args = fields[0], fields[1:]
        if kind == "R" and len(args) >= 3:
            time, count = _dec(path, number, args[0]), _dec(path, number, args[1])
            if len(args) != count + 3:
                _fail(path, number, f"R with {count} bytes carries {len(args) - 3}")
            if args[-1] not in RX_ENDS:
                _fail(path, number, f"unknown end {args[-1]}")
            raw = bytes(_hex(path, number, b, 8) for b in args[2:-1])
            records.append(Received(time, raw, args[-1], number))
        elif kind == "E" and len(args) == 2 and args[1] in LINK_EVENTS:
            records.append(LinkEvent(_dec(path, number, args[0]), args[1], number))
        else:
            _fail(path, number, f"unknown link monitor record {' '.join(fields)!r}")
    return records


# DOWNLINKS

@dataclass(frozen=True)
class WaitFrames:
    count: int


@dataclass(frozen=True)
class Stop:
    level: bool


@dataclass(frozen=True)
class Stall:
    level: bool


@dataclass(frozen=True)
class LineFrame:
    start: int
    end: int
    data: bytes
    kind: str
    line: int = 0


@dataclass(frozen=True)
class StopChange:
    time: int
    level: bool
    line: int = 0


DL_ENDS = ("FLAG", "ABORT", "ODD")


def format_downlink_record(record):
    if isinstance(record, WaitFrames):
        return f"W {record.count}"
    if isinstance(record, Stop):
        return f"S {int(record.level)}"
    if isinstance(record, Stall):
        return f"G {int(record.level)}"
    if isinstance(record, Delay):
        return f"D {record.ns}"
    raise TypeError(record)


def write_downlink_script(path, records):
    Path(path).write_text("".join(format_downlink_record(r) + "\n" for r in records))


def read_downlink_script(path):
    records = []
    for number, fields in _lines(path):
        kind, args = fields[0], fields[1:]
        if kind == "W" and len(args) == 1:
            records.append(WaitFrames(_dec(path, number, args[0])))
        elif kind == "S" and args in (["0"], ["1"]):
            records.append(Stop(args[0] == "1"))
        elif kind == "G" and args in (["0"], ["1"]):
            records.append(Stall(args[0] == "1"))
        elif kind == "D" and len(args) == 1:
            records.append(Delay(_dec(path, number, args[0])))
        else:
            _fail(path, number, f"unknown downlink script record {' '.join(fields)!r}")
    return records


def format_downlink_monitor(record):
    if isinstance(record, LineFrame):
        body = "".join(f" {b:02x}" for b in record.data)
        return f"R {record.start} {record.end} {len(record.data)}{body} {record.kind}"
    return f"S {record.time} {int(record.level)}"


def write_downlink_monitor(path, records):
    Path(path).write_text("".join(format_downlink_monitor(r) + "\n" for r in records))


def read_downlink_monitor(path):
    records = []
    for number, fields in _lines(path):
        kind, args = fields[0], fields[1:]
        if kind == "R" and len(args) >= 4:
            start, end = _dec(path, number, args[0]), _dec(path, number, args[1])
            count = _dec(path, number, args[2])
            if len(args) != count + 4:
                _fail(path, number, f"R with {count} bytes carries {len(args) - 4}")
            if args[-1] not in DL_ENDS:
                _fail(path, number, f"unknown frame end {args[-1]}")
            data = bytes(_hex(path, number, b, 8) for b in args[3:-1])
            records.append(LineFrame(start, end, data, args[-1], number))
        elif kind == "S" and len(args) == 2 and args[1] in ("0", "1"):
            records.append(StopChange(_dec(path, number, args[0]), args[1] == "1", number))
        else:
            _fail(path, number, f"unknown downlink monitor record {' '.join(fields)!r}")
    return records


# SPI

@dataclass(frozen=True)
class SpiWrite:
    address: int
    data: int
    kept: int = None                        # write the value of this K slot instead
    held: bool = False                      # last rising edge waits for the bench


@dataclass(frozen=True)
class SpiRead:
    address: int
    expect: int = None
    keep: int = None                        # K slot that keeps the value read


@dataclass(frozen=True)
class SpiPoll:
    """Reads of ``address`` until a ready frame returns ``value`` under ``mask``."""

    address: int
    mask: int
    value: int


@dataclass(frozen=True)
class SpiScan(SpiPoll):
    """The trim scan of the host guide, run by the bench host as one record.

    It is timed like a poll, whose end the host logs as a poll of
    ``TRIM_PHASE``, and its own frames are not listed in spi.rx.
    """

    low: int = 0
    high: int = 0
    taps: tuple = ()


@dataclass(frozen=True)
class SpiApply(SpiPoll):
    """Trims set to the pair of the last scan, logged as an A line and a poll end."""


SCAN_ADDRESS = 0x0050


def spi_frames(records):
    """The frames of an SPI script whose status and data spi.rx logs, polls left out."""
    return [r for r in records if isinstance(r, (SpiRead, SpiWrite))]


def format_spi_record(record):
    if isinstance(record, SpiWrite) and record.kept is not None:
        return f"U {record.address:04x} {record.kept}"
    if isinstance(record, SpiWrite):
        return f"{'H' if record.held else 'W'} {record.address:04x} {record.data:08x}"
    if isinstance(record, SpiRead) and record.keep is not None:
        return f"K {record.address:04x} {record.keep}"
    if isinstance(record, SpiRead):
        expect = "-" if record.expect is None else f"{record.expect:08x}"
        return f"R {record.address:04x} {expect}"
    if isinstance(record, SpiScan):
        return f"T {record.low} {record.high} {len(record.taps)} " + " ".join(map(str, record.taps))
    if isinstance(record, SpiApply):
        return "A"
    if isinstance(record, SpiPoll):
        return f"P {record.address:04x} {record.mask:08x} {record.value:08x}"
    if isinstance(record, Delay):
        return f"D {record.ns}"
    raise TypeError(record)


def write_spi_script(path, records):
    Path(path).write_text("".join(format_spi_record(r) + "\n" for r in records))


def read_spi_script(path):
    return spi_records(path, _lines(path))


def spi_records(path, lines):
    """SPI records of numbered, split lines. ``path`` names the source in errors."""
    records = []
    for number, fields in lines:
        kind, args = fields[0], fields[1:]
        if kind in ("W", "H") and len(args) == 2:
            records.append(SpiWrite(_hex(path, number, args[0], 16), _hex(path, number, args[1], 32),
                                    held=kind == "H"))
        elif kind == "R" and len(args) == 2:
            expect = None if args[1] == "-" else _hex(path, number, args[1], 32)
            records.append(SpiRead(_hex(path, number, args[0], 16), expect))
        elif kind in ("K", "U") and len(args) == 2:
            slot = _dec(path, number, args[1])
            if slot > 15:
                _fail(path, number, f"slot {slot} of a {kind} record is above 15")
            address = _hex(path, number, args[0], 16)
            records.append(SpiRead(address, keep=slot) if kind == "K"
                           else SpiWrite(address, 0, kept=slot))
        elif kind == "P" and len(args) == 3:
            records.append(SpiPoll(_hex(path, number, args[0], 16), _hex(path, number, args[1], 32),
                                   _hex(path, number, args[2], 32)))
        elif kind == "D" and len(args) == 1:
            records.append(Delay(_dec(path, number, args[0])))
        elif kind == "T" and len(args) >= 4 and args[2].isdigit() \
                and len(args) == 3 + int(args[2]) and 0 < int(args[2]) <= 8:
            low, high = _dec(path, number, args[0]), _dec(path, number, args[1])
            taps = tuple(_dec(path, number, a) for a in args[3:])
            if not low <= high <= 47 or any(tap > 127 for tap in taps):
                _fail(path, number, f"scan of phases {low} to {high}, taps {list(taps)} is out "
                                    f"of range")
            records.append(SpiScan(SCAN_ADDRESS, 0, 0, low, high, taps))
        elif kind == "A" and not args:
            records.append(SpiApply(SCAN_ADDRESS, 0, 0))
        else:
            _fail(path, number, f"unknown SPI script record {' '.join(fields)!r}")
    return records


@dataclass(frozen=True)
class SpiStatus:
    status: int
    line: int = 0


@dataclass(frozen=True)
class SpiData:
    address: int
    data: int
    line: int = 0


@dataclass(frozen=True)
class SpiPollDone:
    """End of a poll: its reads and the time (ns) at which its last frame ended."""

    address: int
    reads: int
    end: int
    line: int = 0


@dataclass(frozen=True)
class SpiHoldDone:
    """Time (ns) of the last rising edge of an H frame, which the bench released."""

    address: int
    edge: int
    line: int = 0


def write_spi_monitor(path, records):
    lines = []
    for record in records:
        if isinstance(record, SpiStatus):
            lines.append(f"S {record.status:02x}\n")
        elif isinstance(record, SpiPollDone):
            lines.append(f"P {record.address:04x} {record.reads} {record.end}\n")
        else:
            lines.append(f"R {record.address:04x} {record.data:08x}\n")
    Path(path).write_text("".join(lines))


def read_spi_monitor(path):
    """Status and read lines of the frames, one status per frame. Poll lines are skipped."""
    records = []
    for number, fields in _lines(path):
        if fields[0] == "S" and len(fields) == 2:
            records.append(SpiStatus(_hex(path, number, fields[1], 8), number))
        elif fields[0] == "R" and len(fields) == 3:
            records.append(SpiData(_hex(path, number, fields[1], 16),
                                   _hex(path, number, fields[2], 32), number))
        elif fields[0] == "P" and len(fields) == 4:
            _hex(path, number, fields[1], 16)
            _dec(path, number, fields[2])
            _dec(path, number, fields[3])
        elif fields[0] in ("M", "C", "A"):
            _scan_line(path, number, fields)
        elif fields[0] == "H" and len(fields) == 3:
            _hex(path, number, fields[1], 16)
            _dec(path, number, fields[2])
        else:
            _fail(path, number, f"unknown SPI monitor record {' '.join(fields)!r}")
    return records


@dataclass(frozen=True)
class ScanResult:
    """What the host measured in one trim scan and the pair it applied (None for none)."""

    counts: tuple
    choice: tuple
    line: int = 0


def _scan_line(path, number, fields):
    if fields[0] == "M" and len(fields) == 4:
        return tuple(_dec(path, number, f) for f in fields[1:])
    if fields == ["C", "none"]:
        return None
    if fields[0] in ("C", "A") and len(fields) == 3:
        return tuple(_dec(path, number, f) for f in fields[1:])
    _fail(path, number, f"unknown scan record {' '.join(fields)!r}")


def read_spi_scans(path):
    """Trim scans of spi.rx, each its M lines closed by a C line."""
    scans, counts = [], []
    for number, fields in _lines(path):
        if fields[0] == "M":
            counts.append(_scan_line(path, number, fields))
        elif fields[0] == "C":
            scans.append(ScanResult(tuple(counts), _scan_line(path, number, fields), number))
            counts = []
    if counts:
        _fail(path, len(Path(path).read_text().splitlines()), "trim scan without its C line")
    return scans


def read_spi_applies(path):
    """Pairs that A records applied, in order."""
    return [_scan_line(path, number, fields) for number, fields in _lines(path)
            if fields[0] == "A"]


def resolve_kept(records, monitor):
    """The script with every U write given the value that spi.rx shows for its K read.

    A U record whose slot no earlier K read has filled writes zero, as the
    bench host does.
    """
    statuses = [r for r in monitor if isinstance(r, SpiStatus)]
    values, kept, frame, out = {}, {}, -1, []
    for record in monitor:
        if isinstance(record, SpiStatus):
            frame += 1
        elif isinstance(record, SpiData):
            values[frame] = record.data
    frame = -1
    for record in records:
        if isinstance(record, (SpiRead, SpiWrite)):
            frame += 1
        if isinstance(record, SpiRead) and record.keep is not None:
            if frame >= len(statuses) or frame not in values:
                raise FormatError(f"spi.rx has no read for frame {frame + 1}, a K record")
            kept[record.keep] = values[frame]
        elif isinstance(record, SpiWrite) and record.kept is not None:
            record = SpiWrite(record.address, kept.get(record.kept, 0), record.kept)
        out.append(record)
    return out


def read_spi_polls(path):
    """Ends of the polls and of the H frames, in the order of spi.rx."""
    polls = []
    for number, fields in _lines(path):
        if fields[0] == "P" and len(fields) == 4:
            polls.append(SpiPollDone(_hex(path, number, fields[1], 16), _dec(path, number, fields[2]),
                                     _dec(path, number, fields[3]), number))
        elif fields[0] == "H" and len(fields) == 3:
            polls.append(SpiHoldDone(_hex(path, number, fields[1], 16), _dec(path, number, fields[2]),
                                     number))
    return polls


# FLIPS

@dataclass(frozen=True)
class Flip:
    time: int
    word: int
    mask: int


@dataclass(frozen=True)
class StuckBit:
    """Bit ``bit`` (0 to 71) of ``word`` reads as ``value`` from ``time`` on."""

    time: int
    word: int
    bit: int
    value: int


def format_flip(record):
    if isinstance(record, StuckBit):
        return f"S {record.time} {record.word:05x} {record.bit} {record.value}"
    return f"X {record.time} {record.word:05x} {record.mask:018x}"


def write_flips(path, flips):
    Path(path).write_text("".join(format_flip(f) + "\n" for f in flips))


def read_flips(path):
    flips = []
    for number, fields in _lines(path):
        if fields[0] == "X" and len(fields) == 4:
            flips.append(Flip(_dec(path, number, fields[1]), _hex(path, number, fields[2], 20),
                              _hex(path, number, fields[3], 72)))
        elif fields[0] == "S" and len(fields) == 5:
            bit, value = _dec(path, number, fields[3]), _dec(path, number, fields[4])
            if bit > 71 or value > 1:
                _fail(path, number, f"stuck bit {bit} at {value} is out of range")
            flips.append(StuckBit(_dec(path, number, fields[1]), _hex(path, number, fields[2], 20),
                                  bit, value))
        else:
            _fail(path, number, f"unknown flip record {' '.join(fields)!r}")
    return flips


# ISSUE TRACE

@dataclass(frozen=True)
class Grant:
    cycle: int
    requester: int
    op: str
    address: int
    mask: int
    data: int
    tag: int
    entry: int
    line: int


@dataclass(frozen=True)
class Merge:
    cycle: int
    requester: int
    address: int
    mask: int
    data: int
    tag: int
    entry: int
    line: int


@dataclass(frozen=True)
class Decode:
    cycle: int
    entry: int
    address: int
    status: str
    syndrome: int
    line: int
    physical: int = None                   # word read, the logical one when None


@dataclass(frozen=True)
class WriteBack:
    cycle: int
    entry: int
    address: int
    word: int
    line: int
    physical: int = None


@dataclass(frozen=True)
class Retire:
    cycle: int
    entry: int
    address: int
    line: int
    physical: int = None


@dataclass(frozen=True)
class Commit:
    """A copy committed: spare ``spare`` holds word ``address``, ``retired`` is retired."""

    cycle: int
    spare: int
    address: int
    retired: int
    line: int


@dataclass(frozen=True)
class Load:
    """A host load of spare ``spare`` (state 0 free, 1 in use, 2 retired)."""

    cycle: int
    spare: int
    state: int
    address: int
    line: int


GRANT_OPS = ("R", "W", "M", "S", "F", "I", "C")
DECODE_STATUS = ("C", "S", "U", "R")
SPARES = 16


def physical_of(record):
    return record.address if record.physical is None else record.physical


def _entry(path, number, text, allow_none):
    if text == "-" and allow_none:
        return None
    return _dec(path, number, text)


def _field(path, number, text, bits):
    # Reads leave mask, data and tag undefined, so '-' and x digits are accepted
    if text == "-" or "x" in text.lower():
        return 0
    return _hex(path, number, text, bits)


def format_trace_record(record):
    if isinstance(record, Grant):
        entry = "-" if record.entry is None else record.entry
        return (f"{record.cycle} G {record.requester} {record.op} {record.address:05x} "
                f"{record.mask:02x} {record.data:016x} {record.tag:x} {entry}")
    if isinstance(record, Merge):
        return (f"{record.cycle} J {record.requester} {record.address:05x} {record.mask:02x} "
                f"{record.data:016x} {record.tag:x} {record.entry}")
    if isinstance(record, Decode):
        entry = "-" if record.entry is None else record.entry
        return (f"{record.cycle} D {entry} {record.address:05x} {record.status} "
                f"{record.syndrome:02x} {physical_of(record):05x}")
    if isinstance(record, WriteBack):
        return (f"{record.cycle} B {record.entry} {record.address:05x} {record.word:018x} "
                f"{physical_of(record):05x}")
    if isinstance(record, Retire):
        return f"{record.cycle} K {record.entry} {record.address:05x} {physical_of(record):05x}"
    if isinstance(record, Commit):
        retired = "-" if record.retired is None else record.retired
        return f"{record.cycle} M {record.spare} {record.address:05x} {retired}"
    if isinstance(record, Load):
        return f"{record.cycle} T {record.spare} {record.state} {record.address:05x}"
    raise TypeError(record)


def write_trace(path, records):
    Path(path).write_text("".join(format_trace_record(r) + "\n" for r in records))


def read_trace(path):
    records = []
    for number, fields in _lines(path):
        if len(fields) < 2:
            _fail(path, number, "short trace line")
        cycle, kind, args = _dec(path, number, fields[0]), fields[1], fields[2:]
        if kind == "G" and len(args) == 7:
            if args[1] not in GRANT_OPS:
                _fail(path, number, f"unknown grant op {args[1]}")
            records.append(Grant(cycle, _dec(path, number, args[0]), args[1],
                                 _hex(path, number, args[2], 20), _field(path, number, args[3], 8),
                                 _field(path, number, args[4], 64), _field(path, number, args[5], 4),
                                 _entry(path, number, args[6], True), number))
        elif kind == "J" and len(args) == 6:
            records.append(Merge(cycle, _dec(path, number, args[0]), _hex(path, number, args[1], 20),
                                 _hex(path, number, args[2], 8), _hex(path, number, args[3], 64),
                                 _hex(path, number, args[4], 4), _dec(path, number, args[5]), number))
        elif kind == "D" and len(args) == 5:
            if args[2] not in DECODE_STATUS:
                _fail(path, number, f"unknown decode status {args[2]}")
            records.append(Decode(cycle, _entry(path, number, args[0], True),
                                  _hex(path, number, args[1], 20), args[2],
                                  _hex(path, number, args[3], 8), number,
                                  _hex(path, number, args[4], 20)))
        elif kind == "B" and len(args) == 4:
            records.append(WriteBack(cycle, _dec(path, number, args[0]),
                                     _hex(path, number, args[1], 20),
                                     _hex(path, number, args[2], 72), number,
                                     _hex(path, number, args[3], 20)))
        elif kind == "K" and len(args) == 3:
            records.append(Retire(cycle, _dec(path, number, args[0]),
                                  _hex(path, number, args[1], 20), number,
                                  _hex(path, number, args[2], 20)))
        elif kind == "M" and len(args) == 3:
            retired = _entry(path, number, args[2], True)
            spare = _dec(path, number, args[0])
            if spare >= SPARES or retired is not None and retired >= SPARES:
                _fail(path, number, f"spare out of range in {' '.join(fields)!r}")
            records.append(Commit(cycle, spare, _hex(path, number, args[1], 20), retired, number))
        elif kind == "T" and len(args) == 3:
            spare, state = _dec(path, number, args[0]), _dec(path, number, args[1])
            if spare >= SPARES or state > 2:
                _fail(path, number, f"spare or state out of range in {' '.join(fields)!r}")
            records.append(Load(cycle, spare, state, _hex(path, number, args[2], 20), number))
        else:
            _fail(path, number, f"unknown trace record {' '.join(fields)!r}")
    return records


# SRAM LOG AND IMAGE

@dataclass(frozen=True)
class SramAccess:
    clock: int
    kind: str
    address: int
    word: int
    line: int
    value: int = 0


# R and W are accesses, X a flip and S a stuck bit (word holds its mask)
SRAM_ACCESS_KINDS = ("R", "W")


def format_sram_record(r):
    if r.kind == "S":
        return f"{r.clock} S {r.address:05x} {r.word.bit_length() - 1} {r.value}"
    return f"{r.clock} {r.kind} {r.address:05x} {r.word:018x}"


def write_sram_log(path, records):
    Path(path).write_text("".join(format_sram_record(r) + "\n" for r in records))


def read_sram_log(path):
    records = []
    for number, fields in _lines(path):
        if len(fields) == 5 and fields[1] == "S":
            bit, value = _dec(path, number, fields[3]), _dec(path, number, fields[4])
            if bit > 71 or value > 1:
                _fail(path, number, f"stuck bit {bit} at {value} is out of range")
            records.append(SramAccess(_dec(path, number, fields[0]), "S",
                                      _hex(path, number, fields[2], 20), 1 << bit, number, value))
            continue
        if len(fields) != 4 or fields[1] not in ("R", "W", "X"):
            _fail(path, number, f"unknown SRAM log record {' '.join(fields)!r}")
        records.append(SramAccess(_dec(path, number, fields[0]), fields[1],
                                  _hex(path, number, fields[2], 20),
                                  _hex(path, number, fields[3], 72), number))
    return records


def write_sram_image(path, words):
    Path(path).write_text("".join(f"{a:05x} {w:018x}\n" for a, w in sorted(words.items())))


def read_sram_image(path):
    words = {}
    for number, fields in _lines(path):
        if len(fields) != 2:
            _fail(path, number, f"unknown SRAM image record {' '.join(fields)!r}")
        address = _hex(path, number, fields[0], 20)
        if address in words:
            _fail(path, number, f"word {address:05x} listed twice")
        words[address] = _hex(path, number, fields[1], 72)
    return words


# RUN PARAMETERS

def write_params(path, params):
    Path(path).write_text("".join(f"{name} {value}\n" for name, value in params.items()))


def read_params(path):
    params = {}
    for number, fields in _lines(path):
        if len(fields) != 2:
            _fail(path, number, "a parameter line is a name and a decimal value")
        params[fields[0]] = _dec(path, number, fields[1])
    return params
