import json
import shutil
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from swbmodel import bridge, check, ecc, files, gen, registers as reg  # noqa: E402
from swbmodel.emulate import Emulator, emulate_directory  # noqa: E402
from swbmodel.replay import Replay  # noqa: E402
from swbmodel.resets import read_link_marks, spi_frame_times  # noqa: E402

KINDS = ("device", "pll1", "pll2", "link", "slot")


# GOOD RUNS FROM THE EMULATOR

@pytest.fixture(scope="module")
def runs(tmp_path_factory):
    base = tmp_path_factory.mktemp("resets")
    for kind in KINDS:
        gen.write(base / kind, *gen.generate(f"reset_{kind}", 3))
        emulate_directory(base / kind)
    return base


def copy_run(runs, kind, tmp_path):
    target = tmp_path / kind
    shutil.copytree(runs / kind, target)
    return target


def failed_checks(directory):
    checks = check.check_directory(directory)
    assert not checks.ok, "the checker passed a corrupted run"
    return set(checks.failed)


def lines_of(path):
    return path.read_text().splitlines()


def write_lines(path, lines):
    path.write_text("\n".join(lines) + "\n")


def link_events(lines, kind):
    return [i for i, line in enumerate(lines) if line.startswith(f"E ") and line.endswith(kind)]


def reset_window(lines):
    """Line numbers of the down and the following up of a link monitor."""
    down = link_events(lines, "down")[0]
    up = next(i for i in link_events(lines, "up") if i > down)
    return down, up


def event_time(line):
    return int(line.split()[1])


@pytest.mark.parametrize("kind", KINDS)
def test_good_run_passes(runs, kind):
    checks = check.check_directory(runs / kind)
    assert checks.ok, checks.messages[:5]
    resets = {name for name in checks.passed if name.startswith("reset.")}
    assert {"reset.link_down", "reset.first_access", "reset.core_resets"} <= resets


def test_injection_keys_reach_scenario_json(runs):
    info = json.loads((runs / "device" / "scenario.json").read_text())
    assert info["rst_pulse_at_ns"] > 0 and info["rst_pulse_ns"] == 2000
    info = json.loads((runs / "pll2" / "scenario.json").read_text())
    assert info["pll2_loss_at_ns"] > 0 and "pll1_loss_at_ns" not in info


def test_marks_logged_for_every_packet(runs):
    records = files.read_link_script(runs / "pll2" / "link3.stim")
    marks = read_link_marks(runs / "pll2" / "link3.rx")
    assert len(marks) == sum(isinstance(r, files.Mark) for r in records)
    assert all(isinstance(records[i + 1], files.Mark) for i, r in enumerate(records)
               if isinstance(r, files.Send) and i > 2)


def test_spi_frame_times_follow_the_bench_host():
    spi = [files.SpiRead(reg.ID), files.SpiWrite(reg.CONTROL, 0), files.Delay(1000),
           files.SpiRead(reg.ID)]
    times = spi_frame_times(spi)
    assert times[0] == (pytest.approx(0, abs=20), pytest.approx(3225, abs=20))
    assert times[1][0] == pytest.approx(3350, abs=20)
    assert times[2][0] == pytest.approx(times[1][1] + 1000)


def test_spi_frame_times_after_a_poll():
    spi = [files.Delay(1000), files.SpiPoll(reg.STATUS, 1, 1), files.SpiRead(reg.ID)]
    times = spi_frame_times(spi, [files.SpiPollDone(reg.STATUS, 40, 150000)])
    assert times[0][0] == pytest.approx(150000 - 50 + 175, abs=10)
    # frames after a poll that never ended never ran
    assert spi_frame_times(spi) == []


# LINKS AND COMMANDS

def test_reply_after_the_reset_to_an_earlier_command(runs, tmp_path):
    run = copy_run(runs, "pll2", tmp_path)
    path = run / "link0.rx"
    lines = lines_of(path)
    down, up = reset_window(lines)
    before = max(i for i in range(down) if lines[i].startswith("R "))
    fields = lines[before].split()
    fields[1] = str(event_time(lines[up]) + 500)
    lines[before] = " ".join(fields)
    write_lines(path, lines)
    assert "reset.stale_reply" in failed_checks(run)


