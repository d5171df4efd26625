"""Remap checks of a run: the policy's copies, the table loads and the remap registers."""
import bisect
from pathlib import Path

from . import ecc, files, registers as reg
from .remap import (CONTROL_ENABLE, CONTROL_RELEASE, IN_USE, IRQ_COPY_UNCORRECTABLE, IRQ_REFUSED,
                    IRQ_REMAPPED, POLICY_RESET, REMAP_CONTROL, REMAP_ENTRY, REMAP_POLICY,
                    REMAP_STATUS, RESERVE_WORD, RETIRED, SPARES, TIMER_TICK_CYCLES, RemapBridge)
from .replay import (KIND_COPY_UNCORRECTABLE, KIND_REMAP_REFUSED, KIND_REMAPPED,
                     KIND_RESERVE_REFUSED, DecodeEvent)
from .resets import spi_frame_times

# A policy write or a final read this close to an event that it decides (ns)
# has no order that the checker can know
AMBIGUITY_NS = 2000

# A waiting copy must be granted within this many cycles of its request
COPY_WAIT_CYCLES = 4000

# The last cycles of an epoch whose requests may still be waiting
TAIL_CYCLES = 64

STATUS_CHECKED = 0xFF021F1F                # every field but bit 16, a copy waiting or in flight
IRQ_REMAP_BITS = IRQ_REMAPPED | IRQ_REFUSED | IRQ_COPY_UNCORRECTABLE


def read_time_map(path):
    """(clock, ns) points of sram.tim."""
    points = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2 or not all(f.isdigit() for f in fields):
            raise files.FormatError(f"{Path(path).name}:{number}: expected a clock count and a time")
        points.append((int(fields[0]), int(fields[1])))
    if len(points) < 2:
        raise files.FormatError(f"{Path(path).name}: fewer than two points")
    return points


class TraceClock:
    """Bench time of trace records, from the SRAM log clock of their accesses."""

    def __init__(self, points):
        self.points = points
        self.clocks = [c for c, _ in points]

    def time_of_clock(self, clock):
        index = min(max(bisect.bisect_right(self.clocks, clock), 1), len(self.points) - 1)
        (c0, t0), (c1, t1) = self.points[index - 1], self.points[index]
        return t0 + (t1 - t0) * (clock - c0) / (c1 - c0)

    def time_of(self, replay, index):
        """Time of trace record ``index``, from the nearest access at or before it."""
        for position in range(index, max(index - 256, -1), -1):
            clock = replay.clocks.get(position)
            if clock is not None:
                return self.time_of_clock(clock)
        return None


def done_writes(spi, monitor, polls):
    """SPI writes that the host took, with the end time of their frames."""
    frames = files.spi_frames(spi)
    statuses = [r for r in monitor if isinstance(r, files.SpiStatus)]
    times = spi_frame_times(spi, polls)
    taken = []
    for index, (frame, (_, end)) in enumerate(zip(frames, times)):
        if not isinstance(frame, files.SpiWrite) or index >= len(statuses):
            continue
        following = statuses[index + 1].status if index + 1 < len(statuses) else 0
        if statuses[index].status & reg.SPI_NOT_READY \
                or following & (reg.SPI_NOT_ACKNOWLEDGED | reg.SPI_MET_RESET):
            continue
        taken.append((end, index, frame))
    return taken


def policy_writes(writes):
    return [(end, frame) for end, _, frame in writes
            if frame.address in (REMAP_CONTROL, REMAP_POLICY)]


def policy_matters(writes):
    """True when a write could enable the policy or change it."""
    return any(frame.address == REMAP_CONTROL and frame.data & CONTROL_ENABLE
               or frame.address == REMAP_POLICY and frame.data != POLICY_RESET
               for _, frame in writes)


