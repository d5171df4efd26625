#!/usr/bin/env python3
import argparse
import json
import re
import sys

BUFFER_TYPES = ("DCCA", "DCSC")
DOWNLINK_SLOTS = (6, 7)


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
    wires = {}
    wire = re.compile(r"\(INTERCONNECT (\S+)/(\S+) (\S+)/(\S+) \(([\d.:]+)\)")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text.startswith("(INTERCONNECT"):
                continue
            match = wire.match(text)
            if not match:
                raise CheckError("unparsed SDF line %d: %s" % (number, text))
            source = unescape(match.group(1))
            sink = unescape(match.group(3))
            if source in wanted or sink in wanted:
                wires[(source, match.group(2), sink, match.group(4))] = triple(match.group(5))
    if not wires:
        raise CheckError("no interconnect delays for the downlink cells in %s" % path)
    return wires


def output_cell(cells, drivers, pad_name):
    """The output DDR register in the pad's I/O cell, and the pad pin it drives."""
    if pad_name not in cells:
        raise CheckError("no pad %s" % pad_name)
    pad = cells[pad_name]
    net = net_of(pad, "IOLDO")
    if net is None or net not in drivers:
        raise CheckError("%s is not driven from its I/O cell register (IOLDO unused)" % pad_name)
    register, port = drivers[net]
    kind = cells[register]["type"]
    mode = cells[register]["parameters"].get("MODE", "")
    if kind not in ("IOLOGIC", "SIOLOGIC") or "ODDRX1" not in mode:
        raise CheckError("%s is driven by %s (%s %s), not an output DDR register" % (pad_name, register, kind, mode))
    return register, port


def clock_source(cells, drivers, register):
    """Clock net of an output register, followed back through one global buffer."""
    net = net_of(cells[register], "CLK")
    if net is None or net not in drivers:
        raise CheckError("%s has no clock" % register)
    driver, port = drivers[net]
    buffer = None
    if cells[driver]["type"] in BUFFER_TYPES:
        buffer = driver
        source_net = net_of(cells[driver], "CLKI")
        if source_net is None or source_net not in drivers:
            raise CheckError("clock buffer %s has no input" % driver)
        driver, port = drivers[source_net]
    return net, buffer, "%s/%s" % (driver, port)


