#!/usr/bin/env python3
"""Write doc/pins.rst, the pin and bank plan, from flow/swb.lpf, the top level's ports and the Trellis I/O database."""
import argparse
import collections
import json
import os
import re
import sys

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA381"
VCCIO = {"LVDS": "2.5 V", "LVCMOS25": "2.5 V"}
SIDES = {0: "top", 1: "top", 2: "right", 3: "right", 6: "left", 7: "left", 8: "bottom"}
CONFIGURATION_BANK = 8


def fail(message):
    sys.exit("pindoc: " + message)


def database_path():
    for root in (os.environ.get("TRELLIS_DB", ""), "/usr/local/share/trellis/database",
                 "/usr/share/trellis/database"):
        path = os.path.join(root, "ECP5", DEVICE, "iodb.json")
        if root and os.path.exists(path):
            return path
    fail("Trellis iodb.json for %s not found (set TRELLIS_DB)" % DEVICE)


def load_pins():
    with open(database_path()) as handle:
        database = json.load(handle)
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    pins = {}
    for name, site in database["packages"][PACKAGE].items():
        info = metadata[(site["row"], site["col"], site["pio"])]
        pins[name] = dict(site, bank=info["bank"], function=info.get("function", ""))
    return pins


def load_lpf(path):
    locate, iobuf = {}, {}
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith("#") or text.startswith("FREQUENCY "):
            continue
        match = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "(\w+)";', text)
        if match:
            locate[match.group(1)] = match.group(2)
            continue
        match = re.fullmatch(r'IOBUF PORT "([^"]+)" IO_TYPE=(\w+)((?: \w+=\w+)*);', text)
        if match:
            attributes = dict(item.split("=") for item in match.group(3).split())
            iobuf[match.group(1)] = (match.group(2), attributes)
            continue
        fail("%s:%d: unparsed line: %s" % (path, number, text))
    return locate, iobuf


def load_ports(path):
    text = open(path).read()
    start = text.index("module swb_top")
    header = text[start:text.index(");", text.index(") (", start)) + 2]
    ports = {}
    for match in re.finditer(r"(input|output|inout)\s+wire\s*(\[(\d+):(\d+)\])?\s*(\w+)", header):
        direction = {"input": "in", "output": "out", "inout": "inout"}[match.group(1)]
        name = match.group(5)
        if match.group(2):
            high, low = int(match.group(3)), int(match.group(4))
            for bit in range(low, high + 1):
                ports["%s[%d]" % (name, bit)] = direction
        else:
            ports[name] = direction
    if not ports:
        fail("no ports parsed from %s" % path)
    return ports


def index_of(port):
    match = re.search(r"\[(\d+)\]$", port)
    return int(match.group(1)) if match else None


