"""Spare-word remap of a remap build, at the level of word accesses."""
from dataclasses import dataclass, field

from . import bridge, ecc, registers as reg
from .emulate import Emulator

WORDS = 1 << 20
RESERVE_WORD = 0xFFE00                     # top 4 KB, 512 words
RESERVE_BYTE = RESERVE_WORD << 3           # 0x7FF000
SPARES = 16
SPARE_BASE = WORDS - SPARES                # spare j is word 0xFFFF0 + j
CANDIDATES = 8
COUNT_LIMIT = 15                           # a candidate's count saturates here
MARK = 0x7F
TIMER_TICK_CYCLES = 1 << 28
FIX_DEPTH = 8

# An event that arrives this many cycles or fewer before a core reset asserts
# is still in the policy's pipeline and is dropped with it
RESET_DROP_CYCLES = 2

SCRUBBER, FIX_QUEUE, MAILBOX = 16, 17, 18
DOWNLINK_READS = (14, 15)
REFUSED = 3                                # event status of a refused access

# REGISTERS
REMAP_CONTROL = 0x0030
REMAP_POLICY = 0x0031
REMAP_STATUS = 0x0032
REMAP_LOG_LOST = 0x0033                      # the model logs every refusal, so it reads 0
REMAP_ENTRY = 0x0040                       # + spare index

CONTROL_ENABLE = 1 << 0
CONTROL_RELEASE = 1 << 1

POLICY_TIMER = 1 << 12
SOURCE_SCRUB = 1 << 16
SOURCE_FIX = 1 << 17
SOURCE_SLOT_READS = 1 << 18
SOURCE_DOWNLINK_READS = 1 << 19
POLICY_RESET = 3 | 4 << 4 | SOURCE_SCRUB | SOURCE_FIX | SOURCE_SLOT_READS | SOURCE_DOWNLINK_READS

ENTRY_IN_USE = 1 << 31
ENTRY_RETIRED = 1 << 30

LOG_KIND_REMAPPED = 4
LOG_KIND_REMAP_REFUSED = 5
LOG_KIND_COPY_UNCORRECTABLE = 6
LOG_KIND_RESERVE_REFUSED = 7

IRQ_REMAPPED = 1 << 24
IRQ_REFUSED = 1 << 25
IRQ_COPY_UNCORRECTABLE = 1 << 26

MB_REFUSED = 1 << 19
DL_REFUSED = 1 << 5

FREE, IN_USE, RETIRED = "free", "in use", "retired"

# Behaviour of the first plan, one fault of the review each
PLAN_FAULTS = {
    "V1": "write_back_untranslated",
    "V2": "table_cleared_by_core_reset",
    "V3": "reserve_open",
    "V4": "copy_skips_write_back",
    "V5": "second_entry",
}


class Stall(Exception):
    """The access meets an open hazard entry on its logical word."""


@dataclass
class Access:
    address: int
    physical: int
    status: int
    data: int = 0
    syndrome: int = 0
    write_error: bool = False


@dataclass
class Candidate:
    address: int
    start: int
    order: int
    count: int = 0
    armed: bool = True


@dataclass
class Entry:
    """An open read-modify-write from its grant to its write-back."""

    requester: int
    op: str
    address: int
    mask: int
    data: int
    read_from: int
    write_to: int
    raw: int = 0
    refused: bool = False
    spare: int = None
    retire: int = None
    members: list = field(default_factory=list)


