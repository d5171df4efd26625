"""Variant B downlinks: scenarios, their check, and a downlink emulator for good runs."""
import json
from dataclasses import dataclass, field
from pathlib import Path

from . import ecc, files, hdlc, registers as reg
from .emulate import Emulator
from .scenario import identity_checks, memory_bytes, random_bytes, random_groups

DOWNLINKS = 2
DOWNLINK_REQUESTER = 14
MAILBOX_REQUESTER = 18
MB_DONE = 1 << 17
STOP_ALLOWANCE_NS = 2000

STATUS_BITS = {"complete": 0x2, "early": 0x4, "error": 0x8, "format": 0x10, "reserve": 0x20}
IRQ_SHIFT = {"complete": 16, "early": 17, "error": 18, "format": 18, "reserve": 18}

# A block that reaches the reserve at the top of memory is not started
RESERVE_BYTE = 0x7FF000
MB_REFUSED = 1 << 19


# SCENARIOS

DL_AREA = 0x1000
DL_ROUND_BYTES = 0x200
DL_START_NS = 60000
DL_START_LATENCY_NS = 5000
DL_POLL_NS = 25000
DL_IRQ_BITS = 0x3F << 16
STOP_PULSE_NS = 3000
SPI_READ_NS = 9 * 400
SPI_WRITE_NS = 8 * 400

STUFFING_BYTES = (0x7E, 0x7F, 0xFF, 0x3F, 0xFC, 0x1F)
REWRITE_SLACK_NS = 40000


def dl_status_bits(end):
    return STATUS_BITS[end]


def dl_irq_bits(downlink, end):
    return 1 << IRQ_SHIFT[end] + 3 * downlink


def dl_payloads(rng, size, count):
    payloads = []
    for index in range(count):
        length = rng.randrange(size["min_bytes"], size["max_bytes"] + 1)
        if index == 1:
            payloads.append(bytes(rng.choice(STUFFING_BYTES) for _ in range(length)))
        else:
            payloads.append(random_bytes(rng, length))
    return payloads


def dl_base(downlink, round_index):
    """Rounds follow each other, so no round count can reach another engine's blocks."""
    return DL_AREA + (DOWNLINKS * round_index + downlink) * DL_ROUND_BYTES


def write_block(script, rng, base, data):
    """Plain writes of random sizes, so block words are mostly written in parts."""
    offset = 0
    while offset < len(data):
        size = min(len(data) - offset, rng.randrange(8, 97))
        script.write(base + offset, data[offset:offset + size])
        offset += size


def add_block(run, downlink, base, data, length, end, stop_enable=False):
    run.blocks.append({"downlink": downlink, "base": base, "length": length, "data": data.hex(),
                       "end": end, "stop_enable": stop_enable})
    return run.blocks[-1]


def block_ns(block):
    data = bytes.fromhex(block["data"])
    return hdlc.block_line_ns(hdlc.parse_block(data, block["length"]))


def frame_ns(payload):
    return (len(hdlc.frame_line_bits(payload)) + 8) * hdlc.BIT_NS


def record_ns(records):
    return sum(r.ns if isinstance(r, files.Delay) else
               SPI_READ_NS if isinstance(r, files.SpiRead) else SPI_WRITE_NS for r in records)


def timed_sequence(events):
    """SPI records of (offset ns, records) events, late events moved back to back."""
    records, cursor = [], 0
    for time, items in sorted(events, key=lambda e: e[0]):
        if time > cursor:
            records.append(files.Delay(int(time - cursor)))
            cursor = time
        records += items
        cursor += record_ns(items)
    return records


def dl_round(blocks, extra=()):
    """Start every block of a round, poll them, then read and clear the results."""
    events = []
    starts = []
    for block in blocks:
        k = block["downlink"]
        control = 0x1 | (0x4 if block["stop_enable"] else 0)
        starts += [files.SpiWrite(reg.downlink_register(k, reg.DL_BASE), block["base"]),
                   files.SpiWrite(reg.downlink_register(k, reg.DL_LENGTH), block["length"]),
                   files.SpiWrite(reg.downlink_register(k, reg.DL_CONTROL), control)]
    events.append((0, starts))
    longest = max(block_ns(b) for b in blocks)
    finish = record_ns(starts) + 1.25 * longest + DL_START_LATENCY_NS + 30000
    time = DL_POLL_NS
    while time < finish:
        polls = []
        for block in blocks:
            k = block["downlink"]
            polls += [files.SpiRead(reg.downlink_register(k, reg.DL_STATUS)),
                      files.SpiRead(reg.downlink_register(k, reg.DL_FRAMES))]
        events.append((time, polls))
        time += DL_POLL_NS
    events += list(extra)

    final, irq = [], 0
    for block in blocks:
        k = block["downlink"]
        data = bytes.fromhex(block["data"])
        parsed = hdlc.parse_block(data, block["length"])
        count = block.get("frames", len(parsed.frames))
        final += [files.SpiRead(reg.downlink_register(k, reg.DL_STATUS),
                                dl_status_bits(block["end"])),
                  files.SpiRead(reg.downlink_register(k, reg.DL_FRAMES),
                                None if block["end"] == "early" else count)]
        irq |= dl_irq_bits(k, block["end"])
    others = blocks[0].get("irq_others", 0)
    final += [files.SpiRead(reg.IRQ_STATUS, irq | others), files.SpiWrite(reg.IRQ_STATUS, irq),
              files.SpiRead(reg.IRQ_STATUS, others)]
    events.append((finish, final))
    return timed_sequence(events)


def background(run, rng, links, rounds):
    """Writes and reads of each link's own area while the downlinks run."""
    for script in links:
        base = 0x200 * script.link
        for _ in range(rounds):
            data = random_bytes(rng, rng.randrange(1, 64))
            start = base + rng.randrange(0, 0x200 - len(data))
            script.write(start, data)
            script.read(start, len(data))
            if rng.random() < 0.5:
                script.masked(base + 8 * rng.randrange(0, 8),
                              random_groups(rng, rng.randrange(1, 4), zero_chance=0))
            script.wait_all()
            script.delay(rng.randrange(5000, 30000))


def dl_setup(run):
    run.spi_setup = identity_checks("B") + [files.SpiWrite(reg.IRQ_ENABLE, DL_IRQ_BITS)]


def write_rounds(run, rng, size, ends, edit=None):
    """Link 0 and 1 write every block of every round, then wait for their replies.

    ``edit(round, downlink, payloads, data)`` may return other block bytes.
    """
    rounds = []
    for round_index, round_ends in enumerate(ends):
        blocks = []
        for downlink, end in enumerate(round_ends):
            payloads = dl_payloads(rng, size, size["frames"])
            base = dl_base(downlink, round_index)
            terminate = round_index % 2 == downlink % 2
            data = hdlc.build_block(payloads, terminate)
            if edit is not None:
                payloads, data = edit(round_index, downlink, payloads, data)
            if len(data) > DL_ROUND_BYTES or base + len(data) > memory_bytes(run):
                raise ValueError(f"block of {len(data)} bytes at {base:#x} leaves its place")
            blocks.append((downlink, base, payloads, data, end))
            write_block(run.links[downlink], rng, base, data)
        rounds.append(blocks)
    writer, other = run.links[0], run.links[1]
    other.wait_all()
    writer.wait_all()
    writer.wait_link(other)
    writer.mark("frames")
    return rounds


