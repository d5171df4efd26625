import sys
from collections import Counter
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from swbmodel import bridge, check, files, gen, load, packet as pk  # noqa: E402
from swbmodel.emulate import emulate_directory  # noqa: E402


# TRAFFIC

@pytest.fixture(scope="module")
def load_run():
    return gen.generate("load", 1)


def test_masked_writes_are_partial_and_within_the_limit(load_run):
    run = load_run[0]
    masks = Counter()
    for script in run.links:
        for record in script.records:
            if not isinstance(record, files.Send):
                continue
            outcome = bridge.evaluate(record.raw, record.end, script.config)
            assert outcome.accepted
            if outcome.command.command == pk.MASKED_WRITE:
                assert outcome.command.length <= pk.MAX_WRITE_LENGTH
                masks.update(word.mask for word in outcome.writes)
    assert masks and all(0 < mask < 0xFF for mask in masks)
    assert len(masks) > 200


def test_replies_ask_for_at_least_the_forward_line(load_run):
    run = load_run[0]
    for script in run.links:
        forward = back = 0
        for record in script.records:
            if isinstance(record, files.Send):
                outcome = bridge.evaluate(record.raw, record.end, script.config)
                forward += len(record.raw) + 1
                back += load.reply_characters(outcome) + 1
        # the replies stay ahead by the lead, give or take one command
        assert forward >= 24000
        assert abs(back - 1.01 * forward - 1000) < 1100


def test_ports_overlap_and_flags_follow_data(load_run):
    run = load_run[0]
    words = {}
    for script in run.links:
        for record in script.records:
            if isinstance(record, files.Send):
                outcome = bridge.evaluate(record.raw, record.end, script.config)
                for word in outcome.writes + outcome.reads:
                    words.setdefault(word.address, set()).add(script.link)
    assert sum(len(links) >= 2 for links in words.values()) > 500
    assert all(any(isinstance(r, files.WaitLink) for r in s.records) for s in run.links)


# FIGURES

def timing_file(path, records):
    Path(path).write_text("".join(r + "\n" for r in records))
    return path


def sample(time, ready, demand, sent=0, got=0, nulls=0):
    return f"Q {time} {ready} {demand} {sent} 0 0 {nulls} 0 {got} 0 0 0"


def test_timing_without_its_closing_record_fails(tmp_path):
    path = timing_file(tmp_path / "link0.tim", ["S 100 100 0", sample(10000, 10000, 10000)])
    with pytest.raises(files.FormatError):
        load.LinkTiming(path)


def test_unknown_timing_record_fails(tmp_path):
    path = timing_file(tmp_path / "link0.tim", ["X 1 2", "M 1 0 0 0"])
    with pytest.raises(files.FormatError):
        load.LinkTiming(path)


def test_latency_runs_on_the_ready_clock(tmp_path):
    # The node withheld credit for 99 us between the command and the reply
    path = timing_file(tmp_path / "link0.tim",
                       ["S 1000 1000 0", "A 101000 2000", "Z 102000 3000", "M 102000 0 0 0"])
    timing = load.LinkTiming(path)
    command = check.Command(0, 0, None, False)
    command.packet = 0
    (_, ready, raw, _, idle), = load.reply_latencies(timing, [command], [command])
    assert ready == 1000 and raw == 100000


def test_latency_starts_at_the_previous_reply(tmp_path):
    path = timing_file(tmp_path / "link0.tim",
                       ["S 1000 1000 0", "S 2000 2000 1", "A 3000 3000", "Z 50000 50000",
                        "A 52000 52000", "Z 53000 53000", "M 53000 0 0 0"])
    timing = load.LinkTiming(path)
    first, second = check.Command(0, 0, None, False), check.Command(0, 1, None, False)
    first.packet, second.packet = 0, 1
    latencies = load.reply_latencies(timing, [first, second], [first, second])
    assert [item[1] for item in latencies] == [2000, 2000]


def test_null_filled_line_misses_the_rate_bar(tmp_path):
    # 10 data characters a sample where the line could carry 2,000
    records = [sample(10000 * i, 10000 * i, 10000 * i, sent=10 * i, got=10 * i)
               for i in range(1, 40)]
    records.append("M 400000 0 0 0")
    timing = load.LinkTiming(timing_file(tmp_path / "link0.tim", records))
    checks = check.Checks()
    bars = load.Bars(checks)
    load.check_rates(bars, {0: timing}, {0: []}, [0], 10000, 390000)
    forward = {row[0]: row[4] for row in bars.rows if row[1] == "link 0 forward"}
    assert forward["rate_share"] is False and forward["rate_share_100us"] is False


