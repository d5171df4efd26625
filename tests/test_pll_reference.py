import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CHECK = ROOT / "scripts" / "check_pll_reference.py"

# ROUTES AS NEXTPNR WRITES THEM
# Wire, pip and strength triples of a small design routed with nextpnr-ecp5
# on the LFE5U-85F. The general route is the one from pin A4 to the lower
# left PLL, fourteen six-tile wires down column 1 into the CIB input.
UPPER_LEFT_FROM_A4 = [
    ("X0/Y11/JPADDIA_PIO", ""),
    ("X1/Y4/JREFCLK1_3", "X0/Y4/0_7_JPADDIA_PIO->1_0_JREFCLK1_3"),
    ("X1/Y4/REFCLK1", "X0/Y4/1_0_JREFCLK1_3->1_0_REFCLK1"),
    ("X1/Y4/CLK1_PLLREFCS", "X0/Y4/1_0_REFCLK1->1_0_CLK1_PLLREFCS"),
    ("X1/Y4/PLLCSOUT_PLLREFCS", "X1/Y4/0_0_CLK1_PLLREFCS->0_0_PLLCSOUT_PLLREFCS"),
    ("X1/Y4/CLKI_PLL", "X0/Y4/1_0_PLLCSOUT_PLLREFCS->1_0_CLKI_PLL"),
]
LOWER_LEFT_FROM_H2 = [
    ("X0/Y47/JPADDIC_PIO", ""),
    ("X2/Y94/JREFCLK1_1", "X2/Y95/-2_-48_JPADDIC_PIO->0_-1_JREFCLK1_1"),
    ("X2/Y94/REFCLK1", "X2/Y95/0_-1_JREFCLK1_1->0_-1_REFCLK1"),
    ("X2/Y94/CLK1_PLLREFCS", "X2/Y95/0_-1_REFCLK1->0_-1_CLK1_PLLREFCS"),
    ("X2/Y94/PLLCSOUT_PLLREFCS", "X2/Y94/0_0_CLK1_PLLREFCS->0_0_PLLCSOUT_PLLREFCS"),
    ("X2/Y94/CLKI_PLL", "X2/Y95/0_-1_PLLCSOUT_PLLREFCS->0_-1_CLKI_PLL"),
]
LOWER_LEFT_FROM_A4 = [
    ("X0/Y11/JDIA", "X0/Y11/0_0_JPADDIA_PIO->0_0_JDIA"),
    ("X1/Y11/JF5", "X0/Y11/0_0_JDIA->1_0_JF5"),
    ("X1/Y14/V06S0303", "X1/Y11/0_0_JF5->0_3_V06S0303"),
    ("X1/Y20/V06S0003", "X1/Y17/0_-3_V06S0303->0_3_V06S0003"),
    ("X1/Y26/V06S0103", "X1/Y23/0_-3_V06S0003->0_3_V06S0103"),
    ("X1/Y32/V06S0203", "X1/Y29/0_-3_V06S0103->0_3_V06S0203"),
    ("X1/Y38/V06S0303", "X1/Y35/0_-3_V06S0203->0_3_V06S0303"),
    ("X1/Y44/V06S0003", "X1/Y41/0_-3_V06S0303->0_3_V06S0003"),
    ("X1/Y50/V06S0103", "X1/Y47/0_-3_V06S0003->0_3_V06S0103"),
    ("X1/Y56/V06S0203", "X1/Y53/0_-3_V06S0103->0_3_V06S0203"),
    ("X1/Y62/V06S0303", "X1/Y59/0_-3_V06S0203->0_3_V06S0303"),
    ("X1/Y68/V06S0303", "X1/Y65/0_-3_V06S0303->0_3_V06S0303"),
    ("X1/Y74/V06S0003", "X1/Y71/0_-3_V06S0303->0_3_V06S0003"),
    ("X1/Y80/V06S0003", "X1/Y77/0_-3_V06S0003->0_3_V06S0003"),
    ("X1/Y86/V06S0003", "X1/Y83/0_-3_V06S0003->0_3_V06S0003"),
    ("X1/Y92/V06S0003", "X1/Y89/0_-3_V06S0003->0_3_V06S0003"),
    ("X2/Y92/H02E0301", "X1/Y92/0_0_V06S0003->1_0_H02E0301"),
    ("X2/Y93/V02S0301", "X2/Y92/0_0_H02E0301->0_1_V02S0301"),
    ("X2/Y94/V00B0100", "X2/Y94/0_-1_V02S0301->0_0_V00B0100"),
    ("X2/Y94/JCLK0", "X2/Y94/0_0_V00B0100->0_0_JCLK0"),
    ("X2/Y94/JREFCLK0_0", "X2/Y95/0_-1_JCLK0->0_-1_JREFCLK0_0"),
    ("X2/Y94/REFCLK0", "X2/Y95/0_-1_JREFCLK0_0->0_-1_REFCLK0"),
    ("X2/Y94/CLK0_PLLREFCS", "X2/Y95/0_-1_REFCLK0->0_-1_CLK0_PLLREFCS"),
    ("X2/Y94/PLLCSOUT_PLLREFCS", "X2/Y94/0_0_CLK0_PLLREFCS->0_0_PLLCSOUT_PLLREFCS"),
    ("X2/Y94/CLKI_PLL", "X2/Y95/0_-1_PLLCSOUT_PLLREFCS->0_-1_CLKI_PLL"),
]


def routing(*routes):
    return ";".join("%s;%s;1" % (wire, pip) for route in routes for wire, pip in route)


