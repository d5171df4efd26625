#!/bin/bash
set -u
mode=$1
work=$(realpath -m "$2")
mkdir -p "$work"
missed=0
scenario=smoke

# Replace one text in a file, which must hold it exactly once.
plant() {
  python3 -c 'import sys
p, a, b = sys.argv[1:]
s = open(p).read()
if s.count(a) != 1:
    sys.exit("%s: %d matches of %r" % (p, s.count(a), a))
open(p, "w").write(s.replace(a, b))' "$@"
}

# A copy of rtl/ with another static phase and tap count
pair_copy() {
  local copy=$work/rtl_p$1_t$2
  rm -rf "$copy"
  cp -r rtl "$copy"
  plant "$copy/swb_top.v" 'parameter SRAM_CLK_PHASE  = 23,' "parameter SRAM_CLK_PHASE  = $1," &&
  plant "$copy/swb_top.v" 'parameter SRAM_DQ_DELAY   = 127,' "parameter SRAM_DQ_DELAY   = $2," || return 1
  echo "$copy"
}

# Run one case; the sim.log path goes to stdout. The benches are built in the
# usual folder, each copy of rtl/ under its own name.
run() {
  local name=$1; shift
  python3 tests/run_top.py run --scenario $scenario --out "$work/$name" "$@" > "$work/$name.log" 2>&1
  echo "$work/$name/sim.log"
}

contentions() {
  grep -h "^SRAM: $2 pins:" "$1" 2> /dev/null | sed 's/.*pins: \([0-9]*\) contentions.*/\1/'
}

report() {
  echo "  $(grep -h '^SRAM: SRAM pins:' "$1" 2> /dev/null | cut -c7-)"
  echo "  $(grep -h '^SRAM: FPGA pins:' "$1" 2> /dev/null | cut -c7-)"
}

# Both pins must report, with no contention.
clean() {
  [ "$(contentions "$1" SRAM)" = 0 ] && [ "$(contentions "$1" FPGA)" = 0 ]
}

case $mode in

# PAST THE HAND-OVER BOUND
# The nominal board at 32 steps (7.41 ns), past the bound of 25 steps, fights
# for 0.30 ns at the FPGA pins and keeps 0.90 ns at the SRAM pins. At 31 steps
# with 0.58 ns flight the fight is 25 ps, which a 50 ps window let pass.
late-phase)
  for run in "32 0.30" "31 0.025 +board_flight_ps=580"; do
    set -- $run
    copy=$(pair_copy $1 127) || { missed=1; continue; }
    board=$work/board_p$1.txt
    echo "${3:-}" > "$board"
    log=$(run late_p$1 --rtl "$copy" --board "$board")
    fpga=$(contentions "$log" FPGA)
    sram=$(contentions "$log" SRAM)
    if grep -q "^FAIL $scenario" "$work/late_p$1.log" && [ "${fpga:-0}" -gt 0 ] && [ "$sram" = 0 ] &&
       ! grep -q 'WARNING' "$log"; then
      echo "phase $1 steps ${3:-}: fails as required, $(grep -m1 'contention at the FPGA' "$log" | cut -c1-140)"
    else
      echo "phase $1 steps ${3:-}: NOT failed at the FPGA pins alone (see $work/late_p$1.log)"
      missed=1
    fi
    report "$log"
  done
  ;;

# OFF-NOMINAL BOARD
# The release 3.1 pair must fail reads with no fight, and the script's pair
# for this board must pass with no fight at either pins.
late-read)
  board=tests/cases/board_late_read.txt
  log=$(run late_read_p23 --board $board)
  if grep -q "^FAIL $scenario" "$work/late_read_p23.log" && clean "$log"; then
    echo "board_late_read at 23 steps, 127 taps: fails as required, $(grep -h -m1 '^FAIL' "$work/late_read_p23.log" | cut -c1-200)"
  else
    echo "board_late_read at 23 steps, 127 taps: NOT failed on reads alone (see $work/late_read_p23.log)"
    missed=1
  fi
  report "$log"
  pair=$(python3 scripts/sram_margins.py --board $board | sed -n 's/^PASS board .*best pair \([0-9]*\) steps, \([0-9]*\) taps.*/\1 \2/p')
  if [ -z "$pair" ]; then
    echo "board_late_read: the margin script names no pair"
    exit 1
  fi
  set -- $pair
  copy=$(pair_copy $1 $2) || exit 1
  log=$(run late_read_p$1 --rtl "$copy" --board $board)
  if grep -q "^PASS $scenario" "$work/late_read_p$1.log" && clean "$log"; then
    echo "board_late_read at $1 steps, $2 taps: passes, $(grep -h "^PASS $scenario" "$work/late_read_p$1.log" | sed 's/.*: PASS [^:]*: //')"
  else
    echo "board_late_read at $1 steps, $2 taps: FAILED (see $work/late_read_p$1.log)"
    missed=1
  fi
  report "$log"
  ;;

# PLANTED FAULTS
# Each must change what the SRAMs store or return, so the normal run fails.
# smoke keeps to the first 1,024 words, where address line 12 stuck at 0
# passed unchanged, so the address faults sit on lines 0 to 9.
faults)
  for fault in fault_dq=5:1 fault_dq=70:0 fault_addr=3:1 fault_addr=2:0:1 \
               fault_short=4:5:and fault_short=9:10:or fault_bw=2; do
    name=${fault//[=:]/_}
    echo "+$fault" > "$work/$name.txt"
    log=$(run $name --board "$work/$name.txt")
    if grep -q "^FAIL $scenario" "$work/$name.log" && grep -q '^SRAM: fault planted' "$log"; then
      echo "+$fault: caught, $(grep -h -m1 '^FAIL' "$work/$name.log" | cut -c1-160)"
    else
      echo "+$fault: NOT caught (see $work/$name.log)"
      missed=1
    fi
  done
  ;;

*)
  echo "unknown mode $mode"
  exit 2
  ;;
esac
exit $missed