def function_of(port):
    bit = index_of(port)
    base = port.split("[")[0]
    if base.startswith("link_"):
        signal, way = base.split("_")[1:3]
        text = "link %d %s %s" % (bit, signal.upper(), way)
        if bit in (6, 7):
            downlink = bit - 6
            variant_b = {"d_out": "downlink %d data" % downlink, "s_out": "downlink %d clock" % downlink,
                         "d_in": "downlink %d stop request" % downlink, "s_in": "unused"}
            text += " (B: %s)" % variant_b[signal + "_" + way]
        return text
    if base == "sram_dq":
        sram = 0 if bit < 36 else 1
        kind = "data bit %d" % bit if bit < 64 else "check bit %d" % (bit - 64)
        return "SRAM %d, %s" % (sram, kind)
    if base == "sram_a":
        return "SRAM address bit %d, both SRAMs" % bit
    if base == "sram_bw_n":
        return "SRAM %d, byte write %d" % (bit // 4, bit % 4)
    if base == "sram_clk":
        return "clock of SRAM %d (``clk_sram_out``)" % bit
    fixed = {
        "sram_ce_n": "SRAM chip enable, both SRAMs",
        "sram_we_n": "SRAM write enable, both SRAMs",
        "sram_adv": "SRAM burst advance, both SRAMs",
        "sram_oe_n": "SRAM output enable, both SRAMs",
        "clk_osc": "25 MHz oscillator, PLL 1 reference",
        "clk_osc_link": "25 MHz oscillator, PLL 2 reference",
        "rst_n": "device reset",
        "spi_sck": "SPI clock, 20 MHz",
        "spi_cs_n": "SPI chip select",
        "spi_mosi": "SPI data in",
        "spi_miso": "SPI data out",
        "irq_n": "interrupt to the host",
    }
    if port not in fixed:
        fail("no function known for port %s" % port)
    return fixed[port]


def standard_text(standard, attributes):
    words = [standard]
    if attributes.get("DIFFRESISTOR"):
        words.append("%s ohm" % attributes["DIFFRESISTOR"])
    if attributes.get("SLEWRATE") == "FAST":
        words.append("fast slew")
    return ", ".join(words)


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for column, cell in enumerate(row):
            lines.append((("   * - " if column == 0 else "     - ") + cell).rstrip())
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lpf", default="flow/swb.lpf")
    parser.add_argument("--top", default="rtl/swb_top.v")
    parser.add_argument("--out", default="doc/pins.rst")
    args = parser.parse_args()

    pins = load_pins()
    by_site = {(p["row"], p["col"], p["pio"]): name for name, p in pins.items()}
    locate, iobuf = load_lpf(args.lpf)
    ports = load_ports(args.top)

    # PORTS AGAINST THE PIN FILE
    missing = sorted(set(ports) - set(locate)) + sorted(set(ports) - set(iobuf))
    extra = sorted(set(locate) - set(ports)) + sorted(set(iobuf) - set(ports))
    if missing or extra:
        fail("pin file and top level differ: missing %s, not a port %s" % (missing, extra))

    # PORT ROWS AND BANK VOLTAGES
    used = {}
    rows = collections.defaultdict(list)
    bank_voltage = {}
    for port in ports:
        pin = locate[port]
        if pin not in pins:
            fail("%s on %s, not a user pin of %s" % (port, pin, PACKAGE))
        site = pins[pin]
        standard, attributes = iobuf[port]
        if standard not in VCCIO:
            fail("%s has I/O standard %s, whose bank voltage is not known here" % (port, standard))
        voltage = bank_voltage.setdefault(site["bank"], VCCIO[standard])
        if voltage != VCCIO[standard]:
            fail("bank %d mixes %s and %s" % (site["bank"], voltage, VCCIO[standard]))
        complement = ""
        claimed = [pin]
        if standard == "LVDS":
            complement = by_site.get((site["row"], site["col"], chr(ord(site["pio"]) + 1)))
            if complement is None:
                fail("%s on %s has no complement pin bonded" % (port, pin))
            claimed.append(complement)
        for item in claimed:
            if item in used:
                fail("%s and %s share pin %s" % (port, used[item], item))
            used[item] = port
        order = (site["row"], site["col"], site["pio"]) if SIDES[site["bank"]] in ("left", "right") \
            else (site["col"], site["row"], site["pio"])
        rows[site["bank"]].append((order, [
            "``%s``" % port, pin, complement, "%d, %d" % (site["col"], site["row"]),
            ports[port], standard_text(standard, attributes), function_of(port),
            site["function"]]))

    # BANK SUMMARY
    banks = sorted(set(p["bank"] for p in pins.values()))
    spare = {bank: sorted((name for name, p in pins.items() if p["bank"] == bank and name not in used),
                          key=lambda name: (pins[name]["row"], pins[name]["col"], pins[name]["pio"]))
             for bank in banks}
    side_spare = sum(len(spare[bank]) for bank in banks if SIDES[bank] in ("left", "right"))
    total = len(pins)
    lvds_outputs = sum(1 for port in ports if iobuf[port][0] == "LVDS" and ports[port] == "out")

    summary = []
    for bank in banks:
        count = sum(1 for p in pins.values() if p["bank"] == bank)
        voltage = bank_voltage.get(bank, "set by the board")
        summary.append(["%d" % bank, SIDES[bank], voltage, "%d" % count,
                        "%d" % (count - len(spare[bank])), "%d" % len(spare[bank])])

    lines = [
        ".. Generated by flow/pindoc.py from flow/swb.lpf, rtl/swb_top.v and the Trellis I/O database, do not edit.",
        "",
        "Pin and bank plan",
        "=================",
        "",
        "The bridge uses %d of the %d user pins of the %s in %s. Both images use" % (len(used), total, DEVICE, PACKAGE),
        "the same pins. The pin file ``flow/swb.lpf`` is written by ``flow/pinplan.py``,",
        "and the tables below are written from that file, the ports of ``swb_top`` and",
        "the Project Trellis device database by ``flow/pindoc.py``. ``make pins-doc-check``",
        "fails if this note no longer matches them.",
        "",
        "We place the pins by these rules:",
        "",
        "- Every user bank runs at 2.5 V. True LVDS outputs need a 2.5 V bank and the",
        "  SRAMs have 2.5 V I/O, so one voltage serves both.",
        "- True LVDS outputs exist only on the A/B pairs of the side banks 2, 3, 6 and 7.",
        "  Links 0 to 3 are on the left and links 4 to 7 on the right. A link takes two",
        "  pin rows, whose A/B pairs carry D and S out and whose C/D pairs carry D and S",
        "  in, so the %d LVDS outputs all sit on A/B pairs." % lvds_outputs,
        "- LVDS inputs use the 100 ohm on-die termination, so the board needs no",
        "  resistor at the receiver.",
        "- The SRAM bus fills banks 0 and 1 on the top and then the free side pins,",
        "  upper rows first, so the whole bus stays close to the core region.",
        "- Each PLL reference is on a pad with a dedicated wire to its own PLL,",
        "  ``clk_osc`` to the upper left PLL and ``clk_osc_link`` to the lower left.",
        "  The board fans the 25 MHz oscillator out to both pins through a clock",
        "  buffer, or fits a second 25 MHz oscillator at H2. ``spi_sck`` is on a PCLK",
        "  input.",
        "- ``rst_n``, the other SPI pins and ``irq_n`` take the next free side pins.",
        "- Bank %d is the configuration bank and is left to the configuration flash." % CONFIGURATION_BANK,
        "",
        "The ``sram_bw_n`` pins are driven together, so the board may swap them within",
        "one SRAM. The complement pin of an LVDS port is implied by its I/O standard and",
        "is not named in the pin file. The tile column gives the I/O tile (x, y) as used",
        "by the floorplan. Variant B uses the pins of links 6 and 7 for its downlinks as",
        "given in the function column.",
        "",
        "Banks",
        "-----",
        "",
    ]
    lines += list_table(["Bank", "Side", "VCCIO", "User pins", "Used", "Spare"], summary)
    lines += ["The sides keep %d spare pins for the board." % side_spare, ""]

    for bank in banks:
        title = "Bank %d (%s)" % (bank, SIDES[bank])
        lines += [title, "-" * len(title), ""]
        if rows[bank]:
            table = [row for _, row in sorted(rows[bank])]
            lines += list_table(["Port", "Pin", "Complement", "Tile", "Dir", "I/O standard", "Function",
                                 "Pin function"], table)
        if bank == CONFIGURATION_BANK:
            lines += ["No port is placed in this bank."]
        names = ["%s (%s)" % (name, pins[name]["function"]) if pins[name]["function"]
                 else name for name in spare[bank]]
        lines += ["Spare pins: %s." % (", ".join(names) if names else "none"), ""]

    text = "\n".join(lines).rstrip("\n") + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
