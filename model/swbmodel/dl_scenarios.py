from dataclasses import dataclass, field

from . import files, hdlc, packet as pk, registers as reg
from .emulate import CHARACTER_NS, CORE_NS, INIT_CYCLES_PER_WORD
from .downlink import (DL_IRQ_BITS, DL_START_LATENCY_NS, DL_START_NS, MB_REFUSED, RESERVE_BYTE,
                       REWRITE_SLACK_NS, STUFFING_BYTES, add_block, background, dl_irq_bits,
                       dl_status_bits, flip_word, rewrite_flipped, write_block)
from .resets import SPI_BIT_NS, SPI_GAP_NS, SPI_RANDOM_NS, SPI_SETUP_NS
from .reset_scenarios import PACKET_MARK, TRAFFIC_MARK, burst
from .scenario import memory_bytes, random_bytes, random_groups

# SPI frames of the bench host, end to end (ns)
READ_NS = SPI_SETUP_NS + 64 * SPI_BIT_NS + SPI_GAP_NS + SPI_RANDOM_NS - SPI_BIT_NS
WRITE_NS = SPI_SETUP_NS + 56 * SPI_BIT_NS + SPI_GAP_NS + SPI_RANDOM_NS - SPI_BIT_NS

# From the end of a start write to the last bit of the first opening flag,
# with the reads of the first 256 bytes and a flag already on the line
FIRST_FRAME_NS = 4000
BLOCK_AREA = 0xC00
MAILBOX_WORD_NS = 4 * WRITE_NS + READ_NS
# The generator places timed frames with 400 ns a byte, so the bench runs
# ahead of its estimate by this much for every frame before an anchor.
READ_AHEAD_NS = 9 * 400 - READ_NS
WRITE_AHEAD_NS = 8 * 400 - WRITE_NS


# HOST SEQUENCE

@dataclass
class Sequence:
    """SPI records of a scenario and their bench time from the first record."""

    records: list = field(default_factory=list)
    ns: float = 0.0

    def write(self, address, data):
        self.records.append(files.SpiWrite(address, data))
        self.ns += WRITE_NS

    def read(self, address, expect=None):
        self.records.append(files.SpiRead(address, expect))
        self.ns += READ_NS

    def wait(self, ns):
        if ns >= 1:
            self.records.append(files.Delay(int(ns)))
            self.ns += int(ns)

    def until(self, ns):
        self.wait(ns - self.ns)

    def poll_idle(self, downlink):
        """Poll DL_STATUS until the block has ended. Busy reads 1 in the generator's
        timeline only while the estimate says so, hence the wait before."""
        self.records.append(files.SpiPoll(reg.downlink_register(downlink, reg.DL_STATUS), 1, 0))
        self.ns += READ_NS

    def start(self, downlink, base, length, stop_enable=False, control=0x1):
        self.write(reg.downlink_register(downlink, reg.DL_BASE), base)
        self.write(reg.downlink_register(downlink, reg.DL_LENGTH), length)
        self.write(reg.downlink_register(downlink, reg.DL_CONTROL),
                   control | (0x4 if stop_enable else 0))
        return self.ns

    def host_stop(self, downlink):
        self.write(reg.downlink_register(downlink, reg.DL_CONTROL), 0x2)
        return self.ns

    def results(self, downlinks, irq=None, clear=DL_IRQ_BITS, after=None):
        """Final DL_STATUS and DL_FRAMES, then IRQ_STATUS before and after a W1C."""
        for k in downlinks:
            self.read(reg.downlink_register(k, reg.DL_STATUS))
            self.read(reg.downlink_register(k, reg.DL_FRAMES))
        self.read(reg.IRQ_STATUS, irq)
        self.write(reg.IRQ_STATUS, clear)
        self.read(reg.IRQ_STATUS, after)

    def mailbox_write(self, word, value, refused=False):
        self.write(reg.MB_ADDR, word)
        self.write(reg.MB_DATA_LO, value & 0xFFFFFFFF)
        self.write(reg.MB_DATA_HI, value >> 32)
        self.write(reg.MB_CONTROL, 0x1FF)
        self.read(reg.MB_CONTROL, 0xFF | 1 << 17 | (MB_REFUSED if refused else 0))

    def mailbox_read(self, word, expect):
        """A read whose low half must be ``expect``. The shared register check
        takes MB_DATA_LO for the last value written, so every read carries its
        value."""
        self.write(reg.MB_ADDR, word)
        self.write(reg.MB_CONTROL, 0x200)
        self.read(reg.MB_CONTROL, 1 << 17)
        self.read(reg.MB_DATA_LO, expect & 0xFFFFFFFF)


def frame_times(payloads, start_ns, first_ns=FIRST_FRAME_NS):
    """(start, end) of every frame as the receiver logs them, back to back with one idle flag."""
    times = []
    opening = start_ns + first_ns - 8 * hdlc.BIT_NS
    for payload in payloads:
        bits = len(hdlc.frame_line_bits(payload))
        times.append((opening + 8 * hdlc.BIT_NS, opening + bits * hdlc.BIT_NS))
        opening += (bits + 8) * hdlc.BIT_NS
    return times


def line_ns(payloads):
    return sum((len(hdlc.frame_line_bits(p)) + 8) * hdlc.BIT_NS for p in payloads)


# BLOCKS IN MEMORY

class Area:
    """Hands out 8-byte aligned block bases inside the initialised words."""

    def __init__(self, run, start=BLOCK_AREA):
        self.next = start
        self.limit = memory_bytes(run)

    def take(self, length):
        base = self.next
        self.next = (base + length + 15) & ~7
        if self.next > self.limit:
            raise ValueError(f"blocks need {self.next:#x} bytes, {self.limit:#x} are initialised")
        return base


def payloads_of(rng, sizes, stuffing=False):
    out = []
    for index, size in enumerate(sizes):
        if stuffing and index == 1:
            out.append(bytes(rng.choice(STUFFING_BYTES) for _ in range(size)))
        else:
            out.append(random_bytes(rng, size))
    return out


def sizes_between(rng, size, count):
    return [rng.randrange(size["min_bytes"], size["max_bytes"] + 1) for _ in range(count)]


