import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from swbmodel import bringup, files, gen, guide, registers as reg, scenario  # noqa: E402
from swbmodel.check import Checks  # noqa: E402

TAPS = (127, 111, 95)


def counts_of(windows, low=0, high=25):
    """Counts of a scan whose tap t passes exactly on the phases of windows[t]."""
    return [(tap, phase, 0 if phase in windows[tap] else 17)
            for tap in windows for phase in range(low, high + 1)]


# RULE

def test_widest_room_wins():
    counts = counts_of({127: range(9, 20), 111: range(4, 20), 95: range(12, 16)})
    choice = bringup.choose(counts, 0, 25, TAPS)
    # tap 111 passes 4 to 19, edges at 3.5 and 19.5, so phases 11 and 12 have 7.5 steps
    # and 12 lies farther from the bounds
    assert (choice.tap, choice.phase) == (111, 12)
    assert choice.room_half_steps == 15
    assert choice.room_ns == pytest.approx(15 * 0.231 / 2)


def test_room_below_half_a_nanosecond_is_refused():
    # five passing phases: the middle one is 2.5 steps (0.578 ns) from both edges
    choice = bringup.choose(counts_of({127: range(10, 15), 111: (), 95: ()}), 0, 25, TAPS)
    assert (choice.tap, choice.phase, choice.room_half_steps) == (127, 12, 5)
    # four passing phases leave at most 1.5 steps (0.35 ns)
    assert bringup.choose(counts_of({127: range(10, 14), 111: (), 95: ()}), 0, 25, TAPS) is None


def test_nothing_passes():
    assert bringup.choose(counts_of({127: (), 111: (), 95: ()}), 0, 25, TAPS) is None


def test_a_window_open_at_a_bound_is_centred_on_the_bound():
    # One measured edge, at 17.5, and the upper bound at 25: phase 21 has
    # 3.5 steps to the edge and 4 to the bound
    choice = bringup.choose(counts_of({127: range(18, 26), 111: (), 95: ()}), 0, 25, TAPS)
    assert (choice.tap, choice.phase, choice.room_half_steps) == (127, 21, 7)
    # A tap that passes everywhere has no edge and takes the middle of the bounds
    choice = bringup.choose(counts_of({127: range(18, 26), 111: range(0, 26), 95: ()}),
                            0, 25, TAPS)
    assert (choice.tap, choice.phase, choice.room_ns) == (111, 12, None)


def test_one_edge_keeps_the_choice_off_the_scan_bound():
    # The scan from 11 steps sees the read window open from 14 to the upper
    # bound of 25. The rule centres between the edge at 13.5 and the bound.
    choice = bringup.choose(counts_of({127: range(14, 26), 111: range(15, 26), 95: ()},
                                      11, 25), 11, 25, TAPS)
    assert (choice.tap, choice.phase, choice.room_half_steps) == (127, 19, 11)


def test_room_to_the_bound_does_not_make_a_setting_qualify():
    # Phase 13 lies 1.5 steps (0.35 ns) from the edge at 11.5, and no bound
    # makes up for that
    choice = bringup.choose(counts_of({127: range(12, 14), 111: (), 95: ()}, 0, 13),
                            0, 13, TAPS)
    assert choice is None


def test_ties_take_the_earlier_tap_and_lower_phase():
    choice = bringup.choose(counts_of({127: range(5, 12), 111: range(5, 12), 95: ()}),
                            0, 25, TAPS)
    assert (choice.tap, choice.phase) == (127, 8)


def test_a_hole_in_the_window_is_an_edge():
    window = [p for p in range(2, 24) if p != 13]
    choice = bringup.choose(counts_of({127: window, 111: (), 95: ()}), 0, 25, TAPS)
    assert choice.phase in (7, 19) and choice.room_half_steps == 11


@pytest.mark.parametrize("counts, message", [
    ([(127, 0, 0)], "missing"),
    (counts_of({127: range(3, 9), 111: (), 95: ()}) + [(127, 3, 0)], "twice"),
    (counts_of({127: range(3, 9), 111: (), 95: ()}) + [(63, 3, 0)], "outside"),
])
def test_counts_must_form_the_scan(counts, message):
    with pytest.raises(bringup.ScanError, match=message):
        bringup.choose(counts, 0, 25, TAPS)


# CHECK OF A RECORDED SCAN

def scan_record(low=0, high=25):
    return files.SpiScan(files.SCAN_ADDRESS, 0, 0, low, high, TAPS)


def recorded(counts, choice):
    return files.ScanResult(tuple(counts), choice, 1)


def test_check_passes_the_rule_choice():
    counts = counts_of({127: range(9, 20), 111: range(4, 20), 95: ()})
    checks = Checks()
    bringup.check_scans([scan_record()], [recorded(counts, (111, 12))], (0, 25), checks)
    assert checks.ok, checks.messages


@pytest.mark.parametrize("applied", [(111, 11), (127, 14), None])
def test_check_fails_another_choice(applied):
    counts = counts_of({127: range(9, 20), 111: range(4, 20), 95: ()})
    checks = Checks()
    bringup.check_scans([scan_record()], [recorded(counts, applied)], (0, 25), checks)
    assert checks.failed["scan.choice"] == 1