def test_first_command_after_the_reset_not_answered(runs, tmp_path):
    run = copy_run(runs, "device", tmp_path)
    path = run / "link3.rx"
    lines = lines_of(path)
    _, up = reset_window(lines)
    first = next(i for i in range(up, len(lines)) if lines[i].startswith("R "))
    del lines[first]
    write_lines(path, lines)
    assert "reset.first_access" in failed_checks(run)


def test_answered_command_taken_as_cut_by_the_reset(runs, tmp_path):
    run = copy_run(runs, "slot", tmp_path)
    path = run / "link5.rx"
    lines = lines_of(path)
    down, up = reset_window(lines)
    mark = next(i for i in range(up, len(lines)) if lines[i].startswith("# "))
    inside = (event_time(lines[down]) + event_time(lines[up])) // 2
    lines[mark] = f"# {inside} F p"
    write_lines(path, lines)
    assert "reset.cut_command" in failed_checks(run)


def remove_write_words(run, requester, addresses):
    """Drop full-write words of one requester from the trace and the SRAM log."""
    trace = lines_of(run / "issue.trc")
    removed = set()
    for address in addresses:
        grant = next(i for i, line in enumerate(trace) if line.split()[1:5]
                     == ["G", str(requester), "W", f"{address:05x}"])
        entry = trace[grant].split()[-1]
        retire = next(i for i in range(grant, len(trace))
                      if trace[i].split()[1:4] == ["K", entry, f"{address:05x}"])
        removed |= {grant, retire}
        log = lines_of(run / "sram.log")
        access = next(i for i, line in enumerate(log) if line.split()[1:3] == ["W", f"{address:05x}"]
                      and line.split()[3] == f"{ecc.encode_word(int(trace[grant].split()[6], 16)):018x}")
        del log[access]
        write_lines(run / "sram.log", log)
    write_lines(run / "issue.trc", [line for i, line in enumerate(trace) if i not in removed])


def accepted_words(run, link):
    records = files.read_link_script(run / f"link{link}.stim")
    index = next(i for i, r in enumerate(records) if isinstance(r, files.Mark) and r.name == "accepted")
    outcome = bridge.evaluate(records[index + 1].raw, records[index + 1].end, bridge.PortConfig())
    return [w.address for w in outcome.writes]


def test_accepted_write_left_half_done_by_a_link_reset(runs, tmp_path):
    run = copy_run(runs, "link", tmp_path)
    remove_write_words(run, 6, accepted_words(run, 6)[-3:])
    assert {"reset.write_drained", "reset.accepted_write"} <= failed_checks(run)


def test_accepted_write_lost_at_a_link_clock_reset(runs, tmp_path):
    run = copy_run(runs, "pll2", tmp_path)
    remove_write_words(run, 7, accepted_words(run, 7))
    failed = failed_checks(run)
    assert "reset.accepted_write" in failed and "reset.write_drained" not in failed


class QueueKeepingEmulator(Emulator):
    """Keeps link 7's writes from the accepted one on through a core reset, then issues them."""

    def __init__(self, *args):
        super().__init__(*args)
        self.held = []

    def receive(self, link, raw, end):
        outcome = bridge.evaluate(raw, end, self.configs[link])
        if link == 7 and outcome.accepted and outcome.is_write and not self.resets and (
                self.held or outcome.command.address == 8 * self.init_words - 64):
            self.held.append((link, raw, end))
            return
        super().receive(link, raw, end)

    def core_reset_done(self, device=False):
        super().core_reset_done(device)
        send, self.send_reply = self.send_reply, lambda *reply: None
        for packet in self.held:
            super().receive(*packet)
        self.send_reply = send


def rerun(tmp_path, name, emulator):
    run, spi, flips, params, info = gen.generate(name, 3)
    gen.write(tmp_path, run, spi, flips, params, info)
    injections = {k: v for k, v in info.items() if k.endswith("_ns") and "_at_" in k
                  or k in ("rst_pulse_ns", "pll_loss_ns")}
    emulator([s.records for s in run.links], spi, flips, params, injections).run().write(tmp_path)
    return tmp_path


def test_write_issued_after_the_core_reset_that_should_lose_it(tmp_path):
    run = rerun(tmp_path, "reset_pll1", QueueKeepingEmulator)
    assert "reset.write_lost" in failed_checks(run)


