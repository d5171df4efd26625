import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "sram_margins.py"
NOTE = ROOT / "doc" / "sram_timing.rst"


def margins(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT)] + [str(item) for item in arguments], cwd=ROOT,
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=300)


def edited_note(tmp_path, before, after):
    text = NOTE.read_text()
    assert before in text
    path = tmp_path / "figures.rst"
    path.write_text(text.replace(before, after, 1))
    return path


# COMMITTED FIGURES
def test_committed_figures_pass():
    result = margins()
    assert result.returncode == 0, result.stdout
    assert "PASS smallest margin" in result.stdout


# BAD FIGURES
def test_slow_output_turn_off_fails():
    result = margins("--figures", ROOT / "tests" / "cases" / "sram_figures_slow_off.rst")
    assert result.returncode == 1, result.stdout
    assert "FAIL   0.45 ns  read then write, SRAM off before the FPGA drives, at the FPGA pins" in result.stdout
    assert "FAIL 1 margins below 0.5 ns" in result.stdout


def test_failing_margins_leave_the_note_unwritten(tmp_path):
    out = tmp_path / "sram_timing.rst"
    result = margins("--figures", ROOT / "tests" / "cases" / "sram_figures_slow_off.rst", "--out", out)
    assert result.returncode == 1
    assert not out.exists()


def test_missing_figure_fails(tmp_path):
    figures = edited_note(tmp_path, "   * - ``tKQX``\n     - SRAM data hold after clock, min\n     - 1.5\n"
                          "     - assumed\n", "")
    result = margins("--figures", figures)
    assert result.returncode == 2, result.stdout
    assert "figures missing: tKQX" in result.stdout


def test_unparsed_value_fails(tmp_path):
    figures = edited_note(tmp_path, "     - 0.015 to 0.035\n", "     - 0.015 to 0.035 ns\n")
    result = margins("--figures", figures)
    assert result.returncode == 2, result.stdout
    assert "unparsed value" in result.stdout


def test_single_value_for_a_range_fails(tmp_path):
    figures = edited_note(tmp_path, "     - 3.0 to 5.0\n", "     - 4.0\n")
    result = margins("--figures", figures)
    assert result.returncode == 2, result.stdout
    assert "tCO needs a range" in result.stdout


def test_unknown_figure_fails(tmp_path):
    figures = edited_note(tmp_path, "   * - ``sk``\n", "   * - ``skew``\n")
    result = margins("--figures", figures)
    assert result.returncode == 2, result.stdout
    assert "unknown figure skew" in result.stdout


# RTL PARAMETERS
def rtl_copy(tmp_path):
    rtl = tmp_path / "rtl"
    rtl.mkdir()
    for name in ("swb_top.v", "swb_sram.v", "swb_sram_io.v", "swb_clkrst.v"):
        shutil.copy(ROOT / "rtl" / name, rtl / name)
    return rtl


def test_unequal_tap_defaults_fail(tmp_path):
    rtl = rtl_copy(tmp_path)
    path = rtl / "swb_sram_io.v"
    text = path.read_text()
    assert "SRAM_DQ_DELAY = 127" in text
    path.write_text(text.replace("SRAM_DQ_DELAY = 127", "SRAM_DQ_DELAY = 100"))
    result = margins("--rtl", rtl)
    assert result.returncode == 2, result.stdout
    assert "SRAM_DQ_DELAY differs" in result.stdout


def test_late_phase_fails(tmp_path):
    rtl = rtl_copy(tmp_path)
    path = rtl / "swb_top.v"
    text = path.read_text()
    assert "SRAM_CLK_PHASE  = 23," in text
    path.write_text(text.replace("SRAM_CLK_PHASE  = 23,", "SRAM_CLK_PHASE  = 27,"))
    result = margins("--rtl", rtl)
    assert result.returncode == 1, result.stdout
    assert "FAIL   0.12 ns  read then write, SRAM off before the FPGA drives, at the FPGA pins" in result.stdout


def test_changed_figure_changes_table(tmp_path):
    figures = edited_note(tmp_path, "     - SRAM data hold after clock, min\n     - 1.5\n",
                          "     - SRAM data hold after clock, min\n     - 1.6\n")
    out = tmp_path / "sram_timing.rst"
    result = margins("--figures", figures, "--out", out)
    assert result.returncode == 0, result.stdout
    assert out.read_text() != NOTE.read_text()
    assert "     - 1.08\n" in out.read_text()


# ALLOWED SETTINGS
def test_default_pair_that_is_not_the_best_fails(tmp_path):
    rtl = rtl_copy(tmp_path)
    path = rtl / "swb_top.v"
    text = path.read_text()
    path.write_text(text.replace("SRAM_CLK_PHASE  = 23,", "SRAM_CLK_PHASE  = 22,"))
    result = margins("--rtl", rtl)
    assert result.returncode == 1, result.stdout
    assert "FAIL  " not in result.stdout.split("phase 22 steps")[0]
    assert ("FAIL the default pair 22 steps, 127 taps (0.75 ns) is not the pair of largest smallest margin, "
            "23 steps, 127 taps (0.98 ns)") in result.stdout


