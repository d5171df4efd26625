#!/usr/bin/env python3
import copy
import json
import os
import sys

FOLDER = sys.argv[1] if len(sys.argv) > 1 else os.path.dirname(os.path.abspath(__file__))

PORTS = {
    "clk_osc": {"direction": "input", "bits": [2]},
    "clk_osc_link": {"direction": "input", "bits": [8]},
    "rst_n": {"direction": "input", "bits": [3]},
    "sram_a": {"direction": "output", "bits": [4, 5]},
    "link_d_out": {"direction": "output", "offset": 5, "bits": [6, 7]},
}
OUTPUT_DDR = {"MODE": "IDDRX1_ODDRX1", "LSRIMUX": "0 ", "CLKOMUX": "CLK"}
OUTPUT_REGISTER = {"MODE": "IREG_OREG", "OUTREG.OUTREGMODE": "FF"}
PLL = {"CLKI_DIV": "00000000000000000000000000000101", "CLKFB_DIV": "00000000000000000000000000010010",
       "CLKOP_DIV": "00000000000000000000000000000110", "CLKOS_CPHASE": "00000000000000000000000000001000"}
PLL_LINK = {"CLKI_DIV": "00000000000000000000000000000001", "CLKFB_DIV": "00000000000000000000000000000100",
            "CLKOP_DIV": "00000000000000000000000000000110"}


def pad(bit, pin, bel, standard, direction, attributes=None, parameters=None, fabric=None):
    cell = {"type": "TRELLIS_IO", "parameters": dict({"DIR": direction}, **(parameters or {})),
            "attributes": {"NEXTPNR_BEL": bel, "LOC": pin, "IO_TYPE": standard,
                           "BEL_STRENGTH": "00000000000000000000000000000110"},
            "port_directions": {"B": "inout", "O": "output", "I": "input"},
            "connections": {"B": [bit], "O": [fabric] if fabric else [], "I": []}}
    cell["attributes"].update(attributes or {})
    return cell


def placed(kind, bel, parameters=None, connections=None):
    return {"type": kind, "parameters": dict(parameters or {}), "attributes": {"NEXTPNR_BEL": bel},
            "port_directions": {}, "connections": dict(connections or {})}


def write(name, cells, pin_file):
    module = {"settings": {"input/lpf": pin_file}, "ports": PORTS, "cells": cells, "netnames": {}}
    design = {"creator": "tests/cases/shell_cases.py", "modules": {"top": module}}
    with open(os.path.join(FOLDER, name), "w") as handle:
        handle.write(json.dumps(design, indent=1, sort_keys=True) + "\n")


# IMAGE A
fast = {"SLEWRATE": "FAST"}
register_out = {"DATAMUX_OREG": "IOLDO"}
ddr_out = {"DATAMUX_ODDR": "IOLDO"}
image_a = {
    "clk_osc$tr_io": pad(2, "A4", "X0/Y11/PIOA", "LVCMOS25", "INPUT", fabric=10),
    "clk_osc_link$tr_io": pad(8, "H2", "X0/Y47/PIOC", "LVCMOS25", "INPUT", fabric=9),
    "rst_n$tr_io": pad(3, "J20", "X126/Y44/PIOC", "LVCMOS25", "INPUT"),
    "sram_a[0]$tr_io": pad(4, "E17", "X126/Y14/PIOB", "LVCMOS25", "OUTPUT", fast, register_out),
    "sram_a[1]$tr_io": pad(5, "E18", "X126/Y14/PIOC", "LVCMOS25", "OUTPUT", fast, register_out),
    "link_d_out[5]$tr_io": pad(6, "N16", "X126/Y53/PIOA", "LVDS", "OUTPUT", None, ddr_out),
    "link_d_out[6]$tr_io": pad(7, "N19", "X126/Y83/PIOA", "LVDS", "OUTPUT", None, ddr_out),
    "sram_a[0]$tr_io$IOL": placed("IOLOGIC", "X126/Y14/IOLOGICB", OUTPUT_REGISTER),
    "sram_a[1]$tr_io$IOL": placed("IOLOGIC", "X126/Y14/IOLOGICC", OUTPUT_REGISTER),
    "link_d_out[5]$tr_io$IOL": placed("IOLOGIC", "X126/Y53/IOLOGICA", OUTPUT_DDR),
    "link_d_out[6]$tr_io$IOL": placed("IOLOGIC", "X126/Y83/IOLOGICA", OUTPUT_DDR),
    "u_clkrst.u_pll_core": placed("EHXPLLL", "X1/Y4/EHXPLL_UL", PLL, {"CLKI": [10]}),
    "u_clkrst.u_pll_link": placed("EHXPLLL", "X2/Y94/EHXPLL_LL", PLL_LINK, {"CLKI": [9]}),
    "$gbuf$clk_core": placed("DCCA", "X3/Y46/LDCC8"),
    "g_slot[5].g_link.u_link_io.g_global.u_dcca": placed("DCCA", "X123/Y46/RDCC1"),
    "g_slot[6].g_link.u_link_io.g_global.u_dcca": placed("DCCA", "X123/Y46/RDCC2"),
    "u_sched.u_table.mem.0.0": placed("DP16KD", "X40/Y27/DP16KD"),
    "u_sram.u_core.word_q[0]": placed("TRELLIS_FF", "X50/Y20/SLICEA.FF0"),
    "u_clkrst.link_sync[0]": placed("TRELLIS_FF", "X5/Y90/SLICEB.FF1"),
}
write("shell_a.json", image_a, "tests/cases/shell_a.lpf")

# IMAGE B
# Slot 6 drops its receive clock buffer and drives its output cell from other
# logic. The shell block RAM sits on another site inside its region.
image_b = copy.deepcopy(image_a)
del image_b["g_slot[6].g_link.u_link_io.g_global.u_dcca"]
image_b["link_d_out[6]$tr_io$IOL"]["parameters"]["LSRIMUX"] = "LSRMUX"
image_b["u_sched.u_table.mem.0.0"]["attributes"]["NEXTPNR_BEL"] = "X58/Y27/DP16KD"
image_b["g_slot[6].g_downlink.u_dl.u_hdlc.state[0]"] = placed("TRELLIS_FF", "X110/Y85/SLICEC.FF0")
write("shell_b.json", image_b, "tests/cases/shell_b.lpf")

# BAD COPIES OF B
moved_pin = copy.deepcopy(image_b)
moved_pin["sram_a[1]$tr_io"]["attributes"].update(LOC="F18", NEXTPNR_BEL="X126/Y14/PIOD")
moved_pin["sram_a[1]$tr_io$IOL"]["attributes"]["NEXTPNR_BEL"] = "X126/Y14/IOLOGICD"
write("shell_b_pin.json", moved_pin, "tests/cases/shell_b_pin.lpf")

moved_pll = copy.deepcopy(image_b)
moved_pll["u_clkrst.u_pll_core"]["attributes"]["NEXTPNR_BEL"] = "X2/Y94/EHXPLL_LL"
write("shell_b_pll.json", moved_pll, "tests/cases/shell_b.lpf")

moved_reference = copy.deepcopy(image_b)
moved_reference["u_clkrst.u_pll_link"]["connections"]["CLKI"] = [10]
write("shell_b_reference.json", moved_reference, "tests/cases/shell_b.lpf")
