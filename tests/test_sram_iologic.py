import importlib.util
import json
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SPEC = importlib.util.spec_from_file_location("check_iologic", ROOT / "tb" / "unit" / "sram" / "check_iologic.py")
check_iologic = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(check_iologic)


def routed(tmp_path, taps, dq_delay=None, loose_delay=False, controls=None):
    """A routed design in nextpnr's JSON form with every SRAM pin in its I/O cell."""
    cells, netnames = {}, {}
    bit = 1000
    for group, count in check_iologic.EXPECTED_PINS.items():
        for index in range(count):
            io_name = f"io_{group}_{index}"
            cells[io_name] = {"type": "TRELLIS_IO", "connections": {"B": [bit]}, "parameters": {}}
            parameters = {key: value for key, value in check_iologic.NEEDED[group]}
            if group == "sram_dq":
                value = taps if dq_delay is None else dq_delay
                parameters.update({"DELAY.DEL_VALUE": format(value, "032b"), "DELAY.OUTDEL": "DISABLED"})
            connections = {}
            if group == "sram_dq":
                connections = {"LOADN": [1], "MOVE": [2], "DIRECTION": [3]}
                if controls is not None:
                    connections.update(controls(index))
            cells[io_name + "$IOL"] = {"type": "IOLOGIC", "connections": connections, "parameters": parameters}
            netnames[f"{group}[{index}]" if count > 1 else group] = {"bits": [bit]}
            bit += 1
    if loose_delay:
        cells["stray"] = {"type": "DELAYF", "connections": {}, "parameters": {}}
    path = tmp_path / "routed.json"
    path.write_text(json.dumps({"modules": {"sram_pins": {"cells": cells, "netnames": netnames}}}))
    return path


def test_rtl_delay_is_read():
    assert 0 <= check_iologic.dq_delay() <= 127


def test_packed_delay_passes(tmp_path, capsys):
    assert check_iologic.main(routed(tmp_path, 127), 127) == 0
    assert "PASS I/O registers: 105 SRAM pins checked" in capsys.readouterr().out


def test_wrong_delay_fails(tmp_path, capsys):
    assert check_iologic.main(routed(tmp_path, 127, dq_delay=0), 127) == 1
    assert "sram_dq[0]: DELAY.DEL_VALUE" in capsys.readouterr().out


def test_delay_outside_io_logic_fails(tmp_path, capsys):
    assert check_iologic.main(routed(tmp_path, 127, loose_delay=True), 127) == 1
    assert "1 DELAYF or DELAYG cells outside the I/O logic" in capsys.readouterr().out


def test_open_delay_control_fails(tmp_path, capsys):
    design = routed(tmp_path, 127, controls=lambda index: {"MOVE": []} if index == 7 else {})
    assert check_iologic.main(design, 127) == 1
    assert "sram_dq[7]: DELAYF MOVE is []" in capsys.readouterr().out


def test_split_delay_control_fails(tmp_path, capsys):
    design = routed(tmp_path, 127, controls=lambda index: {"LOADN": [4]} if index >= 36 else {})
    assert check_iologic.main(design, 127) == 1
    assert "DELAYF LOADN: 2 different nets" in capsys.readouterr().out
