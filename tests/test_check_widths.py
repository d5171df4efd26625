import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "widths"


def run(folder):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "check_widths.py"),
                           "--rtl", str(folder), "--variant", "A"],
                          capture_output=True, text=True, timeout=300)


def test_widened_differences_fail():
    result = run(CASES / "bad")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "Subtract of head tail widened by Equality" in result.stdout
    assert "Subtract of head tail widened by assignment" in result.stdout
    assert "Add of state widened by case" in result.stdout


def test_sized_differences_pass():
    result = run(CASES / "good")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "0 widened terms" in result.stdout


def test_missing_rtl_fails(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 1
    assert "FAIL no RTL" in result.stdout
