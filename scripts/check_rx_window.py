#!/usr/bin/env python3
import argparse
import json
import re
import sys

DATA_PINS = ("M", "DI", "M0", "M1", "DI0", "DI1")
SYNC_PINS = DATA_PINS + ("CE",)
LUT_INPUTS = ("A", "B", "C", "D")
FLOP_TYPES = ("TRELLIS_FF", "IOLOGIC", "SIOLOGIC")
BUFFER_TYPES = ("DCCA", "DCSC")


class CheckError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def triple(text):
    values = [float(v) for v in text.split(":")]
    return min(values) / 1000.0, max(values) / 1000.0


def add(*parts):
    return (sum(p[0] for p in parts), sum(p[1] for p in parts))


def net_of(cell, port):
    bits = cell["connections"].get(port, [])
    return bits[0] if bits and isinstance(bits[0], int) else None


def read_netlist(path):
    with open(path) as handle:
        design = json.load(handle)
    modules = design["modules"]
    if len(modules) != 1:
        raise CheckError("expected one flattened module, found %d" % len(modules))
    cells = next(iter(modules.values()))["cells"]
    drivers = {}
    sinks = {}
    for cell_name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions.get(port) == "output":
                    drivers[bit] = (cell_name, port)
                else:
                    sinks.setdefault(bit, []).append((cell_name, port))
    return cells, drivers, sinks


def read_sdf(path, wanted):
    """Delays and checks of the cells in wanted only, to keep a full-device SDF small."""
    wires = {}
    arcs = {}
    checks = {}
    instance = None
    wire = re.compile(r"\(INTERCONNECT (\S+)/(\S+) (\S+)/(\S+) \(([\d.:]+)\)")
    name = re.compile(r"\(INSTANCE ?(.*)\)")
    arc = re.compile(r"\(IOPATH (\S+) (\S+) \(([\d.:]+)\)")
    check = re.compile(r"\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((?:posedge|negedge) (\S+)\) "
                       r"\(([\d.:]+)\) \(([\d.:]+)\)\)")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text.startswith("(INTERCONNECT"):
                match = wire.match(text)
                if not match:
                    raise CheckError("unparsed SDF line %d: %s" % (number, text))
                source = unescape(match.group(1))
                sink = unescape(match.group(3))
                if source in wanted or sink in wanted:
                    wires[(source, match.group(2), sink, match.group(4))] = triple(match.group(5))
                continue
            if text.startswith("(INSTANCE"):
                match = name.match(text)
                instance = unescape(match.group(1)) if match else None
                continue
            if instance not in wanted:
                continue
            match = arc.match(text)
            if match:
                arcs[(instance, match.group(1), match.group(2))] = triple(match.group(3))
                continue
            match = check.match(text)
            if match:
                key = (instance, match.group(1))
                old = checks.get(key, (0.0, 0.0))
                checks[key] = (max(old[0], triple(match.group(3))[1]), max(old[1], triple(match.group(4))[1]))
    if not wires:
        raise CheckError("no interconnect delays in %s" % path)
    return wires, arcs, checks


