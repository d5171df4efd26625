import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from swbmodel import crc, ecc  # noqa: E402

PORT = 0xFE
REPLY_TO = 0x20
FLIP_NS = 150000
READ_AFTER_NS = 300000


# PACKETS, BUILT FROM THE INTERFACE NOTE

def with_crc(data):
    return bytes(data) + crc.crc_bytes(crc.crc16_pkt(bytes(data)))


def header(command, address, length, tid):
    return with_crc(bytes([PORT, 0xF5, command, REPLY_TO, tid >> 8, tid & 0xFF,
                           address >> 16, address >> 8 & 0xFF, address & 0xFF,
                           length >> 8, length & 0xFF]))


def plain_write(word, data, tid):
    return header(0x01, 8 * word, len(data), tid) + with_crc(data)


def masked_write(word, mask, lanes, tid):
    return header(0x02, 8 * word, 8, tid) + with_crc(bytes([mask]) + lanes)


def read(word, tid, offset=0, length=8):
    return header(0x03, 8 * word + offset, length, tid)


def reply_header(command, status, tid, length):
    return with_crc(bytes([REPLY_TO, 0xF5, command | 0x80, status, tid >> 8, tid & 0xFF,
                           length >> 8, length & 0xFF]))


def read_reply(tid, data, trailer):
    return reply_header(0x03, 0x00, tid, len(data)) + with_crc(data + bytes([trailer]))


# TESTBENCH FILES

def write_run(directory, packets, flips):
    lines = []
    for raw, wait in packets:
        lines.append("P %d %s EOP" % (len(raw), " ".join("%02x" % b for b in raw)))
        if wait is not None:
            lines.append("W %d" % wait)
    lines.insert(1 + lines.index("W 1"), "D %d" % READ_AFTER_NS)
    (directory / "link0.stim").write_text("\n".join(lines) + "\n")
    for link in range(1, 8):
        (directory / f"link{link}.stim").write_text("")
    (directory / "spi.stim").write_text("P 0002 00000001 00000001\nW 0030 00000002\n")
    (directory / "flips.stim").write_text(
        "".join("X %d %x %x\n" % (FLIP_NS, word, mask) for word, mask in flips))
    (directory / "run.params").write_text("INIT_WORDS 1024\nSCRUB_INTERVAL 64\n")


def read_monitor(path):
    replies = []
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[0] == "E":
            continue
        assert fields[0] == "R", f"{path.name}: unexpected record {line!r}"
        count = int(fields[2])
        raw = bytes(int(value, 16) for value in fields[3:3 + count])
        assert len(fields) == 4 + count, f"{path.name}: bad record {line!r}"
        replies.append((int(fields[1]), raw, fields[3 + count]))
    return replies


def read_image(path):
    image = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields and not fields[0].startswith("#"):
            image[int(fields[0], 16)] = int(fields[1], 16)
    return image


# SCENARIO

DATA = {word: bytes((word * 16 + lane) & 0xFF for lane in range(8)) for word in range(0x20, 0x28)}
NEW = bytes(range(0xA0, 0xA8))
SINGLE_DATA, SINGLE_CHECK, DOUBLE_READ, DOUBLE_PARTIAL, DOUBLE_FULL, SINGLE_PARTIAL, \
    DOUBLE_PLAIN, CLEAN_PARTIAL = range(0x20, 0x28)
FLIPS = {
    SINGLE_DATA: 1 << 5,
    SINGLE_CHECK: 1 << 67,
    DOUBLE_READ: 1 << 3 | 1 << 40,
    DOUBLE_PARTIAL: 1 << 0 | 1 << 70,
    DOUBLE_FULL: 1 << 9 | 1 << 10,
    SINGLE_PARTIAL: 1 << 60,
    DOUBLE_PLAIN: 1 << 63 | 1 << 64,
}


def as_int(data):
    return int.from_bytes(data, "little")


def lane_merge(old, mask, new):
    return bytes(new[lane] if mask >> lane & 1 else old[lane] for lane in range(8))


def flipped(word):
    value = ecc.encode_word(as_int(DATA[word])) ^ FLIPS[word]
    return (value & (1 << 64) - 1).to_bytes(8, "little"), value


