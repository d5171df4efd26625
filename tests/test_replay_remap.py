import shutil
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from swbmodel import check, ecc, files, registers as reg, remap_check  # noqa: E402
from swbmodel.remap import CONTROL_ENABLE, SOURCE_FIX, SOURCE_SCRUB, SOURCE_SLOT_READS  # noqa: E402
from swbmodel.replay import DecodeEvent, Replay  # noqa: E402

CASE = ROOT / "tests" / "cases" / "remap_replay"


@pytest.fixture
def case(tmp_path):
    target = tmp_path / "remap_replay"
    shutil.copytree(CASE, target)
    return target


def predictor(checks, enabled=True, threshold=1):
    policy = remap_check.PolicyPredictor(checks, [], None, scrub_words=1024)
    if enabled:
        policy.control = CONTROL_ENABLE
        policy.policy = threshold | SOURCE_SCRUB | SOURCE_FIX | SOURCE_SLOT_READS
    return policy


def replay(directory, **options):
    checks = check.Checks()
    trace = files.read_trace(directory / "issue.trc")
    log = files.read_sram_log(directory / "sram.log")
    result = Replay(trace, log, checks, policy=predictor(checks, **options)).run()
    return checks, result


def failed(directory, **options):
    checks, _ = replay(directory, **options)
    assert not checks.ok, "the replay passed a corrupted run"
    return set(checks.failed)


def edit(path, change):
    lines = path.read_text().splitlines()
    path.write_text("\n".join(change(lines)) + "\n")


def index_of(lines, *fields):
    return next(i for i, line in enumerate(lines) if line.split()[1:1 + len(fields)] == list(fields))


def test_generated_case_is_current(tmp_path):
    from importlib import util
    spec = util.spec_from_file_location("remap_replay", ROOT / "tests" / "cases" / "remap_replay.py")
    module = util.module_from_spec(spec)
    spec.loader.exec_module(module)
    run = module.build()
    assert (CASE / "issue.trc").read_text().splitlines() == run.trace
    assert (CASE / "sram.log").read_text().splitlines() == run.log


def test_good_case_passes(case):
    checks, result = replay(case)
    assert checks.ok, checks.messages[:5]
    assert checks.passed["remap.commit"] == 2
    assert checks.passed["remap.write_back_target"] == 4
    assert checks.passed["remap.read_target"] >= 10
    assert checks.passed["remap.copy_given"] == 2
    assert result.table[1] == ("in use", 0x5) or result.epoch == 2
    assert result.table[2] == ("in use", 0x7)
    kinds = [e.kind for e in result.events]
    # the refused full write has no decode line, and is logged before the refused read
    assert kinds.count(4) == 2 and kinds.count(7) == 2
    assert [e.address for e in result.events if e.kind == 7] == [0xFFE10, 0xFFFF1]
    assert checks.passed["remap.refused_write_log"] == 1


def test_write_back_to_the_logical_word(case):
    # V1: the partial write reads spare 0 and writes back to physical word 5
    def trace(lines):
        i = index_of(lines, "B", "0", "00005")
        lines[i] = lines[i][:-5] + "00005"
        return lines

    def log(lines):
        i = next(i for i, line in enumerate(lines) if line.split()[1:3] == ["W", "ffff0"]
                 and line.endswith("8111223344eeff0011"))
        lines[i] = lines[i].replace(" ffff0 ", " 00005 ")
        return lines

    edit(case / "issue.trc", trace)
    edit(case / "sram.log", log)
    assert {"remap.write_back_target", "pairing.access"} <= failed(case)


def test_copy_without_write_back(case):
    # V4: the first copy reads a corrected word and leaves its spare unwritten
    def trace(lines):
        i = index_of(lines, "B", "10", "00005")
        cycle = lines[i].split()[0]
        lines[i] = f"{cycle} K 10 00005 00005"
        return lines

    def log(lines):
        return [line for line in lines if line.split()[1:3] != ["W", "ffff0"]
                or not line.endswith("bb1122334455667788")]

    edit(case / "issue.trc", trace)
    edit(case / "sram.log", log)
    assert "remap.copy_write_back_missing" in failed(case)


