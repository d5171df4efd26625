// Simulation model of the ECP5 ODDRX1F output register pair.
`timescale 1ps/1ps
module ODDRX1F #(
  /* verilator lint_off UNUSEDPARAM */
  parameter GSR = "ENABLED"
  /* verilator lint_on UNUSEDPARAM */
) (
  input  wire SCLK,
  input  wire RST,
  input  wire D0,
  input  wire D1,
  output wire Q
);

  reg first;
  reg second;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= D0;
      second <= D1;
    end

  // D0 leaves in the high half of SCLK and D1 in the low half
  assign Q = SCLK ? first : second;

endmodule
