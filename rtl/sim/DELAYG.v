// Simulation model of the ECP5 DELAYG fixed input delay.
`timescale 1ps/1ps
module DELAYG #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  wire A,
  output reg  Z
);

  // TAP DELAY
  // The silicon figure is not known here, so a testbench sets it with
  // +delayg_tap_ps to run the corners (25 ps when not given).
  integer tap_ps;

  initial begin
    if (!$value$plusargs("delayg_tap_ps=%d", tap_ps))
      tap_ps = 25;
    if (DEL_MODE != "USER_DEFINED" || DEL_VALUE < 0 || DEL_VALUE > 127)
      $fatal(1, "ERROR %m: DELAYG needs DEL_MODE USER_DEFINED and DEL_VALUE 0 to 127");
  end

  // Transport delay, so that every edge of a short pulse passes.
  always @(A)
    Z <= #(tap_ps * DEL_VALUE) A;

endmodule