@dataclass
class Planned:
    downlink: int
    base: int
    payloads: list
    data: bytes
    length: int


def plan(run, area, rng, downlink, payloads, terminate=True, data=None, length=None):
    """A block written by link 0 (downlink 0) or link 1 (downlink 1)."""
    data = hdlc.build_block(payloads, terminate) if data is None else data
    length = len(data) if length is None else length
    base = area.take(max(len(data), length))
    write_block(run.links[downlink], rng, base, data)
    return Planned(downlink, base, payloads, data, length)


def written(run, background_rounds, rng):
    """Links 0 and 1 wait for every reply, then link 0 marks the start of the host sequence."""
    writer, other = run.links[0], run.links[1]
    other.wait_all()
    writer.wait_all()
    writer.wait_link(other)
    writer.mark("frames")
    background(run, rng, run.links[2:6], background_rounds)


def describe(run, block, end, **extra):
    entry = add_block(run, block.downlink, block.base, block.data, block.length, end,
                      extra.pop("stop_enable", False))
    entry.update(extra)
    return entry


def setup(run, enable=DL_IRQ_BITS):
    from .scenario import identity_checks
    run.spi_setup = identity_checks("B") + [files.SpiWrite(reg.IRQ_ENABLE, enable)]


# FUNCTION

def build_dl_frames(run, rng, size):
    """Blocks back to back on both engines, the shortest and the longest frame.

    Every round starts both downlinks together and the next round follows as
    soon as both have ended. One block of each engine holds a 1-byte frame and
    a frame of ``longest`` bytes.
    """
    area = Area(run)
    rounds = []
    for round_index in range(size["rounds"]):
        pair = []
        for k in (0, 1):
            sizes = sizes_between(rng, size, size["frames"])
            if round_index == k:
                sizes[0], sizes[-1] = 1, size["longest"]
            payloads = payloads_of(rng, sizes, stuffing=True)
            terminate = (round_index + k) % 2 == 0
            pair.append(plan(run, area, rng, k, payloads, terminate))
        rounds.append(pair)
    written(run, size["background"], rng)

    sequence = Sequence()
    for pair in rounds:
        for block in pair:
            sequence.start(block.downlink, block.base, block.length)
            describe(run, block, "complete", fed=True)
        begin = sequence.ns
        sequence.wait(FIRST_FRAME_NS + max(line_ns(b.payloads) for b in pair) - 2 * READ_NS)
        for block in pair:
            sequence.poll_idle(block.downlink)
        sequence.ns = max(sequence.ns, begin)
    sequence.results((0, 1), None)
    run.spi_timed.append((0, "frames", DL_START_NS, sequence.records))
    setup(run)


