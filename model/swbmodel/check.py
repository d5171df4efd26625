"""Result checker: ``python3 -m swbmodel.check DIR``."""
import argparse
import json
import sys
from collections import Counter
from dataclasses import dataclass, field
from pathlib import Path

from . import bridge, ecc, files, packet as pk, registers as reg
from .remap import RESERVE_BYTE
from .remap_check import check_final_reads, check_loads, done_writes, make_predictor
from .replay import KIND_REMAP_REFUSED, MAILBOX, Replay
from .resets import ResetPlan, check_registers
from .scenario import RISK_BEGIN, RISK_END

LINKS = 8
DOWNLINKS = 2


def link_count(info):
    """SpaceWire links of a run. In variant B slots 6 and 7 are downlinks."""
    return 6 if info.get("variant") == "B" else LINKS


class Checks:
    """Pass and fail counts per named check, with the failure messages."""

    def __init__(self):
        self.passed = Counter()
        self.failed = Counter()
        self.messages = []
        self.notes = []
        self.coverage = ""
        self.bar_lines = []

    def expect(self, name, condition, message):
        if condition:
            self.passed[name] += 1
        else:
            self.fail(name, message)
        return condition

    def fail(self, name, message):
        self.failed[name] += 1
        self.messages.append(f"{name}: {message}")

    def note(self, message):
        self.notes.append(message)

    @property
    def ok(self):
        return not self.failed and bool(self.passed)

    def summary(self):
        return f"{sum(self.passed.values())} passed, {sum(self.failed.values())} failed"


@dataclass
class Command:
    """One packet of a link script and what the bridge must do with it."""

    link: int
    position: int
    outcome: bridge.Outcome
    at_risk: bool
    after: list = field(default_factory=list)
    words: list = field(default_factory=list)
    reply: files.Received = None
    buffer_lost: bool = False               # a write-buffer word was uncorrectable

    @property
    def transaction_id(self):
        return self.outcome.command.transaction_id

    @property
    def expected_words(self):
        return self.outcome.writes if self.outcome.is_write else self.outcome.reads

    @property
    def complete(self):
        return len(self.words) == len(self.expected_words)

    def trace_indices(self):
        return [w.index for w in self.words]


def read_inputs(directory, checks):
    """Load every file of a run. A missing or unparsable file is a failure."""
    directory = Path(directory)
    loaded = {}

    def load(key, reader, name):
        path = directory / name
        try:
            loaded[key] = reader(path)
            checks.expect("files.read", True, "")
        except FileNotFoundError:
            checks.fail("files.read", f"{name} is missing")
        except files.FormatError as error:
            checks.fail("files.read", str(error))

    load("info", lambda p: json.loads(p.read_text()), "scenario.json")
    load("params", files.read_params, "run.params")
    load("spi", files.read_spi_script, "spi.stim")
    load("flips", files.read_flips, "flips.stim")
    info = loaded.get("info", {})
    for link in range(link_count(info)):
        load(f"stim{link}", files.read_link_script, f"link{link}.stim")
        load(f"rx{link}", files.read_link_monitor, f"link{link}.rx")
    if info.get("variant") == "B":
        for downlink in range(DOWNLINKS):
            load(f"dl_stim{downlink}", files.read_downlink_script, f"dl{downlink}.stim")
            load(f"dl_rx{downlink}", files.read_downlink_monitor, f"dl{downlink}.rx")
    if "copy_resets" in info:
        load("copy_resets", read_copy_resets, "copy_resets.rx")
        place_copy_resets(info, loaded.get("copy_resets", {}), checks)
    load("spi_rx", files.read_spi_monitor, "spi.rx")
    load("spi_polls", files.read_spi_polls, "spi.rx")

    # Writes of kept values take what the bench host read
    if "spi" in loaded and "spi_rx" in loaded:
        try:
            loaded["spi"] = files.resolve_kept(loaded["spi"], loaded["spi_rx"])
        except files.FormatError as error:
            del loaded["spi"]
            checks.fail("files.read", str(error))
    load("trace", files.read_trace, "issue.trc")
    load("log", files.read_sram_log, "sram.log")
    load("image", files.read_sram_image, "sram.img")
    return loaded


# RESETS AT A COPY

# time key of scenario.json that the bench's time replaces, by kind. The soft
# reset's time is that of its SPI frame.
COPY_RESET_KEYS = {"device": "rst_pulse_at_ns", "pll1": "pll1_loss_at_ns", "soft": None}