def test_second_entry_for_a_failing_spare(case):
    # V5: the re-copy leaves spare 0 in use beside spare 1
    edit(case / "issue.trc", lambda lines: [line.replace(" M 1 00005 0", " M 1 00005 -")
                                            for line in lines])
    assert {"remap.commit", "remap.second_entry", "remap.two_hits"} <= failed(case)


def test_reserve_written(case):
    # The refused mailbox write of word ffe10 reaches the pins
    def log(lines):
        i = next(i for i, line in enumerate(lines) if line.split()[1:3] == ["R", "ffff1"])
        clock = int(lines[i].split()[0]) + 6
        lines.insert(i + 1, f"{clock} W ffe10 {ecc.encode_word(0x55):018x}")
        return lines

    edit(case / "sram.log", log)
    assert "remap.reserve_written" in failed(case)


def test_refused_read_reported_as_data(case):
    edit(case / "issue.trc", lambda lines: [line.replace("D - ffff1 R 00 ffff1",
                                                         "D - ffff1 C 00 ffff1")
                                            for line in lines])
    assert "remap.refused_status" in failed(case)


def test_table_lost_at_a_soft_reset(case):
    # V2: after the soft reset word 5 is read from its stale physical word
    def trace(lines):
        restart = next(i for i in range(1, len(lines))
                       if lines[i][0].isdigit() and lines[i - 1][0].isdigit()
                       and int(lines[i].split()[0]) < int(lines[i - 1].split()[0]))
        i = restart + 1
        assert lines[i].split()[1:3] == ["D", "-"]
        lines[i] = lines[i][:-5] + "00005"
        return lines

    def log(lines):
        i = next(i for i, line in enumerate(lines) if line.split()[0] == "256")
        lines[i] = f"256 R 00005 {ecc.encode_word(0x1122334455667788) ^ 1 << 3:018x}"
        return lines

    edit(case / "issue.trc", trace)
    edit(case / "sram.log", log)
    assert {"remap.read_target", "pairing.access"} <= failed(case)


def test_table_lost_at_a_power_cycle(case):
    # V2: the host's load after the device reset never reaches the table
    edit(case / "issue.trc", lambda lines: [line for line in lines
                                            if line.split()[1:2] != ["T"]])
    assert "remap.retire_target" in failed(case)


def test_load_after_the_links_started(case):
    def trace(lines):
        i = index_of(lines, "T")
        load = lines.pop(i)
        j = index_of(lines, "G", "12", "R")
        lines.insert(j + 1, f"{lines[j].split()[0]} {' '.join(load.split()[1:])}")
        return lines

    edit(case / "issue.trc", trace)
    assert "remap.load_after_release" in failed(case)


def test_copy_that_the_policy_does_not_give(case):
    assert "remap.copy_unexpected" in failed(case, enabled=False)


def test_copy_that_the_policy_gives_and_never_comes(case, monkeypatch):
    # A threshold of 1 makes the read of line 22 a copy request, here taken away
    monkeypatch.setattr(remap_check, "COPY_WAIT_CYCLES", 10)

    def trace(lines):
        first = index_of(lines, "G", "17", "C")
        last = index_of(lines, "M", "0")
        return lines[:first] + lines[last + 1:]

    edit(case / "issue.trc", trace)
    assert "remap.copy_missing" in failed(case)


def test_commit_that_names_another_spare(case):
    edit(case / "issue.trc", lambda lines: [line.replace(" M 0 00005 -", " M 3 00005 -")
                                            for line in lines])
    assert "remap.commit" in failed(case)


# LOG KINDS AND REGISTERS

def test_copy_log_entry_carries_the_spares(case):
    _, result = replay(case)
    copies = [e for e in result.events if e.kind == 4]
    assert [e.extra for e in copies] == [0 << 16, 1 << 16 | 0 << 20 | 1 << 24]
    popped = [(reg.log_entry_word(e.address, e.syndrome, e.kind),
               reg.log_detail_word(e.requester, e.slots) | e.extra) for e in result.events
              if e.epoch == 0]
    checks = check.Checks()
    check.check_log(popped, 0, [e for e in result.events if e.epoch == 0], {}, checks)
    assert checks.ok, checks.messages
    popped[-1] = (popped[-1][0] & ~(7 << 28) | 1 << 28, popped[-1][1])
    checks = check.Checks()
    check.check_log(popped, 0, [e for e in result.events if e.epoch == 0], {}, checks)
    assert "log.entry" in checks.failed


