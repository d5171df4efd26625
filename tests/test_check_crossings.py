import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_crossings.py"
CASES = ROOT / "tests" / "cases"


def run(*options, listing=None):
    command = [sys.executable, str(SCRIPT), "--routed", str(CASES / "crossings_pair.json"),
               "--sdf", str(CASES / "crossings_pair.sdf"), "--list", str(listing or CASES / "crossings_pair.tsv"),
               *options]
    return subprocess.run(command, capture_output=True, text=True)


def edited_list(tmp_path, old, new):
    text = (CASES / "crossings_pair.tsv").read_text()
    assert old in text
    path = tmp_path / "crossings.tsv"
    path.write_text(text.replace(old, new))
    return path


def test_without_variant_every_row_counts():
    result = run()
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines()[-1] == "1 crossing endpoints, 0 failures"
    assert "listed but not found" in result.stdout


def test_own_variant_row_matches():
    result = run("--variant", "B")
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines()[-1] == "1 crossing endpoints, 0 failures, 1 on rows of variant B only"


def test_other_variant_row_leaves_crossing_unlisted():
    # the B row is dropped, so the downlink crossing is unlisted, and the A row finds nothing
    result = run("--variant", "A")
    assert result.returncode == 1
    assert "UNLISTED clk_core -> clk_link: g_slot[6].g_downlink.u_dl.u_fifo.wr_gray_meta_TRELLIS_FF_Q.DI" \
        in result.stdout
    assert "MISSING variant A row" in result.stdout
    assert result.stdout.splitlines()[-1] == "1 crossing endpoints, 2 failures, 0 on rows of variant A only"


def test_routed_delay_over_bound(tmp_path):
    # 400 ps clock to Q and 1200 ps of wire
    listing = edited_list(tmp_path, "TRELLIS_FF_Q(_\\d+)?$\t10.0\tB", "TRELLIS_FF_Q(_\\d+)?$\t1.5\tB")
    result = run("--variant", "B", listing=listing)
    assert result.returncode == 1
    assert "OVER clk_core -> clk_link [gray]" in result.stdout
    assert "1600 ps, bound 1500 ps" in result.stdout


def test_unknown_variant_in_list(tmp_path):
    listing = edited_list(tmp_path, "10.0\tB\t", "10.0\tC\t")
    result = run("--variant", "B", listing=listing)
    assert result.returncode != 0
    assert "variant 'C'" in result.stderr
