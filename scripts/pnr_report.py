#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys

# CLOCK TARGETS
# Names are matched after the $glbnet$ prefix and the $TRELLIS_IO_IN suffix
# that nextpnr adds are removed.
TARGETS = [
    # label, pattern, MHz in the full device, MHz out of context, required
    ("clk_core", r"(.*\.)?clk_core", 90.0, 120.0, True),
    ("clk_link", r"(.*\.)?clk_link", 100.0, 133.0, True),
    ("clk_rx", r"(.*\.)?clk_rx(\[\d+\])?", 100.0, 133.0, True),
    # fabric copy of D xor S that samples D, one per link (RX_SAMPLE = 1)
    ("clk_rx_sample", r"(.*\.)?clk_rx_(delay|sample)(\[\d+\])?", 100.0, 133.0, False),
    ("spi_sck", r"spi_sck", 20.0, 27.0, True),
    ("clk_sram_out", r"(.*\.)?clk_sram_out", 90.0, 120.0, False),
    ("clk_osc", r"clk_osc", 25.0, 25.0, False),
    ("clk_osc_link", r"clk_osc_link", 25.0, 25.0, False),
]
RX_CLOCKS = {"A": 8, "B": 6}

RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "TRELLIS_IO",
             "IOLOGIC", "SIOLOGIC", "EHXPLLL", "DCCA", "DCSC", "CLKDIVF", "ECLKSYNCB"]


class ReportError(Exception):
    pass


def normalise(clock):
    name = clock
    if name.startswith("$glbnet$"):
        name = name[len("$glbnet$"):]
    return re.sub(r"\$TRELLIS_IO_IN$", "", name)