def read_copy_resets(path):
    """Kind, grant time, reset time and copy_active of every reset that the bench placed at a copy."""
    placed = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 4 or fields[0] not in COPY_RESET_KEYS or fields[3] not in ("0", "1"):
            raise files.FormatError(f"{path}:{number}: expected kind, grant ns, reset ns, 0 or 1")
        placed[fields[0]] = (float(fields[1]), float(fields[2]), fields[3] == "1")
    return placed


def place_copy_resets(info, placed, checks):
    """Take the bench's reset times instead of the generator's estimates."""
    for kind in info["copy_resets"]:
        if kind not in placed:
            checks.fail("remap.reset_cut_copy", f"the {kind} reset placed at a copy never started")
            continue
        if COPY_RESET_KEYS[kind]:
            info[COPY_RESET_KEYS[kind]] = placed[kind][1]


def check_copy_cuts(info, placed, plan, replay, checks):
    """Every reset placed at a copy must meet one granted in the trace and not committed.

    A soft reset waits for the scheduler to drain, so its request must come
    while the bench sees a copy in flight, and the trace must show that copy
    committed before the core reset.
    """
    trace_resets = replay.resets_in_copies
    if len(trace_resets) != len(plan.core_events):
        checks.fail("remap.reset_cut_copy", f"{len(trace_resets)} core resets in the trace, "
                                            f"{len(plan.core_events)} in the run")
        return
    for event, (line, device, _, cut) in zip(plan.core_events, trace_resets):
        if event.kind not in info["copy_resets"]:
            continue
        if event.kind == "soft":
            in_flight = placed.get("soft", (0, 0, False))[2]
            checks.expect("remap.reset_cut_copy", in_flight and not cut,
                          f"the {event.name} was requested with "
                          f"{'a' if in_flight else 'no'} copy in flight and met "
                          f"{'one' if cut else 'none'} at the core reset (trace line {line})")
            continue
        checks.expect("remap.reset_cut_copy", cut and device == (event.kind == "device"),
                      f"the {event.name} was placed to cut a copy in flight and met none "
                      f"(trace line {line})")


def soft_reset_frames(spi):
    frames = files.spi_frames(spi)
    return [i for i, r in enumerate(frames) if isinstance(r, files.SpiWrite)
            and r.address == reg.CONTROL and r.data & reg.CONTROL_SOFT_RESET]


def port_configs(spi, checks):
    configs = [bridge.PortConfig() for _ in range(LINKS)]
    resets = soft_reset_frames(spi)
    for index, record in enumerate(r for r in spi if isinstance(r, files.SpiWrite)):
        split = reg.split_link_register(record.address)
        if split is None or split[0] >= LINKS:
            continue
        link, offset = split
        if offset in (reg.PORT_ADDRESS, reg.WINDOW_BASE, reg.WINDOW_LIMIT) and resets:
            checks.fail("files.scenario", "port configuration and a core reset in one run are "
                                          "not supported by the checker")
        if offset == reg.PORT_ADDRESS:
            configs[link].logical_address = record.data & 0xFF
        elif offset == reg.WINDOW_BASE:
            configs[link].window_base = record.data & 0xFFF000
        elif offset == reg.WINDOW_LIMIT:
            configs[link].window_limit = min(record.data & 0xFFF000, RESERVE_BYTE)
    return configs


def program(link, records, config):
    """Commands of a link script, with the waits that precede each."""
    commands, waits, at_risk = [], {}, False
    for position, record in enumerate(records):
        if isinstance(record, files.Mark):
            at_risk = {RISK_BEGIN: True, RISK_END: False}.get(record.name, at_risk)
        elif isinstance(record, files.WaitReplies):
            waits[link] = max(waits.get(link, 0), record.count)
        elif isinstance(record, files.WaitLink):
            waits[record.link] = max(waits.get(record.link, 0), record.count)
        elif isinstance(record, files.Send):
            outcome = bridge.evaluate(record.raw, record.end, config)
            commands.append(Command(link, position, outcome, at_risk, sorted(waits.items())))
    return commands


def lose_buffer_word(commands, info, checks):
    """The word of the double upset in the first write-buffer entry of its slot.

    It decodes as uncorrectable, so it is never sent to the scheduler and its
    packet replies with status 0x10.
    """
    link = info.get("upset_double_slot")
    if link is None:
        return
    first = next((c for c in commands.get(link, [])
                  if c.outcome.accepted and c.outcome.is_write), None)
    if not checks.expect("files.scenario", first is not None,
                         f"upset_double_slot {link} names a link without an accepted write"):
        return
    first.outcome.writes = first.outcome.writes[1:]
    first.buffer_lost = True


# PROGRAM ORDER

