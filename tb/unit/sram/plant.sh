#!/bin/bash
set -u
work=$1
mkdir -p "$work"

# file#text#replacement[#target], with \n in the texts for a line break.
# The target defaults to sram-test.
mutants=(
  "swb_sram_io.v#dq_out <= wdata_2;#dq_out <= wdata_1;"
  "swb_sram_io.v#drive_2 <= drive_1;#drive_2 <= drive_1 & ~rst_any;"
  "swb_sram_io.v#oe_n_reg <= drive_2;#oe_n_reg <= 1'b0;"
  "swb_sram_core.v#acc_valid & ~acc_write}#acc_valid}"
  "swb_scrub.v#timer <= timer + 1'b1;#timer <= timer + 2'd2;"
  "swb_fixq.v#candidate && !same_tail && (!full#candidate && (!full"
  "swb_sram.v#write_before <= io_valid & io_write & ~(rst#write_before <= io_valid & io_write & (rst"

  # remap policy
  "swb_remap_policy.v#armed_now[i] && count_now[i] >= cmp_below#armed_now[i] && count_now[i] > cmp_below#sram-policy"
  "swb_remap_policy.v#rearm  = cmp_valid && cmp_wb &&#rearm  = cmp_valid &&#sram-policy"
  "swb_remap_policy.v#from_downlink = VARIANT == \"B\" &&#from_downlink = 1'b0 &&#sram-policy"
  "swb_remap_policy.v#expired[e]  <= window != 8'd0 && age_next[e] >= window;#expired[e]  <= window != 8'd0 && age_next[e] > window;#sram-policy"
  "swb_remap_policy.v#if (!lower_now[i][j])#if (lower_now[i][j])#sram-policy"
  "swb_remap_policy.v#if (stale[j] && ahead_now[j][i])#if (1'b0 && ahead_now[j][i])#sram-policy"
  "swb_remap_policy.v#cmp_free > wait_count + store + active#cmp_free > active#sram-policy"
  "swb_remap_policy.v#if (wait_valid[m] && wait_addr[m] == in_addr)#if (1'b0 && wait_addr[m] == in_addr)#sram-policy"
  "swb_remap_policy.v#(cmp_same ? last_entry : 8'd0)#8'd0#sram-policy"
  "swb_remap_policy.v#copy_valid <= |wait_valid && !active && !copy_taken;#copy_valid <= |wait_valid && !copy_taken;#sram-policy"
  "swb_fixq.v#offer_copy <= copy_valid && (empty || fix_ready);#offer_copy <= copy_valid && empty;#sram-policy"
  "swb_remap_policy.v#      wait_count <= 5'd0;#      wait_count <= wait_count;#sram-policy"
  "swb_remap_policy.v#    if (rst || cmp_clear)\n      cand_valid <= 8'd0;#    if (rst)\n      cand_valid <= 8'd0;#sram-policy"
  "swb_remap_policy.v#in_addr == SCRUB_LAST[19:0]#in_addr == 20'd0#sram-policy"
  "swb_remap_policy.v#in_timer_tick <= &timer;#in_timer_tick <= &timer[TIMER_BITS-2:0];#sram-policy"
  "swb_remap_policy.v#in_valid && in_enable && !in_copy &&#in_valid && in_enable &&#sram-policy"
  "swb_remap_policy.v#in_valid && in_enable && !in_copy &&#in_valid && !in_copy &&#sram-policy"
  "swb_remap_policy.v#active && !in_commit && active_addr == in_addr#active && active_addr == in_addr#sram-policy"

  # test engine and memory_valid
  "swb_sram_test.v#K_DQ:    test_fail_dq <= test_fail_dq | sample_xor;#K_DQ:    test_fail_dq <= test_fail_dq | {8'd0, sample_xor[63:0]};#sram-engine"
  "swb_sram_test.v#  always @(posedge clk)\n    if (mark_pipe[RETURN_CYCLES-1])\n      sample_word <= rd_word;#  wire [63:0] plant_data;\n  swb_secded_dec u_plant_dec (.data_in (rd_word[63:0]), .check_in (rd_word[71:64]), .data_out (plant_data), .syndrome (), .corrected (), .uncorrectable ());\n  always @(posedge clk)\n    if (mark_pipe[RETURN_CYCLES-1])\n      sample_word <= {rd_word[71:64], plant_data};#sram-engine"
  "swb_sram_test.v#next_data     = tag_of(next_addr);#next_data     = tag_of(20'd0);#sram-engine"
  "swb_sram_test.v#READ_CYCLES  = 8,   // repeated reads of one word\n  parameter integer READ_SAMPLE  = 4#READ_CYCLES  = 1,   // repeated reads of one word\n  parameter integer READ_SAMPLE  = 0#sram-engine"
  "swb_sram_test.v#parameter integer GUARD_CYCLES = 2,#parameter integer GUARD_CYCLES = 0,#sram-engine"
  "swb_scrub.v#if (rst_dev || engine_start || reinit_now)#if (rst_dev || reinit_now)#sram-engine"
  "swb_scrub.v#    if (rst_dev)\n      reinit <= 1'b0;#    if (rst_dev || rst)\n      reinit <= 1'b0;#sram-engine"
  "swb_scrub.v#if (initialising || !memory_valid || tick)#if (initialising || tick)#sram-engine"
  "swb_sram.v#    .acc_valid      (acc_valid),#    .acc_valid      (io_valid),#sram-engine"
)

# PLANTS (for example "7 8 9") runs a subset.
missed=0
for index in ${PLANTS:-${!mutants[@]}}; do
  if [ -z "${mutants[$index]+set}" ]; then
    echo "plant $index: no such plant"
    missed=1
    continue
  fi
  IFS='#' read -r file before after target <<< "${mutants[$index]}"
  target=${target:-sram-test}
  copy="$work/m$index"
  rm -rf "$copy"
  cp -r rtl "$copy"
  python3 -c 'import sys
p, a, b = sys.argv[1:]
a, b = (t.replace("\\n", "\n") for t in (a, b))
s = open(p).read()
open(p, "w").write(s.replace(a, b, 1))' "$copy/$file" "$before" "$after"
  if cmp -s "rtl/$file" "$copy/$file"; then
    echo "plant $index: pattern not found in $file"
    missed=1
    continue
  fi
  if make -s "$target" SRAM_SRC="$copy" SRAM_SEEDS=1 SRAM_BUILD="$work/b$index" > "$work/m$index.log" 2>&1; then
    echo "plant $index ($file): NOT caught by $target"
    missed=1
  elif grep -q -E '(: error: |syntax error|Unknown module type)' "$work/m$index.log"; then
    echo "plant $index ($file): does not build"
    missed=1
  else
    found=$(grep -m1 -h -E '^(ERROR|FAIL [^c]|  )' "$work/b$index/sim/seed1.log" \
      "$work/b$index/policy/A.log" "$work/b$index/policy/A.check" \
      "$work/b$index/policy/B.log" "$work/b$index/policy/B.check" "$work/b$index"/engine/*.log \
      "$work/m$index.log" 2>/dev/null \
      | head -1)
    echo "plant $index ($file): caught by $target, ${found:0:160}"
  fi
  rm -rf "$copy" "$work/b$index"/*/*.vvp "$work/b$index"/*/*.trc
done
exit $missed
