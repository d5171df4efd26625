#!/bin/sh
# Runs host-test on copies of the RTL, each with one planted bug, and fails
# unless every copy fails. A bug is one or more replacements in one file,
# each of a text found exactly once.
set -u
out=${1:?usage: plant.sh OUTPUT_DIR}

plant() {
    name=$1 file=$2
    shift 2
    dir=$out/$name
    rm -rf "$dir"
    mkdir -p "$dir"
    cp rtl/swb_host.v rtl/swb_spi.v rtl/swb_host_log.v rtl/swb_clkrst.v rtl/swb_sram_io.v "$dir"/
    python3 - "$dir/$file" "$@" <<'PY' || { echo "FAIL plant $name: pattern not found in $file"; exit 1; }
import sys
path, pairs = sys.argv[1], sys.argv[2:]
if not pairs or len(pairs) % 2:
    sys.exit(1)
text = open(path).read()
for old, new in zip(pairs[0::2], pairs[1::2]):
    if text.count(old) != 1:
        sys.exit(1)
    text = text.replace(old, new)
open(path, "w").write(text)
PY
    if cmp -s "rtl/$file" "$dir/$file"; then
        echo "FAIL plant $name: $file unchanged"; exit 1
    fi
    if make --no-print-directory host-test HOST_SRC="$dir" > "$dir/make.log" 2>&1; then
        echo "FAIL plant $name: host-test passed"; exit 1
    fi
    first=$(cat "$dir"/tb_host.log "$dir"/tb_clkrst.log "$dir"/tb_host_x.log "$dir/make.log" 2>/dev/null \
            | grep -m1 -E 'ERROR|FAIL')
    echo "caught $name: $first"
}

# A request that meets a core reset is acknowledged without the error bit.
plant reset_error swb_host.v "        ack_error  <= 1'b1;" "        ack_error  <= 1'b0;"

# The late acknowledge of a read is not reported in the next frame.
plant late_status swb_spi.v "7'd3: spi_miso <= status_late;" "7'd3: spi_miso <= 1'b0;"

# A soft reset does not wait for the scheduler to go idle.
plant quiesce swb_clkrst.v "(sched_idle && soft_count >= 2)" "(soft_count >= 2)"

# irq_n has no power-up value and stays unknown until the core clock runs.
plant irq_power_up swb_host.v "    irq_n      = 1'b1;" "    irq_n      = 1'bx;"

# REMAP_ENTRY loads

# A word already in use in another entry is loaded again.
plant load_duplicate swb_host.v "          duplicate <= 1'b1;" "          duplicate <= 1'b0;"

# The check stops one entry short and never compares entry 15.
plant load_scan_short swb_host.v "scan_count <= 5'd16 &&" "scan_count < 5'd16 &&"

# A word of the reserve is put in use.
plant load_reserve swb_host.v "(load_reserve || duplicate)" "(duplicate)"

# Loads are still taken after the links are released.
plant load_after_release swb_host.v "init_done && !release_request && !copy_seen" "init_done && !copy_seen"

# A copy that commits while the load is being checked goes unseen.
plant load_commit_unseen swb_host.v \
  "copy_seen || pending_q || active_q || commit_q;" "copy_seen || pending_q || active_q;"

# A load is taken before init_done.
plant load_before_init swb_host.v "wire load_taken   = init_done && " "wire load_taken   = "

# Both state bits are stored as in use.
plant load_both_bits swb_host.v \
  "access_data[30] ? SPARE_RETIRED : access_data[31] ? SPARE_IN_USE" \
  "access_data[31] ? SPARE_IN_USE : access_data[30] ? SPARE_RETIRED"

# REMAP REGISTERS

# The core reset clears the link release.
plant release_core_reset swb_host.v "    if (rst_dev) begin
      release_request" "    if (rst) begin
      release_request"

# A write of 1 to the enable bit also clears the candidates.
plant clear_on_enable swb_host.v \
  "remap_clear <= write_remap_control && !access_data[0];" "remap_clear <= write_remap_control;"

# The refusal count wraps instead of saturating.
plant refusals_wrap swb_host.v "refusals <= saturate8(refusals);" "refusals <= refusals + 8'd1;"

# A table with retired entries and none free still reports a free spare.
plant no_spare_free swb_host.v "in_use_count + retired_count == 5'd16" "in_use_count == 5'd16"

# EVENTS, LOG AND INTERRUPTS

# A copy that met an uncorrectable word is logged as remapped.
plant copy_kind swb_host.v "evt_status == 2'd2 ? KIND_COPY_BAD : KIND_REMAPPED" "KIND_REMAPPED"

