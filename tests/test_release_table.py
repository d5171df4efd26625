import hashlib
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "seeds_table.py"
CASE = ROOT / "tests" / "cases" / "release_small"


@pytest.fixture
def record(tmp_path):
    work = tmp_path / "work"
    shutil.copytree(CASE, work)
    # bitstreams are not committed, so the record gets stand-ins here
    for folder in work.glob("out/pnr_*_s*"):
        (folder / "swb_top.bit").write_bytes(bytes(range(100)))
    return work


def table(work, variants="A B"):
    result = subprocess.run([sys.executable, str(SCRIPT), "--bars", str(work), "--variants", variants,
                             "--seeds", "1 2"], capture_output=True, text=True)
    rows = {}
    for line in result.stdout.splitlines():
        cells = [cell.strip() for cell in line.strip("|").split("|")]
        if line.startswith("| ") and len(cells) >= 2:
            rows.setdefault(cells[0], cells[1:])
    return result, rows


def edit(path, old, new):
    text = path.read_text()
    assert old in text, "%s lacks %r" % (path, old)
    path.write_text(text.replace(old, new))


# COMPLETE RECORD
def test_every_bar_met(record):
    result, rows = table(record)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "Every bar is met." in result.stdout
    assert rows["seed 1 clocks, MHz (clk_core 90, clk_link 100, clk_rx 100, spi_sck 20)"] == [
        "pass: clk_core 105.74, clk_link 115.66, clk_rx 160.00, spi_sck 97.98"] * 2
    assert rows["seed 1 downlink pins (dl-timing)"][0] == "-"
    assert rows["seed 1 PLL references (pll-reference)"] == [
        "pass: u_pll_core dedicated 0.25 ns, u_pll_link dedicated 0.25 ns"] * 2
    assert rows["seed 2 receive windows"][1].startswith(
        "pass: 6 links, G 0 to 6 ns, worst margin 0.60 ns (link 3, hand-over hold) against 0.5")
    assert rows["full load: first reply character"][0] == \
        "pass: 6.07 us against <= 40 (load_drop-s1-verilator, link 0)"
    assert rows["full-length flag"] == ["pass: 88401 checks, 16 s", "-"]
    assert rows["seed 1 shell of A against B (shell-check)"] == ["pass", "412 items compared, 0 differences"]
    assert rows["bad copies of the remap fail their scenarios (remap-plant)"] == [
        "pass", "2 caught (V1 by remap_v1, V2 by remap_v2)"]
    assert rows["remap remap_v1, release size"] == ["pass: 1037 checks, 20 s", "pass: 1037 checks, 21 s"]
    assert rows["scheduler growth over release 2.0, out of context"] == [
        "pass", "7226 to 7226 LUT4, +0 (0.0%) against 722 (10%)"]
    assert rows["scheduler alone at 120 MHz, out of context"] == [
        "pass", "worst 121.89 MHz of 4 seeds against 120 MHz"]
    assert rows["slowed copies miss the rate bars"][0].startswith("pass: grant8 missed credit_stall 2243.99 us")
    assert rows["bring-up bringup, release size"] == ["pass: 40211 checks, 95 s", "pass: 38170 checks, 101 s"]
    assert rows["SRAM test engine alone, out of context (sram-engine-ooc)"] == [
        "pass", "1473 LUT4, 630 flip-flops, 0 EBR, 148.72 MHz against 120.00 MHz (not counted in the scheduler's growth)"]


def test_one_variant_has_one_column(record):
    result, rows = table(record, "A")
    assert result.returncode == 0, result.stdout
    assert rows["Bar"] == ["Variant A"]
    assert "Variant B" not in result.stdout
    assert not any(name.startswith("seed 1 shell") for name in rows)


