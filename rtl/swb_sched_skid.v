// Skid FIFO of one scheduler request channel with a registered copy of its head.
module swb_sched_skid #(
  parameter WIDTH = 20,
  parameter DEPTH = 8                  // power of two
) (
  input  wire             clk,
  input  wire             rst,
  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  input  wire             pop,
  output wire [WIDTH-1:0] head,        // current head, for the compare
  output wire             nonempty,
  output reg  [WIDTH-1:0] head_q       // head of the previous cycle
);

  localparam PTR_BITS = $clog2(DEPTH);

  reg [WIDTH-1:0]  store [0:DEPTH-1];
  reg [PTR_BITS:0] wr_ptr;
  reg [PTR_BITS:0] rd_ptr;

  // The scheduler pops only a head it has seen, so pop needs no empty check,
  // and the incremented pointer is ready before pop arrives.
  wire [PTR_BITS:0] rd_ptr_next = rd_ptr + 1'b1;

  assign nonempty = wr_ptr != rd_ptr;
  assign head     = store[rd_ptr[PTR_BITS-1:0]];

  always @(posedge clk)
    if (push)
      store[wr_ptr[PTR_BITS-1:0]] <= push_data;

  always @(posedge clk)
    if (rst) begin
      wr_ptr <= {(PTR_BITS+1){1'b0}};
      rd_ptr <= {(PTR_BITS+1){1'b0}};
    end else begin
      if (push)
        wr_ptr <= wr_ptr + 1'b1;
      if (pop)
        rd_ptr <= rd_ptr_next;
    end

  always @(posedge clk)
    head_q <= head;

`ifdef SWB_SIM
  always @(posedge clk)
    if (!rst && push && wr_ptr == {~rd_ptr[PTR_BITS], rd_ptr[PTR_BITS-1:0]}) begin
      $display("ERROR %m: push into a full skid FIFO, the credit count is wrong");
      $fatal(1);
    end else if (!rst && pop && !nonempty) begin
      $display("ERROR %m: pop of an empty skid FIFO");
      $fatal(1);
    end
`endif

endmodule