# A LINK CLOCK RESET THAT TOOK THE CORE OR THE DEVICE WITH IT

class LinkClockAsCore(Emulator):
    def link_clock_lost(self):
        self.core_reset(self.injections.get("pll_loss_ns", 2000))

    def link_clock_back(self):
        pass


class LinkClockAsDevice(Emulator):
    def link_clock_lost(self):
        self.core_reset(self.injections.get("pll_loss_ns", 2000), device=True)

    def link_clock_back(self):
        pass

    def core_reset_done(self, device=False):
        # The script releases the links once, so this bad copy keeps them released
        super().core_reset_done(device)
        self.released = True


@pytest.mark.parametrize("emulator", [LinkClockAsCore, LinkClockAsDevice])
def test_pll2_loss_must_not_reset_the_core(tmp_path, emulator):
    failed = failed_checks(rerun(tmp_path, "reset_pll2", emulator))
    assert {"reset.core_resets", "reset.spi_not_ready", "reset.register"} <= failed
    # the window of port 4 is lost with the registers
    assert "reply.bytes" in failed


# TRACE

def test_device_reset_without_full_initialisation(runs, tmp_path):
    run = copy_run(runs, "device", tmp_path)
    trace = lines_of(run / "issue.trc")
    restart = next(i for i in range(1, len(trace))
                   if int(trace[i].split()[0]) < int(trace[i - 1].split()[0]))
    assert trace[restart].split()[1:4] == ["G", "16", "I"]
    entry, address = trace[restart].split()[-1], trace[restart].split()[4]
    retire = next(i for i in range(restart, len(trace))
                  if trace[i].split()[1:4] == ["K", entry, address])
    del trace[retire]
    del trace[restart]
    write_lines(run / "issue.trc", trace)
    log = lines_of(run / "sram.log")
    word = f"{ecc.encode_word(0):018x}"
    first_reads = [i for i, line in enumerate(log) if line.split()[1] == "R"]
    access = next(i for i, line in enumerate(log) if line.split()[1:4] == ["W", address, word]
                  and i > first_reads[0])
    del log[access]
    write_lines(run / "sram.log", log)
    assert "reset.init" in failed_checks(run)


def test_core_reset_that_initialises_memory(runs, tmp_path):
    run = copy_run(runs, "device", tmp_path)
    info = json.loads((run / "scenario.json").read_text())
    info["pll1_loss_at_ns"] = info.pop("rst_pulse_at_ns")
    info["pll_loss_ns"] = info.pop("rst_pulse_ns")
    (run / "scenario.json").write_text(json.dumps(info))
    assert "reset.memory_kept" in failed_checks(run)


def test_trace_restarting_without_a_core_reset(runs, tmp_path):
    run = copy_run(runs, "link", tmp_path)
    trace = lines_of(run / "issue.trc")
    middle = len(trace) // 2
    while trace[middle].split()[1] != "G" or trace[middle].split()[3] == "R":
        middle += 1
    shift = int(trace[middle].split()[0])
    trace[middle:] = [f"{int(line.split()[0]) - shift} {line.split(' ', 1)[1]}"
                      for line in trace[middle:]]
    write_lines(run / "issue.trc", trace)
    assert "reset.core_resets" in failed_checks(run)


# LINK EVENTS

def test_link_never_seen_down(runs, tmp_path):
    run = copy_run(runs, "pll2", tmp_path)
    path = run / "link5.rx"
    lines = lines_of(path)
    down, up = reset_window(lines)
    del lines[up]
    del lines[down]
    write_lines(path, lines)
    assert "reset.link_down" in failed_checks(run)


def test_link_up_while_disabled(runs, tmp_path):
    run = copy_run(runs, "link", tmp_path)
    path = run / "link6.rx"
    lines = lines_of(path)
    down, up = reset_window(lines)
    lines[up] = f"E {event_time(lines[down]) + 1000} up"
    write_lines(path, lines)
    assert "reset.link_held" in failed_checks(run)


def test_link_slow_to_restart(runs, tmp_path):
    run = copy_run(runs, "pll2", tmp_path)
    path = run / "link1.rx"
    lines = lines_of(path)
    _, up = reset_window(lines)
    lines[up] = f"E {event_time(lines[up]) + 100000} up"
    write_lines(path, lines)
    assert "reset.link_restart" in failed_checks(run)


