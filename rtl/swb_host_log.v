// Error log of the host registers, sixteen entries oldest first.
module swb_host_log (
  input  wire        clk,
  input  wire        rst,

  input  wire        push,
  input  wire [63:0] push_entry,
  input  wire        pop,

  output wire [63:0] head,
  output reg  [4:0]  count,
  output reg         overflow,
  input  wire        overflow_clear
);

  reg [63:0] entries [0:15];
  reg [3:0]  write_ptr;
  reg [3:0]  read_ptr;

  wire full   = count[4];
  wire empty  = count == 5'd0;
  wire remove = pop && !empty;
  wire write  = push && (!full || remove);

  always @(posedge clk)
    if (write)
      entries[write_ptr] <= push_entry;

  assign head = entries[read_ptr];

  always @(posedge clk)
    if (rst) begin
      write_ptr <= 4'd0;
      read_ptr  <= 4'd0;
      count     <= 5'd0;
      overflow  <= 1'b0;
    end else begin
      if (write)
        write_ptr <= write_ptr + 4'd1;
      if (remove)
        read_ptr <= read_ptr + 4'd1;
      if (write && !remove)
        count <= count + 5'd1;
      else if (remove && !write)
        count <= count - 5'd1;

      if (push && !write)
        overflow <= 1'b1;
      else if (overflow_clear)
        overflow <= 1'b0;
    end

endmodule
