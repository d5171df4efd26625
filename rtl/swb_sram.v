// SRAM controller: pin interface, SEC-DED read path, scrubber, fix queue, remap policy and test engine.
module swb_sram #(
  parameter SRAM_RD_LATENCY = 6,
  parameter INIT_WORDS      = 1 << 20,
  parameter SCRUB_WORDS     = 1 << 20,
  parameter SCRUB_INTERVAL  = 256,
  parameter FIX_DEPTH       = 8,
  parameter VARIANT         = "A",
  parameter TIMER_BITS      = 28,     // remap tick of 2^28 cycles
  parameter SRAM_DQ_DELAY   = 127     // DELAYF taps on the DQ inputs after a device reset
) (
  input  wire        clk,
  input  wire        clk_sram_out,
  input  wire        rst_dev,
  input  wire        rst,

  // scheduler access and read return
  input  wire        acc_valid,
  input  wire        acc_write,
  input  wire [19:0] acc_addr,
  input  wire [71:0] acc_wdata,
  output wire        rd_valid,
  output wire [63:0] rd_data,
  output wire [7:0]  rd_check,
  output wire [7:0]  rd_syndrome,
  output wire [1:0]  rd_status,

  // scrubber and fix queue requesters
  output wire        scrub_valid,
  output wire [19:0] scrub_addr,
  output wire        scrub_init,
  input  wire        scrub_ready,
  output wire        fix_valid,
  output wire [19:0] fix_addr,
  output wire        fix_copy,
  input  wire        fix_ready,

  // decoded access events
  input  wire        evt_valid,
  input  wire [19:0] evt_addr,
  input  wire [1:0]  evt_status,
  input  wire [4:0]  evt_requester,
  input  wire        evt_copy,
  input  wire        evt_wb,

  // remap
  input  wire        remap_enable,
  input  wire [19:0] remap_policy,
  input  wire        remap_clear,
  output wire        remap_refused,
  output wire [19:0] remap_refused_addr,
  output wire [4:0]  remap_refused_requester,
  output wire        remap_pending,
  input  wire [351:0] remap_table,
  input  wire        copy_commit,

  // DQ delay trim
  input  wire        trim_delay_write,
  input  wire [6:0]  trim_delay_value,
  output wire [6:0]  trim_delay,
  output wire        trim_delay_busy,

  // host
  input  wire        scrub_disable,
  input  wire        reinit_start,
  output wire        init_done,
  output wire        memory_valid,
  output wire        init_running,
  output wire [31:0] scrub_passes,
  output wire [19:0] scrub_position,
  output wire [15:0] fix_dropped,

  // test engine
  input  wire        test_start,
  input  wire        test_pattern,
  input  wire [19:0] test_first,
  input  wire [19:0] test_last,
  input  wire [31:0] test_seed,
  output wire        test_busy,
  output wire        test_line_done,
  output wire        test_pattern_done,
  output wire [71:0] test_fail_dq,
  output wire [19:0] test_fail_addr,
  output wire [10:0] test_fail_control,
  output wire [31:0] test_mismatch,
  output wire        engine_hold,
  input  wire        sched_idle,

  // SRAM pins
  output wire [1:0]  sram_clk,
  output wire [19:0] sram_a,
  inout  wire [71:0] sram_dq,
  output wire [7:0]  sram_bw_n,
  output wire        sram_ce_n,
  output wire        sram_we_n,
  output wire        sram_adv,
  output wire        sram_oe_n
);

  wire [71:0] rd_word;

  // TEST ENGINE
  wire        engine_start;
  wire        bus_own;
  wire        bus_valid;
  wire        bus_write;
  wire [19:0] bus_addr;
  wire [71:0] bus_wdata;
  wire [7:0]  bus_lanes;

  swb_sram_test u_test (
    .clk               (clk),
    .rst_dev           (rst_dev),
    .rst               (rst),
    .test_start        (test_start),
    .test_pattern      (test_pattern),
    .test_first        (test_first),
    .test_last         (test_last),
    .test_seed         (test_seed),
    .init_running      (init_running),
    .engine_start      (engine_start),
    .test_busy         (test_busy),
    .test_line_done    (test_line_done),
    .test_pattern_done (test_pattern_done),
    .test_fail_dq      (test_fail_dq),
    .test_fail_addr    (test_fail_addr),
    .test_fail_control (test_fail_control),
    .test_mismatch     (test_mismatch),
    .engine_hold       (engine_hold),
    .sched_idle        (sched_idle),
    .bus_own           (bus_own),
    .bus_valid         (bus_valid),
    .bus_write         (bus_write),
    .bus_addr          (bus_addr),
    .bus_wdata         (bus_wdata),
    .bus_lanes         (bus_lanes),
    .rd_word           (rd_word)
  );

  // BUS SELECT
  // The engine's reads reach only its own compare. The read return and the
  // event path follow the scheduler's accesses alone.
  wire        io_valid = bus_own ? bus_valid : acc_valid;
  wire        io_write = bus_own ? bus_write : acc_write;
  wire [19:0] io_addr  = bus_own ? bus_addr  : acc_addr;
  wire [71:0] io_wdata = bus_own ? bus_wdata : acc_wdata;
  wire [7:0]  io_lanes = bus_own ? bus_lanes : 8'hff;

  swb_sram_io #(
    .SRAM_DQ_DELAY (SRAM_DQ_DELAY)
  ) u_io (
    .clk          (clk),
    .clk_sram_out (clk_sram_out),
    .rst_dev      (rst_dev),
    .rst_any      (rst | rst_dev),
    .trim_delay_write (trim_delay_write),
    .trim_delay_value (trim_delay_value),
    .trim_delay       (trim_delay),
    .trim_delay_busy  (trim_delay_busy),
    .acc_valid    (io_valid),
    .acc_write    (io_write),
    .acc_addr     (io_addr),
    .acc_wdata    (io_wdata),
    .acc_lanes    (io_lanes),
    .rd_word      (rd_word),
    .sram_clk     (sram_clk),
    .sram_a       (sram_a),
    .sram_bw_n    (sram_bw_n),
    .sram_ce_n    (sram_ce_n),
    .sram_we_n    (sram_we_n),
    .sram_adv     (sram_adv),
    .sram_oe_n    (sram_oe_n),
    .sram_dq      (sram_dq)
  );

  swb_sram_core #(
    .SRAM_RD_LATENCY (SRAM_RD_LATENCY),
    .INIT_WORDS      (INIT_WORDS),
    .SCRUB_WORDS     (SCRUB_WORDS),
    .SCRUB_INTERVAL  (SCRUB_INTERVAL),
    .FIX_DEPTH       (FIX_DEPTH),
    .VARIANT         (VARIANT),
    .TIMER_BITS      (TIMER_BITS)
  ) u_core (
    .clk            (clk),
    .rst_dev        (rst_dev),
    .rst            (rst),
    .acc_valid      (acc_valid),
    .acc_write      (acc_write),
    .rd_word        (rd_word),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .rd_check       (rd_check),
    .rd_syndrome    (rd_syndrome),
    .rd_status      (rd_status),
    .scrub_valid    (scrub_valid),
    .scrub_addr     (scrub_addr),
    .scrub_init     (scrub_init),
    .scrub_ready    (scrub_ready),
    .fix_valid      (fix_valid),
    .fix_addr       (fix_addr),
    .fix_copy       (fix_copy),
    .fix_ready      (fix_ready),
    .evt_valid      (evt_valid),
    .evt_addr       (evt_addr),
    .evt_status     (evt_status),
    .evt_requester  (evt_requester),
    .evt_copy       (evt_copy),
    .evt_wb         (evt_wb),
    .remap_enable   (remap_enable),
    .remap_policy   (remap_policy),
    .remap_clear    (remap_clear),
    .remap_refused  (remap_refused),
    .remap_refused_addr      (remap_refused_addr),
    .remap_refused_requester (remap_refused_requester),
    .remap_pending  (remap_pending),
    .remap_table    (remap_table),
    .copy_commit    (copy_commit),
    .scrub_disable  (scrub_disable),
    .reinit_start   (reinit_start),
    .engine_start   (engine_start),
    .engine_busy    (test_busy),
    .init_done      (init_done),
    .memory_valid   (memory_valid),
    .init_running   (init_running),
    .scrub_passes   (scrub_passes),
    .scrub_position (scrub_position),
    .fix_dropped    (fix_dropped)
  );

`ifndef SYNTHESIS
  // TURNAROUND CHECK
  // A read in the cycle after a write has the SRAM turn on as our drivers turn
  // off, and the output skew can make them overlap. The scheduler must leave a
  // cycle between them. The check is off unless +sram_turnaround_check is given.
  reg     turnaround_check;
  reg     write_before;
  integer turnaround_reads;

  initial begin
    turnaround_check = $test$plusargs("sram_turnaround_check");
    write_before     = 1'b0;
    turnaround_reads = 0;
  end

  always @(posedge clk) begin
    if (turnaround_check && write_before && io_valid && !io_write && !(rst | rst_dev)) begin
      $display("WARNING %m: read of %h presented in the cycle after a write at %0t", io_addr,
               $time);
      turnaround_reads <= turnaround_reads + 1;
    end
    write_before <= io_valid & io_write & ~(rst | rst_dev);
  end
`endif

endmodule
