// Dual-clock FIFO with Gray-coded pointers and a show-ahead read port.
module swb_afifo #(
  parameter WIDTH     = 14,
  parameter ADDR_BITS = 10,
  parameter WR_ASYNC  = 0,          // 1: wr_rst clears the write side asynchronously
  parameter RD_ASYNC  = 0,          // 1: rd_rst clears the read side asynchronously
  parameter RAM_FALL  = 0           // 1: the RAM takes writes on the falling edge of wr_clk
) (
  input  wire                 wr_clk,
  input  wire                 wr_rst,
  input  wire                 wr_en,
  input  wire [WIDTH-1:0]     wr_data,
  output wire                 wr_full,
  output reg  [ADDR_BITS:0]   wr_gray,

  input  wire                 rd_clk,
  input  wire                 rd_rst,
  output reg                  rd_valid,
  output reg  [WIDTH-1:0]     rd_data,
  input  wire                 rd_ready,
  output wire                 rd_empty,    // nothing left behind rd_data
  output reg  [ADDR_BITS:0]   rd_gray
);

  localparam DEPTH = 1 << ADDR_BITS;
  localparam PW    = ADDR_BITS + 1;

  // Only one of each pair is live. yosys needs the asynchronous clear as the
  // first test of its block, so the synchronous clear follows it.
  wire wr_clear_async = (WR_ASYNC != 0) & wr_rst;
  wire wr_clear_sync  = (WR_ASYNC == 0) & wr_rst;
  wire rd_clear_async = (RD_ASYNC != 0) & rd_rst;
  wire rd_clear_sync  = (RD_ASYNC == 0) & rd_rst;

  reg [WIDTH-1:0] mem [0:DEPTH-1];

  // WRITE SIDE
  // The full flag is registered. The Gray value of the next pointer is kept
  // ready in wr_gray_ahead, so a push only selects between two compares.
  reg [ADDR_BITS:0] wr_bin;
  reg [ADDR_BITS:0] wr_gray_ahead;
  reg               full_q;

  // Crossing rd_clk -> wr_clk: Gray read pointer, two flops
  (* ASYNC_REG = "TRUE" *) reg [ADDR_BITS:0] rd_gray_meta;
  (* ASYNC_REG = "TRUE" *) reg [ADDR_BITS:0] rd_gray_sync;

  wire [ADDR_BITS:0] full_match = {~rd_gray_sync[ADDR_BITS:ADDR_BITS-1],
                                    rd_gray_sync[ADDR_BITS-2:0]};
  wire               wr_push    = wr_en & ~full_q;
  wire [ADDR_BITS:0] wr_bin_two = wr_bin + {{(ADDR_BITS-1){1'b0}}, 2'd2};

  assign wr_full = full_q;

  localparam [5*PW:0] WR_IDLE = {{(2*PW){1'b0}}, {(PW-1){1'b0}}, 1'b1, {(2*PW+1){1'b0}}};

  always @(posedge wr_clk or posedge wr_clear_async) begin
    if (wr_clear_async)
      {wr_bin, wr_gray, wr_gray_ahead, full_q, rd_gray_meta, rd_gray_sync} <= WR_IDLE;
    else if (wr_clear_sync)
      {wr_bin, wr_gray, wr_gray_ahead, full_q, rd_gray_meta, rd_gray_sync} <= WR_IDLE;
    else begin
      if (wr_push) begin
        wr_bin        <= wr_bin + {{ADDR_BITS{1'b0}}, 1'b1};
        wr_gray       <= wr_gray_ahead;
        wr_gray_ahead <= wr_bin_two ^ (wr_bin_two >> 1);
      end
      full_q       <= wr_push ? (wr_gray_ahead == full_match) : (wr_gray == full_match);
      rd_gray_meta <= rd_gray;
      rd_gray_sync <= rd_gray_meta;
    end
  end

  // A write clock on fabric routing can reach the RAM well after the flops
  // that drive it. Writing on the falling edge gives those paths half a cycle
  // of hold margin. The reader cannot see the new pointer before then, since
  // it passes two flops of the read clock.
  generate
    if (RAM_FALL != 0) begin : g_write_fall
      always @(negedge wr_clk)
        if (wr_push)
          mem[wr_bin[ADDR_BITS-1:0]] <= wr_data;
    end else begin : g_write_rise
      always @(posedge wr_clk)
        if (wr_push)
          mem[wr_bin[ADDR_BITS-1:0]] <= wr_data;
    end
  endgenerate

  // READ SIDE
  // The block RAM output is slow, so it is registered once more before
  // rd_data. Two entries live outside the RAM and the port runs at full rate.
  reg [ADDR_BITS:0] rd_bin;
  reg [WIDTH-1:0]   ram_q;
  reg               ram_valid;

  // Crossing wr_clk -> rd_clk: Gray write pointer, two flops
  (* ASYNC_REG = "TRUE" *) reg [ADDR_BITS:0] wr_gray_meta;
  (* ASYNC_REG = "TRUE" *) reg [ADDR_BITS:0] wr_gray_sync;

  wire               ram_empty   = (rd_gray == wr_gray_sync);
  wire               rd_move     = ram_valid & (~rd_valid | rd_ready);
  wire               rd_fetch    = ~ram_empty & (~ram_valid | rd_move);
  wire [ADDR_BITS:0] rd_bin_next = rd_bin + {{ADDR_BITS{1'b0}}, rd_fetch};

  assign rd_empty = ram_empty & ~ram_valid;

  always @(posedge rd_clk or posedge rd_clear_async) begin
    if (rd_clear_async)
      {rd_bin, rd_gray, wr_gray_meta, wr_gray_sync, ram_valid, rd_valid} <= {(4*PW+2){1'b0}};
    else if (rd_clear_sync)
      {rd_bin, rd_gray, wr_gray_meta, wr_gray_sync, ram_valid, rd_valid} <= {(4*PW+2){1'b0}};
    else begin
      rd_bin       <= rd_bin_next;
      rd_gray      <= rd_bin_next ^ (rd_bin_next >> 1);
      wr_gray_meta <= wr_gray;
      wr_gray_sync <= wr_gray_meta;
      ram_valid    <= rd_fetch | (ram_valid & ~rd_move);
      rd_valid     <= rd_move | (rd_valid & ~rd_ready);
    end
  end

  always @(posedge rd_clk) begin
    if (rd_fetch)
      ram_q <= mem[rd_bin[ADDR_BITS-1:0]];
    if (rd_move)
      rd_data <= ram_q;
  end

endmodule
