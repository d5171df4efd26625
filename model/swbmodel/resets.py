"""What each reset keeps and loses, checked from the result files of a run.

Resets come from scenario.json (device reset pulse, PLL lock losses) and from
the SPI script (soft reset, link disable, slot reset). The node logs the time
of every script mark, so a command followed by a mark has a known send time.
"""
import re
from collections import Counter
from dataclasses import dataclass, field
from pathlib import Path

from . import bridge, files, registers as reg
from .emulate import CORE_NS, INIT_CYCLES_PER_WORD

ACCEPTED_MARK = "accepted"
PACKET_MARK = "p"

# Bench SPI host timing (ns): chip-select setup, bit period, the part of the
# gap after the last rising edge that the setup does not cover, and half of
# the random stretch of up to one core period
SPI_SETUP_NS = 25
SPI_BIT_NS = 50
SPI_GAP_NS = 175
SPI_RANDOM_NS = 5.5

# Windows (ns) in which a link must see a reset, and the longest restart after
# the cause has gone (ErrorReset, ErrorWait and a slow start at 10 Mb/s)
DOWN_WITHIN_NS = 10000
RESTART_NS = 40000
SPI_SLACK_NS = 5000

MARK_LINE = re.compile(r"#\s+(\d+)\s+F\s+(\S+)\s*$")

NAMES = {"device": "device reset", "pll1": "PLL 1 lock loss", "pll2": "PLL 2 lock loss",
         "link": "link disable", "slot": "slot reset", "soft": "soft reset"}


@dataclass
class ResetEvent:
    """One reset as the run applies it. Times are in ns of the bench."""

    kind: str
    start: float
    end: float
    links: tuple
    core: bool
    memory: bool = False
    down: dict = field(default_factory=dict)
    up: dict = field(default_factory=dict)

    @property
    def name(self):
        return f"{NAMES[self.kind]} at {self.start / 1000:.1f} us"


def spi_frame_times(spi, polls=()):
    """Start and end of every SPI frame as the bench host runs the script.

    A poll lasts until the end that the host logged for it in spi.rx. Frames
    after a poll with no logged end never ran and get no time.
    """
    now, last_rise, times = 0.0, -SPI_GAP_NS, []
    ends = iter([p for p in polls if isinstance(p, files.SpiPollDone)])
    # an H frame ends one bit after the edge that the bench released
    released = iter([p.edge for p in polls if isinstance(p, files.SpiHoldDone)])
    for record in spi:
        if isinstance(record, files.Delay):
            now += record.ns
            continue
        if isinstance(record, files.SpiPoll):
            done = next(ends, None)
            if done is None:
                break
            now = max(now, done.end)
            last_rise = now - SPI_BIT_NS
            continue
        bits = 64 if isinstance(record, files.SpiRead) else 56
        start = max(now, last_rise + SPI_GAP_NS + SPI_RANDOM_NS)
        last_rise = start + SPI_SETUP_NS + (bits - 1) * SPI_BIT_NS
        if isinstance(record, files.SpiWrite) and record.held:
            edge = next(released, None)
            if edge is None:
                break
            last_rise = max(last_rise, edge)
        now = last_rise + SPI_BIT_NS
        times.append((start, now))
    return times


