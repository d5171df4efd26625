#!/usr/bin/env python3
"""Find every clock-domain crossing in a routed design and check it against the crossing list.

The routed JSON gives the netlist and the SDF the routed delays. Every
sequential endpoint whose data, enable or reset cone contains a register of
another clock is a crossing. It must match a row of the crossing list, and
its worst routed delay must stay within the row's bound. A row that names a
variant is left out for the other variant and must match at least one
endpoint in its own.
"""
import argparse
import collections
import csv
import re
import sys

CLOCK_CELLS = {"DCCA", "DCSC", "EHXPLLL", "ECLKSYNCB", "CLKDIVF", "ECLKBRIDGECS", "DQSBUFM"}


def unescape(name):
    return name.replace("\\", "")


def read_sdf(path):
    """Interconnect delays keyed by (driver cell, pin, sink cell, pin), cell delays keyed by (cell, in, out)."""
    wires = {}
    arcs = {}
    current = None
    wire = re.compile(r"\(INTERCONNECT (\S+)/(\S+) (\S+)/(\S+) \(([\d.]+):([\d.]+):([\d.]+)\)")
    instance = re.compile(r"\(INSTANCE ?(.*)\)")
    iopath = re.compile(r"\(IOPATH (\S+) (\S+) \(([\d.]+):([\d.]+):([\d.]+)\)")
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = wire.match(text)
            if match:
                key = (unescape(match.group(1)), match.group(2), unescape(match.group(3)), match.group(4))
                wires[key] = float(match.group(7))
                continue
            match = instance.match(text)
            if match:
                current = unescape(match.group(1))
                continue
            match = iopath.match(text)
            if match and current is not None:
                key = (current, match.group(1), match.group(2))
                arcs[key] = max(arcs.get(key, 0.0), float(match.group(5)))
    if not wires:
        sys.exit("check_crossings: no interconnect delays in %s" % path)
    return wires, arcs


