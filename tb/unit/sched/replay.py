#!/usr/bin/env python3
"""Replay a scheduler issue trace against the testbench's SRAM access log."""
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
from swbmodel import check, files, replay  # noqa: E402


# The testbench drives the fix queue itself, so a fix needs no corrected read
WAIVED = {"trace.fix_cause"}


def main(trace, log, *options):
    # A case that resets the core in a copy cuts entries that were granted
    unknown = [o for o in options if o != "--async-resets"]
    if unknown:
        print(f"FAIL replay: unknown option {unknown[0]}")
        return 1
    checks = check.Checks()
    replay.Replay(files.read_trace(trace), files.read_sram_log(log), checks,
                  async_resets="--async-resets" in options).run()
    shown = [m for m in checks.messages if m.split(":")[0] not in WAIVED]
    for message in shown[:20]:
        print(message)
    passed = sum(checks.passed.values())
    failed = sum(n for name, n in checks.failed.items() if name not in WAIVED)
    if passed == 0 or failed:
        print(f"FAIL replay {trace}: {passed} checks passed, {failed} failed")
        return 1
    print(f"PASS replay {trace}: {passed} checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
