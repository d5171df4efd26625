import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "pnr_report.py"
CASES = ROOT / "tests" / "cases" / "signoff"
DEVICE = ["--85k", "--package", "CABGA381", "--speed", "8"]


def place_and_route(folder, top, extra):
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / "synth.json"
    subprocess.run(["yosys", "-q", "-p", "read_verilog %s; synth_ecp5 -nowidelut -top %s -json %s"
                    % (CASES / "report_probe.v", top, netlist)], check=True)
    # nextpnr ends with an error on a hold violation, but still writes its files.
    subprocess.run(["nextpnr-ecp5", *DEVICE, "--json", str(netlist), "--seed", "1",
                    "--report", str(folder / "report.json"), "--write", str(folder / "routed.json"),
                    "--log", str(folder / "nextpnr.log"), *extra], capture_output=True)
    for name in ("nextpnr.log", "report.json", "routed.json"):
        assert (folder / name).exists(), "nextpnr wrote no %s" % name
    return folder


def report(folder, *options):
    return subprocess.run([sys.executable, str(SCRIPT), str(folder), "--out", str(folder / "summary.md"),
                           *options], capture_output=True, text=True)


@pytest.fixture(scope="module")
def runs(tmp_path_factory):
    if not shutil.which("nextpnr-ecp5") or not shutil.which("yosys"):
        pytest.fail("yosys and nextpnr-ecp5 must be on PATH")
    base = tmp_path_factory.mktemp("pnr")
    counter = place_and_route(base / "counter", "probe_counter", ["--out-of-context", "--freq", "100"])
    hold = place_and_route(base / "hold", "probe_hold", ["--lpf", str(CASES / "report_probe.lpf")])
    return counter, hold


def copy_run(source, destination):
    shutil.copytree(source, destination)
    return destination


def test_clean_run_passes(runs):
    counter, _ = runs
    result = report(counter, "--ooc", "--target", "clk=100")
    assert result.returncode == 0, result.stdout + result.stderr
    summary = (counter / "summary.md").read_text()
    assert "| clk | 100.0 |" in summary
    assert "Result: pass" in summary


def test_missed_target_fails(runs):
    counter, _ = runs
    result = report(counter, "--ooc", "--target", "clk=5000")
    assert result.returncode == 1
    assert "against 5000.0 MHz" in result.stdout
    assert report(counter, "--ooc", "--target", "clk=5000", "--no-fail-timing").returncode == 0


def test_clock_without_target_fails(runs):
    counter, _ = runs
    result = report(counter, "--ooc")
    assert result.returncode == 1
    assert "clock clk has no target" in result.stdout


def test_truncated_log_fails(runs, tmp_path):
    counter, _ = runs
    lines = (counter / "nextpnr.log").read_text().splitlines(keepends=True)
    for keep in (len(lines) // 2, len(lines) - 3):
        run = copy_run(counter, tmp_path / ("cut%d" % keep))
        (run / "nextpnr.log").write_text("".join(lines[:keep]))
        result = report(run, "--ooc", "--target", "clk=100")
        assert result.returncode == 2, result.stdout
        assert "FAIL" in result.stdout


def test_unparsed_line_fails(runs, tmp_path):
    counter, _ = runs
    run = copy_run(counter, tmp_path / "garbled")
    text = (run / "nextpnr.log").read_text()
    text = text.replace("Info: Program finished normally.", "Info: something new\nInfo: Program finished normally.")
    (run / "nextpnr.log").write_text(text)
    result = report(run, "--ooc", "--target", "clk=100")
    assert result.returncode == 2
    assert "unparsed line after routing: Info: something new" in result.stdout


def test_missing_report_fails(runs, tmp_path):
    counter, _ = runs
    run = copy_run(counter, tmp_path / "noreport")
    (run / "report.json").unlink()
    assert report(run, "--ooc", "--target", "clk=100").returncode == 2


def test_hold_violation_fails(runs):
    _, hold = runs
    result = report(hold, "--ooc", "--target", r"chain\[6\]=50", "--target", "clk=50")
    assert result.returncode == 1
    summary = (hold / "summary.md").read_text()
    assert "nextpnr reports 1 hold violations" in summary
    assert "posedge chain[6] -> posedge clk$TRELLIS_IO_IN" in summary
    assert "1 hold violations" in summary.splitlines()[-1]