MATCH_RETRIES = 1000


def assign_stream(commands, stream, same):
    """Words of the stream per command, in program order, and the first failure.

    A command at risk takes a prefix of its words, possibly none. When taking
    them leads to a failure, the words may belong to a later command with the
    same addresses, so the most recent at-risk command that started is skipped
    and the walk tried again.
    """
    counts = [0] * len(commands)
    position = index = 0
    starts, tried, first_failure = [], set(), None
    for _ in range(MATCH_RETRIES):
        failure = None
        while index < len(stream):
            while position < len(commands) and \
                    counts[position] == len(commands[position].expected_words):
                position += 1
            if position == len(commands):
                failure = ("extra", index, None)
                break
            command = commands[position]
            if same(stream[index], command.expected_words[counts[position]]):
                if counts[position] == 0 and command.at_risk and (position, index) not in tried:
                    starts.append((position, index, list(counts)))
                counts[position] += 1
                index += 1
            elif command.at_risk:
                position += 1
            else:
                failure = ("stream", index, position)
                break
        if failure is None:
            return counts, position, None
        first_failure = first_failure or (failure, list(counts), position)
        if not starts:
            break
        position, index, counts = starts.pop()
        tried.add((position, index))
        position += 1
    failure, counts, position = first_failure
    return counts, position, failure


def match_stream(name, commands, stream, checks, same):
    """Assign issued words to commands in program order, prefixes only for commands at risk."""
    counts, position, failure = assign_stream(commands, stream, same)
    index = 0
    for command, count in zip(commands, counts):
        command.words.extend(stream[index:index + count])
        index += count
    checks.passed[f"order.{name}_stream"] += index
    if failure is not None:
        kind, index, at = failure
        event = stream[index]
        if kind == "extra":
            checks.fail(f"order.{name}_extra", f"trace line {event.line}: word "
                                               f"{event.address:05x} matches no command")
        else:
            command = commands[at]
            expected = command.expected_words[counts[at]]
            checks.fail(f"order.{name}_stream",
                        f"link {command.link}: trace line {event.line} issues word "
                        f"{event.address:05x}, program order expects word {expected.address:05x} "
                        f"of the command at script record {command.position + 1}")
        return
    for command in commands[position:]:
        # A core reset drops the words of a read or write that have not issued
        reset = getattr(command, "reset", None)
        cut_by_core = command.at_risk and reset is not None and reset.core
        if command.words and not cut_by_core or not command.at_risk:
            checks.expect(f"order.{name}_complete", command.complete,
                          f"link {command.link}: command at script record {command.position + 1} "
                          f"issued {len(command.words)} of {len(command.expected_words)} words")


def same_write(event, expected):
    return (event.address == expected.address and event.mask == expected.mask
            and event.data & bridge.lane_bits(event.mask) == expected.masked_data())


def same_read(event, expected):
    return event.address == expected.address


def check_program_order(commands, replay, checks):
    for link, link_commands in commands.items():
        writes = [c for c in link_commands if c.outcome.accepted and c.outcome.is_write]
        reads = [c for c in link_commands if c.outcome.accepted and c.outcome.is_read]
        match_stream("write", writes, replay.write_streams[link], checks, same_write)
        match_stream("read", reads, replay.read_streams[8 + link], checks, same_read)
        for command in writes:
            tags = {w.tag for w in command.words}
            checks.expect("order.tag", len(tags) <= 1,
                          f"link {link}: words of one packet carry tags {sorted(tags)}")

        # Overlapping reads and writes of one slot keep program order. Each word is
        # compared with the nearest earlier word of the other kind on each lane, the
        # rest follows from the order of each stream.
        last_word = {}
        for command in link_commands:
            expected = {e.address: e for e in command.expected_words}
            is_write = command.outcome.is_write
            for word in command.words:
                lanes = word.mask if is_write else expected[word.address].lanes
                for lane in range(8):
                    if not lanes >> lane & 1:
                        continue
                    earlier = last_word.get((word.address, lane, not is_write))
                    if earlier is not None:
                        checks.expect("order.same_slot_overlap", earlier.index < word.index,
                                      f"link {link}: trace line {word.line} passes the earlier "
                                      f"overlapping command of trace line {earlier.line}")
                    last_word[word.address, lane, is_write] = word


