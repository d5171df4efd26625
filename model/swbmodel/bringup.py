"""Board bring-up: the trim scan's choice, the engine's effects, and the scenarios."""
import json
from dataclasses import dataclass
from pathlib import Path

from . import files, registers as reg

# SCAN RULE
# A read window edge lies halfway between a setting that passed and its
# neighbour that failed, so rooms are counted in half steps. A setting is
# taken only with ROOM_PS to every measured edge.
PHASE_STEP_PS = 231
ROOM_PS = 500
NO_EDGE = 1 << 16                      # room of a tap whose scan met no edge


@dataclass(frozen=True)
class Choice:
    tap: int
    phase: int
    room_half_steps: int                # to the nearest measured edge, NO_EDGE for none

    @property
    def room_ns(self):
        if self.room_half_steps >= NO_EDGE:
            return None
        return self.room_half_steps * PHASE_STEP_PS / 2000.0


class ScanError(ValueError):
    """Counts that do not form the scan that was asked for."""


def scan_grid(counts, low, high, taps):
    """Counts by tap and phase. Every pair of the scan must be there exactly once."""
    grid = {}
    for tap, phase, count in counts:
        if (tap, phase) in grid:
            raise ScanError(f"tap {tap}, phase {phase} measured twice")
        grid[tap, phase] = count
    wanted = {(tap, phase) for tap in taps for phase in range(low, high + 1)}
    if set(grid) != wanted:
        missing = sorted(wanted - set(grid))
        extra = sorted(set(grid) - wanted)
        raise ScanError(f"scan of phases {low} to {high} and taps {list(taps)}: "
                        f"missing {missing[:4]}, outside {extra[:4]}")
    return grid


def edges(passed):
    """Measured edges of one tap as half-step positions (2p + 1 lies between p and p + 1)."""
    phases = sorted(passed)
    return [2 * p + 1 for p, q in zip(phases, phases[1:]) if passed[p] != passed[q]]


def choose(counts, low, high, taps):
    """The pair that the bring-up takes, or None when no setting has the room.

    ``counts`` holds (tap, phase, mismatches) of a scan of phases ``low`` to
    ``high`` for every tap of ``taps``. A passing setting qualifies with
    ROOM_PS to every measured edge of its tap. Among those the one with the
    largest room to its nearest measured edge or scan bound wins, then the
    one farthest from the bounds, then the earlier tap of the list and the
    lower phase.
    """
    if not 0 <= low <= high <= reg.TRIM_PHASE_LAST or not taps:
        raise ScanError(f"phases {low} to {high} and taps {list(taps)} are no scan")
    grid = scan_grid(counts, low, high, taps)
    best, best_key = None, None
    for tap in taps:
        passed = {phase: grid[tap, phase] == 0 for phase in range(low, high + 1)}
        found = edges(passed)
        for phase in range(low, high + 1):
            if not passed[phase]:
                continue
            room = min((abs(2 * phase - edge) for edge in found), default=NO_EDGE)
            if room * PHASE_STEP_PS < 2 * ROOM_PS:
                continue

            # A window open at a bound has its other edge somewhere past it,
            # so the bound counts as an edge to keep the choice off it.
            bound = min(phase - low, high - phase)
            key = (min(room, 2 * bound), bound)
            if best_key is None or key > best_key:
                best, best_key = Choice(tap, phase, room), key
    return best


# ENGINE TIMES FOR THE GENERATOR
# The emulator knows the engine only as busy times, so that polls end and the
# link timeline starts late enough. Cycle counts are estimates.
CORE_NS = 1000 / 90
PATTERN_CYCLES_PER_WORD = 2
PATTERN_CYCLES_FIXED = 64
LINE_TEST_CYCLES = 6000
TRIM_STEP_NS = 1000

# SPI frames of one scan point outside its pattern test. The guide's scan of
# 45 points took 1.07 ms in the bringup runs, and this figure is fitted to it
# because a device reset placed by absolute time must fall into the frames
# that the scenario aims at it, which come after the scan.
SCAN_POINT_NS = 16000


