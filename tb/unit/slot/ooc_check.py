#!/usr/bin/env python3
import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: ooc_check.py REPORT_JSON TARGET_MHZ")
    path, target = sys.argv[1], float(sys.argv[2])
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL: cannot read {path}: {error}")

    clocks = report.get("fmax", {})
    if not clocks:
        sys.exit(f"FAIL: {path} has no fmax section")

    failed = False
    for name, figures in sorted(clocks.items()):
        achieved = figures.get("achieved")
        if achieved is None:
            print(f"FAIL {name}: no achieved frequency")
            failed = True
            continue
        verdict = "PASS" if achieved >= target else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {name}: {achieved:.1f} MHz against {target:.1f} MHz")

    for cell, figures in sorted(report.get("utilization", {}).items()):
        if figures.get("used"):
            print(f"  {cell}: {figures['used']} of {figures['available']}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