def check_waits(commands, replies_by_link, checks):
    """A command sent after a reply arrived issues after that reply's command."""
    latest = {}
    for link, arrivals in replies_by_link.items():
        prefix, best = [(-1, None)], (-1, None)
        for command in arrivals:
            if command is not None and command.words:
                last = max(command.trace_indices())
                if last > best[0]:
                    best = (last, command)
            prefix.append(best)
        latest[link] = prefix
    for link_commands in commands.values():
        for command in link_commands:
            if not command.words:
                continue
            first = min(command.trace_indices())
            for other_link, count in command.after:
                prefix = latest.get(other_link, [(-1, None)])
                last, earlier = prefix[min(count, len(prefix) - 1)]
                if earlier is None:
                    continue
                checks.expect("order.after_reply", last < first,
                              f"link {command.link}: command at script record "
                              f"{command.position + 1} issues at trace line "
                              f"{command.words[0].line} before link {earlier.link}'s "
                              f"replied command of script record {earlier.position + 1}")


# REPLIES

def expected_reply(command):
    """Expected reply bytes and end marker, and how many bytes of them are known."""
    outcome = command.outcome
    if not outcome.accepted or outcome.is_write:
        failed = any(w.entry.dropped for w in command.words) or command.buffer_lost
        raw, end = bridge.write_reply(outcome, failed)
        return raw, end, len(raw)
    values, failed = {}, False
    for word in command.words:
        values[word.address] = word.expected if word.expected is not None else 0
        failed |= word.status in ("U", "R")
    known_words = {w.address for w in command.words}
    if not command.complete:
        for expected in outcome.reads:
            values.setdefault(expected.address, 0)
    raw, end = bridge.read_reply(outcome, values, failed)
    known = pk.REPLY_HEADER_BYTES
    for offset in range(outcome.command.length):
        if (outcome.command.address + offset) >> 3 not in known_words:
            break
        known += 1
    return raw, end, known if not command.complete else len(raw)


def check_replies(link, commands, monitor, may_drop, checks):
    """Match received replies to commands in order and compare them byte by byte."""
    expecting = [c for c in commands if c.outcome.kind == bridge.REPLY]
    arrivals = []
    position = 0
    for record in monitor:
        if isinstance(record, files.LinkEvent):
            if record.kind == "down":
                checks.expect("link.unexpected_drop", may_drop,
                              f"link {link}.rx line {record.line}: link went down")
            continue
        transaction_id = record.raw[4] << 8 | record.raw[5] if len(record.raw) >= 6 else None
        found = next((index for index in range(position, len(expecting))
                      if expecting[index].transaction_id == transaction_id), None)
        if found is not None:
            for skipped in expecting[position:found]:
                checks.expect("reply.missing", skipped.at_risk,
                              f"link {link}: no reply to the command at script record "
                              f"{skipped.position + 1} (transaction ID "
                              f"{skipped.transaction_id}) before link{link}.rx line {record.line}")
        if found is None and transaction_id is None and record.end == "CUT" \
                and position < len(expecting):
            # Cut before its transaction ID, so it can only be the next reply
            found = position
        if found is None:
            checks.fail("reply.order", f"link{link}.rx line {record.line}: reply with "
                                       f"transaction ID {transaction_id} was not expected here")
            arrivals.append(None)
            continue
        command = expecting[found]
        position = found + 1
        command.reply = record
        arrivals.append(command)
        compare_reply(link, command, record, checks)
    for command in expecting[position:]:
        checks.expect("reply.missing", command.at_risk,
                      f"link {link}: no reply to the command at script record "
                      f"{command.position + 1} (transaction ID {command.transaction_id})")
    return arrivals


def compare_reply(link, command, record, checks):
    where = f"link{link}.rx line {record.line}"
    outcome = command.outcome
    if outcome.accepted and not command.complete and record.end != "CUT":
        checks.fail("reply.before_issue", f"{where}: reply to a command that issued "
                                          f"{len(command.words)} of "
                                          f"{len(command.expected_words)} words")
        return
    raw, end, known = expected_reply(command)
    if record.end == "CUT":
        checks.expect("reply.cut_allowed", command.at_risk,
                      f"{where}: reply cut by a link drop outside a planned drop")
        limit = min(len(record.raw), known)
        checks.expect("reply.bytes", record.raw[:limit] == raw[:limit],
                      f"{where}: cut reply differs from the expected one at byte "
                      f"{first_difference(record.raw[:limit], raw[:limit])}")
        return
    if not checks.expect("reply.bytes", record.raw == raw,
                         f"{where}: reply differs from the expected one at byte "
                         f"{first_difference(record.raw, raw)} ({describe(record.raw, raw)})"):
        return
    checks.expect("reply.end", record.end == end, f"{where}: reply ends with {record.end}, "
                                                  f"expected {end}")