def reset_events(info, spi, params, links, polls=()):
    """Every reset of the run in time order."""
    all_links = tuple(range(links))
    init_ns = params.get("INIT_WORDS", 0) * INIT_CYCLES_PER_WORD * CORE_NS
    events = []
    if info.get("rst_pulse_at_ns"):
        start = info["rst_pulse_at_ns"]
        end = start + info.get("rst_pulse_ns", 2000) + init_ns

        # The links stay held until the host releases them again, which a host
        # that restores the remap table does only after its loads
        for record, (_, frame_end) in zip(files.spi_frames(spi), spi_frame_times(spi, polls)):
            if isinstance(record, files.SpiWrite) and record.address == reg.REMAP_CONTROL \
                    and record.data & reg.REMAP_RELEASE and frame_end > start:
                end = max(end, frame_end)
                break
        events.append(ResetEvent("device", start, end, all_links, core=True, memory=True))
    loss = info.get("pll_loss_ns", 2000)
    if info.get("pll1_loss_at_ns"):
        start = info["pll1_loss_at_ns"]
        events.append(ResetEvent("pll1", start, start + loss, all_links, core=True))
    if info.get("pll2_loss_at_ns"):
        start = info["pll2_loss_at_ns"]
        events.append(ResetEvent("pll2", start, start + loss, all_links, core=False))

    frames = files.spi_frames(spi)
    held = {}
    releases = [end for record, (_, end) in zip(frames, spi_frame_times(spi, polls))
                if isinstance(record, files.SpiWrite) and record.address == reg.REMAP_CONTROL
                and record.data & reg.REMAP_RELEASE]

    def released(time):
        # Links that the release still holds are down already and cannot drop
        device = info.get("rst_pulse_at_ns")
        since = device if device is not None and device < time else 0
        return any(since < release < time for release in releases)

    for event in events:
        if event.kind == "pll1" and not released(event.start):
            event.links = ()
    for record, (_, end) in zip(frames, spi_frame_times(spi, polls)):
        if not isinstance(record, files.SpiWrite):
            continue
        if record.address == reg.CONTROL and record.data & reg.CONTROL_SOFT_RESET:
            events.append(ResetEvent("soft", end, end, all_links if released(end) else (),
                                     core=True))
            continue
        split = reg.split_link_register(record.address)
        if split is None or split[1] != reg.LINK_CONTROL or split[0] >= links:
            continue
        link, value = split[0], record.data & 3
        if value != 1 and link not in held:
            held[link] = ResetEvent("link" if value == 0 else "slot", end, None, (link,),
                                    core=False)
        elif value == 1 and link in held:
            event = held.pop(link)
            event.end = end
            events.append(event)
    for event in held.values():
        event.end = float("inf")
        events.append(event)
    return sorted(events, key=lambda e: e.start)


def read_link_marks(path):
    """Times of the script marks that the node logs as comments of its monitor."""
    marks = []
    for line in Path(path).read_text().splitlines():
        found = MARK_LINE.match(line.strip())
        if found:
            marks.append((int(found.group(1)), found.group(2)))
    return marks


@dataclass
class Timing:
    """Send time of a command, from the mark right after it."""

    end: float
    accepted: bool


def command_timing(records, marks):
    """Timing of every packet that a mark follows at once, by script position.

    The node logs a mark when it reaches it, which for a mark right after a
    packet is when the packet's last character has left.
    """
    positions = [i for i, r in enumerate(records) if isinstance(r, files.Mark)]
    times = {}
    if len(marks) < len(positions):
        # the node stops logging at the end of the run; later marks were never reached
        positions = positions[:len(marks)]
    for number, position in enumerate(positions):
        times[position] = marks[number][0]
    timing, previous_mark = {}, None
    for index, record in enumerate(records):
        if isinstance(record, files.Mark):
            previous_mark = record.name
            continue
        if not isinstance(record, files.Send):
            continue
        if index + 1 in times:
            timing[index] = Timing(times[index + 1], previous_mark == ACCEPTED_MARK)
        previous_mark = None
    return timing