class Design:
    def __init__(self, cells, drivers, sinks):
        self.cells = cells
        self.drivers = drivers
        self.sinks = sinks
        self.pads = {}
        for name, cell in cells.items():
            if cell["type"] == "TRELLIS_IO" and cell["parameters"].get("DIR") == "INPUT":
                bit = net_of(cell, "O")
                if bit is not None:
                    self.pads[bit] = name
        self.constants = {net_of(cell, "Z") for cell in cells.values() if cell["type"] in ("GND", "VCC")}

    def delay_lut(self, name, port):
        """Inversion (1) or buffer (0) of a LUT whose only live input is port, else None."""
        cell = self.cells[name]
        if cell["type"] != "TRELLIS_COMB" or net_of(cell, "F") is None:
            return None
        used = [pin for pin in LUT_INPUTS if net_of(cell, pin) not in (None, *self.constants)]
        if used != [port]:
            return None
        table = cell["parameters"].get("INITVAL", "")
        if len(table) != 16:
            return None
        low = table[15]
        high = table[15 - (1 << LUT_INPUTS.index(port))]
        return {("1", "0"): 1, ("0", "1"): 0}.get((low, high))

    def clock_tree(self, root):
        """Every net reached from root through delay LUTs and clock buffers."""
        nets = [root]
        for net in nets:
            for sink, port in self.sinks.get(net, []):
                cell = self.cells[sink]
                if cell["type"] in BUFFER_TYPES and port == "CLKI":
                    nets.append(net_of(cell, "CLKO"))
                elif self.delay_lut(sink, port) is not None:
                    nets.append(net_of(cell, "F"))
        return [net for net in nets if net is not None]

    def flops_on(self, nets):
        return sorted(sink for net in nets for sink, port in self.sinks.get(net, [])
                      if port == "CLK" and self.cells[sink]["type"] in FLOP_TYPES)

    def find_links(self):
        """Every LUT fed by two input pads makes a D xor S receive clock."""
        links = []
        for name, cell in self.cells.items():
            if cell["type"] != "TRELLIS_COMB" or net_of(cell, "F") is None:
                continue
            inputs = {}
            for pin in LUT_INPUTS:
                bit = net_of(cell, pin)
                if bit in self.pads:
                    inputs[self.pads[bit]] = pin
            if len(inputs) == 2:
                nets = self.clock_tree(net_of(cell, "F"))
                links.append({"lut": name, "pads": inputs, "nets": nets, "flops": self.flops_on(nets)})
        return links


def link_label(pad):
    match = re.match(r"link_[ds]_in\[(\d+)\]", pad)
    return "link %s" % match.group(1) if match else pad.replace("$tr_io", "")


def span(low, high):
    return "%.2f:%.2f" % (low, high)


class Window:
    """Margins of one link, each side the worst over its flops."""

    def __init__(self, label):
        self.label = label
        self.setup = None
        self.hold = None
        self.handover_setup = None
        self.handover_hold = None
        self.copy_setup = None
        self.copy_hold = None
        self.slots = None
        self.global_low = float("-inf")
        self.global_high = float("inf")
        self.uses_global = False
        self.unbounded = False

    def add(self, attribute, value):
        old = getattr(self, attribute)
        setattr(self, attribute, value if old is None else min(old, value))

    def limit(self, low, high):
        self.uses_global = True
        self.global_low = max(self.global_low, low)
        self.global_high = min(self.global_high, high)