class PolicyPredictor(RemapBridge):
    """The policy of the model, fed with the decodes of the trace in trace order.

    The table is the one that the replay rebuilds from the trace, so only the
    candidates, the waiting copies and the refusals are predicted here.
    """

    def __init__(self, checks, writes, clock, variant="A", scrub_words=None):
        super().__init__(variant=variant)
        self.checks = checks
        self.writes = list(writes)
        self.clock = clock
        self.matters = policy_matters(self.writes)
        self.scrub_words = scrub_words
        self.requested = {}
        self.copy_requests = []
        self.request_index = {}
        self.refused_events = []
        self.replay = None
        self.last_counted = None
        self.cycle_base = 0

    # STATE OF THE REPLAY

    def free_spares(self):
        copy = self.replay.copy if self.replay is not None else None
        busy = copy.spare if copy is not None and not copy.committed else None
        return [j for j, (state, _) in enumerate(self.table) if state == "free" and j != busy]

    def waiting(self):
        return bool(self.pending)

    def _sync(self, replay, index):
        self.replay = replay
        self.table = replay.table
        self.cycles = self.cycle_base + replay.trace[index].cycle

    # POLICY WRITES

    def _now(self, replay, index):
        if not self.matters:
            return None
        if self.clock is None:
            return None
        return self.clock.time_of(replay, index)

    def _apply_writes(self, replay, index, counted):
        if not self.matters:
            return
        now = self._now(replay, index)
        if now is None:
            self.checks.fail("remap.policy_timing",
                             f"trace line {replay.trace[index].line}: the policy is written "
                             f"in this run, and the trace has no bench time here (sram.tim)")
            self.matters = False
            return
        while self.writes and self.writes[0][0] <= now:
            end, frame = self.writes.pop(0)
            before = (self.control, self.policy, len(self.candidates))
            self.write_register(frame.address, frame.data)
            changed = before != (self.control, self.policy, len(self.candidates))
            if changed and self.last_counted is not None:
                self.checks.expect("remap.policy_timing", end - self.last_counted >= AMBIGUITY_NS,
                                   f"the write of {frame.address:04x} ending at {end:.0f} ns "
                                   f"comes {end - self.last_counted:.0f} ns after a counted "
                                   f"decode, too close to know their order")
            if changed and counted:
                self.checks.expect("remap.policy_timing", now - end >= AMBIGUITY_NS,
                                   f"trace line {replay.trace[index].line}: a counted decode "
                                   f"{now - end:.0f} ns after the write of {frame.address:04x}, "
                                   f"too close to know their order")
        if counted:
            self.last_counted = now

    # HOOKS OF THE REPLAY

    def observe(self, replay, index, address, status, requester, wrote_back):
        self._sync(replay, index)
        counted = status == ecc.CORRECTED and self._counted_any(requester)
        self._apply_writes(replay, index, counted)
        self.index = index
        self._observe(address, status, requester, wrote_back)

    def _counted_any(self, requester):
        return requester in (16, 17) or 8 <= requester < 16

    def scrub(self, replay, index, record):
        self._sync(replay, index)
        if self.scrub_words and record.address == self.scrub_words - 1:
            self.scrub_pass_done()

    def _request_copy(self, address, requester):
        record = self.replay.trace[self.index]
        if len(self.free_spares()) > len(self.pending):
            self.pending.append(address)
            self.requested[address] = (self.replay.epoch, record.cycle, record.line)
            self.request_index[address] = self.index
            return
        self.refusals = min(self.refusals + 1, 0xFF)
        event = DecodeEvent(address, "-", 0, requester, 0, self.replay.epoch, self.index,
                            KIND_REMAP_REFUSED)
        self.refused_events.append(event)
        self.replay.events.append(event)

    def copy_granted(self, replay, index, record):
        self._sync(replay, index)
        address = record.address
        if not self.pending or self.pending[0] != address:
            reason = (f"the next waiting copy is of {self.pending[0]:05x}" if self.pending
                      else "no copy waits")
            if address in self.pending:
                self.checks.fail("remap.copy_order", f"line {record.line}: copy of "
                                                     f"{address:05x} granted, {reason}")
            else:
                self.checks.fail("remap.copy_unexpected",
                                 f"line {record.line}: copy of {address:05x} granted, the policy "
                                 f"gives none for it ({reason})")
        if address in self.pending:
            self.pending.remove(address)
            request = self.requested.pop(address, None)
            if request is not None:
                self.copy_requests.append((self.request_index.pop(address, index), index))
        else:
            return
        self.checks.expect("remap.copy_given", True, "")

    def committed(self, replay, index, record):
        self._sync(replay, index)

    def _missing(self, last_cycle, where):
        for address in self.pending:
            epoch, cycle, line = self.requested.get(address, (0, last_cycle, 0))
            self.checks.expect("remap.copy_missing", last_cycle - cycle <= COPY_WAIT_CYCLES,
                               f"trace line {line}: the policy gives a copy of {address:05x}, "
                               f"which is not granted before {where}")

    def new_epoch(self, replay, index, device):
        last = replay.trace[index - 1].cycle if index else 0
        self._missing(last, f"the core reset at line {replay.trace[index].line}")
        # The policy's timer runs on through a core reset. The cycles spent in
        # reset are not in the trace and are left out.
        self.cycle_base = 0 if device else self.cycle_base + last
        self._sync(replay, index)
        if self.matters and self.clock is not None:
            before = self.clock.time_of(replay, index - 1) if index else 0
            if before is not None:
                self.writes = [w for w in self.writes if w[0] > before]
        self.control = 0
        self.policy = POLICY_RESET
        self.refusals = 0
        self.candidates = []
        self.sequence = 0
        self.ticks = 0
        self.timer_seen = self.cycles // TIMER_TICK_CYCLES
        self.pending = []
        self.requested = {}
        self.request_index = {}
        self.scrub_passes = 0
        self.last_counted = None

    def finish(self, replay, last_cycle):
        self._missing(last_cycle, "the end of the trace")


