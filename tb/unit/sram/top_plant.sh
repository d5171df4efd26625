#!/bin/bash
set -u
work=$(realpath -m "$1")
mkdir -p "$work"
missed=0

# Replace one text in a file, which must hold it exactly $4 times.
plant() {
  python3 -c 'import sys
p, a, b, n = sys.argv[1:]
s = open(p).read()
if s.count(a) != int(n):
    sys.exit("%s: %d matches of %r" % (p, s.count(a), a))
open(p, "w").write(s.replace(a, b))' "$@"
}

# SCHEDULER WITHOUT THE TURNAROUND RULE
# Its own stop on a read after a write goes too, so that only the pins can
# tell. traffic must fail on contention at the SRAM pins.
copy=$work/rtl_noturn
rm -rf "$copy"
cp -r rtl "$copy"
plant "$copy/swb_sched.v" 'calendar_clear = !calendar[3] && !calendar[2];' 'calendar_clear = !calendar[3];' 1 &&
plant "$copy/swb_sched.v" 'assign stall = |(pop_gnt & full_q);' "assign stall = 1'b0;" 1 &&
plant "$copy/swb_sched.v" 'if (acc_valid && !acc_write && acc_write_last) begin' "if (1'b0) begin" 1 ||
  missed=1
python3 tests/run_top.py run --build "$work/noturn" --rtl "$copy" --scenario traffic > "$work/noturn.log" 2>&1
log=$work/noturn/runs/traffic-s1-verilator-rtl_noturn/sim.log
contentions=$(grep -c 'ERROR bus contention' "$log" 2> /dev/null)
if grep -q '^FAIL traffic' "$work/noturn.log" && [ "${contentions:-0}" -gt 0 ]; then
  echo "no turnaround rule: caught, $contentions contentions, $(grep -h '^TOP: errors' "$log")"
else
  echo "no turnaround rule: NOT caught (see $work/noturn.log)"
  missed=1
fi

# LATE SRAM CLOCK
# At 38 fine steps (8.80 ns) the SRAM still drives a read for 0.49 ns after
# a following write turns our drivers on at the SRAM pins. 36 steps overlap
# by only 20 ps, under the models' 50 ps. The scheduler keeps its rule, so
# traffic must fail on contention without a turnaround warning.
copy=$work/rtl_late
rm -rf "$copy"
cp -r rtl "$copy"
plant "$copy/swb_top.v" 'parameter SRAM_CLK_PHASE  = 23,' 'parameter SRAM_CLK_PHASE  = 38,' 1 || missed=1
python3 tests/run_top.py run --build "$work/late" --rtl "$copy" --scenario traffic > "$work/late.log" 2>&1
log=$work/late/runs/traffic-s1-verilator-rtl_late/sim.log
contentions=$(grep -c 'ERROR bus contention' "$log" 2> /dev/null)
warnings=$(grep -c 'WARNING' "$log" 2> /dev/null)
if grep -q '^FAIL traffic' "$work/late.log" && [ "${contentions:-0}" -gt 0 ] && [ "${warnings:-1}" -eq 0 ]; then
  echo "late SRAM clock: caught, $contentions contentions, $(grep -h '^TOP: errors' "$log")"
else
  echo "late SRAM clock: NOT caught (see $work/late.log)"
  missed=1
fi

# STUCK BITS
# sram_stuck must pass, and fail on a bench whose SRAM models ignore the S
# record. The bad bench runs from a copy of the tree, since the runner takes
# the bench from its own checkout.
if python3 tests/run_top.py run --build "$work/stuck" --scenario sram_stuck > "$work/stuck.log" 2>&1; then
  echo "sram_stuck: pass, $(grep -h '^PASS sram_stuck' "$work/stuck.log")"
else
  echo "sram_stuck: FAIL on the bench itself (see $work/stuck.log)"
  missed=1
fi
tree=$work/tree
rm -rf "$tree"
mkdir -p "$tree"
cp -r rtl tb model tests "$tree"
plant "$tree/tb/top/swb_tb_sram.sv" "chip0.stick(word, 36'd1 << position, value[0]);" ';' 1 &&
plant "$tree/tb/top/swb_tb_sram.sv" "chip1.stick(word, 36'd1 << (position - 36), value[0]);" ';' 1 ||
  missed=1
python3 "$tree/tests/run_top.py" run --build "$work/nostuck" --scenario sram_stuck > "$work/nostuck.log" 2>&1
if grep -q '^FAIL sram_stuck' "$work/nostuck.log"; then
  echo "stuck record ignored: caught, $(grep -h -m1 '^FAIL sram_stuck' "$work/nostuck.log" | cut -c1-160)"
else
  echo "stuck record ignored: NOT caught (see $work/nostuck.log)"
  missed=1
fi
exit $missed