def test_full_line_passes_the_rate_bar(tmp_path):
    # 2,000 data characters in every 10 us is the whole line at 200 Mb/s
    records = [sample(10000 * i, 10000 * i, 10000 * i, sent=2000 * i) for i in range(1, 40)]
    records.append("M 400000 0 0 0")
    timing = load.LinkTiming(timing_file(tmp_path / "link0.tim", records))
    checks = check.Checks()
    bars = load.Bars(checks)
    load.check_rates(bars, {0: timing}, {0: []}, [0], 10000, 390000)
    forward = {row[0]: row[4] for row in bars.rows if row[1] == "link 0 forward"}
    assert forward["rate_share"] is True and forward["rate_share_100us"] is True
    # nothing owed on the return line is a run that cannot be judged
    assert checks.failed["bar.rate_share"] == 1


def test_emulated_load_run_fails_without_timing_files(tmp_path):
    gen.write(tmp_path, *gen.generate("load_hold", 2))
    emulate_directory(tmp_path)
    checks = check.check_directory(tmp_path)
    assert not checks.ok
    assert checks.failed["files.read"] >= 1


# BUS AND SCRUBBER

def bus_run(scrub_cycles, reads_per_cycle=0.5, cycles=20000):
    """A trace and log with scrub grants at the given cycles and plain reads between."""
    trace, log, entry = [], [], 0
    scrubs = set(scrub_cycles)
    for cycle in range(cycles):
        if cycle in scrubs:
            trace.append(files.Grant(cycle, 16, "S", cycle & 0xFFF, 0, 0, 0, entry, 0))
            entry = (entry + 1) % 13
        elif (cycle * reads_per_cycle) % 1 + reads_per_cycle >= 1:
            trace.append(files.Grant(cycle, 8, "R", cycle & 0xFFF, 0, 0, 0, None, 0))
        else:
            continue
        log.append(files.SramAccess(cycle + 3, "R", cycle & 0xFFF, 0, 0))
    time_map = [(c, round(c * 1000 / 90)) for c in range(0, cycles + 4096, 1024)]
    return trace, log, time_map


def bus_bars(trace, log, time_map, interval=64):
    checks = check.Checks()
    bars = load.Bars(checks)
    load.check_bus(bars, trace, log, time_map, {"SCRUB_INTERVAL": interval}, 20000, 200000)
    return checks


def test_regular_scrubs_and_a_half_busy_bus_pass():
    checks = bus_bars(*bus_run(range(0, 20000, 64)))
    assert not checks.failed and checks.passed["bar.scrub_interval"] == 1
    assert checks.passed["bar.bus_busy"] == 1 and checks.passed["bar.scrub_pass"] == 1


def test_late_scrub_misses_the_interval_bar():
    cycles = [c for c in range(0, 20000, 64) if c != 6400]
    checks = bus_bars(*bus_run(cycles))
    assert checks.failed["bar.scrub_interval"] == 1


def test_slow_scrubber_misses_the_pass_bar():
    checks = bus_bars(*bus_run(range(0, 20000, 1000)), interval=1000)
    assert checks.failed["bar.scrub_pass"] == 1


def test_full_bus_misses_the_busy_bar():
    checks = bus_bars(*bus_run(range(0, 20000, 64), reads_per_cycle=0.9))
    assert checks.failed["bar.bus_busy"] == 1


def test_short_window_misses_its_bar(tmp_path):
    timings = {}
    for link in range(2):
        records = [f"S {1000 + 500000 * i} {1000 + 500000 * i} {i}" for i in range(3)]
        timings[link] = load.LinkTiming(timing_file(tmp_path / f"link{link}.tim",
                                                    records + ["M 1 0 0 0"]))
    begin, end = load.load_window(timings, [0, 1])
    assert end - begin < load.LOAD_WINDOW_NS


# DROPS

def drop_inputs(tmp_path, stall_ns, up_after_ns):
    for link in range(8):
        stall = stall_ns if link == 3 else 0
        timing_file(tmp_path / f"link{link}.tim", [f"M 1 {stall} 0 0"])
    raw = pk.masked_write(0xFE, 0x20, 1, 0x100, [(0x0F, bytes(8))] * 2)
    write = check.Command(0, 0, bridge.evaluate(raw, pk.EOP, bridge.PortConfig()), True)
    write.words = [object()]
    commands = {link: [] for link in range(8)}
    commands[0] = [write]
    monitor = [files.LinkEvent(1000, "down"), files.LinkEvent(1000 + up_after_ns, "up")]
    loaded = {"rx0": monitor}
    return commands, loaded


def test_slow_restart_long_stall_and_a_torn_write_fail(tmp_path):
    commands, loaded = drop_inputs(tmp_path, 60000, 99000)
    checks = check.Checks()
    info = {"load": {"rate_links": [], "dropped_link": 0}}
    load.check_load(tmp_path, info, loaded, commands, {link: [] for link in range(8)}, checks)
    for name in ("bar.other_link_stall", "bar.credit_stall", "bar.restart", "bar.drops",
                 "bar.long_read_cut", "drop.write_whole"):
        assert checks.failed[name] >= 1, name