def make_predictor(directory, info, params, spi, monitor, polls, checks):
    """The policy predictor of a run, with the bench time of the trace where it is needed."""
    writes = policy_writes(done_writes(spi, monitor, polls))
    clock = None
    path = Path(directory) / "sram.tim"
    try:
        clock = TraceClock(read_time_map(path))
    except FileNotFoundError:
        if policy_matters(writes):
            checks.fail("files.read", "sram.tim is missing, and the run writes the policy")
    except files.FormatError as error:
        checks.fail("files.read", str(error))
    scrub_words = params.get("SCRUB_WORDS", min(params.get("INIT_WORDS", 0), 0xFFE00))
    return PolicyPredictor(checks, writes, clock, info.get("variant", "A"), scrub_words), clock


# TABLE LOADS

def copy_windows(replay, policy):
    """(first index, last index) of every copy from its request to its commit or reset."""
    commits = [index for _, index, _ in replay.commits]
    windows = []
    for request, grant in (policy.copy_requests if policy is not None else []):
        done = next((index for index in commits if index >= grant), len(replay.trace) - 1)

        # A reset before the commit cuts the copy
        cut = next((index for index in replay.epoch_starts if index > request), None)
        if cut is not None and cut < done:
            done = cut
        windows.append((request, done))
    return windows


def predict_load(frame, end, releases, device_times, copies, tables, clock, replay):
    """True if the host must take the load, False if it must ignore it, None if either."""
    released = any(time < end and not any(time < reset < end for reset in device_times)
                   for time in releases)
    if released:
        return False
    state = 2 if frame.data & 1 << 30 else 1 if frame.data & 1 << 31 else 0
    word = frame.data & 0xFFFFF
    spare = frame.address - REMAP_ENTRY
    if state == 1:
        if word >= RESERVE_WORD:
            return False
        twice = {any(s == IN_USE and w == word and j != spare for j, (s, w) in enumerate(t))
                 for t in tables}
        if twice == {True}:
            return False
        if twice == {True, False}:
            return None
    verdict = True
    for first, last in copies:
        begin = clock.time_of(replay, first)
        finish = clock.time_of(replay, last)
        if begin is None or finish is None:
            return None
        if begin + AMBIGUITY_NS <= end <= finish - AMBIGUITY_NS:
            return False
        if begin - AMBIGUITY_NS <= end <= finish + AMBIGUITY_NS:
            verdict = None
    return verdict


