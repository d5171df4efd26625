import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CHECK = ROOT / "scripts" / "check_constraints.py"


def run(lpf):
    result = subprocess.run([sys.executable, str(CHECK), "--lpf", str(lpf), "--top", str(ROOT / "rtl" / "swb_top.v")],
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def swap_pins(tmp_path, first, second):
    """Copy of the pin file with two ports exchanging their pins."""
    text = (ROOT / "flow" / "swb.lpf").read_text()
    pins = {}
    for line in text.splitlines():
        for port in (first, second):
            if line.startswith('LOCATE COMP "%s" SITE ' % port):
                pins[port] = line
    assert len(pins) == 2
    text = text.replace(pins[first], "@").replace(pins[second], pins[first].replace(first, second))
    text = text.replace("@", pins[second].replace(second, first))
    lpf = tmp_path / "swb.lpf"
    lpf.write_text(text)
    return lpf


def test_pin_file_passes():
    status, output = run(ROOT / "flow" / "swb.lpf")
    assert status == 0, output
    assert "178 pins checked, 0 errors" in output


def test_link_reference_off_its_pll_pads_fails(tmp_path):
    status, output = run(swap_pins(tmp_path, "clk_osc_link", "irq_n"))
    assert status == 1, output
    assert "clk_osc_link on G1, not a dedicated reference pad of the lower left PLL (H2, G2, P3)" in output


def test_core_reference_on_the_other_pll_pad_fails(tmp_path):
    status, output = run(swap_pins(tmp_path, "clk_osc", "clk_osc_link"))
    assert status == 1, output
    assert "clk_osc on H2, not a dedicated reference pad of the upper left PLL" in output
    assert "clk_osc_link on A4, not a dedicated reference pad of the lower left PLL" in output
