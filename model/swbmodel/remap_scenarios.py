"""Scenarios of the spare-word remap, for both variants."""
from . import ecc, files, hdlc, registers as reg, remap
# The scenario module goes first, because it registers the others as it loads
from .scenario import identity_checks, memory_bytes, random_bytes
from .dl_scenarios import FIRST_FRAME_NS, Area, Sequence, describe, line_ns, payloads_of, plan
from .downlink import DL_IRQ_BITS, add_block, dl_irq_bits, dl_status_bits
from .load import LoadTraffic, final_reads, start_traffic
from .reset_scenarios import PACKET_MARK, burst, scratch_train
from .emulate import SPI_BYTE_NS

STUCK_MARK = "stuck"
REMAPPED_MARK = "remapped"
TRAFFIC_MARK = "traffic"
STUCK_AFTER_NS = 20000
STUCK_WAIT_NS = 40000
FIX_GAP_NS = 3000
# The bench reaches a mark up to some microseconds away from the generator's
# timeline, so a flip lands this long after its mark and the access that
# should meet it comes this long after the flip
FLIP_AFTER_NS = 5000
FLIP_ROOM_NS = 40000
COPY_SETTLE_NS = 10000
SCRUB_MARGIN = 1.2
# Frames of the host before a device reset, and one write and read of the train
DEVICE_LEAD_NS = 10000
TRAIN_PAIR_NS = 6300
SPI_GAP_NS = 500
TRAIN_ROOM = 2                             # candidates left beside a train

# REMAP_POLICY values: threshold, window, sources (scrub, fix, slot reads, downlink reads)
POLICY_FIX_ONLY = 3 | remap.SOURCE_FIX
POLICY_SLOT_READS_ONLY = 1 | remap.SOURCE_SLOT_READS


# HELPERS

def links_of(run):
    """SpaceWire links of the run. In variant B slots 6 and 7 are downlinks."""
    return run.links[:6] if run.variant == "B" else run.links


def stored(data):
    return ecc.encode_word(int.from_bytes(data, "little"))


def against(data, bit):
    """Stuck value opposite to the bit of the stored word, so every read is corrected."""
    return stored(data) >> bit & 1 ^ 1


def entry_word(word, state=remap.ENTRY_IN_USE):
    return state | word


def status_word(in_use, retired=0, refusals=0, full=False):
    return in_use | retired << 8 | int(full) << 17 | refusals << 24


def setup(run, policy=remap.POLICY_RESET, scrub=True):
    """Identity, the policy and the release of the links, as the host does after init_done."""
    records = identity_checks(run.variant) + [
        files.SpiRead(remap.REMAP_POLICY, remap.POLICY_RESET),
        files.SpiRead(remap.REMAP_STATUS, 0),
        files.SpiWrite(remap.REMAP_POLICY, policy),
        files.SpiWrite(remap.REMAP_CONTROL, remap.CONTROL_ENABLE | remap.CONTROL_RELEASE),
        files.SpiRead(remap.REMAP_CONTROL, remap.CONTROL_ENABLE | remap.CONTROL_RELEASE),
    ]
    if not scrub:
        records.append(files.SpiWrite(reg.CONTROL, reg.CONTROL_SCRUB_DISABLE))
    if run.variant == "B":
        records.append(files.SpiWrite(reg.IRQ_ENABLE, DL_IRQ_BITS))
    run.spi_setup = records


def wear(script, word, reads, gap_ns=FIX_GAP_NS):
    """Corrected reads of a word, each answered and followed by time for its fix."""
    for _ in range(reads):
        script.read(8 * word, 8)
        script.wait_all()
        script.delay(gap_ns)


def scrub_pass_ns(run):
    return run.params["INIT_WORDS"] * run.params["SCRUB_INTERVAL"] * 1000 / 90


class Block:
    """A variant B block on downlink 0 that holds a remapped word, started after the copy."""

    def __init__(self, run, rng, size, start=None):
        area = Area(run) if start is None else Area(run, start)
        sizes = [rng.randrange(size["min_bytes"], size["max_bytes"] + 1)
                 for _ in range(size["frames"])]
        self.planned = plan(run, area, rng, 0, payloads_of(rng, sizes))
        frame = hdlc.parse_block(self.planned.data).frames[0]
        first = (self.planned.base + frame.offset + hdlc.LENGTH_BYTES + 7) // 8
        self.word = first
        self.data = self.planned.data

    def word_bytes(self, word):
        offset = 8 * word - self.planned.base
        return self.data[offset:offset + 8]

    def host(self, run, link, mark, offset):
        """Start, wait for the end, read the end and frames, clear the interrupt."""
        planned = self.planned
        sequence = Sequence()
        sequence.start(0, planned.base, planned.length)
        describe(run, planned, "complete")
        sequence.wait(FIRST_FRAME_NS + line_ns(planned.payloads))
        sequence.poll_idle(0)
        sequence.read(reg.downlink_register(0, reg.DL_STATUS), dl_status_bits("complete"))
        sequence.read(reg.downlink_register(0, reg.DL_FRAMES), len(planned.payloads))
        sequence.write(reg.IRQ_STATUS, dl_irq_bits(0, "complete"))
        run.spi_timed.append((link, mark, offset, sequence.records))
        return sequence.ns


def block_wait_ns(run, size):
    """Time the links leave the block alone after the start, with margin."""
    return 2 * (FIRST_FRAME_NS + size["max_bytes"] * size["frames"] * 8 * hdlc.BIT_NS * 1.1) + 40000


def final_table(entries, status, irq=None):
    records = [files.SpiRead(remap.REMAP_ENTRY + j, value) for j, value in enumerate(entries)]
    records.append(files.SpiRead(remap.REMAP_STATUS, status))
    if irq is not None:
        records.append(files.SpiRead(reg.IRQ_STATUS, irq))
    return records


def table(*used):
    """REMAP_ENTRY values of spares 0 to 15 from (spare, value) pairs, the rest free."""
    values = [0] * remap.SPARES
    for spare, value in used:
        values[spare] = value
    return values


# V1: WRITE-BACKS OF A REMAPPED WORD GO TO ITS SPARE

