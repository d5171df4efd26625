#!/bin/bash
set -u
work=$1
mkdir -p "$work"

mutants=(
  "swb_sched.v#assign sel_hit[r] = sel_alloc && sel_eq_q[r];#assign sel_hit[r] = 1'b0;"
  "swb_sched.v#else if (pipe_kind[LAT-4] == P_RMW && n_ent[EW-1:0] == pipe_ent[LAT-4])#else if (pipe_kind[LAT-3] == P_RMW && n_ent[EW-1:0] == pipe_ent[LAT-3])"
  "swb_sched.v#dec_ue ? dec_full :#dec_ue ? 1'b0 :"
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
  "swb_sched.v#acc_addr        <= {sel_addr[19:4] | {16{sel_found}}, sel_found ? sel_spare : sel_addr[3:0]};#acc_addr        <= sel_addr;"
  "swb_sched.v#mrg_found <= dec_copy || pipe_found[LAT];#mrg_found <= dec_copy;"
  "swb_sched.v#      if (rst_table)#      if (rst_table || rst)"
  "swb_sched.v#      if (rst_table)#      if (1'b0)"
  "swb_sched.v#wire sel_refused = (&sel_addr[19:9]) &&#wire sel_refused = 1'b0 &&"
  "swb_sched.v#wire          dec_wb   = dec_ref ? 1'b0 :#wire          dec_wb   = dec_ref ? 1'b1 :"
  "swb_sched.v#evt_status    <= dec_ref ? 2'd3 : rd_status;#evt_status    <= rd_status;"
  "swb_sched.v#dec_copy ? 1'b1 :#dec_copy ? rd_status == 2'd1 :"
  "swb_sched.v#enc_check <= mrg_check ^ {1'b0, {7{mrg_mark}}};#enc_check <= mrg_check;"
  "swb_sched.v#wire [63:0] mrg_final = mrg_mark ? mrg_raw : mrg_word;#wire [63:0] mrg_final = mrg_word;"
  "swb_sched.v#else if (table_commit && copy_retire[4] && n_tab[3:0] == copy_retire[3:0])#else if (1'b0)"
  "swb_sched.v#for (i = 15; i >= 0; i = i - 1)#for (i = 0; i < 16; i = i + 1)"
  "swb_sched.v#mrg_spare <= dec_copy ? copy_spare : pipe_spare[LAT];#mrg_spare <= pipe_spare[LAT];"
  "swb_sched.v#copy_active <= 1'b1;#copy_active <= 1'b0;"
  "swb_sched.v#remap_load && n_tab[3:0] == remap_load_index#remap_load && n_tab[3:0] == 4'd0"
  "swb_sched.v#evt_copy      <= dec_rmw && dec_copy;#evt_copy      <= 1'b0;"
  "swb_sched.v#evt_retire    <= copy_retire;#evt_retire    <= 5'd0;"
  "swb_sched.v#evt_wb        <= dec_rmw && dec_wb;#evt_wb        <= dec_rmw;"
  "swb_sched.v#if ((sel_read || sel_alloc) && (spare_hit & (spare_hit - 16'd1)) != 16'd0) begin#if (1'b0) begin"
  "swb_sched.v#if (sel_copy_go && copy_active) begin#if (1'b0) begin"
  "swb_sched.v#if (sel_copy_go && !free_any) begin#if (1'b0) begin"
  "swb_sched.v#rr_err        <= dec_ue || dec_ref;#rr_err        <= dec_ue;"
  "swb_sched.v#evt_wb        <= dec_rmw && dec_wb;#evt_wb        <= dec_rmw && (|dec_mask || rd_status == 2'd1);"
)

# A second argument limits the run to the listed plants.
only=${2:-}

missed=0
for index in "${!mutants[@]}"; do
  if [ -n "$only" ] && [[ " $only " != *" $index "* ]]; then
    continue
  fi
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
    # The stop cases print their own expected ERROR lines, so the first
    # ERROR after the last of those names the check that caught the plant.
    found=$(awk '/^ERROR/ { if (!first) first = $0 } /^PASS .* stopped:/ { first = "" } END { print first }' "$work/m$index.log")
    echo "plant $index ($file): caught, ${found:-no ERROR line} ($(grep -E '^FAIL' "$work/m$index.log" | tail -1))"
  fi
  # Keep the log only, since every copy builds two simulators.
  rm -rf "$copy" "$work/b$index"
done
exit $missed