# MISSING OR UNPARSABLE FIGURES
FAULTS = [
    # bar, variant column, change to the record
    ("seed 2 clocks", 1, lambda work: (work / "out/pnr_B_s2/nextpnr.log").unlink()),
    ("seed 1 clocks", 0, lambda work: edit(work / "out/pnr_A_s1/nextpnr.log", "Info: Router1 time", "Info: Placer time")),
    ("seed 1 clocks", 1, lambda work: (work / "logs/checks_B.log").write_text("seed 1: endpoint report FAIL\n")),
    ("seed 1 crossings", 1, lambda work: edit(work / "out/pnr_B_s1/crossings.out",
                                              ", 40 on rows of variant B only", "")),
    ("seed 2 receive windows", 0, lambda work: edit(work / "out/pnr_A_s2/window.out", "hand-over setup   8.48 hold   3.80",
                                                    "hand-over setup   n/a")),
    # a link under the bar, the G range of release 3.1, a line without the copy paths
    ("seed 1 receive windows", 0, lambda work: edit(work / "out/pnr_A_s1/window.out", "hold   3.80, copy",
                                                    "hold   0.45, copy")),
    ("seed 2 receive windows", 1, lambda work: edit(work / "out/pnr_B_s2/window.out", "G 0.00:6.00 ns", "G 0.00:3.00 ns")),
    ("seed 1 receive windows", 1, lambda work: edit(work / "out/pnr_B_s1/window.out", "copy paths   1.96,   4.91, ", "")),
    ("seed 1 receive windows", 1, lambda work: edit(work / "out/pnr_B_s1/window.out", "PASS check_rx_window: 6 links",
                                                    "PASS check_rx_window: 8 links")),
    ("seed 1 SPI pins", 0, lambda work: edit(work / "out/pnr_A_s1/spi.out", "MOSI at the bridge", "MOSI")),
    ("seed 2 PLL references", 1, lambda work: edit(
        work / "out/pnr_B_s2/pll.out", "0.25 to 0.25 ns, dedicated\nPASS check_pll_reference: 2 PLLs, 0 off",
        "3.72 to 4.21 ns, 20 wires of general routing (first X0/Y11/JDIA) FAIL\n"
        "FAIL check_pll_reference: 2 PLLs, 1 off")),
    ("seed 1 PLL references", 0, lambda work: (work / "out/pnr_A_s1/pll.out").unlink()),
    ("seed 1 downlink pins", 1, lambda work: edit(work / "out/pnr_B_s1/dl.out", "downlink 1 (slot 7)", "downlink 1")),
    ("seed 2 downlink pins", 1, lambda work: (work / "out/pnr_B_s2/dl.out").write_text(
        "make: *** No rule to make target 'dl-timing'.  Stop.\n")),
    ("seed 1 bitstream", 1, lambda work: (work / "out/pnr_B_s1/swb_top.bit").write_bytes(b"")),
    ("netlist smoke test", 1, lambda work: (work / "logs/netlist_B.rc").write_text("2\n")),
    ("four-state run", 0, lambda work: edit(work / "logs/icarus_A.log", "14791 passed", "passed")),
    # 2433 of 2704 lines prints as 90.0% but is below the bar
    ("line coverage of the compiled RTL", 1, lambda work: edit(
        work / "out/signoff/coverage_B/summary.md", "96.2% (2165 of 2250", "90.0% (2433 of 2704")),
    ("remap remap_v2", 1, lambda work: edit(work / "logs/remap_B.log", "PASS remap_v2_b seed 1 (verilator, variant B): PASS out/remap_B/runs/remap_v2_b-s1-verilator-long: 1074 passed",
                                            "FAIL remap_v2_b seed 1 (verilator, variant B): FAIL out/remap_B/runs/remap_v2_b-s1-verilator-long: 1074 passed")),
    ("remap remap_load_resets", 1, lambda work: edit(work / "logs/remap_B.log", "PASS remap_load_resets_b seed",
                                                     "FAIL remap_load_resets_b seed")),
    ("remap remap_load,", 0, lambda work: edit(work / "logs/remap_A.log", "PASS remap_load seed", "PASS remap_other seed")),
    ("full-length dl_block", 1, lambda work: edit(work / "logs/long_B.log", "PASS dl_block", "PASS dl_other")),
    ("full load: credit stall", 0, lambda work: edit(work / "out/load_A/runs/load-s1-verilator/bars.txt",
                                                     "0.00  us            <= 2", "-     us            <= 2")),
    ("full load: other links' stall at a drop", 1, lambda work: edit(
        work / "out/load_B/runs/load_drop-s1-verilator/bars.txt", "other_link_stall", "stall_other")),
    ("full-load runs", 1, lambda work: (work / "logs/load_B.log").write_text(
        "No rule to make target 'top-load VARIANT=B' for variant B\n")),
    ("bring-up bringup_line_dq_chip0", 1, lambda work: edit(work / "logs/bringup_B.log", "PASS bringup_line_dq_chip0_b seed",
                                                             "FAIL bringup_line_dq_chip0_b seed")),
    ("bring-up bringup,", 0, lambda work: edit(work / "logs/bringup_A.log", "PASS bringup seed", "PASS other seed")),
    ("slowed copies miss the rate bars", 0, lambda work: edit(
        work / "out/load_bad_A/runs/load-s1-verilator-grant8/bars.txt", "%            >= 98    MISS",
        "%            >= 98    pass")),
]