def build_remap_v1(run, rng, size):
    links = links_of(run)
    writer = links[0]
    block = Block(run, rng, size) if run.variant == "B" else None
    if block:
        word = block.word
        data = block.word_bytes(word)
        writer.wait_all()
    else:
        first = 0x40
        contents = [random_bytes(rng, 8) for _ in range(8)]
        writer.write(8 * first, b"".join(contents))
        writer.wait_all()
        index = rng.randrange(8)
        word, data = first + index, contents[index]

    # A stuck bit, then reads with fixes between them until the copy
    bit = rng.randrange(64)
    writer.mark(STUCK_MARK)
    run.stuck_timed.append((0, STUCK_MARK, STUCK_AFTER_NS, word, bit, against(data, bit)))
    writer.delay(STUCK_WAIT_NS)
    wear(writer, word, 3)
    writer.delay(COPY_SETTLE_NS)
    writer.mark(REMAPPED_MARK)
    if block:
        block.host(run, 0, REMAPPED_MARK, 2000)
        writer.delay(block_wait_ns(run, size))
        writer.mark("block")

    # Partial writes from four links, one after another and then at once
    writers = links[1:5]
    previous = writer
    for script in writers:
        script.wait_link(previous)
        if block and previous is writer:
            script.delay(block_wait_ns(run, size))
        script.masked(8 * word, [(1 << rng.randrange(8), random_bytes(rng, 8))])
        script.wait_all()
        script.read(8 * word, 8)
        script.wait_all()
        previous = script
    for script in writers:
        script.wait_link(writers[-1])
        script.delay(rng.randrange(0, 200))
        script.masked(8 * word, [(rng.randrange(1, 255), random_bytes(rng, 8))])
        script.wait_all()
    checker = writers[0]
    for script in writers[1:]:
        checker.wait_link(script)
    checker.read(8 * word, 8)
    checker.wait_all()

    # A flip in the spare met by a read, whose fix writes the spare
    spare = remap.SPARE_BASE
    checker.delay(FLIP_ROOM_NS)
    checker.mark("spare_read")
    run.flips_timed.append((checker.link, "spare_read", FLIP_AFTER_NS, spare,
                            1 << rng.randrange(72)))
    checker.delay(FLIP_ROOM_NS)
    checker.read(8 * word, 8)
    checker.wait_all()
    checker.delay(FIX_GAP_NS)
    checker.read(8 * word, 8)
    checker.wait_all()

    # A flip in the spare met by the scrubber in its next pass
    checker.delay(FLIP_ROOM_NS)
    checker.mark("spare_scrub")
    run.flips_timed.append((checker.link, "spare_scrub", FLIP_AFTER_NS, spare,
                            1 << rng.randrange(72)))
    checker.delay(int(SCRUB_MARGIN * scrub_pass_ns(run)) + 10000)
    checker.read(8 * (word - 1), 24)
    checker.read(8 * word, 8)
    checker.wait_all()

    setup(run)
    run.spi_final = final_table(table((0, entry_word(word))), status_word(1),
                                0x1 | 0x4 | remap.IRQ_REMAPPED)
    run.log_drain = 16


# V2: THE TABLE THROUGH A SOFT RESET, A PLL 1 LOCK LOSS AND A DEVICE RESET

def burst_area(run, script, word):
    """The link's own region, less the 512 bytes that hold the remapped word."""
    region = memory_bytes(run) // len(run.links)
    base = script.link * region
    if base <= 8 * word < base + region:
        return base + 0x200 if 8 * word < base + 0x200 else base, region - 0x200
    return base, region


def table_check(word):
    return [files.SpiRead(remap.REMAP_CONTROL, remap.CONTROL_RELEASE),
            files.SpiRead(remap.REMAP_ENTRY, entry_word(word)),
            files.SpiRead(remap.REMAP_STATUS, status_word(1))]


def build_remap_v2(run, rng, size):
    # The bench initialises INIT_WORDS words only, so the spare keeps its old
    # contents through the device reset. The word sits near the top of the
    # initialised words, which the scrubber reaches long after the first
    # write through the spare.
    links = links_of(run)
    writer = links[0]
    top = memory_bytes(run) - 0x400
    block = Block(run, rng, size, start=top) if run.variant == "B" else None
    if block:
        word = block.word
        data = block.word_bytes(word)
    else:
        word = (top >> 3) + rng.randrange(0x20)
        data = random_bytes(rng, 8)
        writer.write(8 * word, data)
    writer.wait_all()
    bit = rng.randrange(64)
    writer.mark(STUCK_MARK)
    run.stuck_timed.append((0, STUCK_MARK, STUCK_AFTER_NS, word, bit, against(data, bit)))
    writer.delay(STUCK_WAIT_NS)
    wear(writer, word, 3)
    writer.delay(COPY_SETTLE_NS)
    writer.mark(REMAPPED_MARK)
    if block:
        block.host(run, 0, REMAPPED_MARK, 2000)
        writer.delay(block_wait_ns(run, size))
    else:
        # New data goes to the spare, whose bit is not stuck
        writer.write(8 * word, random_bytes(rng, 8))
        writer.wait_all()
    writer.read(8 * word, 8)
    writer.wait_all()
    saved = table((0, entry_word(word)))

    # Every reset is timed from one mark that comes before any of them, and
    # no script waits for a reply that a reset may cut
    for script in links:
        script.wait_link(writer)
    writer.mark("rounds")
    spacing, lead = size["reset_spacing_ns"], size["burst_lead_ns"]
    times = {kind: size["first_reset_ns"] + index * spacing
             for index, kind in enumerate(("soft", "pll1", "device"))}
    for script in links:
        base, region = burst_area(run, script, word)
        cursor = 0
        for kind, at in times.items():
            script.delay(at - lead - cursor)
            script.mark(PACKET_MARK)
            burst(script, rng, base, region, size["burst_characters"])
            script.mark(PACKET_MARK)
            script.delay(size["settle_ns"])
            if kind == "device" and script is not writer:
                continue
            if kind == "device":
                # the spare is written before any read of the word
                script.mark(PACKET_MARK)
                script.write(8 * word, random_bytes(rng, 8))
            script.mark(PACKET_MARK)
            script.read(8 * word, 8)
            script.mark(PACKET_MARK)
            cursor = at + size["restart_ns"] + size["settle_ns"]

    # Soft reset, then the table and the release bit read back
    run.spi_timed.append((0, "rounds", times["soft"], [
        files.SpiWrite(reg.CONTROL, reg.CONTROL_SOFT_RESET), files.Delay(60000)]
        + table_check(word)))

    # PLL 1 lock loss
    run.injections.append(("pll1_loss", 0, "rounds", times["pll1"], size["pll_hold_ns"]))
    run.spi_timed.append((0, "rounds", times["pll1"] - 10000,
                          scratch_train(rng, size["train_pairs"]) + table_check(word)))

    # The host reads the whole table out before the device reset
    run.spi_timed.append((0, "rounds", times["pll1"] + size["readout_after_ns"],
                          final_table(saved, status_word(1))))

    # Device reset. After the initialisation the host loads the table back
    # before it releases the links, and a load after the release is ignored.
    restore = [files.SpiPoll(reg.STATUS, reg.STATUS_INITIALISED, reg.STATUS_INITIALISED)]
    restore += [files.SpiWrite(remap.REMAP_ENTRY + j, value) for j, value in enumerate(saved)
                if value]
    restore += [files.SpiWrite(remap.REMAP_CONTROL, remap.CONTROL_ENABLE | remap.CONTROL_RELEASE),
                files.SpiRead(remap.REMAP_ENTRY, entry_word(word)),
                files.SpiWrite(remap.REMAP_ENTRY + 1, entry_word(word + 1)),
                files.SpiRead(remap.REMAP_ENTRY + 1, 0),
                files.SpiRead(remap.REMAP_STATUS, status_word(1))]
    init_ns = size["device_hold_ns"] + run.params["INIT_WORDS"] * 5 * 1000 / 90
    pairs = int((init_ns + DEVICE_LEAD_NS) / TRAIN_PAIR_NS)
    run.injections.append(("rst_pulse", 0, "rounds", times["device"], size["device_hold_ns"]))
    run.spi_timed.append((0, "rounds", times["device"] - DEVICE_LEAD_NS,
                          scratch_train(rng, pairs) + restore))
    setup(run)
    run.spi_final = final_table(saved, status_word(1))
    run.log_drain = 20


