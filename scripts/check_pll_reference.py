#!/usr/bin/env python3
import argparse
import json
import re
import sys

# Wires of a PLL tile between its reference pads and CLKI. A pad reaches them
# from its own PADDI wire, anything else arrives through a CIB input (JCLKn).
REFERENCE_WIRES = re.compile(r"J?REFCLK[01](_\d+)?|CLK[01]_PLLREFCS|PLLCSOUT_PLLREFCS|CLKI_PLL")
PAD_WIRE = re.compile(r"JPADDI[A-D]_PIO")


class CheckError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_design(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError("cannot read routed design %s: %s" % (path, error))
    modules = design.get("modules", {})
    if len(modules) != 1:
        raise CheckError("%s: expected one flattened module, found %d" % (path, len(modules)))
    return next(iter(modules.values()))


def read_sdf(path, plls):
    delays = {}
    wire = re.compile(r"\(INTERCONNECT (\S+)/(\S+) (\S+)/(\S+) \(([\d.:]+)\)")
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError("cannot read SDF %s: %s" % (path, error))
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text.startswith("(INTERCONNECT"):
            continue
        match = wire.match(text)
        if not match:
            raise CheckError("%s:%d: unparsed SDF line: %s" % (path, number, text))
        sink = unescape(match.group(3))
        if sink in plls and match.group(4) == "CLKI":
            values = [float(value) / 1000.0 for value in match.group(5).split(":")]
            delays[sink] = (unescape(match.group(1)), min(values), max(values))
    return delays


def location(bel):
    match = re.fullmatch(r"X(\d+)/Y(\d+)/(\w+)", bel)
    if not match:
        raise CheckError("unparsed site %s" % bel)
    return int(match.group(1)), int(match.group(2))


def uphill_map(routing, net_name):
    """Each routed wire of a net mapped to the wire that drives it, the source to None."""
    fields = routing.split(";")
    if len(fields) % 3:
        raise CheckError("net %s: ROUTING has %d fields, not triples" % (net_name, len(fields)))
    uphill = {}
    for index in range(0, len(fields), 3):
        wire, pip = fields[index], fields[index + 1]
        if not pip:
            uphill[wire] = None
            continue
        match = re.fullmatch(r"X(\d+)/Y(\d+)/(-?\d+)_(-?\d+)_(\w+)->(-?\d+)_(-?\d+)_(\w+)", pip)
        if not match:
            raise CheckError("net %s: unparsed pip %s" % (net_name, pip))
        x, y = int(match.group(1)), int(match.group(2))
        uphill[wire] = "X%d/Y%d/%s" % (x + int(match.group(3)), y + int(match.group(4)), match.group(5))
    return uphill


def reference_route(module, cell_name, cell):
    bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
    if not bel:
        raise CheckError("%s is not placed" % cell_name)
    bits = cell["connections"].get("CLKI", [])
    if len(bits) != 1 or not isinstance(bits[0], int):
        raise CheckError("%s has no CLKI net" % cell_name)
    routed = [(name, net) for name, net in module["netnames"].items()
              if net["bits"] == bits and net.get("attributes", {}).get("ROUTING")]
    if not routed:
        raise CheckError("%s: CLKI net has no ROUTING attribute" % cell_name)
    net_name, net = routed[0]
    uphill = uphill_map(net["attributes"]["ROUTING"], net_name)

    x, y = location(bel)
    wire = "X%d/Y%d/CLKI_PLL" % (x, y)
    if wire not in uphill:
        raise CheckError("%s: routing of %s does not reach %s" % (cell_name, net_name, wire))
    path = []
    while wire is not None:
        if wire in path:
            raise CheckError("%s: routing of %s loops at %s" % (cell_name, net_name, wire))
        path.append(wire)
        if wire not in uphill:
            raise CheckError("%s: wire %s of %s has no driver in ROUTING" % (cell_name, wire, net_name))
        wire = uphill[wire]
    path.reverse()
    return bel, net_name, path


def dedicated(path, bel):
    """Wires of the route that are neither the pad's own output nor the PLL tile's reference mux."""
    x, y = location(bel)
    tile = "X%d/Y%d/" % (x, y)
    general = []
    source = path[0].split("/")[-1]
    if not PAD_WIRE.fullmatch(source):
        general.append(path[0])
    for wire in path[1:]:
        if not (wire.startswith(tile) and REFERENCE_WIRES.fullmatch(wire[len(tile):])):
            general.append(wire)
    return general


def main():
    parser = argparse.ArgumentParser(
        description="Require every PLL reference to reach CLKI from its pad on the dedicated wire.")
    parser.add_argument("--routed", required=True, help="routed JSON written by nextpnr --write")
    parser.add_argument("--sdf", required=True, help="SDF written by nextpnr --sdf")
    parser.add_argument("--plls", type=int, default=2, help="number of PLLs expected")
    args = parser.parse_args()

    failures = 0
    try:
        module = read_design(args.routed)
        plls = {name: cell for name, cell in module["cells"].items() if cell["type"] == "EHXPLLL"}
        if len(plls) != args.plls:
            raise CheckError("found %d PLLs, expected %d" % (len(plls), args.plls))
        delays = read_sdf(args.sdf, plls)
        for name in sorted(plls):
            bel, net_name, path = reference_route(module, name, plls[name])
            if name not in delays:
                raise CheckError("no routed delay into %s/CLKI in %s" % (name, args.sdf))
            source, low, high = delays[name]
            general = dedicated(path, bel)
            text = "%s at %s: %s from %s over %d wires, %.2f to %.2f ns" % (
                name, bel, net_name, path[0], len(path), low, high)
            if general:
                failures += 1
                print("%s, %d wires of general routing (first %s) FAIL" % (text, len(general), general[0]))
            else:
                print("%s, dedicated" % text)
    except CheckError as error:
        print("FAIL check_pll_reference: %s" % error)
        return 1

    status = "FAIL" if failures else "PASS"
    print("%s check_pll_reference: %d PLLs, %d off the dedicated wire" % (status, len(plls), failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