def first_difference(actual, expected):
    for index, (a, b) in enumerate(zip(actual, expected)):
        if a != b:
            return index
    return min(len(actual), len(expected))


def describe(actual, expected):
    index = first_difference(actual, expected)
    if actual == expected:
        return "equal"
    if len(actual) != len(expected):
        return f"{len(actual)} bytes, expected {len(expected)}"
    return f"{actual[index]:02x}, expected {expected[index]:02x}"


# SPI, COUNTERS AND LOG

def check_spi(spi, monitor, info, replay, commands, checks, plan=None, polls=()):
    polls = [p for p in polls if isinstance(p, files.SpiPollDone)]
    frames = files.spi_frames(spi)
    asked = [r for r in spi if isinstance(r, files.SpiPoll)]
    if not checks.expect("spi.poll", len(polls) == len(asked),
                         f"spi.stim has {len(asked)} polls, spi.rx ends {len(polls)}"):
        return
    for poll, done in zip(asked, polls):
        checks.expect("spi.poll", poll.address == done.address,
                      f"spi.rx line {done.line}: poll of {done.address:04x}, spi.stim polls "
                      f"{poll.address:04x}")
    resets = soft_reset_frames(spi)
    final = info.get("final_spi_frame", len(frames))
    epoch = replay.epoch
    events = [e for e in replay.events if e.epoch == epoch]
    corrected = sum(e.status == "S" for e in events)
    uncorrectable = sum(e.status == "U" for e in events)

    records = iter(monitor)
    log_count, popped, last_count, pending_entry, lost = 0, [], None, None, 0
    for index, frame in enumerate(frames):
        status = next(records, None)
        if not checks.expect("spi.frames", isinstance(status, files.SpiStatus),
                             f"spi.rx has no status line for frame {index + 1}"):
            return
        after_reset = index - 1 in resets
        allowed = reg.SPI_STATUS_FIXED | reg.SPI_IRQ_PENDING
        if after_reset:
            allowed |= reg.SPI_NOT_READY | reg.SPI_NOT_ACKNOWLEDGED | reg.SPI_MET_RESET
        if plan is not None and index in plan.not_ready_allowed:
            allowed |= reg.SPI_NOT_READY
        if plan is not None and index in plan.bits_allowed:
            allowed |= reg.SPI_NOT_ACKNOWLEDGED | reg.SPI_MET_RESET
        checks.expect("spi.status", status.status & ~allowed == 0
                      and status.status & 0xC0 == 0x80,
                      f"spi.rx line {status.line}: status {status.status:02x} on frame "
                      f"{index + 1}")
        ready = not status.status & reg.SPI_NOT_READY
        if not isinstance(frame, files.SpiRead):
            if index >= final and frame.address == reg.LOG_POP and pending_entry is not None:
                popped.append(pending_entry)
                pending_entry = None
            continue
        data = next(records, None)
        if not checks.expect("spi.frames", isinstance(data, files.SpiData)
                             and data.address == frame.address,
                             f"spi.rx has no read line for frame {index + 1} "
                             f"(R {frame.address:04x})"):
            return
        if not ready:
            continue
        if frame.expect is not None:
            checks.expect("spi.read_value", data.data == frame.expect,
                          f"spi.rx line {data.line}: {frame.address:04x} reads {data.data:08x}, "
                          f"expected {frame.expect:08x}")
        if index < final:
            continue

        # Final reads, predicted from the trace and the scripts
        address = data.address
        if address == reg.EDAC_CORRECTED:
            checks.expect("edac.corrected", data.data == corrected,
                          f"EDAC_CORRECTED reads {data.data}, the trace has {corrected} "
                          f"corrected decodes")
        elif address == reg.EDAC_UNCORRECTABLE:
            checks.expect("edac.uncorrectable", data.data == uncorrectable,
                          f"EDAC_UNCORRECTABLE reads {data.data}, the trace has "
                          f"{uncorrectable} uncorrectable decodes")
        elif address == reg.LOG_COUNT:
            last_count = data.data
            log_count = data.data & 0x1F
        elif address == reg.REMAP_LOG_LOST:
            lost = data.data
        elif address == reg.LOG_ENTRY and log_count:
            pending_entry = [data.data, None]
        elif address == reg.LOG_DETAIL and pending_entry is not None:
            pending_entry[1] = data.data
        elif reg.split_link_register(address) and frame.expect is None:
            check_port_register(address, data, commands, resets, checks,
                                info.get("slot_cut", {}).get("sent_whole", {}))
    checks.expect("spi.frames", next(records, None) is None, "spi.rx has more lines than frames")
    check_log(popped, last_count, events, commands, checks,
              plan.optional_drops() if plan is not None else None, lost)
    least = info.get("log_lost_least", 0)
    if least:
        checks.expect("log.lost_seen", lost >= least,
                      f"REMAP_LOG_LOST reads {lost}, the scenario needs at least {least}")

    # The queue holds four refusals before any is lost
    refusals = sum(e.kind == KIND_REMAP_REFUSED for e in events)
    checks.expect("log.lost_bound", lost <= max(0, refusals - 4),
                  f"REMAP_LOG_LOST reads {lost}, the policy gives {refusals} refusals")