def check_link(link, design, delays, args, rows):
    wires, arcs, checks = delays
    cells = design.cells
    lut = link["lut"]

    def wire(source, source_pin, sink, sink_pin):
        key = (source, source_pin, sink, sink_pin)
        if key not in wires:
            raise CheckError("no routed delay %s/%s -> %s/%s" % key)
        return wires[key]

    def cell_arc(name, pin_in, pin_out, required=True):
        key = (name, pin_in, pin_out)
        if key not in arcs:
            if required:
                raise CheckError("no cell delay %s %s -> %s" % key)
            return (0.0, 0.0)
        return arcs[key]

    def timing_check(flop, pin):
        if (flop, pin) not in checks:
            raise CheckError("%s/%s has no setup and hold check in the SDF" % (flop, pin))
        return checks[(flop, pin)]

    def clock_path(flop):
        """Delay from the XOR output to the flop's clock pin without G, whether a
        global buffer is passed, and the XOR edge that the flop samples on."""
        delay = (0.0, 0.0)
        on_global = False
        inverted = cells[flop]["parameters"].get("CLKMUX") == "INV"
        sink = (flop, "CLK")
        net = net_of(cells[flop], "CLK")
        while True:
            driver, port = design.drivers[net]
            delay = add(delay, wire(driver, port, sink[0], sink[1]))
            if driver == lut:
                return delay, on_global, "fall" if inverted else "rise"
            if cells[driver]["type"] in BUFFER_TYPES:
                delay = add(delay, cell_arc(driver, "CLKI", "CLKO", required=False))
                on_global = True
                sink = (driver, "CLKI")
            else:
                pin = next(pin for pin in LUT_INPUTS if net_of(cells[driver], pin) is not None
                           and design.delay_lut(driver, pin) is not None)
                delay = add(delay, cell_arc(driver, pin, "F"))
                inverted ^= design.delay_lut(driver, pin) == 1
                sink = (driver, pin)
            net = net_of(cells[sink[0]], sink[1])

    def launches(sink, pin, depth=0):
        """Flops that reach sink/pin through LUTs other than the clock's own, with the
        routing and LUT delay from their Q pin."""
        net = net_of(cells[sink], pin)
        if net is None or net not in design.drivers or depth > 3:
            return []
        driver, port = design.drivers[net]
        hop = wire(driver, port, sink, pin)
        kind = cells[driver]["type"]
        if kind in FLOP_TYPES and port == "Q":
            return [(driver, hop)]
        if kind != "TRELLIS_COMB" or net in link["nets"]:
            return []
        found = []
        for lut_pin in LUT_INPUTS:
            if net_of(cells[driver], lut_pin) in (None, *design.constants):
                continue
            through = add(hop, cell_arc(driver, lut_pin, port))
            found += [(source, add(through, delay)) for source, delay in launches(driver, lut_pin, depth + 1)]
        return found

    pad_nets = {net_of(cells[pad], "O"): pad for pad in link["pads"]}
    samplers = []
    for flop in link["flops"]:
        for pin in DATA_PINS:
            if net_of(cells[flop], pin) in pad_nets:
                samplers.append((flop, pin))
    if not samplers:
        raise CheckError("no flop samples a link pad on the D xor S clock of %s" % lut)
    data_pads = {pad_nets[net_of(cells[flop], pin)] for flop, pin in samplers}
    if len(data_pads) != 1:
        raise CheckError("flops of %s sample both pads" % lut)
    data_pad = data_pads.pop()
    strobe_pad = [pad for pad in link["pads"] if pad != data_pad][0]
    window = Window(link_label(data_pad))

    # SLOTS
    # Each edge of the copy writes one of N sampling flops in turn, so a sample
    # is held for 2N bits. It is taken N bits after it was made, on the same
    # edge of clk_rx for even N and on the opposite edge for odd N.
    per_edge = {}
    for flop, _ in samplers:
        edge = "fall" if cells[flop]["parameters"].get("CLKMUX") == "INV" else "rise"
        per_edge[edge] = per_edge.get(edge, 0) + 1
    if len(set(per_edge.values())) != 1:
        raise CheckError("sampling flops of %s differ by edge: %s" % (lut, per_edge))
    slots = per_edge.popitem()[1]
    window.slots = slots
    to_lut = {pad: add(wire(pad, "O", lut, link["pads"][pad]), cell_arc(lut, link["pads"][pad], "F"))
              for pad in (data_pad, strobe_pad)}
    global_range = args.global_range

    def record(attribute, flop, pin, edge, relation, shift, setup_base, hold_base, global_edge):
        """Margins with G taken at its worst, or the bounds on G when none is given."""
        if global_edge:
            window.limit(-setup_base, hold_base)
            if global_range is None:
                window.unbounded = True
                rows.append((window.label, edge, "%s/%s" % (flop, pin), relation, "%.2f+G" % shift,
                             "%.2f+G" % setup_base, "%.2f-G" % hold_base, "UNBOUNDED"))
                return
            setup_base += global_range[0]
            hold_base -= global_range[1]
            shift += global_range[0]
        window.add(attribute[0], setup_base)
        window.add(attribute[1], hold_base)
        rows.append((window.label, edge, "%s/%s" % (flop, pin), relation, "%.2f" % shift, "%.2f" % setup_base,
                     "%.2f" % hold_base, "ok" if min(setup_base, hold_base) >= args.margin_ns else "FAIL"))

    # SAMPLING WINDOW
    # W is the clock arrival minus the D arrival at the flop. An edge of D makes
    # its own clock edge, so its setup needs only W >= setup. Every other
    # relation spans a bit, which the D to S skew may shorten.
    paths = {}
    for flop, pin in samplers:
        paths[flop] = clock_path(flop)
        delay, on_global, edge = paths[flop]
        data = wire(data_pad, "O", flop, pin)
        setup, hold = timing_check(flop, pin)
        w_d = (to_lut[data_pad][0] + delay[0] - data[1], to_lut[data_pad][1] + delay[1] - data[0])
        w_s = (to_lut[strobe_pad][0] + delay[0] - data[1], to_lut[strobe_pad][1] + delay[1] - data[0])
        setup_base = min(w_d[0], w_s[0] + args.bit_ns - args.skew_ns) - setup
        hold_base = args.bit_ns - args.skew_ns - hold - max(w_d[1], w_s[1])
        record(("setup", "hold"), flop, pin, edge, "window", w_d[0], setup_base, hold_base, on_global)

    # HAND-OVER
    # Only G, the global insertion delay, is not in the routed delays.
    handovers = 0
    sample_nets = {net_of(cells[flop], "CLK") for flop, _ in samplers}
    for flop, pin in samplers:
        clock_net = net_of(cells[flop], "CLK")
        dedicated = all(other in dict(samplers) for other in link["flops"]
                        if net_of(cells[other], "CLK") == clock_net)
        for sink, port in design.sinks.get(net_of(cells[flop], "Q"), []):
            taken = sink in link["flops"] and port in DATA_PINS and net_of(cells[sink], "CLK") != clock_net
            if not taken:
                if dedicated:
                    raise CheckError("the sample %s feeds %s/%s, not a flop on the receiver clock"
                                     % (flop, sink, port))
                continue
            delay, on_global, edge = paths[flop]
            capture, capture_global, capture_edge = clock_path(sink)
            if on_global and capture_global:
                raise CheckError("the sample %s and %s are both on a global copy" % (flop, sink))
            settle = add(cell_arc(flop, "CLK", "Q"), wire(flop, "Q", sink, port))
            shift = (capture[0] - delay[1], capture[1] - delay[0])
            if (capture_edge == edge) != (slots % 2 == 0):
                raise CheckError("%s takes the %s-edge sample %s on its %s edge, but %d slots take it %d bits later"
                                 % (sink, edge, flop, capture_edge, slots, slots))
            offset = slots * args.bit_ns
            setup, hold = timing_check(sink, port)
            setup_base = shift[0] + offset - settle[1] - setup
            hold_base = 2 * slots * args.bit_ns - args.skew_ns + settle[0] - hold - shift[1] - offset
            record(("handover_setup", "handover_hold"), sink, port, capture_edge, "hand-over", shift[0],
                   setup_base, hold_base, capture_global)
            handovers += 1
    receiver = [flop for flop in link["flops"] if net_of(cells[flop], "CLK") not in sample_nets]
    if receiver and not handovers:
        raise CheckError("no sample of %s reaches the receiver clock" % lut)

    # COPY PATHS
    # Flop-to-flop paths on the fabric copy (the slot pointer and the enables
    # of the sampling flops) are on no clock that nextpnr times. A path
    # between two rising edges has a whole copy period, two bits, and one
    # between opposite edges one bit each way.
    fabric = [flop for flop in link["flops"] if not paths.setdefault(flop, clock_path(flop))[1]]
    for sink in fabric:
        sink_delay, _, sink_edge = paths[sink]
        for pin in SYNC_PINS:
            for source, arrival in launches(sink, pin):
                if source not in fabric:
                    continue
                source_delay, _, source_edge = paths[source]
                settle = add(cell_arc(source, "CLK", "Q"), arrival)
                setup, hold = timing_check(sink, pin)
                setup_budget = 2 * args.bit_ns if source_edge == sink_edge else args.bit_ns
                hold_budget = 0.0 if source_edge == sink_edge else args.bit_ns
                skew = (sink_delay[0] - source_delay[1], sink_delay[1] - source_delay[0])
                setup_base = setup_budget + skew[0] - settle[1] - setup
                hold_base = hold_budget + settle[0] - skew[1] - hold
                record(("copy_setup", "copy_hold"), sink, pin, sink_edge, "copy", skew[0],
                       setup_base, hold_base, False)
    return window


