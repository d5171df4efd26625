"""Transaction-level bridge that runs the testbench scripts and writes result files.

Every command executes at once when its end marker arrives, one SRAM access
per core cycle, so the result is one legal outcome of the scripts. The
generator uses it for its timeline, and the tests use its files as a good run
for the checker. Link bring-up and reply latencies are rough figures.
"""
import heapq
import json
import sys
from dataclasses import dataclass, field
from pathlib import Path

from . import bridge, ecc, files, packet as pk, registers as reg
from .bringup import EngineTimes

CORE_NS = 1000 / 90
CHARACTER_NS = 50
SPI_BYTE_NS = 400
RESET_NS = 2000
LINK_START_NS = 20000
# The scheduler grants the scrubber every fifth cycle since its POP stage, so
# the power-up initialisation takes five core cycles a word. The generator and
# the reset checks take the figure from here.
INIT_CYCLES_PER_WORD = 5
REPLY_LATENCY_NS = 1500
CORE_RESET_NS = 2000
TAIL_NS = 5000
LIMIT_NS = 100e6
ENTRIES = 12
PULSE_NS = 2000
INJECTION_KEYS = ("rst_pulse_at_ns", "rst_pulse_ns", "pll1_loss_at_ns", "pll2_loss_at_ns",
                  "pll_loss_ns")

REMAP_POLICY_RESET = 0x000F0043
RESERVE_WORD = 0xFFE00
TIME_POINT_CLOCKS = 256


@dataclass
class PortCounters:
    packets: int = 0
    header: int = 0
    data_crc: int = 0
    length: int = 0
    dropped: int = 0

    def errors_word(self):
        return (min(self.header, 255) | min(self.data_crc, 255) << 8
                | min(self.length, 255) << 16 | min(self.dropped, 255) << 24)


@dataclass(frozen=True)
class MarkSeen:
    """A script mark as the node logs it, a comment line of the link monitor."""

    time: int
    name: str


@dataclass
class Result:
    """Result files as records, and the timeline of the run."""

    rx: list
    spi_rx: list
    trace: list
    sram_log: list
    image: dict
    marks: dict
    link_done: dict
    spi_done: float
    end: float
    init_done: float
    resets: list = field(default_factory=list)
    time_map: list = field(default_factory=list)

    def write(self, directory):
        directory = Path(directory)
        for link, records in enumerate(self.rx):
            lines = [f"# {r.time} F {r.name}\n" if isinstance(r, MarkSeen)
                     else files.format_received(r) + "\n" for r in records]
            (directory / f"link{link}.rx").write_text("".join(lines))
        files.write_spi_monitor(directory / "spi.rx", self.spi_rx)
        files.write_trace(directory / "issue.trc", self.trace)
        files.write_sram_log(directory / "sram.log", self.sram_log)
        files.write_sram_image(directory / "sram.img", self.image)
        (directory / "sram.tim").write_text("".join(f"{c} {t}\n" for c, t in self.time_map))


