// Simulation model of the ECP5 IDDRX1F input register pair.
`timescale 1ps/1ps
module IDDRX1F #(
  /* verilator lint_off UNUSEDPARAM */
  parameter GSR = "ENABLED"
  /* verilator lint_on UNUSEDPARAM */
) (
  input  wire D,
  input  wire SCLK,
  input  wire RST,
  output reg  Q0,
  output reg  Q1
);

  reg rise;
  reg fall;

  // Q0 is the bit taken on the rising edge and Q1 the one after it, both
  // presented together on the next rising edge
  always @(posedge SCLK or posedge RST)
    if (RST) begin
      rise <= 1'b0;
      Q0   <= 1'b0;
      Q1   <= 1'b0;
    end else begin
      rise <= D;
      Q0   <= rise;
      Q1   <= fall;
    end

  always @(negedge SCLK or posedge RST)
    if (RST)
      fall <= 1'b0;
    else
      fall <= D;

endmodule
