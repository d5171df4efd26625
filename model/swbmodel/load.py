"""Full-load scenarios and the link rate figures of their runs."""
import bisect
import json
from dataclasses import dataclass
from pathlib import Path

from . import bridge, files, packet as pk, registers as reg

CORE_MHZ = 90
LINE_BPS = 200e6
PACKET_MARK = "p"
TRAFFIC_MARK = "traffic"
RISK_BEGIN = "risk"
RISK_END = "safe"

# Bars, derived in the specification (Link rate) unless the requirements give them
RATE_SHARE = 0.98
SUBWINDOW_NS = 100000
CREDIT_STALL_NS = 2000
REPLY_GAP_NS = 2000
REPLY_LATENCY_NS = 40000
WRITE_REPLY_NS = 34000
OTHER_LINK_STALL_NS = 50000
RESTART_NS = 40000
BUS_BUSY_SHARE = 0.70
SCRUB_WAIT_CYCLES = 15
SCRUB_PASS_S = 10.0
SCRUB_WORDS = 1 << 20
FIX_REQUESTER = 17
MAILBOX_REQUESTER = 18
LOAD_WINDOW_NS = 1000000
SETTLE_NS = 20000


# TRAFFIC

class Stream:
    """One link's script and the characters it has put on each line so far."""

    def __init__(self, script):
        self.script = script
        self.forward = 0
        self.back = 0

    def add(self, outcome, raw_length, reply_length):
        self.forward += raw_length + 1
        self.back += reply_length + 1


def reply_characters(outcome):
    if outcome.kind != bridge.REPLY:
        return -1
    if outcome.accepted and outcome.is_read:
        return pk.REPLY_HEADER_BYTES + outcome.command.length + 3
    return pk.REPLY_HEADER_BYTES


def random_bytes(rng, count):
    return bytes(rng.getrandbits(8) for _ in range(count))


def identity_checks(variant="A"):
    # The scenario module registers these builders, so it is imported late
    from .scenario import identity_checks as checks
    return checks(variant)


def traffic_links(run):
    """SpaceWire links of the run. Slots 6 and 7 are downlinks in variant B."""
    return list(range(6 if run.variant == "B" else 8))


