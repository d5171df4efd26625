#!/usr/bin/env python3
"""Growth of the scheduler between two out-of-context builds, against a tenth."""
import argparse
import re
import sys

CELLS = ("LUT4", "TRELLIS_FF", "TRELLIS_DPR16X4")
FMAX = re.compile(r"Max frequency for clock '[^']+': ([\d.]+) MHz")


def cells(path):
    with open(path) as handle:
        text = handle.read()
    counts = {}
    for name in CELLS:
        match = re.search(r"^\s+(\d+)\s+%s$" % name, text, re.M)
        if not match:
            raise SystemExit("FAIL sched-growth: no %s count in %s" % (name, path))
        counts[name] = int(match.group(1))
    return counts


def fmax(path):
    with open(path) as handle:
        found = FMAX.findall(handle.read())
    if not found:
        raise SystemExit("FAIL sched-growth: no clock figure in %s" % path)
    return float(found[-1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="stat.txt of the earlier build")
    parser.add_argument("--after", required=True, help="stat.txt of the new build")
    parser.add_argument("--logs", nargs="+", required=True, help="nextpnr logs of the new build, one a seed")
    parser.add_argument("--limit", type=float, default=0.10)
    parser.add_argument("--clock", type=float, default=120.0)
    args = parser.parse_args()

    before, after = cells(args.before), cells(args.after)
    growth = after["LUT4"] - before["LUT4"]
    share = growth / before["LUT4"]
    allowed = int(args.limit * before["LUT4"])
    clocks = [fmax(log) for log in args.logs]
    for name in CELLS:
        print("%-16s %7d %7d %+7d" % (name, before[name], after[name], after[name] - before[name]))
    print("seeds MHz        %s" % " ".join("%.2f" % value for value in clocks))

    met_size = growth <= allowed
    met_clock = min(clocks) >= args.clock
    print("%s scheduler growth: %d to %d LUT4, %+d (%.1f%%) against %d (%.0f%%)" % (
        "PASS" if met_size else "FAIL", before["LUT4"], after["LUT4"], growth, 100 * share, allowed,
        100 * args.limit))
    print("%s scheduler clock: worst %.2f MHz of %d seeds against %.0f MHz" % (
        "PASS" if met_clock else "FAIL", min(clocks), len(clocks), args.clock))
    return 0 if met_size and met_clock else 1


if __name__ == "__main__":
    sys.exit(main())
