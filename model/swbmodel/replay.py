"""Replay of the issue trace against the SRAM log.

The trace is the global order. Replaying it gives, for every read, the data
that the last write before it in that order left (the logical memory), and,
from the SRAM log, the stored word that the read found (the physical memory).
The two must agree on every word that decodes clean or corrected. Logical
words reach physical ones through the remap table, which the replay rebuilds
from the trace's commit and load records.
"""
from collections import Counter, deque
from dataclasses import dataclass, field

from . import bridge, ecc, files
from .remap import FREE, IN_USE, MARK, RESERVE_WORD, RETIRED, SPARE_BASE, SPARES

READ_OPS = ("R", "M", "S", "F", "C")
ALLOWED_OPS = {**{r: ("W", "M") for r in range(8)}, **{r: ("R",) for r in range(8, 16)},
               16: ("S", "I"), 17: ("F", "C"), 18: ("R", "W", "M")}
SCRUBBER, FIX_QUEUE, MAILBOX = 16, 17, 18
LOAD_STATES = (FREE, IN_USE, RETIRED)

# Log kinds of decode events
KIND_CORRECTED, KIND_UNCORRECTABLE = 1, 2
KIND_REMAPPED, KIND_REMAP_REFUSED, KIND_COPY_UNCORRECTABLE, KIND_RESERVE_REFUSED = 4, 5, 6, 7

# Accesses that the trace may show before the SRAM log does when the run stops
TAIL_CYCLES = 64
TAIL_ACCESSES = 16

# The SRAM test engine drives the bus while the scheduler is held, so its
# accesses are in the SRAM log and not in the trace. In a run that starts it,
# a log access this many clocks or more before the pins of the next trace
# access is the engine's.
ENGINE_SLACK_CLOCKS = 64

# A core reset asserted at once (device reset, PLL 1 lock loss) can stop a
# granted access before it reaches the pins in this many last cycles
ASYNC_TAIL_CYCLES = 16
NOT_ISSUED = object()


@dataclass
class WriteWord:
    """A write word of a requester, granted (G) or merged (J) into an entry."""

    requester: int
    address: int
    mask: int
    data: int
    tag: int
    entry: "Entry"
    index: int
    line: int


@dataclass
class ReadWord:
    """A plain read and what it returned."""

    requester: int
    address: int
    index: int
    line: int
    status: str = None
    raw: int = None
    data: int = None
    expected: int = None
    physical: int = None
    refused: bool = False


@dataclass
class Entry:
    """A hazard entry from its grant to its write-back or retirement."""

    number: int
    epoch: int
    op: str
    requester: int
    address: int
    index: int
    cycle: int
    line: int
    mask: int = 0
    data: int = 0
    words: list = field(default_factory=list)
    decoded: ecc.Decoded = None
    raw: int = None
    dropped: bool = False
    write_back: int = None
    closed: bool = False
    read_from: int = None                  # physical word of the access
    write_to: int = None                   # physical word of the write-back
    refused: bool = False
    spare: int = None                      # copies only
    retire: int = None
    committed: bool = False

    @property
    def reads(self):
        return self.op in READ_OPS

    @property
    def copy(self):
        return self.op == "C"

    def slots(self):
        return sum(1 << w.requester for w in self.words if w.requester < 8)


@dataclass
class DecodeEvent:
    """A decode that the host logs and counts, or a refusal that it logs."""

    address: int
    status: str
    syndrome: int
    requester: int
    slots: int
    epoch: int
    index: int
    kind: int = None
    extra: int = 0                         # spare fields of LOG_DETAIL

    def __post_init__(self):
        if self.kind is None:
            self.kind = KIND_CORRECTED if self.status == "S" else KIND_UNCORRECTABLE


@dataclass
class FlipFate:
    """What met an injected flip first."""

    word: int
    mask: int
    line: int
    outcome: str = "never accessed"


