"""Stuck SRAM bits: words that keep giving corrected reads."""
from . import ecc
from .scenario import identity_checks, random_bytes

STUCK_MARK = "stuck"
BASE_WORD = 0x30


def stored(data):
    return ecc.encode_word(int.from_bytes(data, "little"))


def build_stuck(run, rng, size):
    link = run.links[0]
    words = [BASE_WORD + i for i in range(4)]
    contents = [random_bytes(rng, 8) for _ in words]
    for word, data in zip(words, contents):
        link.write(8 * word, data)
    link.wait_all()
    link.mark(STUCK_MARK)

    # STUCK BITS
    # Word 0 a data bit and word 1 a check bit, both against the stored value.
    # Word 2 also takes a flip, so it reads uncorrectable until rewritten.
    # Word 3 sticks at the stored value and reads clean until a write turns
    # the bit over.
    bits = [rng.randrange(64), 64 + rng.randrange(8), rng.randrange(64), rng.randrange(64)]
    for index, (word, data, bit) in enumerate(zip(words, contents, bits)):
        value = stored(data) >> bit & 1
        if index != 3:
            value ^= 1
        run.stuck_timed.append((0, STUCK_MARK, 20000, word, bit, value))
    flipped = rng.choice([b for b in range(72) if b != bits[2]])
    run.flips_timed.append((0, STUCK_MARK, 20000, words[2], 1 << flipped))
    link.delay(40000)

    # Reads, each corrected, and each queueing a fix that cannot hold
    for _ in range(size["reads"]):
        link.read(8 * words[0], 8)
        link.read(8 * words[1], 8)
        link.wait_all()
    link.read(8 * words[2], 8)
    link.read(8 * words[3], 8)
    link.wait_all()

    # A partial write meets the stuck bit in its read-modify-write
    lane = (bits[0] // 8 + 1 + rng.randrange(7)) % 8
    link.masked(8 * words[0], [(1 << lane, random_bytes(rng, 8))])
    link.read(8 * words[0], 8)

    # Full writes clear the flip of word 2 and turn the bit of word 3 over
    for word, bit in ((words[2], bits[2]), (words[3], bits[3])):
        data = bytearray(random_bytes(rng, 8))
        stuck_value = next(t[5] for t in run.stuck_timed if t[3] == word)
        if (int.from_bytes(data, "little") >> bit & 1) == stuck_value:
            data[bit // 8] ^= 1 << (bit % 8)
        link.write(8 * word, bytes(data))
    link.wait_all()
    for _ in range(size["reads"]):
        link.read(8 * words[0], 8 * len(words))
        link.wait_all()

    run.spi_setup = identity_checks()
    run.log_drain = 20


STUCK_BUILDERS = {"stuck": build_stuck}