@pytest.fixture(scope="module")
def run(tmp_path_factory):
    directory = tmp_path_factory.mktemp("spec_memory")
    tid = iter(range(1, 1000))
    packets = [(plain_write(0x20, b"".join(DATA[w] for w in range(0x20, 0x28)), next(tid)), 1)]
    expected = [reply_header(0x01, 0x00, 1, 0)]

    def add(raw, reply):
        packets.append((raw, len(packets) + 1))
        expected.append(reply)

    for word in (SINGLE_DATA, SINGLE_CHECK):
        number = next(tid)
        add(read(word, number), (read_reply(number, DATA[word], 0x00), "EOP"))

    number = next(tid)
    add(read(DOUBLE_READ, number), (read_reply(number, flipped(DOUBLE_READ)[0], 0x10), "EEP"))

    # Unaligned read across a corrected word and two uncorrectable ones
    number = next(tid)
    data = DATA[SINGLE_CHECK][4:] + flipped(DOUBLE_READ)[0] + flipped(DOUBLE_PARTIAL)[0][:4]
    add(read(SINGLE_CHECK, number, offset=4, length=16), (read_reply(number, data, 0x10), "EEP"))

    number = next(tid)
    add(masked_write(DOUBLE_PARTIAL, 0x02, NEW, number), (reply_header(0x02, 0x10, number, 0), "EOP"))
    number = next(tid)
    add(read(DOUBLE_PARTIAL, number), (read_reply(number, flipped(DOUBLE_PARTIAL)[0], 0x10), "EEP"))

    number = next(tid)
    add(masked_write(DOUBLE_FULL, 0xFF, NEW, number), (reply_header(0x02, 0x00, number, 0), "EOP"))
    number = next(tid)
    add(read(DOUBLE_FULL, number), (read_reply(number, NEW, 0x00), "EOP"))

    number = next(tid)
    add(masked_write(SINGLE_PARTIAL, 0x0F, NEW, number), (reply_header(0x02, 0x00, number, 0), "EOP"))
    number = next(tid)
    add(read(SINGLE_PARTIAL, number),
        (read_reply(number, lane_merge(DATA[SINGLE_PARTIAL], 0x0F, NEW), 0x00), "EOP"))

    number = next(tid)
    add(plain_write(DOUBLE_PLAIN, NEW, number), (reply_header(0x01, 0x00, number, 0), "EOP"))
    number = next(tid)
    add(read(DOUBLE_PLAIN, number), (read_reply(number, NEW, 0x00), "EOP"))

    number = next(tid)
    add(masked_write(CLEAN_PARTIAL, 0xA5, NEW, number), (reply_header(0x02, 0x00, number, 0), "EOP"))
    number = next(tid)
    add(read(CLEAN_PARTIAL, number),
        (read_reply(number, lane_merge(DATA[CLEAN_PARTIAL], 0xA5, NEW), 0x00), "EOP"))

    expected[0] = (expected[0], "EOP")
    write_run(directory, packets, sorted(FLIPS.items()))
    process = subprocess.run([sys.executable, "-m", "swbmodel.emulate", str(directory)],
                             cwd=ROOT / "model", capture_output=True, text=True, timeout=600)
    assert process.returncode == 0, process.stderr
    return directory, expected


def test_first_reply_arrives_before_the_flips(run):
    directory, _ = run
    replies = read_monitor(directory / "link0.rx")
    assert replies, "no replies on link 0"
    assert replies[0][0] < FLIP_NS


def test_replies_byte_by_byte(run):
    directory, expected = run
    replies = read_monitor(directory / "link0.rx")
    assert len(replies) == len(expected)
    for index, ((_, raw, end), (want_raw, want_end)) in enumerate(zip(replies, expected)):
        assert (raw.hex(" "), end) == (want_raw.hex(" "), want_end), f"reply {index + 1}"


def test_single_flips_are_written_back_corrected(run):
    directory, _ = run
    image = read_image(directory / "sram.img")
    for word in (SINGLE_DATA, SINGLE_CHECK):
        assert image[word] == ecc.encode_word(as_int(DATA[word])), f"word {word:#x}"
    merged = lane_merge(DATA[SINGLE_PARTIAL], 0x0F, NEW)
    assert image[SINGLE_PARTIAL] == ecc.encode_word(as_int(merged))


def test_uncorrectable_words_are_left_as_they_were(run):
    directory, _ = run
    image = read_image(directory / "sram.img")
    for word in (DOUBLE_READ, DOUBLE_PARTIAL):
        assert image[word] == flipped(word)[1], f"word {word:#x}"


def test_full_writes_replace_uncorrectable_words(run):
    directory, _ = run
    image = read_image(directory / "sram.img")
    for word in (DOUBLE_FULL, DOUBLE_PLAIN):
        assert image[word] == ecc.encode_word(as_int(NEW)), f"word {word:#x}"