def check_port_register(address, data, commands, resets, checks, cut_whole=None):
    """PORT_ERRORS from the script, with ``cut_whole`` packets per link that
    the script sends whole and a slot reset cuts."""
    link, offset = reg.split_link_register(address)
    if offset != reg.PORT_ERRORS or resets or link not in commands:
        return
    kinds = Counter(c.outcome.kind for c in commands[link])
    kinds[bridge.DROPPED] += (cut_whole or {}).get(str(link), 0)
    crc = sum(c.outcome.status == pk.DATA_CRC_ERROR for c in commands[link]
              if c.outcome.kind == bridge.REPLY)
    expected = {"discarded header": (kinds[bridge.DISCARD], 0),
                "data CRC": (crc, 8), "dropped partial packet": (kinds[bridge.DROPPED], 24)}
    for name, (count, shift) in expected.items():
        value = data.data >> shift & 0xFF
        checks.expect("port.errors", value == min(count, 255),
                      f"PORT_ERRORS({link}) counts {value} {name}, the script has {count}")


def check_log(popped, last_count, events, commands, checks, optional_drops=None, lost=0):
    def word_pair(event):
        return (reg.log_entry_word(event.address, event.syndrome, event.kind),
                reg.log_detail_word(event.requester, event.slots) | event.extra)

    # The policy's refusals come some cycles after the decode that caused them,
    # so they are matched in their own order. Up to ``lost`` of them
    # (REMAP_LOG_LOST) may be missing, each counted instead of logged.
    expected = [word_pair(e) for e in events if e.kind != KIND_REMAP_REFUSED]
    refusals = [word_pair(e) for e in events if e.kind == KIND_REMAP_REFUSED]
    refusal_cursor = 0
    skipped = 0
    drops = Counter(link for link, link_commands in commands.items()
                    for c in link_commands if c.outcome.kind == bridge.DROPPED)
    overflow = last_count is not None and last_count & reg.LOG_OVERFLOW
    cursor = 0
    for entry, detail in popped:
        kind = entry >> 28 & 0xF
        if kind == KIND_REMAP_REFUSED:
            if overflow:
                while refusal_cursor < len(refusals) and refusals[refusal_cursor] != (entry, detail):
                    refusal_cursor += 1
            while skipped < lost and refusal_cursor < len(refusals) \
                    and refusals[refusal_cursor] != (entry, detail):
                refusal_cursor += 1
                skipped += 1
            if checks.expect("log.refusal", refusal_cursor < len(refusals)
                             and refusals[refusal_cursor] == (entry, detail),
                             f"log entry {entry:08x} {detail or 0:08x} (remap refused), expected "
                             + (f"{refusals[refusal_cursor][0]:08x} {refusals[refusal_cursor][1]:08x}"
                                if refusal_cursor < len(refusals) else "no refusal")):
                refusal_cursor += 1
            continue
        if kind == reg.LOG_KIND_DROPPED:
            link = detail & 0x1F
            if drops[link] <= 0 and optional_drops and optional_drops[link] > 0:
                # a packet cut by a link-side reset
                optional_drops[link] -= 1
                checks.expect("log.dropped", True, "")
                continue
            checks.expect("log.dropped", drops[link] > 0,
                          f"log entry for a dropped packet on link {link} that the scripts "
                          f"do not drop")
            drops[link] -= 1
            continue
        if overflow:
            while cursor < len(expected) and expected[cursor] != (entry, detail):
                cursor += 1
        if checks.expect("log.entry", cursor < len(expected) and expected[cursor] == (entry, detail),
                         f"log entry {entry:08x} {detail or 0:08x}, expected "
                         + (f"{expected[cursor][0]:08x} {expected[cursor][1]:08x}"
                            if cursor < len(expected) else "no more entries")):
            cursor += 1
    if last_count is not None and last_count & 0x1F == 0 and not overflow:
        checks.expect("log.complete", cursor == len(expected),
                      f"log held {cursor} error entries, the trace has {len(expected)}")
        checks.expect("log.complete", not +drops,
                      f"log lacks dropped-packet entries for links {sorted(+drops)}")
        checks.expect("log.complete", refusal_cursor - skipped + lost == len(refusals),
                      f"log held {refusal_cursor - skipped} remap refusals and REMAP_LOG_LOST "
                      f"counts {lost}, the policy gives {len(refusals)}")