# V3: THE RESERVE FROM EVERY ENTRY POINT

def build_remap_v3(run, rng, size):
    links = links_of(run)
    windowed = links[2]
    limit = remap.RESERVE_BYTE
    windowed.config.window_limit = limit
    records = []
    for value in (0x800000, 0xFFF000, limit, 0x7FE000, 0x800000):
        records += [files.SpiWrite(reg.link_register(windowed.link, reg.WINDOW_LIMIT), value),
                    files.SpiRead(reg.link_register(windowed.link, reg.WINDOW_LIMIT),
                                  min(value, limit))]

    # Packets to the top 4 KB get status 0x03
    for address, length in ((limit, 8), (limit + 0x800, 64), (0x7FFFF8, 8), (limit - 8, 16)):
        windowed.read(address, length)
        windowed.write(address, random_bytes(rng, length))
    windowed.masked(limit, [(0x0F, random_bytes(rng, 8))])
    windowed.read(0, 8)
    windowed.wait_all()

    # Traffic of the other links
    for script in links:
        if script is windowed:
            continue
        base = 0x100 * script.link
        for _ in range(size["rounds"]):
            data = random_bytes(rng, rng.randrange(1, 64))
            start = base + rng.randrange(0, 0x100 - len(data))
            script.write(start, data)
            script.read(start, len(data))
        script.wait_all()

    # Mailbox starts in the reserve make no access
    mailbox = []
    for word, control, expect in ((remap.SPARE_BASE, 0x200, 1 << 17),
                                  (remap.RESERVE_WORD, 0x1FF, 0xFF | 1 << 17),
                                  (remap.SPARE_BASE + 15, 0x10F, 0x0F | 1 << 17)):
        mailbox += [files.SpiWrite(reg.MB_ADDR, word),
                    files.SpiWrite(reg.MB_DATA_LO, rng.getrandbits(32)),
                    files.SpiWrite(reg.MB_CONTROL, control),
                    files.SpiRead(reg.MB_CONTROL, expect | remap.MB_REFUSED)]

    if run.variant == "B":
        # Blocks that reach the reserve or would wrap are not started, before
        # any block of that downlink, then a block that runs
        sequence = Sequence()
        area = Area(run)
        for downlink, base, length in ((0, limit, 64), (1, 0x7FFF00, 0x200)):
            sequence.start(downlink, base, length)
            add_block(run, downlink, base, bytes(length), length, "reserve")
            sequence.read(reg.downlink_register(downlink, reg.DL_STATUS), remap.DL_REFUSED)
        sequence.read(reg.IRQ_STATUS, dl_irq_bits(0, "error") | dl_irq_bits(1, "error"))
        sequence.write(reg.IRQ_STATUS, DL_IRQ_BITS)
        sequence.read(reg.IRQ_STATUS, 0)
        payloads = [random_bytes(rng, rng.randrange(size["min_bytes"], size["max_bytes"] + 1))
                    for _ in range(size["frames"])]
        planned = plan(run, area, rng, 0, payloads)
        links[0].wait_all()
        links[0].mark("blocks")
        sequence.start(0, planned.base, planned.length)
        describe(run, planned, "complete")
        sequence.wait(FIRST_FRAME_NS + line_ns(payloads))
        sequence.poll_idle(0)
        sequence.read(reg.downlink_register(0, reg.DL_STATUS), dl_status_bits("complete"))
        sequence.read(reg.downlink_register(0, reg.DL_FRAMES), len(payloads))
        run.spi_timed.append((0, "blocks", 2000, sequence.records + mailbox))
    else:
        links[0].mark("mailbox")
        run.spi_timed.append((0, "mailbox", 2000, mailbox))
    setup(run)
    run.spi_setup += records
    run.setup_waits.append((windowed.link, 0))
    windowed.records.insert(0, files.Delay(0))
    run.spi_final = [files.SpiRead(remap.REMAP_STATUS, 0)]


# V4: A COPY ALWAYS WRITES ITS SPARE