def check_loads(spi, writes, replay, checks, clock=None, policy=None):
    """Every load of the trace is a REMAP_ENTRY write of the script, in order.

    Each write is also predicted: ignored after REMAP_CONTROL bit 1 (until a
    device reset), for a word of the reserve or a word that another spare
    holds in use, and while a copy waits or is in flight. Writes within
    AMBIGUITY_NS of a change are not judged.
    """
    entry_writes = [(end, frame) for end, _, frame in writes
                    if REMAP_ENTRY <= frame.address < REMAP_ENTRY + SPARES]
    loads = [record for _, _, record in replay.loads]
    matched = set()
    position = 0
    for record in loads:
        found = None
        for index in range(position, len(entry_writes)):
            frame = entry_writes[index][1]
            state = 2 if frame.data & 1 << 30 else 1 if frame.data & 1 << 31 else 0
            word = frame.data & 0xFFFFF if state else 0
            if (frame.address - REMAP_ENTRY, state, word) == (record.spare, record.state,
                                                               record.address if state else 0):
                found = index
                break
        if checks.expect("remap.load_written", found is not None,
                         f"trace line {record.line}: load of spare {record.spare} with state "
                         f"{record.state} and word {record.address:05x}, which no later "
                         f"REMAP_ENTRY write of spi.stim gives"):
            matched.add(found)
            position = found + 1
    if not entry_writes:
        return
    if clock is None:
        checks.fail("files.read", "sram.tim is needed to judge the REMAP_ENTRY writes")
        return
    releases = [end for end, _, frame in writes
                if frame.address == REMAP_CONTROL and frame.data & CONTROL_RELEASE]
    device_times = [clock.time_of(replay, index) or 0 for index in replay.device_starts]
    copies = copy_windows(replay, policy)
    for number, (end, frame) in enumerate(entry_writes):
        verdict = predict_load(frame, end, releases, device_times, copies,
                               table_at(replay, clock, end), clock, replay)
        taken = number in matched
        if verdict is None:
            checks.note(f"REMAP_ENTRY({frame.address - REMAP_ENTRY}) write ending at "
                        f"{end:.0f} ns is too close to a change to judge")
            continue
        checks.expect("remap.load_ignored" if not verdict else "remap.load_taken",
                      taken == verdict,
                      f"REMAP_ENTRY({frame.address - REMAP_ENTRY}) write of {frame.data:08x} "
                      f"ending at {end:.0f} ns is {'taken' if taken else 'ignored'}, the host "
                      f"must {'take' if verdict else 'ignore'} it")


# FINAL READS

def table_at(replay, clock, time):
    """Tables that the run may hold at ``time``: one, or two when a change is close."""
    history = replay.table_history
    tables = []
    for number, (index, table) in enumerate(history):
        start = clock.time_of(replay, index) if index else 0
        end = (clock.time_of(replay, history[number + 1][0]) if number + 1 < len(history)
               else float("inf"))
        start = start if start is not None else 0
        end = end if end is not None else float("inf")
        if start - AMBIGUITY_NS <= time <= end + AMBIGUITY_NS:
            tables.append(table)
    return tables or [history[-1][1]]


def events_between(events, replay, clock, epoch, kinds, begin, end):
    """Events of ``kinds`` in the epoch, certainly before ``end`` and possibly before it."""
    sure, maybe = False, False
    for event in events:
        if event.epoch != epoch or event.kind not in kinds:
            continue
        time = clock.time_of(replay, event.index)
        if time is None or time < begin - AMBIGUITY_NS:
            continue
        if time <= end - AMBIGUITY_NS and time >= begin + AMBIGUITY_NS:
            sure = True
        elif time <= end + AMBIGUITY_NS:
            maybe = True
    return sure, maybe


def status_word(table, refusals):
    in_use = sum(state == IN_USE for state, _ in table)
    retired = sum(state == RETIRED for state, _ in table)
    free = SPARES - in_use - retired
    return in_use | retired << 8 | (free == 0) << 17 | min(refusals, 0xFF) << 24