class Emulator:
    def __init__(self, link_scripts, spi_script, flips, params, injections=None):
        self.scripts = link_scripts
        self.spi_script = spi_script
        self.flips = flips
        self.injections = injections or {}
        self.init_words = params["INIT_WORDS"]
        self.scrub_interval = params["SCRUB_INTERVAL"]

        self.now = 0.0
        self.queue = []
        self.sequence = 0
        self.blocked = []

        # SRAM and trace
        self.sram = {}
        self.stuck = {}
        self.written = set()
        self.trace = []
        self.sram_log = []
        self.cycle = -1
        self.epoch_start = 0.0
        self.clock_base = 0
        self.entry = 0
        self.tags = [0] * 8

        # Core state
        self.initialised = False
        self.init_done = None
        self.released = False
        self.time_map = []
        self.in_reset = False
        self.link_clock_reset = False
        self.scrubbing = False
        self.resets = []
        self.reset_registers()

        # Links
        self.rx = [[] for _ in link_scripts]
        self.link_up = [False] * len(link_scripts)
        self.generation = [0] * len(link_scripts)
        self.received = [0] * len(link_scripts)
        self.tx_free = [0.0] * len(link_scripts)
        self.cut_budget = [None] * len(link_scripts)
        self.marks = {}
        self.link_done = {}
        self.spi_rx = []
        self.kept = {}
        self.spi_done = None
        self.finished = False

    def reset_registers(self):
        self.configs = [bridge.PortConfig() for _ in range(8)]
        self.counters = [PortCounters() for _ in range(8)]
        self.corrected = 0
        self.uncorrectable = 0
        self.log = []
        self.log_overflow = False
        self.irq_status = 0
        self.irq_enable = 0
        self.scrub_disable = False
        self.scrub_position = 0
        self.scrub_passes = 0
        self.fix_queue = []
        self.link_control = [1] * 8
        self.mailbox = {reg.MB_ADDR: 0, reg.MB_DATA_LO: 0, reg.MB_DATA_HI: 0}
        self.remap_control = 0
        self.remap_policy = REMAP_POLICY_RESET
        self.engine = EngineTimes(self.init_words)

    # EVENT LOOP

    def at(self, time, action):
        self.sequence += 1
        heapq.heappush(self.queue, (time, self.sequence, action))

    def start(self, process):
        self.at(self.now, lambda: self.resume(process))

    def resume(self, process):
        try:
            kind, value = next(process)
        except StopIteration:
            return
        if kind == "delay":
            self.at(self.now + value, lambda: self.resume(process))
        else:
            self.blocked.append((value, process))

    def wake(self):
        ready = [item for item in self.blocked if item[0]()]
        if ready:
            self.blocked = [item for item in self.blocked if not item[0]()]
            for _, process in ready:
                self.start(process)

    def run(self):
        self.at(RESET_NS, self.initialise)
        self.schedule_injections()
        for flip in self.flips:
            self.at(flip.time, lambda flip=flip: self.apply_flip(flip))
        for link, script in enumerate(self.scripts):
            self.start(self.node(link, script))
        self.start(self.spi_host())
        while self.queue:
            self.now, _, action = heapq.heappop(self.queue)
            if self.now > LIMIT_NS:
                stuck = [link for link in range(len(self.scripts)) if link not in self.link_done]
                raise RuntimeError(f"scripts of links {stuck} never finish")
            action()
            self.wake()
            if not self.finished and self.all_done():
                self.finished = True
                self.end = self.now + TAIL_NS
        end = max(getattr(self, "end", self.now), self.now)
        image = {address: self.sram[address] for address in self.written}
        return Result(self.rx, self.spi_rx, self.trace, self.sram_log, image, self.marks,
                      self.link_done, self.spi_done, end, self.init_done, self.resets,
                      self.time_map)

    def all_done(self):
        return (len(self.link_done) == len(self.scripts) and self.spi_done is not None
                and self.now >= max(self.tx_free, default=0))

    # SRAM ACCESS AND TRACE

    def next_cycle(self):
        self.cycle = max(self.cycle + 1, int((self.now - self.epoch_start) / CORE_NS))
        return self.cycle

    def log_access(self, kind, address, word):
        clock = self.clock_base + self.cycle + 2
        self.sram_log.append(files.SramAccess(clock, kind, address, word, 0))
        if not self.time_map or clock >= self.time_map[-1][0] + TIME_POINT_CLOCKS:
            self.time_map.append((clock, int(self.now)))

    def sram_read(self, address):
        word = self.sram.get(address, 0)
        self.log_access("R", address, word)
        return word

    def sram_write(self, address, word):
        self.sram[address] = self.hold_stuck(address, word)
        self.written.add(address)
        self.log_access("W", address, word)

    def new_entry(self):
        self.entry = (self.entry + 1) % ENTRIES
        return self.entry

    def event(self, decoded, address, requester, slots):
        if decoded.status == ecc.CLEAN:
            return
        if decoded.status == ecc.CORRECTED:
            self.corrected = min(self.corrected + 1, 0xFFFFFFFF)
            self.irq_status |= 1
            kind = reg.LOG_KIND_CORRECTED
        else:
            self.uncorrectable = min(self.uncorrectable + 1, 0xFFFFFFFF)
            self.irq_status |= 2
            kind = reg.LOG_KIND_UNCORRECTABLE
        self.add_log(reg.log_entry_word(address, decoded.syndrome, kind),
                     reg.log_detail_word(requester, slots))

    def add_log(self, entry, detail):
        if len(self.log) < reg.LOG_DEPTH:
            self.log.append((entry, detail))
            self.irq_status |= 4
        else:
            self.log_overflow = True

    def rmw(self, requester, op, address, mask=0, data=0, tag=0, slots=0):
        """One read-modify-write. Returns the decoded word."""
        cycle = self.next_cycle()
        entry = self.new_entry()
        self.trace.append(files.Grant(cycle, requester, op, address, mask, data, tag, entry, 0))
        decoded = ecc.decode_word(self.sram_read(address))
        self.trace.append(files.Decode(cycle, entry, address, decoded.letter, decoded.syndrome, 0))
        self.event(decoded, address, requester, slots)
        keep = decoded.status == ecc.UNCORRECTABLE and mask != 0xFF
        if not keep and (mask or decoded.status == ecc.CORRECTED):
            word = ecc.encode_word(bridge.merge(decoded.data, mask, data))
            self.next_cycle()
            self.trace.append(files.WriteBack(self.cycle, entry, address, word, 0))
            self.sram_write(address, word)
        else:
            self.trace.append(files.Retire(cycle, entry, address, 0))
        return decoded

    def full_write(self, requester, op, address, data, tag=0):
        cycle = self.next_cycle()
        entry = self.new_entry()
        self.trace.append(files.Grant(cycle, requester, op, address, 0xFF, data, tag, entry, 0))
        self.sram_write(address, ecc.encode_word(data))
        self.trace.append(files.Retire(cycle, entry, address, 0))

    def plain_read(self, requester, address):
        cycle = self.next_cycle()
        self.trace.append(files.Grant(cycle, requester, "R", address, 0, 0, 0, None, 0))
        decoded = ecc.decode_word(self.sram_read(address))
        self.trace.append(files.Decode(cycle, None, address, decoded.letter, decoded.syndrome, 0))
        self.event(decoded, address, requester, 0)
        if decoded.status == ecc.CORRECTED:
            self.fix_queue.append(address)
        return decoded

    def drain_fixes(self):
        while self.fix_queue:
            self.rmw(17, "F", self.fix_queue.pop(0))

    # CORE

    def initialise(self):
        for address in range(self.init_words):
            self.full_write(16, "I", address, 0)
        self.init_done = self.now + self.init_words * INIT_CYCLES_PER_WORD * CORE_NS
        self.at(self.init_done, self.initialised_now)

    def initialised_now(self):
        if self.in_reset or self.init_done != self.now:
            return
        self.initialised = True
        for link in range(len(self.scripts)):
            self.at(self.now + LINK_START_NS, lambda link=link: self.set_link_up(link))
        if not self.scrubbing:
            self.scrubbing = True
            self.at(self.now + self.scrub_interval * CORE_NS, self.scrub)

    def scrub(self):
        if self.finished:
            return
        if self.initialised and not self.in_reset and not self.scrub_disable:
            self.rmw(16, "S", self.scrub_position)
            self.scrub_position += 1
            if self.scrub_position == min(self.init_words, RESERVE_WORD):
                self.scrub_position = 0
                self.scrub_passes += 1
        self.at(self.now + self.scrub_interval * CORE_NS, self.scrub)

    def apply_flip(self, flip):
        clock = self.clock_base + max(self.cycle, 0) + 2
        if isinstance(flip, files.StuckBit):
            bit = 1 << flip.bit
            mask, ones = self.stuck.get(flip.word, (0, 0))
            self.stuck[flip.word] = (mask | bit, ones | bit if flip.value else ones & ~bit)
            self.sram_log.append(files.SramAccess(clock, "S", flip.word, bit, 0, flip.value))
            if flip.word in self.sram:
                self.sram[flip.word] = self.hold_stuck(flip.word, self.sram[flip.word])
            return
        self.sram[flip.word] = self.hold_stuck(flip.word, self.sram.get(flip.word, 0) ^ flip.mask)
        self.sram_log.append(files.SramAccess(clock, "X", flip.word, flip.mask, 0))

    def hold_stuck(self, address, word):
        mask, ones = self.stuck.get(address, (0, 0))
        return word & ~mask | ones

    def core_reset(self, hold_ns=CORE_RESET_NS, device=False):
        self.in_reset = True
        self.resets.append(self.now)
        for link in range(len(self.scripts)):
            self.set_link_down(link, None)
        self.clock_base += self.cycle + 3
        self.at(self.now + hold_ns, lambda: self.core_reset_done(device))

    def core_reset_done(self, device=False):
        self.in_reset = False
        self.reset_registers()
        self.epoch_start = self.now
        self.cycle = -1
        if device:
            self.initialised = False
            self.released = False
            self.initialise()
            return
        for link in range(len(self.scripts)):
            self.at(self.now + LINK_START_NS, lambda link=link: self.set_link_up(link))

    # INJECTED RESETS
    # A device reset re-initialises the memory. PLL 1 lock loss resets the core
    # at once, without the quiesce of a soft reset. PLL 2 lock loss resets
    # every link and nothing else.

    def schedule_injections(self):
        keys = self.injections
        if keys.get("rst_pulse_at_ns"):
            hold = keys.get("rst_pulse_ns", PULSE_NS)
            self.at(keys["rst_pulse_at_ns"], lambda: self.core_reset(hold, device=True))
        loss = keys.get("pll_loss_ns", PULSE_NS)
        if keys.get("pll1_loss_at_ns"):
            self.at(keys["pll1_loss_at_ns"], lambda: self.core_reset(loss))
        if keys.get("pll2_loss_at_ns"):
            self.at(keys["pll2_loss_at_ns"], self.link_clock_lost)
            self.at(keys["pll2_loss_at_ns"] + loss, self.link_clock_back)

    def link_clock_lost(self):
        self.link_clock_reset = True
        for link in range(len(self.scripts)):
            self.set_link_down(link, None)

    def link_clock_back(self):
        self.link_clock_reset = False
        for link in range(len(self.scripts)):
            self.at(self.now + LINK_START_NS, lambda link=link: self.set_link_up(link))

    # LINKS

    def link_allowed(self, link):
        return (self.initialised and self.released and not self.in_reset
                and not self.link_clock_reset and self.link_control[link] & 3 == 1)

    def set_link_up(self, link):
        if not self.link_up[link] and self.link_allowed(link):
            self.link_up[link] = True
            self.rx[link].append(files.LinkEvent(int(self.now), "up"))

    def set_link_down(self, link, restart):
        if self.link_up[link]:
            self.rx[link].append(files.LinkEvent(int(self.now), "down"))
            if not self.in_reset:
                self.irq_status |= 1 << (8 + link)
        self.link_up[link] = False
        self.generation[link] += 1
        self.tx_free[link] = self.now
        if restart is not None:
            self.at(self.now + restart, lambda: self.set_link_up(link))

    def node(self, link, script):
        for record in script:
            if isinstance(record, files.Send):
                yield "until", lambda: self.link_up[link]
                generation = self.generation[link]
                finish = self.now + (len(record.raw) + 1) * CHARACTER_NS
                self.at(finish, lambda: None)
                yield "until", lambda g=generation, f=finish: (self.now >= f
                                                               or self.generation[link] != g)
                # A packet that the link drops under is lost
                if generation == self.generation[link]:
                    self.receive(link, record.raw, record.end)
            elif isinstance(record, files.WaitReplies):
                yield "until", lambda count=record.count: self.received[link] >= count
            elif isinstance(record, files.WaitLink):
                yield "until", lambda r=record: self.received[r.link] >= r.count
            elif isinstance(record, files.Delay):
                yield "delay", record.ns
            elif isinstance(record, files.DropAfter):
                self.cut_budget[link] = record.characters
            elif isinstance(record, files.Mark):
                self.marks[link, record.name] = self.now
                self.rx[link].append(MarkSeen(int(self.now), record.name))
        self.link_done[link] = self.now

    def receive(self, link, raw, end):
        counters = self.counters[link]
        outcome = bridge.evaluate(raw, end, self.configs[link])
        if outcome.kind == bridge.DROPPED:
            counters.dropped += 1
            self.add_log(reg.log_entry_word(0, 0, reg.LOG_KIND_DROPPED), link)
            self.set_link_down(link, LINK_START_NS)
            return
        if outcome.kind == bridge.DISCARD:
            counters.header += 1
            return
        counters.packets += 1
        if outcome.status == pk.DATA_CRC_ERROR:
            counters.data_crc += 1
        elif outcome.status in (pk.BAD_LENGTH, pk.DATA_LENGTH_ERROR):
            counters.length += 1

        if not outcome.accepted:
            raw_reply, end_marker = bridge.write_reply(outcome)
        elif outcome.is_write:
            tag = self.tags[link]
            self.tags[link] = (tag + 1) % 16
            failed = False
            for word in outcome.writes:
                if word.mask == 0xFF:
                    self.full_write(link, "W", word.address, word.data, tag)
                else:
                    decoded = self.rmw(link, "M", word.address, word.mask, word.data, tag,
                                       1 << link)
                    failed |= decoded.status == ecc.UNCORRECTABLE
            self.drain_fixes()
            raw_reply, end_marker = bridge.write_reply(outcome, failed)
        else:
            values, failed = {}, False
            for word in outcome.reads:
                decoded = self.plain_read(8 + link, word.address)
                values[word.address] = decoded.data
                failed |= decoded.status == ecc.UNCORRECTABLE
            self.drain_fixes()
            raw_reply, end_marker = bridge.read_reply(outcome, values, failed)
        self.send_reply(link, raw_reply, end_marker)

    def send_reply(self, link, raw, end):
        start = max(self.now + REPLY_LATENCY_NS, self.tx_free[link])
        finish = start + (len(raw) + 1) * CHARACTER_NS
        budget = self.cut_budget[link]
        if budget is not None and len(raw) + 1 > budget:
            self.cut_budget[link] = None
            raw, end = raw[:budget], "CUT"
            finish = start + budget * CHARACTER_NS
        elif budget is not None:
            self.cut_budget[link] = budget - len(raw) - 1
        self.tx_free[link] = finish
        generation = self.generation[link]
        self.at(finish, lambda: self.deliver(link, generation, raw, end))

    def deliver(self, link, generation, raw, end):
        if generation != self.generation[link]:
            return
        self.rx[link].append(files.Received(int(self.now), raw, end))
        self.received[link] += 1
        if end == "CUT":
            self.set_link_down(link, LINK_START_NS)

    # SPI HOST

    def ready(self):
        return self.initialised and not self.in_reset

    def spi_host(self):
        for record in self.spi_script:
            if isinstance(record, files.Delay):
                yield "delay", record.ns
                continue
            if isinstance(record, files.SpiScan):
                yield "delay", self.engine.scan_ns(record)
            if isinstance(record, files.SpiPoll):
                start = self.now
                yield "until", lambda r=record: (self.ready() and self.read_register(r.address)
                                                 & r.mask == r.value)
                yield "delay", 9 * SPI_BYTE_NS
                reads = 1 + int((self.now - start) / (9 * SPI_BYTE_NS))
                self.spi_rx.append(files.SpiPollDone(record.address, reads, int(self.now)))
                continue
            status = reg.SPI_STATUS_FIXED
            if not self.ready():
                status |= reg.SPI_NOT_READY
            if self.irq_status & self.irq_enable:
                status |= reg.SPI_IRQ_PENDING
            self.spi_rx.append(files.SpiStatus(status))
            if isinstance(record, files.SpiRead):
                yield "delay", 4 * SPI_BYTE_NS
                value = self.read_register(record.address) if self.ready() else 0
                yield "delay", 4 * SPI_BYTE_NS
                self.spi_rx.append(files.SpiData(record.address, value))
                if record.keep is not None:
                    self.kept[record.keep] = value
            else:
                yield "delay", 7 * SPI_BYTE_NS
                data = record.data if record.kept is None else self.kept.get(record.kept, 0)
                if not status & reg.SPI_NOT_READY:
                    self.write_register(record.address, data)
            yield "delay", SPI_BYTE_NS
        self.spi_done = self.now

    def read_register(self, address):
        fixed = {
            reg.ID: reg.ID_VARIANT_A,
            reg.CONTROL: int(self.scrub_disable) << 1,
            reg.STATUS: reg.STATUS_INITIALISED | reg.STATUS_PLL1_LOCKED | reg.STATUS_PLL2_LOCKED
            | self.engine.status(self.now, self.initialised),
            reg.IRQ_STATUS: self.irq_status,
            reg.IRQ_ENABLE: self.irq_enable,
            reg.EDAC_CORRECTED: self.corrected,
            reg.EDAC_UNCORRECTABLE: self.uncorrectable,
            reg.SCRUB_PASSES: self.scrub_passes,
            reg.SCRUB_POSITION: self.scrub_position,
            reg.LOG_COUNT: len(self.log) | (reg.LOG_OVERFLOW if self.log_overflow else 0),
            reg.LOG_ENTRY: self.log[0][0] if self.log else 0,
            reg.LOG_DETAIL: self.log[0][1] if self.log else 0,
        }
        if address in fixed:
            return fixed[address]
        if reg.TRIM_PHASE <= address <= reg.FAIL_CONTROL:
            return self.engine.read(self.now, address)
        if address == reg.REMAP_CONTROL:
            return self.remap_control | (reg.REMAP_RELEASE if self.released else 0)
        if address == reg.REMAP_POLICY:
            return self.remap_policy
        if address == reg.REMAP_STATUS or reg.REMAP_ENTRY <= address < reg.REMAP_ENTRY + 16:
            return 0
        if address in self.mailbox:
            return self.mailbox[address]
        split = reg.split_link_register(address)
        if split is None:
            return 0
        link, offset = split
        config, counters = self.configs[link], self.counters[link]
        return {
            reg.LINK_CONTROL: self.link_control[link],
            reg.LINK_STATUS: 0xD if self.link_up[link] else 0,
            reg.LINK_ERRORS: 0,
            reg.PORT_ADDRESS: config.logical_address,
            reg.WINDOW_BASE: config.window_base,
            reg.WINDOW_LIMIT: config.window_limit,
            reg.PORT_PACKETS: counters.packets & 0xFFFFFFFF,
            reg.PORT_ERRORS: counters.errors_word(),
        }[offset]

    def write_register(self, address, data):
        if address == reg.CONTROL or reg.TRIM_PHASE <= address <= reg.FAIL_CONTROL:
            self.engine.write(self.now, address, data)
        if address == reg.CONTROL:
            self.scrub_disable = bool(data & reg.CONTROL_SCRUB_DISABLE)
            if data & reg.CONTROL_SOFT_RESET:
                self.core_reset()
        elif address == reg.IRQ_STATUS:
            self.irq_status &= ~data
        elif address == reg.IRQ_ENABLE:
            self.irq_enable = data
        elif address == reg.LOG_COUNT and data & reg.LOG_OVERFLOW:
            self.log_overflow = False
        elif address == reg.LOG_POP:
            if self.log:
                self.log.pop(0)
        elif address in self.mailbox:
            self.mailbox[address] = data & (0xFFFFF if address == reg.MB_ADDR else 0xFFFFFFFF)
        elif address == reg.REMAP_CONTROL:
            self.remap_control = data & 1
            if data & reg.REMAP_RELEASE and not self.released:
                self.released = True
                start = self.engine.release_ns(self.now) + LINK_START_NS
                for link in range(len(self.scripts)):
                    self.at(start, lambda link=link: self.set_link_up(link))
        elif address == reg.REMAP_POLICY:
            self.remap_policy = data & 0xF1FFF
        else:
            split = reg.split_link_register(address)
            if split is None:
                return
            link, offset = split
            config = self.configs[link]
            if offset == reg.LINK_CONTROL:
                self.set_link_control(link, data & 3)
            elif offset == reg.PORT_ADDRESS:
                config.logical_address = data & 0xFF
            elif offset == reg.WINDOW_BASE:
                config.window_base = data & 0xFFF000
            elif offset == reg.WINDOW_LIMIT:
                config.window_limit = min(data & 0xFFF000, bridge.WINDOW_LIMIT_MAX)


    def set_link_control(self, link, value):
        was_allowed = self.link_allowed(link)
        self.link_control[link] = value
        if was_allowed and not self.link_allowed(link):
            self.set_link_down(link, None)
        elif not was_allowed and self.link_allowed(link):
            self.at(self.now + LINK_START_NS, lambda: self.set_link_up(link))


def emulate_directory(directory):
    """Run the scripts in ``directory`` and write the result files beside them."""
    directory = Path(directory)
    links = [files.read_link_script(directory / f"link{i}.stim") for i in range(8)]
    spi = files.read_spi_script(directory / "spi.stim")
    flips = files.read_flips(directory / "flips.stim")
    params = files.read_params(directory / "run.params")
    injections = {}
    info = directory / "scenario.json"
    if info.exists():
        injections = {k: v for k, v in json.loads(info.read_text()).items()
                      if k in INJECTION_KEYS}
    result = Emulator(links, spi, flips, params, injections).run()
    result.write(directory)
    return result


def main(argv=None):
    import argparse
    parser = argparse.ArgumentParser(prog="python3 -m swbmodel.emulate",
                                     description="write result files for the scripts in DIR")
    parser.add_argument("directory")
    args = parser.parse_args(argv)
    result = emulate_directory(args.directory)
    print(f"emulated {result.end / 1000:.1f} us, {len(result.trace)} trace lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
