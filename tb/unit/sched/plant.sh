#!/bin/bash
set -u
work=$1
mkdir -p "$work"

mutants=(
  "swb_sched.v#assign sel_hit[r] = sel_alloc && sel_eq_q[r];#assign sel_hit[r] = 1'b0;"
  "swb_sched.v#else if (pipe_kind[LAT-4] == P_RMW && n_ent[EW-1:0] == pipe_ent[LAT-4])#else if (pipe_kind[LAT-3] == P_RMW && n_ent[EW-1:0] == pipe_ent[LAT-3])"
  "swb_sched.v#wire          dec_wb   = dec_ue ? dec_full :#wire          dec_wb   = dec_ue ? 1'b0 :"
  "swb_sched.v#(|dec_mask || rd_status == 2'd1)#(rd_status == 2'd1)"
  "swb_sched.v#elig_q <= elig_d & ~(gnt & ~{NREQ{stall}});#elig_q <= elig_d;"
  "swb_sched.v#rf_ack <= rf_qq & ~r_nonempty & ~in_flight;#rf_ack <= rf_qq & ~r_nonempty;"
  "swb_sched.v#hit = |hv || sel_hit[i];#hit = |hv;"
  "swb_sched.v#wire [NREQ-1:0] taken = pop_gnt & ~kill;#wire [NREQ-1:0] taken = pop_gnt;"
  "swb_sched.v#& ~gnt_q & ~gnt_qq &#& ~gnt_q &"
  "swb_sched.v#assign stall = |(pop_gnt & full_q);#assign stall = 1'b0;"
  "swb_sched.v#calendar_clear = !calendar[3] && !calendar[2];#calendar_clear = !calendar[3];"
  "swb_sched.v#shared_open  <= {turn_next, !turn_next} & {2{skip_next == 2'd0}};#shared_open  <= {2{skip_next == 2'd0}};"
  "swb_sched.v#      skip_next = 2'd2;#      skip_next = 2'd0;"
  "swb_sched.v#if (!stall && !elig_q[SCRUB] && |elig_q)#if (!stall && |elig_q)"
  "swb_sched.v#else if (!(|present[15:0]))#else if (1'b0)"
)

missed=0
for index in "${!mutants[@]}"; do
  IFS='#' read -r file before after <<< "${mutants[$index]}"
  copy="$work/m$index"
  rm -rf "$copy"
  cp -r rtl "$copy"
  python3 -c 'import sys; p, a, b = sys.argv[1:]; s = open(p).read(); open(p, "w").write(s.replace(a, b, 1))' \
    "$copy/$file" "$before" "$after"
  if cmp -s "rtl/$file" "$copy/$file"; then
    echo "plant $index: pattern not found in $file"
    missed=1
    continue
  fi
  if ! verilator --lint-only -Wno-fatal -I"$copy" --top-module swb_sched "$copy/swb_sched.v" \
      "$copy/swb_sched_skid.v" "$copy/swb_sched_eq.v" "$copy/swb_secded_enc.v" > "$work/m$index.lint" 2>&1; then
    echo "plant $index: does not build"
    missed=1
    continue
  fi
  if make -s sched-test SCHED_SRC="$copy" SCHED_SEEDS=1 SCHED_BUILD="$work/b$index" > "$work/m$index.log" 2>&1; then
    echo "plant $index ($file): NOT caught"
    missed=1
  else
    echo "plant $index ($file): caught, $(grep -m1 -E 'ERROR|FAIL' "$work/m$index.log")"
  fi
done
exit $missed