def main():
    parser = argparse.ArgumentParser(
        description="Check the receive window of every D xor S link clock in a routed design.")
    parser.add_argument("--routed", required=True, help="routed JSON written by nextpnr --write")
    parser.add_argument("--sdf", required=True, help="SDF written by nextpnr --sdf")
    parser.add_argument("--bit-ns", type=float, default=5.0, help="bit period, 5 ns at 200 Mb/s")
    parser.add_argument("--skew-ns", type=float, default=0.5,
                        help="assumed D to S skew and jitter at the pins")
    parser.add_argument("--global-ns", default=None,
                        help="assumed MIN:MAX insertion delay G of the global clock network, "
                             "which nextpnr reports as zero")
    parser.add_argument("--links", type=int, default=None, help="number of links the design must have")
    parser.add_argument("--margin-ns", type=float, default=0.0,
                        help="smallest margin that passes, at the worst G of the assumed range")
    parser.add_argument("--report", help="write the per-flop table here")
    args = parser.parse_args()

    args.global_range = None
    if args.global_ns:
        low, high = (float(v) for v in args.global_ns.split(":"))
        if low > high:
            sys.exit("check_rx_window: FAIL --global-ns %s is not MIN:MAX" % args.global_ns)
        args.global_range = (low, high)

    try:
        design = Design(*read_netlist(args.routed))
        links = design.find_links()
        wanted = set(design.pads.values())
        for link in links:
            wanted.add(link["lut"])
            wanted.update(link["flops"])
            for net in link["nets"]:
                wanted.add(design.drivers[net][0])
            nets = [net_of(design.cells[flop], pin) for flop in link["flops"] for pin in SYNC_PINS]
            for _ in range(4):
                luts = [design.drivers[net][0] for net in nets if net in design.drivers
                        and design.cells[design.drivers[net][0]]["type"] == "TRELLIS_COMB"]
                wanted.update(luts)
                nets = [net_of(design.cells[lut], pin) for lut in luts for pin in LUT_INPUTS]
        delays = read_sdf(args.sdf, wanted)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print("FAIL check_rx_window: %s" % error)
        return 1

    rows = []
    lines = []
    failures = 0
    for link in links:
        try:
            window = check_link(link, design, delays, args, rows)
        except (CheckError, KeyError, StopIteration) as error:
            lines.append((link["lut"], "%-8s FAIL %s" % ("?", error)))
            failures += 1
            continue
        figures = []
        margins = []
        if window.setup is not None:
            figures.append("window setup %6.2f hold %6.2f" % (window.setup, window.hold))
            margins += [window.setup, window.hold]
        if window.handover_setup is not None:
            figures.append("hand-over setup %6.2f hold %6.2f" % (window.handover_setup, window.handover_hold))
            margins += [window.handover_setup, window.handover_hold]
        if window.copy_setup is not None:
            # Not worded setup and hold, which the release table reads as the four margins above.
            figures.append("copy paths %6.2f, %6.2f" % (window.copy_setup, window.copy_hold))
            margins += [window.copy_setup, window.copy_hold]
        if window.slots is not None:
            figures.append("%d slots" % window.slots)
        if window.uses_global:
            figures.append("holds for G %s" % span(window.global_low, window.global_high))
        if window.unbounded and window.global_high < 0:
            result = "FAIL at any G"
        elif window.unbounded:
            result = "UNBOUNDED"
        elif not margins or min(margins) < args.margin_ns:
            result = "FAIL"
        else:
            result = "ok"
        if result != "ok":
            failures += 1
        lines.append((window.label, "%-8s %s  %s" % (window.label, ", ".join(figures), result)))

    text = ["%-8s %-5s %-64s %-9s %8s %8s %8s %s" % (
        "link", "edge", "flop", "relation", "W/shift", "setup", "hold", "result")]
    text += ["%-8s %-5s %-64s %-9s %8s %8s %8s %s" % row for row in rows]
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(text) + "\n")

    for _, line in sorted(lines, key=lambda item: item[0]):
        print(line)
    print("reported: interconnect, LUT, clock-to-Q, setup and hold delays of %s (min and max of each triplet)"
          % args.sdf)
    print("assumed:  bit %.2f ns, D to S skew and jitter %.2f ns, global insertion G %s, margin %.2f ns"
          % (args.bit_ns, args.skew_ns,
             "%s ns" % span(*args.global_range) if args.global_range else "not given", args.margin_ns))
    if not links:
        failures += 1
        print("no D xor S receive clock found")
    if args.links is not None and len(links) != args.links:
        failures += 1
        print("found %d links, expected %d" % (len(links), args.links))
    status = "FAIL" if failures else "PASS"
    print("%s check_rx_window: %d links, %d failing or unbounded" % (status, len(links), failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