def test_check_fails_a_scan_outside_the_bounds():
    counts = counts_of({127: range(9, 20), 111: range(4, 20), 95: ()}, 0, 27)
    checks = Checks()
    bringup.check_scans([scan_record(0, 27)], [recorded(counts, (111, 12))], (0, 25), checks)
    assert checks.failed["scan.bounds"] == 1


def test_check_fails_a_missing_scan():
    checks = Checks()
    bringup.check_scans([scan_record()], [], (0, 25), checks)
    assert checks.failed["scan.count"] == 1


# FILES

def test_scan_lines_of_spi_rx(tmp_path):
    path = tmp_path / "spi.rx"
    path.write_text("S 80\nR 0002 0000000f\nM 127 4 0\nM 127 5 3\nC 127 4\nP 0050 9 1234\n"
                    "M 95 0 1\nC none\nP 0050 4 2000\n")
    scans = files.read_spi_scans(path)
    assert [s.counts for s in scans] == [((127, 4, 0), (127, 5, 3)), ((95, 0, 1),)]
    assert [s.choice for s in scans] == [(127, 4), None]
    assert len(files.read_spi_monitor(path)) == 2
    assert [p.address for p in files.read_spi_polls(path)] == [0x50, 0x50]


def test_scan_without_its_choice_fails(tmp_path):
    path = tmp_path / "spi.rx"
    path.write_text("M 127 4 0\n")
    with pytest.raises(files.FormatError, match="without its C line"):
        files.read_spi_scans(path)


@pytest.mark.parametrize("line", ["T 0 48 1 127", "T 5 4 1 127", "T 0 25 2 127",
                                  "T 0 25 1 128", "T 0 25 9 1 2 3 4 5 6 7 8 9"])
def test_bad_scan_record_fails(line):
    with pytest.raises(files.FormatError):
        files.spi_records("spi.stim", [(1, line.split())])


def test_scan_record_round_trip():
    record = files.spi_records("spi.stim", [(1, "T 0 25 3 127 111 95".split())])[0]
    assert record == scan_record()
    assert files.format_spi_record(record) == "T 0 25 3 127 111 95"


# SCENARIOS

def test_guide_scan_stays_inside_the_bounds():
    record = bringup.scan_records(guide.Guide())
    assert bringup.PHASE_BOUNDS[0] <= record.low <= record.high <= bringup.PHASE_BOUNDS[1]


@pytest.mark.parametrize("name", ["bringup", "bringup_b", "bringup_reinit_wait",
                                  "bringup_reinit_reset", "bringup_refused"])
def test_scenarios_generate(name):
    run, spi, flips, params, info = gen.generate(name, 1)
    assert info["engine"] and info["reinits"] == (0 if name == "bringup_refused" else 1)
    assert info["run_ns"] < 4_000_000


def test_default_trims_scenario_has_no_scan():
    run, spi, *_ = gen.generate("bringup_default", 1)
    assert not any(isinstance(r, files.SpiScan) for r in spi)
    run, spi, *_ = gen.generate("bringup", 1)
    assert sum(isinstance(r, files.SpiScan) for r in spi) == 1


def test_refusals_pop_kind_8():
    run = scenario.build("bringup_refused", 1)
    entries = [r.expect for _, _, _, records in run.spi_timed for r in records
               if isinstance(r, files.SpiRead) and r.address == reg.LOG_ENTRY]
    assert entries and all(e >> 28 == 8 for e in entries)


# ENGINE ACCESSES IN THE REPLAY

ENGINE_WORDS = (0x00010, 0x80000)


@pytest.fixture(scope="module")
def emulated(tmp_path_factory):
    """An emulated smoke run whose SRAM log gains engine accesses after the initialisation."""
    directory = tmp_path_factory.mktemp("engine")
    run, spi, flips, params, info = gen.generate("smoke", 1)
    gen.write(directory, run, spi, flips, params, info)
    from swbmodel.emulate import emulate_directory
    emulate_directory(directory)
    return directory


def plant_engine(source, target, engine):
    """Copy a run with engine writes and reads after the last initialisation write."""
    import json
    import shutil
    shutil.copytree(source, target)
    log = (target / "sram.log").read_text().splitlines()
    last_init = max(i for i, line in enumerate(log) if line.split()[1] == "W"
                    and int(line.split()[2], 16) == 0x3ff)
    clock = int(log[last_init].split()[0])
    extra = []
    for step, word in enumerate(ENGINE_WORDS):
        extra.append(f"{clock + 1 + 2 * step} W {word:05x} {0x5a5a << step:018x}")
        extra.append(f"{clock + 2 + 2 * step} R {word:05x} {0x5a5a << step:018x}")
    log[last_init + 1:last_init + 1] = extra
    (target / "sram.log").write_text("\n".join(log) + "\n")
    image = files.read_sram_image(target / "sram.img")
    for step, word in enumerate(ENGINE_WORDS):
        image[word] = 0x5a5a << step
    files.write_sram_image(target / "sram.img", image)
    info = json.loads((target / "scenario.json").read_text())
    info["engine"] = engine
    (target / "scenario.json").write_text(json.dumps(info))
    return target