# SRAM IMAGE AND FLIPS

def check_image(image, replay, flips, checks):
    checks.expect("image.words", set(image) == replay.written,
                  f"sram.img lists {len(image)} words, the SRAM log wrote {len(replay.written)}")
    for physical, word in sorted(image.items()):
        stored = replay.sram.get(physical)
        if not checks.expect("image.word", stored == word,
                             f"sram.img word {physical:05x} is {word:018x}, replay holds "
                             f"{stored if stored is not None else 0:018x}"):
            continue
        # A word that its spare replaced, and a retired spare, hold stale data.
        # So does a word that the SRAM test engine wrote last.
        if physical in replay.engine_words:
            continue
        address = replay.logical_of(physical)
        if address is None:
            continue
        decoded = ecc.decode_word(word)
        stuck_mask = replay.stuck.get(address, (0, 0))[0]
        if decoded.status == ecc.CORRECTED and stuck_mask:
            # a stuck bit stays wrong whatever the fix queue writes back
            error = word ^ ecc.encode_word(decoded.data)
            if checks.expect("image.single_flip_left", error & ~stuck_mask == 0,
                             f"word {address:05x} still holds a single flip outside its stuck "
                             f"bits at the end of the run") and address in replay.logical:
                checks.expect("image.data", decoded.data == replay.logical[address],
                              f"word {address:05x} ends as {decoded.data:016x}, the last write "
                              f"in the trace left {replay.logical[address]:016x}")
        elif decoded.status == ecc.CORRECTED:
            checks.fail("image.single_flip_left", f"word {address:05x} still holds a single "
                                                  f"flip at the end of the run")
        elif decoded.status == ecc.CLEAN and address in replay.logical:
            checks.expect("image.data", decoded.data == replay.logical[address],
                          f"word {address:05x} ends as {decoded.data:016x}, the last write in "
                          f"the trace left {replay.logical[address]:016x}")
        elif decoded.status == ecc.UNCORRECTABLE:
            checks.note(f"word {address:05x} ends uncorrectable")

    planned = [(f.word, f.mask) for f in flips if isinstance(f, files.Flip)]
    logged = [(f.word, f.mask) for f in replay.flips]
    checks.expect("flips.applied", logged == planned,
                  f"sram.log shows {len(logged)} flips, flips.stim has {len(planned)}")
    for fate in replay.flips:
        weight = bin(fate.mask).count("1")
        checks.note(f"flip of {weight} bit(s) in word {fate.word:05x}: {fate.outcome}")

    planned = [(f.word, f.bit, f.value) for f in flips if isinstance(f, files.StuckBit)]
    logged = [(r.address, r.word.bit_length() - 1, r.value) for r in replay.stuck_bits]
    if planned or logged:
        checks.expect("stuck.applied", logged == planned,
                      f"sram.log shows {len(logged)} stuck bits, flips.stim has {len(planned)}")
    for address, bit, value in logged:
        statuses = Counter(e.status for e in replay.events if e.address == address)
        checks.note(f"word {address:05x} bit {bit} stuck at {value}: {statuses['S']} corrected "
                    f"and {statuses['U']} uncorrectable decodes")


# MAIN

