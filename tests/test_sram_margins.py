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