class ResetPlan:
    """Reset events of a run, the link intervals they cause and the commands they cut."""

    def __init__(self, directory, info, spi, params, loaded, commands, checks):
        self.checks = checks
        self.reinits = info.get("reinits")
        self.links = len(commands)
        self.polls = loaded.get("spi_polls", [])
        self.events = reset_events(info, spi, params, self.links, self.polls)
        self.core_events = [e for e in self.events if e.core]
        self.directory = Path(directory)
        self.timing = {}
        self.marked = set()
        self.intervals = {}
        self.not_ready_allowed = set()
        self.bits_allowed = set()
        self.register_resets = set()
        for link in range(self.links):
            records = loaded[f"stim{link}"]
            marks = read_link_marks(self.directory / f"link{link}.rx")
            self.timing[link] = command_timing(records, marks)
            if any(isinstance(r, files.Mark) and r.name == PACKET_MARK for r in records):
                self.marked.add(link)
            self.intervals[link] = down_intervals(loaded[f"rx{link}"])
        self.match_links()
        self.classify(commands)

    @property
    def dropping_links(self):
        return {link for event in self.events for link in event.links}

    def optional_drops(self):
        """Dropped-packet log entries that a link-side reset may add, per link."""
        counts = Counter()
        for event in self.events:
            if not event.core:
                counts.update({link: 2 for link in event.links})
        return counts

    @property
    def async_core_resets(self):
        return any(e.kind in ("device", "pll1") for e in self.events)

    # LINKS

    def match_links(self):
        """Pair every reset with the down and up of each link it covers."""
        checks = self.checks
        used = {link: set() for link in range(self.links)}
        for event in self.events:
            for link in event.links:
                down = next(((d, u) for d, u in self.intervals[link]
                             if event.start - 1000 <= d <= event.start + DOWN_WITHIN_NS
                             and d not in used[link]), None)
                if not checks.expect("reset.link_down", down is not None,
                                     f"link {link}: no link drop within "
                                     f"{DOWN_WITHIN_NS / 1000:.0f} us of the {event.name}"):
                    continue
                used[link].add(down[0])
                event.down[link], event.up[link] = down
                checks.expect("reset.link_held", down[1] >= event.end,
                              f"link {link}: up again at {down[1] / 1000:.1f} us, before the "
                              f"cause of the {event.name} went at {event.end / 1000:.1f} us")
                if event.end != float("inf"):
                    checks.expect("reset.link_restart", down[1] <= event.end + RESTART_NS,
                                  f"link {link}: not up again within {RESTART_NS / 1000:.0f} us "
                                  f"of the end of the {event.name}")
        for link in self.dropping_links:
            for down, _ in self.intervals[link]:
                checks.expect("reset.unexpected_drop", down in used[link],
                              f"link {link}: drop at {down / 1000:.1f} us matches no reset")

    def classify(self, commands):
        """Mark commands that a reset may cut. Commands sent after it must be served."""
        self.before, self.cut, self.after = [], [], []
        for link, link_commands in commands.items():
            events = [e for e in self.events if link in e.down]
            if not events:
                continue
            for command in link_commands:
                timing = self.timing[link].get(command.position)
                if timing is None:
                    continue
                command.send_end = timing.end
                command.accepted_mark = timing.accepted
                command.reset = None
                for event in events:
                    down, up = event.down[link], event.up[link]
                    if timing.end < down:
                        command.reset = event
                        self.before.append(command)
                        break
                    if timing.end <= up:
                        command.reset = event
                        self.cut.append(command)
                        break
                else:
                    command.at_risk = False
                    continue
                command.at_risk = True
            for event in events if link in self.marked else ():
                first = next((c for c in link_commands if getattr(c, "send_end", -1)
                              > event.up[link] and c.outcome.kind == bridge.REPLY), None)
                if first is not None:
                    self.after.append((event, first))
                self.checks.expect("reset.first_access", first is not None,
                                   f"link {link}: no command sent after the {event.name}")

    # CHECKS AFTER THE REPLAY

    def check_commands(self, replay):
        checks = self.checks
        for command in self.before:
            event = command.reset
            where = (f"link {command.link}: command at script record {command.position + 1} "
                     f"sent before the {event.name}")
            reply = command.reply
            if reply is not None and reply.end != "CUT":
                checks.expect("reset.stale_reply", reply.time <= event.down[command.link],
                              f"{where} is answered at {reply.time / 1000:.1f} us, after the "
                              f"link went down")
            if not (command.outcome.accepted and command.outcome.is_write):
                continue
            issued, total = len(command.words), len(command.expected_words)
            if event.core:
                boundary = self.epoch_start(event, replay)
                late = [w for w in command.words if boundary is not None and w.index >= boundary]
                checks.expect("reset.write_lost", not late,
                              f"{where}: {len(late)} of its words issue after the core reset")
            else:
                checks.expect("reset.write_drained", issued in (0, total),
                              f"{where}: {issued} of {total} words issued, an accepted write "
                              f"must drain whole")
                if command.accepted_mark:
                    checks.expect("reset.accepted_write", issued == total,
                                  f"{where}: accepted before the reset, but {issued} of {total} "
                                  f"words issued")
        for command in self.cut:
            checks.expect("reset.cut_command", not command.words and command.reply is None,
                          f"link {command.link}: command at script record "
                          f"{command.position + 1} was cut by the {command.reset.name}, yet "
                          f"{len(command.words)} words issued"
                          + (" and it was answered" if command.reply is not None else ""))
        for event, command in self.after:
            checks.expect("reset.first_access", command.reply is not None
                          and command.reply.end != "CUT" and command.complete,
                          f"link {command.link}: the first command after the {event.name} "
                          f"(script record {command.position + 1}) is not served whole")

    def epoch_start(self, event, replay):
        """Trace index at which the core reset of ``event`` restarted the cycle count."""
        number = self.core_events.index(event) + 1
        if number < len(replay.epoch_starts):
            return replay.epoch_starts[number]
        return None

    def check_trace(self, replay, trace, params):
        """One cycle-count restart per core reset, and the initialisation only where due."""
        checks = self.checks
        checks.expect("reset.core_resets", replay.epoch == len(self.core_events),
                      f"the trace restarts its cycle count {replay.epoch} times, the run has "
                      f"{len(self.core_events)} core resets")
        words = params.get("INIT_WORDS", 0)
        memory = [True] + [e.memory for e in self.core_events]
        if self.reinits is not None:
            from .bringup import check_init_runs
            check_init_runs(replay, trace, words, memory, self.reinits, checks)
            return
        bounds = list(replay.epoch_starts) + [len(trace)]
        for epoch in range(min(len(bounds) - 1, len(memory))):
            grants = [r for r in trace[bounds[epoch]:bounds[epoch + 1]]
                      if isinstance(r, files.Grant)]
            inits = [g for g in grants if g.op == "I"]
            if memory[epoch]:
                leading = [g.address for g in grants[:words] if g.op == "I"]
                checks.expect("reset.init", leading == list(range(words)),
                              f"epoch {epoch} of the trace does not begin with the initialisation "
                              f"of words 0 to {words - 1} ({len(leading)} found)")
                checks.expect("reset.init", len(inits) == words,
                              f"epoch {epoch} of the trace has {len(inits)} initialisation writes")
            else:
                checks.expect("reset.memory_kept", not inits,
                              f"epoch {epoch} of the trace initialises memory after a reset "
                              f"that keeps it (line {inits[0].line if inits else 0})")

    # SPI

    def check_spi(self, spi, monitor):
        """Not-ready runs only where a core reset explains them, and each ends served."""
        checks = self.checks
        frames = files.spi_frames(spi)
        times = spi_frame_times(spi, self.polls)
        statuses = [r for r in monitor if isinstance(r, files.SpiStatus)]
        runs, current = [], None
        for index, status in enumerate(statuses[:min(len(frames), len(times))]):
            if status.status & reg.SPI_NOT_READY:
                if current is None:
                    current = [index, index]
                    runs.append(current)
                current[1] = index
            else:
                current = None
        soft = sum(e.kind == "soft" for e in self.core_events)
        timed = [e for e in self.core_events if e.kind != "soft"]
        for first, last in runs:
            start, end = times[first][0], times[last][1]
            event = next((e for e in timed if e.start - SPI_SLACK_NS <= start
                          and end <= e.end + RESTART_NS), None)
            if event is None and soft:
                continue
            if not checks.expect("reset.spi_not_ready", event is not None,
                                 f"spi.rx line {statuses[first].line}: frames {first + 1} to "
                                 f"{last + 1} are not ready, and no core reset explains it"):
                continue
            timed.remove(event)
            self.not_ready_allowed.update(range(first, last + 1))
            self.bits_allowed.add(first)
            self.register_resets.add(first)
            # The first frame after the run makes an access, and the frame after
            # it reports that access as done
            report = last + 2
            checks.expect("reset.spi_first_access", report < len(statuses) and not
                          statuses[report].status & (reg.SPI_NOT_ACKNOWLEDGED | reg.SPI_MET_RESET
                                                      | reg.SPI_NOT_READY),
                          f"frame {last + 2}, the first after the {event.name}, is not reported "
                          f"done by the frame after it")
        for event in timed:
            checks.fail("reset.spi_not_ready", f"no SPI frame saw the {event.name} as not ready")