def build_dl_wrap(run, rng, size):
    """Blocks and mailbox writes that reach the reserve at the top of memory, all refused.

    Downlink 0 is started on a block that would wrap past the top, then on one
    that crosses into the reserve by one word. The mailbox writes the top
    words first, and each start is refused with nothing read. Downlink 1's
    block sits in the middle of memory, its last word written by the mailbox
    and its first words by link 1, whose reply comes just before the start.
    """
    top_words = size["top_words"]
    sizes = sizes_between(rng, size, size["frames"])
    payloads = payloads_of(rng, sizes, stuffing=True)
    data = hdlc.build_block(payloads, True)
    if len(data) <= 8 * top_words:
        raise ValueError("the wrapping block must reach past the top words")
    base = (1 << 23) - 8 * top_words
    data += bytes(-len(data) % 8)
    top, low = data[:8 * top_words], data[8 * top_words:]
    write_block(run.links[0], rng, 0, low)
    edge = RESERVE_BYTE - len(data) + 8

    area = Area(run)
    other = payloads_of(rng, sizes_between(rng, size, size["frames"]))
    other_data = hdlc.build_block(other, True)
    other_data += bytes(-len(other_data) % 8)
    other_base = area.take(len(other_data))
    head, tail = other_data[:-8], other_data[-8:]
    written(run, size["background"], rng)

    # Link 1 writes the head of downlink 1's block once the others are done
    late = run.links[1]
    late.wait_link(run.links[0])
    late.delay(size["late_ns"])
    write_block(late, rng, other_base, head)
    late.wait_all()
    late.mark("late")

    sequence = Sequence()
    for index in range(top_words):
        word = (base >> 3) + index
        sequence.mailbox_write(word, int.from_bytes(top[8 * index:8 * index + 8], "little"),
                               refused=True)
    for start in (base, edge):
        add_block(run, 0, start, data, len(data), "reserve")
        sequence.start(0, start, len(data))
        sequence.wait(DL_START_LATENCY_NS)
        sequence.poll_idle(0)
        sequence.read(reg.downlink_register(0, reg.DL_STATUS), dl_status_bits("reserve"))
        sequence.read(reg.downlink_register(0, reg.DL_FRAMES), 0)
    run.spi_timed.append((0, "frames", DL_START_NS // 4, sequence.records))

    second = Sequence()
    second.mailbox_write((other_base >> 3) + len(other_data) // 8 - 1,
                         int.from_bytes(tail, "little"))
    entry = add_block(run, 1, other_base, other_data, len(other_data), "complete")
    entry["after_reply"] = {"link": 1, "reply": late.replies}
    second.start(1, other_base, len(other_data))
    second.wait(FIRST_FRAME_NS + line_ns(other))
    second.poll_idle(1)
    second.results((0, 1), dl_irq_bits(0, "reserve") | dl_irq_bits(1, "complete") | 0x8)
    setup(run)

    # The start lands just after link 1's reply
    before = run.spi_setup + sequence.records
    ahead = sum(READ_AHEAD_NS if isinstance(r, files.SpiRead) else WRITE_AHEAD_NS
                for r in before if isinstance(r, (files.SpiRead, files.SpiWrite)))
    run.spi_timed.append((1, "late", size["reply_margin_ns"] + ahead - 7 * WRITE_NS - READ_NS,
                          second.records))


# EARLY END

STOP_PHASES = ("inside", "last", "race", "between")
BOUNDARY_FRAMES = 6


def build_dl_stop_phase(run, rng, size):
    """A stop at every phase: the stop input on downlink 0, a host stop on downlink 1.

    Rounds aim at the middle of frame 2, the middle of the last frame, just
    after the last frame and the idle flag after a frame. Downlink 0's script
    counts frames, so the round whose count is uncertain (between) comes last
    before a round of whole blocks. The host cannot place its stop to the
    1.6 us between two frames, so in that round downlink 1 sends 1-byte
    frames, a third of whose line time lies between frames.
    """
    area = Area(run)
    count = size["frames"]
    rounds = []
    for phase in STOP_PHASES + ("whole",):
        pair = []
        for k in (0, 1):
            sizes = sizes_between(rng, size, count)
            if phase == "between" and k == 1:
                # 1-byte frames, so that a third of the line is the gap between two
                sizes = [1] * BOUNDARY_FRAMES
            pair.append(plan(run, area, rng, k, payloads_of(rng, sizes), k == 0))
        rounds.append((phase, pair))
    written(run, size["background"], rng)

    sequence = Sequence()
    script = []
    seen = 0
    for phase, (first, second) in rounds:
        start_first = sequence.start(0, first.base, first.length, stop_enable=True)
        start_second = sequence.start(1, second.base, second.length)
        if phase == "whole":
            describe(run, first, "complete", stop_enable=True)
            describe(run, second, "complete")
        else:
            end = "early" if phase in ("inside", "between") else "race"
            describe(run, first, end, stop_enable=True, phase=phase)
            aim = {"inside": "inside", "between": "boundary", "last": "last", "race": "near_end"}
            describe(run, second, end, phase=aim[phase])

            # Stop input, counted from the frames of this block
            times = frame_times(first.payloads, 0)
            if phase == "inside":
                script += [files.WaitFrames(seen + 1), files.Delay(
                    int((times[1][1] - times[1][0]) / 2 + 8 * hdlc.BIT_NS))]
                seen += 2
            elif phase == "last":
                script += [files.WaitFrames(seen + count - 1),
                           files.Delay(int((times[-1][1] - times[-1][0]) / 2 + 8 * hdlc.BIT_NS))]
                seen += count
            elif phase == "race":
                script += [files.WaitFrames(seen + count), files.Delay(300)]
                seen += count
            else:
                script += [files.WaitFrames(seen + 1), files.Delay(200)]
            script += [files.Stop(True), files.Delay(3000), files.Stop(False)]

            # Host stop, timed from the end of the start write
            times = frame_times(second.payloads, start_second)
            target = {"inside": (times[1][0] + times[1][1]) / 2,
                      "between": times[BOUNDARY_FRAMES // 2 - 1][1] + 4 * hdlc.BIT_NS,
                      "last": (times[-1][0] + times[-1][1]) / 2,
                      "race": times[-1][1] + 4 * hdlc.BIT_NS}[phase]
            sequence.until(target - WRITE_NS)
            sequence.host_stop(1)
        begin = max(start_first, start_second)
        sequence.until(begin + FIRST_FRAME_NS
                       + max(line_ns(first.payloads), line_ns(second.payloads)))
        sequence.poll_idle(0)
        sequence.poll_idle(1)
        sequence.results((0, 1))
    run.downlinks[0] = script
    run.spi_timed.append((0, "frames", DL_START_NS, sequence.records))
    setup(run)


def grant_stall():
    """The G record of the downlink script, which holds back the engine's grants."""
    record = getattr(files, "Stall", None)
    if record is None:
        raise ValueError("the downlink script has no G record (files.Stall) to hold grants")
    return record


def build_dl_stop_first(run, rng, size):
    """Stops before the first frame, with the engine's grants held back by the bench.

    A one-frame pilot block gives both scripts a point in time. Then each
    script holds the grants of its downlink, the host starts both blocks, and
    the stop input (downlink 0) or a host stop (downlink 1) comes before any
    word is read. A round of whole blocks follows.
    """
    area = Area(run)
    blocks = []
    for _ in range(3):
        pair = []
        for k in (0, 1):
            sizes = [rng.randrange(1, 8)] if not blocks else sizes_between(rng, size, 3)
            pair.append(plan(run, area, rng, k, payloads_of(rng, sizes)))
        blocks.append(pair)
    written(run, size["background"], rng)
    pilot, stopped, whole = blocks

    sequence = Sequence()
    for block in pilot:
        sequence.start(block.downlink, block.base, block.length)
        describe(run, block, "complete")
    sequence.wait(FIRST_FRAME_NS + max(line_ns(b.payloads) for b in pilot))
    sequence.poll_idle(0)
    sequence.poll_idle(1)
    sequence.start(0, stopped[0].base, stopped[0].length, stop_enable=True)
    describe(run, stopped[0], "early", stop_enable=True, phase="before")
    sequence.start(1, stopped[1].base, stopped[1].length)
    describe(run, stopped[1], "early", phase="before")
    sequence.host_stop(1)
    sequence.wait(60000)
    sequence.poll_idle(0)
    sequence.poll_idle(1)
    sequence.results((0, 1), dl_irq_bits(0, "early") | dl_irq_bits(1, "early")
                     | dl_irq_bits(0, "complete") | dl_irq_bits(1, "complete"))
    for block in whole:
        sequence.start(block.downlink, block.base, block.length)
        describe(run, block, "complete")
    sequence.wait(FIRST_FRAME_NS + max(line_ns(b.payloads) for b in whole))
    sequence.poll_idle(0)
    sequence.poll_idle(1)
    sequence.results((0, 1), dl_irq_bits(0, "complete") | dl_irq_bits(1, "complete"))

    # The host needs at most two polls and six writes after the pilot ends
    stall = grant_stall()
    run.downlinks[0] = [files.WaitFrames(1), stall(True), files.Delay(40000),
                        files.Stop(True), files.Delay(3000), files.Stop(False),
                        files.Delay(20000), stall(False)]
    run.downlinks[1] = [files.WaitFrames(1), stall(True), files.Delay(65000), stall(False)]
    run.spi_timed.append((0, "frames", DL_START_NS, sequence.records))
    setup(run)


# INTERRUPTS

IRQ_ROUNDS = (
    # enable, end of downlink 0, end of downlink 1
    (DL_IRQ_BITS, "complete", "early"),
    (0, "format", "complete"),
    (dl_irq_bits(0, "early") | dl_irq_bits(1, "error"), "early", "format"),
    (dl_irq_bits(0, "complete") | dl_irq_bits(1, "complete"), "format", "early"),
    (dl_irq_bits(0, "error"), "error", "complete"),
)


def build_dl_irq(run, rng, size):
    """Each end raised with its interrupt enabled, masked, and cleared by W1C.

    Early ends come from the stop input on downlink 0 and a host stop on
    downlink 1, format errors from a length of 2,049, and the error round
    from a double flip in a payload word. Downlink 0's W1C comes first, so a
    pending bit of downlink 1 must hold irq_n alone.
    """
    area = Area(run)
    count = size["frames"]
    planned = []
    for enable, *ends in IRQ_ROUNDS:
        pair = []
        for k, end in enumerate(ends):
            sizes = sizes_between(rng, size, count)
            payloads = payloads_of(rng, sizes)
            data = hdlc.build_block(payloads, True)
            if end == "format":
                offset = hdlc.parse_block(data).frames[1].offset
                data = data[:offset] + (2049).to_bytes(2, "big") + data[offset + 2:]
            if end == "error":
                # frame 2 sized so that a whole payload word lies inside it
                sizes[1] = max(sizes[1], 24)
                payloads = payloads_of(rng, sizes)
                data = hdlc.build_block(payloads, True)
            pair.append((plan(run, area, rng, k, payloads, data=data), end))
        planned.append((enable, pair))
    written(run, size["background"], rng)

    sequence = Sequence()
    script = []
    seen = 0
    for enable, pair in planned:
        sequence.write(reg.IRQ_ENABLE, enable)
        starts = []
        for block, end in pair:
            starts.append(sequence.start(block.downlink, block.base, block.length,
                                         stop_enable=block.downlink == 0))
            entry = describe(run, block, end, stop_enable=block.downlink == 0)
            if end == "format":
                entry["frames"] = 1
            if end == "early":
                entry["phase"] = "inside"
            if end == "error":
                frame = hdlc.parse_block(block.data).frames[1]
                word = (block.base + frame.offset + hdlc.LENGTH_BYTES + 7) // 8
                flip_word(run, rng, word)
                entry["frames"] = 1
        for (block, end), start in zip(pair, starts):
            times = frame_times(block.payloads, start)
            if end == "early" and block.downlink == 0:
                script += [files.WaitFrames(seen + 1), files.Delay(
                    int((times[1][1] - times[1][0]) / 2 + 8 * hdlc.BIT_NS)),
                    files.Stop(True), files.Delay(3000), files.Stop(False)]
            if block.downlink == 0:
                seen += {"complete": count, "early": 2, "format": 1, "error": 2}[end]
        for (block, end), start in zip(pair, starts):
            if end == "early" and block.downlink == 1:
                times = frame_times(block.payloads, start)
                sequence.until((times[1][0] + times[1][1]) / 2 - WRITE_NS)
                sequence.host_stop(1)
        sequence.until(max(starts) + FIRST_FRAME_NS
                       + max(line_ns(block.payloads) for block, _ in pair))
        sequence.poll_idle(0)
        sequence.poll_idle(1)
        raised = 0
        for block, end in pair:
            raised |= dl_irq_bits(block.downlink, end)
        for k in (0, 1):
            sequence.read(reg.downlink_register(k, reg.DL_STATUS))
            sequence.read(reg.downlink_register(k, reg.DL_FRAMES))
        sequence.read(reg.IRQ_STATUS)
        sequence.write(reg.IRQ_STATUS, raised & (0x7 << 16))
        sequence.read(reg.IRQ_STATUS)
        sequence.write(reg.IRQ_STATUS, raised & (0x7 << 19))
        sequence.read(reg.IRQ_STATUS)
    run.downlinks[0] = script
    run.spi_timed.append((0, "frames", DL_START_NS, sequence.records))
    setup(run, 0)
    run.log_drain = 4
    rewrite_flipped(run, rng, DL_START_NS + sequence.ns + REWRITE_SLACK_NS)


# ERRORS

def build_dl_format(run, rng, size):
    """Format errors of every kind, each followed by a block that must run.

    Round 1: a length of 2,049 in frame 2 on downlink 0, 0xFFFF in frame 1 on
    downlink 1. Round 2: the last frame one byte past the block end on
    downlink 0, frame 1 past the end on downlink 1. Round 3: one byte left
    where frame 3's length starts on downlink 0, and on downlink 1 a block
    whose last frame ends exactly at the block length, with no zero length
    after it. Round 4: whole blocks, one with a frame of ``longest`` bytes.
    """
    area = Area(run)
    count = size["frames"]
    rounds = []

    def payloads():
        return payloads_of(rng, sizes_between(rng, size, count))

    def length_at(data, frame, value):
        offset = hdlc.parse_block(data).frames[frame].offset
        return data[:offset] + value.to_bytes(2, "big") + data[offset + 2:]

    first = payloads()
    data = length_at(hdlc.build_block(first), 1, 2049)
    second = payloads()
    rounds.append([(plan(run, area, rng, 0, first, data=data), "format", 1),
                   (plan(run, area, rng, 1, second,
                         data=length_at(hdlc.build_block(second), 0, 0xFFFF)), "format", 0)])

    first, second = payloads(), payloads()
    data = hdlc.build_block(first, False)
    cut = (plan(run, area, rng, 0, first, data=data, length=len(data) - 1), "format", count - 1)
    data = hdlc.build_block(second, False)
    rounds.append([cut, (plan(run, area, rng, 1, second, data=data,
                              length=2 + len(second[0]) - 1), "format", 0)])

    first, second = payloads(), payloads()
    data = hdlc.build_block(first, False)
    offset = hdlc.parse_block(data).frames[2].offset
    rounds.append([(plan(run, area, rng, 0, first, data=data, length=offset + 1), "format", 2),
                   (plan(run, area, rng, 1, second, False), "complete", count)])

    first, second = payloads(), payloads()
    first[1] = random_bytes(rng, size["longest"])
    rounds.append([(plan(run, area, rng, 0, first), "complete", count),
                   (plan(run, area, rng, 1, second), "complete", count)])
    written(run, size["background"], rng)

    sequence = Sequence()
    for pair in rounds:
        for block, end, frames in pair:
            sequence.start(block.downlink, block.base, block.length)
            entry = describe(run, block, end)
            entry["frames"] = frames
        sequence.wait(FIRST_FRAME_NS + max(line_ns(b.payloads) for b, _, _ in pair)
                      - 4 * WRITE_NS)
        sequence.poll_idle(0)
        sequence.poll_idle(1)
        sequence.results((0, 1), None)
    run.spi_timed.append((0, "frames", DL_START_NS, sequence.records))
    setup(run)


def build_dl_uncorrectable(run, rng, size):
    """Uncorrectable words in a length, in a payload and across two frames.

    Each block is laid out so that the double flip lands where it must:
    - round 1: a word holding only frame 3's length (downlink 0), and a word
      holding the low byte of frame 3's length and its first payload bytes
      (downlink 1), both ending the block before frame 3 with no abort,
    - round 2: a word inside frame 2's payload (downlink 0), and a word
      holding the last payload bytes of frame 2 and frame 3's length
      (downlink 1), both aborting frame 2,
    - round 3: a word holding the only payload byte of a 1-byte frame 2 and
      frame 3's length (downlink 0), which ends the block before frame 2,
      and a word holding the end of frame 2 and the start of frame 3's
      payload (downlink 1), which aborts frame 2,
    - round 4: whole blocks on both.
    """
    area = Area(run)
    count = size["frames"]
    layouts = [("length", "length_low"), ("payload", "tail_length"),
               ("first_byte", "tail_payload"), (None, None)]
    planned = []
    for layout in layouts:
        pair = []
        for k, kind in enumerate(layout):
            sizes = sizes_between(rng, size, count)
            sizes[1] = max(sizes[1], 20)
            head = 2 + sizes[0]
            if kind == "length":
                # frame 3's length starts a word
                sizes[1] += -(head + 2 + sizes[1]) % 8
            elif kind == "length_low":
                # frame 3's length at byte 7, its low byte starts the next word
                sizes[1] += (7 - (head + 2 + sizes[1])) % 8
            elif kind == "tail_length":
                # frame 2's last four payload bytes, then frame 3's length
                sizes[1] += (4 - (head + 2 + sizes[1])) % 8
            elif kind == "first_byte":
                # frame 2 of one byte, at byte 0 of a word
                sizes[1] = 1
                sizes[0] += (4 - sizes[0]) % 8
            elif kind == "tail_payload":
                # frame 2's last payload byte, then frame 3's length and payload
                sizes[1] += (1 - (head + 2 + sizes[1])) % 8
            payloads = payloads_of(rng, sizes)
            data = hdlc.build_block(payloads, True)
            block = plan(run, area, rng, k, payloads, data=data)
            pair.append((block, kind))
        planned.append(pair)
    written(run, size["background"], rng)

    sequence = Sequence()
    for pair in planned:
        for block, kind in pair:
            sequence.start(block.downlink, block.base, block.length)
            if kind is None:
                describe(run, block, "complete")
                continue
            frames = hdlc.parse_block(block.data).frames
            if kind == "length":
                offset, sent = frames[2].offset, 2
            elif kind == "length_low":
                offset, sent = frames[2].offset + 1, 2
            elif kind == "payload":
                offset, sent = frames[1].offset + hdlc.LENGTH_BYTES + 8, 1
            elif kind == "tail_length":
                offset, sent = frames[2].offset, 1
            elif kind == "first_byte":
                offset, sent = frames[1].offset + hdlc.LENGTH_BYTES, 1
            else:
                offset, sent = frames[2].offset + hdlc.LENGTH_BYTES, 1
            word = (block.base + offset) // 8
            check_layout(block, word, kind)
            flip_word(run, rng, word)
            entry = describe(run, block, "error", layout=kind)
            entry["frames"] = sent
            entry["irq_others"] = 0x6
        sequence.wait(FIRST_FRAME_NS + max(line_ns(b.payloads) for b, _ in pair) - 4 * WRITE_NS)
        sequence.poll_idle(0)
        sequence.poll_idle(1)
        sequence.results((0, 1), None)
    run.spi_timed.append((0, "frames", DL_START_NS, sequence.records))
    setup(run)
    run.log_drain = 8
    rewrite_flipped(run, rng, DL_START_NS + sequence.ns + REWRITE_SLACK_NS)


LAYOUT_BYTES = {
    # frame index and the role of each of its bytes in the bad word
    "length": {2: "LLPPPPPP"},
    "length_low": {2: "LPPPPPPP"},
    "payload": {1: "PPPPPPPP"},
    "tail_length": {1: "PPPP", 2: "LLPP"},
    "first_byte": {1: "F", 2: "LLPPPPP"},
    "tail_payload": {1: "P", 2: "LLPPPPP"},
}


def check_layout(block, word, kind):
    """The bad word holds exactly the bytes that its layout names."""
    roles = {}
    for index, frame in enumerate(hdlc.parse_block(block.data).frames):
        for offset in range(frame.offset, frame.end):
            if block.base + offset >> 3 == word:
                role = "L" if offset - frame.offset < 2 else "P"
                if role == "P" and offset == frame.offset + 2 and frame.end - frame.offset == 3:
                    role = "F"
                roles[index] = roles.get(index, "") + role
    if roles != LAYOUT_BYTES[kind]:
        raise ValueError(f"layout {kind}: the bad word holds {roles}")


def build_dl_underrun(run, rng, size):
    """A frame FIFO underrun forced by holding back the engine's grants.

    After a pilot frame the bench holds the grants of downlink 0, the host
    starts a block with one long frame, and the script lets the grants go for
    a few microseconds, enough for the first frame to start, then holds them
    again for longer than the FIFO takes to drain. A whole block follows.
    """
    area = Area(run)
    pilot = plan(run, area, rng, 0, payloads_of(rng, [3]))
    long_frame = plan(run, area, rng, 0, payloads_of(rng, [size["frame_bytes"]]))
    whole = plan(run, area, rng, 0, payloads_of(rng, sizes_between(rng, size, 3)))
    written(run, size["background"], rng)

    sequence = Sequence()
    sequence.start(0, pilot.base, pilot.length)
    describe(run, pilot, "complete")
    sequence.wait(FIRST_FRAME_NS + line_ns(pilot.payloads))
    sequence.poll_idle(0)
    sequence.start(0, long_frame.base, long_frame.length)
    describe(run, long_frame, "underrun")
    sequence.wait(size["stall_ns"] + 40000)
    sequence.poll_idle(0)
    sequence.results((0,), dl_irq_bits(0, "complete") | dl_irq_bits(0, "error"))
    sequence.start(0, whole.base, whole.length)
    describe(run, whole, "complete")
    sequence.wait(FIRST_FRAME_NS + line_ns(whole.payloads))
    sequence.poll_idle(0)
    sequence.results((0,), dl_irq_bits(0, "complete"))
    stall = grant_stall()
    run.downlinks[0] = [files.WaitFrames(1), stall(True), files.Delay(20000),
                        stall(False), files.Delay(size["release_ns"]), stall(True),
                        files.Delay(size["stall_ns"]), stall(False)]
    run.spi_timed.append((0, "frames", DL_START_NS, sequence.records))
    setup(run)


# START REFUSED AND REGISTER CORNERS

def build_dl_refused(run, rng, size):
    """Starts that must be ignored, and writes that apply only to the next block.

    Downlink 0: a start, DL_BASE and DL_LENGTH of the next block and a second
    start while the first runs, then a start with the values written while
    busy. Downlink 1: a host stop while idle, then a start and a stop in one
    write, which must run the whole block.
    """
    area = Area(run)
    count = size["frames"]
    first, refused, second, third = (
        plan(run, area, rng, k, payloads_of(rng, sizes_between(rng, size, count)))
        for k in (0, 0, 0, 1))
    written(run, size["background"], rng)

    sequence = Sequence()
    begin = sequence.start(0, first.base, first.length)
    describe(run, first, "complete")
    sequence.write(reg.downlink_register(1, reg.DL_CONTROL), 0x2)
    sequence.write(reg.downlink_register(0, reg.DL_BASE), second.base)
    sequence.write(reg.downlink_register(0, reg.DL_LENGTH), second.length)
    sequence.write(reg.downlink_register(0, reg.DL_CONTROL), 0x1)
    entry = describe(run, refused, "complete")
    entry["refused"] = True
    sequence.start(1, third.base, third.length, control=0x3)
    describe(run, third, "complete")
    sequence.until(begin + FIRST_FRAME_NS + max(line_ns(first.payloads), line_ns(third.payloads)))
    sequence.poll_idle(0)
    sequence.poll_idle(1)
    sequence.results((0, 1), dl_irq_bits(0, "complete") | dl_irq_bits(1, "complete"))
    sequence.write(reg.downlink_register(0, reg.DL_CONTROL), 0x1)
    describe(run, second, "complete")
    sequence.wait(FIRST_FRAME_NS + line_ns(second.payloads))
    sequence.poll_idle(0)
    sequence.results((0,), dl_irq_bits(0, "complete"))
    run.spi_timed.append((0, "frames", DL_START_NS, sequence.records))
    setup(run)


# STARTS BEFORE THE RELEASE

def build_dl_release(run, rng, size):
    """Starts written before REMAP_CONTROL bit 1 are ignored, and blocks after it run.

    The held starts name blocks of words that nobody writes, so an engine
    that ran would read zeros there and end a block with no frame.
    """
    area = Area(run)
    count = size["frames"]
    blocks = [plan(run, area, rng, k, payloads_of(rng, sizes_between(rng, size, count)))
              for k in (0, 1)]
    held = [(block.downlink, area.take(len(block.data)), block) for block in blocks]
    written(run, size["background"], rng)

    # Held starts, then the release
    early = Sequence()
    for k, base, block in held:
        early.start(k, base, len(block.data))
        entry = add_block(run, k, base, block.data, len(block.data), "complete")
        entry["refused"] = True
    early.wait(size["held_ns"])
    for k in (0, 1):
        early.read(reg.downlink_register(k, reg.DL_STATUS), 0)
        early.read(reg.downlink_register(k, reg.DL_FRAMES), 0)
    early.read(reg.IRQ_STATUS, 0)
    early.write(reg.REMAP_CONTROL, reg.REMAP_RELEASE)
    early.read(reg.REMAP_CONTROL, reg.REMAP_RELEASE)

    # The written blocks once the links are back
    sequence = Sequence()
    for block in blocks:
        sequence.start(block.downlink, block.base, block.length)
        describe(run, block, "complete")
    sequence.wait(FIRST_FRAME_NS + max(line_ns(b.payloads) for b in blocks))
    sequence.poll_idle(0)
    sequence.poll_idle(1)
    sequence.results((0, 1), dl_irq_bits(0, "complete") | dl_irq_bits(1, "complete"))
    run.spi_timed.append((0, "frames", DL_START_NS, sequence.records))
    setup(run)
    run.spi_setup += early.records
    run.release_at_startup = False


# RESETS

def reset_traffic(run, rng, size, quiet=()):
    """Reset-style traffic of links 0 to 5 after the blocks are written, every packet marked.

    Links in ``quiet`` send nothing here.
    """
    region = 0x200
    written_replies = run.links[0].replies
    for script in run.links[:6]:
        if script.link in quiet:
            continue
        base = 0x400 + 0x100 * script.link if script.link >= 2 else 0x100 * script.link
        if script.link > 0:
            script.records.append(files.WaitLink(0, written_replies))
        script.delay(DL_START_NS // 2)
        script.mark(TRAFFIC_MARK)
        burst(script, rng, base, region // 2, size["burst_characters"])
        script.mark(PACKET_MARK)
        script.read(base, region // 2)
        start = base + rng.randrange(0, region // 2 - 40)
        script.mark(PACKET_MARK)
        script.write(start, random_bytes(rng, 40))
        script.mark(PACKET_MARK)
        script.read(start, 40)
        script.mark(PACKET_MARK)


def build_dl_reset_link(run, rng, size):
    """A link-clock reset (PLL 2 lock loss) in the middle of a frame of downlink 0.

    Downlink 1 is started while the link clock is in reset, and must stay
    busy until the line is back. Both engines then run whole blocks.
    """
    area = Area(run, 0x1000)
    count = size["frames"]
    blocks = [plan(run, area, rng, k, payloads_of(rng, sizes_between(rng, size, count)))
              for k in (0, 1, 0, 1)]
    run.links[0].wait_all()
    run.links[1].wait_all()
    run.links[0].wait_link(run.links[1])
    run.links[0].mark("frames")
    reset_traffic(run, rng, size)
    cut, during, after_first, after_second = blocks

    sequence = Sequence()
    begin = sequence.start(0, cut.base, cut.length)
    describe(run, cut, "link")
    times = frame_times(cut.payloads, begin)
    loss_at = (times[1][0] + times[1][1]) / 2
    sequence.until(loss_at + size["hold_ns"] / 2)
    sequence.start(1, during.base, during.length)
    describe(run, during, "link_start")
    sequence.until(loss_at + size["hold_ns"] + 60000)
    sequence.poll_idle(0)
    sequence.poll_idle(1)
    sequence.results((0, 1), None)
    for block in (after_first, after_second):
        sequence.start(block.downlink, block.base, block.length)
        describe(run, block, "complete")
    sequence.wait(FIRST_FRAME_NS + max(line_ns(after_first.payloads),
                                       line_ns(after_second.payloads)))
    sequence.poll_idle(0)
    sequence.poll_idle(1)
    sequence.results((0, 1))
    run.spi_timed.append((0, "frames", DL_START_NS, sequence.records))
    run.injections.append(("pll2_loss", 0, "frames", DL_START_NS + loss_at, size["hold_ns"]))
    setup(run)
    run.log_drain = 20


def build_dl_reset_core(run, rng, size):
    """A core reset (PLL 1 lock loss) with a frame on the line of both downlinks.

    The registers return to zero, and once the bridge is ready again the
    host starts both engines in its first frames.
    """
    area = Area(run, 0x1000)
    count = size["frames"]
    blocks = [plan(run, area, rng, k, payloads_of(rng, sizes_between(rng, size, count)))
              for k in (0, 1, 0, 1)]
    run.links[0].wait_all()
    run.links[1].wait_all()
    run.links[0].wait_link(run.links[1])
    run.links[0].mark("frames")
    reset_traffic(run, rng, size)
    cut = blocks[:2]

    sequence = Sequence()
    begin = sequence.start(0, cut[0].base, cut[0].length)
    sequence.start(1, cut[1].base, cut[1].length)
    for block in cut:
        describe(run, block, "core")
    times = frame_times(cut[0].payloads, begin)
    loss_at = (times[1][0] + times[1][1]) / 2
    sequence.until(loss_at - 8000)
    while sequence.ns < loss_at + size["hold_ns"] + 8000:
        sequence.read(reg.downlink_register(0, reg.DL_STATUS))
    sequence.records.append(files.SpiPoll(reg.STATUS, 0x7, 0x7))
    sequence.ns += READ_NS
    for k in (0, 1):
        sequence.read(reg.downlink_register(k, reg.DL_STATUS), 0)
        sequence.read(reg.downlink_register(k, reg.DL_FRAMES), 0)
    sequence.read(reg.IRQ_STATUS, 0)
    sequence.write(reg.IRQ_ENABLE, DL_IRQ_BITS)
    for block in blocks[2:]:
        sequence.start(block.downlink, block.base, block.length)
        describe(run, block, "complete")
    sequence.wait(FIRST_FRAME_NS + max(line_ns(b.payloads) for b in blocks[2:]))
    sequence.poll_idle(0)
    sequence.poll_idle(1)
    sequence.results((0, 1), None)
    run.spi_timed.append((0, "frames", DL_START_NS, sequence.records))
    run.injections.append(("pll1_loss", 0, "frames", DL_START_NS + loss_at, size["hold_ns"]))
    setup(run)
    run.log_drain = 20


def build_dl_reset_device(run, rng, size):
    """A device reset (rst_n) in the middle of frame 2 of downlink 0, and a start
    while the memory is initialised again.

    Every frame that the host sends in the initialisation is answered
    not-ready and makes no access, so the start written then must leave
    downlink 1 idle. Link 1 writes downlink 1's block once its link is back,
    and the host starts it as soon as that reply has come.
    """
    area = Area(run, 0x1000)
    count = size["frames"]
    cut = plan(run, area, rng, 0, payloads_of(rng, sizes_between(rng, size, count)))
    later = payloads_of(rng, sizes_between(rng, size, count))
    later_data = hdlc.build_block(later, True)
    later_base = area.take(len(later_data))
    run.links[0].wait_all()
    run.links[0].mark("frames")
    written = run.links[0].replies
    reset_traffic(run, rng, size, quiet=(1,))

    sequence = Sequence()
    begin = sequence.start(0, cut.base, cut.length)
    describe(run, cut, "core")
    times = frame_times(cut.payloads, begin)
    reset_at = (times[1][0] + times[1][1]) / 2
    init_ns = run.params["INIT_WORDS"] * INIT_CYCLES_PER_WORD * CORE_NS
    sequence.until(reset_at - 8000)
    while sequence.ns < reset_at + size["hold_ns"] + init_ns / 2:
        sequence.read(reg.downlink_register(0, reg.DL_STATUS))
    sequence.start(1, later_base, len(later_data))
    entry = add_block(run, 1, later_base, later_data, len(later_data), "complete")
    entry["refused"] = True
    while sequence.ns < reset_at + size["hold_ns"] + init_ns:
        sequence.read(reg.downlink_register(0, reg.DL_STATUS))

    # The links stay held after the initialisation until the host releases them
    sequence.records.append(files.SpiPoll(reg.STATUS, reg.STATUS_INITIALISED,
                                          reg.STATUS_INITIALISED))
    sequence.write(reg.REMAP_CONTROL, reg.REMAP_RELEASE)
    while sequence.ns < reset_at + size["hold_ns"] + init_ns + 10000:
        sequence.read(reg.downlink_register(0, reg.DL_STATUS))
    sequence.records.append(files.SpiPoll(reg.STATUS, 0x7, 0x7))
    sequence.ns += READ_NS
    for k in (0, 1):
        sequence.read(reg.downlink_register(k, reg.DL_STATUS), 0)
        sequence.read(reg.downlink_register(k, reg.DL_FRAMES), 0)
    sequence.read(reg.IRQ_STATUS, 0)
    sequence.write(reg.IRQ_ENABLE, DL_IRQ_BITS)
    run.spi_timed.append((0, "frames", DL_START_NS, sequence.records))
    run.injections.append(("rst_pulse", 0, "frames", DL_START_NS + reset_at, size["hold_ns"]))

    # Link 1 sends nothing before the reset and holds the block until its
    # link is up after the initialisation
    writer = run.links[1]
    writer.records.append(files.WaitLink(0, written))
    writer.delay(DL_START_NS + reset_at + size["hold_ns"] + 10000)
    offset = 0
    while offset < len(later_data):
        chunk = later_data[offset:offset + rng.randrange(8, 97)]
        writer.mark(PACKET_MARK)
        writer.write(later_base + offset, chunk)
        offset += len(chunk)
    writer.mark(PACKET_MARK)
    writer.wait_all()
    writer.mark("rewritten")

    # The wait leads the sequence, so that it holds also where the generator
    # has to queue the sequence behind the frames of the reset
    second = Sequence()
    second.wait(size["reply_margin_ns"])
    second.start(1, later_base, len(later_data))
    entry = add_block(run, 1, later_base, later_data, len(later_data), "complete")
    entry["after_reply"] = {"link": 1, "reply": writer.replies}
    second.wait(FIRST_FRAME_NS + line_ns(later))
    second.poll_idle(1)
    second.results((0, 1))
    run.spi_timed.append((1, "rewritten", -3 * WRITE_NS, second.records))
    setup(run)
    run.log_drain = 20


# ORDERING

def build_dl_order(run, rng, size):
    """Ordering of block data against links and the host.

    - Downlink 0 reads a block while links 2 and 3 each send one masked write
      over a run of its first words, timed to end about when the block
      starts, so that their read-modify-writes and the engine's reads of the
      same words meet in the hazard table. The offsets are set from the issue
      trace of a bench run, since the generator's link timing is rough. Length
      bytes keep their value, and every read word must be its old or its new
      value.
    - Downlink 1: link 4 writes a block, then a flag word once its reply has
      come. The host reads the flag through the mailbox, then starts the
      block, which must carry the new data.
    """
    area = Area(run)
    payloads = payloads_of(rng, [size["long_frame"]] * size["frames"])
    data = hdlc.build_block(payloads, True)
    data += bytes(-len(data) % 8)
    base = area.take(len(data))
    write_block(run.links[0], rng, base, data)
    run.links[0].wait_all()
    run.links[0].mark("frames")

    # Length bytes of the block, which the writes leave alone
    parsed = hdlc.parse_block(data)
    fields = set()
    for frame in parsed.frames:
        fields.update({frame.offset, frame.offset + 1})
    fields.update({parsed.frames[-1].end, parsed.frames[-1].end + 1})

    mix = {}
    count = min(size["hazard_words"], len(data) // 8 // 2)
    for side, writer in enumerate(run.links[2:4]):
        groups = []
        for word in range(side * count, side * count + count):
            keep = sum(1 << (offset - 8 * word) for offset in fields if offset >> 3 == word)
            mask = rng.randrange(1, 256) & ~keep or 1 << min(set(range(8)) - {
                offset - 8 * word for offset in fields if offset >> 3 == word})
            lanes = random_bytes(rng, 8)
            old = data[8 * word:8 * word + 8]
            new = bytes(lanes[i] if mask >> i & 1 else old[i] for i in range(8))
            mix[str(word)] = [old.hex(), new.hex()]
            groups.append((mask, lanes))
        # The packet ends at its offset from the start, as the generator times both
        packet_ns = (pk.HEADER_BYTES + 9 * count + 2) * CHARACTER_NS
        writer.wait_link(run.links[0])
        writer.delay(DL_START_NS + size["hazard_offsets_ns"][side] - packet_ns)
        writer.masked(base + 8 * side * count, groups)
        writer.wait_all()

    # Flag after data
    flag_word = (area.take(8)) // 8
    other = payloads_of(rng, sizes_between(rng, size, 4))
    other_data = hdlc.build_block(other, True)
    other_base = area.take(len(other_data))
    producer = run.links[4]
    producer.wait_link(run.links[0])
    producer.delay(DL_START_NS)
    write_block(producer, rng, other_base, other_data)
    producer.wait_all()
    flag = rng.getrandbits(32) | 1
    producer.write(8 * flag_word, flag.to_bytes(8, "little"))
    producer.wait_all()
    producer.mark("flag")
    background(run, rng, run.links[5:6], size["background"])

    sequence = Sequence()
    sequence.start(0, base, len(data))
    entry = add_block(run, 0, base, data, len(data), "complete")
    entry["mix"] = mix
    sequence.wait(FIRST_FRAME_NS + line_ns(payloads))
    sequence.poll_idle(0)
    sequence.results((0,), dl_irq_bits(0, "complete"))
    run.spi_timed.append((0, "frames", DL_START_NS, sequence.records))

    host = Sequence()
    host.mailbox_read(flag_word, flag)
    host.start(1, other_base, len(other_data))
    entry = add_block(run, 1, other_base, other_data, len(other_data), "complete")
    entry["flag"] = {"word": flag_word, "value": flag}
    host.wait(FIRST_FRAME_NS + line_ns(other))
    host.poll_idle(1)
    host.results((1,), None)
    run.spi_timed.append((4, "flag", size["flag_margin_ns"], host.records))
    setup(run)


DL_BUILDERS = {
    "dl_frames": build_dl_frames,
    "dl_wrap": build_dl_wrap,
    "dl_stop_phase": build_dl_stop_phase,
    "dl_stop_first": build_dl_stop_first,
    "dl_irq": build_dl_irq,
    "dl_format": build_dl_format,
    "dl_uncorrectable": build_dl_uncorrectable,
    "dl_underrun": build_dl_underrun,
    "dl_refused": build_dl_refused,
    "dl_release": build_dl_release,
    "dl_reset_link": build_dl_reset_link,
    "dl_reset_core": build_dl_reset_core,
    "dl_reset_device": build_dl_reset_device,
    "dl_order": build_dl_order,
}