# LOG SECTIONS
UTIL_LINE = re.compile(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%$")
FMAX_LINE = re.compile(r"(Info|ERROR|Warning): Max frequency for clock\s+'(.+)': ([-\d.]+) MHz "
                       r"\((PASS|FAIL) at ([\d.]+) MHz\)$")
PAIR_FMAX_LINE = re.compile(r"(Info|ERROR|Warning): Max frequency for (posedge|negedge) (\S+)\s+-> "
                            r"(posedge|negedge) (\S+)\s*: ([-\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)$")
DELAY_LINE = re.compile(r"Info: Max delay (<async>|(?:posedge|negedge) \S+)\s+-> "
                        r"(<async>|(?:posedge|negedge) \S+)\s*: ([-\d.]+) ns$")
SKEW_LINE = re.compile(r"Info: Clock to clock delay (posedge|negedge) (\S+)\s+-> (posedge|negedge) (\S+)\s*: "
                       r"([-\d.]+) ns$")
EMPTY_LINE = re.compile(r"Info: Clock '(.+)' has no interior paths$")
HOLD_COUNT = re.compile(r"Info: (\d+) Hold/min time violations \(showing \d+ worst paths\):$")
HOLD_PATH = re.compile(r"(ERROR|Warning): Hold/min time violation for (clock|path) (.+):$")
PATH_HEAD = re.compile(r"Info: Critical path report for (clock|cross-domain path) (.+):$")
PATH_ROW = re.compile(r"Info:\s+(clk-to-q|routing|logic|setup|hold|source|clk-to-clk|clk-skew)\s+[-\d.]+\s+[-\d.]+ ")
PATH_MORE = re.compile(r"Info:(\s+type curr\s+total name|\s{10,}Sink \S+|\s{10,}Defined in:|\s{20,}\S+:[\d.-]+)$")
HOLD_ROW = re.compile(r"Info:\s+hold\s+[-\d.]+\s+[-\d.]+ Source (\S+)$")
PATH_END = re.compile(r"Info: [-\d.]+ ns logic, [-\d.]+ ns routing$")
HISTOGRAM = re.compile(r"Info: (Slack histogram:|\s+legend: .*|\s*\+ represents .*|\[\s*-?\d+,\s*-?\d+\) \|[*+ ]*)$")
SUMMARY = re.compile(r"(\d+) warnings?, (\d+) errors?$")
ROUTER_TAIL = re.compile(r"Info: (Router\d? time .*|Checksum: .*)$")
FINISHED = "Info: Program finished normally."


def read_log(path):
    if not os.path.exists(path):
        raise ReportError("missing %s" % path)
    with open(path, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]

    # device utilisation after packing
    util = {}
    try:
        start = lines.index("Info: Device utilisation:")
    except ValueError:
        raise ReportError("%s: no device utilisation section" % path)
    for line in lines[start + 1:]:
        if not line.strip():
            break
        match = UTIL_LINE.match(line.replace("\t", " "))
        if not match:
            raise ReportError("%s: unparsed utilisation line: %s" % (path, line))
        util[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    for name in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD"):
        if name not in util:
            raise ReportError("%s: utilisation has no %s line" % (path, name))

    # everything after the last router run is the final timing analysis
    ends = [i for i, line in enumerate(lines) if line == "Info: Routing complete."]
    if not ends:
        raise ReportError("%s: routing did not complete" % path)
    result = {
        "util": util, "fmax": {}, "pairs": [], "delays": [], "skews": [], "empty": [],
        "hold_count": 0, "hold_paths": [], "paths": [], "warnings": [], "errors": 0, "finished": False,
    }
    block = None
    for number, line in enumerate(lines[ends[-1] + 1:], ends[-1] + 2):
        if not line.strip():
            continue
        if block is not None:
            if PATH_END.match(line):
                block = None
                continue
            match = HOLD_ROW.match(line)
            if match and result["hold_paths"]:
                result["hold_paths"][-1] += ", endpoint %s" % match.group(1)
            if PATH_ROW.match(line) or PATH_MORE.match(line):
                continue
            raise ReportError("%s:%d: unparsed line in a path report: %s" % (path, number, line))

        match = PATH_HEAD.match(line)
        if match:
            block = match.group(2)
            result["paths"].append((match.group(1), match.group(2)))
            continue
        match = HOLD_PATH.match(line)
        if match:
            block = match.group(3)
            result["hold_paths"].append(match.group(3).replace("'", ""))
            continue
        match = HOLD_COUNT.match(line)
        if match:
            result["hold_count"] = int(match.group(1))
            continue
        match = FMAX_LINE.match(line)
        if match:
            result["fmax"][match.group(2)] = (float(match.group(3)), float(match.group(5)), match.group(4))
            continue
        match = PAIR_FMAX_LINE.match(line)
        if match:
            result["pairs"].append((match.group(3), match.group(5), float(match.group(6)),
                                    float(match.group(8)), match.group(7)))
            continue
        match = DELAY_LINE.match(line)
        if match:
            result["delays"].append((match.group(1), match.group(2), float(match.group(3))))
            continue
        match = SKEW_LINE.match(line)
        if match:
            result["skews"].append((match.group(2), match.group(4), float(match.group(5))))
            continue
        match = EMPTY_LINE.match(line)
        if match:
            result["empty"].append(match.group(1))
            continue
        match = SUMMARY.match(line)
        if match:
            result["errors"] = int(match.group(2))
            continue
        if line.startswith("Warning: "):
            result["warnings"].append(line[len("Warning: "):])
            continue
        if HISTOGRAM.match(line) or ROUTER_TAIL.match(line):
            continue
        if line == FINISHED:
            result["finished"] = True
            continue
        raise ReportError("%s:%d: unparsed line after routing: %s" % (path, number, line))

    if block is not None:
        raise ReportError("%s: path report for %s is cut short" % (path, block))
    if not result["fmax"] and not result["empty"]:
        raise ReportError("%s: no clock frequencies after routing" % path)
    if not result["finished"]:
        raise ReportError("%s: nextpnr did not finish (no closing line)" % path)
    if len(result["hold_paths"]) != min(result["hold_count"], 10):
        raise ReportError("%s: %d hold violations announced, %d listed"
                          % (path, result["hold_count"], len(result["hold_paths"])))
    return result


# REPORT JSON
def read_report(path, log):
    if not os.path.exists(path):
        raise ReportError("missing %s" % path)
    with open(path) as handle:
        try:
            report = json.load(handle)
        except ValueError as error:
            raise ReportError("%s: %s" % (path, error))
    for key in ("fmax", "critical_paths", "utilization"):
        if key not in report:
            raise ReportError("%s: no %s section" % (path, key))

    # the JSON and the final log section must describe the same run
    for clock, figures in report["fmax"].items():
        if clock not in log["fmax"]:
            raise ReportError("%s: clock %s is not in the log" % (path, clock))
        if abs(figures["achieved"] - log["fmax"][clock][0]) > 0.01:
            raise ReportError("%s: Fmax of %s is %.2f MHz, the log says %.2f MHz"
                              % (path, clock, figures["achieved"], log["fmax"][clock][0]))
    for clock in log["fmax"]:
        if clock not in report["fmax"]:
            raise ReportError("%s: clock %s of the log is missing" % (path, clock))
    return report


def describe_path(entry):
    steps = entry.get("path", [])
    if not steps:
        raise ReportError("critical path %s -> %s has no steps" % (entry.get("from"), entry.get("to")))
    total = sum(step["delay"] for step in steps)
    routing = sum(step["delay"] for step in steps if step["type"] == "routing")
    start = steps[0]["from"]
    end = steps[-1]["to"]
    logic_levels = sum(1 for step in steps if step["type"] == "logic")
    return {
        "from": "%s.%s" % (start["cell"], start["port"]),
        "to": "%s.%s" % (end["cell"], end["port"]),
        "total": total, "routing": routing, "levels": logic_levels,
    }


# UNITS FROM THE ROUTED NETLIST
TOP_UNIT = "(top and tool cells)"


def unit_of(cell_name):
    match = re.match(r"(g_slot\[\d+\])\.(?:g_[a-z_]+\.)?([^.]+)\.", cell_name)
    if match:
        return "%s.%s" % (match.group(1), match.group(2))
    match = re.match(r"(u_[A-Za-z0-9_]+)\.", cell_name)
    if match:
        return match.group(1)
    return TOP_UNIT


def read_units(path):
    if not os.path.exists(path):
        raise ReportError("missing %s" % path)
    with open(path) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if len(modules) != 1:
        raise ReportError("%s: expected one flattened module, found %d" % (path, len(modules)))
    cells = next(iter(modules.values()))["cells"]
    owner = {name: unit_of(name) for name in cells}

    # Cells that nextpnr made, carry chains above all, take the unit that most
    # of their neighbours belong to. Chains are resolved a link at a time.
    nets = collections.defaultdict(list)
    for name, cell in cells.items():
        for bits in cell["connections"].values():
            for bit in bits:
                if isinstance(bit, int):
                    nets[bit].append(name)
    for _ in range(64):
        changed = False
        for name, cell in cells.items():
            if owner[name] != TOP_UNIT or "$nextpnr" not in name:
                continue
            votes = collections.Counter()
            for bits in cell["connections"].values():
                for bit in bits:
                    if isinstance(bit, int) and len(nets[bit]) < 64:
                        votes.update(owner[other] for other in nets[bit] if owner[other] != TOP_UNIT)
            if votes:
                owner[name] = votes.most_common(1)[0][0]
                changed = True
        if not changed:
            break

    units = collections.defaultdict(collections.Counter)
    for name, cell in cells.items():
        kind = cell["type"]
        if kind == "TRELLIS_COMB":
            mode = cell.get("parameters", {}).get("MODE", "LOGIC")
            kind = "COMB" if mode == "LOGIC" else "COMB_" + mode
        units[owner[name]][kind] += 1
    return units


def unit_table(units):
    columns = ["COMB", "COMB_CCU2", "COMB_DPRAM", "TRELLIS_FF", "DP16KD", "TRELLIS_RAMW",
               "TRELLIS_IO", "IOLOGIC", "SIOLOGIC"]
    seen = set()
    for counts in units.values():
        seen.update(counts)
    extra = sorted(seen - set(columns))
    columns = [c for c in columns if c in seen] + extra

    def slot_key(name):
        match = re.match(r"g_slot\[(\d+)\]\.(.*)", name)
        if match:
            return (1, match.group(2), int(match.group(1)))
        return (0 if name.startswith("u_") else 2, name, 0)

    rows = ["| Unit | " + " | ".join(columns) + " |", "|---" * (len(columns) + 1) + "|"]
    totals = collections.Counter()
    kinds = collections.defaultdict(collections.Counter)
    for name in sorted(units, key=slot_key):
        counts = units[name]
        totals.update(counts)
        match = re.match(r"g_slot\[\d+\]\.(.*)", name)
        if match:
            kinds[match.group(1)].update(counts)
        rows.append("| %s | " % name + " | ".join(str(counts.get(c, 0)) for c in columns) + " |")
    for kind in sorted(kinds):
        rows.append("| all slots, %s | " % kind + " | ".join(str(kinds[kind].get(c, 0)) for c in columns) + " |")
    rows.append("| total | " + " | ".join(str(totals.get(c, 0)) for c in columns) + " |")
    return rows


# TARGETS
def target_of(clock, ooc, overrides):
    name = normalise(clock)
    for pattern, mhz in overrides:
        if re.fullmatch(pattern, name):
            return pattern, mhz, True
    for label, pattern, full, out_of_context, required in TARGETS:
        if re.fullmatch(pattern, name):
            return label, out_of_context if ooc else full, required
    return None, None, False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="place-and-route folder with nextpnr.log, report.json and routed.json")
    parser.add_argument("--out", default="", help="markdown summary, default FOLDER/summary.md")
    parser.add_argument("--ooc", action="store_true", help="out-of-context run: targets a third above the real clocks")
    parser.add_argument("--target", action="append", default=[], metavar="REGEX=MHZ",
                        help="target for the clocks matching REGEX, ahead of the built-in table")
    parser.add_argument("--variant", default="", help="A or B, taken from the folder name if it is pnr_<v>_s<n>")
    parser.add_argument("--no-fail-timing", action="store_true",
                        help="report missed targets and hold violations without failing (exploratory runs)")
    args = parser.parse_args()

    folder = args.folder.rstrip("/")
    match = re.search(r"pnr_([A-Z])_s(\d+)$", folder)
    variant = args.variant or (match.group(1) if match else "")
    seed = match.group(2) if match else "?"
    overrides = []
    for item in args.target:
        pattern, _, mhz = item.rpartition("=")
        if not pattern:
            sys.exit("pnr_report: --target needs REGEX=MHZ, got %s" % item)
        overrides.append((pattern, float(mhz)))

    try:
        log = read_log(os.path.join(folder, "nextpnr.log"))
        report = read_report(os.path.join(folder, "report.json"), log)
        units = read_units(os.path.join(folder, "routed.json"))
    except ReportError as error:
        print("pnr_report: FAIL: %s" % error)
        return 2

    misses = []
    lines = ["# Place and route of %s" % folder, ""]
    lines.append("Variant %s, seed %s, %s." % (variant or "?", seed, "out of context" if args.ooc else "full device"))
    lines.append("")

    # UTILISATION
    lines += ["## Utilisation", "", "| Resource | Used | Available | % |", "|---|---|---|---|"]
    for name in RESOURCES:
        if name in log["util"]:
            used, available = log["util"][name]
            lines.append("| %s | %d | %d | %.1f |" % (name, used, available, 100.0 * used / available))
    lines += ["", "Cells by instance, grouped by the prefix of their names in the routed netlist:", ""]
    lines += unit_table(units)
    lines.append("")

    # CLOCKS
    lines += ["## Clocks", "", "| Clock | Target MHz | Fmax MHz | Margin | nextpnr constraint MHz | Result |",
              "|---|---|---|---|---|---|"]
    found = collections.Counter()
    for clock in sorted(set(log["fmax"]) | set(log["empty"])):
        label, target, _ = target_of(clock, args.ooc, overrides)
        if label is None:
            misses.append("clock %s has no target" % clock)
            lines.append("| %s | none | | | | FAIL (no target) |" % clock)
            continue
        found[label] += 1
        if clock not in log["fmax"]:
            lines.append("| %s | %.1f | no interior paths | | | - |" % (clock, target))
            continue
        achieved, constraint, _ = log["fmax"][clock]
        verdict = "pass" if achieved >= target else "FAIL"
        if verdict == "FAIL":
            misses.append("%s reaches %.2f MHz against %.1f MHz" % (clock, achieved, target))
        lines.append("| %s | %.1f | %.2f | %+.1f%% | %.2f | %s |"
                     % (clock, target, achieved, 100.0 * (achieved / target - 1.0), constraint, verdict))
    if not args.ooc:
        for label, _, _, _, required in TARGETS:
            if required and not found[label]:
                misses.append("no Fmax for %s" % label)
        if variant in RX_CLOCKS and found["clk_rx"] != RX_CLOCKS[variant]:
            misses.append("%d receive clocks timed, variant %s has %d" % (found["clk_rx"], variant, RX_CLOCKS[variant]))
    lines.append("")

    # WORST PATHS
    lines += ["## Worst path of each clock", ""]
    for entry in report["critical_paths"]:
        if entry["from"].split()[-1] != entry["to"].split()[-1]:
            continue
        path = describe_path(entry)
        lines.append("- %s: %.2f ns, %d logic levels, %.2f ns routing, from `%s` to `%s`"
                     % (entry["from"].split()[-1], path["total"], path["levels"], path["routing"],
                        path["from"], path["to"]))
    lines.append("")

    # HOLD
    lines += ["## Hold", ""]
    if log["hold_count"]:
        misses.append("%d hold violations" % log["hold_count"])
        lines.append("nextpnr reports %d hold violations:" % log["hold_count"])
        lines.append("")
        lines += ["- %s" % name for name in log["hold_paths"]]
    else:
        lines.append("nextpnr reports no hold violation. It checks hold inside each clock and between clocks "
                     "that share a driver, and prints the section only when it finds one.")
    lines.append("")

    # CROSSINGS
    lines += ["## Paths between clocks", "", "| From | To | Max delay ns |", "|---|---|---|"]
    for source, sink, delay in log["delays"]:
        lines.append("| %s | %s | %.2f |" % (source, sink, delay))
    lines.append("")
    if log["pairs"]:
        lines += ["Clocks with a common driver are timed against each other:", "",
                  "| From | To | Fmax MHz | Constraint MHz | nextpnr |", "|---|---|---|---|---|"]
        for source, sink, achieved, constraint, verdict in log["pairs"]:
            if verdict != "PASS":
                misses.append("related clocks %s -> %s fail at %.2f MHz" % (source, sink, achieved))
            lines.append("| %s | %s | %.2f | %.2f | %s |" % (source, sink, achieved, constraint, verdict))
        lines.append("")
    if log["warnings"]:
        lines += ["Warnings after routing:", ""] + ["- %s" % text for text in log["warnings"]] + [""]
    if log["errors"] and not misses:
        misses.append("nextpnr counted %d errors" % log["errors"])

    # RESULT
    if misses:
        lines.append("Result: FAIL, %s." % "; ".join(misses))
    else:
        lines.append("Result: pass, every clock meets its target and no hold violation is reported.")
    text = "\n".join(lines) + "\n"
    with open(args.out or os.path.join(folder, "summary.md"), "w") as handle:
        handle.write(text)
    print(text, end="")
    if misses and not args.no_fail_timing:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
