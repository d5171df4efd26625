"""Scenarios with one reset alone in mid-traffic.

Every packet follows a mark, so the node's log gives the time at which the
packet before it ended. The checker sorts the commands into those sent before,
cut by and sent after each reset from those times.
"""
from . import bridge, files, registers as reg
from .scenario import (config_writes, identity_checks, memory_bytes, random_bytes,
                       random_groups, startup, wait_for_setup)

PACKET_MARK = "p"
ACCEPTED_MARK = "accepted"
TRAFFIC_MARK = "traffic"
LONG_READ = 6144
WINDOWED_LINK = 4

# The link whose write waits behind a long read when the reset hits, and the
# links that the reset takes down
RESET_LINKS = {
    "device": (7, tuple(range(8))),
    "pll1": (7, tuple(range(8))),
    "pll2": (7, tuple(range(8))),
    "link": (6, (6,)),
    "slot": (5, (5,)),
}
INJECTED = {"device": "rst_pulse", "pll1": "pll1_loss", "pll2": "pll2_loss"}
SPI_PAIR_NS = 6800


def burst(script, rng, base, region, characters):
    """Writes and reads without waits until about ``characters`` have been sent."""
    sent = 0
    while sent < characters:
        choice = rng.random()
        script.mark(PACKET_MARK)
        if choice < 0.4:
            length = rng.randrange(1, 97)
            script.write(base + rng.randrange(0, region - length + 1), random_bytes(rng, length))
            sent += length + 16
        elif choice < 0.65:
            count = rng.randrange(1, 5)
            script.masked(base + 8 * rng.randrange(0, region // 8 - count + 1),
                          random_groups(rng, count))
            sent += 9 * count + 16
        else:
            length = rng.randrange(1, 129)
            script.read(base + rng.randrange(0, region - length + 1), length)
            sent += 14


def scratch_train(rng, pairs):
    """Writes of MB_DATA_LO, each read back, so that every frame is an access."""
    records = []
    for _ in range(pairs):
        records += [files.SpiWrite(reg.MB_DATA_LO, rng.getrandbits(32)),
                    files.SpiRead(reg.MB_DATA_LO)]
    return records


def release_after_reset(train, lead_ns, hold_ns):
    """The train with the links released again once a device reset has initialised memory.

    The pairs before the poll fall into the reset and are answered not-ready.
    """
    pairs = -(-(lead_ns + hold_ns + 6000) // SPI_PAIR_NS)
    return train[:2 * pairs] + startup() + train[2 * pairs:]


def build_reset_alone(run, rng, size, kind):
    region = memory_bytes(run) // 8
    held, _ = RESET_LINKS[kind]
    at = size["reset_after_ns"]
    run.spi_setup = identity_checks() + [
        files.SpiWrite(reg.MB_DATA_LO, rng.getrandbits(32)),
        files.SpiWrite(reg.MB_DATA_HI, rng.getrandbits(32)),
    ]

    # A window on one port shows whether the port settings survive
    windowed = run.links[WINDOWED_LINK]
    if kind == "pll2":
        base = WINDOWED_LINK * region
        windowed.config = bridge.PortConfig(window_base=base & ~0xFFF,
                                            window_limit=(base + region + 0xFFF) & ~0xFFF)
        run.spi_setup += config_writes(WINDOWED_LINK, windowed.config)

        # Every link starts after the setup, so the loss comes after the windowed
        # link's first write
        for script in run.links:
            wait_for_setup(run, script)

    for script in run.links:
        base = script.link * region
        script.write(base, random_bytes(rng, size["fill"]))
        script.wait_all()
        script.mark(TRAFFIC_MARK)

        # A write accepted well before the reset waits behind a long read of
        # its own slot, whose last words issue only as its reply drains
        if script.link == held:
            end = base + region
            script.mark(PACKET_MARK)
            script.read(end - LONG_READ, LONG_READ)
            script.mark(ACCEPTED_MARK)
            script.write(end - 64, random_bytes(rng, 64))

        burst(script, rng, base, region, size["burst_characters"])
        script.mark(PACKET_MARK)
        script.read(base, region)
        start = base + rng.randrange(0, region - 40)
        script.mark(PACKET_MARK)
        script.write(start, random_bytes(rng, 40))
        script.mark(PACKET_MARK)
        script.read(start, 40)
        if script is windowed and kind == "pll2":
            script.mark(PACKET_MARK)
            script.read(0, 8)
        script.mark(PACKET_MARK)

    # SPI frames around the reset. Every frame is an access, so the first frame
    # that is not refused is the first access after the reset.
    timed = scratch_train(rng, size["train_pairs"])
    lead = 10000
    if kind in INJECTED:
        run.injections.append((INJECTED[kind], 0, TRAFFIC_MARK, at, size["hold_ns"]))
        if kind == "device":
            timed = release_after_reset(timed, lead, size["hold_ns"])
    else:
        control = reg.link_register(held, reg.LINK_CONTROL)
        timed = (scratch_train(rng, 2)
                 + [files.SpiWrite(control, 0x0 if kind == "link" else 0x3),
                    files.SpiRead(control), files.Delay(size["hold_ns"]),
                    files.SpiWrite(control, 0x1), files.SpiRead(control)]
                 + timed)
        lead = 13600
    run.spi_timed.append((0, TRAFFIC_MARK, at - lead, timed))
    run.spi_final = [files.SpiRead(reg.MB_DATA_HI),
                     files.SpiRead(reg.link_register(held, reg.LINK_CONTROL))]
    if kind == "pll2":
        run.spi_final += [files.SpiRead(reg.link_register(WINDOWED_LINK, reg.WINDOW_BASE)),
                          files.SpiRead(reg.link_register(WINDOWED_LINK, reg.WINDOW_LIMIT))]
    run.log_drain = 20


def builder(kind):
    def build(run, rng, size):
        build_reset_alone(run, rng, size, kind)
    return build


RESET_BUILDERS = {f"reset_{kind}": builder(kind) for kind in RESET_LINKS}
