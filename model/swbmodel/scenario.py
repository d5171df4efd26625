"""Scenario builders: link scripts, SPI frames and flips of one run.

Builders place SPI frames and flips relative to marks in the link scripts, and
the generator resolves those marks with a timeline from the emulator.
"""
import json
import random
from dataclasses import dataclass, field
from pathlib import Path

from . import bridge, files, packet as pk, registers as reg

SCENARIO_DIR = Path(__file__).resolve().parents[2] / "tests" / "cases" / "scenarios"

RISK_BEGIN = "risk"
RISK_END = "safe"


class LinkScript:
    """Builds the script of one link and keeps count of the replies it expects."""

    def __init__(self, link, config=None):
        self.link = link
        self.config = config or bridge.PortConfig()
        self.reply_address = 0x20 + link
        self.records = []
        self.replies = 0
        self.commands = 0
        self.next_id = link << 12

    # Packets
    def send(self, raw, end=pk.EOP):
        self.records.append(files.Send(bytes(raw), end))
        outcome = bridge.evaluate(raw, end, self.config)
        if outcome.kind == bridge.REPLY:
            self.replies += 1
            self.commands += 1
        return outcome

    def transaction_id(self):
        value = self.next_id
        self.next_id = (self.next_id + 1) & 0xFFFF
        return value

    def write(self, address, data, end=pk.EOP, **faults):
        target = faults.pop("target", self.config.logical_address)
        raw = pk.plain_write(target, self.reply_address, self.transaction_id(), address,
                             bytes(data), **faults)
        return self.send(raw, end)

    def masked(self, address, groups, end=pk.EOP, **faults):
        target = faults.pop("target", self.config.logical_address)
        raw = pk.masked_write(target, self.reply_address, self.transaction_id(), address,
                              groups, **faults)
        return self.send(raw, end)

    def read(self, address, length, **faults):
        target = faults.pop("target", self.config.logical_address)
        raw = pk.read_command(target, self.reply_address, self.transaction_id(), address,
                              length, **faults)
        return self.send(raw)

    # Control records
    def wait_all(self):
        self.records.append(files.WaitReplies(self.replies))

    def wait_link(self, other):
        self.records.append(files.WaitLink(other.link, other.replies))

    def delay(self, ns):
        if ns > 0:
            self.records.append(files.Delay(int(ns)))

    def mark(self, name):
        self.records.append(files.Mark(name))

    def drop_after(self, characters):
        self.records.append(files.DropAfter(characters))


@dataclass
class Run:
    """Everything a builder produces. Anchors are (link, mark name, offset in ns)."""

    name: str
    seed: int
    long: bool
    params: dict
    links: list
    spi_setup: list = field(default_factory=list)
    spi_timed: list = field(default_factory=list)
    spi_final: list = field(default_factory=list)
    log_drain: int = 2
    flips_timed: list = field(default_factory=list)
    stuck_timed: list = field(default_factory=list)
    setup_waits: list = field(default_factory=list)
    injections: list = field(default_factory=list)
    variant: str = "A"
    downlinks: list = field(default_factory=lambda: [[], []])
    blocks: list = field(default_factory=list)
    stream: bool = False
    load: dict = None
    startup: list = None
    # False when the scenario's own setup frames release the links
    release_at_startup: bool = True
    buffer_upsets: dict = None
    # REMAP_LOG_LOST read at the end must reach this
    log_lost_least: int = 0
    # extra keys of scenario.json
    info: dict = None
    # resets that the bench starts at a copy grant, by kind (device, pll1):
    # ((link, mark, offset) from which grants count, bench fields)
    copy_resets: dict = field(default_factory=dict)


def load_scenario(name):
    """The scenario definition of ``name`` as a dict."""
    path = SCENARIO_DIR / f"{name}.json"
    if not path.exists():
        raise FileNotFoundError(f"no scenario {name} in {SCENARIO_DIR}")
    return json.loads(path.read_text())


def scenario_names():
    return sorted(p.stem for p in SCENARIO_DIR.glob("*.json"))