def down_intervals(monitor):
    """(down, up) times of a link monitor, up infinite if the link stays down."""
    intervals, down = [], None
    for record in monitor:
        if not isinstance(record, files.LinkEvent):
            continue
        if record.kind == "down" and down is None:
            down = record.time
        elif record.kind == "up" and down is not None:
            intervals.append((down, record.time))
            down = None
    if down is not None:
        intervals.append((down, float("inf")))
    return intervals


# REGISTERS THAT THE HOST WRITES AND READS BACK

def modelled_registers(links):
    values = {reg.MB_ADDR: (0, 0xFFFFF), reg.MB_DATA_LO: (0, 0xFFFFFFFF),
              reg.MB_DATA_HI: (0, 0xFFFFFFFF), reg.IRQ_ENABLE: (0, 0xFF0F)}
    for link in range(links):
        values[reg.link_register(link, reg.LINK_CONTROL)] = (1, 0x3)
        values[reg.link_register(link, reg.PORT_ADDRESS)] = (0xFE, 0xFF)
        values[reg.link_register(link, reg.WINDOW_BASE)] = (0, 0xFFF000)
        values[reg.link_register(link, reg.WINDOW_LIMIT)] = (bridge.WINDOW_LIMIT_MAX, 0xFFF000)
    return values