class RemapBridge:
    """The scheduler's remap path, its policy and the host side, on the emulator's image."""

    def __init__(self, faults=(), scrub_words=RESERVE_WORD, variant="A"):
        names = set(PLAN_FAULTS.values())
        unknown = set(faults) - names
        if unknown:
            raise ValueError(f"unknown plan faults {sorted(unknown)}")
        if not 0 < scrub_words <= RESERVE_WORD:
            raise ValueError("the scrubber walks the words below the reserve")
        self.faults = frozenset(faults)
        self.scrub_words = scrub_words
        self.variant = variant
        self.image = Emulator([], [], [], {"INIT_WORDS": WORDS, "SCRUB_INTERVAL": 256})
        self.device_reset()

    def fault(self, name):
        return name in self.faults

    # RESETS

    def device_reset(self):
        """Power-up: memory zero-filled, table empty, links held until the host releases them."""
        self.image.sram.clear()
        self.image.written.clear()
        for word in self.image.stuck:
            self.image.sram[word] = self.image.hold_stuck(word, 0)
        self.table = [(FREE, 0) for _ in range(SPARES)]
        self.released = False
        self.cycles = 0
        self._core_registers()

    def core_reset(self, quiesce=True):
        """Soft reset (quiesce) or PLL 1 lock loss. Memory and the table stay.

        Events of the last RESET_DROP_CYCLES cycles are dropped by the RTL. All
        that they could change here (candidates, copies, refusals, log) is
        cleared below, so applying them first gives the same state.
        """
        if quiesce:
            for entry in list(self.open.values()):
                self.finish(entry)
        self._core_registers()
        if self.fault("table_cleared_by_core_reset"):
            self.table = [(FREE, 0) for _ in range(SPARES)]

    def _core_registers(self):
        # Entries whose write-back had not issued leave memory and the table alone
        self.open = {}
        self.image.reset_registers()
        limit = bridge.MEMORY_BYTES if self.fault("reserve_open") else RESERVE_BYTE
        for config in self.image.configs:
            config.window_limit = limit
        self.control = 0
        self.policy = POLICY_RESET
        self.refusals = 0
        self.candidates = []
        self.sequence = 0
        self.ticks = 0
        self.timer_seen = self.cycles // TIMER_TICK_CYCLES
        self.pending = []
        self.fix_dropped = 0
        self.mb_control = 0
        self.dl_status = [0, 0]
        self.scrub_position = 0
        self.scrub_passes = 0

    # FLIPS AND STUCK BITS, PHYSICAL WORDS

    def apply(self, record):
        """Apply a flips.stim record (files.Flip or files.StuckBit) to the image."""
        self.image.sram.setdefault(record.word, 0)
        self.image.apply_flip(record)

    def stored(self, physical):
        return self.image.sram.get(physical, 0)

    # TABLE AND TRANSLATION

    def lookup(self, address):
        hits = [j for j, (state, word) in enumerate(self.table)
                if state == IN_USE and word == address]
        if len(hits) > 1:
            if not self.fault("second_entry"):
                raise AssertionError(f"word {address:05x} hits spares {hits}")
            index = 0
            for j in hits:
                index |= j
            return True, index
        return (True, hits[0]) if hits else (False, 0)

    def translate(self, address):
        hit, index = self.lookup(address)
        return SPARE_BASE + index if hit else address

    def free_spares(self):
        return [j for j, (state, _) in enumerate(self.table) if state == FREE]

    def _commit(self, entry):
        self.table[entry.spare] = (IN_USE, entry.address)
        if entry.retire is not None and not self.fault("second_entry"):
            self.table[entry.retire] = (RETIRED, entry.address)

    def _refuse_reserve(self, requester, address):
        if address < RESERVE_WORD or self.fault("reserve_open"):
            return False
        self.image.irq_status |= IRQ_REFUSED
        self.image.add_log(reg.log_entry_word(address, 0, LOG_KIND_RESERVE_REFUSED),
                           reg.log_detail_word(requester, 0))
        return True

    # ACCESSES, LOGICAL WORDS

    def _stall(self, address):
        if address in self.open:
            raise Stall(f"word {address:05x} has an open entry")

    def read(self, requester, address):
        self._stall(address)
        if self._refuse_reserve(requester, address):
            return Access(address, address, REFUSED)
        physical = self.translate(address)
        decoded = ecc.decode_word(self.image.sram_read(physical))
        self.image.event(decoded, address, requester, 0)
        if decoded.status == ecc.CORRECTED and (8 <= requester < 16 or requester == MAILBOX):
            self._push_fix(address)
        self._observe(address, decoded.status, requester, False)
        return Access(address, physical, decoded.status, decoded.data, decoded.syndrome)

    def write(self, requester, address, mask, data):
        if mask != 0xFF:
            return self.finish(self.begin(requester, "M", address, mask, data))
        self._stall(address)
        if self._refuse_reserve(requester, address):
            return Access(address, address, REFUSED, write_error=True)
        physical = self.translate(address)
        self.image.sram_write(physical, ecc.encode_word(data))
        return Access(address, physical, ecc.CLEAN, data)

    def begin(self, requester, op, address, mask=0, data=0, spare=None):
        """Grant of a read-modify-write: one lookup, the read, and the entry."""
        self._stall(address)
        if self._refuse_reserve(requester, address):
            entry = Entry(requester, op, address, mask, data, address, address, refused=True)
            self.open[address] = entry
            return entry
        hit, index = self.lookup(address)
        read_from = SPARE_BASE + index if hit else address
        if spare is not None:
            write_to = SPARE_BASE + spare
        elif self.fault("write_back_untranslated"):
            write_to = address
        else:
            write_to = read_from
        entry = Entry(requester, op, address, mask, data, read_from, write_to, spare=spare,
                      retire=index if hit and spare is not None else None)
        entry.raw = self.image.sram_read(read_from)
        if requester < 8:
            entry.members.append(requester)
        self.open[address] = entry
        return entry

    def merge(self, entry, requester, mask, data):
        """A slot write granted in the merge window of an open entry."""
        if entry.refused or requester in entry.members or requester >= 8:
            raise Stall(f"requester {requester} cannot merge into word {entry.address:05x}")
        entry.mask |= mask
        entry.data = bridge.merge(entry.data, mask, data)
        entry.members.append(requester)

    def finish(self, entry):
        """Decode, merge, write-back and retirement of an entry."""
        del self.open[entry.address]
        if entry.refused:
            return Access(entry.address, entry.address, REFUSED, write_error=True)
        decoded = ecc.decode_word(entry.raw)
        copy = entry.spare is not None
        full = entry.mask == 0xFF
        slots = sum(1 << m for m in entry.members)
        if copy:
            self._copy_event(entry, decoded)
        else:
            self.image.event(decoded, entry.address, entry.requester, slots)

        lost = decoded.status == ecc.UNCORRECTABLE and not full
        base = 0 if decoded.status == ecc.UNCORRECTABLE else decoded.data
        merged = bridge.merge(base, entry.mask, entry.data)
        word = None
        if copy and not self.fault("copy_skips_write_back"):
            word = ecc.encode_word(decoded.data) ^ MARK << 64 if lost else ecc.encode_word(merged)
        elif not lost and (entry.mask or decoded.status == ecc.CORRECTED):
            word = ecc.encode_word(merged)
        if word is not None:
            self.image.sram_write(entry.write_to, word)
        if copy:
            self._commit(entry)
        else:
            self._observe(entry.address, decoded.status, entry.requester, word is not None)
        data = decoded.data if lost else merged
        return Access(entry.address, entry.read_from, decoded.status, data, decoded.syndrome,
                      write_error=lost and bool(entry.members))

    def _copy_event(self, entry, decoded):
        image = self.image
        if decoded.status == ecc.CORRECTED:
            image.corrected = min(image.corrected + 1, 0xFFFFFFFF)
            image.irq_status |= 1
        elif decoded.status == ecc.UNCORRECTABLE:
            image.uncorrectable = min(image.uncorrectable + 1, 0xFFFFFFFF)
            image.irq_status |= 2 | IRQ_COPY_UNCORRECTABLE
        image.irq_status |= IRQ_REMAPPED
        kind = LOG_KIND_COPY_UNCORRECTABLE if decoded.status == ecc.UNCORRECTABLE \
            else LOG_KIND_REMAPPED
        detail = reg.log_detail_word(FIX_QUEUE, 0) | entry.spare << 16
        if entry.retire is not None:
            detail |= entry.retire << 20 | 1 << 24
        image.add_log(reg.log_entry_word(entry.address, decoded.syndrome, kind), detail)

    # SCRUB, FIX QUEUE AND COPY

    def scrub(self):
        address = self.scrub_position
        result = self.finish(self.begin(SCRUBBER, "S", address))
        self.scrub_position += 1
        if self.scrub_position == self.scrub_words:
            self.scrub_position = 0
            self.scrub_pass_done()
        return result

    def scrub_pass(self):
        for _ in range(self.scrub_words - self.scrub_position):
            self.scrub()

    def _push_fix(self, address):
        queue = self.image.fix_queue
        if queue and queue[-1] == address:
            return
        if len(queue) == FIX_DEPTH:
            self.fix_dropped = min(self.fix_dropped + 1, 0xFFFF)
            return
        queue.append(address)

    def begin_copy(self):
        """Grant of the next copy, which the fix queue offers ahead of its fixes."""
        address = self.pending.pop(0)
        spare = self.free_spares()[0]
        return self.begin(FIX_QUEUE, "C", address, spare=spare)

    def service(self):
        """Run every pending copy, then the fix queue."""
        while self.pending:
            self.finish(self.begin_copy())
        while self.image.fix_queue:
            self.finish(self.begin(FIX_QUEUE, "F", self.image.fix_queue.pop(0)))

    # POLICY

    # Ticks are counted only from the source that bit 12 selects when they
    # come, so an entry's age is in ticks of the source of each moment.
    def sync_timer(self):
        """Take the timer ticks up to now, under the policy in force."""
        passed = self.cycles // TIMER_TICK_CYCLES
        if self.policy & POLICY_TIMER:
            self.ticks += passed - self.timer_seen
        self.timer_seen = passed

    def scrub_pass_done(self):
        self.scrub_passes += 1
        if not self.policy & POLICY_TIMER:
            self.ticks += 1

    def _tick(self):
        self.sync_timer()
        return self.ticks

    def advance(self, cycles):
        self.cycles += cycles
        self.sync_timer()

    def _counted(self, requester):
        if requester == SCRUBBER:
            source = SOURCE_SCRUB
        elif requester == FIX_QUEUE:
            source = SOURCE_FIX
        elif self.variant == "B" and requester in DOWNLINK_READS:
            source = SOURCE_DOWNLINK_READS
        elif 8 <= requester < 16:
            source = SOURCE_SLOT_READS
        else:
            return False
        return bool(self.policy & source)

    def candidate(self, address):
        return next((c for c in self.candidates if c.address == address), None)

    def _expired(self, candidate, now):
        window = self.policy >> 4 & 0xFF
        return window != 0 and now - candidate.start >= window

    def _track(self, address, now):
        self.sequence += 1
        new = Candidate(address, now, self.sequence)
        if len(self.candidates) < CANDIDATES:
            self.candidates.append(new)
            return new
        expired = [c for c in self.candidates if self._expired(c, now)]
        victim = expired[0] if expired else min(self.candidates, key=lambda c: (c.count, c.order))
        self.candidates[self.candidates.index(victim)] = new
        return new

    def _observe(self, address, status, requester, wrote_back):
        if not self.control & CONTROL_ENABLE:
            return
        now = self._tick()
        candidate = self.candidate(address)
        counted = (status == ecc.CORRECTED and self._counted(requester)
                   and address not in self.pending)
        if counted:
            if candidate is None:
                candidate = self._track(address, now)
            elif self._expired(candidate, now):
                candidate.count, candidate.armed, candidate.start = 0, True, now
            if candidate.armed:
                candidate.count = min(candidate.count + 1, COUNT_LIMIT)
                candidate.armed = False
                threshold = self.policy & 0xF
                if threshold and candidate.count >= threshold:
                    self.candidates.remove(candidate)
                    self._request_copy(address, requester)
                    return
        if wrote_back and candidate is not None:
            candidate.armed = True

    def _request_copy(self, address, requester):
        if len(self.free_spares()) > len(self.pending):
            self.pending.append(address)
            return
        self.refusals = min(self.refusals + 1, 0xFF)
        self.image.irq_status |= IRQ_REFUSED
        self.image.add_log(reg.log_entry_word(address, 0, LOG_KIND_REMAP_REFUSED),
                           reg.log_detail_word(requester, 0))

    # HOST REGISTERS

    def write_register(self, address, value):
        if address == REMAP_CONTROL:
            self.control = value & CONTROL_ENABLE
            if not value & CONTROL_ENABLE:
                self.candidates = []
            if value & CONTROL_RELEASE:
                self.released = True
        elif address == REMAP_POLICY:
            self.sync_timer()
            self.policy = value & (0x1FFF | 0xF << 16)
        elif REMAP_ENTRY <= address < REMAP_ENTRY + SPARES:
            self._load(address - REMAP_ENTRY, value)

    def _load(self, spare, value):
        # Loads are taken only while the links are held, so no word is in use yet
        if self.released or self.pending or any(e.spare is not None for e in self.open.values()):
            return
        word = value & 0xFFFFF
        if value & ENTRY_RETIRED:
            self.table[spare] = (RETIRED, word)
        elif value & ENTRY_IN_USE:
            if word >= RESERVE_WORD or any(state == IN_USE and other == word
                                           for j, (state, other) in enumerate(self.table)
                                           if j != spare):
                return
            self.table[spare] = (IN_USE, word)
        else:
            self.table[spare] = (FREE, 0)

    def read_register(self, address):
        if address == REMAP_CONTROL:
            return self.control | (CONTROL_RELEASE if self.released else 0)
        if address == REMAP_POLICY:
            return self.policy
        if address == REMAP_LOG_LOST:
            return 0
        if address == REMAP_STATUS:
            in_use = sum(state == IN_USE for state, _ in self.table)
            retired = sum(state == RETIRED for state, _ in self.table)
            busy = bool(self.pending or any(e.spare is not None for e in self.open.values()))
            return in_use | retired << 8 | busy << 16 | (not self.free_spares()) << 17 \
                | self.refusals << 24
        if REMAP_ENTRY <= address < REMAP_ENTRY + SPARES:
            state, word = self.table[address - REMAP_ENTRY]
            flag = {FREE: 0, IN_USE: ENTRY_IN_USE, RETIRED: ENTRY_RETIRED}[state]
            return flag | (word if state != FREE else 0)
        if address == reg.IRQ_STATUS:
            return self.image.irq_status
        if address == reg.MB_CONTROL:
            return self.mb_control
        raise KeyError(f"register {address:04x} is not modelled here")

    def log_kinds(self):
        return [entry >> 28 & 0xF for entry, _ in self.image.log]

    # PORTS, MAILBOX AND DOWNLINKS

    def set_window_limit(self, port, value):
        value &= ~0xFFF & 0xFFFFFF
        if not self.fault("reserve_open"):
            value = min(value, RESERVE_BYTE)
        self.image.configs[port].window_limit = value

    def command(self, port, raw, end="EOP"):
        """A packet at port ``port``: its status and the word accesses it made."""
        outcome = bridge.evaluate(raw, end, self.image.configs[port])
        if not outcome.accepted:
            return outcome.status, []
        if outcome.writes:
            return outcome.status, [self.write(port, w.address, w.mask, w.data)
                                    for w in outcome.writes]
        return outcome.status, [self.read(8 + port, w.address) for w in outcome.reads]

    def mailbox(self, address, mask=None, data=0):
        """A mailbox read (mask None) or write. None when the start is refused."""
        if address >= RESERVE_WORD and not self.fault("reserve_open"):
            self.mb_control = MB_REFUSED | 1 << 17
            return None
        self.mb_control = 1 << 17
        if mask is None:
            return self.read(MAILBOX, address)
        return self.write(MAILBOX, address, mask, data)

    def downlink_block(self, downlink, base, length):
        """The word reads of a block, or None when its start is refused."""
        base &= ~7
        if base + length > RESERVE_BYTE and not self.fault("reserve_open"):
            self.dl_status[downlink] = DL_REFUSED
            self.image.irq_status |= 1 << (18 + 3 * downlink)
            return None
        first, last = base >> 3, (base + length - 1) >> 3
        return [self.read(14 + downlink, word % WORDS) for word in range(first, last + 1)]
