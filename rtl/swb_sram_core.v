// SRAM read return path with SEC-DED decode, scrubber, fix queue and remap policy.
module swb_sram_core #(
  parameter SRAM_RD_LATENCY = 6,
  parameter INIT_WORDS      = 1 << 20,
  parameter SCRUB_WORDS     = 1 << 20,
  parameter SCRUB_INTERVAL  = 256,
  parameter FIX_DEPTH       = 8,
  parameter VARIANT         = "A",
  parameter TIMER_BITS      = 28      // remap tick of 2^28 cycles
) (
  input  wire        clk,
  input  wire        rst_dev,
  input  wire        rst,

  // scheduler access and read return
  input  wire        acc_valid,
  input  wire        acc_write,
  input  wire [71:0] rd_word,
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

  // host
  input  wire        scrub_disable,
  input  wire        reinit_start,
  input  wire        engine_start,
  input  wire        engine_busy,
  output wire        init_done,
  output wire        memory_valid,
  output wire        init_running,
  output wire [31:0] scrub_passes,
  output wire [19:0] scrub_position,
  output wire [15:0] fix_dropped
);

  // One cycle each for the address register, the two SRAM clocks, the input
  // register, the word register and the correction.
  localparam BASE_LATENCY = 6;
  localparam EXTRA        = SRAM_RD_LATENCY - BASE_LATENCY;

  // A shorter latency instantiates a module that does not exist, which stops
  // elaboration.
  generate
    if (SRAM_RD_LATENCY < BASE_LATENCY) begin : g_latency_too_small
      swb_sram_latency_below_6 u_error ();
    end
  endgenerate

  wire rst_any = rst | rst_dev;

  // READ VALID PIPELINE
  reg [SRAM_RD_LATENCY-1:0] read_pipe;

  always @(posedge clk)
    if (rst_any)
      read_pipe <= {SRAM_RD_LATENCY{1'b0}};
    else
      read_pipe <= {read_pipe[SRAM_RD_LATENCY-2:0], acc_valid & ~acc_write};

  assign rd_valid = read_pipe[SRAM_RD_LATENCY-1];

  // SYNDROME
  // The syndrome is formed on the way from the input registers, a path that
  // is otherwise only routing, and registered with the word. A decoder with
  // zero data then turns the registered syndrome into the flip mask and the
  // error class, which keeps the long compare out of the syndrome cycle.
  wire [7:0] check_calc;

  swb_secded_enc #(.K(64), .R(8)) u_syndrome (
    .data  (rd_word[63:0]),
    .check (check_calc)
  );

  wire [7:0] syndrome_early = check_calc ^ rd_word[71:64];

  reg [71:0] word_reg;
  reg [7:0]  syndrome_reg;

  always @(posedge clk) begin
    word_reg     <= rd_word;
    syndrome_reg <= syndrome_early;
  end

  // CORRECTION
  wire [63:0] flip;
  wire [7:0]  syndrome;
  wire        corrected;
  wire        uncorrectable;

  swb_secded_dec #(.K(64), .R(8)) u_correct (
    .data_in       (64'd0),
    .check_in      (syndrome_reg),
    .data_out      (flip),
    .syndrome      (syndrome),
    .corrected     (corrected),
    .uncorrectable (uncorrectable)
  );

  wire [63:0] data_fixed = word_reg[63:0] ^ flip;
  wire [81:0] result = {uncorrectable, corrected, syndrome, word_reg[71:64], data_fixed};

  reg [81:0] result_reg;

  always @(posedge clk)
    result_reg <= result;

  // EXTRA LATENCY
  wire [81:0] result_out;

  generate
    if (EXTRA == 0) begin : g_direct
      assign result_out = result_reg;
    end else if (EXTRA == 1) begin : g_delay_one
      reg [81:0] delay_line;
      always @(posedge clk)
        delay_line <= result_reg;
      assign result_out = delay_line;
    end else begin : g_delay
      reg [82*EXTRA-1:0] delay_line;
      always @(posedge clk)
        delay_line <= {delay_line[82*(EXTRA-1)-1:0], result_reg};
      assign result_out = delay_line[82*EXTRA-1 -: 82];
    end
  endgenerate

  assign rd_data     = result_out[63:0];
  assign rd_check    = result_out[71:64];
  assign rd_syndrome = result_out[79:72];
  assign rd_status   = result_out[81:80];

  // SCRUBBER
  swb_scrub #(
    .INIT_WORDS     (INIT_WORDS),
    .SCRUB_WORDS    (SCRUB_WORDS),
    .SCRUB_INTERVAL (SCRUB_INTERVAL)
  ) u_scrub (
    .clk            (clk),
    .rst_dev        (rst_dev),
    .rst            (rst),
    .scrub_disable  (scrub_disable),
    .reinit_start   (reinit_start),
    .engine_start   (engine_start),
    .engine_busy    (engine_busy),
    .scrub_valid    (scrub_valid),
    .scrub_addr     (scrub_addr),
    .scrub_init     (scrub_init),
    .scrub_ready    (scrub_ready),
    .init_done      (init_done),
    .memory_valid   (memory_valid),
    .init_running   (init_running),
    .scrub_passes   (scrub_passes),
    .scrub_position (scrub_position)
  );

  // FIX QUEUE
  // Fixes and copies are held back while the memory is not valid.
  wire        copy_valid;
  wire [19:0] copy_addr;
  wire        copy_taken;
  wire        fix_offer;

  assign fix_valid = fix_offer & memory_valid;

  swb_fixq #(
    .DEPTH         (FIX_DEPTH)
  ) u_fixq (
    .clk           (clk),
    .rst           (rst_any),
    .evt_valid     (evt_valid),
    .evt_addr      (evt_addr),
    .evt_status    (evt_status),
    .evt_requester (evt_requester),
    .evt_wb        (evt_wb),
    .copy_valid    (copy_valid),
    .copy_addr     (copy_addr),
    .copy_taken    (copy_taken),
    .fix_valid     (fix_offer),
    .fix_addr      (fix_addr),
    .fix_copy      (fix_copy),
    .fix_ready     (fix_ready & memory_valid),
    .fix_dropped   (fix_dropped)
  );

  // REMAP POLICY
  swb_remap_policy #(
    .VARIANT     (VARIANT),
    .SCRUB_WORDS (SCRUB_WORDS),
    .TIMER_BITS  (TIMER_BITS)
  ) u_policy (
    .clk                     (clk),
    .rst_dev                 (rst_dev),
    .rst                     (rst_any),
    .evt_valid               (evt_valid),
    .evt_addr                (evt_addr),
    .evt_status              (evt_status),
    .evt_requester           (evt_requester),
    .evt_copy                (evt_copy),
    .evt_wb                  (evt_wb),
    .remap_enable            (remap_enable),
    .remap_policy            (remap_policy),
    .remap_clear             (remap_clear),
    .remap_refused           (remap_refused),
    .remap_refused_addr      (remap_refused_addr),
    .remap_refused_requester (remap_refused_requester),
    .remap_pending           (remap_pending),
    .remap_table             (remap_table),
    .copy_commit             (copy_commit),
    .copy_valid              (copy_valid),
    .copy_addr               (copy_addr),
    .copy_taken              (copy_taken)
  );

endmodule
