// Simulation model of the ECP5 DELAYF adjustable input delay.
`timescale 1ps/1ps
module DELAYF #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  wire A,
  input  wire LOADN,
  input  wire MOVE,
  input  wire DIRECTION,
  output reg  Z,
  output reg  CFLAG
);

  // TAP DELAY
  // The silicon figure is not known here, so a testbench sets it with
  // +dq_tap_ps to run the corners (25 ps when not given). The older
  // +delayg_tap_ps is still read when +dq_tap_ps is absent.
  integer tap_ps;
  integer taps;

  initial begin
    if (!$value$plusargs("dq_tap_ps=%d", tap_ps))
      if (!$value$plusargs("delayg_tap_ps=%d", tap_ps))
        tap_ps = 25;
    if (DEL_MODE != "USER_DEFINED" || DEL_VALUE < 0 || DEL_VALUE > 127)
      $fatal(1, "ERROR %m: DELAYF needs DEL_MODE USER_DEFINED and DEL_VALUE 0 to 127");
    taps  = DEL_VALUE;
    CFLAG = 1'b0;
  end

  // TAP CONTROL
  // LOADN low returns the delay to DEL_VALUE. Otherwise each falling edge of
  // MOVE moves it one tap, up with DIRECTION low and down with it high. CFLAG
  // is set while the delay sits at the end it was last moved towards, where
  // further moves that way have no effect.
  always @(negedge MOVE)
    if (LOADN === 1'b1 && $realtime > 0) begin
      if (DIRECTION === 1'b0 && taps < 127)
        taps = taps + 1;
      else if (DIRECTION === 1'b1 && taps > 0)
        taps = taps - 1;
      CFLAG = (DIRECTION === 1'b0 && taps == 127) || (DIRECTION === 1'b1 && taps == 0);
    end

  /* verilator lint_off LATCH */
  always @(LOADN)
    if (LOADN === 1'b0) begin
      taps  = DEL_VALUE;
      CFLAG = 1'b0;
    end
  /* verilator lint_on LATCH */

  // Transport delay, so that every edge of a short pulse passes.
  always @(A)
    Z <= #(tap_ps * taps) A;

endmodule