def test_engine_accesses_are_taken_apart(emulated, tmp_path):
    from swbmodel.check import check_directory
    directory = plant_engine(emulated, tmp_path / "run", engine=True)
    checks = check_directory(directory)
    # word 0x10 holds the engine's pattern and the scrubber reads it later
    assert checks.failed["order.read_unwritten"] >= 1 or checks.failed["sram.read_word"] >= 1


def test_engine_accesses_fail_without_the_flag(emulated, tmp_path):
    from swbmodel.check import check_directory
    directory = plant_engine(emulated, tmp_path / "run", engine=False)
    checks = check_directory(directory)
    assert checks.failed["pairing.access"] >= 1 or checks.failed["pairing.count"] >= 1


def test_engine_word_outside_the_memory_is_left_out(emulated, tmp_path):
    import shutil
    from swbmodel.check import check_directory
    directory = tmp_path / "run"
    shutil.copytree(emulated, directory)
    log = (directory / "sram.log").read_text().splitlines()
    last_init = max(i for i, line in enumerate(log) if line.split()[1] == "W"
                    and int(line.split()[2], 16) == 0x3ff)
    clock = int(log[last_init].split()[0])
    log[last_init + 1:last_init + 1] = [f"{clock + 1} W 80000 {1:018x}",
                                        f"{clock + 2} R 80000 {1:018x}"]
    (directory / "sram.log").write_text("\n".join(log) + "\n")
    image = files.read_sram_image(directory / "sram.img")
    image[0x80000] = 1
    files.write_sram_image(directory / "sram.img", image)
    import json
    info = json.loads((directory / "scenario.json").read_text())
    (directory / "scenario.json").write_text(json.dumps({**info, "engine": True}))
    checks = check_directory(directory)
    # a single one in word 0x80000 would decode as corrected, but the engine left it
    assert checks.ok, checks.messages[:3]
    info["engine"] = False
    (directory / "scenario.json").write_text(json.dumps(info))
    assert not check_directory(directory).ok


# INITIALISATION RUNS

class Epochs:
    def __init__(self, starts):
        self.epoch_starts = starts


def init_trace(*epochs):
    """Trace of epochs, each a list of (requester, op, word), cycle counts restarting."""
    trace, starts = [], []
    for epoch in epochs:
        starts.append(len(trace))
        for cycle, (requester, op, word) in enumerate(epoch):
            trace.append(files.Grant(cycle, requester, op, word, 0xFF, 0, 0, cycle % 12,
                                     len(trace) + 1))
    return trace, Epochs(starts)


def run_of(words, count=None):
    return [(16, "I", w) for w in range(words if count is None else count)]


def init_checks(epochs, memory, reinits, words=8):
    trace, replay = init_trace(*epochs)
    checks = Checks()
    bringup.check_init_runs(replay, trace, words, memory, reinits, checks)
    return checks


def test_power_up_and_one_reinit():
    checks = init_checks([run_of(8) + [(16, "S", 0)] + run_of(8) + [(0, "W", 3)]], [True], 1)
    assert checks.ok, checks.messages


def test_reinit_cut_by_a_core_reset_restarts():
    epochs = [run_of(8) + run_of(8, 5), run_of(8) + [(2, "M", 1)]]
    assert init_checks(epochs, [True, False], 1).ok
    # no restart after the reset
    checks = init_checks([run_of(8) + run_of(8, 5), [(2, "M", 1)]], [True, False], 1)
    assert checks.failed["init.restart"] == 1


def test_incomplete_or_missing_runs_fail():
    assert init_checks([run_of(8) + run_of(8, 5)], [True], 1).failed["init.complete"] == 1
    assert init_checks([run_of(8)], [True], 1).failed["init.count"] == 1
    assert init_checks([run_of(8) + [(16, "I", 4)]], [True], 0).failed["init.order"] == 1


def test_grant_during_a_run_fails():
    epoch = run_of(8) + run_of(8, 3) + [(1, "W", 9), (18, "R", 2)] + run_of(8)[3:]
    checks = init_checks([epoch], [True], 1)
    assert checks.failed["init.held"] == 1


def test_guide_scans_the_margin_script_range():
    """The T line of the guide scans the scan range of sram_margins.json."""
    import json
    bounds = json.loads((ROOT / "tests" / "cases" / "sram_margins.json").read_text())
    record = bringup.scan_records(guide.Guide())
    assert (record.low, record.high) == (bounds["scan_phase"]["low"], bounds["scan_phase"]["high"])
    assert bounds["handover_phase"]["low"] <= record.low <= record.high \
        <= bounds["handover_phase"]["high"]


def test_line_fault_scenarios_name_one_fault():
    for fault, (plusarg, expected) in bringup.LINE_FAULTS.items():
        info = gen.generate(f"bringup_line_{fault}", 1)[4]
        assert info["plusargs"][-1] == plusarg and info["line_fault"] == fault