def build(name, seed, long=False, step=0):
    """Build the run of a scenario. ``step`` moves the event of a sweep scenario."""
    definition = load_scenario(name)
    builder = BUILDERS[definition["builder"]]
    size = dict(definition.get("short", {}))
    if long:
        size.update(definition.get("long", {}))
    if step:
        size["step"] = step
    params = {"INIT_WORDS": 1024, "SCRUB_INTERVAL": 256}
    params.update(definition.get("params", {}))
    if long:
        params.update(definition.get("long_params", {}))
    run = Run(name, seed, long, params, [LinkScript(i) for i in range(8)])
    run.variant = definition.get("variant", "A")
    builder(run, random.Random(seed), size)
    if run.variant == "B" and any(run.links[slot].records for slot in (6, 7)):
        raise ValueError(f"{name}: slots 6 and 7 are downlinks in variant B and take no script")
    check_addresses(run)
    return run


def check_addresses(run):
    """Every accepted command must stay inside the initialised words."""
    limit = memory_bytes(run)
    for script in run.links:
        for record in script.records:
            if not isinstance(record, files.Send):
                continue
            outcome = bridge.evaluate(record.raw, record.end, script.config)
            if outcome.accepted and outcome.byte_range()[1] > limit:
                first, last = outcome.byte_range()
                raise ValueError(f"{run.name}: link {script.link} accesses bytes "
                                 f"{first:#x} to {last:#x}, beyond the {limit:#x} initialised")


# HELPERS

def random_bytes(rng, count):
    return bytes(rng.getrandbits(8) for _ in range(count))


def random_groups(rng, count, zero_chance=0.1):
    groups = []
    for _ in range(count):
        mask = 0 if rng.random() < zero_chance else rng.randrange(1, 256)
        groups.append((mask, random_bytes(rng, 8)))
    return groups


def memory_bytes(run):
    return run.params["INIT_WORDS"] * 8


def config_writes(link, config):
    return [
        files.SpiWrite(reg.link_register(link, reg.PORT_ADDRESS), config.logical_address),
        files.SpiWrite(reg.link_register(link, reg.WINDOW_BASE), config.window_base),
        files.SpiWrite(reg.link_register(link, reg.WINDOW_LIMIT), config.window_limit),
    ]


def startup():
    """Wait for the initialisation, then release the links with the policy off."""
    return [files.SpiPoll(reg.STATUS, reg.STATUS_INITIALISED, reg.STATUS_INITIALISED),
            files.SpiWrite(reg.REMAP_CONTROL, reg.REMAP_RELEASE)]


def identity_checks(variant="A"):
    return [
        files.SpiRead(reg.ID, reg.ID_VARIANT_B if variant == "B" else reg.ID_VARIANT_A),
        files.SpiRead(reg.STATUS, reg.STATUS_INITIALISED | reg.STATUS_PLL1_LOCKED
                      | reg.STATUS_PLL2_LOCKED | reg.STATUS_MEMORY_VALID),
    ]


def wait_for_setup(run, script):
    """Hold a link until the SPI setup frames are done (the generator sets the time)."""
    run.setup_waits.append((script.link, len(script.records)))
    script.records.append(files.Delay(0))


# BUILDERS

def build_smoke(run, rng, size):
    region = memory_bytes(run) // 8
    for script in run.links:
        base = script.link * region
        for _ in range(size["rounds"]):
            start = base + rng.randrange(0, 64)
            data = random_bytes(rng, rng.randrange(1, 48))
            script.write(start, data)
            aligned = base + 128 + 8 * rng.randrange(0, 8)
            groups = random_groups(rng, rng.randrange(1, 4), zero_chance=0)
            script.masked(aligned, groups)
            script.read(start, len(data))
            script.read(aligned, 8 * len(groups))
            script.wait_all()
    run.spi_setup = identity_checks()
    run.spi_final = [files.SpiRead(reg.link_register(s.link, reg.PORT_PACKETS), s.commands)
                     for s in run.links]


