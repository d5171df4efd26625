#!/usr/bin/env python3
import argparse
import collections
import json
import math
import os
import re
import sys

import numpy as np

# GROUPING RULES
# Unit of a cell: the first pattern that matches the start of its name gives the
# label. Cells that lost their name in packing ($nextpnr_*) take the unit of the
# first named net on their outputs.
UNITS = [
    (r"g_slot\[(\d+)\]\.g_link\.u_slot\.(u_\w+)", r"g_slot[\1].g_link.u_slot.\2"),
    (r"g_slot\[(\d+)\]\.g_link\.(u_\w+)", r"g_slot[\1].g_link.\2"),
    (r"g_slot\[(\d+)\]\.g_downlink\.(u_\w+)", r"g_slot[\1].g_downlink.\2"),
    (r"g_slot\[(\d+)\]\.(u_\w+)", r"g_slot[\1].\2"),
    (r"(u_\w+)\.", r"\1"),
    (r"([a-z_]+)(\[\d+\])?\$tr_io", r"pad \1"),
    (r"", "top"),
]

# Floorplan region of a cell, as flow/preplace.py assigns them. Cells that
# belong to no region (u_clkrst, the register stages between a slot and the
# scheduler, carries that lost their name) count as core when placed inside the
# core rectangle.
CORE_BOX = (26, 1, 99, 45)   # x0, y0, x1, y1 in tiles
REGIONS = [
    (r"(u_sched|u_sram|u_host)\.", "core"),
    (r"g_slot\[\d+\]\.g_link\.(u_link|u_slot)\.", "slot"),
    (r"g_slot\[\d+\]\.g_downlink\.", "slot"),
]

# A reset net has a last name component that starts with rst or reset.
RESET_NET = r"(^|\.)(rst|reset)[\w$]*$"

# Endpoint kind by cell type and pin
PIN_KINDS = [
    (r"TRELLIS_FF", r"LSR", "reset"),
    (r"TRELLIS_FF", r"CE", "enable"),
    (r"TRELLIS_FF", r".*", "data"),
    (r"DP16KD", r".*", "block RAM"),
    (r"TRELLIS_COMB", r".*", "distributed RAM"),
    (r"S?IOLOGIC", r".*", "I/O register"),
    (r".*", r".*", "other"),
]

CLOCK_BUFFERS = {"DCCA", "DCSC", "ECLKSYNCB", "ECLKBRIDGECS"}


def fail(message):
    sys.exit("sta_report: " + message)


def unescape(name):
    return name.replace("\\", "")


def first_rule(rules, name, default=None):
    for pattern, label in rules:
        match = re.match(pattern, name)
        if match:
            return match.expand(label)
    return default


# SDF
TRIPLE = r"\((-?[\d.]+):(-?[\d.]+):(-?[\d.]+)\)"
SDF_SKIP = re.compile(r"\((DELAYFILE|CELL|DELAY|ABSOLUTE|TIMINGCHECK)$|\((SDFVERSION|DESIGN|VENDOR|PROGRAM|DIVIDER|VOLTAGE|PROCESS|TEMPERATURE) .*\)$|\)+$|$")
SDF_TIMESCALE = re.compile(r"\(TIMESCALE (\d+)\s*(ps|ns)\)$")
SDF_CELLTYPE = re.compile(r'\(CELLTYPE "(.*)"\)$')
SDF_INSTANCE = re.compile(r"\(INSTANCE ?(.*)\)$")
SDF_WIRE = re.compile(r"\(INTERCONNECT (\S+) (\S+) %s(?: %s)?\)$" % (TRIPLE, TRIPLE))
SDF_PATH = re.compile(r"\(IOPATH (\((?:posedge|negedge) \S+\)|\S+) (\S+) %s(?: %s)?\)$" % (TRIPLE, TRIPLE))
SDF_CHECK = re.compile(r"\(SETUPHOLD \((posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) %s %s\)$"
                       % (TRIPLE, TRIPLE))
SDF_SETUP = re.compile(r"\(SETUP \((posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) %s\)$" % TRIPLE)
SDF_OTHER_CHECK = re.compile(r"\((HOLD|WIDTH|PERIOD|RECOVERY|REMOVAL|RECREM|SKEW) .*\)$")