# The retired spare field is logged without its valid bit.
plant retire_field swb_host.v "evt_retire[4] ? evt_retire[3:0] : 4'd0" "evt_retire[3:0]"

# A copy's decode is not counted in EDAC_CORRECTED.
plant copy_not_counted swb_host.v \
  "wire evt_corrected     = evt_valid && evt_status == 2'd1;" \
  "wire evt_corrected     = evt_valid && evt_status == 2'd1 && !evt_copy;"

# A refused access keeps its syndrome in the log.
plant refused_syndrome swb_host.v "evt_refused ? 8'd0 : evt_syndrome" "evt_syndrome"

# A refused access in the reserve raises no interrupt.
plant refused_irq swb_host.v "irq_refused  = remap_refused || evt_refused;" "irq_refused  = remap_refused;"

# A refusal and a dropped packet are logged in the same cycle, so the drop is lost.
plant refusal_drop swb_host.v "!host_refused_pending && !refusal_pending &&" "!host_refused_pending &&"

# A refusal that finds the queue full is written over the oldest one.
plant refusal_overwrite swb_host.v "remap_refused && (!refusal_full || refusal_push)" "remap_refused"

# A refusal lost at a full queue is not counted.
plant refusal_uncounted swb_host.v "remap_log_lost <= remap_log_lost + 16'd1;" "remap_log_lost <= remap_log_lost;"

# ENTRY POINTS

# The window limit is stored unclamped.
plant window_clamp swb_host.v "access_data[23] ? RESERVE_PAGE : access_data[23:12]" "access_data[23:12]"

# The window limit resets to the top of memory.
plant window_reset swb_host.v "window_limit_page[link*12 +: 12]  <= RESERVE_PAGE;" \
  "window_limit_page[link*12 +: 12]  <= 12'h800;"

# A mailbox start on the reserve makes its access.
plant mailbox_reserve swb_host.v "wire mb_reserve = &mb_addr[19:9];" "wire mb_reserve = 1'b0;"

# TRIMS

# The phase offset is cleared by the device reset, so PLL 1 keeps its phase
# while the read-back returns to the default.
plant offset_device_reset swb_clkrst.v "  always @(posedge clk_core)
    case (step_state)" "  always @(posedge clk_core)
    if (rst_dev) phase_offset <= 7'sd0; else
    case (step_state)"

# TRIM_PHASE reads the last request instead of the hardware.
plant phase_readback swb_host.v "{trim_phase_busy, 25'd0, trim_phase}" "{trim_phase_busy, 25'd0, trim_phase_value}"

# The stepper steps the wrong way.
plant phase_direction swb_clkrst.v "phase_lead <= phase_target < phase_now;" "phase_lead <= phase_target > phase_now;"

# The device reset does not pulse LOADN, so the delays keep their taps.
plant delay_loadn swb_sram_io.v "delay_load_n <= ~rst_dev;" "delay_load_n <= 1'b1;"

# The tap count is cleared by a core reset while the delays keep their taps.
plant delay_core_reset swb_sram_io.v "    if (!delay_load_n) begin" "    if (!delay_load_n || rst_any) begin"

# REFUSALS

# A trim is taken while the initialisation runs.
plant trim_initialising swb_host.v "wire trim_refused   = bring_up_busy;" \
  "wire trim_refused   = release_request || test_busy || trim_busy;"

# A phase above 47 is taken.
plant phase_range swb_host.v "(trim_refused || access_data[5:0] > PHASE_LAST)" "(trim_refused)"

# Requests are taken after the links are released.
plant bring_up_released swb_host.v "wire bring_up_busy  = release_request || init_running" \
  "wire bring_up_busy  = init_running"

# A refused CONTROL write still sets scrub_disable.
plant control_refused_effect swb_host.v "wire control_taken = write_control && !reinit_refused;" \
  "wire control_taken = write_control;"

# A mailbox start goes ahead while the test engine is busy.
plant mailbox_engine_busy swb_host.v "wire mb_start   = mb_request && !test_busy;" "wire mb_start   = mb_request;"

# A mailbox start refused for the engine still takes its mask.
plant mailbox_refused_mask swb_host.v "if (write_mb_control && !mb_refused_busy)" "if (write_mb_control)"

# Kind 8 entries lose the written data.
plant refusal_detail swb_host.v "log_entry = {host_refused_data, KIND_HOST_REFUSED" "log_entry = {32'd0, KIND_HOST_REFUSED"

# The release reaches the links before memory_valid.
plant release_early swb_host.v "links_released <= release_request && memory_valid;" \
  "links_released <= release_request;"

echo "PASS host-test-bug"