def test_final_status_read_against_the_table(case):
    _, result = replay(case)
    table = result.table_history[-1][1]
    assert remap_check.status_word(table, 0) == 1
    assert remap_check.entry_word(table, 2) == 1 << 31 | 0x7


def test_refused_full_write_missing_from_the_log(case):
    _, result = replay(case)
    events = [e for e in result.events if e.epoch == 0]
    popped = [(reg.log_entry_word(e.address, e.syndrome, e.kind),
               reg.log_detail_word(e.requester, e.slots) | e.extra) for e in events]
    checks = check.Checks()
    check.check_log(popped, 0, events, {}, checks)
    assert checks.ok, checks.messages
    write = next(n for n, e in enumerate(events) if e.address == 0xFFE10)
    del popped[write]
    checks = check.Checks()
    check.check_log(popped, 0, events, {}, checks)
    assert "log.entry" in checks.failed


def test_refusals_lost_before_the_log_are_counted(case):
    refused = [DecodeEvent(0x100 + n, "-", 0, 8, 0, 0, n, 5) for n in range(4)]
    words = [(reg.log_entry_word(e.address, 0, 5), reg.log_detail_word(8, 0)) for e in refused]
    checks = check.Checks()
    check.check_log([words[0], words[3]], 0, refused, {}, checks, lost=2)
    assert checks.ok, checks.messages
    checks = check.Checks()
    check.check_log([words[0], words[3]], 0, refused, {}, checks, lost=1)
    assert "log.complete" in checks.failed
    checks = check.Checks()
    check.check_log([words[0], words[3]], 0, refused, {}, checks)
    assert "log.refusal" in checks.failed


# IGNORED LOADS
# One clock of the SRAM log is 1 us here, so every change is far from the
# 2 us margin of the checker.

CLOCK = remap_check.TraceClock([(0, 0), (1, 1000)])


def load_case(case, extra=(), releases=()):
    checks, result = replay(case)
    load_time = CLOCK.time_of(result, result.loads[0][1])
    writes = [(load_time - 5_000, 0, files.SpiWrite(remap_check.REMAP_ENTRY + 2, 1 << 31 | 7))]
    writes += [(load_time + offset, 0, files.SpiWrite(address, data))
               for offset, address, data in extra]
    writes += [(time, 0, files.SpiWrite(remap_check.REMAP_CONTROL, 3)) for time in releases]
    writes.sort(key=lambda w: w[0])
    checks = check.Checks()
    remap_check.check_loads([], writes, result, checks, CLOCK, result.policy)
    return checks, result, load_time


def test_loads_taken_and_ignored(case):
    checks, result, load_time = load_case(case, extra=[
        (20_000, remap_check.REMAP_ENTRY + 3, 1 << 31 | 0xFFE10),
        (30_000, remap_check.REMAP_ENTRY + 4, 1 << 31 | 7)])
    assert checks.ok, checks.messages
    assert checks.passed["remap.load_taken"] == 1
    assert checks.passed["remap.load_ignored"] == 2


def test_release_before_a_power_cycle_does_not_count(case):
    checks, _, _ = load_case(case, releases=[1000])
    assert checks.ok, checks.messages


def test_load_taken_after_the_release(case):
    _, result, load_time = load_case(case)
    checks, _, _ = load_case(case, releases=[load_time - 6_000])
    assert "remap.load_ignored" in checks.failed


def test_load_that_the_host_lost(case):
    checks, _, _ = load_case(case, extra=[(40_000, remap_check.REMAP_ENTRY + 5, 1 << 31 | 6)])
    assert "remap.load_taken" in checks.failed


def test_load_taken_while_a_copy_waits(case):
    _, result = replay(case)
    request, commit = remap_check.copy_windows(result, result.policy)[0]
    middle = (CLOCK.time_of(result, request) + CLOCK.time_of(result, commit)) / 2
    assert CLOCK.time_of(result, commit) - CLOCK.time_of(result, request) > 6000
    checks, _, load_time = load_case(case)
    assert checks.ok
    writes = [(middle, 0, files.SpiWrite(remap_check.REMAP_ENTRY + 2, 1 << 31 | 7))]
    checks = check.Checks()
    remap_check.check_loads([], writes, result, checks, CLOCK, result.policy)
    assert "remap.load_ignored" in checks.failed