def build_remap_v4(run, rng, size):
    """Copies of a clean, a corrected and an uncorrectable word.

    Only fixes count, so a copy follows the write-back of the fix that reached
    the threshold. A word whose errors were flips reads clean at its copy, a
    word with a stuck bit reads corrected. For the uncorrectable copy a
    partial write of another link aims at that fix, so that the word it
    leaves holds a second wrong bit. Whether a step of the sweep lands there
    is timing, so the uncorrectable copies are counted from the trace.
    """
    links = links_of(run)
    writer, clock, other = links[0], links[-1], links[1]
    block = Block(run, rng, size) if run.variant == "B" else None
    if block:
        clean, corrected = block.word, block.word + 1
        contents = {clean: block.word_bytes(clean), corrected: block.word_bytes(corrected)}
    else:
        clean, corrected = 0x40, 0x41
        contents = {w: random_bytes(rng, 8) for w in (clean, corrected)}
        for w in (clean, corrected):
            writer.write(8 * w, contents[w])
    sweep = [0x80 + w for w in range(size["steps"])]
    sweep_bits = []
    for w in sweep:
        contents[w] = random_bytes(rng, 8)
        writer.write(8 * w, contents[w])
    writer.wait_all()
    writer.mark(STUCK_MARK)

    # Clean at the copy: a flip before each read, removed by its fix
    for round_index in range(3):
        mark = f"flip{round_index}"
        writer.mark(mark)
        run.flips_timed.append((0, mark, FLIP_AFTER_NS, clean, 1 << rng.randrange(64)))
        writer.delay(FLIP_ROOM_NS)
        wear(writer, clean, 1, FLIP_ROOM_NS)
    writer.delay(COPY_SETTLE_NS)

    # Corrected at the copy: a stuck bit
    bit = rng.randrange(64)
    run.stuck_timed.append((0, STUCK_MARK, STUCK_AFTER_NS, corrected, bit,
                            against(contents[corrected], bit)))
    wear(writer, corrected, 3)
    writer.delay(COPY_SETTLE_NS)
    writer.mark(REMAPPED_MARK)
    if block:
        block.host(run, 0, REMAPPED_MARK, 2000)
        writer.delay(block_wait_ns(run, size))
    writer.read(8 * clean, 16)
    writer.wait_all()

    # Uncorrectable: one stuck bit against the data and one with it, in
    # other byte lanes, counted twice, then a partial write that turns the
    # second over aims at the fix of the third read
    for w in sweep:
        first = rng.randrange(64)
        second = rng.choice([b for b in range(64) if b // 8 != first // 8])
        sweep_bits.append((first, second))
        run.stuck_timed.append((0, STUCK_MARK, STUCK_AFTER_NS, w, first,
                                against(contents[w], first)))
        run.stuck_timed.append((0, STUCK_MARK, STUCK_AFTER_NS, w, second,
                                stored(contents[w]) >> second & 1))
        wear(writer, w, 2)
    writer.mark("sweep")
    step = size["step_ns"]
    clock.wait_link(writer)
    other.wait_link(writer)
    for index, (w, (first, second)) in enumerate(zip(sweep, sweep_bits)):
        clock.read(0, 8)
        lane = second // 8
        new = bytearray(contents[w])
        new[lane] ^= 1 << (second % 8)
        for script, offset in ((writer, 1000), (other, 510 + 2 * step * index)):
            script.wait_link(clock)
            script.delay(offset)
            if script is writer:
                script.read(8 * w, 8)
            else:
                script.masked(8 * w, [(1 << lane, bytes(new))])
        clock.delay(3000)
    writer.wait_all()
    other.wait_all()
    clock.wait_link(writer)
    clock.wait_link(other)
    clock.delay(COPY_SETTLE_NS)
    for w in sweep:
        clock.read(8 * w, 8)
    clock.read(8 * clean, 16)
    clock.wait_all()

    setup(run, POLICY_FIX_ONLY, scrub=False)
    run.spi_final = [files.SpiRead(remap.REMAP_ENTRY + 0, entry_word(clean)),
                     files.SpiRead(remap.REMAP_ENTRY + 1, entry_word(corrected))]
    run.spi_final += [files.SpiRead(remap.REMAP_ENTRY + j) for j in range(2, remap.SPARES)]
    run.spi_final += [files.SpiRead(remap.REMAP_STATUS), files.SpiRead(reg.IRQ_STATUS)]
    run.log_drain = 20


# V5: A FAILING SPARE IS COPIED AGAIN, AND A FULL TABLE REFUSES

def build_remap_v5(run, rng, size):
    links = links_of(run)
    writer, reader = links[0], links[1]
    block = Block(run, rng, size) if run.variant == "B" else None
    fills = [0x60 + w for w in range(remap.SPARES - 2)]
    refused = 0x58
    if block:
        word = block.word
        contents = {word: block.word_bytes(word)}
    else:
        word = 0x50
        contents = {word: random_bytes(rng, 8)}
        writer.write(8 * word, contents[word])
    for w in fills + [refused]:
        contents[w] = random_bytes(rng, 8)
    writer.write(8 * fills[0], b"".join(contents[w] for w in fills))
    writer.write(8 * refused, contents[refused])
    writer.wait_all()
    writer.mark(STUCK_MARK)
    for w in [word] + fills + [refused]:
        bit = rng.randrange(72)
        run.stuck_timed.append((0, STUCK_MARK, STUCK_AFTER_NS, w, bit, against(contents[w], bit)))
    writer.delay(STUCK_WAIT_NS)

    # First copy, then a stuck bit in that spare and the copy from it
    wear(writer, word, 1)
    writer.read(8 * word, 8)
    writer.wait_all()
    writer.delay(FLIP_ROOM_NS)
    writer.mark("spare")
    bit = rng.randrange(72)
    run.stuck_timed.append((0, "spare", FLIP_AFTER_NS, remap.SPARE_BASE, bit,
                            against(contents[word], bit)))
    writer.delay(FLIP_ROOM_NS)
    wear(writer, word, 1)
    writer.read(8 * word, 8)
    writer.wait_all()
    writer.mark(REMAPPED_MARK)
    if block:
        block.host(run, 0, REMAPPED_MARK, 2000)
        writer.delay(block_wait_ns(run, size))

    # The other fourteen spares, then refusals of a word that stays corrected
    for w in fills:
        wear(writer, w, 1)
    for _ in range(size["refusals"]):
        wear(writer, refused, 1)
    reader.wait_link(writer)
    reader.read(8 * word, 8)
    reader.read(8 * fills[0], 8 * len(fills))
    reader.read(8 * refused, 8)
    reader.wait_all()

    setup(run, POLICY_SLOT_READS_ONLY, scrub=False)
    entries = table((0, entry_word(word, remap.ENTRY_RETIRED)), (1, entry_word(word)),
                    *((j + 2, entry_word(w)) for j, w in enumerate(fills)))
    run.spi_final = final_table(entries, status_word(remap.SPARES - 1, 1, size["refusals"] + 1,
                                                     full=True),
                                0x1 | 0x4 | remap.IRQ_REMAPPED | remap.IRQ_REFUSED)
    run.log_drain = 20


# REFUSALS LOST BEHIND LOGGED EVENTS

def build_remap_log_lost(run, rng, size):
    """More than four refusals behind one run of logged decodes.

    The host loads all sixteen spares with words that nobody touches before it
    releases the links, so every copy is refused. Four links then read words
    with stuck bits, each at the moment a fifth link's reply arrives, so their
    reads meet at the scheduler. Each read is a counted event at threshold 1,
    and the reads of one slot come only every few cycles, so only reads of
    several slots together decode in consecutive cycles and keep the refusals
    waiting. The log of sixteen overflows on the way.
    """
    links = links_of(run)
    readers, trigger = links[:4], links[4]
    spares = [run.params["INIT_WORDS"] - 0x20 + j for j in range(remap.SPARES)]
    for reader in readers:
        words = [0x200 + 0x40 * reader.link + w for w in range(size["words"])]
        contents = [random_bytes(rng, 8) for _ in words]
        reader.write(8 * words[0], b"".join(contents))
        reader.wait_all()
        reader.mark(STUCK_MARK)
        for w, data in zip(words, contents):
            bit = rng.randrange(64)
            run.stuck_timed.append((reader.link, STUCK_MARK, STUCK_AFTER_NS, w, bit,
                                    against(data, bit)))
        trigger.wait_link(reader)
    trigger.delay(STUCK_WAIT_NS)
    trigger.read(8 * 0x80, 8)
    trigger.wait_all()
    for reader in readers:
        reader.wait_link(trigger)
        reader.read(8 * (0x200 + 0x40 * reader.link), 8 * size["words"])
        reader.wait_all()
        reader.delay(FIX_GAP_NS)
    reader = readers[0]

    # Variant B: a block on downlink 0 after the refusals
    if run.variant == "B":
        block = Block(run, rng, size)
        reader.wait_all()
        reader.mark("block")
        block.host(run, reader.link, "block", 2000)
        reader.delay(block_wait_ns(run, size))

    # The scrubber stops before the release, so no access reaches the spares
    loaded = table(*((j, entry_word(w)) for j, w in enumerate(spares)))
    run.spi_setup = identity_checks(run.variant) + [
        files.SpiRead(remap.REMAP_POLICY, remap.POLICY_RESET),
        files.SpiRead(remap.REMAP_STATUS, 0),
        files.SpiWrite(reg.CONTROL, reg.CONTROL_SCRUB_DISABLE),
    ] + [files.SpiWrite(remap.REMAP_ENTRY + j, value) for j, value in enumerate(loaded)] + [
        files.SpiWrite(remap.REMAP_POLICY, POLICY_SLOT_READS_ONLY),
        files.SpiWrite(remap.REMAP_CONTROL, remap.CONTROL_ENABLE | remap.CONTROL_RELEASE),
        files.SpiRead(remap.REMAP_STATUS, status_word(remap.SPARES, full=True)),
    ]
    if run.variant == "B":
        run.spi_setup.append(files.SpiWrite(reg.IRQ_ENABLE, DL_IRQ_BITS))
    refusals = len(readers) * size["words"]
    run.spi_final = final_table(loaded, status_word(remap.SPARES, 0, refusals, full=True),
                                0x1 | 0x4 | remap.IRQ_REFUSED)
    run.spi_final.append(files.SpiRead(reg.REMAP_LOG_LOST))
    run.release_at_startup = False
    run.log_lost_least = 1
    run.log_drain = 17


# FULL LOAD WITH STUCK BITS

def splice(records, groups, after_ns):
    """Put each group of SPI records into a wait of ``records`` from ``after_ns`` on."""
    from .downlink import record_ns
    out, now, pending = [], 0, list(groups)
    for record in records:
        if isinstance(record, files.Delay) and pending and now + record.ns >= after_ns:
            need = record_ns(pending[0]) + 1000
            if record.ns >= need:
                lead = max(0, int(after_ns - now))
                lead = min(lead, record.ns - need)
                out += [files.Delay(lead)] if lead else []
                out += pending.pop(0)
                out.append(files.Delay(record.ns - lead - (need - 1000)))
                now += record.ns
                after_ns = now
                continue
        out.append(record)
        now += record.ns if isinstance(record, files.Delay) else record_ns([record])
    if pending:
        raise ValueError("no wait of the host's frames takes the mailbox groups")
    return out



def build_remap_load(run, rng, size):
    """Full load over words with stuck bits, and flips after the copies.

    One word of the unused tail of the flag area is remapped before the
    traffic, so it takes spare 0. During the traffic its old physical word
    and its spare each take a flip. The stuck words in the shared area meet
    partial writes, reads, scrubs, fixes, the mailbox and, in variant B, the
    downlinks while their copies run.
    """
    from .load import Downlinks
    run.stream = True
    traffic = LoadTraffic(run, rng, size)
    downlinks = Downlinks(run, rng, size, traffic) if run.variant == "B" else None

    # Spare 0 before the traffic
    first = traffic.links[0]
    script = run.links[first]
    early = (traffic.flags + 1016) // 8
    data = random_bytes(rng, 8)
    script.write(8 * early, data)
    script.wait_all()
    script.mark(STUCK_MARK)
    bit = rng.randrange(64)
    run.stuck_timed.append((first, STUCK_MARK, STUCK_AFTER_NS, early, bit, against(data, bit)))
    script.delay(STUCK_WAIT_NS)
    wear(script, early, 3)
    script.delay(COPY_SETTLE_NS)
    start_traffic(run)

    # Stuck bits in the shared area from the traffic mark, random values
    words = rng.sample(range(traffic.shared // 8), size["stuck_words"])
    for index, w in enumerate(words):
        run.stuck_timed.append((first, TRAFFIC_MARK, size["first_stuck_ns"]
                                + index * size["stuck_step_ns"], w, rng.randrange(72),
                                rng.randrange(2)))
    if downlinks:
        for block in rng.sample(downlinks.blocks, 2):
            w = block.base // 8 + 1
            stuck_bit = rng.randrange(72)
            value = stored(block.data[8:16]) >> stuck_bit & 1 ^ 1
            run.stuck_timed.append((first, TRAFFIC_MARK, 0, w, stuck_bit, value))

    # The early word's old location and its spare each take a flip
    run.flips_timed.append((first, TRAFFIC_MARK, size["flip_ns"], early, 1 << rng.randrange(72)))
    run.flips_timed.append((first, TRAFFIC_MARK, size["flip_ns"], remap.SPARE_BASE,
                            1 << rng.randrange(72)))

    # Mailbox partial writes and reads of stuck words
    groups = []
    for w in rng.sample(words, min(len(words), size["mailbox_words"])):
        groups.append([files.SpiWrite(reg.MB_ADDR, w),
                       files.SpiWrite(reg.MB_DATA_LO, rng.getrandbits(32)),
                       files.SpiWrite(reg.MB_CONTROL, 0x100 | rng.randrange(1, 255)),
                       files.Delay(2000),
                       files.SpiWrite(reg.MB_CONTROL, 0x200), files.Delay(2000)])
    mailbox_at = size["first_stuck_ns"] + 20000
    if not downlinks:
        run.spi_timed.append((first, TRAFFIC_MARK, mailbox_at,
                              [r for group in groups for r in group]))

    traffic.run_until(size["characters"])
    traffic.finish()
    script.delay(size["flip_ns"])
    for _ in range(2):
        script.read(8 * early, 8)
        script.wait_all()
        script.delay(FIX_GAP_NS)
    if downlinks:
        # The host's downlink frames run from the traffic mark to the end, so
        # the mailbox goes into their waits, and its done bit stays set
        downlinks.emit(0x1 | 0x4 | 0x8 | remap.IRQ_REMAPPED)
        link, mark, offset, records = run.spi_timed.pop()
        run.spi_timed.append((link, mark, offset, splice(records, groups, mailbox_at)))
    setup(run)
    run.spi_final = final_reads(run) + [files.SpiRead(remap.REMAP_ENTRY, entry_word(early))]
    run.spi_final += [files.SpiRead(remap.REMAP_ENTRY + j) for j in range(1, remap.SPARES)]
    run.spi_final += [files.SpiRead(remap.REMAP_STATUS)]
    run.load = {"rate_links": traffic.links, "hold_link": None}
    run.log_drain = 20


# FULL LOAD WITH RESETS IN COPIES

def copy_reset(link, mark, lead, size, kind):
    """Start a reset of the bench at a copy grant near the lead, with the scenario's fields."""
    fields = dict(size["copy_reset"], **size.get("copy_reset_" + kind, {}))
    before = fields.pop("before_ns")
    return (link, mark, lead - before), fields


def build_remap_load_resets(run, rng, size):
    """Full load through a soft reset, a PLL 1 lock loss and a device reset.

    The early word takes spare 0 before the traffic, and the host reads the
    table out once the traffic runs and again before the device reset. Before
    each reset one link reads a train of words with stuck bits that it has
    already counted twice, so their copies wait or are in flight when the
    reset comes. After each core reset the host turns the policy on again,
    and after the device reset it writes back the table that it read last
    before it releases the links. Every packet is marked, and no script waits
    for a reply that a reset may cut.
    """
    from .downlink import write_block
    from .reset_scenarios import release_after_reset
    run.stream = True
    links = links_of(run)
    trains_link = links[-1].link
    traffic = LoadTraffic(run, rng, dict(size, mark_packets=True, waits=False),
                          links=[script.link for script in links[:-1]])
    memory = run.params["INIT_WORDS"] * 8
    # the top of the initialised words is left to the trains and the block
    traffic.own = ((memory - traffic.own_base - size["tail_bytes"]) // 8) & ~7
    tail = traffic.own_base + 8 * traffic.own
    # A train as long as the policy's candidates thrashes once a stuck word of
    # the shared area is tracked beside it. Each new train word then evicts
    # the oldest one at count 1, so no word reaches the threshold.
    train_words = size["train_words"]
    if train_words > remap.CANDIDATES - TRAIN_ROOM:
        raise ValueError(f"a train of {train_words} words leaves fewer than {TRAIN_ROOM} of "
                         f"the {remap.CANDIDATES} candidates to the shared area")
    trains = [[tail // 8 + 8 + index * train_words + w for w in range(train_words)]
              for index in range(3)]

    # Spare 0 before the traffic
    first = traffic.links[0]
    script = run.links[first]
    early = (traffic.flags + 1016) // 8
    data = random_bytes(rng, 8)
    script.write(8 * early, data)
    script.wait_all()
    script.mark(STUCK_MARK)
    bit = rng.randrange(64)
    run.stuck_timed.append((first, STUCK_MARK, STUCK_AFTER_NS, early, bit, against(data, bit)))
    script.delay(STUCK_WAIT_NS)
    wear(script, early, 3)
    script.delay(COPY_SETTLE_NS)

    # Train words written, their stuck bits set against the data
    trainer = run.links[trains_link]
    for index, words in enumerate(trains):
        contents = [random_bytes(rng, 8) for _ in words]
        trainer.write(8 * words[0], b"".join(contents))
        for w, data in zip(words, contents):
            bit = rng.randrange(64)
            run.stuck_timed.append((trains_link, "trains", 0, w, bit, against(data, bit)))
    trainer.wait_all()
    trainer.mark("trains")
    trainer.wait_link(script)
    start_traffic(run)

    # Two counted reads of every word, each followed by its fix, then one
    # read of the whole train shortly before the reset
    cursor = 0
    for index, (words, at) in enumerate(zip(trains, size["train_at_ns"])):
        trainer.delay(at - size["prime_ns"] - cursor)
        for _ in range(2):
            for w in words:
                trainer.mark(PACKET_MARK)
                trainer.read(8 * w, 8)
            trainer.mark(PACKET_MARK)
            trainer.delay(size["prime_ns"] // 2)
        trainer.mark(f"train{index}")
        trainer.mark(PACKET_MARK)
        trainer.read(8 * words[0], 8 * len(words))
        trainer.mark(PACKET_MARK)
        cursor = at + 1000

    # The table read out while only the early word is remapped
    saved = table((0, entry_word(early)))
    run.spi_timed.append((trains_link, TRAFFIC_MARK, size["readout_ns"],
                          final_table(saved, status_word(1))))

    # Soft reset, then the policy on again. Each reset has its own lead after
    # the read of its train, which places the host's frames around it. The
    # bench holds the last edge of the soft reset's frame until a copy grant.
    soft_lead, pll_lead, device_lead = size["reset_lead_ns"]
    after_core = [files.SpiRead(remap.REMAP_CONTROL, remap.CONTROL_RELEASE),
                  files.SpiWrite(remap.REMAP_CONTROL,
                                 remap.CONTROL_ENABLE | remap.CONTROL_RELEASE)]
    run.spi_timed.append((trains_link, "train0", soft_lead,
                          [files.SpiWrite(reg.CONTROL, reg.CONTROL_SOFT_RESET, held=True),
                           files.Delay(size["core_settle_ns"])] + after_core))
    run.copy_resets["soft"] = copy_reset(trains_link, "train0", soft_lead, size, "soft")

    # PLL 1 lock loss, then the policy on again. The bench starts it at a copy
    # grant from a little before the lead, and the lead only times the frames.
    run.injections.append(("pll1_loss", trains_link, "train1", pll_lead, size["pll_hold_ns"]))
    run.copy_resets["pll1"] = copy_reset(trains_link, "train1", pll_lead, size, "pll1")
    run.spi_timed.append((trains_link, "train1", pll_lead - 10000,
                          scratch_train(rng, size["train_pairs"])))
    run.spi_timed.append((trains_link, "train1", pll_lead + size["pll_hold_ns"]
                          + size["core_settle_ns"], after_core))

    # Device reset, and the table loaded back before the links are released.
    # The host reads every entry shortly before the reset and writes back what
    # it read, so the copies committed under load come back. A copy that
    # commits between the readout and the reset is lost, as it would be for
    # software.
    readout = [files.SpiRead(remap.REMAP_ENTRY + j, keep=j) for j in range(remap.SPARES)]
    readout_ns = remap.SPARES * (9 * SPI_BYTE_NS + SPI_GAP_NS)
    run.spi_timed.append((trains_link, "train2", device_lead - 10000 - readout_ns - 2000,
                          readout))
    restore = [files.SpiWrite(remap.REMAP_ENTRY + j, 0, kept=j) for j in range(remap.SPARES)]
    restore += [files.SpiWrite(remap.REMAP_CONTROL, remap.CONTROL_ENABLE | remap.CONTROL_RELEASE),
                files.SpiRead(remap.REMAP_ENTRY, entry_word(early))]
    # The frames before the poll reach 30 us past the reset, so some are
    # answered not-ready however far the host runs from the timeline
    timed = release_after_reset(scratch_train(rng, size["train_pairs"]), 30000,
                                size["device_hold_ns"])
    poll = next(i for i, r in enumerate(timed) if isinstance(r, files.SpiPoll))
    timed = timed[:poll + 1] + restore + timed[poll + 2:]
    run.injections.append(("rst_pulse", trains_link, "train2", device_lead,
                           size["device_hold_ns"]))
    run.copy_resets["device"] = copy_reset(trains_link, "train2", device_lead, size, "device")
    run.spi_timed.append((trains_link, "train2", device_lead - 10000, timed))

    # Stuck words of the shared area, after the readout
    words = rng.sample(range(traffic.shared // 8), size["stuck_words"])
    for index, w in enumerate(words):
        run.stuck_timed.append((trains_link, TRAFFIC_MARK, size["first_stuck_ns"]
                                + index * size["stuck_step_ns"], w, rng.randrange(72),
                                rng.randrange(2)))

    # The early word written and read once more at the end
    traffic.run_until(size["characters"])
    traffic.finish(size["drain_ns"])
    script.mark(PACKET_MARK)
    script.write(8 * early, random_bytes(rng, 8))
    script.mark(PACKET_MARK)
    script.delay(FIX_GAP_NS)
    script.read(8 * early, 8)
    script.mark(PACKET_MARK)

    # After the device reset the trains' link writes the early word before the
    # scrubber reaches it, because the bench leaves spare 0 uninitialised
    trainer.delay(size["block_after_ns"])
    trainer.mark(PACKET_MARK)
    trainer.write(8 * early, random_bytes(rng, 8))
    trainer.mark(PACKET_MARK)

    # Variant B: a block on downlink 0 after the last reset
    if run.variant == "B":
        sizes = [rng.randrange(size["min_bytes"], size["max_bytes"] + 1)
                 for _ in range(size["frames"])]
        payloads = payloads_of(rng, sizes)
        data = hdlc.build_block(payloads, True)
        base = tail + 8 * (8 + 3 * train_words + 8)
        write_block(trainer, rng, base, data)
        trainer.mark(PACKET_MARK)
        trainer.delay(size["block_write_ns"])
        trainer.mark("block")
        add_block(run, 0, base, data, len(data), "complete")
        sequence = Sequence()
        sequence.start(0, base, len(data))
        sequence.wait(FIRST_FRAME_NS + line_ns(payloads))
        sequence.poll_idle(0)
        sequence.read(reg.downlink_register(0, reg.DL_STATUS), dl_status_bits("complete"))
        sequence.read(reg.downlink_register(0, reg.DL_FRAMES), len(sizes))
        sequence.write(reg.IRQ_STATUS, dl_irq_bits(0, "complete"))
        run.spi_timed.append((trains_link, "block", 2000, sequence.records))

    # The scrubber stops before the final reads, because the words whose
    # copies the resets cut stay corrected and EDAC_CORRECTED would go on
    # counting them after its read
    setup(run)
    run.spi_final = [files.SpiWrite(reg.CONTROL, reg.CONTROL_SCRUB_DISABLE), files.Delay(5000)]
    run.spi_final += final_reads(run)
    run.spi_final += [files.SpiRead(remap.REMAP_ENTRY + j) for j in range(remap.SPARES)]
    run.spi_final += [files.SpiRead(remap.REMAP_STATUS)]
    run.log_drain = 20


REMAP_BUILDERS = {
    "remap_v1": build_remap_v1,
    "remap_v2": build_remap_v2,
    "remap_v3": build_remap_v3,
    "remap_v4": build_remap_v4,
    "remap_v5": build_remap_v5,
    "remap_load": build_remap_load,
    "remap_load_resets": build_remap_load_resets,
    "remap_log_lost": build_remap_log_lost,
}


# BAD COPIES OF THE DESIGN
# Each copy puts one fault into one line of rtl/, a finding of the first plan
# (V1 to V5) or a count that a top-level scenario checks. The line is matched
# whole, and a copy whose line is not there exactly once fails.
PLANTS = {
    # write-backs go to the logical word, copies still to their spare
    "V1": ("rtl/swb_sched.v",
           "mrg_found <= dec_copy || pipe_found[LAT];",
           "mrg_found <= dec_copy;",
           ("remap_v1",)),
    # the core reset clears the table
    "V2": ("rtl/swb_sched.v",
           "if (rst_table)",
           "if (rst_table || rst)",
           ("remap_v2",)),
    # a window limit above the reserve is stored as written
    "V3_window": ("rtl/swb_host.v",
                  "window_limit_page[link*12 +: 12] <= access_data[23] ? RESERVE_PAGE : "
                  "access_data[23:12];",
                  "window_limit_page[link*12 +: 12] <= access_data[23:12];",
                  ("remap_v3",)),
    # the mailbox starts on a word of the reserve
    "V3_mailbox": ("rtl/swb_host.v",
                   "wire mb_reserve = &mb_addr[19:9];",
                   "wire mb_reserve = 1'b0;",
                   ("remap_v3",)),
    # a downlink block may reach the reserve
    "V3_downlink": ("rtl/swb_dl_dma.v",
                    "wire past_reserve = {2'd0, base[22:3], 3'd0} + {1'b0, length} > RESERVE_BYTE;",
                    "wire past_reserve = 1'b0;",
                    ("remap_v3_b",)),
    # a copy writes back only as a scrub would, so a clean copy leaves its spare
    "V4": ("rtl/swb_sched.v",
           "wire          dec_wb   = dec_ref ? 1'b0 : dec_copy ? 1'b1 :",
           "wire          dec_wb   = dec_ref ? 1'b0 :",
           ("remap_v4",)),
    # a re-copy leaves the old spare in use, a second entry for the word
    "V5": ("rtl/swb_sched.v",
           "copy_retire <= {sel_found, sel_spare};",
           "copy_retire <= {1'b0, sel_spare};",
           ("remap_v5",)),
    # a refusal that finds the queue full is dropped without a count
    "W18": ("rtl/swb_host.v",
            "remap_log_lost <= remap_log_lost + 16'd1;",
            "remap_log_lost <= remap_log_lost;",
            ("remap_log_lost",)),
    # uncorrectable data and mask words of one write-buffer entry count once
    "U_pair": ("rtl/swb_oq.v",
               "{1'b0, ws_push_now && ws_mask_bad};",
               "{1'b0, ws_push_now && ws_mask_bad && !ws_data_bad};",
               ("upsets",)),
    # a corrected receive FIFO character is not counted
    "U_receive": ("rtl/swb_link.v",
                  "rx_upset_corrected     <= rx_fifo_pop & rx_fifo_corrected;",
                  "rx_upset_corrected     <= 1'b0;",
                  ("upsets",)),
}


def plant_copy(name, out, source):
    """Copy ``source`` to ``out`` with the fault ``name``. Returns a problem or None."""
    import shutil
    from pathlib import Path
    path, before, after, _ = PLANTS[name]
    out = Path(out)
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(source, out)
    target = out / Path(path).name
    lines = target.read_text().split("\n")
    found = [i for i, line in enumerate(lines) if line.strip() == before]
    if len(found) != 1:
        return f"{path}: the line to change is there {len(found)} times"
    index = found[0]
    indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = indent + after
    target.write_text("\n".join(lines))
    return None


def copies_after(run, after_ns):
    """(grant ns, commit ns, word) of every copy that a run grants after ``after_ns``.

    The times are those of the bench, from the trace and sram.tim. A device
    reset placed between the two cuts the copy in flight in a run of the same
    seed and stimulus, since the run is the same up to the reset.
    """
    from pathlib import Path
    from .check import Checks, read_inputs
    from .remap_check import TraceClock, read_time_map
    from .replay import Replay
    run = Path(run)
    checks = Checks()
    loaded = read_inputs(run, checks)
    if "trace" not in loaded or "log" not in loaded:
        raise ValueError(f"{run}: no issue trace or SRAM log")
    replay = Replay(loaded["trace"], loaded["log"], checks, True).run()
    clock = TraceClock(read_time_map(run / "sram.tim"))
    commits = [index for _, index, _ in replay.commits]
    windows = []
    for index, record in enumerate(replay.trace):
        if not isinstance(record, files.Grant) or record.op != "C":
            continue
        grant = clock.time_of(replay, index)
        commit = next((i for i in commits if i > index), None)
        if grant is None or commit is None or grant < after_ns:
            continue
        windows.append((grant, clock.time_of(replay, commit), record.address))
    return windows


def stale_restore(run, out):
    """Copy a run whose host kept the table, with every kept entry but the first read free.

    This is the restore of an old readout, which brings back only the early
    word. Returns the number of entries changed.
    """
    import shutil
    from pathlib import Path
    run, out = Path(run), Path(out)
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(run, out)
    spi = files.read_spi_script(out / "spi.stim")
    kept = [index for index, frame in enumerate(files.spi_frames(spi))
            if isinstance(frame, files.SpiRead) and frame.keep]
    lines = (out / "spi.rx").read_text().split("\n")
    frame, changed = -1, 0
    for number, line in enumerate(lines):
        fields = line.split()
        if fields[:1] == ["S"]:
            frame += 1
        elif fields[:1] == ["R"] and frame in kept and int(fields[2], 16):
            lines[number] = f"R {fields[1]} 00000000"
            changed += 1
    (out / "spi.rx").write_text("\n".join(lines))
    return changed


def main(argv=None):
    import argparse
    from pathlib import Path
    parser = argparse.ArgumentParser(prog="python3 -m swbmodel.remap_scenarios",
                                     description="bad copies of the design for the remap scenarios")
    sub = parser.add_subparsers(dest="command", required=True)
    sub.add_parser("plants", help="list NAME:SCENARIO pairs")
    copy = sub.add_parser("plant", help="copy rtl/ with one fault")
    copy.add_argument("name", choices=sorted(PLANTS))
    copy.add_argument("out")
    copy.add_argument("--source", default=Path(__file__).resolve().parents[2] / "rtl")
    stale = sub.add_parser("stale-restore",
                           help="copy a run with the kept table entries read free")
    stale.add_argument("run")
    stale.add_argument("out")
    place = sub.add_parser("copies", help="bench times of the copies of a run after a time")
    place.add_argument("run")
    place.add_argument("after_ns", type=float)
    args = parser.parse_args(argv)
    if args.command == "copies":
        for grant, commit, word in copies_after(args.run, args.after_ns):
            print(f"copy of {word:05x}: granted {grant:.0f} ns, committed {commit:.0f} ns, "
                  f"middle {(grant + commit) / 2:.0f} ns")
        return 0
    if args.command == "stale-restore":
        changed = stale_restore(args.run, args.out)
        print(f"{args.out}: {changed} kept entries read free")
        return 0 if changed else 1
    if args.command == "plants":
        for name, (_, _, _, scenarios) in sorted(PLANTS.items()):
            for scenario_name in scenarios:
                print(f"{name}:{scenario_name}")
        return 0
    problem = plant_copy(args.name, args.out, args.source)
    if problem:
        print(f"FAIL plant {args.name}: {problem}")
        return 1
    print(f"{args.out}: {PLANTS[args.name][0]} with fault {args.name}")
    return 0


if __name__ == "__main__":
    import sys
    sys.exit(main())