def test_quick_restart_and_quiet_links_pass_their_bars(tmp_path):
    commands, loaded = drop_inputs(tmp_path, 0, 21000)
    checks = check.Checks()
    info = {"load": {"rate_links": [], "dropped_link": 0}}
    load.check_load(tmp_path, info, loaded, commands, {link: [] for link in range(8)}, checks)
    assert checks.passed["bar.restart"] == 1 and checks.passed["bar.other_link_stall"] == 7


# VARIANT B

@pytest.fixture(scope="module")
def load_b_run():
    return gen.generate("load_b", 1)


def block_ranges(info):
    return [(b["base"], b["base"] + b["length"]) for b in info["blocks"]]


def test_variant_b_leaves_slots_6_and_7_and_their_areas_to_the_downlinks(load_b_run):
    run, spi, flips, params, info = load_b_run
    assert not run.links[6].records and not run.links[7].records
    blocks = block_ranges(info)
    assert {b["downlink"] for b in info["blocks"]} == {0, 1}
    for script in run.links[:6]:
        after_mark = False
        for record in script.records:
            if isinstance(record, files.Mark) and record.name == load.TRAFFIC_MARK:
                after_mark = True
            if not isinstance(record, files.Send) or not after_mark:
                continue
            outcome = bridge.evaluate(record.raw, record.end, script.config)
            first, last = outcome.byte_range()
            assert all(last <= low or first >= high for low, high in blocks)


def test_host_polls_a_downlink_before_each_later_start(load_b_run):
    spi = load_b_run[1]
    for k in range(2):
        control = 0x200 + 0x10 * k
        status = control + 1
        starts = [i for i, r in enumerate(spi)
                  if isinstance(r, files.SpiWrite) and r.address == control and r.data & 1]
        assert len(starts) >= 3
        for previous, start in zip(starts, starts[1:]):
            between = spi[previous + 1:start]
            assert any(isinstance(r, files.SpiPoll) and r.address == status for r in between)


def test_emulated_block_flips_fail_only_on_the_timing_files(tmp_path):
    from swbmodel.downlink import emulate_directory as emulate_b
    run, spi, flips, params, info = gen.generate("load_b_flips", 1)
    assert sum(b["end"] == "error" for b in info["blocks"]) == 2
    assert len(flips) == 12 + 6 + 4 + 2
    gen.write(tmp_path, run, spi, flips, params, info)
    emulate_b(tmp_path)
    checks = check.check_directory(tmp_path)
    assert set(checks.failed) == {"files.read"} and checks.failed["files.read"] == 6
    assert checks.passed["dl.frame"] > 30 and checks.passed["dl.status_end"] >= 6


def line_frames(starts, length=20000):
    return [files.LineFrame(start, start + length, b"", "FLAG") for start in starts]


def test_idle_downlink_misses_the_gap_bar():
    loaded = {"dl_rx0": line_frames(range(0, 1000000, 22000)),
              "dl_rx1": line_frames(list(range(0, 400000, 22000)) + list(range(500000, 1000000, 22000)))}
    checks = check.Checks()
    bars = load.Bars(checks)
    begin, end = load.downlink_window(loaded, 50000, 900000)
    load.check_downlink_line(bars, loaded, begin, end)
    assert checks.passed["bar.dl_gap"] == 1 and checks.failed["bar.dl_gap"] == 1


def test_window_is_cut_to_the_downlinks():
    loaded = {"dl_rx0": line_frames(range(100000, 800000, 22000)),
              "dl_rx1": line_frames(range(150000, 1000000, 22000))}
    begin, end = load.downlink_window(loaded, 50000, 900000)
    assert (begin, end) == (150000, 802000)


# WRITE REPLY BOUND

def test_write_bound_case_keeps_every_requester_busy():
    run, spi, flips, params, info = gen.generate("load_w12", 1)
    stuck = info["load"]["stuck_words"]
    kinds = Counter()
    for script in run.links:
        for record in script.records:
            if not isinstance(record, files.Send):
                continue
            outcome = bridge.evaluate(record.raw, record.end, script.config)
            if not outcome.is_write or outcome.command.length != pk.MAX_WRITE_LENGTH:
                continue
            words = {word.address for word in outcome.writes}
            assert min(words) >= stuck + 8
            if outcome.command.command == pk.MASKED_WRITE:
                assert len(words) == 64 and all(0 < w.mask < 0xFF for w in outcome.writes)
                kinds["masked"] += 1
            else:
                assert len(words) == 65 and outcome.command.address % 8
                kinds["plain"] += 1
    assert kinds["masked"] > 100 and kinds["plain"] > 100
    stuck_bits = [f for f in flips if isinstance(f, files.StuckBit)]
    assert sorted(f.word for f in stuck_bits) == list(range(stuck))
    starts = [r for r in spi if isinstance(r, files.SpiWrite) and r.address == 0x23]
    assert len(starts) > 300 and all(0 < r.data & 0xFF < 0xFF and r.data & 0x100 for r in starts)
