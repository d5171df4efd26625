// Queue of word addresses whose reads returned corrected data.
module swb_fixq #(
  parameter DEPTH = 8                  // power of two
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        evt_valid,
  input  wire [19:0] evt_addr,
  input  wire [1:0]  evt_status,
  input  wire [4:0]  evt_requester,
  output wire        fix_valid,
  output wire [19:0] fix_addr,
  input  wire        fix_ready,
  output reg  [15:0] fix_dropped       // saturating
);

  localparam PTR_BITS = $clog2(DEPTH);

  reg [19:0]       entry [0:DEPTH-1];
  reg [PTR_BITS:0] wr_ptr;
  reg [PTR_BITS:0] rd_ptr;
  reg [19:0]       tail_addr;

  wire empty = wr_ptr == rd_ptr;
  wire full  = wr_ptr == {~rd_ptr[PTR_BITS], rd_ptr[PTR_BITS-1:0]};

  // Slot reads (8 to 15) and mailbox reads (18) only. Scrub and fix entries
  // write their own corrected word back.
  wire reader    = (evt_requester[4:3] == 2'b01) || (evt_requester == 5'd18);
  wire candidate = evt_valid && evt_status == 2'd1 && reader;
  wire same_tail = !empty && evt_addr == tail_addr;
  wire pop       = fix_valid && fix_ready;
  wire push      = candidate && !same_tail && (!full || pop);
  wire drop      = candidate && !same_tail && full && !pop;

  assign fix_valid = !empty;
  assign fix_addr  = entry[rd_ptr[PTR_BITS-1:0]];

  always @(posedge clk)
    if (push)
      entry[wr_ptr[PTR_BITS-1:0]] <= evt_addr;

  always @(posedge clk)
    if (push)
      tail_addr <= evt_addr;

  always @(posedge clk)
    if (rst) begin
      wr_ptr <= {(PTR_BITS+1){1'b0}};
      rd_ptr <= {(PTR_BITS+1){1'b0}};
    end else begin
      if (push)
        wr_ptr <= wr_ptr + 1'b1;
      if (pop)
        rd_ptr <= rd_ptr + 1'b1;
    end

  always @(posedge clk)
    if (rst)
      fix_dropped <= 16'd0;
    else if (drop && fix_dropped != 16'hffff)
      fix_dropped <= fix_dropped + 16'd1;

endmodule
