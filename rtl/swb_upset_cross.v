// Upset events of a FIFO decoder on clk_link, counted in Gray code and taken to clk_core.
module swb_upset_cross (
  input  wire       clk_link,
  input  wire       corrected,              // at most one character a cycle
  input  wire       uncorrectable,

  input  wire       clk,
  input  wire       rst,
  output reg  [1:0] count_corrected,        // events since the previous cycle
  output reg  [1:0] count_uncorrectable
);

  // CLK_LINK EVENT COUNTS
  // The counts have no reset, so that a reset of either clock never makes
  // the other side see a jump. The power-up value is zero.
  reg       corrected_q;
  reg       uncorrectable_q;
  reg [2:0] corrected_bin;
  reg [2:0] uncorrectable_bin;
  reg [2:0] corrected_gray;
  reg [2:0] uncorrectable_gray;

  initial begin
    {corrected_q, uncorrectable_q}       = 2'b00;
    {corrected_bin, uncorrectable_bin}   = 6'd0;
    {corrected_gray, uncorrectable_gray} = 6'd0;
  end

  wire [2:0] corrected_next     = corrected_bin + 3'd1;
  wire [2:0] uncorrectable_next = uncorrectable_bin + 3'd1;

  always @(posedge clk_link) begin
    corrected_q     <= corrected;
    uncorrectable_q <= uncorrectable;

    if (corrected_q) begin
      corrected_bin  <= corrected_next;
      corrected_gray <= corrected_next ^ (corrected_next >> 1);
    end

    if (uncorrectable_q) begin
      uncorrectable_bin  <= uncorrectable_next;
      uncorrectable_gray <= uncorrectable_next ^ (uncorrectable_next >> 1);
    end
  end

  // CLK_CORE DIFFERENCE
  // Crossing clk_link -> clk_core: Gray event counts, two flops
  (* ASYNC_REG = "TRUE" *) reg [2:0] corrected_meta;
  (* ASYNC_REG = "TRUE" *) reg [2:0] corrected_sync;
  (* ASYNC_REG = "TRUE" *) reg [2:0] uncorrectable_meta;
  (* ASYNC_REG = "TRUE" *) reg [2:0] uncorrectable_sync;
  reg [2:0] corrected_last;
  reg [2:0] uncorrectable_last;

  wire [2:0] corrected_seen = {corrected_sync[2],
                               corrected_sync[2] ^ corrected_sync[1],
                               ^corrected_sync};
  wire [2:0] uncorrectable_seen = {uncorrectable_sync[2],
                                   uncorrectable_sync[2] ^ uncorrectable_sync[1],
                                   ^uncorrectable_sync};
  wire [2:0] corrected_delta     = corrected_seen - corrected_last;
  wire [2:0] uncorrectable_delta = uncorrectable_seen - uncorrectable_last;

  // Two samples of clk_core lie 11.1 ns apart and the Gray bits may be
  // skewed by up to one clk_link period, so at most three events separate
  // them. Two bits of difference are therefore enough.
  always @(posedge clk) begin
    corrected_meta     <= corrected_gray;
    corrected_sync     <= corrected_meta;
    uncorrectable_meta <= uncorrectable_gray;
    uncorrectable_sync <= uncorrectable_meta;
    corrected_last     <= corrected_seen;
    uncorrectable_last <= uncorrectable_seen;
    if (rst) begin
      count_corrected     <= 2'd0;
      count_uncorrectable <= 2'd0;
    end else begin
      count_corrected     <= corrected_delta[1:0];
      count_uncorrectable <= uncorrectable_delta[1:0];
    end
  end

  wire unused_delta = &{1'b0, corrected_delta[2], uncorrectable_delta[2]};

endmodule
