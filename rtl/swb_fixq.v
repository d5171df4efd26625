// Queue of word addresses whose reads returned corrected data, and the fix port.
module swb_fixq #(
  parameter DEPTH = 8                  // power of two
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        evt_valid,
  input  wire [19:0] evt_addr,
  input  wire [1:0]  evt_status,
  input  wire [4:0]  evt_requester,
  input  wire        evt_wb,
  input  wire        copy_valid,
  input  wire [19:0] copy_addr,
  output wire        copy_taken,
  output wire        fix_valid,
  output wire [19:0] fix_addr,
  output wire        fix_copy,
  input  wire        fix_ready,
  output reg  [15:0] fix_dropped       // saturating
);

  localparam PTR_BITS = $clog2(DEPTH);

  reg [19:0]       entry [0:DEPTH-1];
  reg [PTR_BITS:0] wr_ptr;
  reg [PTR_BITS:0] rd_ptr;
  reg [19:0]       tail_addr;
  reg              offer_copy;         // the port shows the waiting copy

  wire empty = wr_ptr == rd_ptr;
  wire full  = wr_ptr == {~rd_ptr[PTR_BITS], rd_ptr[PTR_BITS-1:0]};

  // Slot reads (8 to 15) and mailbox reads (18) only. Scrub, fix, copy and
  // mailbox read-modify-write entries write their own corrected word back.
  wire reader    = (evt_requester[4:3] == 2'b01) || (evt_requester == 5'd18 && !evt_wb);
  wire candidate = evt_valid && evt_status == 2'd1 && reader;
  wire same_tail = !empty && evt_addr == tail_addr;
  wire pop       = !empty && fix_ready && !offer_copy;
  wire push      = candidate && !same_tail && (!full || pop);
  wire drop      = candidate && !same_tail && full && !pop;

  // PORT
  // The scheduler judges a head over several cycles, so whatever the port
  // shows is held until fix_ready. A copy is chosen only when the port is idle
  // or its head is being taken.
  always @(posedge clk)
    if (rst)
      offer_copy <= 1'b0;
    else if (offer_copy)
      offer_copy <= !fix_ready;
    else
      offer_copy <= copy_valid && (empty || fix_ready);

  assign fix_valid  = offer_copy || !empty;
  assign fix_addr   = offer_copy ? copy_addr : entry[rd_ptr[PTR_BITS-1:0]];
  assign fix_copy   = offer_copy;
  assign copy_taken = offer_copy && fix_ready;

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