def worst(groups):
    values = [float(v) for v in groups if v is not None]
    return max(values[2::3])


def split_pin(text):
    cell, _, pin = text.rpartition("/")
    return unescape(cell), pin


def read_sdf(path):
    """Wire delays, cell arcs and setup checks in ps, with the cell type of each instance."""
    wires = {}
    arcs = {}
    checks = collections.defaultdict(list)
    types = {}
    scale = None
    cell_type = None
    instance = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if SDF_SKIP.match(text):
                continue
            match = SDF_WIRE.match(text)
            if match:
                source = split_pin(match.group(1))
                sink = split_pin(match.group(2))
                wires[source + sink] = worst(match.groups()[2:]) * scale
                continue
            match = SDF_PATH.match(text)
            if match:
                if instance is None:
                    fail("%s:%d: IOPATH outside a cell" % (path, number))
                start = match.group(1).strip("()").split()[-1]
                key = (instance, start, match.group(2))
                arcs[key] = max(arcs.get(key, 0.0), worst(match.groups()[2:]) * scale)
                continue
            match = SDF_CHECK.match(text) or SDF_SETUP.match(text)
            if match:
                if instance is None:
                    fail("%s:%d: timing check outside a cell" % (path, number))
                setup = worst(match.groups()[4:7]) * scale
                checks[instance].append((match.group(2), match.group(4), match.group(3), setup))
                continue
            if SDF_OTHER_CHECK.match(text):
                continue
            match = SDF_INSTANCE.match(text)
            if match:
                instance = unescape(match.group(1))
                types[instance] = cell_type
                continue
            match = SDF_CELLTYPE.match(text)
            if match:
                cell_type = match.group(1)
                instance = None
                continue
            match = SDF_TIMESCALE.match(text)
            if match:
                scale = float(match.group(1)) * (1000.0 if match.group(2) == "ns" else 1.0)
                continue
            fail("%s:%d: unparsed line: %s" % (path, number, text[:120]))
    if scale is None:
        fail("%s has no TIMESCALE" % path)
    for section, table in (("INTERCONNECT", wires), ("IOPATH", arcs), ("TIMINGCHECK", checks)):
        if not table:
            fail("%s has no %s entries" % (path, section))
    return wires, arcs, checks, types


# NETLIST
def read_netlist(path):
    with open(path) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if len(modules) != 1:
        fail("%s: expected one flattened module, found %d" % (path, len(modules)))
    module = next(iter(modules.values()))
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                if bit not in names or (len(name), name) < (len(names[bit]), names[bit]):
                    names[bit] = name
    return module["cells"], names


def parameter(cell, name, default):
    value = cell.get("parameters", {}).get(name, default)
    if isinstance(value, int):
        return value
    text = str(value).strip()
    if text and set(text) <= {"0", "1"} and len(text) >= 8:
        return int(text, 2)
    try:
        return int(text)
    except ValueError:
        return text


