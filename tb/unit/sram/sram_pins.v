// Timing fixture: swb_sram on its own pins, fed from a pseudo-random stream.
module sram_pins (
  input  wire        clk,
  input  wire        clk_sram_out,
  input  wire        rst,
  output reg         probe,
  output wire [1:0]  sram_clk,
  output wire [19:0] sram_a,
  inout  wire [71:0] sram_dq,
  output wire [7:0]  sram_bw_n,
  output wire        sram_ce_n,
  output wire        sram_we_n,
  output wire        sram_adv,
  output wire        sram_oe_n
);

  reg [31:0]  lfsr = 32'h1;
  reg [127:0] stream;

  always @(posedge clk) begin
    lfsr   <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    stream <= {stream[126:0], lfsr[31]};
  end

  // Neighbouring bits are mixed so that no register of the controller is a
  // copy of a stream bit and gets merged with it.
  wire [127:0] mixed = stream ^ {stream[0], stream[127:1]};

  wire        rd_valid;
  wire [63:0] rd_data;
  wire [7:0]  rd_check;
  wire [7:0]  rd_syndrome;
  wire [1:0]  rd_status;
  wire        scrub_valid;
  wire [19:0] scrub_addr;
  wire        scrub_init;
  wire        fix_valid;
  wire [19:0] fix_addr;
  wire        init_done;
  wire        memory_valid;
  wire        init_running;
  wire        test_busy;
  wire        test_line_done;
  wire        test_pattern_done;
  wire [71:0] test_fail_dq;
  wire [19:0] test_fail_addr;
  wire [10:0] test_fail_control;
  wire [31:0] test_mismatch;
  wire        engine_hold;
  wire [31:0] scrub_passes;
  wire [19:0] scrub_position;
  wire [15:0] fix_dropped;
  wire [6:0]  trim_delay;
  wire        trim_delay_busy;

  swb_sram u_sram (
    .clk            (clk),
    .clk_sram_out   (clk_sram_out),
    .rst_dev        (rst),
    .rst            (mixed[127]),
    .acc_valid      (mixed[0]),
    .acc_write      (mixed[1]),
    .acc_addr       (mixed[21:2]),
    .acc_wdata      (mixed[93:22]),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .rd_check       (rd_check),
    .rd_syndrome    (rd_syndrome),
    .rd_status      (rd_status),
    .scrub_valid    (scrub_valid),
    .scrub_addr     (scrub_addr),
    .scrub_init     (scrub_init),
    .scrub_ready    (mixed[94]),
    .fix_valid      (fix_valid),
    .fix_addr       (fix_addr),
    .fix_copy       (),
    .fix_ready      (mixed[95]),
    .evt_valid      (mixed[96]),
    .evt_addr       (mixed[116:97]),
    .evt_status     (mixed[118:117]),
    .evt_requester  (mixed[123:119]),
    .evt_copy       (1'b0),
    .evt_wb         (1'b0),
    .remap_enable   (1'b0),
    .remap_policy   (20'd0),
    .remap_clear    (1'b0),
    .remap_refused  (),
    .remap_refused_addr      (),
    .remap_refused_requester (),
    .remap_pending  (),
    .remap_table    (352'd0),
    .copy_commit    (1'b0),
    .scrub_disable  (mixed[124]),
    .init_done      (init_done),
    .scrub_passes   (scrub_passes),
    .scrub_position (scrub_position),
    .fix_dropped    (fix_dropped),
    .reinit_start      (mixed[125]),
    .memory_valid      (memory_valid),
    .init_running      (init_running),
    .test_start        (mixed[126]),
    .test_pattern      (mixed[124]),
    .test_first        (mixed[113:94]),
    .test_last         (mixed[123:104]),
    .test_seed         (mixed[63:32]),
    .test_busy         (test_busy),
    .test_line_done    (test_line_done),
    .test_pattern_done (test_pattern_done),
    .test_fail_dq      (test_fail_dq),
    .test_fail_addr    (test_fail_addr),
    .test_fail_control (test_fail_control),
    .test_mismatch     (test_mismatch),
    .engine_hold       (engine_hold),
    .sched_idle        (mixed[96]),
    .trim_delay_write  (1'b0),
    .trim_delay_value  (7'd0),
    .trim_delay        (),
    .trim_delay_busy   (),
    .sram_clk       (sram_clk),
    .sram_a         (sram_a),
    .sram_dq        (sram_dq),
    .sram_bw_n      (sram_bw_n),
    .sram_ce_n      (sram_ce_n),
    .sram_we_n      (sram_we_n),
    .sram_adv       (sram_adv),
    .sram_oe_n      (sram_oe_n),
    .trim_delay_write (mixed[125]),
    .trim_delay_value (mixed[104:98]),
    .trim_delay       (trim_delay),
    .trim_delay_busy  (trim_delay_busy)
  );

  always @(posedge clk)
    probe <= ^{rd_valid, rd_data, rd_check, rd_syndrome, rd_status, scrub_valid, scrub_addr,
               scrub_init, fix_valid, fix_addr, init_done, scrub_passes, scrub_position,
               fix_dropped, trim_delay, trim_delay_busy, memory_valid, init_running, test_busy,
               test_line_done, test_pattern_done, test_fail_dq, test_fail_addr, test_fail_control,
               test_mismatch, engine_hold};

endmodule