def build_traffic(run, rng, size):
    shared = 512
    own = (memory_bytes(run) - shared) // 8 & ~7
    for script in run.links:
        base = shared + script.link * own
        recent = None
        for _ in range(size["packets"]):
            choice = rng.random()
            if choice < 0.15:
                script.masked(8 * rng.randrange(0, 4), random_groups(rng, 1, zero_chance=0))
            elif choice < 0.3:
                groups = random_groups(rng, rng.randrange(1, 9))
                script.masked(8 * rng.randrange(0, shared // 8 - len(groups) + 1), groups)
            elif choice < 0.5:
                length = rng.randrange(1, 65) if rng.random() < 0.8 else rng.randrange(65, 513)
                if rng.random() < 0.5 and length <= 64:
                    start = rng.randrange(0, shared - length + 1)
                else:
                    start = base + rng.randrange(0, own - length + 1)
                script.write(start, random_bytes(rng, length))
                recent = (start, length)
            elif choice < 0.75:
                length = rng.randrange(1, 257)
                script.read(rng.randrange(0, shared - length + 1), length)
            elif choice < 0.9 and recent:
                script.read(*recent)
            else:
                script.wait_all()
        script.wait_all()
    run.spi_setup = identity_checks()


def build_flag(run, rng, size):
    producers = [(run.links[0], run.links[1], 0x100, 0x000),
                 (run.links[2], run.links[3], 0x200, 0x008)]
    consumers = run.links[4:]
    block = 64
    for data_link, flag_link, data_address, flag_address in producers:
        for version in range(1, size["rounds"] + 1):
            data_link.write(data_address, bytes([version]) * block)
            data_link.wait_all()
            flag_link.wait_link(data_link)
            flag_link.write(flag_address, version.to_bytes(8, "little"))
            flag_link.wait_all()
            data_link.wait_link(flag_link)
            data_link.delay(rng.randrange(500, 4000))
    for script in consumers:
        for _ in range(size["polls"]):
            for _, _, data_address, flag_address in producers:
                script.read(flag_address, 8)
                script.wait_all()
                script.read(data_address, block)
                script.wait_all()
            script.delay(rng.randrange(200, 3000))
    run.spi_setup = identity_checks()


def build_same_word(run, rng, size):
    clock = run.links[7]
    pairs = [(run.links[0], run.links[1]), (run.links[3], run.links[2])]
    step = size["step_ns"]
    words = []
    for index in range(size["steps"]):
        clock.read(0, 8)
        for pair_index, (first, second) in enumerate(pairs):
            word = 0x40 + 2 * index + pair_index
            words.append(word)
            for script, offset in ((first, 0), (second, step * index)):
                script.wait_link(clock)
                script.delay(500 + offset)
                if rng.random() < 0.25:
                    script.write(8 * word, random_bytes(rng, 8))
                else:
                    script.masked(8 * word, random_groups(rng, 1, zero_chance=0))
        clock.delay(1500)

    # Last word of one slot and first word of another meet in one word
    for index in range(size["steps"] // 2):
        clock.read(0, 8)
        word = 0x100 + 4 * index
        first, second = pairs[index % 2]
        first.wait_link(clock)
        first.delay(500)
        first.write(8 * word - 12, random_bytes(rng, 16))
        second.wait_link(clock)
        second.delay(500 + step * index)
        second.write(8 * word + 4, random_bytes(rng, 12))
        words.extend([word - 2, word - 1, word, word + 1])
        clock.delay(1500)

    for script in run.links[:4]:
        script.wait_all()
    reader = run.links[4]
    for script in run.links[:4]:
        reader.wait_link(script)
    for word in sorted(set(words)):
        reader.read(8 * word, 8)
    reader.wait_all()
    run.spi_setup = identity_checks()


def build_read_clear(run, rng, size):
    reader = run.links[3]
    buffer_bytes = size["long_read"]
    status_address = memory_bytes(run) - 64
    for offset in range(0, buffer_bytes, 512):
        reader.write(offset, random_bytes(rng, 512))
    for _ in range(size["rounds"]):
        reader.write(status_address, random_bytes(rng, 7) + b"\xa5")
        reader.wait_all()
        reader.read(0, buffer_bytes)
        reader.read(status_address, 8)
        reader.masked(status_address, [(0x80, bytes(8))])
        reader.read(status_address, 8)
        reader.wait_all()

    # Read, then release after the reply
    consumer, producer = run.links[4], run.links[5]
    area = buffer_bytes
    release = memory_bytes(run) - 128
    for round_index in range(size["rounds"]):
        producer.write(area, random_bytes(rng, 256))
        producer.wait_all()
        consumer.wait_link(producer)
        consumer.read(area, 256)
        consumer.wait_all()
        consumer.write(release, round_index.to_bytes(8, "little"))
        consumer.wait_all()
        producer.wait_link(consumer)

    # A write that may pass an earlier read of other bytes
    other = run.links[6]
    for _ in range(size["rounds"]):
        other.read(area + 512, 64)
        other.write(area + 1024, random_bytes(rng, 64))
        other.read(area + 1024, 64)
    other.wait_all()
    run.spi_setup = identity_checks()


def build_drop(run, rng, size):
    link = run.links[0]
    area = 0x100
    link.write(area, random_bytes(rng, 64))
    link.wait_all()

    # Write cut by a disconnect inside its data field
    raw = pk.plain_write(0xFE, link.reply_address, link.transaction_id(), area,
                         random_bytes(rng, 64))
    link.send(raw[:40], pk.DROP)
    link.read(area, 64)
    link.wait_all()

    # Long read cut in mid-reply, then a read in the first cycle after restart
    link.drop_after(size["cut_after"])
    link.mark(RISK_BEGIN)
    link.read(0x1000, size["long_read"])
    link.wait_all()
    link.mark(RISK_END)
    link.read(area, 64)
    link.wait_all()

    # Parity error inside a write
    other = run.links[1]
    other.write(area + 0x100, random_bytes(rng, 32))
    other.wait_all()
    raw = pk.plain_write(0xFE, other.reply_address, other.transaction_id(), area + 0x100,
                         random_bytes(rng, 32))
    other.send(raw[:20], pk.PERR)
    other.read(area + 0x100, 32)
    other.wait_all()

    # Background traffic on the other links
    for script in run.links[2:]:
        base = 0x4000 + 0x400 * script.link
        for _ in range(size["background"]):
            data = random_bytes(rng, rng.randrange(8, 128))
            start = base + rng.randrange(0, 0x100)
            script.write(start, data)
            script.read(start, len(data))
            script.delay(rng.randrange(0, 5000))
        script.wait_all()

    run.spi_setup = identity_checks()
    run.spi_final = [files.SpiRead(reg.link_register(i, reg.PORT_ERRORS)) for i in range(2)]
    run.log_drain = 4


def build_flips(run, rng, size):
    link = run.links[0]
    base = 0x20
    count = size["words"]
    words = [base + i for i in range(count)]
    for word in words:
        link.write(8 * word, random_bytes(rng, 8))
    link.wait_all()
    link.mark("flip")
    link.delay(120000)

    singles, doubles = [], []
    for index, word in enumerate(words):
        if index % 3 == 2:
            first, second = rng.sample(range(72), 2)
            doubles.append(word)
            mask = 1 << first | 1 << second
        else:
            singles.append(word)
            mask = 1 << (64 + rng.randrange(8)) if index % 4 == 1 else 1 << rng.randrange(64)
        run.flips_timed.append((0, "flip", 60000, word, mask))

    # Reads and partial writes meet the flips, the rest waits for the scrubber
    for index, word in enumerate(words):
        use = index % 4
        if use == 0:
            link.read(8 * word, 8)
        elif use == 1:
            link.masked(8 * word, [(1 << rng.randrange(8), random_bytes(rng, 8))])
            link.read(8 * word, 8)
        elif use == 2:
            link.read(8 * word + 2, 4)
    link.wait_all()
    for word in doubles[:-1]:
        link.write(8 * word, random_bytes(rng, 8))
    link.wait_all()

    scrub_pass = run.params["INIT_WORDS"] * run.params["SCRUB_INTERVAL"] * 1000 / 90
    link.mark("scrub")
    link.delay(int(1.4 * scrub_pass) + 20000)
    link.write(8 * doubles[-1], random_bytes(rng, 8))
    link.read(8 * base, 8 * count)
    link.wait_all()

    run.spi_setup = identity_checks() + [files.SpiWrite(reg.CONTROL, reg.CONTROL_SCRUB_DISABLE)]
    run.spi_timed.append((0, "scrub", 10000, [files.SpiWrite(reg.CONTROL, 0)]))
    run.log_drain = 16


def build_flip_merge(run, rng, size):
    """Flipped words met by a read and a partial write, or by two partial writes."""
    clock, reader, writers = run.links[7], run.links[0], run.links[1:4]
    step = size["step_ns"]
    singles = [0x40 + i for i in range(size["steps"])]
    doubles = [0x80 + i for i in range(size["steps"])]
    for word in singles + doubles:
        reader.write(8 * word, random_bytes(rng, 8))
    reader.wait_all()
    reader.mark("flip")
    for word in singles:
        run.flips_timed.append((0, "flip", 20000, word, 1 << rng.randrange(72)))
    for word in doubles:
        first, second = rng.sample(range(72), 2)
        run.flips_timed.append((0, "flip", 20000, word, 1 << first | 1 << second))
    clock.wait_link(reader)
    clock.delay(60000)

    # A corrected read queues a fix, and a partial write meets the fix entry
    for index, word in enumerate(singles):
        clock.read(0, 8)
        # The write packet is 11 characters longer than the read, so it starts 550 ns
        # earlier, and its sweep begins 60 ns after the read because the fix issues
        # about ten cycles after it.
        for script, offset in ((reader, 1000), (writers[0], 510 + 2 * step * index)):
            script.wait_link(clock)
            script.delay(offset)
            if script is reader:
                script.read(8 * word, 8)
            else:
                script.masked(8 * word, [(1 << rng.randrange(8), random_bytes(rng, 8))])
        clock.delay(1500)

    # Two partial writes meet an uncorrectable word
    for index, word in enumerate(doubles):
        clock.read(0, 8)
        for script, offset in ((writers[1], 0), (writers[2], step * index)):
            script.wait_link(clock)
            script.delay(500 + offset)
            script.masked(8 * word, [(rng.randrange(1, 128), random_bytes(rng, 8))])
        clock.delay(1500)

    for script in run.links[:4]:
        script.wait_all()
        clock.wait_link(script)
    for word in doubles:
        clock.write(8 * word, random_bytes(rng, 8))
    clock.read(8 * singles[0], 8 * len(singles))
    clock.read(8 * doubles[0], 8 * len(doubles))
    clock.wait_all()
    run.spi_setup = identity_checks() + [files.SpiWrite(reg.CONTROL, reg.CONTROL_SCRUB_DISABLE)]
    run.log_drain = 4


def build_errors(run, rng, size):
    windowed = run.links[2]
    windowed.config = bridge.PortConfig(window_base=0x1000, window_limit=0x2000)
    renamed = run.links[3]
    renamed.config = bridge.PortConfig(logical_address=0x42)
    run.spi_setup = identity_checks() + config_writes(2, windowed.config) \
        + config_writes(3, renamed.config)
    for script in (windowed, renamed):
        wait_for_setup(run, script)

    link = run.links[0]
    area = 0x200
    link.write(area, random_bytes(rng, 64))
    link.wait_all()
    for _ in range(size["rounds"]):
        data = random_bytes(rng, 16)
        tid = link.transaction_id
        link.send(pk.plain_write(0xFE, 0x20, tid(), area, data, header_crc=0x1234))
        link.send(pk.plain_write(0xFE, 0x20, tid(), area, data)[:9])
        link.send(pk.command_header(0xFE, pk.READ, 0x20, tid(), area, 8, protocol=0xF4))
        link.send(pk.command_header(0xFE, 0x07, 0x20, tid(), area, 8))
        link.write(area, data, data_crc=0xBEEF)
        link.write(area, data, length=17)
        link.send(pk.plain_write(0xFE, 0x20, tid(), area, data) + b"\x00")
        link.write(area, data, end=pk.EEP)
        link.masked(area + 4, [(0xFF, data[:8])])
        link.masked(area, [(0xFF, data[:8])], length=12)
        link.send(pk.plain_write(0xFE, 0x20, tid(), area, b"", length=0))
        link.read(area, 0)
        link.read(area, 64)
        link.wait_all()

    for _ in range(size["rounds"]):
        windowed.write(0x1FF8, random_bytes(rng, 8))
        windowed.write(0x1FFC, random_bytes(rng, 8))
        windowed.read(0x0FF8, 16)
        windowed.read(0x1F00, 0x100)
        windowed.read(0x1F00, 0x101)
        windowed.read(0x1FF0, 16)
        windowed.wait_all()
        renamed.write(0x3000, random_bytes(rng, 8), target=0xFE)
        renamed.write(0x3000, random_bytes(rng, 8))
        renamed.read(0x3000, 8)
        renamed.wait_all()
    run.spi_final = [files.SpiRead(reg.link_register(i, reg.PORT_ERRORS)) for i in range(4)]


def build_resets(run, rng, size):
    region = memory_bytes(run) // 8
    for script in run.links:
        base = script.link * region
        script.mark(RISK_BEGIN)
        for _ in range(size["packets"]):
            start = base + rng.randrange(0, region // 2)
            data = random_bytes(rng, rng.randrange(1, 96))
            if rng.random() < 0.6:
                script.write(start, data)
            else:
                script.read(start, len(data))
        if script.link == 0:
            script.mark("busy")
        for _ in range(size["packets"]):
            start = base + rng.randrange(0, region - 8)
            script.read(start, 8)
        script.delay(150000)
        script.mark(RISK_END)
        script.read(base, region)
        start = base + rng.randrange(0, region // 2)
        data = random_bytes(rng, 40)
        script.write(start, data)
        script.read(start, len(data))
    run.spi_setup = identity_checks()
    run.spi_timed.append((0, "busy", 0, [files.SpiWrite(reg.CONTROL, reg.CONTROL_SOFT_RESET),
                                         files.Delay(80000)] + identity_checks()))


def build_upsets(run, rng, size):
    """The traffic of smoke with buffer and FIFO upsets that the bench plants.

    Link 0's first write-buffer entry gets a single upset in its data and in
    its mask word, and link 1's receive and transmit FIFOs one each, all
    corrected. Link 2's first entry gets a double upset in both words, so two
    uncorrectable upsets are found in one cycle and that word is not written.
    """
    build_smoke(run, rng, size)
    run.buffer_upsets = {"slot": 0, "fifo_slot": 1, "double_slot": 2,
                         "corrected": 4, "uncorrectable": 2}


BUILDERS = {
    "smoke": build_smoke,
    "upsets": build_upsets,
    "traffic": build_traffic,
    "flag": build_flag,
    "same_word": build_same_word,
    "read_clear": build_read_clear,
    "drop": build_drop,
    "flips": build_flips,
    "flip_merge": build_flip_merge,
    "errors": build_errors,
    "resets": build_resets,
}

# Registered last, because their module builds on the helpers above
from .downlink import DOWNLINK_BUILDERS  # noqa: E402

BUILDERS.update(DOWNLINK_BUILDERS)

# Registered last, because their module builds on the helpers above
from .reset_scenarios import RESET_BUILDERS  # noqa: E402

BUILDERS.update(RESET_BUILDERS)

from .load import LOAD_BUILDERS  # noqa: E402

BUILDERS.update(LOAD_BUILDERS)

from .stuck import STUCK_BUILDERS  # noqa: E402

BUILDERS.update(STUCK_BUILDERS)

from .remap_scenarios import REMAP_BUILDERS  # noqa: E402

BUILDERS.update(REMAP_BUILDERS)

from .guide import GUIDE_BUILDERS  # noqa: E402

BUILDERS.update(GUIDE_BUILDERS)

from .bringup import BRINGUP_BUILDERS  # noqa: E402

BUILDERS.update(BRINGUP_BUILDERS)

from .queue_scenarios import QUEUE_BUILDERS  # noqa: E402

BUILDERS.update(QUEUE_BUILDERS)
