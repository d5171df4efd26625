"""Scenarios of the reply queue and of packets cut by a slot reset."""
from pathlib import Path

from . import bridge, files, packet as pk, registers as reg
from .load import LinkTiming

PACKET_MARK = "p"
CUT_MARK = "cut"

# Sizes of the specification (Link buffers and credit)
QUEUE_ENTRIES = 256
RECEIVE_FIFO = 1024
TRANSMIT_FIFO = 1024
REMOTE_CREDIT = 56
READ_CHARACTERS = pk.HEADER_BYTES + 1

# A stall this long means that the bridge has stopped giving credit
STALL_NS = 10000
STALL_LIMIT_NS = 1500000


def random_bytes(rng, count):
    return bytes(rng.getrandbits(8) for _ in range(count))


def identity_checks():
    # The scenario module registers these builders, so it is imported late
    from .scenario import identity_checks as checks
    return checks()


def fill(script, rng, base, length):
    for start in range(base, base + length, pk.MAX_WRITE_LENGTH):
        script.write(start, random_bytes(rng, min(pk.MAX_WRITE_LENGTH, base + length - start)))
    script.wait_all()


def reply_characters(length):
    return pk.REPLY_HEADER_BYTES + length + 3 + 1


def queue_bound(shortest_read):
    """Commands that a remote can send before the stall when no reply can leave.

    Every reply that the port has handed on counts against the transmit FIFO,
    and the remote's last credit lets a few of them reach it.
    """
    reply = reply_characters(shortest_read)
    terms = {
        "reply queue": QUEUE_ENTRIES,
        "receive FIFO": RECEIVE_FIFO // READ_CHARACTERS,
        "transmit FIFO": TRANSMIT_FIFO // reply,
        "remote credit": -(-REMOTE_CREDIT // reply),
        "reply in the port": 1,
    }
    return sum(terms.values()), terms


# REPLY QUEUE

def build_reply_wrap(run, rng, size):
    link = size.get("link", 0)
    script = run.links[link]
    area = run.params["INIT_WORDS"] * 8
    fill(script, rng, 0, area)

    # Replies taken as they come, until the queue pointers are past the middle
    while script.replies < size["wrap_replies"]:
        script.read(rng.randrange(0, area - 4), 4)
    script.wait_all()

    # Reads while no reply can leave, until the bridge withholds credit
    script.records.append(files.Credit(False))
    script.records.append(files.CreditBack(STALL_NS, STALL_LIMIT_NS))
    first = script.commands
    shortest = 8
    for _ in range(size["stalled_reads"]):
        length = rng.randrange(1, 9)
        shortest = min(shortest, length)
        script.read(rng.randrange(0, area - length), length)
    script.wait_all()

    bound, terms = queue_bound(shortest)
    run.spi_setup = identity_checks()
    run.spi_final = [files.SpiRead(reg.link_register(link, reg.PORT_ERRORS), 0)]
    run.info = {"reply_queue": {"link": link, "first": first, "reads": size["stalled_reads"],
                                "bound": bound, "terms": terms, "stall_ns": STALL_NS},
                "timeout_ns": size["timeout_ns"]}


def build_reply_burst(run, rng, size):
    script = run.links[0]
    area = run.params["INIT_WORDS"] * 8
    fill(script, rng, 0, area)

    # Replies taken as they come, so that the burst meets wrapped pointers
    while script.replies < size.get("wrap_replies", 0):
        script.read(rng.randrange(0, area - 4), 4)
    script.wait_all()

    run.stream = True
    script.read(0, size["long_read"])
    for _ in range(size["short_reads"]):
        script.read(rng.randrange(0, area), 1)
    script.wait_all()
    run.spi_setup = identity_checks()
    run.spi_final = [files.SpiRead(reg.link_register(0, reg.PORT_ERRORS), 0)]
    run.load = {"rate_links": []}


def check_reply_queue(directory, info, commands, checks):
    setting = info["reply_queue"]
    link, first, reads = setting["link"], setting["first"], setting["reads"]
    where = f"link {link}"
    try:
        timing = LinkTiming(Path(directory) / f"link{link}.tim")
    except (FileNotFoundError, files.FormatError) as error:
        checks.fail("files.read", f"link{link}.tim: {error}")
        return
    packets = [c.position for c in commands[link]]
    stalled = packets[first:first + reads]
    numbers = {position: number for number, position in enumerate(packets)}
    starts = [timing.sent[numbers[p]][0] for p in stalled[:1] if numbers[p] in timing.sent]
    if not checks.expect("queue.sent", starts, f"{where}: the first read sent without credit "
                                               f"out has no S record in link{link}.tim"):
        return
    stalls = [(end - length, length) for end, length in timing.stalls
              if end > starts[0] and length >= setting["stall_ns"]]
    sent = [timing.sent[numbers[p]][0] for p in stalled if numbers[p] in timing.sent]
    if not checks.expect("queue.credit_stall", stalls,
                         f"{where}: no credit stall while no reply could leave, {len(sent)} of "
                         f"{reads} reads were sent and the port took them all"):
        return
    begin = stalls[0][0]
    before = sum(t <= begin for t in sent)
    terms = ", ".join(f"{count} {name}" for name, count in setting["terms"].items())
    checks.expect("queue.credit_stall", before < reads,
                  f"{where}: the credit stall began only after all {reads} reads had been sent")
    checks.expect("queue.stall_bound", before <= setting["bound"],
                  f"{where}: {before} reads were sent before the credit stall at "
                  f"{begin / 1000:.1f} us, more than the {setting['bound']} that the queue and "
                  f"buffers can hold ({terms})")
    checks.note(f"{where}: {before} reads sent before the credit stall at {begin / 1000:.1f} us, "
                f"bound {setting['bound']}")


# SLOT RESET IN MID-PACKET

def build_reset_slot_cut(run, rng, size):
    link = size.get("link", 3)
    script = run.links[link]
    control = reg.link_register(link, reg.LINK_CONTROL)
    base = 0x400 * link
    fill(script, rng, base, 0x400)
    script.mark(PACKET_MARK)

    # Reads whose replies wait, so that the queue is full and the port stops.
    # The node gives credit again when the slot reset takes the link down.
    queued = size.get("queued", 0)
    if queued:
        script.records.append(files.CreditAtDrop())
        script.read(0x1400, size["long_read"])
        script.mark(PACKET_MARK)
        for index in range(queued):
            if index % 16 == 15 or index == queued - 1:
                script.write(base + 8 * (index // 16), random_bytes(rng, 8))
            else:
                script.read(base + rng.randrange(0, 0x400), 1)
            script.mark(PACKET_MARK)

    # The port is left holding the first bytes of the write. With the queue
    # full it holds the header of the whole write, and whole packets wait in
    # the receive FIFO behind it.
    script.mark(CUT_MARK)
    raw = pk.plain_write(script.config.logical_address, script.reply_address,
                         script.transaction_id(), base + 0x100, random_bytes(rng, 500))
    characters = len(raw) + 1
    if queued:
        script.send(raw, pk.EOP)
        script.mark(PACKET_MARK)
        for index in range(size.get("waiting", 0)):
            data = random_bytes(rng, 8)
            script.write(base + 0x200 + 8 * index, data)
            script.mark(PACKET_MARK)
            characters += pk.HEADER_BYTES + len(data) + 3
        script.delay(size["pause_ns"])
    else:
        script.send(raw[:pk.HEADER_BYTES + size["cut_after"]], pk.HOLD)
        script.mark(PACKET_MARK)
        script.delay(size["pause_ns"])
        characters = pk.HEADER_BYTES + size["cut_after"]

    # Served after the restart
    script.read(base, 0x400)
    script.mark(PACKET_MARK)
    start = base + 8 * rng.randrange(0, 0x70)
    script.write(start, random_bytes(rng, 40))
    script.mark(PACKET_MARK)
    script.read(start, 40)
    script.mark(PACKET_MARK)

    # The node counts the cut reply and the emulator does not, so a wait would differ
    if not queued:
        script.wait_all()

    counts = [files.SpiRead(reg.link_register(link, reg.PORT_ERRORS)),
              files.SpiRead(reg.link_register(link, reg.LINK_STATUS))]
    run.spi_setup = identity_checks() + counts
    reset = [files.SpiWrite(control, 0x3), files.SpiRead(control), files.Delay(size["hold_ns"]),
             files.SpiWrite(control, 0x1), files.SpiRead(control)]
    run.spi_timed.append((link, CUT_MARK, characters * 50 + size["reset_after_ns"], reset))
    run.spi_final = counts + [files.SpiRead(control, 0x1)]
    run.log_drain = 4
    run.info = {"slot_cut": {"link": link, "cut": 1, "discarded": size.get("waiting", 0),
                             "sent_whole": {str(link): 1} if queued else {}}}


def frame_reads(spi, monitor):
    """The value of every register read of spi.stim, by frame index."""
    values, records = {}, iter(monitor)
    for index, frame in enumerate(files.spi_frames(spi)):
        status = next(records, None)
        if not isinstance(status, files.SpiStatus):
            break
        if isinstance(frame, files.SpiRead):
            data = next(records, None)
            if not isinstance(data, files.SpiData):
                break
            if not status.status & reg.SPI_NOT_READY:
                values[index] = data
    return values


def check_slot_cut(info, spi, monitor, commands, checks):
    setting = info["slot_cut"]
    link = setting["link"]
    frames = files.spi_frames(spi)
    values = frame_reads(spi, monitor)
    final = info["final_spi_frame"]

    def pair(offset):
        address = reg.link_register(link, offset)
        reads = [values[i].data for i, f in enumerate(frames)
                 if isinstance(f, files.SpiRead) and f.address == address and i in values]
        return (reads[0], reads[-1]) if len(reads) >= 2 else None

    errors, status = pair(reg.PORT_ERRORS), pair(reg.LINK_STATUS)
    if not checks.expect("slot_cut.counts", errors and status,
                         f"PORT_ERRORS({link}) or LINK_STATUS({link}) was not read before and "
                         f"after the slot reset"):
        return
    cut = (errors[1] >> 24) - (errors[0] >> 24)
    discarded = (status[1] >> 8 & 0xFF) - (status[0] >> 8 & 0xFF)
    checks.expect("slot_cut.cut_count", cut == setting["cut"],
                  f"PORT_ERRORS({link}) bits 31:24 grew by {cut} over the slot reset, "
                  f"{setting['cut']} packet was cut")
    checks.expect("slot_cut.discarded", discarded == setting["discarded"],
                  f"LINK_STATUS({link}) bits 15:8 grew by {discarded} over the slot reset, "
                  f"{setting['discarded']} whole packets waited in the receive FIFO")

    # Kind 3 entries of the drained log
    entries, entry = [], None
    for index, frame in enumerate(frames[final:], final):
        data = values.get(index)
        if data is None:
            continue
        if frame.address == reg.LOG_ENTRY:
            entry = data.data
        elif frame.address == reg.LOG_DETAIL and entry:
            entries.append((entry, data.data))
            entry = None
    dropped = [e for e, d in entries if e >> 28 == reg.LOG_KIND_DROPPED and d & 0x1F == link]
    checks.expect("slot_cut.log", len(dropped) == setting["cut"],
                  f"the error log holds {len(dropped)} kind 3 entries for link {link}, "
                  f"{setting['cut']} packet was cut")

    # The last n + c commands without a reply had no effect, the ones before were taken whole
    silent = [c for c in commands[link] if getattr(c, "reset", None) is not None
              and c.send_end < c.reset.down[link] and (c.reply is None or c.reply.end == "CUT")]
    if cut < 0 or discarded < 0:
        return
    lost = silent[len(silent) - (cut + discarded):] if cut + discarded else []
    for command in silent:
        where = f"link {link}: command at script record {command.position + 1}"
        if command in lost:
            checks.expect("slot_cut.no_effect", not command.words,
                          f"{where} is among the last n + c = {cut + discarded} without a "
                          f"reply, yet {len(command.words)} of its words issued")
        elif command.outcome.accepted and command.outcome.is_write:
            checks.expect("slot_cut.taken_whole", command.complete,
                          f"{where} comes before the last n + c = {cut + discarded} without a "
                          f"reply, yet {len(command.words)} of "
                          f"{len(command.expected_words)} words issued")


QUEUE_BUILDERS = {
    "reply_wrap": build_reply_wrap,
    "reply_burst": build_reply_burst,
    "reset_slot_cut": build_reset_slot_cut,
}