def build_dl_block(run, rng, size):
    """Blocks on both downlinks at once, one ended by a zero length, one by its length."""
    rounds = write_rounds(run, rng, size, [["complete", "complete"]] * size["rounds"])
    sequence = []
    for blocks in rounds:
        described = [add_block(run, k, base, data, len(data), end)
                     for k, base, _, data, end in blocks]
        sequence += dl_round(described)
    run.spi_timed.append((0, "frames", DL_START_NS, sequence))
    background(run, rng, run.links[2:6], size["background"])
    dl_setup(run)


def build_dl_upsets(run, rng, size):
    """The blocks of dl_block with buffer and FIFO upsets that the bench plants.

    The first write-buffer entry of link 0 gets one flipped bit in its data
    word and one in its mask word, which the queue decodes in the same cycle.
    The first word in each downlink's read buffer gets one flipped bit, and
    so do the first characters of link 2's receive and transmit FIFOs and of
    each downlink's frame FIFO. These eight are corrected, so the blocks and
    frames are those of dl_block. Link 3's first write-buffer entry gets two
    flipped bits in each word, so two uncorrectable upsets are found in one
    cycle and that word of its background traffic is not written.
    """
    build_dl_block(run, rng, size)
    run.buffer_upsets = {"slot": 0, "fifo_slot": 2, "double_slot": 3,
                         "corrected": 8, "uncorrectable": 2}