def check_registers(spi, monitor, plan, links, checks):
    """Read values of host-written registers, through every reset of the run.

    A write counts once its frame was ready and the next frame reports no error
    for it. A core reset, seen as the first frame of a not-ready run or as a
    soft reset frame, returns every register to its reset value.
    """
    model = modelled_registers(links)
    values = {address: reset for address, (reset, _) in model.items()}
    frames = files.spi_frames(spi)
    records = list(monitor)
    statuses, data = [], {}
    for record in records:
        if isinstance(record, files.SpiStatus):
            statuses.append(record)
        elif statuses:
            data[len(statuses) - 1] = record
    for index, frame in enumerate(frames[:len(statuses)]):
        if index in plan.register_resets:
            values = {address: reset for address, (reset, _) in model.items()}
        status = statuses[index].status
        if status & reg.SPI_NOT_READY:
            continue
        following = statuses[index + 1].status if index + 1 < len(statuses) else 0
        done = not following & (reg.SPI_NOT_ACKNOWLEDGED | reg.SPI_MET_RESET)
        if isinstance(frame, files.SpiWrite):
            if frame.address in model:
                value = frame.data & model[frame.address][1]
                split = reg.split_link_register(frame.address)
                if split is not None and split[1] == reg.WINDOW_LIMIT:
                    value = min(value, bridge.WINDOW_LIMIT_MAX)
                values[frame.address] = value if done else None
            elif frame.address == reg.CONTROL and frame.data & reg.CONTROL_SOFT_RESET and done:
                values = {address: reset for address, (reset, _) in model.items()}
            continue
        read = data.get(index)
        if frame.address not in model or frame.expect is not None or not done \
                or not isinstance(read, files.SpiData) or values[frame.address] is None:
            continue
        checks.expect("reset.register", read.data == values[frame.address],
                      f"spi.rx line {read.line}: {frame.address:04x} reads {read.data:08x}, "
                      f"the writes and resets before it leave {values[frame.address]:08x}")
