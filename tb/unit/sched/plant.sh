#!/bin/bash
set -u
work=$1
mkdir -p "$work"

mutants=(
  "swb_sched.v|iss_hit[i] = iss_alloc && head_addr_q[i] == iss_addr;|iss_hit[i] = 1'b0;"
  "swb_sched.v|else if (pipe_kind[LAT-2] == P_RMW && i[EW-1:0] == pipe_ent[LAT-2])|else if (pipe_kind[LAT-1] == P_RMW \&\& i[EW-1:0] == pipe_ent[LAT-1])"
  "swb_sched.v|wire          dec_wb   = dec_ue ? dec_full :|wire          dec_wb   = dec_ue ? 1'b0 :"
  "swb_sched.v|(|ent_mask[dec_ent] || rd_status == 2'd1)|(rd_status == 2'd1)"
  "swb_sched_skid.v|settled <= nonempty \&\& !pop;|settled <= nonempty;"
  "swb_sched.v|rf_ack <= rf_req \& ~r_nonempty \& ~in_flight;|rf_ack <= rf_req \& ~r_nonempty;"
)

missed=0
for index in "${!mutants[@]}"; do
  IFS='|' read -r file before after <<< "${mutants[$index]}"
  before=${before//\\&/&}
  after=${after//\\&/&}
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
  if make -s sched-test SCHED_SRC="$copy" SCHED_SEEDS=1 SCHED_BUILD="$work/b$index" > "$work/m$index.log" 2>&1; then
    echo "plant $index ($file): NOT caught"
    missed=1
  else
    echo "plant $index ($file): caught, $(grep -m1 -E 'ERROR|FAIL' "$work/m$index.log")"
  fi
done
exit $missed