def read_netlist(path):
    import json
    with open(path) as handle:
        design = json.load(handle)
    modules = design["modules"]
    if len(modules) != 1:
        sys.exit("check_crossings: expected one flattened module, found %d" % len(modules))
    module = next(iter(modules.values()))
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                if bit not in names or (len(name), name) < (len(names[bit]), names[bit]):
                    names[bit] = name
    return module["cells"], names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--list", default="flow/crossings.tsv")
    parser.add_argument("--report", default="")
    parser.add_argument("--variant", choices=["A", "B"],
                        help="drop the rows of the other variant and require those of this one")
    args = parser.parse_args()

    cells, names = read_netlist(args.routed)
    wires, arcs = read_sdf(args.sdf)

    # CLOCKS AND ROWS
    clocks = {}
    rows = []
    with open(args.list, newline="") as handle:
        for row in csv.DictReader((l for l in handle if not l.startswith("#")), delimiter="\t"):
            if row["kind"] == "clock":
                clocks[row["from"]] = (re.compile(row["pattern"]), float(row["bound_ns"]))
            else:
                row["variant"] = (row.get("variant") or "-").strip()
                if row["variant"] not in ("-", "A", "B"):
                    sys.exit("check_crossings: %s: variant %r of %s is not A, B or -"
                             % (args.list, row["variant"], row["pattern"]))
                if args.variant and row["variant"] not in ("-", args.variant):
                    continue
                row["regex"] = re.compile(row["pattern"])
                row["used"] = 0
                rows.append(row)
    if not clocks or not rows:
        sys.exit("check_crossings: %s lists no clocks or no crossings" % args.list)

    def clock_of(bit):
        name = names.get(bit, "")
        for clock, (pattern, _) in clocks.items():
            if pattern.fullmatch(name):
                return clock
        return None

    # DRIVERS AND SINKS
    driver = {}
    sinks = collections.defaultdict(list)
    for cell_name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions.get(pin) == "output":
                    driver[bit] = (cell_name, pin)
                elif directions.get(pin) == "input":
                    sinks[bit].append((cell_name, pin))

    def is_dpram(cell):
        return cell["type"] == "TRELLIS_COMB" and cell.get("parameters", {}).get("MODE") == "DPRAM"

    # SEQUENTIAL ELEMENTS
    domain = {}
    unknown = set()
    for cell_name, cell in cells.items():
        kind = cell["type"]
        connections = cell["connections"]
        if kind in ("TRELLIS_FF", "IOLOGIC", "SIOLOGIC") and connections.get("CLK"):
            bit = connections["CLK"][0]
            clock = clock_of(bit)
            if clock is None:
                unknown.add(names.get(bit, str(bit)))
            domain[cell_name] = {"*": clock}
        elif kind == "DP16KD":
            ports = {}
            for side in "AB":
                bits = connections.get("CLK" + side) or []
                clock = clock_of(bits[0]) if bits and isinstance(bits[0], int) else None
                if bits and clock is None:
                    unknown.add(names.get(bits[0], str(bits[0])))
                ports[side] = clock
            domain[cell_name] = ports
        elif kind == "TRELLIS_RAMW" or is_dpram(cell):
            bits = connections.get("WCK") or connections.get("CLK") or []
            clock = clock_of(bits[0]) if bits and isinstance(bits[0], int) else None
            domain[cell_name] = {"write": clock}
    if unknown:
        for name in sorted(unknown):
            print("check_crossings: clock net %s matches no listed clock" % name)
        return 1

    def pin_clock(cell_name, pin):
        ports = domain[cell_name]
        if "*" in ports:
            return ports["*"]
        if "write" in ports:
            return ports["write"] if pin.startswith(("W", "DI")) else None
        side = "A" if re.search(r"A\d*$", pin) else "B" if re.search(r"B\d*$", pin) else None
        return ports.get(side)

    def is_sequential_output(cell_name, pin):
        cell = cells[cell_name]
        return cell_name in domain and not (cell["type"] == "TRELLIS_RAMW" or is_dpram(cell))

    # ARRIVAL PROPAGATION
    # arrival[bit] maps a source clock to (worst delay in ps, example source cell).
    arrival = collections.defaultdict(dict)
    queue = collections.deque()
    output_delay = {}
    for (cell_name, _, pin), value in arcs.items():
        output_delay[(cell_name, pin)] = max(output_delay.get((cell_name, pin), 0.0), value)
    for bit, (cell_name, pin) in driver.items():
        if is_sequential_output(cell_name, pin):
            clock = pin_clock(cell_name, pin)
            if clock is None:
                continue
            clk_to_q = output_delay.get((cell_name, pin), 0.0)
            arrival[bit][clock] = (clk_to_q, cell_name)
            queue.append(bit)

    def is_ram(cell):
        return cell["type"] == "TRELLIS_RAMW" or is_dpram(cell)

    def is_write_pin(pin):
        return pin.startswith(("W", "DI"))

    endpoints = collections.defaultdict(dict)
    while queue:
        bit = queue.popleft()
        source_cell, source_pin = driver[bit]
        for sink_cell, sink_pin in sinks.get(bit, []):
            wire_delay = wires.get((source_cell, source_pin, sink_cell, sink_pin), 0.0)
            cell = cells[sink_cell]

            # endpoint: a register, a block RAM port or a distributed RAM write pin
            if sink_cell in domain and (not is_ram(cell) or is_write_pin(sink_pin)):
                own = pin_clock(sink_cell, sink_pin)
                for clock, (delay, example) in arrival[bit].items():
                    if own is not None and clock != own:
                        key = (sink_cell, sink_pin)
                        total = delay + wire_delay
                        if clock not in endpoints[key] or endpoints[key][clock][0] < total:
                            endpoints[key][clock] = (total, example, own)
                continue
            if cell["type"] in CLOCK_CELLS or cell["type"] == "TRELLIS_IO":
                continue

            # combinational cell or distributed RAM read port
            for out_pin, out_bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(out_pin) != "output":
                    continue
                arc = arcs.get((sink_cell, sink_pin, out_pin), 0.0)
                for out_bit in out_bits:
                    if not isinstance(out_bit, int):
                        continue
                    changed = False
                    for clock, (delay, example) in arrival[bit].items():
                        total = delay + wire_delay + arc
                        if clock not in arrival[out_bit] or arrival[out_bit][clock][0] < total:
                            arrival[out_bit][clock] = (total, example)
                            changed = True
                    if changed:
                        queue.append(out_bit)

    # CHECK AGAINST THE LIST
    failures = 0
    lines = []
    for (sink_cell, sink_pin), sources in sorted(endpoints.items()):
        for clock, (delay, example, own) in sorted(sources.items()):
            matched = None
            for row in rows:
                if re.fullmatch(row["from"], clock) and re.fullmatch(row["to"], own) \
                        and row["regex"].search(sink_cell):
                    matched = row
                    break
            if matched is None:
                failures += 1
                lines.append("UNLISTED %s -> %s: %s.%s from %s (%.0f ps)"
                             % (clock, own, sink_cell, sink_pin, example, delay))
                continue
            matched["used"] += 1
            bound = float(matched["bound_ns"]) * 1000.0
            status = "ok" if delay <= bound else "OVER"
            if delay > bound:
                failures += 1
            lines.append("%s %s -> %s [%s] %s.%s %.0f ps, bound %.0f ps"
                         % (status, clock, own, matched["kind"], sink_cell, sink_pin, delay, bound))
    # A row of this variant alone that matches nothing means the list no longer
    # follows the netlist, so its crossing may be going unchecked.
    specific = 0
    for row in rows:
        required = args.variant is not None and row["variant"] == args.variant
        specific += row["used"] if required else 0
        if row["used"] == 0 and required:
            failures += 1
            lines.append("MISSING variant %s row: %s -> %s %s" % (row["variant"], row["from"], row["to"], row["pattern"]))
        elif row["used"] == 0:
            lines.append("listed but not found: %s -> %s %s" % (row["from"], row["to"], row["pattern"]))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    for line in lines:
        if not line.startswith("ok"):
            print(line)
    count = sum(len(s) for s in endpoints.values())
    if args.variant:
        print("%d crossing endpoints, %d failures, %d on rows of variant %s only"
              % (count, failures, specific, args.variant))
    else:
        print("%d crossing endpoints, %d failures" % (count, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