def entry_word(table, spare):
    state, word = table[spare]
    return {IN_USE: 1 << 31, RETIRED: 1 << 30}.get(state, 0) | (word if state != "free" else 0)


def check_final_reads(spi, monitor, polls, info, replay, clock, writes, checks):
    """REMAP_STATUS, REMAP_ENTRY(j) and IRQ_STATUS bits 24 to 26 in the final frames."""
    frames = files.spi_frames(spi)
    final = info.get("final_spi_frame", len(frames))
    times = spi_frame_times(spi, polls)
    reads = {}
    statuses, position = [], -1
    for record in monitor:
        if isinstance(record, files.SpiStatus):
            statuses.append(record)
            position += 1
        elif isinstance(record, files.SpiData):
            reads[position] = record
    # A table entry kept for a restore is judged wherever it is read, since
    # the restore writes it back
    kept = [index for index, frame in enumerate(frames) if index < final
            and isinstance(frame, files.SpiRead) and frame.keep is not None
            and REMAP_ENTRY <= frame.address < REMAP_ENTRY + SPARES]
    wanted = kept + [index for index, frame in enumerate(frames) if index >= final
                     and isinstance(frame, files.SpiRead) and frame.expect is None
                     and (frame.address in (REMAP_STATUS, reg.IRQ_STATUS)
                          or REMAP_ENTRY <= frame.address < REMAP_ENTRY + SPARES)]
    if not wanted:
        return
    if clock is None:
        checks.fail("files.read", "sram.tim is needed to place the final remap reads")
        return
    epoch = replay.epoch
    for index in wanted:
        data = reads.get(index)
        if data is None or index >= len(times) or statuses[index].status & reg.SPI_NOT_READY:
            continue
        start, end = times[index]
        # The register is sampled inside the frame, after the address byte
        sampled = start + (end - start) / 2
        address = data.address
        if address == reg.IRQ_STATUS:
            cleared = [t for t, _, f in writes if f.address == reg.IRQ_STATUS
                       and f.data & IRQ_REMAP_BITS and t < sampled]
            begin = max(cleared) if cleared else 0
            for bit, kinds in ((IRQ_REMAPPED, (KIND_REMAPPED, KIND_COPY_UNCORRECTABLE)),
                               (IRQ_REFUSED, (KIND_REMAP_REFUSED, KIND_RESERVE_REFUSED)),
                               (IRQ_COPY_UNCORRECTABLE, (KIND_COPY_UNCORRECTABLE,))):
                sure, maybe = events_between(replay.events, replay, clock, epoch, kinds, begin,
                                             sampled)
                seen = bool(data.data & bit)
                checks.expect("remap.irq", seen == sure or maybe,
                              f"spi.rx line {data.line}: IRQ_STATUS bit {bit.bit_length() - 1} "
                              f"reads {int(seen)}, the trace gives {int(sure)}")
            continue
        tables = table_at(replay, clock, sampled)
        if address == REMAP_STATUS:
            refusals = [e for e in replay.events if e.epoch == epoch
                        and e.kind == KIND_REMAP_REFUSED]
            counts = {len([e for e in refusals if (clock.time_of(replay, e.index) or 0) <= t])
                      for t in (sampled - AMBIGUITY_NS, sampled + AMBIGUITY_NS)}
            allowed = {status_word(t, n) for t in tables for n in counts}
            checks.expect("remap.status", data.data & STATUS_CHECKED in allowed,
                          f"spi.rx line {data.line}: REMAP_STATUS reads {data.data:08x}, the "
                          f"trace gives {' or '.join(f'{v:08x}' for v in sorted(allowed))} "
                          f"(bit 16 not compared)")
        else:
            spare = address - REMAP_ENTRY
            allowed = {entry_word(t, spare) for t in tables}
            checks.expect("remap.entry_kept" if index in kept else "remap.entry",
                          data.data in allowed,
                          f"spi.rx line {data.line}: REMAP_ENTRY({spare}) reads "
                          f"{data.data:08x}, the trace gives "
                          f"{' or '.join(f'{v:08x}' for v in sorted(allowed))}")