class LoadTraffic:
    """Masked writes and reads on every link, balanced so that both lines stay full.

    A link sends its next packet at once, and the reads are sized so that the
    replies ask a little more of the return line than the commands take of the
    forward line, plus a lead of characters asked for ahead.
    """

    def __init__(self, run, rng, size, links=None):
        self.run = run
        self.rng = rng
        self.size = size
        self.links = traffic_links(run) if links is None else links
        self.streams = {link: Stream(run.links[link]) for link in self.links}
        memory = run.params["INIT_WORDS"] * 8
        self.shared = size["shared_bytes"]
        self.flags = self.shared
        self.own_base = self.shared + 1024
        # eight own areas in both variants, so slots 6 and 7 leave theirs to the downlinks
        self.own = (memory - self.own_base) // 8 & ~7
        self.ratio = size.get("ratio", 1.01)
        # replies asked for ahead of the commands, so that the return line never waits
        self.lead = size.get("lead", 1000)
        self.longest_read = size.get("longest_read", 1024)
        self.mark_packets = size.get("mark_packets", False)
        self.pending_flags = []
        self.version = 0
        # Without waits no script depends on a reply that a drop or reset may lose
        self.waits = size.get("waits", True)
        self.no_producer = set(size.get("no_producer", ()))
        self.commands = {link: 0 for link in self.links}

    def area(self, link, length, aligned):
        """A random range in the shared area or in the link's own area."""
        if self.rng.random() < 0.5 and length <= self.shared:
            base, span = 0, self.shared
        else:
            base, span = self.own_base + link * self.own, self.own
        length = min(length, span)
        if aligned:
            return base + 8 * self.rng.randrange(0, (span - length) // 8 + 1), length
        return base + self.rng.randrange(0, span - length + 1), length

    def emit(self, stream, kind, *args):
        script = stream.script
        before = len(script.records)
        outcome = getattr(script, kind)(*args)
        raw = script.records[before].raw
        stream.add(outcome, len(raw), reply_characters(outcome))
        if self.mark_packets:
            script.mark(PACKET_MARK)
        self.commands[script.link] += 1
        return outcome

    def masked_write(self, stream):
        groups = self.rng.randrange(1, pk.MAX_WRITE_LENGTH // 8 + 1)
        address, length = self.area(stream.script.link, 8 * groups, True)
        # partial masks only, so that every word is a read-modify-write
        data = [(self.rng.randrange(1, 255), random_bytes(self.rng, 8)) for _ in range(length // 8)]
        self.emit(stream, "masked", address, data)

    def read(self, stream):
        length = self.rng.randrange(1, self.longest_read + 1)
        address, length = self.area(stream.script.link, length, False)
        self.emit(stream, "read", address, length)

    def flag_pair(self, stream):
        """Data now, and the flag from the next link once this data's reply is in."""
        link = stream.script.link
        partner = self.links[(self.links.index(link) + 1) % len(self.links)]
        slot = self.links.index(link)
        data_address = self.flags + 128 * slot
        flag_address = data_address + 64
        self.version += 1
        self.emit(stream, "write", data_address, random_bytes(self.rng, 64))
        margin = self.size.get("flag_margin", 8000)
        self.pending_flags.append((partner, self.streams[partner].forward + margin, link,
                                   stream.script.replies, flag_address, self.version))

    def consumer_reads(self, stream):
        slot = self.rng.randrange(len(self.links))
        data_address = self.flags + 128 * slot
        self.emit(stream, "read", data_address + 64, 8)
        self.emit(stream, "read", data_address, 64)

    def due_flags(self, stream):
        link = stream.script.link
        for pending in list(self.pending_flags):
            partner, due, producer, replies, address, version = pending
            if partner != link or stream.forward < due:
                continue
            self.pending_flags.remove(pending)
            stream.script.records.append(files.WaitLink(producer, replies))
            self.emit(stream, "write", address, version.to_bytes(8, "little"))

    def step(self, stream):
        """One more command on ``stream``."""
        self.due_flags(stream)
        count = self.commands[stream.script.link]
        producer = self.waits and stream.script.link not in self.no_producer
        if count % 40 == 13 and producer:
            self.flag_pair(stream)
        elif count % 40 in (13, 29):
            self.consumer_reads(stream)
        elif stream.back < self.ratio * stream.forward + self.lead:
            self.read(stream)
        else:
            self.masked_write(stream)

    def run_until(self, characters, links=None):
        """Extend the links (all by default) until each has sent ``characters``."""
        active = [self.streams[link] for link in (links or self.links)]
        while True:
            waiting = [s for s in active if s.forward < characters]
            if not waiting:
                break
            self.step(min(waiting, key=lambda s: s.forward))

    def finish(self, tail_ns=0):
        for stream in self.streams.values():
            self.due_flags_forced(stream)
            if self.waits and stream.script.link not in self.no_producer:
                stream.script.wait_all()
            else:
                stream.script.delay(tail_ns)

    def due_flags_forced(self, stream):
        link = stream.script.link
        for pending in [p for p in self.pending_flags if p[0] == link]:
            self.pending_flags.remove(pending)
            _, _, producer, replies, address, version = pending
            stream.script.records.append(files.WaitLink(producer, replies))
            self.emit(stream, "write", address, version.to_bytes(8, "little"))


def start_traffic(run):
    """One read on every link, so that the traffic mark comes once the link is up.

    In variant B link 0 also waits for every other link's replies, so that the
    block data written before the mark has been answered when a downlink starts.
    """
    scripts = [run.links[link] for link in traffic_links(run)]
    for script in scripts:
        script.read(8 * script.link, 8)
        script.wait_all()
    if run.variant == "B":
        for script in scripts[1:]:
            scripts[0].wait_link(script)
    for script in scripts:
        script.mark(TRAFFIC_MARK)


def final_reads(run):
    return [files.SpiRead(reg.link_register(i, reg.PORT_ERRORS)) for i in traffic_links(run)]


# DOWNLINKS

CHARACTER_RATE = LINE_BPS * 80 / 84 / 10     # N-Chars/s of a link with both directions full
DL_FIRST_NS = 20000
DL_TAIL_NS = 500000
DL_POLL_LEAD_NS = 5000
DL_FLIP_LEAD_NS = 15000
DL_GAP_NS = 50000
DL_IRQ_BITS = 0x3F << 16


@dataclass
class DownlinkBlock:
    downlink: int
    base: int
    data: bytes
    length: int
    end: str = "complete"
    frames: int = 0
    line_ns: float = 0
    start_ns: float = 0


class Downlinks:
    """Blocks sent back to back on both downlinks while the links run at full load.

    The links write every block before the traffic mark, into the own areas
    of slots 6 and 7, which no link uses in variant B. The host starts the
    first block of each downlink, writes DL_BASE and DL_LENGTH of the next
    one while it runs, and at the end of each block polls DL_STATUS, reads
    its end and frame count and starts the next. The first block of
    downlink 1 has half the frames, so that the ends of the two downlinks
    alternate and a poll of one seldom holds up the other.
    """

    def __init__(self, run, rng, size, traffic):
        from . import hdlc
        from .downlink import DOWNLINKS, dl_payloads, write_block
        self.run = run
        self.blocks = []
        target = size["characters"] / CHARACTER_RATE * 1e9 + DL_TAIL_NS
        for k in range(DOWNLINKS):
            base = traffic.own_base + (6 + k) * traffic.own
            limit = base + traffic.own
            line_ns, index = 0, 0
            while line_ns < target:
                count = size["frames"] // 2 if (k, index) == (1, 0) else size["frames"]
                payloads = dl_payloads(rng, size, count)
                data = hdlc.build_block(payloads, terminate=index % 2 == k)
                if base + len(data) > limit:
                    raise ValueError(f"{run.name}: downlink {k} blocks outgrow slot {6 + k}'s area")
                parsed = hdlc.parse_block(data)
                block = DownlinkBlock(k, base, data, len(data), frames=len(parsed.frames),
                                      line_ns=hdlc.block_line_ns(parsed))
                self.blocks.append(block)
                line_ns += block.line_ns
                base += -(-len(data) // 8) * 8
                index += 1
        links = traffic.links
        for index, block in enumerate(self.blocks):
            write_block(run.links[links[index % len(links)]], rng, block.base, block.data)
        self.plan()

    def own(self, k):
        return [block for block in self.blocks if block.downlink == k]

    def plan(self):
        """Start times from the traffic mark, as the host will keep them if nothing waits."""
        from .downlink import DL_START_LATENCY_NS, SPI_READ_NS, SPI_WRITE_NS
        for k in (0, 1):
            start = DL_FIRST_NS + (5 * k + 3) * SPI_WRITE_NS
            for block in self.own(k):
                block.start_ns = start
                start += (DL_START_LATENCY_NS + block.line_ns - DL_POLL_LEAD_NS
                          + 3 * SPI_READ_NS + SPI_WRITE_NS)

    def plant_flips(self, rng, singles, doubles):
        """Single flips in words of some blocks, and one double in a payload word of others.

        A double ends its block with an error, and its line then stops in the
        frame that holds it. Each flip lands shortly before its block starts.
        """
        from . import hdlc
        chosen = rng.sample(self.blocks, singles + doubles)
        flipped = {"singles": [], "doubles": []}
        planted = []
        for index, block in enumerate(chosen):
            if index < doubles:
                frames = hdlc.parse_block(block.data, block.length).frames
                whole = []
                for number, frame in enumerate(frames):
                    word = (block.base + frame.offset + hdlc.LENGTH_BYTES + 7) // 8
                    if 8 * word + 8 <= block.base + frame.end:
                        whole.append((number, word))
                if not whole:
                    raise ValueError(f"{self.run.name}: no frame of a block holds a whole word")
                number, word = rng.choice(whole)
                first, second = rng.sample(range(72), 2)
                mask = 1 << first | 1 << second
                # the frame is aborted at the first byte of the bad word
                block.end, block.frames = "error", number
                before = 8 * word - (block.base + frames[number].offset + hdlc.LENGTH_BYTES)
                cut = hdlc.frame_line_bits(frames[number].payload, abort_after=before)
                block.line_ns = (hdlc.block_line_ns(hdlc.Block(frames[:number]))
                                 + len(cut) * hdlc.BIT_NS)
                flipped["doubles"].append(word)
            else:
                word = rng.randrange(block.base // 8, (block.base + block.length - 1) // 8 + 1)
                mask = 1 << rng.randrange(72)
                flipped["singles"].append(word)
            planted.append((block, word, mask))
        self.plan()
        for block, word, mask in planted:
            self.run.flips_timed.append((0, TRAFFIC_MARK, int(block.start_ns - DL_FLIP_LEAD_NS),
                                         word, mask))
        return flipped

    def emit(self, others=0):
        """The host's SPI frames, from the traffic mark on, and the blocks for the checker."""
        from .downlink import (DL_START_LATENCY_NS, SPI_WRITE_NS, dl_irq_bits, dl_status_bits,
                               timed_sequence)
        events, irq, last = [], 0, 0
        for k in (0, 1):
            own = self.own(k)
            control = reg.downlink_register(k, reg.DL_CONTROL)
            status = reg.downlink_register(k, reg.DL_STATUS)
            count = reg.downlink_register(k, reg.DL_FRAMES)

            def settings(index):
                if index >= len(own):
                    return []
                return [files.SpiWrite(reg.downlink_register(k, reg.DL_BASE), own[index].base),
                        files.SpiWrite(reg.downlink_register(k, reg.DL_LENGTH), own[index].length)]

            events.append((own[0].start_ns - 3 * SPI_WRITE_NS,
                           settings(0) + [files.SpiWrite(control, 1)] + settings(1)))
            for index, block in enumerate(own):
                due = block.start_ns + DL_START_LATENCY_NS + block.line_ns - DL_POLL_LEAD_NS
                records = [files.SpiPoll(status, 0x1, 0),
                           files.SpiRead(status, dl_status_bits(block.end)),
                           files.SpiRead(count, block.frames)]
                if index + 1 < len(own):
                    records += [files.SpiWrite(control, 1)] + settings(index + 2)
                events.append((due, records))
                last = max(last, due)
                irq |= dl_irq_bits(k, block.end)
        for block in sorted(self.blocks, key=lambda b: b.start_ns):
            self.run.blocks.append({"downlink": block.downlink, "base": block.base,
                                    "length": block.length, "data": block.data.hex(),
                                    "end": block.end, "stop_enable": False})
        events.append((last + 20000, [files.SpiRead(reg.IRQ_STATUS, irq | others),
                                      files.SpiWrite(reg.IRQ_STATUS, irq),
                                      files.SpiRead(reg.IRQ_STATUS, others)]))
        self.run.spi_timed.append((0, TRAFFIC_MARK, 0, timed_sequence(events)))


def spi_setup(run):
    setup = identity_checks(run.variant)
    if run.variant == "B":
        setup.append(files.SpiWrite(reg.IRQ_ENABLE, DL_IRQ_BITS))
    return setup


# BUILDERS

def downlinks_for(run, rng, size, traffic):
    return Downlinks(run, rng, size, traffic) if run.variant == "B" else None


def build_load(run, rng, size):
    run.stream = True
    traffic = LoadTraffic(run, rng, size)
    downlinks = downlinks_for(run, rng, size, traffic)
    start_traffic(run)
    hold = size.get("hold_link")
    if hold is not None:
        # a node that stops taking replies for a while
        traffic.run_until(size["hold_after"])
        script = run.links[hold]
        script.records.append(files.Credit(False))
        script.delay(size["hold_ns"])
        script.records.append(files.Credit(True))
    traffic.run_until(size["characters"])
    traffic.finish()
    if downlinks:
        downlinks.emit()
    run.spi_setup = spi_setup(run)
    run.spi_final = final_reads(run)
    run.load = {"rate_links": traffic.links, "hold_link": hold}


def build_load_drop(run, rng, size):
    run.stream = True
    dropped = size["drop_link"]
    traffic = LoadTraffic(run, rng, dict(size, no_producer=[dropped]))
    others = [link for link in traffic.links if link != dropped]
    downlinks = downlinks_for(run, rng, size, traffic)
    start_traffic(run)
    stream = traffic.streams[dropped]
    script = stream.script

    # A masked write cut by a disconnect in its data field
    traffic.run_until(size["drop_at"] - size["risk_characters"], [dropped])
    script.mark(RISK_BEGIN)
    traffic.run_until(size["drop_at"], [dropped])
    groups = [(rng.randrange(1, 255), random_bytes(rng, 8)) for _ in range(64)]
    raw = pk.masked_write(script.config.logical_address, script.reply_address,
                          script.transaction_id(), 8 * rng.randrange(0, 256), groups)
    script.send(raw[:size["cut_at_byte"]], pk.DROP)
    stream.forward += size["cut_at_byte"]
    script.mark(RISK_END)

    # A maximum-length read whose reply the link drops in mid-flight. Replies
    # lost at the first drop leave the reply count unknown, so the link waits
    # by time for its earlier replies to drain.
    traffic.run_until(size["long_read_at"], [dropped])
    script.mark(RISK_BEGIN)
    script.delay(size["drain_ns"])
    script.drop_after(size["cut_after"])
    script.read(0, pk.MAX_READ_LENGTH)
    stream.forward += 14
    script.delay(size["cut_after"] * 55 + 40000)
    script.mark(RISK_END)
    traffic.run_until(size["long_read_at"] + size["after_characters"], [dropped])
    traffic.run_until(size["characters"], others)
    traffic.finish(size["drain_ns"])
    if downlinks:
        # the dropped link's interrupt, and the log entry of its partial packet
        downlinks.emit(1 << 8 + dropped | 0x4)
    run.spi_setup = spi_setup(run)
    run.spi_final = final_reads(run)
    run.log_drain = 4
    run.load = {"rate_links": others, "dropped_link": dropped}


def build_load_flips(run, rng, size):
    run.stream = True
    traffic = LoadTraffic(run, rng, size)
    downlinks = downlinks_for(run, rng, size, traffic)
    start_traffic(run)
    words = rng.sample(range(traffic.shared // 8), size["singles"] + size["doubles"])
    singles, doubles = words[:size["singles"]], words[size["singles"]:]
    for index, word in enumerate(words):
        if word in singles:
            mask = 1 << rng.randrange(72)
        else:
            first, second = rng.sample(range(72), 2)
            mask = 1 << first | 1 << second
        run.flips_timed.append((0, TRAFFIC_MARK, size["first_flip_ns"] + index * size["flip_step_ns"],
                                word, mask))
    if downlinks:
        flipped = downlinks.plant_flips(rng, size["block_singles"], size["block_doubles"])
        singles += flipped["singles"]
        doubles += flipped["doubles"]
        words += flipped["singles"] + flipped["doubles"]
    traffic.run_until(size["characters"])
    traffic.finish()

    # Every flipped word read once more, so that no single flip outlives the run
    reader = run.links[0]
    for word in sorted(words):
        reader.read(8 * word, 8)
    reader.wait_all()
    if downlinks:
        # corrected and uncorrectable words, and their log entries
        downlinks.emit(0x7)
    run.spi_setup = spi_setup(run)
    run.spi_final = final_reads(run)
    run.log_drain = 24
    run.load = {"rate_links": traffic.links, "singles": sorted(singles),
                "doubles": sorted(doubles)}


def build_load_reset(run, rng, size):
    """Full load, then rst_n or a soft reset at an offset that the sweep step moves."""
    run.stream = True
    kind = size["reset"]
    size = dict(size, mark_packets=True, waits=False)
    traffic = LoadTraffic(run, rng, size)
    start_traffic(run)
    traffic.run_until(size["characters"])
    traffic.finish()

    # The same writes and reads after the reset, whole this time
    for script in run.links:
        script.mark(PACKET_MARK)
    after = LoadTraffic(run, rng, dict(size, ratio=1.0))
    after.streams = {link: Stream(run.links[link]) for link in range(8)}
    after.run_until(size["after_characters"])
    after.finish(size["drain_ns"])

    from .reset_scenarios import release_after_reset, scratch_train
    offset = size["reset_after_ns"] + size.get("step", 0) * size["step_ns"]
    run.spi_setup = identity_checks() + [files.SpiWrite(reg.MB_DATA_HI, rng.getrandbits(32))]
    timed = scratch_train(rng, size["train_pairs"])
    if kind == "device":
        run.injections.append(("rst_pulse", 0, TRAFFIC_MARK, offset, size["hold_ns"]))
        run.spi_timed.append((0, TRAFFIC_MARK, offset - 10000,
                              release_after_reset(timed, 10000, size["hold_ns"])))
    else:
        run.spi_timed.append((0, TRAFFIC_MARK, offset - 5000,
                              scratch_train(rng, 2)
                              + [files.SpiWrite(reg.CONTROL, reg.CONTROL_SOFT_RESET)] + timed))
    run.spi_final = [files.SpiRead(reg.MB_DATA_HI)]
    run.log_drain = 20
    run.load = {"rate_links": [], "reset": kind, "offset_ns": offset}


def build_load_queue(run, rng, size):
    """One link: a long read, then short masked writes back to back."""
    run.stream = True
    start_traffic(run)
    script = run.links[0]
    script.read(0, size["read_bytes"])
    for index in range(size["writes"]):
        script.masked(0x4000 + 8 * index, [(0x0F, random_bytes(rng, 8))])
    script.wait_all()
    run.spi_setup = identity_checks()
    run.spi_final = final_reads(run)
    run.load = {"rate_links": []}


class WriteBoundTraffic(LoadTraffic):
    """Writes of 512 bytes back to back on every link, with reads that keep the rest busy.

    Plain writes start at an unaligned address, so they span 65 words with a
    partial word at each end. Masked writes carry 64 groups with partial
    masks, so every word is a read-modify-write. The reader links add reads
    as ``load`` does, half of them into the words with stuck bits, to fill
    their read streams and the fix queue. A writer link follows each write
    with a one-word read of a stuck word only, so that its write replies wait
    on the scheduler and not behind a long read reply. The first
    ``stuck_words`` words of the shared area are only read, and the mailbox
    words follow them.
    """

    def __init__(self, run, rng, size):
        super().__init__(run, rng, size)
        self.stuck = size["stuck_words"]
        self.write_base = 8 * self.stuck + 64
        self.stuck_share = size["stuck_share"]
        self.writers = set(size["writer_links"])

    def step(self, stream):
        if stream.script.link not in self.writers:
            super().step(stream)
            return
        self.due_flags(stream)
        self.masked_write(stream)
        self.emit(stream, "read", 8 * self.rng.randrange(self.stuck), 8)

    def masked_write(self, stream):
        link = stream.script.link
        hot = self.size.get("hot_bytes")
        if hot:
            # every link writes the same few words, so most words meet an entry in flight
            base, span = self.write_base, hot
        elif self.rng.random() < 0.5:
            base, span = self.own_base + link * self.own, self.own
        else:
            base, span = self.write_base, self.shared - self.write_base
        if self.rng.random() < self.size["masked_share"]:
            address = base + 8 * self.rng.randrange(0, (span - pk.MAX_WRITE_LENGTH) // 8)
            data = [(self.rng.randrange(1, 255), random_bytes(self.rng, 8))
                    for _ in range(pk.MAX_WRITE_LENGTH // 8)]
            self.emit(stream, "masked", address, data)
        else:
            address = base + 8 * self.rng.randrange(0, (span - pk.MAX_WRITE_LENGTH) // 8 - 1) \
                + self.rng.randrange(1, 8)
            self.emit(stream, "write", address, random_bytes(self.rng, pk.MAX_WRITE_LENGTH))

    def read(self, stream):
        if self.rng.random() >= self.stuck_share:
            super().read(stream)
            return
        length = self.rng.randrange(8, min(self.longest_read, 8 * self.stuck) + 1)
        address = self.rng.randrange(0, 8 * self.stuck - length + 1)
        self.emit(stream, "read", address, length)


def stick(run, word, bit):
    """A bit of an initialised word stuck at the value that makes every read a correction."""
    from . import ecc
    value = (ecc.encode_word(0) >> bit & 1) ^ 1
    run.stuck_timed.append((0, TRAFFIC_MARK, 0, word, bit, value))


def mailbox_train(rng, address, frames):
    """Partial mailbox writes as fast as the host can start them, a new word every 16."""
    records = []
    for index in range(frames):
        if index % 16 == 0:
            records += [files.SpiWrite(reg.MB_ADDR, address + index // 16 % 8),
                        files.SpiWrite(reg.MB_DATA_LO, rng.getrandbits(32)),
                        files.SpiWrite(reg.MB_DATA_HI, rng.getrandbits(32))]
        records.append(files.SpiWrite(reg.MB_CONTROL, 0x100 | rng.randrange(1, 255)))
    return records


def build_load_w12(run, rng, size):
    """The strict write reply case: every requester of the scheduler busy at once."""
    run.stream = True
    traffic = WriteBoundTraffic(run, rng, size)
    start_traffic(run)
    for word in range(traffic.stuck):
        stick(run, word, rng.randrange(72))
    frames = int(size["characters"] / CHARACTER_RATE * 1e9 / size["mailbox_frame_ns"])
    run.spi_timed.append((0, TRAFFIC_MARK, size["mailbox_after_ns"],
                          mailbox_train(rng, traffic.stuck, frames)))
    traffic.run_until(size["characters"])
    traffic.finish()
    run.spi_setup = identity_checks()
    run.spi_final = final_reads(run)
    run.log_drain = 4
    run.load = {"rate_links": traffic.links, "stuck_words": traffic.stuck,
                "writer_links": sorted(traffic.writers)}


LOAD_BUILDERS = {
    "load_w12": build_load_w12,
    "load_queue": build_load_queue,
    "load": build_load,
    "load_drop": build_load_drop,
    "load_flips": build_load_flips,
    "load_reset": build_load_reset,
}


# FIGURES

@dataclass
class Sample:
    time: int
    ready: int
    demand: int
    sent_data: int
    sent_end: int
    sent_fct: int
    sent_null: int
    sent_null_demand: int
    got_data: int
    got_end: int
    got_fct: int
    got_null: int


class LinkTiming:
    """Records of one ``link<i>.tim``."""

    def __init__(self, path):
        self.sent = {}            # P record number: (time, ready)
        self.starts = []          # first character of each received packet: (time, ready)
        self.ends = []            # end of each received packet: (time, ready)
        self.gaps = []            # (time, ready ns) gaps inside a packet
        self.stalls = []          # (time, ns) credit stalls
        self.samples = []
        self.longest_stall = None
        self.longest_gap = None
        self.clock = []           # (time, ready) points of the ready clock
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            fields = line.split()
            if not fields:
                continue
            try:
                values = [int(v) for v in fields[1:]]
            except ValueError:
                raise files.FormatError(f"{path}:{number}: not a number in {line!r}")
            kind = fields[0]
            lengths = {"S": 3, "A": 2, "Z": 2, "G": 2, "C": 2, "Q": 12, "M": 4}
            if kind not in lengths or len(values) != lengths[kind]:
                raise files.FormatError(f"{path}:{number}: unknown timing record {line!r}")
            if kind == "S":
                self.sent[values[2]] = (values[0], values[1])
                self.clock.append((values[0], values[1]))
            elif kind == "A":
                self.starts.append((values[0], values[1]))
                self.clock.append((values[0], values[1]))
            elif kind == "Z":
                self.ends.append((values[0], values[1]))
                self.clock.append((values[0], values[1]))
            elif kind == "G":
                self.gaps.append((values[0], values[1]))
            elif kind == "C":
                self.stalls.append((values[0], values[1]))
            elif kind == "Q":
                self.samples.append(Sample(*values))
                self.clock.append((values[0], values[1]))
            else:
                self.longest_stall, self.longest_gap, self.longest_gap_raw = values[1:]
        if self.longest_stall is None:
            raise files.FormatError(f"{path}: no closing M record, the run did not finish")
        self.clock.sort()
        self.clock_times = [t for t, _ in self.clock]

    def ready_at(self, time):
        """Ready clock at ``time``, linear between the logged points."""
        index = bisect.bisect_right(self.clock_times, time)
        if index == 0:
            return 0
        if index == len(self.clock):
            return self.clock[-1][1]
        (t0, r0), (t1, r1) = self.clock[index - 1], self.clock[index]
        return r0 + (r1 - r0) * (time - t0) / max(1, t1 - t0)

    def sample_at(self, time, after):
        """The first sample at or after ``time`` (or the last at or before it)."""
        times = [s.time for s in self.samples]
        if after:
            index = bisect.bisect_left(times, time)
            return self.samples[index] if index < len(self.samples) else None
        index = bisect.bisect_right(times, time) - 1
        return self.samples[index] if index >= 0 else None


class Bars:
    """Figures against their bars, as table rows and checks."""

    def __init__(self, checks):
        self.checks = checks
        self.rows = []

    def add(self, name, where, figure, limit, passed, unit=""):
        self.rows.append((name, where, figure, limit, passed, unit))
        self.checks.expect(f"bar.{name}", passed, f"{where}: {figure} {unit}, bar {limit}")

    def info(self, name, where, figure, unit=""):
        self.rows.append((name, where, figure, "", None, unit))

    def write(self, path):
        header = ("Figure", "Where", "Value", "Unit", "Bar", "Result")
        rows = [(name, where, figure, unit, limit,
                 "" if passed is None else ("pass" if passed else "MISS"))
                for name, where, figure, limit, passed, unit in self.rows]
        width = [max(len(str(r[i])) for r in rows + [header]) for i in range(6)]
        lines = []
        for row in [header] + rows:
            cells = [f"{row[i]:>{width[i]}}" if i == 2 else f"{row[i]:<{width[i]}}"
                     for i in range(6)]
            lines.append("  ".join(cells).rstrip())
        Path(path).write_text("\n".join(lines) + "\n")

    def verdicts(self):
        return [f"{'PASS' if r[4] else 'FAIL'} bar {r[0]} {r[1]}: {r[2]} {r[5]} against {r[3]}"
                for r in self.rows if r[4] is not None]


def owed_intervals(timing, command_ends):
    """Times in which the link is owed a reply: a command has ended, its reply has not."""
    events = [(t, 1) for t in command_ends] + [(t, -1) for t, _ in timing.ends]
    events.sort()
    intervals, owed, start = [], 0, None
    for time, change in events:
        owed += change
        if owed > 0 and start is None:
            start = time
        elif owed <= 0 and start is not None:
            intervals.append((start, time))
            start = None
            owed = 0
    if start is not None:
        intervals.append((start, float("inf")))
    return intervals


def available_return(timing, intervals, begin, end, excluded=()):
    """Ready time inside the owed intervals between ``begin`` and ``end``, less ``excluded``."""
    total = 0.0
    for group, sign in ((intervals, 1), (excluded, -1)):
        for start, stop in group:
            low, high = max(start, begin), min(stop, end)
            if high > low:
                total += sign * (timing.ready_at(high) - timing.ready_at(low))
    return total


def rate_figures(first, last, direction, timing, intervals, excluded=()):
    """(N-char bits, bits that the line could carry) between two samples."""
    span = last.time - first.time
    if direction == "forward":
        nchar = 10 * (last.sent_data - first.sent_data) + 4 * (last.sent_end - first.sent_end)
        fct = 4 * (last.sent_fct - first.sent_fct)
        available = last.demand - first.demand
    else:
        nchar = 10 * (last.got_data - first.got_data) + 4 * (last.got_end - first.got_end)
        fct = 4 * (last.got_fct - first.got_fct)
        available = available_return(timing, intervals, first.time, last.time, excluded)
    capacity = LINE_BPS * available * 1e-9 - fct
    return nchar, capacity, span


def check_rates(bars, timings, commands_sent, links, begin, end, first_replies=None):
    """N-Char share of each direction, over the window and its worst 100 us.

    A reply whose command ended while the link owed no other reply cannot
    start before its latency, which the latency bar judges, so that time is
    not return time.
    """
    for link in links:
        timing = timings[link]
        intervals = owed_intervals(timing, commands_sent[link])
        excluded = (first_replies or {}).get(link, [])
        first, last = timing.sample_at(begin, True), timing.sample_at(end, False)
        if first is None or last is None or last.time - first.time < SUBWINDOW_NS:
            bars.add("rate", f"link {link}", "no window", f">= {RATE_SHARE:.0%}", False)
            continue
        for direction in ("forward", "return"):
            nchar, capacity, span = rate_figures(first, last, direction, timing, intervals,
                                                 excluded)
            share = nchar / capacity if capacity > 0 else 0.0
            bars.info("rate", f"link {link} {direction}", f"{nchar / span * 1e3:.1f}", "Mb/s")
            bars.add("rate_share", f"link {link} {direction}", f"{100 * share:.2f}",
                     f">= {100 * RATE_SHARE:.0f}", share >= RATE_SHARE, "%")

            # worst window of 100 us, in steps of one sample
            samples = [s for s in timing.samples if first.time <= s.time <= last.time]
            step = max(1, round(SUBWINDOW_NS / max(1, samples[1].time - samples[0].time))) \
                if len(samples) > 1 else 1
            worst = 1.0
            for index in range(len(samples) - step):
                n, c, _ = rate_figures(samples[index], samples[index + step], direction, timing,
                                       intervals, excluded)
                # a window judged on a few us of ready time says nothing
                if c > 0.5 * LINE_BPS * SUBWINDOW_NS * 1e-9:
                    worst = min(worst, n / c)
            bars.add("rate_share_100us", f"link {link} {direction}", f"{100 * worst:.2f}",
                     f">= {100 * RATE_SHARE:.0f}", worst >= RATE_SHARE, "%")


def reply_latencies(timing, commands, replies_in_order):
    """Latency of every reply by the requirements' definition, in ready time (ns).

    The interval starts at the end of the command or of the link's previous
    reply, whichever is later, and ends with the reply's first character.
    """
    results = []
    for index, command in enumerate(replies_in_order):
        if command is None or index >= len(timing.starts):
            continue
        sent = timing.sent.get(command.packet)
        if sent is None:
            continue
        start_time, start_ready = sent
        idle = True
        if index > 0 and index - 1 < len(timing.ends):
            previous = timing.ends[index - 1]
            if previous[0] > start_time:
                start_time, start_ready = previous
                idle = False
        first_time, first_ready = timing.starts[index]
        results.append((command, first_ready - start_ready, first_time - start_time, first_time,
                        (start_time, first_time) if idle else None))
    return results


def sram_time_map(path):
    points = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2 or not all(f.isdigit() for f in fields):
            raise files.FormatError(f"{path}:{number}: expected a clock count and a time")
        points.append((int(fields[0]), int(fields[1])))
    if len(points) < 2:
        raise files.FormatError(f"{path}: fewer than two points")
    return points


def clock_at(points, time):
    times = [t for _, t in points]
    index = min(max(bisect.bisect_right(times, time), 1), len(points) - 1)
    (c0, t0), (c1, t1) = points[index - 1], points[index]
    return c0 + (c1 - c0) * (time - t0) / (t1 - t0)


def check_bus(bars, trace, log, time_map, params, begin, end):
    """Bus slots by access kind and the scrub grant interval, in the load window."""
    grants = [r for r in trace if isinstance(r, files.Grant)]
    accesses = [r for r in log if r.kind != "X"]
    if not grants or not accesses:
        bars.add("bus_busy", "SRAM bus", "no accesses", f"<= {BUS_BUSY_SHARE:.0%}", False)
        return
    offset = accesses[0].clock - grants[0].cycle
    first = clock_at(time_map, begin) - offset
    last = clock_at(time_map, end) - offset
    cycles = last - first
    kinds = {"read": 0, "write": 0, "read-modify-write": 0, "scrub": 0, "fix": 0, "copy": 0}
    op_of, scrubs = {}, []
    names = {"R": "read", "W": "write", "M": "read-modify-write", "S": "scrub", "F": "fix",
             "C": "copy", "I": "write"}
    for record in trace:
        if isinstance(record, files.Grant):
            if record.entry is not None:
                op_of[record.entry] = record.op
            if record.op == "S":
                scrubs.append(record.cycle)
            if first <= record.cycle < last:
                kinds[names[record.op]] += 1
        elif isinstance(record, files.WriteBack) and first <= record.cycle < last:
            kinds[names[op_of.get(record.entry, "M")]] += 1
    busy = sum(kinds.values())
    for name, count in kinds.items():
        bars.info("bus", name, f"{100 * count / cycles:.1f}", "% of cycles")
    for requester, name in ((FIX_REQUESTER, "fix queue"), (MAILBOX_REQUESTER, "mailbox")):
        count = sum(1 for r in grants if r.requester == requester and first <= r.cycle < last)
        bars.info("grants", name, f"{count * CORE_MHZ * 1000 / cycles:.0f}", "per ms")
    bars.info("bus", "idle", f"{100 * (cycles - busy) / cycles:.1f}", "% of cycles")
    bars.add("bus_busy", "SRAM bus", f"{100 * busy / cycles:.1f}",
             f"<= {100 * BUS_BUSY_SHARE:.0f}", busy / cycles <= BUS_BUSY_SHARE, "%")

    interval = params["SCRUB_INTERVAL"]
    inside = [c for c in scrubs if first <= c < last]
    gaps = [b - a for a, b in zip(inside, inside[1:])]
    if not gaps:
        bars.add("scrub_interval", "scrubber", "no scrub grants", f"<= {interval + SCRUB_WAIT_CYCLES}",
                 False, "cycles")
        return
    mean = sum(gaps) / len(gaps)
    bars.add("scrub_interval", "scrubber", f"{max(gaps)}", f"<= {interval + SCRUB_WAIT_CYCLES}",
             max(gaps) <= interval + SCRUB_WAIT_CYCLES, "cycles")
    passes = SCRUB_WORDS * mean / (CORE_MHZ * 1e6)
    bars.add("scrub_pass", "scrubber", f"{passes:.2f}", f"<= {SCRUB_PASS_S:.0f}",
             passes <= SCRUB_PASS_S, "s")


def load_window(timings, links):
    """From the last link's first command (plus settling) to the first link's last command."""
    starts = [min(t for t, _ in timings[link].sent.values()) for link in links]
    ends = [max(t for t, _ in timings[link].sent.values()) for link in links]
    return max(starts) + SETTLE_NS, min(ends)


def check_load(directory, info, loaded, commands, replies, checks, replay=None):
    """Figures of a full-load run against their bars, into ``bars.txt``."""
    directory = Path(directory)
    load = info["load"]
    bars = Bars(checks)
    if "reset" in load:
        try:
            check_reset_offset(bars, load, info, loaded, directory)
        except (FileNotFoundError, files.FormatError) as error:
            checks.fail("files.read", f"sram.tim: {error}")
        bars.write(directory / "bars.txt")
        checks.bar_lines = bars.verdicts()
        return
    links = 6 if info.get("variant") == "B" else 8
    timings = {}
    for link in range(links):
        try:
            timings[link] = LinkTiming(directory / f"link{link}.tim")
        except (FileNotFoundError, files.FormatError) as error:
            checks.fail("files.read", f"link{link}.tim: {error}")
    if len(timings) < links:
        return
    for link in range(links):
        for number, command in enumerate(commands[link]):
            command.packet = number
    sent_times = {link: [timings[link].sent[c.packet][0] for c in commands[link]
                         if c.packet in timings[link].sent and c.outcome.kind == bridge.REPLY]
                  for link in range(links)}

    rate_links = load["rate_links"]
    if rate_links:
        begin, end = load_window(timings, rate_links)
        if info.get("variant") == "B":
            begin, end = downlink_window(loaded, begin, end)
        span = end - begin
        bars.add("load_window", "all rate links", f"{span / 1000:.0f}",
                 f">= {LOAD_WINDOW_NS // 1000}", span >= LOAD_WINDOW_NS, "us")
        first_replies = {link: [item[4] for item in reply_latencies(timings[link], commands[link],
                                                                    replies[link]) if item[4]]
                         for link in rate_links}
        check_rates(bars, timings, sent_times, rate_links, begin, end, first_replies)

    # Credit stalls, reply gaps and latencies over the whole run
    dropped = load.get("dropped_link")
    worst_writes = []
    for link in range(links):
        timing = timings[link]
        stall_limit = CREDIT_STALL_NS
        if link == dropped:
            bars.info("credit_stall", f"link {link} (dropped)", f"{timing.longest_stall / 1000:.2f}", "us")
        else:
            bars.add("credit_stall", f"link {link}", f"{timing.longest_stall / 1000:.2f}",
                     f"<= {stall_limit / 1000:.0f}", timing.longest_stall <= stall_limit, "us")
            if dropped is not None:
                longest = max(timing.longest_stall, timing.longest_gap)
                bars.add("other_link_stall", f"link {link}", f"{longest / 1000:.2f}",
                         f"<= {OTHER_LINK_STALL_NS / 1000:.0f}", longest <= OTHER_LINK_STALL_NS,
                         "us")
            bars.add("reply_gap", f"link {link}", f"{timing.longest_gap / 1000:.2f}",
                     f"<= {REPLY_GAP_NS / 1000:.0f}", timing.longest_gap <= REPLY_GAP_NS, "us")
        latencies = reply_latencies(timing, commands[link], replies[link])
        if not latencies:
            if commands[link]:
                bars.add("reply_latency", f"link {link}", "no replies", "", False)
            continue
        worst = max(latencies, key=lambda item: item[1])
        raw_worst = max(item[2] for item in latencies)
        bars.add("reply_latency", f"link {link}", f"{worst[1] / 1000:.2f}",
                 f"<= {REPLY_LATENCY_NS / 1000:.0f}", worst[1] <= REPLY_LATENCY_NS, "us")
        if raw_worst != worst[1]:
            bars.info("reply_latency_raw", f"link {link}", f"{raw_worst / 1000:.2f}", "us")
        if timing.longest_gap_raw > max(REPLY_GAP_NS, timing.longest_gap):
            bars.info("reply_gap_raw", f"link {link}", f"{timing.longest_gap_raw / 1000:.2f}", "us")
        writes = [item for item in latencies if item[0].outcome.is_write]
        if writes:
            worst_write = max(item[1] for item in writes)
            bars.add("write_reply_latency", f"link {link}", f"{worst_write / 1000:.2f}",
                     f"<= {WRITE_REPLY_NS / 1000:.0f}", worst_write <= WRITE_REPLY_NS, "us")
            # from the end of the write alone, the queue of earlier replies included
            waits = [item[3] - timing.sent[item[0].packet][0] for item in writes]
            bars.info("write_reply_from_command", f"link {link}", f"{max(waits) / 1000:.2f}", "us")
            worst_writes.append((worst_write, max(waits)))

    if worst_writes:
        bars.info("write_reply_worst", "all links", f"{max(w for w, _ in worst_writes) / 1000:.2f}",
                  "us")
        bars.info("write_reply_worst_from_command", "all links",
                  f"{max(c for _, c in worst_writes) / 1000:.2f}", "us")

    if rate_links:
        try:
            time_map = sram_time_map(directory / "sram.tim")
            check_bus(bars, loaded["trace"], loaded["log"], time_map, loaded["params"], begin, end)
        except (FileNotFoundError, files.FormatError) as error:
            checks.fail("files.read", f"sram.tim: {error}")

    if info.get("variant") == "B" and rate_links:
        check_downlink_line(bars, loaded, begin, end)
    if dropped is not None:
        check_drop(bars, dropped, timings, commands, loaded, checks)
    if "singles" in load and replay is not None:
        flip_counts(bars, load, replay, commands)
    bars.write(directory / "bars.txt")
    (directory / "bars.json").write_text(json.dumps(bars.rows, indent=1) + "\n")
    checks.bar_lines = bars.verdicts()


def line_frames(loaded, k):
    return [r for r in loaded.get(f"dl_rx{k}", []) if isinstance(r, files.LineFrame)]


def downlink_window(loaded, begin, end):
    """The load window cut to the time in which both downlinks send."""
    for k in (0, 1):
        frames = line_frames(loaded, k)
        if frames:
            begin, end = max(begin, frames[0].start), min(end, frames[-1].end)
    return begin, end


def check_downlink_line(bars, loaded, begin, end):
    """Both downlinks send back to back through the load window."""
    for k in (0, 1):
        frames = [f for f in line_frames(loaded, k) if f.end > begin and f.start < end]
        if not frames:
            bars.add("dl_gap", f"downlink {k}", "no frames", f"<= {DL_GAP_NS / 1000:.0f}", False)
            continue
        busy = sum(min(f.end, end) - max(f.start, begin) for f in frames)
        bars.info("dl_line", f"downlink {k}", f"{100 * busy / (end - begin):.1f}",
                  "% of the window in frames")
        gaps = [b.start - a.end for a, b in zip(frames, frames[1:])]
        longest = max(gaps, default=0)
        bars.add("dl_gap", f"downlink {k}", f"{longest / 1000:.2f}", f"<= {DL_GAP_NS / 1000:.0f}",
                 longest <= DL_GAP_NS, "us")


def check_drop(bars, dropped, timings, commands, loaded, checks):
    """The dropped link comes back by itself, and its writes drain whole and in order."""
    monitor = loaded[f"rx{dropped}"]
    downs = [r.time for r in monitor if isinstance(r, files.LinkEvent) and r.kind == "down"]
    ups = [r.time for r in monitor if isinstance(r, files.LinkEvent) and r.kind == "up"]
    bars.add("drops", f"link {dropped}", f"{len(downs)}", "== 2", len(downs) == 2)
    for down in downs:
        up = next((u for u in ups if u > down), None)
        figure = "never" if up is None else f"{(up - down) / 1000:.1f}"
        bars.add("restart", f"link {dropped} at {down / 1000:.0f} us", figure,
                 f"<= {RESTART_NS / 1000:.0f}", up is not None and up - down <= RESTART_NS, "us")
    longest = [c for c in commands[dropped] if c.outcome.accepted and c.outcome.is_read
               and c.outcome.command.length == pk.MAX_READ_LENGTH]
    cut = [c.reply for c in longest if c.reply is not None and c.reply.end == "CUT"]
    bars.add("long_read_cut", f"link {dropped}",
             f"{len(cut[0].raw)} bytes" if cut else "not cut", "cut inside the reply",
             bool(cut) and pk.REPLY_HEADER_BYTES < len(cut[0].raw) < pk.MAX_READ_LENGTH)
    writes = [c for c in commands[dropped] if c.outcome.accepted and c.outcome.is_write]
    missing_seen = False
    for command in writes:
        issued, total = len(command.words), len(command.expected_words)
        checks.expect("drop.write_whole", issued in (0, total),
                      f"link {dropped}: write at script record {command.position + 1} issued "
                      f"{issued} of {total} words")
        if issued == 0 and command.at_risk:
            missing_seen = True
        elif issued and missing_seen and command.at_risk:
            checks.fail("drop.write_order", f"link {dropped}: write at script record "
                                            f"{command.position + 1} issued after an earlier "
                                            f"accepted write was lost")
    lost = sum(1 for c in writes if not c.words)
    bars.info("writes_lost", f"link {dropped}", f"{lost} of {len(writes)}", "at the drops")


def flip_counts(bars, load, replay, commands):
    """What became of the flips, as the model's replay of the trace counts it."""
    fates = {fate.word: fate.outcome for fate in replay.flips}
    for kind, status in (("singles", "(S)"), ("doubles", "(U)")):
        words = load[kind]
        met = sum(1 for word in words if fates.get(word, "").endswith(status))
        bars.info(f"flips_{kind}", "met as " + ("corrected" if status == "(S)" else
                                                "uncorrectable"), f"{met} of {len(words)}")
    decodes = {"S": 0, "U": 0}
    for event in replay.events:
        if event.status in decodes:
            decodes[event.status] += 1
    bars.info("decodes", "corrected / uncorrectable", f"{decodes['S']} / {decodes['U']}")
    trailers = sum(1 for link_commands in commands.values() for c in link_commands
                   if c.reply is not None and c.outcome.accepted and c.outcome.is_read
                   and len(c.reply.raw) > pk.REPLY_HEADER_BYTES
                   and c.reply.raw[-3] == pk.UNCORRECTABLE)
    bars.info("replies_0x10", "reads ended with EEP", f"{trailers}")


def check_reset_offset(bars, load, info, loaded, directory):
    """Where the reset met the write-back pipeline, for every open read-modify-write.

    The figure is the count of SRAM clocks from the entry's read at the pins to
    the fall of rst_n. The write-back would reach the pins K clocks after the
    read, so 0 to K cuts an entry between the two, and a negative figure cuts
    it before its read left the FPGA. A soft reset waits for the scheduler to
    drain and leaves no entry open.
    """
    trace = loaded["trace"]
    last_cycle, epoch_end = -1, None
    for index, record in enumerate(trace):
        if record.cycle < last_cycle:
            epoch_end = index
            break
        last_cycle = record.cycle
    if epoch_end is None:
        bars.add("reset_seen", load["reset"], "no restart of the trace", "one restart", False)
        return
    reset_cycle = last_cycle
    if info.get("rst_pulse_at_ns"):
        grants = [r for r in trace if isinstance(r, files.Grant)]
        accesses = [r for r in loaded["log"] if r.kind != "X"]
        time_map = sram_time_map(Path(directory) / "sram.tim")
        offset = accesses[0].clock - grants[0].cycle
        reset_cycle = clock_at(time_map, info["rst_pulse_at_ns"]) - offset

    # A B line comes one cycle later in the pipeline than a G line, so a
    # write-back reaches the pins at its cycle less one in grant terms.
    open_entries, ages = {}, []
    for record in trace[:epoch_end]:
        if isinstance(record, files.Grant) and record.op in ("M", "S", "F"):
            open_entries[record.entry] = record.cycle
        elif isinstance(record, files.WriteBack) and record.entry in open_entries:
            granted = open_entries.pop(record.entry)
            if record.cycle - 1 > reset_cycle:
                ages.append(reset_cycle - granted)
        elif isinstance(record, files.Retire):
            open_entries.pop(record.entry, None)
    ages = sorted(ages + [reset_cycle - cycle for cycle in open_entries.values()])
    bars.info("reset_cut", f"{load['reset']}, offset {load['offset_ns']} ns",
              " ".join(f"{age:.1f}" for age in ages) or "none", "clocks from the RMW read")
