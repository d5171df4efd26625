// Two small designs for the place-and-route summary test.
module probe_counter (
  input  wire       clk,
  input  wire       enable,
  output reg  [7:0] count
);

  always @(posedge clk)
    if (enable)
      count <= count + 8'd1;

endmodule

module probe_hold (
  input  wire clk,
  input  wire d,
  output wire q
);

  // Six LUTs delay a copy of the clock, so a flop on the early clock that
  // captures from the late one sees its data change before the hold window ends.
  wire [6:0] chain;
  assign chain[0] = clk;

  genvar i;
  generate
    for (i = 0; i < 6; i = i + 1) begin : g_delay
      (* keep *) LUT4 #(.INIT(16'hAAAA)) u_lut (
        .A (chain[i]),
        .B (1'b0),
        .C (1'b0),
        .D (1'b0),
        .Z (chain[i+1])
      );
    end
  endgenerate

  reg early_in;
  reg late_a;
  reg late_b;
  reg early_out;

  always @(posedge clk)      early_in  <= d;
  always @(posedge chain[6]) late_a    <= early_in;
  always @(posedge chain[6]) late_b    <= late_a;
  always @(posedge clk)      early_out <= late_b;

  assign q = early_out;

endmodule
