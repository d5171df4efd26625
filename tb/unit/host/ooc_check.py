#!/usr/bin/env python3
import json
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: ooc_check.py REPORT_JSON CLOCK=MHZ [CLOCK=MHZ ...]")
    path = sys.argv[1]
    targets = {}
    for argument in sys.argv[2:]:
        name, _, value = argument.partition("=")
        try:
            targets[name] = float(value)
        except ValueError:
            sys.exit(f"FAIL: bad target {argument}")

    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL: cannot read {path}: {error}")

    clocks = report.get("fmax")
    if not clocks:
        sys.exit(f"FAIL: {path} has no fmax section")

    # Every target clock must be reported, and every reported clock must have a target.
    failed = False
    for name in sorted(set(targets) | set(clocks)):
        if name not in clocks:
            print(f"FAIL {name}: not in the report")
            failed = True
            continue
        if name not in targets:
            print(f"FAIL {name}: no target given")
            failed = True
            continue
        achieved = clocks[name].get("achieved")
        if achieved is None:
            print(f"FAIL {name}: no achieved frequency")
            failed = True
            continue
        verdict = "PASS" if achieved >= targets[name] else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {name}: {achieved:.1f} MHz against {targets[name]:.1f} MHz")

    for cell, figures in sorted(report.get("utilization", {}).items()):
        if figures.get("used"):
            print(f"  {cell}: {figures['used']} of {figures['available']}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