@pytest.mark.parametrize("bar, column, fault", FAULTS, ids=[fault[0] for fault in FAULTS])
def test_fault_fails_its_bar(record, bar, column, fault):
    fault(record)
    result, rows = table(record)
    assert result.returncode == 1, result.stdout
    matches = [cells for name, cells in rows.items() if name.startswith(bar)]
    assert matches, "no row %s" % bar
    assert matches[0][column].startswith("**FAIL**"), matches[0]
    assert "bars are missed or have no figure" in result.stdout, result.stdout


SHARED_FAULTS = [
    ("full-size scrub pass", lambda work: edit(work / "logs/sram_full.log", "(2.982 s at", "(11.200 s at")),
    ("full-size initialisation", lambda work: edit(work / "logs/sram_full.log", "initialisation:", "init:")),
    ("seed 2 shell of A against B", lambda work: edit(work / "logs/shell_s2.log", "PASS check_shell: 412 items compared", "PASS check_shell: 412 compared")),
    ("pins and I/O standards", lambda work: (work / "logs/constraints.rc").unlink()),
    ("SRAM interface margins", lambda work: edit(work / "logs/sram_margins.log",
                                                 "PASS smallest margin 0.98 ns", "FAIL smallest margin 0.45 ns")),
    ("SRAM interface margins", lambda work: edit(work / "logs/sram_margins.log", "PASS smallest margin", "smallest")),
    ("SRAM trims", lambda work: edit(work / "logs/sram_margins.log", "ok   the default pair", "FAIL the default pair")),
    ("SRAM trims", lambda work: edit(work / "logs/sram_margins.log", "162 pairs keep", "pairs keep")),
    ("bad copies of the remap", lambda work: edit(work / "logs/remap_plant.log", "plant V2: caught by remap_v2:",
                                                  "plant V2: MISSED by remap_v2\nplant V3: caught by remap_v3:")),
    ("scheduler growth", lambda work: edit(work / "logs/sched_growth.log", "PASS scheduler growth: 7226 to 7226",
                                           "FAIL scheduler growth: 7226 to 8000")),
    ("scheduler alone", lambda work: (work / "logs/sched_growth.log").write_text("FAIL sched-growth: no LUT4\n")),
    ("SRAM test engine on its unit bench", lambda work: edit(work / "logs/sram_engine.log", "PASS tb_sram_test dq_chip0",
                                                            "FAIL tb_sram_test dq_chip0")),
    ("SRAM test engine alone", lambda work: edit(work / "logs/sram_engine_ooc.log", "(PASS at 120.00", "(FAIL at 120.00")),
    ("SRAM test engine alone", lambda work: edit(work / "logs/sram_engine_ooc.log", "DP16KD:", "DP16:")),
    ("SRAM board models", lambda work: edit(work / "logs/board_runs.log", "13:0: caught", "13:0: NOT caught")),
    ("SRAM board models", lambda work: edit(work / "logs/board_runs.log", "taps: passes", "taps: FAILED")),
    ("off-nominal board with default trims", lambda work: edit(
        work / "logs/bringup_default.log", "bringup-default: bringup_default_b fails its reads as it must",
        "FAIL bringup-default: bringup_default_b passed with the default trims")),
    ("off-nominal board with default trims", lambda work: (work / "logs/bringup_default.rc").write_text("1\n")),
]


@pytest.mark.parametrize("bar, fault", SHARED_FAULTS, ids=[fault[0] for fault in SHARED_FAULTS])
def test_fault_fails_shared_bar(record, bar, fault):
    fault(record)
    result, rows = table(record)
    assert result.returncode == 1, result.stdout
    matches = [cells for name, cells in rows.items() if name.startswith(bar)]
    assert matches and matches[0][0] == "**FAIL**", matches