class EngineTimes:
    """Busy ends of the engine, the re-initialisation and memory_valid in the emulator."""

    def __init__(self, words):
        self.words = words
        self.test_end = 0.0
        self.reinit_end = None
        self.cleared = False
        self.done = 0
        self.registers = {reg.TEST_FIRST: 0, reg.TEST_LAST: 0xFFFFF, reg.TEST_SEED: 0,
                          reg.TRIM_PHASE: reg.TRIM_PHASE_DEFAULT,
                          reg.TRIM_DELAY: reg.TRIM_DELAY_DEFAULT}

    def pattern_ns(self, first, last):
        cycles = PATTERN_CYCLES_FIXED + PATTERN_CYCLES_PER_WORD * (last - first + 1)
        return cycles * CORE_NS

    def memory_valid(self, now, initialised):
        if self.reinit_end is not None and now >= self.reinit_end:
            self.cleared, self.reinit_end = False, None
        return initialised and not self.cleared

    def status(self, now, initialised):
        bits = reg.STATUS_MEMORY_VALID if self.memory_valid(now, initialised) else 0
        if self.reinit_end is not None:
            bits |= reg.STATUS_INIT_RUNNING
        if now < self.test_end:
            bits |= reg.STATUS_TEST_BUSY
        return bits

    def read(self, now, address):
        if address == reg.TEST_CONTROL:
            return self.done | (reg.TEST_BUSY if now < self.test_end else 0)
        return self.registers.get(address, 0)

    def write(self, now, address, data):
        if address == reg.CONTROL and data & reg.CONTROL_SOFT_RESET and self.reinit_end:
            self.reinit_end = now + self.words * 5 * CORE_NS
        elif address == reg.CONTROL and data & reg.CONTROL_REINIT:
            self.cleared = True
            self.reinit_end = now + self.words * 5 * CORE_NS
        elif address == reg.TEST_CONTROL and data & 3 in (1, 2):
            self.cleared, self.done = True, 0
            if data & reg.TEST_START_LINE:
                self.test_end, self.done = now + LINE_TEST_CYCLES * CORE_NS, reg.TEST_LINE_DONE
            else:
                self.test_end = now + self.pattern_ns(self.registers[reg.TEST_FIRST],
                                                      self.registers[reg.TEST_LAST])
                self.done = reg.TEST_PATTERN_DONE
        elif address in self.registers:
            self.registers[address] = data

    def release_ns(self, now):
        """When the links may start after a release written at ``now``."""
        return max(now, self.reinit_end or now)

    def scan_ns(self, record):
        return scan_ns(record, self.registers[reg.TEST_LAST] - self.registers[reg.TEST_FIRST] + 1)


def scan_ns(record, words=256):
    """Estimated time of a scan record, with pattern tests of ``words`` words."""
    points = len(record.taps) * (record.high - record.low + 1)
    test = (PATTERN_CYCLES_FIXED + PATTERN_CYCLES_PER_WORD * words) * CORE_NS
    stepping = (len(record.taps) + 1) * (record.high - record.low + 2) * TRIM_STEP_NS
    return points * (SCAN_POINT_NS + test) + stepping


# CHECKS

def check_scans(spi, scans, bounds, checks):
    """Each scan's pair is the rule's choice from its own counts, inside the bounds."""
    asked = [r for r in spi if isinstance(r, files.SpiScan)]
    if not checks.expect("scan.count", len(asked) == len(scans),
                         f"spi.stim asks for {len(asked)} trim scans, spi.rx holds {len(scans)}"):
        return []
    chosen = []
    for record, scan in zip(asked, scans):
        if bounds is not None:
            checks.expect("scan.bounds", bounds[0] <= record.low <= record.high <= bounds[1],
                          f"scan of phases {record.low} to {record.high} leaves the hand-over "
                          f"bounds {bounds[0]} to {bounds[1]}")
        try:
            choice = choose(scan.counts, record.low, record.high, record.taps)
        except ScanError as error:
            checks.fail("scan.counts", f"spi.rx line {scan.line}: {error}")
            continue
        expected = None if choice is None else (choice.tap, choice.phase)
        checks.expect("scan.choice", scan.choice == expected,
                      f"spi.rx line {scan.line}: the host applied {scan.choice or 'nothing'}, "
                      f"the rule chooses {expected or 'nothing'} from the counts")
        if choice is not None:
            room = choice.room_ns
            checks.note(f"trim scan chose {choice.phase} steps and {choice.tap} taps, "
                        + (f"{room:.3f} ns to the nearest edge" if room is not None
                           else "no edge measured"))
        chosen.append(choice)
    return chosen


