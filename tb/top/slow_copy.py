#!/usr/bin/env python3
"""Copy rtl/ and slow its scheduler down, as a bad input for the load bars."""

import argparse
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# The judge already leaves out the grants of the last three cycles (the one
# in ARB through elig_q, gnt_q and gnt_qq), so a requester waits four cycles.
# The term goes before the semicolon that ends the statement, which may run
# over more than one line.
JUDGE = "    elig_d = elig_d & cmp_v & ~gnt_q & ~gnt_qq"
DECLARE = "  reg               hit;\n"

# Each fault: (text to add after the declarations, extra term of the judge)
FAULTS = {
    # no requester is granted again within seven cycles of its own grant
    "stream8": ("""  reg [NREQ-1:0]    slow_recent [0:3];
  integer           slow_index;

  always @(posedge clk) begin
    slow_recent[0] <= gnt_qq;
    for (slow_index = 1; slow_index < 4; slow_index = slow_index + 1)
      slow_recent[slow_index] <= slow_recent[slow_index - 1];
  end
""", " & ~(slow_recent[0] | slow_recent[1] | slow_recent[2] | slow_recent[3])"),
    # the scheduler grants in one cycle of eight
    "grant8": ("""  reg [2:0]         slow_phase = 3'd0;

  always @(posedge clk)
    slow_phase <= slow_phase + 3'd1;
""", " & {NREQ{slow_phase == 3'd7}}"),
}


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("out", help="folder of the copy, named after the fault")
    parser.add_argument("--source", default=ROOT / "rtl", help="design folder to copy")
    args = parser.parse_args(argv)
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(args.source, out)

    sched = out / "swb_sched.v"
    text = sched.read_text()
    added, term = FAULTS[args.fault]
    if text.count(JUDGE) != 1 or text.count(DECLARE) != 1:
        print(f"FAIL {sched}: the judge line or the declaration to patch is not there once")
        return 1
    end = text.index(";", text.index(JUDGE))
    text = text[:end] + term + text[end:]
    text = text.replace(DECLARE, DECLARE + "\n" + added)
    sched.write_text(text)
    print(f"{out}: swb_sched.v with fault {args.fault}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