def location(cell):
    match = re.match(r"X(\d+)/Y(\d+)", cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
    return (int(match.group(1)), int(match.group(2))) if match else None


# CLOCK PERIODS
def read_lpf(path):
    frequencies = {}
    if not path:
        return frequencies
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s*MHZ', line, re.I)
            if match:
                frequencies[(match.group(1).upper(), match.group(2))] = float(match.group(3))
    return frequencies


def read_log(path):
    """Last Max frequency line per clock, and each clock's target."""
    fmax = {}
    with open(path) as handle:
        for line in handle:
            match = re.search(r"Max frequency for clock\s+'([^']+)':\s+([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)",
                              line)
            if match:
                fmax[match.group(1)] = (float(match.group(2)), float(match.group(4)))
    if not fmax:
        fail("%s has no Max frequency lines" % path)
    return fmax


def read_critical_paths(path):
    """Fmax of the last critical path report per clock, skew included."""
    paths = {}
    clock = None
    with open(path) as handle:
        for line in handle:
            start = re.search(r"Critical path report for clock '([^']+)' \((\w+) -> (\w+)\):", line)
            if start:
                clock, factor, total = start.group(1), 1.0 if start.group(2) == start.group(3) else 0.5, None
                continue
            if clock is None:
                continue
            step = re.match(r"Info:\s+[\w-]+\s+(-?[\d.]+)\s+(-?[\d.]+) ", line)
            if step:
                total = float(step.group(2))
            elif re.search(r"ns logic, [\d.]+ ns routing", line):
                if total and total > 0:
                    paths[clock] = 1000.0 * factor / total
                clock = None
    return paths


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="routed JSON of nextpnr (--write)")
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--log", help="nextpnr log; default nextpnr.log beside the routed JSON")
    parser.add_argument("--lpf", help="LPF with the FREQUENCY lines")
    parser.add_argument("--clock", action="append", default=[],
                        help="NAME or NAME=MHZ; all constrained clocks when not given")
    parser.add_argument("--report", help="markdown report; default standard output")
    parser.add_argument("--tsv", help="failing endpoints")
    parser.add_argument("--groups", type=int, default=0, help="example paths for this many groups, 0 for all")
    args = parser.parse_args(argv)

    log_path = args.log or os.path.join(os.path.dirname(os.path.abspath(args.routed)), "nextpnr.log")
    for path in (args.routed, args.sdf, log_path) + ((args.lpf,) if args.lpf else ()):
        if not os.path.isfile(path):
            fail("cannot read %s" % path)
    cells, names = read_netlist(args.routed)
    wires, arcs, checks, sdf_types = read_sdf(args.sdf)
    logged = read_log(log_path)
    logged_paths = read_critical_paths(log_path)
    frequencies = read_lpf(args.lpf)
    unknown = [name for name in sdf_types if name and name not in cells]
    if unknown:
        fail("%d SDF instances are not in the netlist, first %s" % (len(unknown), unknown[0]))

    # PORTS AND NETS
    node_of = {}
    node_cell = []
    node_pin = []
    node_bit = []
    driver = {}
    sinks = collections.defaultdict(list)
    for cell_name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if len(bits) != 1 or not isinstance(bits[0], int):
                continue
            node = len(node_cell)
            node_of[(cell_name, pin)] = node
            node_cell.append(cell_name)
            node_pin.append(pin)
            node_bit.append(bits[0])
            if directions.get(pin) == "output":
                driver[bits[0]] = node
            elif directions.get(pin) == "input":
                sinks[bits[0]].append(node)
    count = len(node_cell)

    # CLOCK PINS
    # A pin that a setup check of the cell type refers to is a clock pin, and an
    # IOPATH from it is a clock-to-output arc rather than logic.
    clock_pins = collections.defaultdict(set)
    for instance, entries in checks.items():
        for _, clock_pin, _, _ in entries:
            clock_pins[sdf_types[instance]].add(clock_pin)

    # EDGES
    sources, targets, weights, is_route = [], [], [], []
    missing = []
    for bit, source in driver.items():
        for sink in sinks.get(bit, []):
            key = (node_cell[source], node_pin[source], node_cell[sink], node_pin[sink])
            delay = wires.get(key)
            if delay is None:
                missing.append(sink)
                delay = 0.0
            sources.append(source)
            targets.append(sink)
            weights.append(delay)
            is_route.append(True)
    starts = []
    for (instance, start, end), delay in arcs.items():
        if start in clock_pins[sdf_types[instance]]:
            starts.append((instance, start, end, delay))
            continue
        source = node_of.get((instance, start))
        target = node_of.get((instance, end))
        if source is None or target is None:
            continue
        sources.append(source)
        targets.append(target)
        weights.append(delay)
        is_route.append(False)
    sources = np.array(sources, dtype=np.int64)
    targets = np.array(targets, dtype=np.int64)
    weights = np.array(weights)
    is_route = np.array(is_route)
    missing_nodes = set(missing)

    # CLOCK DOMAINS
    def clock_net(cell_name, pin):
        node = node_of.get((cell_name, pin))
        return None if node is None else node_bit[node]

    def clock_delay(cell_name, pin):
        node = node_of.get((cell_name, pin))
        if node is None or node_bit[node] not in driver:
            return 0.0
        source = driver[node_bit[node]]
        return wires.get((node_cell[source], node_pin[source], cell_name, pin), 0.0)

    def edge_of(cell_name, clock_pin):
        for _, pin, edge, _ in checks.get(cell_name, []):
            if pin == clock_pin:
                return edge
        cell = cells[cell_name]
        mux = {"CLK": "CLKMUX", "CLKA": "CLKAMUX", "CLKB": "CLKBMUX"}.get(clock_pin, "CLKMUX")
        return "negedge" if parameter(cell, mux, "CLK") == "INV" else "posedge"

    domains = {}

    def domain(bit, edge):
        return domains.setdefault((bit, edge), len(domains))

    launch = []
    for instance, clock_pin, out_pin, delay in starts:
        bit = clock_net(instance, clock_pin)
        node = node_of.get((instance, out_pin))
        if bit is None or node is None:
            continue
        launch.append((node, domain(bit, edge_of(instance, clock_pin)), delay + clock_delay(instance, clock_pin)))
    capture = []
    for instance, entries in checks.items():
        setups = {}
        for pin, clock_pin, edge, setup in entries:
            key = (pin, clock_pin, edge)
            setups[key] = max(setups.get(key, -math.inf), setup)
        for (pin, clock_pin, edge), setup in setups.items():
            bit = clock_net(instance, clock_pin)
            node = node_of.get((instance, pin))
            if bit is None or node is None or node_bit[node] not in driver:
                continue
            capture.append((node, domain(bit, edge), setup, clock_delay(instance, clock_pin)))

    # CLOCK NAMES AND PERIODS
    def clock_name(bit):
        return re.sub(r"\$TRELLIS_IO_IN$", "", re.sub(r"^\$glbnet\$", "", names.get(bit, str(bit))))

    def derived_period(bit, depth=0):
        """Period in ps from the LPF, followed through clock buffers and PLLs as nextpnr derives it."""
        if depth > 8 or bit not in driver:
            return None, None
        name = names.get(bit, "")
        for kind, constraint in ((("NET", name), "LPF net"), (("NET", clock_name(bit)), "LPF net")):
            if kind in frequencies:
                return 1e6 / frequencies[kind], constraint
        cell_name, pin = node_cell[driver[bit]], node_pin[driver[bit]]
        cell = cells[cell_name]
        if cell["type"] == "TRELLIS_IO":
            port = re.sub(r"\$tr_io$", "", cell_name)
            if ("PORT", port) in frequencies:
                return 1e6 / frequencies[("PORT", port)], "LPF port"
            return None, None
        if cell["type"] in CLOCK_BUFFERS:
            return derived_period(clock_net(cell_name, "CLKI"), depth + 1)
        if cell["type"] == "EHXPLLL":
            period_in, _ = derived_period(clock_net(cell_name, "CLKI"), depth + 1)
            if period_in is None:
                return None, None
            feedback = parameter(cell, "CLKFB_DIV", 1)
            path = parameter(cell, "FEEDBK_PATH", "CLKOP")
            if path in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"):
                feedback *= parameter(cell, path + "_DIV", 1)
            vco = period_in * parameter(cell, "CLKI_DIV", 1) / feedback
            return vco * parameter(cell, pin + "_DIV", 1), "PLL %s %s" % (cell_name, pin)
        return None, None

    clock_bits = sorted({bit for bit, _ in domains}, key=lambda b: clock_name(b))
    requested = {}
    for text in args.clock:
        name, _, mhz = text.partition("=")
        requested[name] = float(mhz) if mhz else None
    periods = {}
    for bit in clock_bits:
        name = clock_name(bit)
        if requested and name not in requested:
            continue
        if requested.get(name):
            periods[bit] = (1e6 / requested[name], "command line")
        else:
            periods[bit] = derived_period(bit)
    for name in requested:
        if name not in {clock_name(bit) for bit in clock_bits}:
            fail("clock %s drives no register; clocks are %s"
                 % (name, ", ".join(clock_name(bit) for bit in clock_bits)))

    # TOPOLOGICAL LEVELS
    order = np.argsort(sources, kind="stable")
    out_start = np.searchsorted(sources[order], np.arange(count + 1))
    indegree = np.bincount(targets, minlength=count)
    level = np.full(count, -1, dtype=np.int64)
    frontier = np.flatnonzero(indegree == 0)
    depth = 0
    while frontier.size:
        level[frontier] = depth
        lengths = out_start[frontier + 1] - out_start[frontier]
        if lengths.sum() == 0:
            break
        offsets = np.repeat(out_start[frontier] - np.cumsum(lengths) + lengths, lengths)
        edges = order[offsets + np.arange(lengths.sum())]
        reached = targets[edges]
        np.subtract.at(indegree, reached, 1)
        reached = np.unique(reached)
        frontier = reached[indegree[reached] == 0]
        depth += 1
    if (level < 0).any():
        looped = np.flatnonzero(level < 0)
        fail("%d ports sit on combinational loops, first %s.%s"
             % (looped.size, node_cell[looped[0]], node_pin[looped[0]]))

    # ARRIVAL
    arrival = np.full((count, len(domains)), -np.inf)
    for node, index, delay in launch:
        arrival[node, index] = max(arrival[node, index], delay)
    by_level = np.argsort(level[sources], kind="stable")
    bounds = np.searchsorted(level[sources][by_level], np.arange(depth + 2))
    for step in range(depth + 1):
        chosen = by_level[bounds[step]:bounds[step + 1]]
        if chosen.size:
            np.maximum.at(arrival, targets[chosen], arrival[sources[chosen]] + weights[chosen, None])

    # ENDPOINT SLACK
    # Only paths launched and captured on the same clock net are timed here, as
    # nextpnr does for its Fmax. Crossings between clocks are checked by
    # scripts/check_crossings.py.
    domain_key = {index: key for key, index in domains.items()}
    results = collections.defaultdict(list)
    fmax = {}
    crossing = collections.Counter()
    for node, index, setup, skew in capture:
        bit, edge = domain_key[index]
        best = None
        row = arrival[node].tolist()
        for (launch_bit, launch_edge), launch_index in domains.items():
            value = row[launch_index]
            if value == -math.inf:
                continue
            if launch_bit != bit:
                crossing[bit] += 1
                continue
            delay = value - skew + setup
            factor = 1.0 if launch_edge == edge else 0.5
            mhz = 1e6 * factor / delay if delay > 0 else math.inf
            fmax[bit] = min(fmax.get(bit, math.inf), mhz)
            if bit not in periods or periods[bit][0] is None:
                continue
            required = periods[bit][0] * factor + skew - setup
            slack = required - value
            if best is None or slack < best[0]:
                best = (slack, value, required, setup, launch_index)
        if best is not None:
            results[bit].append((best[0], node, best[1], best[2], best[3], best[4]))

    def kind_of(node):
        cell_type = cells[node_cell[node]]["type"]
        return next(kind for types, pins, kind in PIN_KINDS
                    if re.fullmatch(types, cell_type) and re.fullmatch(pins, node_pin[node]))

    # PATH TRACE
    incoming = np.argsort(targets, kind="stable")
    in_start = np.searchsorted(targets[incoming], np.arange(count + 1))

    launched = {(node, index) for node, index, _ in launch}

    def trace(node, index):
        steps = []
        while (node, index) not in launched:
            edges = incoming[in_start[node]:in_start[node + 1]]
            if edges.size == 0:
                break
            values = arrival[sources[edges], index] + weights[edges]
            edge = edges[int(np.argmax(values))]
            if not np.isfinite(values.max()):
                break
            steps.append(edge)
            node = sources[edge]
        steps.reverse()
        return node, steps

    unit_cache = {}

    def unit_of(cell_name):
        if cell_name not in unit_cache:
            name = cell_name
            if name.startswith("$"):
                cell = cells[cell_name]
                for pin, bits in cell["connections"].items():
                    if cell.get("port_directions", {}).get(pin) == "output" and bits \
                            and isinstance(bits[0], int) and not names.get(bits[0], "$").startswith("$"):
                        name = names[bits[0]]
                        break
            unit_cache[cell_name] = first_rule(UNITS, name)
        return unit_cache[cell_name]

    def region_of(cell_name):
        region = first_rule(REGIONS, cell_name)
        place = location(cells[cell_name])
        if region is None and place and CORE_BOX[0] <= place[0] <= CORE_BOX[2] \
                and CORE_BOX[1] <= place[1] <= CORE_BOX[3]:
            region = "core"
        return region

    reset_cache = {}

    def is_reset(bit):
        if bit not in reset_cache:
            reset_cache[bit] = bool(re.search(RESET_NET, names.get(bit, "")))
        return reset_cache[bit]

    def describe(start, steps, end):
        routes = [(weights[e], node_bit[sources[e]], sources[e], targets[e]) for e in steps if is_route[e]]
        longest = max(routes, key=lambda r: r[0]) if routes else (0.0, None, None, None)
        source_cell = node_cell[start]
        if routes and is_reset(routes[0][1]):
            reset = "reset register"
        elif any(is_reset(r[1]) for r in routes):
            reset = "reset net"
        else:
            reset = "-"
        path_regions = []
        for cell_name in [source_cell] + [node_cell[targets[e]] for e in steps]:
            region = region_of(cell_name)
            if region and (not path_regions or path_regions[-1] != region):
                path_regions.append(region)
        return {
            "source": source_cell,
            "source_unit": unit_of(source_cell),
            "sink_unit": unit_of(node_cell[end]),
            "reset": reset,
            "regions": ">".join(path_regions) if len(path_regions) > 1 else "-",
            "longest": longest,
            "routing": sum(r[0] for r in routes),
            "levels": sum(1 for e in steps if not is_route[e]),
            "kind": kind_of(end),
        }

    # REPORT
    lines = []
    tsv = ["clock\tendpoint\tpin\tslack_ps\tarrival_ps\trequired_ps\tsetup_ps\tsource\tsource_unit\tsink_unit"
           "\tpin_kind\treset\tregions\tlongest_route_net\tlongest_route_ps\tlogic_levels"]
    lines.append("# Setup timing of %s" % args.routed)
    lines.append("")
    lines.append("Setup times are taken from the SDF TIMINGCHECK entries (worst of the rise and fall "
                 "maxima), cell and route delays from its IOPATH and INTERCONNECT maxima. Clock arrival is "
                 "the SDF interconnect into each clock pin, as nextpnr models it.")
    lines.append("")
    lines.append("| clock | period source | target MHz | endpoints | failing | worst slack ns | TNS ns "
                 "| Fmax MHz | nextpnr MHz | clock pin delay ps | other-clock endpoints |")
    lines.append("|---|---|---|---|---|---|---|---|---|---|---|")
    mismatches = []
    path_matched = []
    failing_by_clock = {}
    for bit in clock_bits:
        if bit not in periods:
            continue
        name = clock_name(bit)
        period, source = periods[bit]
        rows = sorted(results.get(bit, []))
        failing = [row for row in rows if row[0] < 0]
        failing_by_clock[bit] = failing
        logged_fmax = None
        for alias in (names.get(bit), name):
            if alias in logged:
                logged_fmax, logged_target = logged[alias]
        ours = fmax.get(bit)
        worst_slack = rows[0][0] / 1000.0 if rows else None
        tns = sum(row[0] for row in failing) / 1000.0
        skews = [s for _, i, _, s in capture if domain_key[i][0] == bit]
        lines.append("| %s | %s | %s | %d | %d | %s | %.2f | %s | %s | %.0f | %d |" % (
            name, source or "none", "%.2f" % (1e6 / period) if period else "-", len(rows), len(failing),
            "%.3f" % worst_slack if worst_slack is not None else "-", tns,
            "%.2f" % ours if ours else "-", "%.2f" % logged_fmax if logged_fmax else "-",
            max(skews) if skews else 0.0, crossing.get(bit, 0)))
        if ours is None and logged_fmax is None:
            continue
        # nextpnr's Max frequency line leaves out the skew of a clock routed in
        # the fabric (the receive sample copies), which its critical path report
        # and this report include, so such a clock is compared with that path.
        # This report may be lower, as it takes the SDF setup of a CE pin where
        # nextpnr's path shows none, but never higher.
        path_fmax = None
        for alias in (names.get(bit), name):
            if alias in logged_paths:
                path_fmax = logged_paths[alias]
        if ours is None or logged_fmax is None:
            mismatches.append("%s: Fmax %s here, %s in the nextpnr log" % (name, ours, logged_fmax))
        elif abs(ours - logged_fmax) > 0.01 * logged_fmax:
            if path_fmax is not None and ours <= 1.01 * path_fmax:
                path_matched.append("%s: Fmax %.2f MHz here and %.2f MHz from nextpnr's critical path, "
                                    "%.2f MHz on its Max frequency line" % (name, ours, path_fmax, logged_fmax))
            else:
                mismatches.append("%s: Fmax %.2f MHz here, %.2f MHz in the nextpnr log" % (name, ours, logged_fmax))
        if period and source != "command line" and logged_fmax is not None \
                and abs(1e6 / period - logged_target) > 0.01 * logged_target:
            mismatches.append("%s: target %.2f MHz here, %.2f MHz in the nextpnr log"
                              % (name, 1e6 / period, logged_target))
    lines.append("")
    if not requested:
        known = {names.get(bit) for bit in clock_bits} | {clock_name(bit) for bit in clock_bits}
        for alias in logged:
            if alias not in known:
                mismatches.append("%s: in the nextpnr log but drives no register here" % alias)

    kinds = [kind for _, _, kind in PIN_KINDS]
    lines.append("Endpoints reached by a path of their own clock, by kind:")
    lines.append("")
    lines.append("| clock | " + " | ".join(kinds) + " |")
    lines.append("|---" * (len(kinds) + 1) + "|")
    for bit in clock_bits:
        if bit in periods and results.get(bit):
            counted = collections.Counter(kind_of(row[1]) for row in results[bit])
            lines.append("| %s | %s |" % (clock_name(bit), " | ".join(str(counted[kind]) for kind in kinds)))
    lines.append("")

    route_nets = {}
    for bit in clock_bits:
        failing = failing_by_clock.get(bit)
        if not failing:
            continue
        name = clock_name(bit)
        groups = collections.OrderedDict()
        for slack, node, value, required, setup, index in failing:
            start, steps = trace(node, index)
            info = describe(start, steps, node)
            used_missing = [targets[e] for e in steps if is_route[e] and targets[e] in missing_nodes]
            if used_missing:
                fail("no INTERCONNECT delay for %s.%s on a failing path"
                     % (node_cell[used_missing[0]], node_pin[used_missing[0]]))
            longest_ps, longest_bit = info["longest"][0], info["longest"][1]
            tsv.append("\t".join(str(v) for v in (
                name, node_cell[node], node_pin[node], "%.0f" % slack, "%.0f" % value, "%.0f" % required,
                "%.0f" % setup, info["source"], info["source_unit"], info["sink_unit"], info["kind"],
                info["reset"], info["regions"], names.get(longest_bit, "-"), "%.0f" % longest_ps,
                info["levels"])))
            key = (info["source_unit"], info["sink_unit"], info["kind"], info["reset"], info["regions"])
            group = groups.setdefault(key, {"count": 0, "worst": slack, "tns": 0.0, "longest": (0.0, None),
                                            "example": (node, start, steps, slack, index)})
            group["count"] += 1
            group["tns"] += slack
            if longest_ps > group["longest"][0]:
                group["longest"] = (longest_ps, longest_bit)
            for e in steps:
                if is_route[e]:
                    net = node_bit[sources[e]]
                    entry = route_nets.setdefault(net, [0.0, 0, node_cell[targets[e]] + "." + node_pin[targets[e]]])
                    if weights[e] > entry[0]:
                        entry[0] = weights[e]
                        entry[2] = node_cell[targets[e]] + "." + node_pin[targets[e]]
                    entry[1] += 1

        lines.append("## %s: %d failing endpoints in %d groups" % (name, len(failing), len(groups)))
        lines.append("")
        lines.append("| # | source unit | sink unit | pin | reset | regions | count | worst ns | TNS ns "
                     "| longest route ns | on net |")
        lines.append("|---|---|---|---|---|---|---|---|---|---|---|")
        ranked = sorted(groups.items(), key=lambda item: item[1]["worst"])
        for number, (key, group) in enumerate(ranked, 1):
            lines.append("| %d | %s | %s | %s | %s | %s | %d | %.3f | %.2f | %.2f | %s |" % (
                number, key[0], key[1], key[2], key[3], key[4], group["count"], group["worst"] / 1000.0,
                group["tns"] / 1000.0, group["longest"][0] / 1000.0, names.get(group["longest"][1], "-")))
        lines.append("")
        shown = ranked if args.groups == 0 else ranked[:args.groups]
        for number, (key, group) in enumerate(shown, 1):
            node, start, steps, slack, index = group["example"]
            lines.append("Group %d, worst path, slack %.3f ns:" % (number, slack / 1000.0))
            lines.append("")
            lines.append("```")
            total = arrival[start, index]
            lines.append("%8.3f  clock to output  %s.%s %s" % (total / 1000.0, node_cell[start], node_pin[start],
                                                              location(cells[node_cell[start]])))
            for e in steps:
                total += weights[e]
                target = targets[e]
                if is_route[e]:
                    lines.append("%8.3f  route %6.3f    %s.%s %s  net %s (fanout %d)" % (
                        total / 1000.0, weights[e] / 1000.0, node_cell[target], node_pin[target],
                        location(cells[node_cell[target]]), names.get(node_bit[sources[e]], "?"),
                        len(sinks[node_bit[sources[e]]])))
                else:
                    lines.append("%8.3f  cell  %6.3f    %s.%s" % (total / 1000.0, weights[e] / 1000.0,
                                                                node_cell[target], node_pin[target]))
            lines.append("```")
            lines.append("")

    if route_nets:
        lines.append("## Longest single routes on failing paths")
        lines.append("")
        lines.append("| net | route ns | fanout | failing paths through it | slowest sink |")
        lines.append("|---|---|---|---|---|")
        for bit, (delay, used, sink) in sorted(route_nets.items(), key=lambda item: -item[1][0])[:25]:
            lines.append("| %s | %.2f | %d | %d | %s |" % (names.get(bit, bit), delay / 1000.0, len(sinks[bit]),
                                                          used, sink))
        lines.append("")

    # PRIMARY OUTPUTS
    # No output delay is constrained, so the delay from the launching clock to the
    # pad is listed rather than a slack.
    pads = [n for n in range(count) if cells[node_cell[n]]["type"] == "TRELLIS_IO"
            and node_pin[n] in ("I", "T")]
    if pads:
        lines.append("## Clock to output pad")
        lines.append("")
        lines.append("| clock | worst pad | delay ns | pads reached |")
        lines.append("|---|---|---|---|")
        for bit in clock_bits:
            if bit not in periods:
                continue
            columns = [i for (b, _), i in domains.items() if b == bit]
            values = arrival[pads][:, columns].max(axis=1)
            reached = np.flatnonzero(np.isfinite(values))
            if reached.size:
                top = reached[int(np.argmax(values[reached]))]
                lines.append("| %s | %s.%s | %.2f | %d |" % (clock_name(bit), node_cell[pads[top]],
                                                             node_pin[pads[top]], values[top] / 1000.0,
                                                             reached.size))
        lines.append("")

    if missing:
        lines.append("%d connections have no INTERCONNECT entry in the SDF and count as zero; "
                     "none of them is on a failing path." % len(missing))
        lines.append("")
    for message in path_matched:
        lines.append("PATH " + message)
    for message in mismatches:
        lines.append("MISMATCH " + message)
    text = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    if args.tsv:
        with open(args.tsv, "w") as handle:
            handle.write("\n".join(tsv) + "\n")

    # SUMMARY
    for bit in clock_bits:
        if bit in periods:
            rows = results.get(bit, [])
            logged_fmax = logged.get(names.get(bit), logged.get(clock_name(bit), (None,)))[0]
            print("%s: worst slack %s ns, Fmax %s MHz, nextpnr %s MHz, %d of %d endpoints failing" % (
                clock_name(bit), "%.3f" % (min(rows)[0] / 1000.0) if rows else "-",
                "%.2f" % fmax[bit] if bit in fmax else "-",
                "%.2f" % logged_fmax if logged_fmax else "-",
                len(failing_by_clock.get(bit, [])), len(rows)), file=sys.stderr)
    for message in mismatches:
        print("sta_report: MISMATCH " + message, file=sys.stderr)
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