def check_init_runs(replay, trace, words, memory, reinits, checks):
    """Initialisations as runs of words 0 up, each complete unless a core reset cuts it.

    The power-up initialisation and each device reset's open their epoch. A
    run cut by a core reset must start again from word 0 in the next epoch,
    and nothing but the mailbox is granted while a run is under way.
    """
    bounds = list(replay.epoch_starts) + [len(trace)]
    completed, cut = 0, False
    for epoch in range(len(bounds) - 1):
        runs, current = [], None
        for index in range(bounds[epoch], bounds[epoch + 1]):
            record = trace[index]
            if not isinstance(record, files.Grant):
                continue
            if record.op == "I":
                if record.address == 0:
                    current = [index, index, 0]
                    runs.append(current)
                elif current is None or record.address != current[2] + 1:
                    checks.fail("init.order", f"trace line {record.line}: initialisation of "
                                              f"word {record.address:05x} out of order")
                    continue
                current[1], current[2] = index, record.address
            elif current is not None and current[2] < words - 1 and record.requester != 18:
                checks.fail("init.held", f"trace line {record.line}: requester "
                                         f"{record.requester} granted while the initialisation "
                                         f"of line {trace[current[0]].line} runs")
        if epoch < len(memory) and memory[epoch]:
            first = next((r for r in trace[bounds[epoch]:bounds[epoch + 1]]
                          if isinstance(r, files.Grant)), None)
            checks.expect("init.power_up", first is not None and first.op == "I"
                          and first.address == 0,
                          f"epoch {epoch} of the trace does not begin with the initialisation")
        if cut:
            checks.expect("init.restart", bool(runs),
                          f"epoch {epoch}: the initialisation cut by the core reset does not "
                          f"start again from word 0")
        cut = False
        for number, (first, last, address) in enumerate(runs):
            whole = address == words - 1
            if not whole and number == len(runs) - 1 and epoch < len(bounds) - 2:
                cut = True
                continue
            checks.expect("init.complete", whole,
                          f"trace line {trace[first].line}: the initialisation ends at word "
                          f"{address:05x} of {words - 1:05x}")
            completed += whole
    checks.expect("init.count", completed == 1 + reinits + sum(memory[1:]),
                  f"the trace completes {completed} initialisations, the run asks for "
                  f"{1 + reinits + sum(memory[1:])} (power-up, device resets and "
                  f"re-initialisations)")


