import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PINDOC = ROOT / "flow" / "pindoc.py"
FLOORPLANDOC = ROOT / "flow" / "floorplandoc.py"
SRAM_MARGINS = ROOT / "scripts" / "sram_margins.py"


def run(script, *arguments):
    return subprocess.run([sys.executable, str(script)] + [str(item) for item in arguments],
                          cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)


def pins_doc(folder, lpf=ROOT / "flow" / "swb.lpf"):
    out = folder / "pins.rst"
    result = run(PINDOC, "--lpf", lpf, "--top", ROOT / "rtl" / "swb_top.v", "--out", out)
    return result, out


def floorplan_doc(folder, preplace=ROOT / "flow" / "preplace.py"):
    out = folder / "floorplan.rst"
    result = run(FLOORPLANDOC, "--preplace", preplace, "--lpf", ROOT / "flow" / "swb.lpf",
                 "--work", folder / "sites", "--out", out)
    return result, out


# COMMITTED NOTES
def test_pins_doc_is_current(tmp_path):
    result, out = pins_doc(tmp_path)
    assert result.returncode == 0, result.stdout
    assert out.read_text() == (ROOT / "doc" / "pins.rst").read_text()


def test_floorplan_doc_is_current(tmp_path):
    result, out = floorplan_doc(tmp_path)
    assert result.returncode == 0, result.stdout
    assert out.read_text() == (ROOT / "doc" / "floorplan.rst").read_text()


def test_sram_margin_table_is_current(tmp_path):
    out = tmp_path / "sram_timing.rst"
    result = run(SRAM_MARGINS, "--out", out)
    assert result.returncode == 0, result.stdout
    assert out.read_text() == (ROOT / "doc" / "sram_timing.rst").read_text()


# EDITED INPUTS
def test_moved_pin_changes_pins_doc(tmp_path):
    lpf = tmp_path / "swb.lpf"
    text = (ROOT / "flow" / "swb.lpf").read_text()
    assert 'LOCATE COMP "spi_miso" SITE "F1";' in text
    lpf.write_text(text.replace('LOCATE COMP "spi_miso" SITE "F1";', 'LOCATE COMP "spi_miso" SITE "L17";'))
    result, out = pins_doc(tmp_path, lpf)
    assert result.returncode == 0, result.stdout
    assert out.read_text() != (ROOT / "doc" / "pins.rst").read_text()


def test_pindoc_fails_on_unparsed_line(tmp_path):
    lpf = tmp_path / "swb.lpf"
    lpf.write_text((ROOT / "flow" / "swb.lpf").read_text() + 'LOCATE COMP "irq_n" SITE H2\n')
    result, _ = pins_doc(tmp_path, lpf)
    assert result.returncode != 0
    assert "unparsed line" in result.stdout


def test_pindoc_fails_on_unknown_bank_voltage(tmp_path):
    lpf = tmp_path / "swb.lpf"
    text = (ROOT / "flow" / "swb.lpf").read_text()
    lpf.write_text(text.replace('IOBUF PORT "irq_n" IO_TYPE=LVCMOS25;', 'IOBUF PORT "irq_n" IO_TYPE=LVCMOS33;'))
    result, _ = pins_doc(tmp_path, lpf)
    assert result.returncode != 0
    assert "bank voltage" in result.stdout


def test_pindoc_fails_on_port_without_pin(tmp_path):
    lpf = tmp_path / "swb.lpf"
    text = (ROOT / "flow" / "swb.lpf").read_text()
    lpf.write_text(text.replace('LOCATE COMP "irq_n" SITE "G1";\n', ""))
    result, _ = pins_doc(tmp_path, lpf)
    assert result.returncode != 0
    assert "irq_n" in result.stdout


def test_floorplandoc_fails_on_link_pins_outside_region(tmp_path):
    preplace = tmp_path / "preplace.py"
    text = (ROOT / "flow" / "preplace.py").read_text()
    moved = re.sub(r"LINK_BANDS = \[\(\d+, \d+\),", "LINK_BANDS = [(1, 20),", text)
    assert moved != text
    preplace.write_text(moved)
    result, _ = floorplan_doc(tmp_path, preplace)
    assert result.returncode != 0
    assert "outside region link0" in result.stdout


# REGION FIT
def write_netlist(path, cells):
    path.write_text(json.dumps({"modules": {"swb_top": {
        "attributes": {"top": "00000000000000000000000000000001"},
        "cells": {name: {"type": kind} for name, kind in cells}}}}))


def test_fit_fails_on_crowded_region(tmp_path):
    netlist = tmp_path / "netlist.json"
    write_netlist(netlist, [("u_sched.q_%d" % index, "TRELLIS_FF") for index in range(25000)])
    result = run(FLOORPLANDOC, "--work", tmp_path / "sites", "--netlist", netlist)
    assert result.returncode != 0, result.stdout
    assert "core     TRELLIS_FF     25000" in result.stdout


def test_fit_passes_on_small_netlist(tmp_path):
    netlist = tmp_path / "netlist.json"
    write_netlist(netlist, [("u_sched.q", "TRELLIS_FF"), ("g_slot[1].u_slot.ram", "DP16KD")])
    result = run(FLOORPLANDOC, "--work", tmp_path / "sites", "--netlist", netlist)
    assert result.returncode == 0, result.stdout
    assert "0 regions over their sites" in result.stdout