def test_second_drop_of_a_reset_link(runs, tmp_path):
    run = copy_run(runs, "pll2", tmp_path)
    path = run / "link2.rx"
    lines = lines_of(path)
    late = event_time(lines[-1]) if lines[-1].startswith(("R ", "E ")) else 10 ** 6
    write_lines(path, lines + [f"E {late + 10} down", f"E {late + 20} up"])
    assert "reset.unexpected_drop" in failed_checks(run)


def test_drop_of_a_link_that_the_reset_does_not_cover(runs, tmp_path):
    run = copy_run(runs, "slot", tmp_path)
    path = run / "link0.rx"
    write_lines(path, lines_of(path) + ["E 999999 down"])
    assert "link.unexpected_drop" in failed_checks(run)


# SPI

def status_lines(run):
    lines = lines_of(run / "spi.rx")
    return lines, [i for i, line in enumerate(lines) if line.startswith("S ")]


def test_not_ready_without_a_core_reset(runs, tmp_path):
    run = copy_run(runs, "pll2", tmp_path)
    lines, statuses = status_lines(run)
    lines[statuses[12]] = "S a0"
    write_lines(run / "spi.rx", lines)
    assert "reset.spi_not_ready" in failed_checks(run)


def test_first_frame_after_the_reset_not_done(runs, tmp_path):
    run = copy_run(runs, "device", tmp_path)
    lines, statuses = status_lines(run)
    last = max(n for n, i in enumerate(statuses) if lines[i] == "S a0")
    lines[statuses[last + 2]] = "S 88"
    write_lines(run / "spi.rx", lines)
    assert "reset.spi_first_access" in failed_checks(run)


def test_register_kept_through_a_core_reset(runs, tmp_path):
    run = copy_run(runs, "pll1", tmp_path)
    lines, statuses = status_lines(run)
    last = max(n for n, i in enumerate(statuses) if lines[i] == "S a0")
    read = next(i for i in range(statuses[last + 1], len(lines)) if lines[i].startswith("R 0021"))
    lines[read] = "R 0021 12345678"
    write_lines(run / "spi.rx", lines)
    assert "reset.register" in failed_checks(run)


def test_missing_spi_reset_run(runs, tmp_path):
    run = copy_run(runs, "pll1", tmp_path)
    lines, _ = status_lines(run)
    write_lines(run / "spi.rx", [line.replace("S a0", "S 80") for line in lines])
    assert "reset.spi_not_ready" in failed_checks(run)


# REPLAY ACROSS AN ASYNCHRONOUS CORE RESET

def cut_trace():
    """A read-modify-write open and a write not yet at the pins when the core resets."""
    old = ecc.encode_word(0x1111)
    trace = [files.Grant(10, 16, "I", 5, 0xFF, 0, 0, 1, 1),
             files.Retire(10, 1, 5, 2),
             files.Grant(20, 0, "M", 5, 0x0F, 0x22, 0, 2, 3),
             files.Grant(21, 1, "W", 6, 0xFF, 0x33, 0, 3, 4),
             files.Grant(0, 16, "S", 5, 0, 0, 0, 1, 5),
             files.Decode(6, 1, 5, "C", 0, 6),
             files.Retire(7, 1, 5, 7)]
    log = [files.SramAccess(12, "W", 5, old, 1),
           files.SramAccess(22, "R", 5, old, 2),
           files.SramAccess(502, "R", 5, old, 3)]
    trace[0] = files.Grant(10, 18, "W", 5, 0xFF, 0x1111, 0, 1, 1)
    return trace, log


def test_async_reset_abandons_cut_accesses():
    trace, log = cut_trace()
    checks = check.Checks()
    replay = Replay(trace, log, checks, async_resets=True).run()
    assert checks.ok, checks.messages
    assert replay.logical[5] == 0x1111 and 6 not in replay.sram


def test_cut_accesses_fail_without_an_async_reset():
    trace, log = cut_trace()
    checks = check.Checks()
    Replay(trace, log, checks).run()
    assert {"trace.entry_open_at_reset", "pairing.access"} & set(checks.failed)
