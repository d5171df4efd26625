import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
RX_WINDOW = ROOT / "scripts" / "check_rx_window.py"
SPI_TIMING = ROOT / "scripts" / "check_spi_timing.py"


# SMALL ROUTED DESIGNS
# Cells and nets in the form nextpnr writes, with delays in ps as min:max.
def cell(kind, connections, parameters=None, outputs=("F", "Q", "O", "CLKO", "IOLDO")):
    return {"type": kind, "parameters": parameters or {},
            "port_directions": {port: "output" if port in outputs else "input" for port in connections},
            "connections": {port: [net] for port, net in connections.items()}}


def write_design(folder, cells, wires, arcs, checks):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "routed.json").write_text(json.dumps({"modules": {"top": {"cells": cells, "netnames": {}}}}))
    lines = ['(DELAYFILE', '  (CELL', '    (CELLTYPE "top")', '    (INSTANCE )', '    (DELAY', '      (ABSOLUTE']
    for (source, source_pin, sink, sink_pin), (low, high) in wires.items():
        lines.append("        (INTERCONNECT %s/%s %s/%s (%d:%d:%d) (%d:%d:%d))" % (
            source.replace("[", "\\[").replace("]", "\\]").replace("$", "\\$"), source_pin,
            sink.replace("[", "\\[").replace("]", "\\]").replace("$", "\\$"), sink_pin,
            low, (low + high) // 2, high, low, (low + high) // 2, high))
    lines += ['      )', '    )', '  )']
    for name in sorted(set(name for name, _, _ in arcs) | set(name for name, _ in checks)):
        lines += ['  (CELL', '    (CELLTYPE "X")',
                  '    (INSTANCE %s)' % name.replace("[", "\\[").replace("]", "\\]").replace("$", "\\$")]
        lines += ['    (DELAY', '      (ABSOLUTE']
        for (arc_cell, pin_in, pin_out), (low, high) in arcs.items():
            if arc_cell == name:
                lines.append("        (IOPATH %s %s (%d:%d:%d) (%d:%d:%d))" % (
                    pin_in, pin_out, low, (low + high) // 2, high, low, (low + high) // 2, high))
        lines += ['      )', '    )', '    (TIMINGCHECK']
        for (check_cell, pin), (setup, hold) in checks.items():
            if check_cell == name:
                lines.append("      (SETUPHOLD (posedge %s) (posedge CLK) (%d:%d:%d) (%d:%d:%d))" % (
                    pin, setup, setup, setup, hold, hold, hold))
        lines += ['    )', '  )']
    lines.append(')')
    (folder / "routed.sdf").write_text("\n".join(lines) + "\n")
    return folder


def link_design(folder, data_route=(2600, 2800), dcca_route=(2400, 2700), drop=None):
    """One link: XOR, DCCA and receiver take flops, two inverter LUTs and the sampling flops."""
    invert = {"INITVAL": "0101010101010101"}
    cells = {
        "link_d_in[0]$tr_io": cell("TRELLIS_IO", {"O": 1}, {"DIR": "INPUT"}),
        "link_s_in[0]$tr_io": cell("TRELLIS_IO", {"O": 2}, {"DIR": "INPUT"}),
        "xor": cell("TRELLIS_COMB", {"C": 1, "D": 2, "F": 3}, {"INITVAL": "0000111111110000"}),
        "delay_0": cell("TRELLIS_COMB", {"A": 3, "F": 4}, invert),
        "delay_1": cell("TRELLIS_COMB", {"A": 4, "F": 5}, invert),
        "dcca": cell("DCCA", {"CLKI": 3, "CLKO": 8}),
        "sample_fall": cell("TRELLIS_FF", {"CLK": 5, "M": 1, "Q": 10}, {"CLKMUX": "INV"}),
        "sample_rise": cell("TRELLIS_FF", {"CLK": 5, "M": 1, "Q": 11}, {"CLKMUX": "CLK"}),
        "take_fall": cell("TRELLIS_FF", {"CLK": 8, "M": 11, "Q": 12}, {"CLKMUX": "INV"}),
        "take_rise": cell("TRELLIS_FF", {"CLK": 8, "M": 10, "Q": 13}, {"CLKMUX": "CLK"}),
        "receiver": cell("TRELLIS_COMB", {"A": 12, "B": 13, "F": 14}),
    }
    wires = {
        ("link_d_in[0]$tr_io", "O", "xor", "C"): (1800, 2000),
        ("link_s_in[0]$tr_io", "O", "xor", "D"): (1850, 2100),
        ("xor", "F", "delay_0", "A"): (400, 500),
        ("delay_0", "F", "delay_1", "A"): (400, 500),
        ("delay_1", "F", "sample_fall", "CLK"): (450, 550),
        ("delay_1", "F", "sample_rise", "CLK"): (450, 550),
        ("xor", "F", "dcca", "CLKI"): dcca_route,
        ("dcca", "CLKO", "take_fall", "CLK"): (0, 0),
        ("dcca", "CLKO", "take_rise", "CLK"): (0, 0),
        ("link_d_in[0]$tr_io", "O", "sample_fall", "M"): data_route,
        ("link_d_in[0]$tr_io", "O", "sample_rise", "M"): data_route,
        ("sample_fall", "Q", "take_rise", "M"): (300, 600),
        ("sample_rise", "Q", "take_fall", "M"): (300, 600),
    }
    arcs = {(name, pin, "F"): (150, 180) for name, pin in
            (("xor", "C"), ("xor", "D"), ("delay_0", "A"), ("delay_1", "A"))}
    arcs.update({(name, "CLK", "Q"): (330, 400) for name in ("sample_fall", "sample_rise")})
    checks = {(name, "M"): (0, 230) for name in ("sample_fall", "sample_rise", "take_fall", "take_rise")}
    if drop:
        del wires[drop]
    return write_design(folder, cells, wires, arcs, checks)


def two_slot_design(folder, pointer_route=(400, 500), take_fall_clock="INV", drop_sample=None):
    """One link with two sampling flops an edge, their slot pointer on the copy and four take flops."""
    invert = {"INITVAL": "0101010101010101"}
    cells = {
        "link_d_in[0]$tr_io": cell("TRELLIS_IO", {"O": 1}, {"DIR": "INPUT"}),
        "link_s_in[0]$tr_io": cell("TRELLIS_IO", {"O": 2}, {"DIR": "INPUT"}),
        "xor": cell("TRELLIS_COMB", {"C": 1, "D": 2, "F": 3}, {"INITVAL": "0000111111110000"}),
        "delay_0": cell("TRELLIS_COMB", {"A": 3, "F": 4}, invert),
        "delay_1": cell("TRELLIS_COMB", {"A": 4, "F": 5}, invert),
        "dcca": cell("DCCA", {"CLKI": 3, "CLKO": 8}),
        "slot_rise": cell("TRELLIS_FF", {"CLK": 5, "DI": 21, "Q": 20}, {"CLKMUX": "CLK"}),
        "slot_fall": cell("TRELLIS_FF", {"CLK": 5, "M": 20, "Q": 22}, {"CLKMUX": "INV"}),
        "step": cell("TRELLIS_COMB", {"A": 22, "F": 21}, invert),
    }
    samples = {"sample_rise_0": ("CLK", 22, 30), "sample_rise_1": ("CLK", 22, 31),
               "sample_fall_0": ("INV", 20, 32), "sample_fall_1": ("INV", 20, 33)}
    takes = {"take_rise_0": ("CLK", 30, 40), "take_rise_1": ("CLK", 31, 41),
             "take_fall_0": (take_fall_clock, 32, 42), "take_fall_1": (take_fall_clock, 33, 43)}
    for name, (clock, enable, q) in samples.items():
        if name != drop_sample:
            cells[name] = cell("TRELLIS_FF", {"CLK": 5, "M": 1, "CE": enable, "Q": q}, {"CLKMUX": clock})
    for name, (clock, data, q) in takes.items():
        cells[name] = cell("TRELLIS_FF", {"CLK": 8, "M": data, "Q": q}, {"CLKMUX": clock})
    wires = {
        ("link_d_in[0]$tr_io", "O", "xor", "C"): (1800, 2000),
        ("link_s_in[0]$tr_io", "O", "xor", "D"): (1850, 2100),
        ("xor", "F", "delay_0", "A"): (400, 500),
        ("delay_0", "F", "delay_1", "A"): (400, 500),
        ("xor", "F", "dcca", "CLKI"): (2400, 2700),
        ("delay_1", "F", "slot_rise", "CLK"): (450, 550),
        ("delay_1", "F", "slot_fall", "CLK"): (450, 550),
        ("slot_fall", "Q", "step", "A"): pointer_route,
        ("step", "F", "slot_rise", "DI"): (100, 150),
        ("slot_rise", "Q", "slot_fall", "M"): pointer_route,
    }
    for name, (_, enable, q) in samples.items():
        if name == drop_sample:
            continue
        wires[("delay_1", "F", name, "CLK")] = (450, 550)
        wires[("link_d_in[0]$tr_io", "O", name, "M")] = (2600, 2800)
        wires[("slot_fall" if enable == 22 else "slot_rise", "Q", name, "CE")] = pointer_route
        wires[(name, "Q", "take" + name[6:], "M")] = (300, 600)
    for name in takes:
        wires[("dcca", "CLKO", name, "CLK")] = (0, 0)
    arcs = {(name, pin, "F"): (150, 180) for name, pin in
            (("xor", "C"), ("xor", "D"), ("delay_0", "A"), ("delay_1", "A"), ("step", "A"))}
    arcs.update({(name, "CLK", "Q"): (330, 400) for name in list(samples) + ["slot_rise", "slot_fall"]})
    checks = {(name, "M"): (0, 230) for name in list(samples) + list(takes) + ["slot_fall"]}
    checks.update({(name, "CE"): (0, 120) for name in samples})
    checks[("slot_rise", "DI")] = (0, 230)
    return write_design(folder, cells, wires, arcs, checks)


def spi_design(folder, miso_route=(600, 800), in_cell=True, miso_clock="INV"):
    miso_type = "IOLOGIC" if in_cell else "TRELLIS_FF"
    miso_out = "IOLDO" if in_cell else "Q"
    miso_mux = "CLKOMUX" if in_cell else "CLKMUX"
    cells = {
        "spi_sck$tr_io": cell("TRELLIS_IO", {"O": 1}, {"DIR": "INPUT"}),
        "spi_cs_n$tr_io": cell("TRELLIS_IO", {"O": 2}, {"DIR": "INPUT"}),
        "spi_mosi$tr_io": cell("TRELLIS_IO", {"O": 3}, {"DIR": "INPUT"}),
        "spi_miso$tr_io": cell("TRELLIS_IO", {"IOLDO" if in_cell else "I": 4}, {"DIR": "OUTPUT"}, outputs=("O",)),
        "gbuf": cell("DCCA", {"CLKI": 1, "CLKO": 5}),
        "shift": cell("TRELLIS_FF", {"CLK": 5, "M": 3, "LSR": 2, "Q": 6}, {"CLKMUX": "CLK"}),
        "miso": cell(miso_type, {"CLK": 5, "LSR": 2, miso_out: 4}, {miso_mux: miso_clock}),
    }
    wires = {
        ("spi_sck$tr_io", "O", "gbuf", "CLKI"): (250, 250),
        ("gbuf", "CLKO", "shift", "CLK"): (0, 0),
        ("gbuf", "CLKO", "miso", "CLK"): (0, 0),
        ("spi_mosi$tr_io", "O", "shift", "M"): (2000, 2500),
        ("spi_cs_n$tr_io", "O", "shift", "LSR"): (4800, 5200),
        ("spi_cs_n$tr_io", "O", "miso", "LSR"): (4800, 5300),
        ("miso", miso_out, "spi_miso$tr_io", "IOLDO" if in_cell else "I"): miso_route,
    }
    arcs = {} if in_cell else {("miso", "CLK", "Q"): (330, 400)}
    checks = {("shift", "M"): (0, 230), ("shift", "LSR"): (290, 0), ("miso", "LSR"): (100, 0)}
    return write_design(folder, cells, wires, arcs, checks)


def run(script, folder, *options):
    return subprocess.run([sys.executable, str(script), "--routed", str(folder / "routed.json"),
                           "--sdf", str(folder / "routed.sdf"), *options], capture_output=True, text=True)


# RECEIVE WINDOW
def test_window_passes_with_assumed_global_delay(tmp_path):
    result = run(RX_WINDOW, link_design(tmp_path), "--global-ns", "0:3", "--links", "1")
    assert result.returncode == 0, result.stdout
    assert "PASS check_rx_window" in result.stdout
    assert "link 0   window setup" in result.stdout


def test_window_without_global_delay_is_unbounded(tmp_path):
    result = run(RX_WINDOW, link_design(tmp_path))
    assert result.returncode == 1
    assert "UNBOUNDED" in result.stdout


def test_window_fails_on_late_data(tmp_path):
    # D reaches the sampling flops after the clock edge that D itself made
    result = run(RX_WINDOW, link_design(tmp_path, data_route=(3400, 3900)), "--global-ns", "0:3")
    assert result.returncode == 1
    assert "FAIL" in result.stdout.splitlines()[0]


def test_window_fails_on_slow_global_network(tmp_path):
    # the hand-over holds only while G stays below the range printed
    result = run(RX_WINDOW, link_design(tmp_path), "--global-ns", "0:6")
    assert result.returncode == 1
    assert "holds for G" in result.stdout


def test_two_slots_hold_for_six_ns(tmp_path):
    result = run(RX_WINDOW, two_slot_design(tmp_path), "--global-ns", "0:6", "--links", "1")
    assert result.returncode == 0, result.stdout
    assert "2 slots" in result.stdout
    assert "copy paths" in result.stdout


def test_two_slots_fail_below_required_margin(tmp_path):
    # the hand-over hold is 2.75 ns at G = 6 ns
    result = run(RX_WINDOW, two_slot_design(tmp_path), "--global-ns", "0:6", "--margin-ns", "3")
    assert result.returncode == 1
    assert "FAIL check_rx_window" in result.stdout


def test_two_slots_fail_on_slow_copy_pointer(tmp_path):
    # the pointer reaches the enables of the sampling flops after the next edge
    result = run(RX_WINDOW, two_slot_design(tmp_path, pointer_route=(5200, 5600)), "--global-ns", "0:6")
    assert result.returncode == 1
    assert "copy" in result.stdout and "FAIL" in result.stdout.splitlines()[0]


def test_two_slots_fail_on_take_edge(tmp_path):
    # with two slots a sample is taken on the edge that made it, one period later
    result = run(RX_WINDOW, two_slot_design(tmp_path, take_fall_clock="CLK"), "--global-ns", "0:6")
    assert result.returncode == 1
    assert "2 slots take it 2 bits later" in result.stdout


def test_two_slots_fail_on_unequal_edges(tmp_path):
    result = run(RX_WINDOW, two_slot_design(tmp_path, drop_sample="sample_fall_1"), "--global-ns", "0:6")
    assert result.returncode == 1
    assert "differ by edge" in result.stdout


def test_window_fails_on_missing_delay(tmp_path):
    folder = link_design(tmp_path, drop=("sample_rise", "Q", "take_fall", "M"))
    result = run(RX_WINDOW, folder, "--global-ns", "0:3")
    assert result.returncode == 1
    assert "no routed delay" in result.stdout


def test_window_fails_on_link_count(tmp_path):
    result = run(RX_WINDOW, link_design(tmp_path), "--global-ns", "0:3", "--links", "8")
    assert result.returncode == 1
    assert "expected 8" in result.stdout


# SPI AT THE PINS
def test_spi_passes_with_register_in_io_cell(tmp_path):
    result = run(SPI_TIMING, spi_design(tmp_path))
    assert result.returncode == 0, result.stdout
    assert "in the I/O cell" in result.stdout


def test_spi_fails_on_long_miso_route(tmp_path):
    result = run(SPI_TIMING, spi_design(tmp_path, miso_route=(6000, 7000), in_cell=False))
    assert result.returncode == 1
    assert "FAIL check_spi_timing" in result.stdout


def test_spi_fails_on_short_sck_low_time(tmp_path):
    result = run(SPI_TIMING, spi_design(tmp_path), "--sck-low-ns", "10")
    assert result.returncode == 1


def test_spi_fails_on_rising_edge_miso(tmp_path):
    result = run(SPI_TIMING, spi_design(tmp_path, miso_clock="CLK"))
    assert result.returncode == 1
    assert "rising edge" in result.stdout


def test_spi_fails_on_missing_pad(tmp_path):
    result = run(SPI_TIMING, spi_design(tmp_path), "--prefix", "host_")
    assert result.returncode == 1
    assert "no pad" in result.stdout