class Replay:
    """Walk the trace and the log together. Failures go to ``checks``."""

    def __init__(self, trace, log, checks, async_resets=False, policy=None, engine=False):
        self.trace = trace
        self.engine = engine
        self.engine_reads = 0
        self.engine_writes = 0
        self.engine_words = set()           # words that the engine left
        self.log = log
        self.checks = checks
        self.async_resets = async_resets
        self.policy = policy

        self.table = [(FREE, 0)] * SPARES
        self.table_history = [(0, tuple(self.table))]
        self.copy = None
        self.loads = []
        self.commits = []
        self.clocks = {}
        self._slots_granted = False

        self.sram = {}
        self.logical = {}
        self.written = set()
        self.write_streams = {r: [] for r in list(range(8)) + [MAILBOX]}
        self.read_streams = {r: [] for r in list(range(8, 16)) + [MAILBOX]}
        self.events = []
        self.entries = []
        self.flips = []
        self.stuck = {}
        self.stuck_bits = []
        self.epoch = 0
        self.epoch_starts = [0]
        self.device_starts = []
        self._refused_writes = []
        self.resets_in_copies = []

        self._open = {}
        self._open_by_address = {}
        self._plain_reads = deque()
        self._log_position = 0
        self._unpaired = []
        self._watch = {}
        self._fixes = Counter()
        self._tail_from = {}
        self._offset = None

    # LOG SIDE

    def _apply_flip(self, record):
        if record.kind == "S":
            self._apply_stuck(record)
            return
        fate = FlipFate(record.address, record.word, record.line)
        self.flips.append(fate)
        self._watch[record.address] = fate
        if record.address in self.sram:
            self.sram[record.address] = self._held(record.address,
                                                   self.sram[record.address] ^ record.word)

    def _apply_stuck(self, record):
        """A stuck bit holds its value in every later state of the word."""
        self.stuck_bits.append(record)
        mask, ones = self.stuck.get(record.address, (0, 0))
        ones = ones | record.word if record.value else ones & ~record.word
        self.stuck[record.address] = (mask | record.word, ones)
        if record.address in self.sram:
            self.sram[record.address] = self._held(record.address, self.sram[record.address])

    def _held(self, address, word):
        mask, ones = self.stuck.get(address, (0, 0))
        return word & ~mask | ones

    def _next_access(self):
        while self._log_position < len(self.log):
            record = self.log[self._log_position]
            self._log_position += 1
            if record.kind in files.SRAM_ACCESS_KINDS:
                return record
            self._apply_flip(record)
        return None

    def _peek_access(self):
        for record in self.log[self._log_position:]:
            if record.kind in files.SRAM_ACCESS_KINDS:
                return record
        return None

    def _issued(self, kind, address, index, record):
        """False for an access cut by an asynchronous core reset before the pins."""
        if index < self._tail_from.get(self.epoch, len(self.trace)):
            return True
        access = self._peek_access()
        if access is None or access.kind != kind or access.address != address:
            return False
        if self._offset is None:
            return True
        return self._offset - 2 <= access.clock - record.cycle <= self._offset + 1

    def _engine_access(self, access):
        if access.kind == "W":
            self._store(access.address, access.word)
            self.engine_words.add(access.address)
            self.logical.pop(access.address, None)
            self.engine_writes += 1
        else:
            self.engine_reads += 1

    def _skip_engine(self, record):
        if not self.engine or self._offset is None:
            return
        while True:
            access = self._peek_access()
            if access is None or access.clock >= record.cycle + self._offset - ENGINE_SLACK_CLOCKS:
                return
            self._engine_access(self._next_access())

    def _pair(self, kind, address, word, index, record):
        """Pair a trace access with the next R or W line of the log."""
        self._skip_engine(record)
        if not self._issued(kind, address, index, record):
            return NOT_ISSUED
        access = self._next_access()
        if access is not None:
            self.clocks[index] = access.clock
        if access is not None and self._offset is None and isinstance(record, files.Grant):
            self._offset = access.clock - record.cycle
        if access is None:
            self._unpaired.append((index, record))
            return word
        self.checks.expect(
            "pairing.access", access.kind == kind and access.address == address,
            f"trace line {record.line} is {kind} {address:05x} but SRAM log line "
            f"{access.line} is {access.kind} {access.address:05x}")
        if kind == "W" and word is not None:
            self.checks.expect(
                "pairing.word", access.word == word,
                f"trace line {record.line} writes {word:018x} but SRAM log line "
                f"{access.line} shows {access.word:018x}")
        if kind == "R":
            stored = self.sram.get(address)
            if self.checks.expect("sram.read_written", stored is not None,
                                  f"SRAM log line {access.line} reads word {address:05x}, "
                                  f"which was never written"):
                self.checks.expect("sram.read_word", access.word == stored,
                                   f"SRAM log line {access.line} reads {access.word:018x} from "
                                   f"{address:05x}, replay holds {stored:018x}")
            return access.word
        return access.word

    def _store(self, address, word):
        self.sram[address] = self._held(address, word)
        self.written.add(address)
        self.engine_words.discard(address)
        fate = self._watch.pop(address, None)
        if fate is not None and fate.outcome == "never accessed":
            fate.outcome = "overwritten"

    def _met(self, address, how):
        fate = self._watch.get(address)
        if fate is not None and fate.outcome == "never accessed":
            fate.outcome = how

    # TRACE SIDE

    def run(self):
        if self.async_resets:
            self._find_tails()
        last_cycle = -1
        for index, record in enumerate(self.trace):
            if record.cycle < last_cycle:
                self._new_epoch(index, record)
            last_cycle = record.cycle
            handler = {
                files.Grant: self._grant,
                files.Merge: self._merge,
                files.Decode: self._decode,
                files.WriteBack: self._write_back,
                files.Retire: self._retire,
                files.Commit: self._commit,
                files.Load: self._load,
            }[type(record)]
            handler(index, record)
        self._finish(last_cycle)
        return self

    def _find_tails(self):
        """First trace index of the last cycles of every epoch that a core reset ends."""
        epoch, last_cycle, ends = 0, -1, []
        for index, record in enumerate(self.trace):
            if record.cycle < last_cycle:
                ends.append((epoch, last_cycle, index))
                epoch += 1
            last_cycle = record.cycle
        for epoch, cycle, end in ends:
            start = end
            while start > 0 and self.trace[start - 1].cycle > cycle - ASYNC_TAIL_CYCLES:
                start -= 1
            self._tail_from[epoch] = start

    def _abandon(self):
        """Entries and reads cut by an asynchronous core reset. Memory keeps what reached it."""
        for entry in self._open.values():
            self._revert(entry)
        self._open.clear()
        self._open_by_address.clear()
        self._plain_reads.clear()

    def _revert(self, entry):
        if entry.read_from in self.sram and not entry.refused:
            self.logical[entry.address] = ecc.decode_word(self.sram[entry.read_from]).data

    def _device_reset_follows(self, index):
        """A device reset starts its epoch with the initialisation, a core reset never does."""
        for record in self.trace[index:]:
            if isinstance(record, files.Grant):
                return record.op == "I"
        return False

    def _new_epoch(self, index, record):
        self._offset = None
        if self.async_resets:
            self._abandon()
        for entry in self._open.values():
            self.checks.fail("trace.entry_open_at_reset",
                             f"entry {entry.number} of line {entry.line} is still open when "
                             f"the cycle count restarts at line {record.line}")
        for read in self._plain_reads:
            self.checks.fail("trace.read_open_at_reset",
                             f"read of line {read.line} is not decoded before line {record.line}")
        self._check_commit_at_end(record.line, self.async_resets)
        self._open.clear()
        self._open_by_address.clear()
        self._plain_reads.clear()
        self.epoch += 1
        self.epoch_starts.append(index)

        # Only the device reset clears the table, and a copy cut before its
        # commit leaves it as it was
        device = self._device_reset_follows(index)
        waiting = len(self.policy.pending) if self.policy is not None else 0
        cut = self.copy is not None and not self.copy.committed
        self.resets_in_copies.append((record.line, device, waiting, cut))
        self.copy = None
        self._slots_granted = False
        if device:
            self.device_starts.append(index)
            self._set_table(index, [(FREE, 0)] * SPARES)
        if self.policy is not None:
            self.policy.new_epoch(self, index, device)

    # TABLE

    def _set_table(self, index, table):
        self.table = list(table)
        self.table_history.append((index, tuple(self.table)))

    def lookup(self, address, line):
        hits = [j for j, (state, word) in enumerate(self.table)
                if state == IN_USE and word == address]
        self.checks.expect("remap.two_hits", len(hits) <= 1,
                           f"line {line}: word {address:05x} hits spares {hits}")
        return hits[0] if hits else None

    def translate(self, address, line):
        hit = self.lookup(address, line)
        return address if hit is None else SPARE_BASE + hit

    def _second_entry(self, line):
        words = Counter(word for state, word in self.table if state == IN_USE)
        twice = sorted(word for word, count in words.items() if count > 1)
        self.checks.expect("remap.second_entry", not twice,
                           f"line {line}: the table holds word(s) "
                           f"{', '.join(f'{w:05x}' for w in twice)} in two spares")

    def _commit(self, index, record):
        copy = self.copy
        expected = (f"the copy of line {copy.line} gives spare {copy.spare} for word "
                    f"{copy.address:05x}, retiring {'-' if copy.retire is None else copy.retire}"
                    if copy is not None else "no copy is in flight")
        self.checks.expect("remap.commit", copy is not None and not copy.committed
                           and (record.spare, record.address, record.retired)
                           == (copy.spare, copy.address, copy.retire),
                           f"line {record.line}: commit of spare {record.spare} for word "
                           f"{record.address:05x}, {expected}")
        table = list(self.table)
        table[record.spare] = (IN_USE, record.address)
        if record.retired is not None:
            table[record.retired] = (RETIRED, record.address)
        self._set_table(index, table)
        self._second_entry(record.line)
        self.commits.append((self.epoch, index, record))
        if copy is not None:
            copy.committed = True
            if copy.closed:
                self.copy = None
        if self.policy is not None:
            self.policy.committed(self, index, record)

    def _load(self, index, record):
        checks = self.checks
        checks.expect("remap.load_while_copy", self.copy is None and (
            self.policy is None or not self.policy.waiting()),
                      f"line {record.line}: table load while a copy waits or is in flight")
        checks.expect("remap.load_after_release", not self._slots_granted,
                      f"line {record.line}: table load after a link or downlink was granted")
        state = LOAD_STATES[record.state]
        if state == IN_USE:
            checks.expect("remap.load_reserve", record.address < RESERVE_WORD,
                          f"line {record.line}: load puts word {record.address:05x} of the "
                          f"reserve in use")
        table = list(self.table)
        table[record.spare] = (state, record.address if state != FREE else 0)
        self._set_table(index, table)
        self._second_entry(record.line)
        self.loads.append((self.epoch, index, record))

        # The initialisation leaves the spares alone, so a restored word holds
        # what its spare held before the device reset
        spare = SPARE_BASE + record.spare
        if state == IN_USE and spare in self.sram:
            self.logical[record.address] = ecc.decode_word(self.sram[spare]).data

    def _check_commit_at_end(self, line, cut_allowed):
        copy = self.copy
        if copy is not None and copy.closed and not copy.committed and not cut_allowed:
            self.checks.fail("remap.commit_missing",
                             f"the copy of line {copy.line} wrote its spare and never committed "
                             f"before line {line}")

    # GRANTS

    def _grant(self, index, record):
        checks = self.checks
        op, address, requester = record.op, record.address, record.requester
        checks.expect("trace.grant_kind", op in ALLOWED_OPS.get(requester, ()),
                      f"line {record.line}: requester {requester} cannot issue op {op}")
        holder = self._open_by_address.get(address)
        checks.expect("hazard.open_entry", holder is None,
                      f"line {record.line}: {op} of word {address:05x} granted while entry "
                      f"{holder.number if holder else ''} of line "
                      f"{holder.line if holder else ''} is open on it")
        if requester < 16:
            self._slots_granted = True
        refused = address >= RESERVE_WORD and op != "I"

        if op == "R":
            read = ReadWord(requester, address, index, record.line,
                            expected=self.logical.get(address), refused=refused)
            if refused:
                read.physical = address
                self._pair_refused(address, index, record)
            else:
                read.physical = self.translate(address, record.line)
                raw = self._pair("R", read.physical, None, index, record)
                read.raw = None if raw is NOT_ISSUED else raw
            self._plain_reads.append(read)
            self.read_streams.setdefault(requester, []).append(read)
            return

        if not checks.expect("trace.entry_number", record.entry is not None
                             and record.entry not in self._open,
                             f"line {record.line}: entry {record.entry} is missing or in use"):
            return
        entry = Entry(record.entry, self.epoch, op, requester, address, index, record.cycle,
                      record.line, refused=refused)
        self.entries.append(entry)
        self._open[record.entry] = entry
        self._open_by_address[address] = entry

        if refused:
            entry.read_from = entry.write_to = address
            self._pair_refused(address, index, record)
        elif op == "I":
            entry.read_from = entry.write_to = address
        elif op == "C":
            self._grant_copy(entry, record)
        else:
            entry.read_from = entry.write_to = self.translate(address, record.line)

        if op in ("W", "I"):
            data = record.data if op == "W" else 0
            if op == "W":
                checks.expect("trace.full_write_mask", record.mask == 0xFF,
                              f"line {record.line}: W op with mask {record.mask:02x}")
            entry.mask, entry.data = 0xFF, data
            if not refused:
                stored = self._pair("W", entry.write_to, ecc.encode_word(data), index, record)
                if stored is not NOT_ISSUED:
                    self._store(entry.write_to, stored)
                    self.logical[address] = data
            if op == "W":
                self._add_word(entry, WriteWord(requester, address, 0xFF, data, record.tag, entry,
                                                index, record.line))
                if refused:
                    self._refused_writes.append((self.epoch, record.cycle, record))
            return

        if not refused:
            entry.raw = self._pair("R", entry.read_from, None, index, record)
            if entry.raw is NOT_ISSUED:
                entry.raw = None
        if op == "F":
            checks.expect("trace.fix_cause", self._fixes[address] > 0,
                          f"line {record.line}: fix of {address:05x} without an earlier "
                          f"corrected read of it")
            self._fixes[address] -= 1
        if op == "M":
            # The mailbox may rewrite a word with an empty mask, a slot never sends one
            checks.expect("trace.partial_write_mask", record.mask != 0 or requester == MAILBOX,
                          f"line {record.line}: M op with an empty mask")
            checks.expect("trace.full_write_as_rmw", record.mask != 0xFF,
                          f"line {record.line}: a full-mask write issued as a read-modify-write")
            entry.mask, entry.data = record.mask, bridge.merge(0, record.mask, record.data)
            self._add_word(entry, WriteWord(requester, address, record.mask, record.data,
                                            record.tag, entry, index, record.line))

    def _grant_copy(self, entry, record):
        checks = self.checks
        checks.expect("remap.copy_mask", record.mask == 0,
                      f"line {record.line}: copy granted with mask {record.mask:02x}")
        checks.expect("remap.copy_one_at_a_time", self.copy is None,
                      f"line {record.line}: copy granted while the copy of line "
                      f"{self.copy.line if self.copy else 0} is in flight")
        free = [j for j, (state, _) in enumerate(self.table) if state == FREE]
        checks.expect("remap.copy_spare", bool(free),
                      f"line {record.line}: copy of {record.address:05x} granted with no spare "
                      f"free")
        entry.spare = free[0] if free else 0
        entry.retire = self.lookup(record.address, record.line)
        entry.read_from = self.translate(record.address, record.line)
        entry.write_to = SPARE_BASE + entry.spare
        self.copy = entry
        if self.policy is not None:
            self.policy.copy_granted(self, entry.index, record)

    def _pair_refused(self, address, index, record):
        """A refused access never reaches the pins. A write there is caught by its address."""
        access = self._peek_access()
        if access is None or access.kind != "W" or access.address != address:
            return
        self._next_access()
        self.clocks[index] = access.clock
        self.checks.fail("remap.reserve_written",
                         f"trace line {record.line}: refused access to word {address:05x} of "
                         f"the reserve writes it (SRAM log line {access.line})")

    def _add_word(self, entry, word):
        entry.words.append(word)
        if word.requester in self.write_streams:
            self.write_streams[word.requester].append(word)

    def _merge(self, index, record):
        checks = self.checks
        entry = self._open.get(record.entry)
        if not checks.expect("trace.merge_entry", entry is not None and entry.address == record.address,
                             f"line {record.line}: merge into entry {record.entry}, which is "
                             f"not open on word {record.address:05x}"):
            return
        checks.expect("hazard.merge_into_full_write", entry.reads,
                      f"line {record.line}: merge into the {entry.op} entry of line {entry.line}")
        checks.expect("hazard.merge_after_decode", entry.decoded is None,
                      f"line {record.line}: merge into entry {entry.number} after it decoded")
        checks.expect("trace.merge_requester", record.requester < 8,
                      f"line {record.line}: requester {record.requester} cannot merge")
        checks.expect("trace.one_word_per_slot",
                      all(w.requester != record.requester for w in entry.words),
                      f"line {record.line}: requester {record.requester} merges a second word "
                      f"into entry {entry.number}")
        checks.expect("trace.merge_mask", record.mask != 0,
                      f"line {record.line}: merge with an empty mask")
        entry.mask |= record.mask
        entry.data = bridge.merge(entry.data, record.mask, record.data)
        self._add_word(entry, WriteWord(record.requester, record.address, record.mask, record.data,
                                        record.tag, entry, index, record.line))

    # DECODES

    def _decode_check(self, record, raw):
        decoded = ecc.decode_word(raw)
        self.checks.expect(
            "sram.decode", (record.status, record.syndrome) == (decoded.letter, decoded.syndrome),
            f"line {record.line}: decode of {record.address:05x} reports {record.status} "
            f"{record.syndrome:02x}, the word read ({raw:018x}) gives {decoded.letter} "
            f"{decoded.syndrome:02x}")
        return decoded

    def _check_logical(self, record, decoded, expected=None):
        if decoded.status == ecc.UNCORRECTABLE:
            return
        if expected is None:
            expected = self.logical.get(record.address)
        if expected is None:
            self.checks.fail("order.read_unwritten",
                             f"line {record.line}: word {record.address:05x} decoded before "
                             f"any write")
            return
        self.checks.expect("order.sram_matches_global_order", decoded.data == expected,
                           f"line {record.line}: word {record.address:05x} holds "
                           f"{decoded.data:016x}, the last write in the trace left "
                           f"{expected:016x}")

    def _event(self, decoded, address, requester, slots, index):
        if decoded.status != ecc.CLEAN:
            self.events.append(DecodeEvent(address, decoded.letter, decoded.syndrome, requester,
                                           slots, self.epoch, index))

    def _refused_event(self, record, requester, index):
        self.events.append(DecodeEvent(record.address, "R", 0, requester, 0, self.epoch, index,
                                       KIND_RESERVE_REFUSED))

    def _copy_event(self, decoded, entry, index):
        kind = KIND_COPY_UNCORRECTABLE if decoded.status == ecc.UNCORRECTABLE else KIND_REMAPPED
        extra = entry.spare << 16
        if entry.retire is not None:
            extra |= entry.retire << 20 | 1 << 24
        self.events.append(DecodeEvent(entry.address, decoded.letter, decoded.syndrome,
                                       FIX_QUEUE, 0, self.epoch, index, kind, extra))

    def _check_physical(self, record, expected, what):
        actual = files.physical_of(record)
        return self.checks.expect(f"remap.{what}", actual == expected,
                                  f"line {record.line}: {record.address:05x} shows physical word "
                                  f"{actual:05x}, the table gives {expected:05x}")

    def _check_refusal(self, record, refused):
        return self.checks.expect("remap.refused_status", (record.status == "R") == refused,
                                  f"line {record.line}: decode of {record.address:05x} reports "
                                  f"{record.status}"
                                  + (", an access to the reserve is refused" if refused
                                     else ", which only an access to the reserve reports"))

    def _observe(self, index, address, status, requester, wrote_back):
        if self.policy is not None:
            self.policy.observe(self, index, address, status, requester, wrote_back)

    def _decode(self, index, record):
        checks = self.checks
        if record.entry is None:
            if not checks.expect("trace.decode_order", bool(self._plain_reads),
                                 f"line {record.line}: decode without an outstanding read"):
                return
            read = self._plain_reads.popleft()
            if not checks.expect("trace.decode_order", read.address == record.address,
                                 f"line {record.line}: decode of {record.address:05x}, the oldest "
                                 f"read (line {read.line}) is of {read.address:05x}"):
                return
            self._check_physical(record, read.physical, "read_target")
            if not self._check_refusal(record, read.refused) or read.refused:
                if read.refused:
                    read.status = "R"
                    self._refused_event(record, read.requester, index)
                return
            if read.raw is None:
                return
            # A write granted after the read may already be in the logical memory
            decoded = self._decode_check(record, read.raw)
            self._check_logical(record, decoded, read.expected)
            read.status, read.data = decoded.letter, decoded.data
            if decoded.status == ecc.UNCORRECTABLE:
                read.expected = decoded.data
            self._event(decoded, record.address, read.requester, 0, index)
            if decoded.status == ecc.CORRECTED:
                self._fixes[record.address] += 1
            self._met(read.physical, f"read by requester {read.requester} ({decoded.letter})")
            self._observe(index, record.address, decoded.status, read.requester, False)
            return

        entry = self._open.get(record.entry)
        if not checks.expect("trace.decode_entry", entry is not None and entry.reads
                             and entry.decoded is None and entry.address == record.address,
                             f"line {record.line}: decode for entry {record.entry} that is not "
                             f"an open read-modify-write of word {record.address:05x}"):
            return
        self._check_physical(record, entry.read_from, "read_target")
        if not self._check_refusal(record, entry.refused) or entry.refused:
            entry.decoded = ecc.decode_word(0)
            if entry.refused:
                entry.dropped = True
                self._refused_event(record, entry.requester, index)
            return
        if entry.raw is None:
            entry.decoded = ecc.decode_word(0)
            return
        decoded = self._decode_check(record, entry.raw)
        entry.decoded = decoded
        self._check_logical(record, decoded)
        if entry.copy:
            self._copy_event(decoded, entry, index)
        else:
            self._event(decoded, record.address, entry.requester, entry.slots(), index)
        self._met(entry.read_from, f"{entry.op} entry ({decoded.letter})")

        full = entry.mask == 0xFF
        lost = decoded.status == ecc.UNCORRECTABLE and not full
        base = 0 if decoded.status == ecc.UNCORRECTABLE else decoded.data
        merged = bridge.merge(base, entry.mask, entry.data)
        if entry.copy:
            # A copy always writes its spare, an uncorrectable word with the mark
            entry.dropped = lost
            entry.write_back = (ecc.encode_word(decoded.data) ^ MARK << 64 if lost
                                else ecc.encode_word(merged))
            if not lost:
                self.logical[record.address] = merged
            return
        if lost:
            entry.dropped = True
        else:
            self.logical[record.address] = merged
            if entry.mask or decoded.status == ecc.CORRECTED:
                entry.write_back = ecc.encode_word(merged)
        self._observe(index, record.address, decoded.status, entry.requester,
                      entry.write_back is not None)

    # WRITE-BACKS AND RETIREMENT

    def _write_back(self, index, record):
        checks = self.checks
        entry = self._open.get(record.entry)
        if not checks.expect("trace.write_back_entry", entry is not None
                             and entry.address == record.address,
                             f"line {record.line}: write-back of entry {record.entry}, which is "
                             f"not open on word {record.address:05x}"):
            return
        checks.expect("trace.write_back_allowed", entry.write_back is not None,
                      f"line {record.line}: write-back of the {entry.op} entry of line "
                      f"{entry.line}, which has nothing to write"
                      + (" (uncorrectable, partial mask)" if entry.dropped and not entry.refused
                         else " (refused in the reserve)" if entry.refused else ""))
        if entry.write_back is not None:
            checks.expect("trace.write_back_word", record.word == entry.write_back,
                          f"line {record.line}: write-back of {record.word:018x} to "
                          f"{record.address:05x}, the merge gives {entry.write_back:018x}")
        self._check_physical(record, entry.write_to, "write_back_target")
        stored = self._pair("W", entry.write_to, record.word, index, record)
        if stored is NOT_ISSUED:
            self._revert(entry)
        else:
            self._store(entry.write_to, stored)
        self._close(entry)

    def _retire(self, index, record):
        entry = self._open.get(record.entry)
        if not self.checks.expect("trace.retire_entry", entry is not None
                                  and entry.address == record.address,
                                  f"line {record.line}: retirement of entry {record.entry}, "
                                  f"which is not open on word {record.address:05x}"):
            return
        self._check_physical(record, entry.read_from, "retire_target")
        if entry.copy:
            self.checks.fail("remap.copy_write_back_missing",
                             f"line {record.line}: the copy of line {entry.line} retires "
                             f"without writing spare {entry.spare}")
        elif entry.reads:
            self.checks.expect("trace.retire_after_decode", entry.decoded is not None,
                               f"line {record.line}: entry {entry.number} retires before its "
                               f"decode")
            self.checks.expect("trace.write_back_missing", entry.write_back is None,
                               f"line {record.line}: the {entry.op} entry of line {entry.line} "
                               f"retires without writing back {entry.write_back or 0:018x}")
        self._close(entry)

    def _close(self, entry):
        # The scrub tick comes after the event of the pass's last word
        if entry.op == "S" and self.policy is not None:
            self.policy.scrub(self, entry.index, self.trace[entry.index])
        entry.closed = True
        del self._open[entry.number]
        self._open_by_address.pop(entry.address, None)
        if entry.copy and entry.committed and self.copy is entry:
            self.copy = None

    def _finish(self, last_cycle):
        checks = self.checks
        for entry in self._open.values():
            checks.expect("trace.entry_never_retired", entry.cycle >= last_cycle - TAIL_CYCLES,
                          f"entry {entry.number} of line {entry.line} never retires")
        for read in self._plain_reads:
            checks.expect("trace.read_never_decoded",
                          self.trace[read.index].cycle >= last_cycle - TAIL_CYCLES,
                          f"read of line {read.line} is never decoded")
        copy = self.copy
        self._check_commit_at_end("the end", copy is not None
                                  and copy.cycle >= last_cycle - TAIL_CYCLES)
        late = [record for index, record in self._unpaired
                if self.epoch_starts[-1] <= index and record.cycle >= last_cycle - TAIL_CYCLES]
        checks.expect("pairing.count", len(late) == len(self._unpaired)
                      and len(late) <= TAIL_ACCESSES,
                      f"{len(self._unpaired)} trace accesses have no SRAM log line, the first "
                      f"at trace line {self._unpaired[0][1].line if self._unpaired else 0}")
        left = [r for r in self.log[self._log_position:] if r.kind in files.SRAM_ACCESS_KINDS]
        if self.engine:
            while self._peek_access() is not None:
                self._engine_access(self._next_access())
            left = []
        checks.expect("pairing.count", not left,
                      f"{len(left)} SRAM log accesses have no trace line, the first at log line "
                      f"{left[0].line if left else 0}")
        for record in self.log[self._log_position:]:
            if record.kind not in files.SRAM_ACCESS_KINDS:
                self._apply_flip(record)
        self._place_refused_writes()
        if self.policy is not None:
            self.policy.finish(self, last_cycle)

    def decode_lag(self):
        """Cycles from a read's grant to its decode in the trace, the most common."""
        lags = Counter()
        granted = {}
        for record in self.trace:
            if isinstance(record, files.Grant) and record.op == "R":
                granted[record.address] = record.cycle
            elif isinstance(record, files.Decode) and record.entry is None \
                    and record.address in granted:
                lags[record.cycle - granted.pop(record.address)] += 1
        return lags.most_common(1)[0][0] if lags else None

    def _place_refused_writes(self):
        """A refused full write has no decode line, but the host logs it (kind 7).

        Its event leaves the decode stage when a read granted in its cycle
        would, so it goes after the events of the last trace record before
        that cycle.
        """
        if not self._refused_writes:
            return
        lag = self.decode_lag()
        if lag is None:
            self.checks.fail("remap.refused_write_log",
                             "the trace refuses a full write and has no plain read to place "
                             "its log entry by")
            return
        starts = self.epoch_starts + [len(self.trace)]
        for epoch, cycle, record in self._refused_writes:
            position = starts[epoch + 1]
            for index in range(starts[epoch], starts[epoch + 1]):
                if self.trace[index].cycle > cycle + lag:
                    position = index
                    break
            self.events.append(DecodeEvent(record.address, "R", 0, record.requester, 0, epoch,
                                           max(position - 1, 0), KIND_RESERVE_REFUSED))
            self.checks.expect("remap.refused_write_log", True, "")
        self.events.sort(key=lambda event: (event.epoch, event.index))

    # FINAL IMAGE

    def logical_of(self, physical):
        """The logical word that a physical word holds at the end, None for a stale one."""
        if physical >= SPARE_BASE:
            state, word = self.table[physical - SPARE_BASE]
            return word if state == IN_USE else None
        if physical >= RESERVE_WORD:
            return None
        if any(state == IN_USE and word == physical for state, word in self.table):
            return None
        return physical
