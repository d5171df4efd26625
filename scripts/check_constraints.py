#!/usr/bin/env python3
"""Check the pin file against the top level's ports, the bank rules and the clock list."""
import argparse
import json
import os
import re
import sys

CLOCKS = {"clk_osc": 25.0, "clk_osc_link": 25.0, "spi_sck": 20.0}
CLOCKS.update({"clk_rx[%d]" % i: 100.0 for i in range(8)})
LVDS_BANKS = (2, 3, 6, 7)

# Pads on a dedicated wire to each PLL's CLKI, from the uphill wires of CLKI
# in the nextpnr-ecp5 chip database
PLL_REFERENCES = {
    "clk_osc": ("upper left", ("A4", "A6", "F2", "G3", "A10", "B11")),
    "clk_osc_link": ("lower left", ("H2", "G2", "P3")),
}


def top_ports(path):
    text = open(path).read()
    header = text[text.index("module swb_top"):text.index(");", text.index(") (")) + 2]
    ports = []
    for match in re.finditer(r"(input|output|inout)\s+wire\s*(\[(\d+):(\d+)\])?\s*(\w+)", header):
        name = match.group(5)
        if match.group(2):
            high, low = int(match.group(3)), int(match.group(4))
            ports += ["%s[%d]" % (name, bit) for bit in range(low, high + 1)]
        else:
            ports.append(name)
    if not ports:
        sys.exit("check_constraints: no ports parsed from %s" % path)
    return ports


def load_pins():
    for root in (os.environ.get("TRELLIS_DB", ""), "/usr/local/share/trellis/database",
                 "/usr/share/trellis/database"):
        path = os.path.join(root, "ECP5", "LFE5U-85F", "iodb.json")
        if root and os.path.exists(path):
            database = json.load(open(path))
            metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
            pins = {}
            for name, site in database["packages"]["CABGA381"].items():
                pins[name] = dict(site, bank=metadata[(site["row"], site["col"], site["pio"])]["bank"])
            return pins
    sys.exit("check_constraints: Trellis iodb.json not found")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lpf", default="flow/swb.lpf")
    parser.add_argument("--top", default="rtl/swb_top.v")
    args = parser.parse_args()
    pins = load_pins()
    by_site = {(p["row"], p["col"], p["pio"]): name for name, p in pins.items()}
    locate, iotype, freq = {}, {}, {}
    for number, line in enumerate(open(args.lpf), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        m = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "(\w+)";', text)
        if m:
            locate[m.group(1)] = m.group(2)
            continue
        m = re.fullmatch(r'IOBUF PORT "([^"]+)" IO_TYPE=(\w+)((?: \w+=\w+)*);', text)
        if m:
            iotype[m.group(1)] = m.group(2)
            continue
        m = re.fullmatch(r'FREQUENCY (?:PORT|NET) "([^"]+)" ([\d.]+) MHZ;', text)
        if m:
            freq[m.group(1)] = float(m.group(2))
            continue
        sys.exit("check_constraints: %s:%d: unparsed line: %s" % (args.lpf, number, text))

    errors = []
    used = {}
    for port in top_ports(args.top):
        pin = locate.get(port)
        standard = iotype.get(port)
        if pin is None or standard is None:
            errors.append("%s has no pin or no I/O standard" % port)
            continue
        if pin not in pins:
            errors.append("%s on %s, not a user pin of CABGA381" % (port, pin))
            continue
        site = pins[pin]
        claimed = [pin]
        if port.startswith("link_"):
            if standard != "LVDS":
                errors.append("%s is %s, links are LVDS" % (port, standard))
            if site["bank"] not in LVDS_BANKS:
                errors.append("%s in bank %d, links belong in banks 2, 3, 6 and 7" % (port, site["bank"]))
            wanted = "A" if "_out[" in port else "C"
            if "_out[" in port and site["pio"] != "A":
                errors.append("%s on PIO %s, true LVDS outputs need the A side of an A/B pair" % (port, site["pio"]))
            if site["pio"] not in ("A", "C"):
                errors.append("%s on PIO %s, a differential pin must be the true side" % (port, site["pio"]))
            mate = by_site.get((site["row"], site["col"], chr(ord(site["pio"]) + 1)))
            if mate is None:
                errors.append("%s on %s has no complement pin bonded" % (port, pin))
            else:
                claimed.append(mate)
        elif standard != "LVCMOS25":
            errors.append("%s is %s, every bank runs at 2.5 V with LVCMOS25" % (port, standard))
        if site["bank"] == 8:
            errors.append("%s in the configuration bank 8" % port)
        for item in claimed:
            if item in used:
                errors.append("%s and %s share pin %s" % (port, used[item], item))
            used[item] = port
    for port, (corner, pads) in PLL_REFERENCES.items():
        if port in locate and locate[port] not in pads:
            errors.append("%s on %s, not a dedicated reference pad of the %s PLL (%s)" % (
                port, locate[port], corner, ", ".join(pads)))
    for clock, mhz in CLOCKS.items():
        if freq.get(clock) != mhz:
            errors.append("clock %s constrained to %s MHz, specified %s MHz" % (clock, freq.get(clock), mhz))
    for error in errors:
        print("check_constraints: " + error)
    print("%d pins checked, %d errors" % (len(used), len(errors)))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
