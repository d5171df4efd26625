#!/usr/bin/env python3
import argparse
import json
import re
import sys

DATA_PINS = ("M", "DI", "M0", "M1", "DI0", "DI1")
LUT_INPUTS = ("A", "B", "C", "D")


def unescape(name):
    return name.replace("\\", "")


def triple(text):
    values = [float(v) for v in text.split(":")]
    return min(values) / 1000.0, max(values) / 1000.0


def read_sdf(path):
    wires = {}
    arcs = {}
    checks = {}
    instance = None
    wire = re.compile(r"\(INTERCONNECT (\S+)/(\S+) (\S+)/(\S+) \(([\d.:]+)\)")
    name = re.compile(r"\(INSTANCE ?(.*)\)")
    arc = re.compile(r"\(IOPATH (\S+) (\S+) \(([\d.:]+)\)")
    check = re.compile(r"\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) \(([\d.:]+)\) \(([\d.:]+)\)\)")
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = wire.match(text)
            if match:
                key = (unescape(match.group(1)), match.group(2), unescape(match.group(3)), match.group(4))
                wires[key] = triple(match.group(5))
                continue
            match = name.match(text)
            if match:
                instance = unescape(match.group(1))
                continue
            match = arc.match(text)
            if match and instance is not None:
                arcs[(instance, match.group(1), match.group(2))] = triple(match.group(3))
                continue
            match = check.match(text)
            if match and instance is not None:
                setup = triple(match.group(4))[1]
                hold = triple(match.group(5))[1]
                key = (instance, match.group(1))
                old = checks.get(key, (0.0, 0.0))
                checks[key] = (max(old[0], setup), max(old[1], hold))
    if not wires:
        sys.exit("check_rx_window: no interconnect delays in %s" % path)
    return wires, arcs, checks


def read_netlist(path):
    with open(path) as handle:
        design = json.load(handle)
    modules = design["modules"]
    if len(modules) != 1:
        sys.exit("check_rx_window: expected one flattened module, found %d" % len(modules))
    cells = next(iter(modules.values()))["cells"]
    drivers = {}
    sinks = {}
    for cell_name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions.get(port) == "output" or (not directions and port in ("O", "F", "Q", "CLKO")):
                    drivers[bit] = (cell_name, port)
                else:
                    sinks.setdefault(bit, []).append((cell_name, port))
    return cells, drivers, sinks


def net_of(cell, port):
    bits = cell["connections"].get(port, [])
    return bits[0] if bits and isinstance(bits[0], int) else None


def find_links(cells, drivers, sinks):
    """Each receive clock: a LUT fed by two input pads, through a DCCA or not."""
    pads = {}
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_IO" and cell["parameters"].get("DIR") == "INPUT":
            bit = net_of(cell, "O")
            if bit is not None:
                pads[bit] = name
    links = []
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_COMB":
            continue
        inputs = {}
        for pin in LUT_INPUTS:
            bit = net_of(cell, pin)
            if bit in pads:
                inputs[pads[bit]] = pin
        if len(inputs) != 2:
            continue
        lut_out = net_of(cell, "F")
        if lut_out is None:
            continue
        buffer = None
        clock = lut_out
        for sink, port in sinks.get(lut_out, []):
            if cells[sink]["type"] in ("DCCA", "DCSC") and port == "CLKI":
                buffer = sink
                clock = net_of(cells[sink], "CLKO")
        links.append({"lut": name, "pads": inputs, "buffer": buffer, "clock": clock})
    return pads, links