def pll(bel, reference):
    return {"type": "EHXPLLL", "parameters": {}, "attributes": {"NEXTPNR_BEL": bel},
            "port_directions": {"CLKI": "input", "CLKOP": "output"},
            "connections": {"CLKI": [reference], "CLKOP": [reference + 10]}}


def pad(bit):
    return {"type": "TRELLIS_IO", "parameters": {"DIR": "INPUT"}, "attributes": {},
            "port_directions": {"O": "output"}, "connections": {"O": [bit]}}


def write_design(folder, one_pin=False, drop_delay=False, drop_clki=False, only_core=False):
    """PLL 1 in the upper left on A4, PLL 2 in the lower left on H2 or, with one_pin, on A4."""
    cells = {"u_clkrst.u_pll_core": pll("X1/Y4/EHXPLL_UL", 2),
             "clk_osc$tr_io": pad(2)}
    nets = {}
    delays = [("clk_osc\\$tr_io", "u_clkrst\\.u_pll_core", 250, 250)]
    if one_pin:
        cells["u_clkrst.u_pll_link"] = pll("X2/Y94/EHXPLL_LL", 2)
        nets["clk_osc$TRELLIS_IO_IN"] = routing(LOWER_LEFT_FROM_A4, UPPER_LEFT_FROM_A4)
        delays.append(("clk_osc\\$tr_io", "u_clkrst\\.u_pll_link", 3729, 4228))
    else:
        cells["u_clkrst.u_pll_link"] = pll("X2/Y94/EHXPLL_LL", 3)
        cells["clk_osc_link$tr_io"] = pad(3)
        nets["clk_osc$TRELLIS_IO_IN"] = routing(UPPER_LEFT_FROM_A4)
        route = LOWER_LEFT_FROM_H2[:-1] if drop_clki else LOWER_LEFT_FROM_H2
        nets["clk_osc_link$TRELLIS_IO_IN"] = routing(route)
        delays.append(("clk_osc_link\\$tr_io", "u_clkrst\\.u_pll_link", 250, 250))
    if only_core:
        del cells["u_clkrst.u_pll_link"]
    if drop_delay:
        delays = delays[:1]
    bits = {"clk_osc$TRELLIS_IO_IN": 2, "clk_osc_link$TRELLIS_IO_IN": 3}
    netnames = {name: {"bits": [bits[name]], "attributes": {"ROUTING": text}} for name, text in nets.items()}
    netnames["clk_osc"] = {"bits": [1], "attributes": {"ROUTING": " "}}
    module = {"ports": {}, "cells": cells, "netnames": netnames}
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "routed.json").write_text(json.dumps({"modules": {"top": module}}))
    lines = ["(DELAYFILE", "  (CELL", '    (CELLTYPE "top")', "    (INSTANCE )", "    (DELAY", "      (ABSOLUTE"]
    for source, sink, low, high in delays:
        lines.append("        (INTERCONNECT %s/O %s/CLKI (%d:%d:%d) (%d:%d:%d))" % (
            source, sink, low, (low + high) // 2, high, low, (low + high) // 2, high))
    lines += ["      )", "    )", "  )", ")"]
    (folder / "routed.sdf").write_text("\n".join(lines) + "\n")
    return folder


def run(folder, *extra):
    result = subprocess.run([sys.executable, str(CHECK), "--routed", str(folder / "routed.json"),
                             "--sdf", str(folder / "routed.sdf")] + list(extra),
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def test_two_pins_on_dedicated_wires_pass(tmp_path):
    status, output = run(write_design(tmp_path))
    assert status == 0, output
    assert "u_clkrst.u_pll_link at X2/Y94/EHXPLL_LL: clk_osc_link$TRELLIS_IO_IN from X0/Y47/JPADDIC_PIO" in output
    assert "0.25 to 0.25 ns, dedicated" in output
    assert "PASS check_pll_reference: 2 PLLs, 0 off the dedicated wire" in output


def test_one_pin_for_both_plls_fails(tmp_path):
    status, output = run(write_design(tmp_path, one_pin=True))
    assert status == 1, output
    assert "u_clkrst.u_pll_core at X1/Y4/EHXPLL_UL: clk_osc$TRELLIS_IO_IN from X0/Y11/JPADDIA_PIO over 6 wires" in output
    assert "u_clkrst.u_pll_link at X2/Y94/EHXPLL_LL: clk_osc$TRELLIS_IO_IN from X0/Y11/JPADDIA_PIO over 26 wires, " \
           "3.73 to 4.23 ns, 20 wires of general routing (first X0/Y11/JDIA) FAIL" in output
    assert "FAIL check_pll_reference: 2 PLLs, 1 off the dedicated wire" in output


def test_missing_delay_fails(tmp_path):
    status, output = run(write_design(tmp_path, drop_delay=True))
    assert status == 1, output
    assert "FAIL check_pll_reference: no routed delay into u_clkrst.u_pll_link/CLKI" in output


def test_route_short_of_clki_fails(tmp_path):
    status, output = run(write_design(tmp_path, drop_clki=True))
    assert status == 1, output
    assert "does not reach X2/Y94/CLKI_PLL" in output


def test_wrong_pll_count_fails(tmp_path):
    status, output = run(write_design(tmp_path, only_core=True))
    assert status == 1, output
    assert "FAIL check_pll_reference: found 1 PLLs, expected 2" in output


def test_missing_sdf_fails(tmp_path):
    folder = write_design(tmp_path)
    (folder / "routed.sdf").unlink()
    status, output = run(folder)
    assert status == 1, output
    assert "FAIL check_pll_reference: cannot read SDF" in output