def test_banned_option_fails_the_command(record):
    edit(record / "out/pnr_A_s2/command.txt", "--router router1", "--router router1 --timing-allow-fail")
    result, rows = table(record)
    assert result.returncode == 1
    assert rows["place-and-route command"][0].startswith("**FAIL**")
    assert "--timing-allow-fail" in rows["place-and-route command"][0]


def test_command_without_pre_route_fails(record):
    edit(record / "out/pnr_B_s1/command.txt", " --pre-route flow/preroute.py", "")
    result, rows = table(record)
    assert result.returncode == 1
    assert rows["place-and-route command"][0].startswith("pass")
    assert rows["place-and-route command"][1].startswith("**FAIL**")


def test_missing_command_fails(record):
    (record / "out/pnr_B_s2/command.txt").unlink()
    result, rows = table(record)
    assert result.returncode == 1
    assert rows["place-and-route command"][1] == "**FAIL**: no figure: no out/pnr_B_s2/command.txt"


def test_flags_reach_the_recorded_command(tmp_path):
    # the pnr target writes the command that it runs, PNR_FLAGS included
    result = subprocess.run(["make", "-n", "pnr", "VARIANT=A", "SEED=3", "BUILD=%s" % tmp_path,
                             "PNR_FLAGS=--timing-allow-fail"], cwd=ROOT, capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if "command.txt" in line]
    assert lines[0].startswith("echo 'nextpnr-ecp5 ") and "--timing-allow-fail" in lines[0]
    assert lines[1].startswith("status=0; sh %s/pnr_A_s3/command.txt " % tmp_path)


def test_delivered_bitstream_has_its_hash(record):
    result, rows = table(record)
    image = (record / "out/pnr_A_s1/swb_top.bit").read_bytes()
    assert hashlib.sha256(image).hexdigest() in rows["delivered bitstream"][0]
    assert rows["delivered bitstream"][0].startswith("pass: seed 1,")
    (record / "out/pnr_B_s1/swb_top.bit").unlink()
    result, rows = table(record)
    assert result.returncode == 1
    assert rows["delivered bitstream"][1].startswith("**FAIL**: no figure")


def test_missing_list_fails_once(record):
    (record / "logs/long_B.list").write_text("\n")
    result, rows = table(record)
    assert result.returncode == 1
    assert rows["full-length scenarios"] == ["-", "**FAIL**: no figure: logs/long_B.list names no scenario"]
    assert rows["full-length flag"] == ["pass: 88401 checks, 16 s", "-"]
    assert rows["full-length smoke"] == ["pass: 88401 checks, 16 s", "-"]


def test_bar_missed_without_a_value(record):
    with open(record / "out/load_A/runs/load_drop-s1-verilator/bars.txt", "a") as handle:
        handle.write("reply_latency             link 5              no replies                                 MISS\n")
    result, rows = table(record)
    assert result.returncode == 1
    assert rows["full load: first reply character"][0] == \
        "**FAIL**: 6.07 us against <= 40 (load_drop-s1-verilator, link 0), 1 rows missed"
    assert rows["full load: gap between downlink frames"] == [
        "-", "pass: 13.10 us against <= 40 (load-s1-verilator, downlink 1)"]


def test_hold_path_without_count_line(record):
    with open(record / "out/pnr_A_s2/nextpnr.log", "a") as handle:
        handle.write("ERROR: Hold/min time violation for clock '$glbnet$clk_core':\n")
    result, rows = table(record)
    assert result.returncode == 1
    assert rows["seed 2 hold"][0] == "**FAIL**: 1 hold violations"
    assert rows["every clock and hold on another seed"][0] == "**FAIL**: not met on seed 2"


def test_command_without_post_route_check_fails(record):
    edit(record / "out/pnr_A_s1/command.txt", " --post-route flow/rxroute_check.py", "")
    result, rows = table(record)
    assert result.returncode == 1
    assert rows["place-and-route command"][0].startswith("**FAIL**")
    assert rows["place-and-route command"][1].startswith("pass")


def test_release_refuses_place_and_route_flags(tmp_path):
    result = subprocess.run(["bash", str(ROOT / "scripts" / "release.sh"), "HEAD"], cwd=ROOT,
                            env={"PATH": "/usr/bin:/bin", "HOME": str(tmp_path), "PNR_FLAGS": "--force"},
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 2
    assert "PNR_FLAGS is set (--force)" in result.stderr