def main():
    parser = argparse.ArgumentParser(
        description="Check the receive window of every D xor S link clock in a routed design.")
    parser.add_argument("--routed", required=True, help="routed JSON written by nextpnr --write")
    parser.add_argument("--sdf", required=True, help="SDF written by nextpnr --sdf")
    parser.add_argument("--bit-ns", type=float, default=5.0, help="bit period, 5 ns at 200 Mb/s")
    parser.add_argument("--margin-ns", type=float, default=0.5,
                        help="D to S skew and jitter at the pins, taken off both sides of the window")
    parser.add_argument("--global-ns", default=None,
                        help="assumed MIN:MAX insertion delay of the global clock network, "
                             "which nextpnr reports as zero")
    parser.add_argument("--report", help="write the per-flop table here")
    args = parser.parse_args()

    wires, arcs, checks = read_sdf(args.sdf)
    cells, drivers, sinks = read_netlist(args.routed)
    pads, links = find_links(cells, drivers, sinks)
    if not links:
        sys.exit("check_rx_window: FAIL no D xor S receive clock found")

    global_range = None
    if args.global_ns:
        low, high = (float(v) for v in args.global_ns.split(":"))
        global_range = (low, high)

    def wire(source, source_pin, sink, sink_pin):
        key = (source, source_pin, sink, sink_pin)
        if key not in wires:
            raise KeyError("no routed delay %s/%s -> %s/%s" % key)
        return wires[key]

    def cell_arc(name, pin_in, pin_out):
        return arcs.get((name, pin_in, pin_out), (0.0, 0.0))

    lines = []
    failures = 0
    unbounded = 0
    lines.append("%-34s %-6s %-36s %6s %6s %6s %6s %6s %6s %s" % (
        "link clock", "edge", "flop", "data", "clk D", "clk S", "skew D", "setup", "hold", "result"))

    for link in sorted(links, key=lambda item: item["lut"]):
        clock_pins = []
        for sink, port in sinks.get(link["clock"], []):
            if port == "CLK" and cells[sink]["type"] in ("TRELLIS_FF", "IOLOGIC", "SIOLOGIC"):
                clock_pins.append(sink)
        samplers = []
        data_pad = None
        for flop in clock_pins:
            for pin in DATA_PINS:
                bit = net_of(cells[flop], pin)
                if bit in pads and pads[bit] in link["pads"]:
                    samplers.append((flop, pin))
                    data_pad = pads[bit]
        label = link["buffer"] or link["lut"]
        if not samplers:
            lines.append("%-34s no flop samples a link pad on this clock: FAIL" % label)
            failures += 1
            continue
        strobe_pad = [pad for pad in link["pads"] if pad != data_pad][0]

        link_setup = None
        link_hold = None
        link_bounded = True
        for flop, pin in sorted(samplers):
            try:
                data = wire(data_pad, "O", flop, pin)
                lut = link["lut"]
                delays = {}
                for pad in (data_pad, strobe_pad):
                    lut_pin = link["pads"][pad]
                    path = [wire(pad, "O", lut, lut_pin), cell_arc(lut, lut_pin, "F")]
                    if link["buffer"]:
                        path.append(wire(lut, "F", link["buffer"], "CLKI"))
                        path.append(cell_arc(link["buffer"], "CLKI", "CLKO"))
                        path.append(wire(link["buffer"], "CLKO", flop, "CLK"))
                    else:
                        path.append(wire(lut, "F", flop, "CLK"))
                    delays[pad] = (sum(p[0] for p in path), sum(p[1] for p in path))
            except KeyError as error:
                lines.append("%-34s %s: FAIL" % (label, error))
                failures += 1
                continue

            # nextpnr gives the global network no delay, so without an
            # assumed range the clock arrival is only known from below
            bounded = True
            if link["buffer"]:
                if global_range is None:
                    bounded = False
                else:
                    for pad in delays:
                        delays[pad] = (delays[pad][0] + global_range[0], delays[pad][1] + global_range[1])

            setup, hold = checks.get((flop, pin), (None, None))
            if setup is None:
                lines.append("%-34s %s/%s has no setup and hold check in the SDF: FAIL" % (label, flop, pin))
                failures += 1
                continue

            clock_edge = "fall" if cells[flop]["parameters"].get("CLKMUX") == "INV" else "rise"
            skew_d = (delays[data_pad][0] - data[1], delays[data_pad][1] - data[0])
            skew_s = (delays[strobe_pad][0] - data[1], delays[strobe_pad][1] - data[0])

            # An edge of D makes its own clock edge, so its setup depends on the
            # two internal paths only. Every other relation spans a bit, which the
            # skew and jitter at the pins may shorten.
            setup_slack = min(skew_d[0] - setup, skew_s[0] + args.bit_ns - args.margin_ns - setup)
            hold_slack = args.bit_ns - args.margin_ns - hold - max(skew_d[1], skew_s[1])
            if bounded:
                link_setup = setup_slack if link_setup is None else min(link_setup, setup_slack)
                link_hold = hold_slack if link_hold is None else min(link_hold, hold_slack)
                result = "ok" if setup_slack >= 0 and hold_slack >= 0 else "FAIL"
                if result == "FAIL":
                    failures += 1
            else:
                link_bounded = False
                result = "UNBOUNDED"
            lines.append("%-34s %-6s %-36s %6.2f %6.2f %6.2f %6.2f %6.2f %6.2f %s" % (
                label, clock_edge, "%s/%s" % (flop, pin), data[1], delays[data_pad][0],
                delays[strobe_pad][0], skew_d[0], setup_slack, hold_slack, result))

        if link_bounded and link_setup is not None:
            lines.append("%-34s window margins: setup %.2f ns, hold %.2f ns" % (label, link_setup, link_hold))
        elif not link_bounded:
            unbounded += 1
            lines.append("%-34s global insertion delay unknown, window not bounded" % label)

    text = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    status = "FAIL" if failures or unbounded else "PASS"
    print("%s check_rx_window: %d links, %d failures, %d unbounded" % (status, len(links), failures, unbounded))
    return 1 if failures or unbounded else 0


if __name__ == "__main__":
    sys.exit(main())