def build_dl_stop(run, rng, size):
    """Early ends: the stop input on downlink 0, the host stop on downlink 1.

    Downlink 1 sees a stop pulse with its stop input disabled first, which it
    must ignore. A second round of whole blocks shows that both engines start
    cleanly after an early end.
    """
    rounds = write_rounds(run, rng, size, [["early", "early"], ["complete", "complete"]])
    first = [add_block(run, k, base, data, len(data), end, stop_enable=(k == 0))
             for k, base, _, data, end in rounds[0]]
    payloads = {k: p for k, _, p, _, _ in rounds[0]}

    # Stop input half way through frame 2 of each first block
    for k in (0, 1):
        half = frame_ns(payloads[k][1]) // 2
        run.downlinks[k] = [files.WaitFrames(1), files.Delay(half), files.Stop(True),
                            files.Delay(STOP_PULSE_NS), files.Stop(False)]

    # Host stop half way through frame 3 of downlink 1
    host_stop = (6 * SPI_WRITE_NS + DL_START_LATENCY_NS // 2 + frame_ns(payloads[1][0])
                 + frame_ns(payloads[1][1]) + frame_ns(payloads[1][2]) // 2)
    stop_write = [files.SpiWrite(reg.downlink_register(1, reg.DL_CONTROL), 0x2)]
    sequence = dl_round(first, extra=[(host_stop, stop_write)])
    second = [add_block(run, k, base, data, len(data), end)
              for k, base, _, data, end in rounds[1]]
    sequence += dl_round(second)
    run.spi_timed.append((0, "frames", DL_START_NS, sequence))
    background(run, rng, run.links[2:6], size["background"])
    dl_setup(run)


def build_dl_error(run, rng, size):
    """Uncorrectable words and format errors, each followed by a block that must run.

    Round 1: a double flip inside frame 3 on downlink 0, a length of 2,304 in
    frame 3 on downlink 1. Round 2: a whole block on downlink 0, and a block
    whose length cuts its last frame on downlink 1. Round 3: a block whose
    length leaves one byte of a length field on downlink 0, and a double flip
    in the word that starts with frame 3's length field on downlink 1.
    """
    def edit(round_index, downlink, payloads, data):
        if (round_index, downlink) == (0, 1):
            offset = hdlc.parse_block(data).frames[2].offset
            data = data[:offset] + (0x0900).to_bytes(2, "big") + data[offset + 2:]
        elif (round_index, downlink) == (2, 1):
            # frame 2 sized so that frame 3's length field starts a word
            payloads = list(payloads)
            offset = 4 + len(payloads[0]) + len(payloads[1])
            payloads[1] += random_bytes(rng, -offset % 8)
            data = hdlc.build_block(payloads, True)
        return payloads, data

    ends = [["error", "format"], ["complete", "format"], ["format", "error"]]
    rounds = write_rounds(run, rng, size, ends, edit)

    # Round 1
    _, base, _, data, _ = rounds[0][0]
    frame = hdlc.parse_block(data).frames[2]
    word = (base + frame.offset + hdlc.LENGTH_BYTES + 7) // 8
    if 8 * word + 8 > base + frame.end:
        raise ValueError("frame 3 of the error block holds no whole word")
    flip_word(run, rng, word)
    first = add_block(run, 0, base, data, len(data), "error")
    first["frames"] = 2
    first["irq_others"] = 0x6
    _, base, _, data, _ = rounds[0][1]
    second = add_block(run, 1, base, data, len(data), "format")
    second["frames"] = 2
    sequence = dl_round([first, second])

    # Round 2
    _, base, _, data, _ = rounds[1][0]
    whole = add_block(run, 0, base, data, len(data), "complete")
    whole["irq_others"] = 0x6
    _, base, payloads, data, _ = rounds[1][1]
    cut = add_block(run, 1, base, data, len(hdlc.build_block(payloads, False)) - 3, "format")
    cut["frames"] = len(payloads) - 1
    sequence += dl_round([whole, cut])

    # Round 3
    _, base, _, data, _ = rounds[2][0]
    third = hdlc.parse_block(data).frames[2]
    short = add_block(run, 0, base, data, third.offset + 1, "format")
    short["frames"] = 2
    short["irq_others"] = 0x6
    _, base, _, data, _ = rounds[2][1]
    head = hdlc.parse_block(data).frames[2]
    flip_word(run, rng, (base + head.offset) // 8)
    headless = add_block(run, 1, base, data, len(data), "error")
    headless["frames"] = 2
    sequence += dl_round([short, headless])

    run.spi_timed.append((0, "frames", DL_START_NS, sequence))
    background(run, rng, run.links[2:6], size["background"])
    dl_setup(run)
    run.log_drain = 6
    rewrite_flipped(run, rng, DL_START_NS + record_ns(sequence) + REWRITE_SLACK_NS)


def flip_word(run, rng, word):
    """Two flipped bits in a word once its block is written, well before the first start."""
    first, second = rng.sample(range(72), 2)
    run.flips_timed.append((0, "frames", DL_START_NS // 2, word, 1 << first | 1 << second))


def rewrite_flipped(run, rng, after_ns):
    """Link 0 writes every flipped word whole once the host sequence has ended.

    The final counter reads come after the link scripts, and a scrub of a word
    still uncorrectable after them would count in the trace but not in the
    counters that were read.
    """
    writer = run.links[0]
    writer.delay(int(after_ns))
    for _, _, _, word, _ in run.flips_timed:
        writer.write(8 * word, random_bytes(rng, 8))
    writer.wait_all()


DOWNLINK_BUILDERS = {
    "dl_block": build_dl_block,
    "dl_upsets": build_dl_upsets,
    "dl_stop": build_dl_stop,
    "dl_error": build_dl_error,
}

# Registered last, because the module builds on the helpers above
from .dl_scenarios import DL_BUILDERS  # noqa: E402

DOWNLINK_BUILDERS.update(DL_BUILDERS)


# CHECKS

WORD_MASK = 0xFFFFF
# Ends of a block that leave a prefix of its frames on the line
PREFIX_ENDS = ("early", "race", "underrun", "link", "core", "link_start")
# Ends whose frame on the line may be cut by an abort
CUT_ENDS = ("underrun", "link", "core")
END_STATUS = {"complete": {0x2}, "early": {0x4}, "error": {0x8}, "format": {0x10},
              "race": {0x2, 0x4}, "underrun": {0x8}, "link": {0x8}, "core": {0x0},
              "link_start": {0x2, 0x8}, "reserve": {0x20}}
STATUS_END = {0x2: "complete", 0x4: "early", 0x8: "error", 0x10: "format", 0x20: "reserve"}
IRQ_SETTLE_NS = 1000
FEED_GAP_NS = 1600
LINK_RESET_ABORT_NS = 10000
HAZARD_WAIT_CYCLES = 10
# Aims of a host stop, whose time the script sets only to a few microseconds
PHASES = {"boundary": {"inside", "between"}, "near_end": {"last", "race"}}
IRQ_OTHER_NS = 20000


@dataclass
class BlockResult:
    """One block of a downlink: what its engine read and what the line must carry."""

    downlink: int
    index: int
    base: int
    length: int
    intended: bytes
    end: str
    stop_enable: bool
    phase: str = ""
    count: int = None
    mix: dict = None
    words: list = field(default_factory=list)
    expected: list = field(default_factory=list)
    derived: str = ""
    total: int = 0
    received: list = field(default_factory=list)
    cut: object = None
    start_index: int = None
    start_time: float = None
    next_start: float = None
    stop_time: float = None
    stop_kind: str = ""
    final_status: int = None
    done_index: int = None
    cleared_at: list = field(default_factory=list)
    block: dict = field(default_factory=dict)

    @property
    def name(self):
        return (f"downlink {self.downlink} block {self.index + 1} "
                f"({self.base:#x}, {self.length} bytes)")

    @property
    def sent(self):
        return sum(1 for frame, (_, kind) in zip(self.received, self.expected)
                   if frame.kind == hdlc.END_FLAG and kind == hdlc.END_FLAG)

    @property
    def word_count(self):
        return 0 if self.end == "reserve" else (self.length + 7) // 8


def split_reads(results, reads, checks):
    """Give each block the engine's reads of consecutive words from its base on."""
    position = 0
    for result in results:
        first = result.base >> 3
        while (position < len(reads) and len(result.words) < result.word_count
               and reads[position].address == (first + len(result.words)) & WORD_MASK):
            result.words.append(reads[position])
            position += 1
    for read in reads[position:]:
        checks.fail("dl.read_range", f"trace line {read.line}: downlink read of word "
                                     f"{read.address:05x} is not the next word of any block")
        break


def block_bytes(result, checks):
    """Block bytes as the engine read them, and the offsets of uncorrectable words.

    A block word that a link wrote while the engine read it may hold any of
    the values that its ``mix`` lists.
    """
    data = bytearray()
    bad = set()
    for index, word in enumerate(result.words):
        value = word.data if word.data is not None else 0
        start = len(data)
        data += value.to_bytes(8, "little")
        if word.status == "U":
            bad.update(range(start, start + 8))
        elif word.status is not None:
            end = min(start + 8, result.length)
            got = bytes(data[start:end])
            allowed = [result.intended[start:end]]
            if result.mix and str(index) in result.mix:
                allowed = [bytes.fromhex(v)[:end - start] for v in result.mix[str(index)]]
            checks.expect("dl.read_data", got in allowed,
                          f"{result.name}: trace line {word.line} reads word {word.address:05x} "
                          f"as {got.hex()}, the writes before the start and beside the block "
                          f"allow {' or '.join(a.hex() for a in allowed)}")
    return bytes(data[:result.length]), bad


def expect_block(result, checks):
    """Frames the line must carry for a block, from the words its engine read.

    The frames are laid out with the intended bytes in place of uncorrectable
    ones, because the rule for a bad word depends on the frames that it
    holds. Their payloads are the bytes as read.
    """
    if result.end == "reserve":
        checks.expect("dl.reserve", result.base + result.length > RESERVE_BYTE,
                      f"{result.name}: ends at {result.base + result.length:#x}, below the "
                      f"reserve, and is expected to be refused")
        result.total, result.derived = 0, "reserve"
        return
    data, bad = block_bytes(result, checks)
    layout = bytes(result.intended[i] if i in bad and i < len(result.intended) else byte
                   for i, byte in enumerate(data))
    parsed = hdlc.parse_block(layout, result.length)
    parsed.frames = [hdlc.BlockFrame(f.offset, data[f.offset + hdlc.LENGTH_BYTES:f.end])
                     for f in parsed.frames]
    result.total = len(hdlc.parse_block(result.intended, result.length).frames)
    result.derived = {hdlc.COMPLETE: "complete", hdlc.FORMAT_ERROR: "format",
                      hdlc.UNREAD: "unread"}[parsed.end]
    for frame in frames_with_error(parsed, bad, result.length, data):
        if frame is None:
            result.derived = "error"
        elif frame[1] == hdlc.END_ABORT:
            result.expected.append(frame)
            result.derived = "error"
        else:
            result.expected.append(frame)
    if parsed.end == hdlc.UNREAD and result.end in CUT_ENDS and result.derived != "error":
        # the engine stopped reading inside this frame, which can leave only cut
        offset = parsed.frames[-1].end if parsed.frames else 0
        result.expected.append((data[offset + hdlc.LENGTH_BYTES:], hdlc.END_ABORT))
    if result.end not in PREFIX_ENDS:
        checks.expect("dl.block_end", result.derived == result.end,
                      f"{result.name}: the words read give a block that ends as {result.derived}, "
                      f"the scenario expects {result.end}")


def frames_with_error(parsed, bad, length, data=b""):
    """Line frames of a parsed block whose bytes at offsets ``bad`` were uncorrectable.

    The first frame in line order that holds a byte of a bad word decides. It
    never starts if those bytes are only its length field or only its first
    payload byte, so the block ends there with ``None`` and no abort.
    Otherwise it is on the line when the bad byte comes and ends with an
    abort. Nothing follows either.
    """
    for frame in parsed.frames:
        hit = bad & set(range(frame.offset, frame.end))
        if not hit:
            yield hdlc.frame_bytes(frame.payload), hdlc.END_FLAG
            continue
        if hit & {frame.offset, frame.offset + 1} or hit == {frame.offset + hdlc.LENGTH_BYTES}:
            yield None
        else:
            yield hdlc.frame_bytes(frame.payload), hdlc.END_ABORT
        return
    end = parsed.frames[-1].end if parsed.frames else 0
    if parsed.end == hdlc.UNREAD and any(b >= end for b in bad):
        # the engine stops reading inside the frame that holds the bad word
        hit = {b for b in bad if b >= end}
        if hit & {end, end + 1} or hit == {end + hdlc.LENGTH_BYTES}:
            yield None
        else:
            yield data[end + hdlc.LENGTH_BYTES:min(hit)], hdlc.END_ABORT
        return
    if parsed.end == hdlc.COMPLETE and end < length and bad & {end, end + 1}:
        # the zero length that ends the block
        yield None


def same_frame(frame, expected):
    data, kind = expected
    if kind == hdlc.END_ABORT:
        return frame.kind == hdlc.END_ABORT and data.startswith(frame.data)
    return frame.kind == hdlc.END_FLAG and frame.data == data


def match_frames(results, frames, checks):
    """Assign the received frames to blocks in order and compare them."""
    position = 0
    for result in results:
        for expected in result.expected:
            if position == len(frames):
                break
            frame = frames[position]
            if result.end in PREFIX_ENDS and not same_frame(frame, expected):
                if (result.end in CUT_ENDS and frame.kind == hdlc.END_ABORT
                        and expected[0].startswith(frame.data)):
                    result.received.append(frame)
                    result.cut = frame
                    position += 1
                break
            result.received.append(frame)
            position += 1
            if result.end in CUT_ENDS and frame.kind == hdlc.END_ABORT:
                result.cut = frame
            data, kind = expected
            where = f"dl{result.downlink}.rx line {frame.line}"
            if not checks.expect("dl.frame", same_frame(frame, expected),
                                 f"{where}: {result.name} frame {len(result.received)} is "
                                 f"{frame.kind} {frame.data.hex()}, the model frames it as {kind} "
                                 f"{data.hex()}"):
                continue
            if kind == hdlc.END_FLAG:
                checks.expect("dl.fcs", hdlc.fcs_good(frame.data), f"{where}: bad FCS")
        if result.end == "early":
            checks.expect("dl.early_end", result.sent < result.total,
                          f"{result.name}: all {result.total} frames were sent, the stop came "
                          f"too late to end the block early")
        elif result.end == "underrun":
            checks.expect("dl.underrun_abort", result.cut is not None,
                          f"{result.name}: no frame was cut by an abort, {len(result.received)} "
                          f"whole frames of {len(result.expected)}")
        elif result.end not in PREFIX_ENDS:
            checks.expect("dl.frames_missing", len(result.received) == len(result.expected),
                          f"{result.name}: {len(result.received)} frames on the line, the model "
                          f"expects {len(result.expected)}")
    for frame in frames[position:]:
        checks.fail("dl.frame_extra", f"dl{results[0].downlink if results else 0}.rx line "
                                      f"{frame.line}: frame matches no block")
        break


def stop_phase(result, stop):
    """Where a stop at ``stop`` ns met the frames of its block on the line."""
    frames = result.received
    if not frames or stop < frames[0].start:
        return "before"
    for index, frame in enumerate(frames):
        if frame.start <= stop <= frame.end:
            return "last" if index == result.total - 1 else "inside"
        following = frames[index + 1] if index + 1 < len(frames) else None
        if stop > frame.end and (following is None or stop < following.start):
            return "race" if index == result.total - 1 else "between"
    return "race"


def check_stop(result, rises, host_stops, checks):
    """The frame on the line at a stop finishes, and no later frame starts."""
    since = result.start_time if result.start_time is not None else 0
    until = result.next_start if result.next_start is not None else float("inf")
    if not result.stop_enable and result.received:
        first, last = result.received[0], result.received[-1]
        during = [t for t in rises if first.start <= t <= last.end]
        if during:
            stop = during[0]
            late = [f for f in result.received if f.start > stop + STOP_ALLOWANCE_NS]
            checks.expect("dl.stop_ignored", bool(late),
                          f"{result.name}: no frame started after the stop input rose at {stop} "
                          f"ns, although the stop input was disabled")
    inputs = [t for t in rises if since <= t < until] if result.stop_enable else []
    hosts = [t for t in host_stops if since <= t < until]
    stops = sorted([(t, "input") for t in inputs] + [(t, "host") for t in hosts])
    if not stops:
        checks.expect("dl.stop_missing", result.end not in ("early", "race") and not result.phase,
                      f"{result.name}: the block should end on a stop, and no stop came while "
                      f"it ran")
        return
    stop, kind = stops[0]
    result.stop_time, result.stop_kind = stop, kind
    late = [f for f in result.received if f.start > stop + STOP_ALLOWANCE_NS]
    checks.expect("dl.stop_frames_after", not late,
                  f"{result.name}: dl{result.downlink}.rx line {late[0].line if late else 0} "
                  f"starts a frame {late[0].start - stop if late else 0:.0f} ns after the {kind} "
                  f"stop at {stop:.0f} ns")
    for frame in result.received:
        if frame.start <= stop <= frame.end:
            checks.expect("dl.stop_frame_finished", frame.kind == hdlc.END_FLAG
                          or result.end in CUT_ENDS or result.derived == "error",
                          f"{result.name}: dl{result.downlink}.rx line {frame.line}, the frame "
                          f"on the line at the {kind} stop ({stop:.0f} ns) ends {frame.kind}")
    if result.phase:
        phase = stop_phase(result, stop)
        checks.note(f"{result.name}: {kind} stop at {stop:.0f} ns came {phase}")
        checks.expect("dl.stop_phase", phase in PHASES.get(result.phase, {result.phase}),
                      f"{result.name}: the {kind} stop at {stop:.0f} ns came {phase} "
                      f"({len(result.received)} frames on the line), the scenario aims at "
                      f"{result.phase}")


def downlink_starts(frames, k):
    """Indices among the SPI frames of the writes that start downlink ``k``."""
    control = reg.downlink_register(k, reg.DL_CONTROL)
    return [i for i, f in enumerate(frames)
            if isinstance(f, files.SpiWrite) and f.address == control and f.data & 1]


def host_stop_times(frames, times, k):
    control = reg.downlink_register(k, reg.DL_CONTROL)
    return [times[i][1] for i, f in enumerate(frames)
            if i < len(times) and isinstance(f, files.SpiWrite) and f.address == control
            and f.data & 2 and not f.data & 1]


def core_reset_times(info, frames, times):
    """Bench times of the core resets: injected ones and soft resets."""
    resets = [info[key] for key in ("rst_pulse_at_ns", "pll1_loss_at_ns") if info.get(key)]
    resets += [times[i][1] for i, f in enumerate(frames)
               if i < len(times) and isinstance(f, files.SpiWrite) and f.address == reg.CONTROL
               and f.data & reg.CONTROL_SOFT_RESET]
    return sorted(resets)


def check_downlink_registers(results, starts, frames, monitor, times, resets, checks):
    """DL_STATUS and DL_FRAMES as the host saw them.

    ``starts`` maps the index of every start frame to its block, or None for
    a start that must be ignored. Returns the ready reads with the enable in
    force, for the interrupt checks.
    """
    current = {k: None for k in range(DOWNLINKS)}
    enable = 0
    reads = []
    records = iter(monitor)
    history = {}
    for index, frame in enumerate(frames):
        status = next(records, None)
        data = next(records, None) if isinstance(frame, files.SpiRead) else None
        if not isinstance(status, files.SpiStatus):
            break
        time = times[index][0] if index < len(times) else None
        if time is not None and any(enable_time <= time for enable_time in resets):
            resets = [t for t in resets if t > time]
            enable = 0
        if isinstance(frame, files.SpiWrite):
            ready = not status.status & reg.SPI_NOT_READY
            if frame.address == reg.IRQ_ENABLE and ready:
                enable = frame.data & DL_IRQ_BITS | frame.data & 0xFF0F
            if starts.get(index) is not None:
                result = starts[index]
                checks.expect("dl.start_ready", ready,
                              f"spi.rx line {status.line}: the start of {result.name} met a "
                              f"not-ready bridge")
                current[result.downlink] = result
            continue
        if status.status & reg.SPI_NOT_READY or not isinstance(data, files.SpiData):
            continue
        reads.append((index, frame, data, status, enable))
        for k in range(DOWNLINKS):
            offset = frame.address - reg.downlink_register(k, 0)
            result = current[k]
            if offset not in (reg.DL_STATUS, reg.DL_FRAMES) or result is None:
                continue
            if offset == reg.DL_STATUS and not data.data & 1 and result.done_index is None:
                result.done_index = index
            kind = "status" if offset == reg.DL_STATUS else "frames"
            history.setdefault(id(result), (result, {"status": [], "frames": []}))[1][kind] \
                .append((data.data, data.line))
    for result, seen in history.values():
        values, counts = seen["status"], seen["frames"]
        done_at = next((i for i, (value, _) in enumerate(values) if not value & 1), None)
        for value, line in values:
            if value & 1:
                checks.expect("dl.status_busy", value & 0x1E == 0,
                              f"spi.rx line {line}: {result.name} reads DL_STATUS {value:08x}, "
                              f"end bits set while busy")
        if not checks.expect("dl.status_final", done_at is not None,
                             f"{result.name}: DL_STATUS never showed the block finished"):
            continue
        final = values[-1][0]
        result.final_status = final
        for value, line in values[done_at:]:
            checks.expect("dl.status_stable", value == final,
                          f"spi.rx line {line}: {result.name} DL_STATUS changes to {value:08x} "
                          f"after the block ended")
        allowed = END_STATUS[result.end]
        checks.expect("dl.status_end", final in allowed,
                      f"{result.name}: DL_STATUS reads {final:08x}, expected "
                      f"{' or '.join(f'{a:08x}' for a in sorted(allowed))}")
        if result.end in ("race", "link_start") and final == 0x2:
            checks.expect("dl.race_complete", result.sent == result.total,
                          f"{result.name}: completed with {result.sent} of {result.total} frames")
        if result.end == "link_start":
            checks.expect("dl.link_start", final == 0x2 or not result.received,
                          f"{result.name}: started in a link-clock reset, ended with error "
                          f"after {len(result.received)} frames")
            checks.note(f"{result.name}: started in a link-clock reset, DL_STATUS {final:08x}, "
                        f"{result.sent} frames")
        counted = [value for value, _ in counts]
        if result.end == "core":
            checks.expect("dl.frames_reset", bool(counted) and counted[-1] == 0,
                          f"{result.name}: DL_FRAMES reads {counted} after the core reset")
            continue
        checks.expect("dl.frames_monotonic", counted == sorted(counted),
                      f"{result.name}: DL_FRAMES reads {counted}")
        if counted:
            checks.expect("dl.frames_count", counted[-1] == result.sent,
                          f"{result.name}: DL_FRAMES reads {counted[-1]}, {result.sent} frames "
                          f"were sent whole")
        if result.count is not None and result.end not in PREFIX_ENDS:
            checks.expect("dl.frames_count", result.sent == result.count,
                          f"{result.name}: {result.sent} frames sent whole, the scenario "
                          f"expects {result.count}")
    for result in results:
        if result.done_index is not None and result.final_status is None:
            result.done_index = None
    # A block that the host never read is done by the next start of its
    # downlink, and its end is the scenario's where that is fixed.
    for result, following in zip(results, results[1:]):
        if (result.done_index is None and following.downlink == result.downlink
                and result.end in ("complete", "early", "error", "format")
                and result.block.get("end") == result.end):
            result.done_index = following.start_index
            result.final_status = next(iter(END_STATUS[result.end]))
    return reads


def read_irq_pin(path, checks):
    """Changes of irq_n as (time, level), from the bench's irq.rx."""
    path = Path(path)
    if not path.exists():
        checks.fail("dl.irq_file", f"{path.name} is missing")
        return None
    changes = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 3 or fields[0] != "I" or not fields[1].isdigit() \
                or fields[2] not in ("0", "1"):
            checks.fail("dl.irq_file", f"{path.name} line {number}: cannot read {line!r}")
            return None
        changes.append((int(fields[1]), int(fields[2])))
    checks.expect("dl.irq_file", bool(changes), f"{path.name} holds no level")
    return changes


def pin_level(changes, time):
    level = None
    for at, value in changes:
        if at > time:
            break
        level = value
    return level


def check_interrupts(results, reads, changes, frames, times, resets, checks):
    """IRQ_STATUS bits 16 to 21 follow the block ends, and irq_n follows them under IRQ_ENABLE."""
    clears = [(i, f.data) for i, f in enumerate(frames)
              if isinstance(f, files.SpiWrite) and f.address == reg.IRQ_STATUS]
    ends = []
    for result in results:
        end = STATUS_END.get(result.final_status)
        if end is not None and result.done_index is not None:
            ends.append((result, dl_irq_bits(result.downlink, end)))
    for index, frame, data, status, enable in reads:
        if frame.address != reg.IRQ_STATUS:
            continue
        start = times[index][0] if index < len(times) else None
        # Judged only once every block started before the read is seen finished
        if any(r.start_index < index and (r.done_index is None or r.done_index > index)
               for r in results):
            continue
        expected = 0
        for result, bits in ends:
            if result.done_index > index:
                continue
            if any(result.done_index < i < index and value & bits for i, value in clears):
                continue
            done_time = times[result.done_index][1] if result.done_index < len(times) else 0
            if start is not None and any(done_time < t < start for t in resets):
                continue
            expected |= bits
        checks.expect("dl.irq_status", data.data & DL_IRQ_BITS == expected,
                      f"spi.rx line {data.line}: IRQ_STATUS reads {data.data:08x}, the ended "
                      f"blocks not yet cleared give {expected:08x} in bits 16 to 21")
        pending = bool(data.data & enable)
        checks.expect("dl.irq_pending", bool(status.status & reg.SPI_IRQ_PENDING) == pending,
                      f"spi.rx line {status.line}: interrupt pending is "
                      f"{int(bool(status.status & reg.SPI_IRQ_PENDING))} while IRQ_STATUS reads "
                      f"{data.data:08x} with enable {enable:08x}")
        if changes is not None and start is not None:
            level = pin_level(changes, start)
            checks.expect("dl.irq_pin", level == (0 if pending else 1),
                          f"spi.rx line {data.line}: irq_n is {level} at {start:.0f} ns while "
                          f"IRQ_STATUS reads {data.data:08x} with enable {enable:08x}")
    if changes is None:
        return

    # No interrupt while every source is masked
    enables = [(times[i][1], f.data) for i, f in enumerate(frames)
               if i < len(times) and isinstance(f, files.SpiWrite) and f.address == reg.IRQ_ENABLE]
    for number, (at, value) in enumerate(enables):
        if value:
            continue
        until = enables[number + 1][0] if number + 1 < len(enables) else float("inf")
        low = [t for t, level in changes if at + IRQ_SETTLE_NS <= t < until and level == 0]
        if pin_level(changes, at + IRQ_SETTLE_NS) == 0:
            low.append(at + IRQ_SETTLE_NS)
        checks.expect("dl.irq_masked", not low,
                      f"irq_n asserted at {min(low) if low else 0:.0f} ns with IRQ_ENABLE 0 "
                      f"written at {at:.0f} ns")

    # A block's interrupt never comes before its last frame has left. Judged
    # only where no other block ends meanwhile.
    spans = {id(r): (r.start_time, times[r.done_index][1]) for r in results
             if r.start_time is not None and r.done_index is not None
             and r.done_index < len(times)}
    for result, _ in ends:
        if not result.received or result.start_time is None or result.cut is not None:
            continue
        last = result.received[-1].end
        others = [span for key, span in spans.items() if key != id(result)
                  and span[0] < last and span[1] + IRQ_OTHER_NS > result.start_time]
        if others or pin_level(changes, result.start_time) == 0:
            continue
        falls = [t for t, level in changes if level == 0 and result.start_time <= t < last]
        checks.expect("dl.irq_early", not falls,
                      f"{result.name}: irq_n asserted at {falls[0] if falls else 0} ns, before "
                      f"the last frame ended at {last} ns")


def check_feed(result, checks):
    """Frames of a block follow each other with no more idle flags than the bar."""
    for before, after in zip(result.received, result.received[1:]):
        gap = after.start - before.end
        checks.expect("dl.feed_gap", gap <= FEED_GAP_NS,
                      f"{result.name}: dl{result.downlink}.rx line {after.line} opens "
                      f"{gap} ns after the frame before closed, the bar is {FEED_GAP_NS} ns")


def check_core_reset(result, resets, checks):
    """No frame of a block starts after a core reset that cut it."""
    cut = [t for t in resets if result.start_time is not None and t > result.start_time
           and (result.next_start is None or t < result.next_start)]
    if not checks.expect("dl.core_reset", bool(cut),
                         f"{result.name}: the block should meet a core reset, none came"):
        return
    late = [f for f in result.received if f.start > cut[0] + STOP_ALLOWANCE_NS]
    checks.expect("dl.core_reset", not late,
                  f"{result.name}: dl{result.downlink}.rx line {late[0].line if late else 0} "
                  f"starts a frame after the core reset at {cut[0]:.0f} ns")


def check_after_reply(result, block, loaded, checks):
    """The start came after the write reply whose data the block must carry."""
    link, count = block["after_reply"]["link"], block["after_reply"]["reply"]
    replies = [r for r in loaded.get(f"rx{link}", []) if isinstance(r, files.Received)]
    if not checks.expect("dl.order_reply", len(replies) >= count,
                         f"{result.name}: link {link} received {len(replies)} replies, the "
                         f"block waits for reply {count}"):
        return
    margin = result.start_time - replies[count - 1].time
    checks.expect("dl.order_reply", margin > 0,
                  f"{result.name}: the start ended at {result.start_time:.0f} ns, before "
                  f"reply {count} of link {link} arrived at {replies[count - 1].time} ns")
    checks.note(f"{result.name}: start {margin:.0f} ns after reply {count} of link {link}")


def note_hazards(result, trace, checks):
    """How the engine's reads met the links' writes of the words in the block's mix.

    Only a note: which order the scheduler chose is free, and the scenario
    cannot force a meeting.
    """
    words = {((result.base >> 3) + int(index)) & WORD_MASK: int(index) for index in result.mix}
    reads, writes, entries = {}, {}, {}
    for record in trace:
        if isinstance(record, files.Grant) and record.address in words:
            if record.requester == DOWNLINK_REQUESTER + result.downlink:
                reads.setdefault(record.address, record.cycle)
            elif record.requester < 8:
                # the last write of a word is the one beside the read
                writes[record.address] = [record.cycle, None]
                entries[record.entry] = record.address
        elif isinstance(record, files.WriteBack) and record.entry in entries:
            address = entries.pop(record.entry)
            if writes[address][1] is None:
                writes[address][1] = record.cycle
    before = waited = 0
    for address, cycle in reads.items():
        granted, written = writes.get(address, (None, None))
        if granted is None:
            continue
        if cycle < granted:
            before += 1
        elif written is not None and cycle <= written + HAZARD_WAIT_CYCLES:
            waited += 1
    checks.note(f"{result.name}: of {len(words)} words written beside the read, {before} read "
                f"before the write's grant, {waited} read within {HAZARD_WAIT_CYCLES} cycles "
                f"of its write-back")


def check_flag(result, block, frames, monitor, checks):
    """A mailbox read before the start returned the flag that the producer wrote after the data."""
    flag = block["flag"]
    records = iter(monitor)
    seen = False
    address = None
    for index, frame in enumerate(frames):
        status = next(records, None)
        data = next(records, None) if isinstance(frame, files.SpiRead) else None
        if index >= result.start_index:
            break
        if isinstance(frame, files.SpiWrite) and frame.address == reg.MB_ADDR:
            address = frame.data
        if (isinstance(data, files.SpiData) and data.address == reg.MB_DATA_LO
                and address == flag["word"] and data.data == flag["value"] & 0xFFFFFFFF):
            seen = True
    checks.expect("dl.order_flag", seen,
                  f"{result.name}: no mailbox read of word {flag['word']:05x} before the start "
                  f"returned the flag {flag['value']:08x}")


def link_reset_aborts(line, info, k, checks):
    """The frames of a downlink without the abort that follows a link-clock reset.

    Both pins are low during ``rst_link`` (a PLL 2 lock loss or ``rst_n``) and
    the line sends an abort after it, which the receiver logs as an empty
    ABORT frame.
    """
    resets = []
    if info.get("pll2_loss_at_ns"):
        resets.append(("PLL 2 lock loss", info["pll2_loss_at_ns"], info.get("pll_loss_ns", 2000)))
    if info.get("rst_pulse_at_ns"):
        resets.append(("device reset", info["rst_pulse_at_ns"], info.get("rst_pulse_ns", 2000)))
    empty = []
    for name, start, hold in resets:
        end = start + hold + LINK_RESET_ABORT_NS
        aborts = [f for f in line if f.kind == hdlc.END_ABORT and start <= f.end <= end]
        checks.expect("dl.link_reset_abort", len(aborts) == 1,
                      f"downlink {k}: {len(aborts)} aborts between the {name} at {start} ns "
                      f"and {end} ns, the line must send one")
        empty += [f for f in aborts if not f.data]
    return [f for f in line if f not in empty]


def check_downlinks(info, spi, loaded, replay, checks, directory=None):
    from .resets import spi_frame_times
    blocks = info.get("blocks", [])
    checks.expect("dl.scenario", bool(blocks), "variant B run without downlink blocks")
    frames = files.spi_frames(spi)
    times = spi_frame_times(spi, loaded.get("spi_polls", ()))
    resets = core_reset_times(info, frames, times)
    results = []
    starts = {}
    for k in range(DOWNLINKS):
        listed = [b for b in blocks if b["downlink"] == k]
        indices = downlink_starts(frames, k)
        checks.expect("dl.scenario", len(indices) == len(listed),
                      f"spi.stim starts {len(indices)} blocks on downlink {k}, scenario.json lists "
                      f"{len(listed)}")
        own = []
        for block, index in zip(listed, indices):
            if block.get("refused"):
                starts[index] = None
                continue
            result = BlockResult(k, len(own), block["base"], block["length"],
                                 bytes.fromhex(block["data"]), block["end"],
                                 block.get("stop_enable", False), block.get("phase", ""),
                                 block.get("frames"), block.get("mix"))
            result.block = block
            result.start_index = index
            result.start_time = times[index][1] if index < len(times) else None
            starts[index] = result
            own.append(result)
        for result, following in zip(own, own[1:]):
            result.next_start = following.start_time
        split_reads(own, replay.read_streams[DOWNLINK_REQUESTER + k], checks)
        for result in own:
            expect_block(result, checks)
        monitor = loaded[f"dl_rx{k}"]
        line = [r for r in monitor if isinstance(r, files.LineFrame)]
        match_frames(own, link_reset_aborts(line, info, k, checks), checks)
        rises = [r.time for r in monitor if isinstance(r, files.StopChange) and r.level]
        host_stops = host_stop_times(frames, times, k)
        for result in own:
            check_stop(result, rises, host_stops, checks)
            block = result.block
            if block.get("fed"):
                check_feed(result, checks)
            if result.end == "core":
                check_core_reset(result, resets, checks)
            if "after_reply" in block:
                check_after_reply(result, block, loaded, checks)
            if "flag" in block:
                check_flag(result, block, frames, loaded["spi_rx"], checks)
            if result.mix:
                note_hazards(result, loaded.get("trace", []), checks)
        results += own
    reads = check_downlink_registers(results, starts, frames, loaded["spi_rx"], times, resets,
                                     checks)
    changes = read_irq_pin(Path(directory) / "irq.rx", checks) if directory else None
    check_interrupts(results, reads, changes, frames, times, resets, checks)


# EMULATOR
# The engine reads its whole block when it starts, and the framer puts the
# frames on the line back to back with one idle flag between them. An
# aborted frame carries half its payload before the abort.

DL_LATENCY_NS = 2000


@dataclass
class EngineState:
    control: int = 0
    base: int = 0
    length: int = 0
    busy: bool = False
    status: int = 0
    frames: int = 0
    received: int = 0
    generation: int = 0
    line: list = field(default_factory=list)
    stopped: float = None
    end: str = "complete"


class DownlinkEmulator(Emulator):
    def __init__(self, link_scripts, spi_script, flips, params, downlink_scripts, blocks=(),
                 **options):
        super().__init__(link_scripts, spi_script, flips, params, **options)
        self.blocks = list(blocks)
        self.downlink_scripts = downlink_scripts
        self.engines = [EngineState() for _ in downlink_scripts]
        self.dl_rx = [[] for _ in downlink_scripts]
        self.dl_done = set()
        self.irq_pin = []
        self.mailbox_control = 0

    def run(self):
        for k, script in enumerate(self.downlink_scripts):
            self.start(self.stop_driver(k, script))
        result = super().run()
        result.dl_rx = self.dl_rx
        return result

    def all_done(self):
        return (super().all_done() and len(self.dl_done) == len(self.engines)
                and not any(engine.busy for engine in self.engines))

    # BLOCKS
    def start_block(self, k):
        engine = self.engines[k]
        engine.busy, engine.status, engine.frames = True, 0, 0
        engine.generation += 1
        engine.stopped = None
        if engine.base + engine.length > RESERVE_BYTE:
            engine.end = "reserve"
            self.at(self.now + DL_LATENCY_NS, lambda g=engine.generation: self.finish_block(k, g))
            return
        data, bad = bytearray(), set()
        first = engine.base >> 3
        for index in range((engine.length + 7) // 8):
            decoded = self.plain_read(DOWNLINK_REQUESTER + k, (first + index) & WORD_MASK)
            if decoded.status == ecc.UNCORRECTABLE:
                bad.update(range(len(data), len(data) + 8))
            data += decoded.data.to_bytes(8, "little")
        self.drain_fixes()

        listed = [b for b in self.blocks if b["downlink"] == k and not b.get("refused")]
        number = engine.generation - 1
        intended = bytes.fromhex(listed[number]["data"]) if number < len(listed) else b""
        layout = bytes(intended[i] if i in bad and i < len(intended) else byte
                       for i, byte in enumerate(data[:engine.length]))
        parsed = hdlc.parse_block(layout, engine.length)
        parsed.frames = [hdlc.BlockFrame(f.offset, bytes(data[f.offset + hdlc.LENGTH_BYTES:f.end]))
                         for f in parsed.frames]
        engine.end = "format" if parsed.end == hdlc.FORMAT_ERROR else "complete"
        engine.line = []
        time = self.now + DL_LATENCY_NS
        for frame in frames_with_error(parsed, bad, engine.length):
            if frame is None:
                engine.end = "error"
                break
            body, kind = frame
            aborted = kind == hdlc.END_ABORT
            payload = body[:-hdlc.LENGTH_BYTES]
            sent = len(payload) // 2 if aborted else len(body)
            bits = hdlc.frame_line_bits(payload, sent if aborted else None)
            engine.line.append((time + 8 * hdlc.BIT_NS, time + len(bits) * hdlc.BIT_NS,
                                body[:sent], kind))
            time += (len(bits) + 8) * hdlc.BIT_NS
            if aborted:
                engine.end = "error"
                break

        generation = engine.generation
        for index, (_, finish, _, _) in enumerate(engine.line):
            self.at(finish, lambda index=index: self.frame_sent(k, index, generation))
        if not engine.line:
            self.at(time, lambda: self.finish_block(k, generation))

    def frame_sent(self, k, index, generation):
        engine = self.engines[k]
        if generation != engine.generation or not engine.busy:
            return
        start, finish, data, kind = engine.line[index]
        if engine.stopped is not None and start > engine.stopped:
            return
        self.dl_rx[k].append(files.LineFrame(int(start), int(finish), data, kind))
        engine.received += 1
        engine.frames += kind == hdlc.END_FLAG
        if engine.stopped is not None:
            engine.end = "early"
            self.finish_block(k, generation)
        elif index == len(engine.line) - 1:
            self.finish_block(k, generation)

    def stop_block(self, k):
        engine = self.engines[k]
        if not engine.busy or engine.stopped is not None:
            return
        engine.stopped = self.now
        if not any(start <= self.now < finish for start, finish, _, _ in engine.line):
            engine.end = "early"
            self.finish_block(k, engine.generation)

    def finish_block(self, k, generation):
        engine = self.engines[k]
        if generation != engine.generation or not engine.busy:
            return
        engine.busy = False
        engine.status = STATUS_BITS[engine.end]
        self.irq_status |= dl_irq_bits(k, engine.end)

    def stop_driver(self, k, script):
        engine = self.engines[k]
        for record in script:
            if isinstance(record, files.WaitFrames):
                yield "until", lambda count=record.count: engine.received >= count
            elif isinstance(record, files.Delay):
                yield "delay", record.ns
            elif isinstance(record, files.Stop):
                self.dl_rx[k].append(files.StopChange(int(self.now), record.level))
                if record.level and engine.control & 0x4:
                    self.stop_block(k)
        self.dl_done.add(k)

    # SPI HOST
    # Frames follow the bench host's timing, so that the checker places them
    # where this emulator ran them.
    def spi_host(self):
        from .resets import SPI_BIT_NS, SPI_GAP_NS, SPI_RANDOM_NS, SPI_SETUP_NS
        last_rise = -SPI_GAP_NS
        for record in self.spi_script:
            if isinstance(record, files.Delay):
                yield "delay", record.ns
                continue
            if isinstance(record, files.SpiPoll):
                reads = 0
                while True:
                    start = max(self.now, last_rise + SPI_GAP_NS + SPI_RANDOM_NS)
                    yield "delay", start - self.now + SPI_SETUP_NS + 32 * SPI_BIT_NS
                    value = self.read_register(record.address) if self.ready() else None
                    yield "delay", 32 * SPI_BIT_NS
                    last_rise = self.now - SPI_BIT_NS
                    reads += 1
                    if value is not None and value & record.mask == record.value:
                        break
                self.spi_rx.append(files.SpiPollDone(record.address, reads, int(self.now)))
                continue
            start = max(self.now, last_rise + SPI_GAP_NS + SPI_RANDOM_NS)
            yield "delay", start - self.now
            status = reg.SPI_STATUS_FIXED
            if not self.ready():
                status |= reg.SPI_NOT_READY
            if self.irq_status & self.irq_enable:
                status |= reg.SPI_IRQ_PENDING
            self.spi_rx.append(files.SpiStatus(status))
            if isinstance(record, files.SpiRead):
                yield "delay", SPI_SETUP_NS + 32 * SPI_BIT_NS
                value = self.read_register(record.address) if self.ready() else 0
                yield "delay", 32 * SPI_BIT_NS
                self.spi_rx.append(files.SpiData(record.address, value))
            else:
                yield "delay", SPI_SETUP_NS + 56 * SPI_BIT_NS
                if not status & reg.SPI_NOT_READY:
                    self.write_register(record.address, record.data)
            last_rise = self.now - SPI_BIT_NS
        self.spi_done = self.now

    # MAILBOX AND INTERRUPT PIN
    # The mailbox access is done at once. The pin is sampled after every event.
    def wake(self):
        super().wake()
        level = 0 if self.irq_status & self.irq_enable else 1
        if not self.irq_pin or self.irq_pin[-1][1] != level:
            self.irq_pin.append((int(self.now), level))

    def mailbox_access(self, data):
        address = self.mailbox[reg.MB_ADDR]
        mask = data & 0xFF
        if address >= RESERVE_BYTE >> 3:
            self.mailbox_control = mask | MB_DONE | MB_REFUSED
            self.irq_status |= 0x8
            return
        if data & 0x100:
            value = self.mailbox[reg.MB_DATA_HI] << 32 | self.mailbox[reg.MB_DATA_LO]
            if mask == 0xFF:
                self.full_write(MAILBOX_REQUESTER, "W", address, value)
            else:
                self.rmw(MAILBOX_REQUESTER, "M", address, mask, value)
        else:
            decoded = self.plain_read(MAILBOX_REQUESTER, address)
            self.mailbox[reg.MB_DATA_LO] = decoded.data & 0xFFFFFFFF
            self.mailbox[reg.MB_DATA_HI] = decoded.data >> 32
        self.drain_fixes()
        self.mailbox_control = mask | MB_DONE
        self.irq_status |= 0x8

    # REGISTERS
    def engine_register(self, address):
        for k in range(len(self.engines)):
            offset = address - reg.downlink_register(k, 0)
            if 0 <= offset <= reg.DL_FRAMES:
                return k, offset
        return None

    def read_register(self, address):
        if address == reg.ID:
            return reg.ID_VARIANT_B
        if address == reg.MB_CONTROL:
            return self.mailbox_control
        found = self.engine_register(address)
        if found is None:
            return super().read_register(address)
        engine = self.engines[found[0]]
        return {reg.DL_CONTROL: engine.control, reg.DL_STATUS: engine.status | engine.busy,
                reg.DL_BASE: engine.base, reg.DL_LENGTH: engine.length,
                reg.DL_FRAMES: engine.frames}[found[1]]

    def write_register(self, address, data):
        if address == reg.MB_CONTROL and data & 0x300:
            self.mailbox_access(data)
            return
        if address == reg.IRQ_ENABLE:
            data &= DL_IRQ_BITS | 0xFF0F
        found = self.engine_register(address)
        if found is None:
            super().write_register(address, data)
            return
        k, offset = found
        engine = self.engines[k]
        if offset == reg.DL_CONTROL:
            engine.control = data & 0x4
            # The engine stays in reset until the links are released
            if data & 0x1 and not engine.busy and self.released:
                self.start_block(k)
            elif data & 0x2:
                self.stop_block(k)
        elif offset == reg.DL_BASE:
            engine.base = data & 0x7FFFF8
        elif offset == reg.DL_LENGTH:
            engine.length = data & 0xFFFFFF


def emulate_directory(directory):
    """Run a variant B directory through the emulator and write its result files."""
    directory = Path(directory)
    info = json.loads((directory / "scenario.json").read_text())
    links = [files.read_link_script(directory / f"link{i}.stim") for i in range(6)]
    downlinks = [files.read_downlink_script(directory / f"dl{k}.stim") for k in range(DOWNLINKS)]
    emulator = DownlinkEmulator(links, files.read_spi_script(directory / "spi.stim"),
                                files.read_flips(directory / "flips.stim"),
                                files.read_params(directory / "run.params"), downlinks,
                                info.get("blocks", ()))
    if info.get("variant") != "B":
        raise ValueError(f"{directory} is not a variant B run")
    result = emulator.run()
    result.write(directory)
    for k, records in enumerate(result.dl_rx):
        files.write_downlink_monitor(directory / f"dl{k}.rx", records)
    (directory / "irq.rx").write_text("".join(f"I {t} {level}\n" for t, level in emulator.irq_pin))
    return result
