"""Register sequences of the host programming guide, run as written."""
import os
import re
from pathlib import Path

from . import files, hdlc, registers as reg
from .downlink import add_block, record_ns, write_block
from .scenario import random_bytes, wait_for_setup

GUIDE = Path(__file__).resolve().parents[2] / "doc" / "host_guide.rst"
HEADING = re.compile(r"^Sequence ``([a-z0-9-]+)``::\s*$")

# Values that the guide's examples use. The guide must agree with them,
# because the links write the memory that its sequences read.
PORT_LINK = 2
PORT_ADDRESS = 0x42
WINDOW_BASE = 0x1000
WINDOW_LIMIT = 0x2000
FLIP_WORD = 0x180
FLIP_DATA = bytes(range(0x11, 0x99, 0x11))
FLIP_MASK = 1 << 0
BLOCK_BASE = 0x800
BLOCK_PAYLOADS = (40, 40, 40)
FORMAT_LENGTH = 0x60
STOP_BASE = 0x900
HELD_LENGTH = 0x80
STOP_PAYLOADS = (40,) * 6
GUIDE_MARK = "guide"

# Room around the flip, against the drift between bench and generator
FLIP_MARGIN_NS = 60000
READ_AFTER_FLIP_NS = 30000


def guide_path():
    return Path(os.environ.get("SWB_HOST_GUIDE", GUIDE))


def read_sequences(path=None):
    """Every named sequence of the guide as SPI records, in the order of the text."""
    path = Path(path or guide_path())
    if not path.exists():
        raise FileNotFoundError(f"no host guide at {path}")
    lines = path.read_text().splitlines()
    sequences = {}
    index = 0
    while index < len(lines):
        match = HEADING.match(lines[index])
        index += 1
        if not match:
            continue
        name = match.group(1)
        if name in sequences:
            raise files.FormatError(f"{path.name}:{index}: sequence {name} appears twice")
        numbered = []
        while index < len(lines) and (not lines[index].strip() or lines[index].startswith(" ")):
            text = lines[index].split("#", 1)[0].strip()
            index += 1
            if text:
                numbered.append((index, text.split()))
        if not numbered:
            raise files.FormatError(f"{path.name}:{index}: sequence {name} is empty")
        sequences[name] = files.spi_records(path, numbered)
    return sequences


class Guide:
    def __init__(self):
        self.sequences = read_sequences()
        self.used = []

    def __call__(self, *names):
        records = []
        for name in names:
            if name not in self.sequences:
                raise ValueError(f"{guide_path().name} has no sequence {name}")
            self.used.append(name)
            records += self.sequences[name]
        return records


def payloads(rng, sizes):
    return [random_bytes(rng, size) for size in sizes]


# BUILDER

def build_guide(run, rng, size):
    guide = Guide()
    variant_b = run.variant == "B"
    links = run.links[:6] if variant_b else run.links

    # Power-up, table restore and release
    run.startup = guide("power-up") + (guide("downlink-held") if variant_b else []) \
        + guide("restore-and-release")
    run.spi_setup = guide("port-window", "interrupt-enable")

    # Memory that the sequences read, written by link 0
    writer = links[0]
    writer.write(8 * FLIP_WORD, FLIP_DATA)
    if variant_b:
        block = hdlc.build_block(payloads(rng, BLOCK_PAYLOADS))
        stopped = hdlc.build_block(payloads(rng, STOP_PAYLOADS))
        write_block(writer, rng, BLOCK_BASE, block)
        write_block(writer, rng, STOP_BASE, stopped)
    writer.wait_all()
    writer.mark(GUIDE_MARK)

    # Port window of link 2: inside, outside, across the limit and a wrong address
    port = links[PORT_LINK]
    port.config.logical_address = PORT_ADDRESS
    port.config.window_base = WINDOW_BASE
    port.config.window_limit = WINDOW_LIMIT
    wait_for_setup(run, port)
    port.write(WINDOW_BASE + 0x10, random_bytes(rng, 32))
    port.write(WINDOW_BASE - 0x10, random_bytes(rng, 8))
    port.read(WINDOW_LIMIT - 0x10, 0x20)
    port.read(WINDOW_BASE + 0x10, 32)
    port.write(WINDOW_BASE + 0x40, random_bytes(rng, 8), target=0xFE)
    port.wait_all()

    # Light traffic on the other links
    for script in links[1:]:
        if script is port or script.link == 3:
            continue
        base = 0x1400 + 0x100 * script.link
        for _ in range(size["rounds"]):
            data = random_bytes(rng, rng.randrange(8, 64))
            script.write(base, data)
            script.read(base, len(data))
        script.wait_all()

    # Host sequences after the writes, the flip between the scrub pause and the read
    first = guide("link-restart", "slot-reset", "mailbox-write")
    if variant_b:
        first += guide("downlink-block", "downlink-stop", "downlink-format")
        run.blocks = []
        held = add_block(run, 0, BLOCK_BASE, bytes(HELD_LENGTH), HELD_LENGTH, "complete")
        held["refused"] = True
        add_block(run, 0, BLOCK_BASE, block, len(block), "complete")
        add_block(run, 1, STOP_BASE, stopped, len(stopped), "early")
        add_block(run, 0, BLOCK_BASE, block, FORMAT_LENGTH, "format")
    first += guide("scrub-pause")
    run.spi_timed.append((0, GUIDE_MARK, 2000, first))
    flip_at = 2000 + record_ns(first) + FLIP_MARGIN_NS
    run.flips_timed.append((0, GUIDE_MARK, flip_at, FLIP_WORD, FLIP_MASK))
    run.spi_timed.append((0, GUIDE_MARK, flip_at + READ_AFTER_FLIP_NS,
                          guide("mailbox-read", "scrub-resume")))

    # After the traffic: log, counters and the table to keep
    run.spi_final = guide("error-log", "port-counters", "remap-readout", "remap-log-lost")
    run.log_drain = 1
    run.sequences = guide.used


GUIDE_BUILDERS = {"guide": build_guide}
