#!/usr/bin/env python3
"""Planted-bug check: draw faults into a committed table, then prove each is caught.

draw  appends rows to the table (never rewrites or removes one).
run   plants each row's fault in a copy of the tree and runs the row's check,
      which must fail. A row whose anchor line cannot be found fails the run.
"""
import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import time

TABLE = "tests/cases/planted_bugs.tsv"
FIELDS = ["id", "file", "anchor", "operator", "before", "after", "check", "note"]

# OPERATORS
# Each operator rewrites the first match of its pattern in the anchor line.
OPERATORS = {
    "eq_to_ne": (r"==", "!="),
    "ne_to_eq": (r"!=", "=="),
    "and_to_or": (r"&&", "||"),
    "or_to_and": (r"\|\|", "&&"),
    "bit_and_to_or": (r"(?<![&|])&(?![&|=])", "|"),
    "negate_condition": (r"\bif \(", "if (!"),
    "plus_to_minus": (r"(?<=\w) \+ (?=\w)", " - "),
    "one_to_zero": (r"1'b1", "1'b0"),
    "zero_to_one": (r"1'b0", "1'b1"),
    "lt_to_le": (r" < ", " <= "),
    "ge_to_gt": (r" >= ", " > "),
    "invert_rhs": (r"<= (?!\{)", "<= ~"),
}

CONSTRAINT_OPERATORS = {
    "lvds_to_lvcmos": (r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25"),
    "slow_clock": (r"\b(\d+) MHZ", r"\g<1>0 MHZ"),
    "lvcmos25_to_33": (r"IO_TYPE=LVCMOS25", "IO_TYPE=LVCMOS33"),
}

# Checks per source file; the first matching prefix wins.
CHECKS = [
    ("flow/", "make constraints-check"),
    ("rtl/swb_sched", "make sched-test"),
    ("rtl/swb_sram", "make sram-test"),
    ("rtl/swb_scrub", "make sram-test"),
    ("rtl/swb_fixq", "make sram-test"),
    ("rtl/swb_dl", "make dl-test"),
    ("rtl/swb_clkrst", "make host-test"),
    ("rtl/swb_link", "make link-test"),
    ("rtl/swb_afifo", "make link-test"),
    ("rtl/swb_upset_cross", "make link-test"),
    ("rtl/swb_slot", "make slot-test"),
    ("rtl/swb_port", "make slot-test"),
    ("rtl/swb_oq", "make slot-test"),
    ("rtl/swb_crc16", "make slot-test"),
    ("rtl/swb_host", "make host-test"),
    ("rtl/swb_spi", "make host-test"),
    ("rtl/", "make top-smoke"),
]


def check_for(path):
    for prefix, check in CHECKS:
        if path.startswith(prefix):
            return check
    raise SystemExit("plant: no check for %s" % path)


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as handle:
        rows = list(csv.DictReader((l for l in handle if not l.startswith("#")), delimiter="\t"))
    for row in rows:
        if set(row) != set(FIELDS):
            raise SystemExit("plant: malformed row %r" % row)
    return rows


def write_table(rows):
    os.makedirs(os.path.dirname(TABLE), exist_ok=True)
    with open(TABLE, "w", newline="") as handle:
        handle.write("# Planted faults. Rows are only ever added; see scripts/plant.py.\n")
        writer = csv.DictWriter(handle, fieldnames=FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow(row)


def code_lines(path):
    comment = False
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if comment:
            if "*/" in text:
                comment = False
            continue
        if text.startswith("/*"):
            comment = "*/" not in text
            continue
        if not text or text.startswith("//") or text.startswith("#") or text.startswith("`"):
            continue
        yield number, line.rstrip("\n")


def draw(args):
    rows = read_table()
    taken = {(r["file"], r["anchor"]) for r in rows}
    rng = random.Random(args.seed)
    next_id = 1 + max([int(r["id"]) for r in rows] or [0])
    added = 0
    for path in args.files:
        operators = CONSTRAINT_OPERATORS if path.startswith("flow/") else OPERATORS
        candidates = []
        for number, line in code_lines(path):
            text = line.strip()
            if (path, text) in taken:
                continue
            # an anchor must be unique in its file to be found again
            if sum(1 for _, other in code_lines(path) if other.strip() == text) != 1:
                continue
            for name, (pattern, _) in operators.items():
                if re.search(pattern, text):
                    candidates.append((text, name))
        if not candidates:
            raise SystemExit("plant: nothing to draw in %s" % path)
        text, name = rng.choice(candidates)
        pattern, replacement = operators[name]
        after = re.sub(pattern, replacement, text, count=1)
        rows.append(dict(id=str(next_id), file=path, anchor=text, operator=name, before=text,
                         after=after, check=check_for(path), note=""))
        print("drew %d: %s: %s -> %s" % (next_id, path, text, after))
        next_id += 1
        added += 1
    write_table(rows)
    print("%d rows added, %d in the table" % (added, len(rows)))


def plant(row, root):
    path = os.path.join(root, row["file"])
    if not os.path.exists(path):
        return "file %s is missing" % row["file"]
    lines = open(path).read().split("\n")
    matches = [i for i, line in enumerate(lines) if line.strip() == row["anchor"]]
    if len(matches) != 1:
        return "anchor found %d times in %s" % (len(matches), row["file"])
    index = matches[0]
    indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = indent + row["after"]
    open(path, "w").write("\n".join(lines))
    return None


def run(args):
    rows = read_table()
    if not rows:
        raise SystemExit("plant: the table %s is empty" % TABLE)
    if args.only:
        rows = [r for r in rows if r["id"] in args.only.split(",")]
    caught = missed = 0
    base = os.path.abspath(args.work)
    for row in rows:
        if row["note"].startswith("equivalent"):
            print("bug %s: listed as %s, not run" % (row["id"], row["note"]))
            continue
        root = os.path.join(base, "bug%s" % row["id"])
        shutil.rmtree(root, ignore_errors=True)
        shutil.copytree(".", root, symlinks=True,
                        ignore=shutil.ignore_patterns("build", ".git", "__pycache__"))
        os.makedirs(os.path.join(root, "build"), exist_ok=True)
        problem = plant(row, root)
        if problem:
            print("bug %s: cannot plant: %s" % (row["id"], problem))
            missed += 1
            continue
        started = time.time()
        try:
            with open(os.path.join(root, "check.log"), "w") as log:
                result = subprocess.run(row["check"] + " BUILD=build", shell=True, cwd=root,
                                        stdout=log, stderr=subprocess.STDOUT,
                                        timeout=args.timeout)
        except subprocess.TimeoutExpired:
            print("bug %s: check timed out after %d s, not counted as caught" % (row["id"], args.timeout))
            missed += 1
            continue
        seconds = time.time() - started
        if result.returncode != 0:
            caught += 1
            print("bug %s: caught by '%s' in %.0f s" % (row["id"], row["check"], seconds))
        else:
            missed += 1
            print("bug %s: MISSED by '%s' (%s: %s)" % (row["id"], row["check"], row["file"], row["after"]))
    print("%d passed, %d failed" % (caught, missed))
    return 0 if missed == 0 else 1


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    p_draw = sub.add_parser("draw")
    p_draw.add_argument("--seed", type=int, required=True)
    p_draw.add_argument("files", nargs="+")
    p_run = sub.add_parser("run")
    p_run.add_argument("--work", default="build/plant")
    p_run.add_argument("--only", default="")
    p_run.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
