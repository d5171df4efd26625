#!/usr/bin/env python3
import argparse
import pathlib
import shutil
import sys

# Each copy changes swb_sched.v by exact replacements. A replacement that
# does not match once stops the copy, so a change in the RTL cannot leave a
# copy that is silently the same as the design.
COPIES = {
    # The turnaround rule applied as a fixed idle cycle after every access:
    # every grant holds back the next one, as a full write does. No access
    # follows a write-back in the design already.
    "idle": [
        ("assign stall = |(pop_gnt & full_q);", "assign stall = |pop_gnt;"),
        ("calendar_clear = !calendar[3] && !calendar[2];", "calendar_clear = !calendar[3] && !calendar[2];"),
    ],
    # Fixed priority instead of round-robin: the pointer is reset after every
    # grant, so the lowest eligible requester wins.
    "priority": [
        ("rr_above  <= above_next;", "rr_above  <= {NREQ{1'b1}};"),
    ],
    # The scrubber waits for its turn in the round instead of going first.
    "scrub": [
        ("wire [2*NREQ:0] chain   = {elig_q, elig_q & rr_above, elig_q[SCRUB]};",
         "wire [2*NREQ:0] chain   = {elig_q, elig_q & rr_above, 1'b0};"),
    ],
    # Every write credit of a slot is also given to the next slot up.
    "credit": [
        ("wq_credit   <= w_pop;", "wq_credit   <= w_pop | {w_pop[6:0], 1'b0};"),
    ],
    # A read-modify-write keeps the bytes read from memory instead of the
    # entry's, so written data is lost.
    "merge": [
        ("merged[8*i +: 8] = dec_mask[i] ? dec_data[8*i +: 8] : rd_data[8*i +: 8];",
         "merged[8*i +: 8] = rd_data[8*i +: 8];"),
    ],
}


def main():
    parser = argparse.ArgumentParser(description="Copy rtl/ with a weakened scheduler.")
    parser.add_argument("copy", choices=sorted(COPIES))
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--rtl", type=pathlib.Path, default=pathlib.Path("rtl"))
    args = parser.parse_args()

    if args.folder.exists():
        shutil.rmtree(args.folder)
    shutil.copytree(args.rtl, args.folder)
    target = args.folder / "swb_sched.v"
    text = target.read_text()
    for old, new in COPIES[args.copy]:
        found = text.count(old)
        if found != 1:
            print(f"weak_copy: {args.copy}: '{old.strip()[:60]}' found {found} times in {target}")
            return 1
        text = text.replace(old, new)
    target.write_text(text)
    print(f"weak_copy: {args.copy} written to {args.folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