def test_handover_bounds_follow_the_flight(tmp_path):
    figures = edited_note(tmp_path, "     - 0.5 to 0.7\n", "     - 0.5 to 1.0\n")
    result = margins("--figures", figures)
    assert result.returncode == 1, result.stdout
    assert "hand-overs keep 0.5 ns from 0 to 22 steps (0.000 to 5.093 ns)" in result.stdout


def test_no_phase_for_the_handovers_fails(tmp_path):
    figures = edited_note(tmp_path, "     - SRAM clock to output off, max\n     - 3.0\n",
                          "     - SRAM clock to output off, max\n     - 9.0\n")
    result = margins("--figures", figures)
    assert result.returncode == 1, result.stdout
    assert "FAIL no phase step keeps 0.5 ns at every hand-over" in result.stdout
    assert "0 pairs keep 0.5 ns on every check" in result.stdout


def test_settings_block_without_markers_fails(tmp_path):
    note = tmp_path / "note.rst"
    text = NOTE.read_text()
    marker = ".. End of the written allowed settings.\n"
    assert marker in text
    note.write_text(text.replace(marker, ""))
    result = margins("--note", note, "--out", tmp_path / "out.rst")
    assert result.returncode == 2, result.stdout
    assert "must each appear once" in result.stdout


def test_json_copy_is_current(tmp_path):
    out = tmp_path / "sram_margins.json"
    result = margins("--json", out)
    assert result.returncode == 0, result.stdout
    assert out.read_text() == (ROOT / "tests" / "cases" / "sram_margins.json").read_text()
    data = json.loads(out.read_text())
    assert (data["default"]["phase"], data["default"]["taps"]) == (23, 127)
    assert data["handover_phase"] == {"low": 0, "high": 25}
    assert data["scan_phase"] == {"low": 11, "high": 25}


def test_changed_figure_changes_json(tmp_path):
    figures = edited_note(tmp_path, "     - SRAM data hold after clock, min\n     - 1.5\n",
                          "     - SRAM data hold after clock, min\n     - 1.6\n")
    out = tmp_path / "sram_margins.json"
    result = margins("--figures", figures, "--json", out)
    assert result.returncode == 0, result.stdout
    assert out.read_text() != (ROOT / "tests" / "cases" / "sram_margins.json").read_text()


# ONE BOARD
BOARD = ROOT / "tests" / "cases" / "board_late_read.txt"


def test_late_read_board_has_a_region_away_from_the_default():
    result = margins("--board", BOARD)
    assert result.returncode == 0, result.stdout
    assert "FAIL  −2.20 ns  read data setup at E4" in result.stdout
    assert "hand-overs keep 0.5 ns from 0 to 22 steps" in result.stdout
    assert ("PASS board board_late_read.txt: best pair 16 steps, 55 taps at 1.86 ns; pair 23/127 misses "
            "0.5 ns") in result.stdout


def test_late_read_board_fails_reads_in_the_bench_view():
    result = margins("--board", BOARD, "--bench")
    assert "FAIL  −0.92 ns  read data setup at E4" in result.stdout
    result = margins("--board", BOARD, "--bench", "--phase", 16, "--taps", 55)
    assert "read window at this pair: 4.39 ns at the nearer edge" in result.stdout


def test_board_without_a_region_fails(tmp_path):
    board = tmp_path / "board.txt"
    board.write_text("+board_tco_ps=5000 +board_flight_ps=2500 +board_skew_ps=200 +delayg_tap_ps=25\n")
    result = margins("--board", board)
    assert result.returncode == 1, result.stdout
    assert "FAIL no pair keeps 0.5 ns on every check of board board.txt" in result.stdout


def test_board_with_unknown_plusarg_fails(tmp_path):
    board = tmp_path / "board.txt"
    board.write_text(BOARD.read_text() + "+board_length_mm=150\n")
    result = margins("--board", board)
    assert result.returncode == 2, result.stdout
    assert "board_length_mm is not a board figure" in result.stdout


def test_board_with_two_tap_figures_fails(tmp_path):
    board = tmp_path / "board.txt"
    board.write_text(BOARD.read_text().replace("+delayg_tap_ps=60", "+delayg_tap_ps=25"))
    result = margins("--board", board)
    assert result.returncode == 2, result.stdout
    assert "tTAP given twice with different values" in result.stdout


def test_board_missing_a_figure_fails(tmp_path):
    board = tmp_path / "board.txt"
    board.write_text("+board_tco_ps=5000 +board_flight_ps=1000\n")
    result = margins("--board", board)
    assert result.returncode == 2, result.stdout
    assert "board figures missing: sk, tTAP" in result.stdout
