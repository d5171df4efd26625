#!/usr/bin/env python3
"""Random read windows for the bench host's trim scan, and the check of its choices."""
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
from swbmodel import bringup, files  # noqa: E402

SCANS = 40


def window(rng, low, high):
    phases = range(low, high + 1)
    kind = rng.choice(["window", "window", "window", "hole", "all", "none", "noise"])
    if kind == "all":
        return set(phases)
    if kind == "none":
        return set()
    if kind == "noise":
        return {p for p in phases if rng.random() < 0.5}
    first = rng.randint(low, high)
    last = rng.randint(first, min(high, first + rng.randint(0, 20)))
    passed = set(range(first, last + 1))
    if kind == "hole" and passed:
        passed.discard(rng.choice(sorted(passed)))
    return passed


def scans(seed):
    rng = random.Random(seed)
    for number in range(SCANS):
        low = rng.randint(0, 40)
        high = rng.randint(low, min(47, low + 30))
        taps = rng.sample(range(128), rng.randint(1, 4))
        counts = []
        for tap in taps:
            passed = window(rng, low, high)
            counts += [(tap, phase, 0 if phase in passed else rng.randint(1, 500))
                       for phase in range(low, high + 1)]
        yield number, low, high, taps, counts


def make(directory, seed=1):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    table, stim = [], []
    for number, low, high, taps, counts in scans(seed):
        table += [f"{number} {tap} {phase} {count}\n" for tap, phase, count in counts]
        stim += [f"W 00ff {number:08x}\n", f"T {low} {high} {len(taps)} "
                 + " ".join(map(str, taps)) + "\n", "R 0050 -\n", "R 0051 -\n"]
    (directory / "scan.tab").write_text("".join(table))
    (directory / "spi.stim").write_text("".join(stim))


def check(stim, out, seed=1):
    results = files.read_spi_scans(Path(out) / "spi.rx")
    reads = [r for r in files.read_spi_monitor(Path(out) / "spi.rx")
             if isinstance(r, files.SpiData)]
    expected = list(scans(seed))
    failures = []
    if len(results) != len(expected) or len(reads) != 2 * len(expected):
        failures.append(f"{len(results)} scans and {len(reads)} reads in spi.rx, "
                        f"expected {len(expected)} and {2 * len(expected)}")
    chosen = 0
    for (number, low, high, taps, counts), result, index in zip(expected, results, range(0, 999, 2)):
        if list(result.counts) != counts:
            failures.append(f"scan {number}: the counts in spi.rx are not those of the table")
            continue
        choice = bringup.choose(counts, low, high, taps)
        pair = (choice.tap, choice.phase) if choice else None
        if result.choice != pair:
            failures.append(f"scan {number}: the host applied {result.choice}, the rule "
                            f"chooses {pair}")
        applied = pair or (127, 23)
        if index + 1 < len(reads) and (reads[index].data, reads[index + 1].data) != applied[::-1]:
            failures.append(f"scan {number}: the trims read {reads[index].data} and "
                            f"{reads[index + 1].data} after the scan, expected {applied[::-1]}")
        chosen += choice is not None
    for failure in failures[:10]:
        print(f"FAIL {failure}")
    print(f"{'FAIL' if failures else 'PASS'} scan choices: {len(results)} scans, {chosen} with "
          f"a setting, {len(failures)} differences")
    return 1 if failures else 0


if __name__ == "__main__":
    if sys.argv[1] == "make":
        make(sys.argv[2])
        sys.exit(0)
    sys.exit(check(sys.argv[2], sys.argv[3]))