def check_directory(directory):
    """Run every check on a run directory and return the Checks object."""
    checks = Checks()
    loaded = read_inputs(directory, checks)
    if checks.failed:
        return checks
    info, spi = loaded["info"], loaded["spi"]
    if info.get("line_fault"):
        from .bringup import check_line_fault
        check_line_fault(directory, info, loaded, checks)
        return checks
    links = link_count(info)
    configs = port_configs(spi, checks)
    commands = {link: program(link, loaded[f"stim{link}"], configs[link]) for link in range(links)}
    lose_buffer_word(commands, info, checks)

    plan = ResetPlan(directory, info, spi, loaded["params"], loaded, commands, checks)

    writes = done_writes(spi, loaded["spi_rx"], loaded["spi_polls"])
    policy, clock = make_predictor(directory, info, loaded["params"], spi, loaded["spi_rx"],
                                   loaded["spi_polls"], checks)
    replay = Replay(loaded["trace"], loaded["log"], checks, plan.async_core_resets, policy,
                    engine=bool(info.get("engine"))).run()
    check_loads(spi, writes, replay, checks, clock, policy)
    if info.get("copy_resets"):
        check_copy_cuts(info, loaded.get("copy_resets", {}), plan, replay, checks)
    check_program_order(commands, replay, checks)
    mailbox = replay.write_streams[MAILBOX] + replay.read_streams[MAILBOX]
    checks.expect("order.mailbox", not mailbox or any(
        isinstance(r, files.SpiWrite) and r.address == reg.MB_CONTROL for r in spi),
        f"trace line {mailbox[0].line if mailbox else 0}: mailbox access without a mailbox "
        f"command in spi.stim")

    if "reply_queue" in info:
        from .queue_scenarios import check_reply_queue
        check_reply_queue(directory, info, commands, checks)

    resets = bool(soft_reset_frames(spi))
    replies = {}
    for link in range(links):
        stim = loaded[f"stim{link}"]
        may_drop = resets or any(isinstance(r, files.DropAfter)
                                 or isinstance(r, files.Send) and r.end in (pk.DROP, pk.PERR)
                                 for r in stim) or link in plan.dropping_links
        replies[link] = check_replies(link, commands[link], loaded[f"rx{link}"], may_drop, checks)
    check_waits(commands, replies, checks)
    plan.check_commands(replay)
    plan.check_trace(replay, loaded["trace"], loaded["params"])
    plan.check_spi(spi, loaded["spi_rx"])
    check_spi(spi, loaded["spi_rx"], info, replay, commands, checks, plan, loaded["spi_polls"])
    check_registers(spi, loaded["spi_rx"], plan, len(commands), checks)
    check_final_reads(spi, loaded["spi_rx"], loaded["spi_polls"], info, replay, clock, writes,
                      checks)
    check_image(loaded["image"], replay, loaded["flips"], checks)
    if info.get("variant") == "B":
        from .downlink import check_downlinks
        check_downlinks(info, spi, loaded, replay, checks, directory)
    if "load" in info:
        from .load import check_load
        check_load(directory, info, loaded, commands, replies, checks, replay)
    if info.get("engine") or any(isinstance(r, files.SpiScan) for r in spi):
        from .bringup import check_bringup
        check_bringup(directory, info, spi, loaded, replay, checks)
    if "slot_cut" in info:
        from .queue_scenarios import check_slot_cut
        check_slot_cut(info, spi, loaded["spi_rx"], commands, checks)
    checks.coverage = coverage(replay)
    return checks


def coverage(replay):
    ops = Counter(e.op for e in replay.entries)
    merges = sum(len(e.words) - (e.op in ("M", "W")) for e in replay.entries)
    statuses = Counter(e.status for e in replay.events)
    return (f"trace: {ops['M']} partial writes, {ops['W']} full writes, {merges} merges, "
            f"{ops['S']} scrubs, {ops['F']} fixes, {ops['C']} copies, {statuses['S']} corrected "
            f"and {statuses['U']} uncorrectable decodes, {statuses['R']} refused accesses, "
            f"{replay.epoch} core resets{resets_in_copies(replay)}")


def resets_in_copies(replay):
    """What each reset met of the copies: those waiting, and one granted and not committed."""
    if not any(waiting or cut for _, _, waiting, cut in replay.resets_in_copies):
        return ""
    parts = [f"{'device' if device else 'core'} reset at trace line {line}: {waiting} waiting, "
             f"{'one' if cut else 'none'} in flight"
             for line, device, waiting, cut in replay.resets_in_copies]
    return "; copies at the resets: " + ", ".join(parts)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m swbmodel.check",
                                     description="check the result files of a run")
    parser.add_argument("directory")
    parser.add_argument("--limit", type=int, default=40, help="failure messages to print")
    parser.add_argument("--notes", action="store_true", help="print flip fates and notes")
    args = parser.parse_args(argv)
    checks = check_directory(args.directory)
    for message in checks.messages[:args.limit]:
        print(f"FAIL {message}")
    if len(checks.messages) > args.limit:
        print(f"... {len(checks.messages) - args.limit} more failures")
    if args.notes:
        for note in checks.notes:
            print(f"note: {note}")
    for name in sorted(checks.failed):
        print(f"  {name}: {checks.failed[name]} failed, {checks.passed[name]} passed")
    for line in checks.bar_lines:
        print(line)
    if checks.coverage:
        print(checks.coverage)
    verdict = "PASS" if checks.ok else "FAIL"
    print(f"{verdict} {args.directory}: {checks.summary()}")
    return 0 if checks.ok else 1


if __name__ == "__main__":
    sys.exit(main())
