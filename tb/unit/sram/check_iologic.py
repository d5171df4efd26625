#!/usr/bin/env python3
"""Check that every SRAM pin register of a routed design sits in its I/O cell."""
import json
import re
import sys
from pathlib import Path

OUTPUT = ("OUTREG.OUTREGMODE", "FF")
TRISTATE = ("TSREG.OUTREGMODE", "FF")
INPUT = ("FF.INREGMODE", "FF")
NEEDED = {
    "sram_a": [OUTPUT],
    "sram_bw_n": [OUTPUT],
    "sram_ce_n": [OUTPUT],
    "sram_we_n": [OUTPUT],
    "sram_oe_n": [OUTPUT],
    "sram_dq": [OUTPUT, TRISTATE, INPUT],
    "sram_clk": [("MODE", "IDDRX1_ODDRX1")],
}
EXPECTED_PINS = {"sram_a": 20, "sram_bw_n": 8, "sram_ce_n": 1, "sram_we_n": 1, "sram_oe_n": 1,
                 "sram_dq": 72, "sram_clk": 2}
RTL = Path(__file__).resolve().parents[3] / "rtl" / "swb_sram_io.v"
DELAY_CONTROLS = ("LOADN", "MOVE", "DIRECTION")


def dq_delay(path=RTL):
    found = re.findall(r"parameter\s+integer\s+SRAM_DQ_DELAY\s*=\s*(\d+)", Path(path).read_text())
    if len(found) != 1:
        sys.exit(f"FAIL {path}: {len(found)} defaults of SRAM_DQ_DELAY, expected 1")
    return int(found[0])


def main(path, taps):
    # The DQ input delay must sit in the I/O logic with the input register, and
    # its three controls must be routed there from the fabric
    needed = dict(NEEDED)
    needed["sram_dq"] = NEEDED["sram_dq"] + [("DELAY.DEL_VALUE", format(taps, "032b")),
                                             ("DELAY.OUTDEL", "DISABLED")]
    design = json.load(open(path))
    module = next(iter(design["modules"].values()))
    net_name = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in net_name or "$" in net_name[bit]):
                net_name[bit] = name
    cells = module["cells"]

    pins = {}
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_IO":
            continue
        bit = cell["connections"]["B"][0]
        pad = net_name.get(bit, name)
        match = re.match(r"(sram_\w+?)(\[\d+\])?$", pad)
        if match:
            pins[pad] = (match.group(1), name)

    failures = []
    counts = {group: 0 for group in EXPECTED_PINS}
    controls = {port: set() for port in DELAY_CONTROLS}
    for pad, (group, io_name) in sorted(pins.items()):
        if group not in needed:
            continue
        counts[group] += 1
        logic = cells.get(io_name + "$IOL")
        if logic is None:
            failures.append(f"{pad}: no I/O logic cell")
            continue
        for key, value in needed[group]:
            if logic["parameters"].get(key, "").strip() != value:
                failures.append(f"{pad}: {key} is {logic['parameters'].get(key)!r}, expected {value}")
        if group == "sram_dq":
            for port in DELAY_CONTROLS:
                bits = logic["connections"].get(port, [])
                if len(bits) != 1 or not isinstance(bits[0], int):
                    failures.append(f"{pad}: DELAYF {port} is {bits!r}, expected a routed net")
                else:
                    controls[port].add(bits[0])
    for group, count in EXPECTED_PINS.items():
        if counts[group] != count:
            failures.append(f"{group}: {count} pins expected, {counts[group]} found")

    # One LOADN, MOVE and DIRECTION drive every DQ delay
    for port, nets in controls.items():
        if len(nets) > 1:
            failures.append(f"DELAYF {port}: {len(nets)} different nets, expected one")

    fabric_ffs = sum(1 for cell in cells.values() if cell["type"] == "TRELLIS_FF")
    loose = sum(1 for cell in cells.values() if cell["type"] in ("DELAYF", "DELAYG"))
    if loose:
        failures.append(f"{loose} DELAYF or DELAYG cells outside the I/O logic")
    for line in failures:
        print("FAIL", line)
    print(f"{'FAIL' if failures else 'PASS'} I/O registers: {sum(counts.values())} SRAM pins checked, "
          f"DQ input delay {taps} taps, {len(failures)} problems, {fabric_ffs} fabric flip-flops")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], dq_delay()))