def check_trims(spi, monitor, polls, scans, applies, info, checks):
    """Trim reads that the script leaves open must return the pair in force.

    The pair is 23 and 127 from power-up and after the device reset, a scan's
    choice after it, and the same pair again after an A record.
    """
    from .resets import spi_frame_times
    statuses, data = [], {}
    for record in monitor:
        if isinstance(record, files.SpiStatus):
            statuses.append(record)
        elif statuses:
            data[len(statuses) - 1] = record
    times = spi_frame_times(spi, polls)
    pulse = info.get("rst_pulse_at_ns")
    scans, applies = iter(scans), iter(applies)
    pair = last = (reg.TRIM_DELAY_DEFAULT, reg.TRIM_PHASE_DEFAULT)
    index = -1
    for record in spi:
        if isinstance(record, files.SpiScan):
            result = next(scans, None)
            last = pair = result.choice if result and result.choice else \
                (reg.TRIM_DELAY_DEFAULT, reg.TRIM_PHASE_DEFAULT)
            continue
        if isinstance(record, files.SpiApply):
            applied = next(applies, None)
            checks.expect("trim.apply", applied == last,
                          f"an A record applied {applied}, the last scan chose {last}")
            pair = last
            continue
        if not isinstance(record, (files.SpiRead, files.SpiWrite)):
            continue
        index += 1
        if index >= len(statuses) or index >= len(times):
            return
        if pulse and times[index][0] >= pulse:
            pair, pulse = (reg.TRIM_DELAY_DEFAULT, reg.TRIM_PHASE_DEFAULT), None
        if not isinstance(record, files.SpiRead) or record.expect is not None \
                or record.address not in (reg.TRIM_PHASE, reg.TRIM_DELAY) \
                or statuses[index].status & reg.SPI_NOT_READY:
            continue
        value = data.get(index)
        expected = pair[1] if record.address == reg.TRIM_PHASE else pair[0]
        checks.expect("trim.read", value is not None and value.data == expected,
                      f"spi.rx line {value.line if value else 0}: {record.address:04x} reads "
                      f"{value.data if value else 0:08x}, the pair in force gives {expected:08x}")


def check_bringup(directory, info, spi, loaded, replay, checks):
    path = Path(directory) / "spi.rx"
    try:
        scans = files.read_spi_scans(path)
        applies = files.read_spi_applies(path)
    except (files.FormatError, FileNotFoundError) as error:
        checks.fail("scan.read", str(error))
        return
    bounds = info.get("phase_bounds")
    chosen = check_scans(spi, scans, bounds, checks)
    check_trims(spi, loaded["spi_rx"], loaded["spi_polls"], scans, applies, info, checks)
    if info.get("scan_must_choose"):
        checks.expect("scan.found", bool(chosen) and all(chosen),
                      "the trim scan found no setting with 0.5 ns to every measured edge")
    if info.get("engine"):
        checks.note(f"engine: {replay.engine_writes} writes and {replay.engine_reads} reads "
                    f"outside the trace, {len(replay.engine_words)} words left with its "
                    f"patterns")


# SCENARIOS
# Builders import the scenario helpers when they run, because the emulator
# imports this module while the scenario module is still loading.

ROOT = Path(__file__).resolve().parents[2]
MARGINS = ROOT / "tests" / "cases" / "sram_margins.json"


def phase_bounds():
    """The margin script's scan range for the assumed figures.

    It is the hand-over bounds less the steps at which the scan's own writes
    would miss the SRAM's setup or hold.
    """
    bounds = json.loads(MARGINS.read_text())["scan_phase"]
    return bounds["low"], bounds["high"]


PHASE_BOUNDS = phase_bounds()
TRAFFIC_MARK = "traffic"
REFUSED_KIND = reg.LOG_KIND_REFUSED << 28


def scan_records(guide):
    """The scan record of the guide, which fixes bounds and taps for every scenario."""
    return next(r for r in guide.sequences["trim-scan"] if isinstance(r, files.SpiScan))