def main():
    parser = argparse.ArgumentParser(
        description="Budget the variant B downlink data against its forwarded clock at the modulator.")
    parser.add_argument("--routed", required=True, help="routed JSON written by nextpnr --write")
    parser.add_argument("--sdf", required=True, help="SDF written by nextpnr --sdf")
    parser.add_argument("--link-period-ns", type=float, default=10.0, help="clk_link period")
    parser.add_argument("--low-cycles", type=int, default=5,
                        help="clk_link cycles from the data change (forwarded clock falling) to the rising edge")
    parser.add_argument("--high-cycles", type=int, default=5,
                        help="clk_link cycles from the rising edge to the next data change")
    parser.add_argument("--clock-source", default="u_clkrst.u_pll_link/CLKOP",
                        help="cell/pin that must clock both output registers")
    parser.add_argument("--modulator-setup-ns", type=float, default=10.0, help="assumed modulator setup time")
    parser.add_argument("--modulator-hold-ns", type=float, default=10.0, help="assumed modulator hold time")
    parser.add_argument("--board-skew-ns", type=float, default=0.5,
                        help="assumed largest difference of the data and clock trace delays")
    parser.add_argument("--output-skew-ns", type=float, default=0.2,
                        help="assumed largest difference of two LVDS output registers and buffers, not in the SDF")
    parser.add_argument("--clock-tree-skew-ns", type=float, default=0.3,
                        help="assumed largest difference of the global network's insertion to the two cells, "
                             "which nextpnr reports as zero")
    parser.add_argument("--jitter-ns", type=float, default=0.1,
                        help="assumed PLL 2 output period jitter J of clk_link, peak to peak, counted once per "
                             "cycle between the two edges")
    parser.add_argument("--downlinks", type=int, default=2, help="number of downlinks expected")
    args = parser.parse_args()

    rows = []
    try:
        cells, drivers, _ = read_netlist(args.routed)
        found = []
        for slot in DOWNLINK_SLOTS:
            data_pad = "link_d_out[%d]$tr_io" % slot
            clock_pad = "link_s_out[%d]$tr_io" % slot
            if data_pad not in cells and clock_pad not in cells:
                continue
            found.append((slot, data_pad, clock_pad))
        if len(found) != args.downlinks:
            raise CheckError("found %d downlink pad pairs, expected %d" % (len(found), args.downlinks))

        plan = []
        wanted = set()
        for slot, data_pad, clock_pad in found:
            data_register, data_port = output_cell(cells, drivers, data_pad)
            clock_register, clock_port = output_cell(cells, drivers, clock_pad)
            for register in (data_register, clock_register):
                sources = [drivers.get(net_of(cells[register], pin), ("nothing", ""))[0]
                           for pin in ("TXDATA0", "TXDATA1")]
                if not all(source.startswith("g_slot[%d].g_downlink." % slot) for source in sources):
                    raise CheckError("slot %d is not a downlink: %s is fed from %s" % (
                        slot, register, ", ".join(sources)))
            data_net, data_buffer, data_source = clock_source(cells, drivers, data_register)
            clock_net, clock_buffer, clock_source_pin = clock_source(cells, drivers, clock_register)
            if data_net != clock_net:
                raise CheckError("slot %d: data and clock registers are on different clock nets" % slot)
            if data_source != args.clock_source:
                raise CheckError("slot %d: output registers are clocked from %s, not %s" % (
                    slot, data_source, args.clock_source))
            plan.append((slot, data_pad, data_register, data_port, clock_pad, clock_register, clock_port,
                         data_buffer))
            wanted |= {data_pad, clock_pad, data_register, clock_register}
            if data_buffer:
                wanted.add(data_buffer)
        wires = read_sdf(args.sdf, wanted)

        def wire(source, source_pin, sink, sink_pin):
            key = (source, source_pin, sink, sink_pin)
            if key not in wires:
                raise CheckError("no routed delay %s/%s -> %s/%s" % key)
            return wires[key]

        for slot, data_pad, data_register, data_port, clock_pad, clock_register, clock_port, buffer in plan:
            if buffer:
                data_clock = wire(buffer, "CLKO", data_register, "CLK")
                clock_clock = wire(buffer, "CLKO", clock_register, "CLK")
            else:
                raise CheckError("slot %d: output registers are not clocked from a global buffer" % slot)
            data_path = add(data_clock, wire(data_register, data_port, data_pad, "IOLDO"))
            clock_path = add(clock_clock, wire(clock_register, clock_port, clock_pad, "IOLDO"))

            # Clock pin minus data pin, both from the same clk_link edge count.
            lead = (clock_path[0] - data_path[1], clock_path[1] - data_path[0])
            assumed = args.board_skew_ns + args.output_skew_ns + args.clock_tree_skew_ns
            low = args.low_cycles * args.link_period_ns
            high = args.high_cycles * args.link_period_ns
            setup = low + lead[0] - assumed - args.low_cycles * args.jitter_ns - args.modulator_setup_ns
            hold = high - lead[1] - assumed - args.high_cycles * args.jitter_ns - args.modulator_hold_ns
            rows.append((slot, data_path, clock_path, setup, hold))
    except (CheckError, OSError, ValueError, KeyError) as error:
        print("FAIL check_dl_timing: %s" % error)
        return 1

    failures = 0
    for slot, data_path, clock_path, setup, hold in rows:
        bad = setup < 0 or hold < 0
        failures += bad
        print("downlink %d (slot %d): data %.2f to %.2f ns, clock %.2f to %.2f ns reported, "
              "setup %.2f ns, hold %.2f ns%s" % (slot - DOWNLINK_SLOTS[0], slot, data_path[0], data_path[1],
                                                 clock_path[0], clock_path[1], setup, hold, " FAIL" if bad else ""))
    print("reported: clock net to each output register and register to pad of %s" % args.sdf)
    print("assumed:  modulator setup %.1f and hold %.1f ns, board skew %.1f ns, output skew %.1f ns, "
          "clock tree skew %.1f ns, PLL 2 output jitter J %.2f ns per cycle, half periods %d and %d cycles of %.1f ns" % (
              args.modulator_setup_ns, args.modulator_hold_ns, args.board_skew_ns, args.output_skew_ns,
              args.clock_tree_skew_ns, args.jitter_ns, args.low_cycles, args.high_cycles, args.link_period_ns))
    status = "FAIL" if failures else "PASS"
    print("%s check_dl_timing: %d downlinks, %d negative" % (status, len(rows), failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