def traffic(run, rng, size, links, wait=True):
    """Writes, partial writes and reads over the initialised words, as in ``traffic``."""
    from .scenario import memory_bytes, random_bytes, random_groups
    shared = 512
    # variant B keeps the downlink block at 0x800 clear of the traffic
    first = 0x900 if run.variant == "B" else shared
    own = (memory_bytes(run) - first) // len(links) & ~7
    for script in links:
        base = first + script.link * own
        script.mark(TRAFFIC_MARK)
        for _ in range(size["packets"]):
            choice = rng.random()
            if choice < 0.3:
                groups = random_groups(rng, rng.randrange(1, 5), zero_chance=0)
                script.masked(base + 8 * rng.randrange(0, own // 8 - len(groups)), groups)
            elif choice < 0.6:
                length = rng.randrange(1, 97)
                start = base + rng.randrange(0, own - length)
                script.write(start, random_bytes(rng, length))
                script.read(start, length)
            elif choice < 0.9:
                length = rng.randrange(1, 129)
                script.read(rng.randrange(0, shared - length), length)
            else:
                script.masked(8 * rng.randrange(0, shared // 8), random_groups(rng, 1, 0))
        if wait:
            script.wait_all()


def downlink_block(run, rng, guide):
    """In variant B, the guide's block sent by downlink 0 once link 0 has written it."""
    if run.variant != "B":
        return
    from . import hdlc
    from .downlink import add_block, write_block
    from .guide import BLOCK_BASE, BLOCK_PAYLOADS, payloads
    writer = run.links[0]
    block = hdlc.build_block(payloads(rng, BLOCK_PAYLOADS))
    write_block(writer, rng, BLOCK_BASE, block)
    writer.wait_all()
    writer.mark("block")
    add_block(run, 0, BLOCK_BASE, block, len(block), "complete")
    run.spi_timed.append((0, "block", 2000, guide("downlink-block")))


# The guide's block sequence waits 150 us and then polls, and every SPI frame
# queued behind it waits too. Scenarios that time a reset from a link mark
# hold their links until the block has gone.
BLOCK_WAIT_NS = 250000


def wait_for_block(run):
    if run.variant != "B":
        return
    writer = run.links[0]
    for script in serving_links(run):
        if script is not writer:
            script.wait_link(writer)
        script.delay(BLOCK_WAIT_NS)


def serving_links(run):
    return run.links[:6] if run.variant == "B" else run.links


def bringup_info(run, size, reinits, scan=True):
    run.info = {"engine": True, "reinits": reinits, "phase_bounds": list(PHASE_BOUNDS)}
    if scan:
        run.info["scan_must_choose"] = True
    plusargs = []
    if size.get("board"):
        plusargs += board_plusargs(size["board"])
    plusargs += size.get("plusargs", [])
    if plusargs:
        run.info["plusargs"] = plusargs


def board_plusargs(name):
    """Plusargs of a board file of tests/cases, with # comments."""
    path = ROOT / "tests" / "cases" / f"{name}.txt"
    words = []
    for line in path.read_text().splitlines():
        words += line.split("#", 1)[0].split()
    if not all(word.startswith("+") for word in words):
        raise ValueError(f"{path}: every field must be a plusarg")
    return words


def build_bringup(run, rng, size):
    """Power-up, line test, scan, re-initialisation, restore and release, then traffic."""
    from .guide import Guide
    guide = Guide()
    downlink_block(run, rng, guide)
    scan = size.get("scan", True)
    run.startup = guide("power-up", "line-test") + (guide("trim-scan") if scan else []) \
        + guide("reinit", "restore-and-release")
    traffic(run, rng, size, serving_links(run))
    run.spi_final = [files.SpiRead(reg.TRIM_PHASE), files.SpiRead(reg.TRIM_DELAY),
                     files.SpiRead(reg.STATUS, 0xF)]
    run.sequences = guide.used
    bringup_info(run, size, reinits=1, scan=scan)


def build_reinit_wait(run, rng, size):
    """Restore and release written while the re-initialisation runs wait for memory_valid."""
    from .guide import Guide
    guide = Guide()
    downlink_block(run, rng, guide)
    early = [files.SpiWrite(reg.CONTROL, reg.CONTROL_REINIT),
             files.SpiRead(reg.STATUS, 0x17),
             files.SpiWrite(reg.REMAP_ENTRY, 0x80012345),
             files.SpiRead(reg.REMAP_ENTRY, 0x80012345),
             files.SpiWrite(reg.REMAP_CONTROL, reg.REMAP_RELEASE),
             files.SpiRead(reg.REMAP_CONTROL, reg.REMAP_RELEASE),
             files.SpiRead(reg.link_register(0, reg.LINK_STATUS), 0),
             files.SpiRead(reg.STATUS, 0x17),
             files.SpiPoll(reg.STATUS, 0x18, 0x08),
             files.SpiPoll(reg.link_register(0, reg.LINK_STATUS), 7, 5)]
    run.startup = guide("power-up", "line-test") + early
    traffic(run, rng, size, serving_links(run))
    run.sequences = guide.used
    bringup_info(run, size, reinits=1, scan=False)


def build_reinit_reset(run, rng, size):
    """A soft reset halfway through the re-initialisation, which starts again and ends."""
    from .guide import Guide
    guide = Guide()
    downlink_block(run, rng, guide)
    half_ns = int(run.params["INIT_WORDS"] * 5 * CORE_NS / 2)
    cut = [files.SpiWrite(reg.CONTROL, reg.CONTROL_REINIT),
           files.Delay(half_ns),
           files.SpiRead(reg.STATUS, 0x17),
           files.SpiWrite(reg.CONTROL, reg.CONTROL_SOFT_RESET),
           files.Delay(5000),
           files.SpiRead(reg.STATUS, 0x17),
           files.SpiPoll(reg.STATUS, 0x18, 0x08),
           files.SpiRead(reg.STATUS, 0x0F)]
    run.startup = guide("power-up", "line-test") + cut + guide("restore-and-release")
    traffic(run, rng, size, serving_links(run))
    run.sequences = guide.used
    bringup_info(run, size, reinits=1, scan=False)


def refused(address, data):
    """A write that the bridge must refuse, and its kind 8 entry popped from the log."""
    return [files.SpiWrite(address, data),
            files.SpiRead(reg.LOG_COUNT, 1),
            files.SpiRead(reg.LOG_ENTRY, REFUSED_KIND | address),
            files.SpiRead(reg.LOG_DETAIL, data),
            files.SpiWrite(reg.LOG_POP, 0),
            files.SpiRead(reg.LOG_COUNT, 0)]


def build_refused(run, rng, size):
    """After the release the engine, the trims and the re-initialisation are refused."""
    from .guide import Guide
    guide = Guide()
    downlink_block(run, rng, guide)
    run.startup = guide("power-up", "restore-and-release")
    traffic(run, rng, size, serving_links(run))
    late = (refused(reg.TEST_CONTROL, reg.TEST_START_PATTERN)
            + refused(reg.TEST_CONTROL, reg.TEST_START_LINE)
            + refused(reg.TRIM_PHASE, 20) + refused(reg.TRIM_DELAY, 100)
            + refused(reg.CONTROL, reg.CONTROL_REINIT)
            + [files.SpiRead(reg.TEST_CONTROL, 0), files.SpiRead(reg.TEST_MISMATCH, 0),
               files.SpiRead(reg.TRIM_PHASE, reg.TRIM_PHASE_DEFAULT),
               files.SpiRead(reg.TRIM_DELAY, reg.TRIM_DELAY_DEFAULT),
               files.SpiRead(reg.STATUS, 0x0F), files.SpiWrite(reg.IRQ_STATUS, 0x4),
               files.SpiRead(reg.IRQ_STATUS, 0)])
    run.spi_timed.append((0, TRAFFIC_MARK, 20000, late))
    run.sequences = guide.used
    bringup_info(run, size, reinits=0, scan=False)


def fixed_trims(phase, taps):
    """The trims written directly with the scrubber stopped, each read back in force."""
    return [files.SpiWrite(reg.CONTROL, reg.CONTROL_SCRUB_DISABLE),
            files.SpiWrite(reg.TRIM_DELAY, taps),
            files.SpiPoll(reg.TRIM_DELAY, reg.TRIM_BUSY | 0x7F, taps),
            files.SpiWrite(reg.TRIM_PHASE, phase),
            files.SpiPoll(reg.TRIM_PHASE, reg.TRIM_BUSY | 0x3F, phase),
            files.SpiWrite(reg.CONTROL, 0)]


def trim_steps(guide, size):
    """The scan and re-initialisation, or with ``fixed`` the pair written directly."""
    if "fixed" in size:
        return fixed_trims(*size["fixed"])
    return guide("trim-scan", "reinit")


def trim_reads(size):
    phase, taps = size.get("fixed", (None, None))
    return [files.SpiRead(reg.TRIM_PHASE, phase), files.SpiRead(reg.TRIM_DELAY, taps)]


def build_trim_core(run, rng, size):
    """Scanned trims, then a soft reset under traffic. The trims must stay."""
    from .guide import Guide
    from .scenario import identity_checks
    guide = Guide()
    downlink_block(run, rng, guide)
    wait_for_block(run)
    from .scenario import RISK_BEGIN, RISK_END, memory_bytes, random_bytes
    run.startup = guide("power-up") + trim_steps(guide, size) + guide("restore-and-release")

    # Commands that the soft reset may cut, then traffic after it
    links = serving_links(run)
    first = 0x900 if run.variant == "B" else 0
    region = (memory_bytes(run) - first) // len(links) & ~7
    for script in links:
        base = first + script.link * region
        script.mark(RISK_BEGIN)
        script.mark("busy")
        for _ in range(size["packets"]):
            start = base + rng.randrange(0, region // 2)
            data = random_bytes(rng, rng.randrange(1, 96))
            if rng.random() < 0.6:
                script.write(start, data)
            else:
                script.read(start, len(data))
        script.delay(150000)
        script.mark(RISK_END)
        script.read(base, region)

    # Replies that the reset cut never come, so the links wait for none
    traffic(run, rng, size, links, wait=False)
    reset = trim_reads(size) + [files.SpiWrite(reg.CONTROL, reg.CONTROL_SOFT_RESET),
                                files.Delay(20000)] \
        + identity_checks(run.variant) + trim_reads(size)
    run.spi_timed.append((0, "busy", 2000, reset))
    run.spi_final = trim_reads(size)
    run.sequences = guide.used
    bringup_info(run, size, reinits=0 if "fixed" in size else 1, scan="fixed" not in size)


RESET_EXTRA_PAIRS = 4


def build_trim_device(run, rng, size):
    """Scanned trims, then an rst_n pulse, after which the host restores the pair."""
    from .reset_scenarios import build_reset_alone, scratch_train
    from .guide import Guide
    guide = Guide()
    downlink_block(run, rng, guide)
    wait_for_block(run)
    build_reset_alone(run, rng, size, "device")
    from .scenario import identity_checks
    run.spi_setup[:2] = identity_checks(run.variant)
    if run.variant == "B":
        # slots 6 and 7 carry downlinks, whose scripts and registers are not links
        for script in run.links[6:]:
            script.records, script.replies, script.commands = [], 0, 0
        run.spi_final = [r for r in run.spi_final
                         if r.address != reg.link_register(7, reg.LINK_CONTROL)]
    run.startup = guide("power-up") + trim_steps(guide, size) + guide("restore-and-release")
    link, mark, offset, timed = run.spi_timed[-1]
    poll = next(i for i, r in enumerate(timed) if isinstance(r, files.SpiPoll))

    # The frame estimates of the scan and the downlink block leave the train
    # some microseconds off, so more pairs run on into the initialisation
    # after the reset, where they are answered not-ready
    timed = timed[:poll] + scratch_train(rng, RESET_EXTRA_PAIRS) + timed[poll:]
    poll += 2 * RESET_EXTRA_PAIRS
    restore = [files.SpiRead(reg.TRIM_PHASE, reg.TRIM_PHASE_DEFAULT),
               files.SpiRead(reg.TRIM_DELAY, reg.TRIM_DELAY_DEFAULT)]
    if "fixed" in size:
        restore += fixed_trims(*size["fixed"]) + trim_reads(size)
    else:
        restore += [files.SpiWrite(reg.CONTROL, reg.CONTROL_SCRUB_DISABLE),
                    files.SpiApply(files.SCAN_ADDRESS, 0, 0)] + trim_reads(size) \
            + [files.SpiWrite(reg.CONTROL, 0)]
    run.spi_timed[-1] = (link, mark, offset, timed[:poll + 1] + restore + timed[poll + 1:])
    run.spi_final += trim_reads(size)
    run.sequences = guide.used
    bringup_info(run, size, reinits=0 if "fixed" in size else 1, scan="fixed" not in size)


# Each planted line fault, as the bench plants it, and the fail registers
# that must name it
LINE_FAULTS = {
    "dq_chip0": ("+fault_dq=5:1", {reg.FAIL_DQ_LO: 1 << 5}),
    "dq_chip1": ("+fault_dq=50:0", {reg.FAIL_DQ_HI: 1 << (50 - 32)}),
    "check": ("+fault_dq=67:1", {reg.FAIL_CHECK: 1 << (67 - 64)}),
    "address": ("+fault_addr=7:0", {reg.FAIL_ADDR: 1 << 7}),
    "address_short": ("+fault_short=3:4:and", {reg.FAIL_ADDR: 1 << 3 | 1 << 4}),
    "byte_write": ("+fault_bw=2", {reg.FAIL_CONTROL: 1 << 2}),
}
FAIL_REGISTERS = (reg.FAIL_DQ_LO, reg.FAIL_DQ_HI, reg.FAIL_CHECK, reg.FAIL_ADDR,
                  reg.FAIL_CONTROL)


def build_line_fault(run, rng, size):
    """The line test on a board with one planted fault. The links are never released."""
    from .guide import Guide
    guide = Guide()
    plusarg, expected = LINE_FAULTS[size["fault"]]
    size = dict(size, plusargs=[plusarg])
    run.startup = guide("power-up") + [
        files.SpiWrite(reg.TEST_CONTROL, reg.TEST_START_LINE),
        files.SpiPoll(reg.TEST_CONTROL, reg.TEST_BUSY | reg.TEST_LINE_DONE, reg.TEST_LINE_DONE),
        files.SpiRead(reg.TEST_CONTROL, reg.TEST_LINE_DONE | reg.TEST_LINE_FAILED)]
    run.startup += [files.SpiRead(address, expected.get(address, 0))
                    for address in FAIL_REGISTERS]
    run.startup += [files.SpiRead(reg.STATUS, 0x07)]
    run.release_at_startup = False
    run.sequences = guide.used
    bringup_info(run, size, reinits=0, scan=False)
    run.info["line_fault"] = size["fault"]


def check_line_fault(directory, info, loaded, checks):
    """A run with a planted line fault. Its SRAM log follows the fault, not the trace.

    Only the host's frames are judged: every read with a value must match
    and every frame must be ready and done.
    """
    spi, monitor = loaded["spi"], loaded["spi_rx"]
    frames = files.spi_frames(spi)
    statuses = [r for r in monitor if isinstance(r, files.SpiStatus)]
    reads = iter(r for r in monitor if isinstance(r, files.SpiData))
    checks.expect("line.frames", len(statuses) == len(frames),
                  f"spi.rx holds {len(statuses)} frames, spi.stim {len(frames)}")
    for frame, status in zip(frames, statuses):
        checks.expect("line.status", status.status & 0x38 == 0,
                      f"spi.rx line {status.line}: status {status.status:02x}")
        if not isinstance(frame, files.SpiRead):
            continue
        data = next(reads, None)
        if frame.expect is not None and data is not None:
            checks.expect("line.read", data.data == frame.expect,
                          f"spi.rx line {data.line}: {frame.address:04x} reads {data.data:08x}, "
                          f"expected {frame.expect:08x}")
    fails = {r.address: r.data for r in monitor if isinstance(r, files.SpiData)
             and r.address in FAIL_REGISTERS}
    named = ", ".join(f"{a:04x}={v:08x}" for a, v in sorted(fails.items()) if v)
    checks.note(f"line test with {info['line_fault']} planted: {named or 'no line named'}")


BRINGUP_BUILDERS = {
    "bringup_line": build_line_fault,
    "bringup_trim_core": build_trim_core,
    "bringup_trim_device": build_trim_device,
    "bringup": build_bringup,
    "bringup_reinit_wait": build_reinit_wait,
    "bringup_reinit_reset": build_reinit_reset,
    "bringup_refused": build_refused,
}
