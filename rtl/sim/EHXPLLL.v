// Behavioural simulation model of the ECP5 EHXPLLL with CLKOP feedback.
`timescale 1ps/1ps
module EHXPLLL #(
  parameter integer CLKI_DIV = 1,
  parameter integer CLKFB_DIV = 1,
  parameter integer CLKOP_DIV = 8,
  parameter integer CLKOS_DIV = 8,
  parameter integer CLKOS2_DIV = 8,
  parameter integer CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter integer CLKOP_CPHASE = 0,
  parameter integer CLKOS_CPHASE = 0,
  parameter integer CLKOS2_CPHASE = 0,
  parameter integer CLKOS3_CPHASE = 0,
  parameter integer CLKOP_FPHASE = 0,
  parameter integer CLKOS_FPHASE = 0,
  parameter integer CLKOS2_FPHASE = 0,
  parameter integer CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter integer PLL_LOCK_MODE = 0,
  parameter integer PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED",
  parameter integer DTR_TEMP = 25
) (
  input  wire CLKI,
  input  wire CLKFB,
  input  wire PHASESEL1,
  input  wire PHASESEL0,
  input  wire PHASEDIR,
  input  wire PHASESTEP,
  input  wire PHASELOADREG,
  input  wire STDBY,
  input  wire PLLWAKESYNC,
  input  wire RST,
  input  wire ENCLKOP,
  input  wire ENCLKOS,
  input  wire ENCLKOS2,
  input  wire ENCLKOS3,
  output reg  CLKOP,
  output reg  CLKOS,
  output reg  CLKOS2,
  output reg  CLKOS3,
  output reg  LOCK,
  output wire INTLOCK,
  output wire REFCLK,
  output wire CLKINTFB
);

  // REFERENCE PERIOD
  // The model measures CLKI and derives the VCO from it. FEEDBK_PATH is taken
  // as CLKOP whatever its value. Forcing LOCK low from a testbench stands for a
  // lock loss.
  realtime last_edge = 0;
  realtime ref_period = 0;
  integer  edges = 0;
  realtime vco_period = 0;

  always @(posedge CLKI) begin
    if (last_edge > 0)
      ref_period = $realtime - last_edge;
    last_edge = $realtime;
    if (edges < 1000)
      edges = edges + 1;
    if (ref_period > 0)
      vco_period = ref_period * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
  end

  initial begin
    CLKOP  = 1'b0;
    CLKOS  = 1'b0;
    CLKOS2 = 1'b0;
    CLKOS3 = 1'b0;
    LOCK   = 1'b0;
  end

  always @(posedge CLKI)
    LOCK <= !RST && !STDBY && edges >= 16;

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = CLKOP;

  // DYNAMIC PHASE
  // With DPHASE_SOURCE enabled a falling edge of PHASESTEP moves the output
  // chosen by PHASESEL (0 CLKOS, 1 CLKOS2, 2 CLKOS3, 3 CLKOP) by one eighth
  // of a VCO period, later with PHASEDIR low and earlier with it high. The
  // model stops on a PHASESTEP pulse shorter than 5 ns, on PHASESEL or
  // PHASEDIR changed less than 5 ns before the falling edge, and on a step of
  // CLKOP, which is the feedback here and would lose lock.
  integer  phase_shift [0:3];
  realtime step_rise = 0;
  realtime select_change = 0;

  initial begin
    phase_shift[0] = 0;
    phase_shift[1] = 0;
    phase_shift[2] = 0;
    phase_shift[3] = 0;
  end

  always @(PHASESEL1 or PHASESEL0 or PHASEDIR)
    select_change = $realtime;

  always @(posedge PHASESTEP)
    step_rise = $realtime;

  always @(negedge PHASESTEP)
    if (DPHASE_SOURCE == "ENABLED" && $realtime > 0) begin
      if ($realtime - step_rise < 5000)
        $fatal(1, "ERROR %m: PHASESTEP high for %0t, 5 ns needed", $realtime - step_rise);
      if ($realtime - select_change < 5000)
        $fatal(1, "ERROR %m: PHASESEL or PHASEDIR changed %0t before the step", $realtime - select_change);
      case ({PHASESEL1, PHASESEL0})
        2'd0: phase_shift[1] = phase_shift[1] + (PHASEDIR ? -1 : 1);
        2'd1: phase_shift[2] = phase_shift[2] + (PHASEDIR ? -1 : 1);
        2'd2: phase_shift[3] = phase_shift[3] + (PHASEDIR ? -1 : 1);
        default: $fatal(1, "ERROR %m: dynamic step of CLKOP, the feedback output");
      endcase
    end

  // OUTPUT DIVIDERS
  // Each rising edge is placed from a base that advances by whole output
  // periods, plus the dynamic shift in force when the output last fell, so a
  // step lengthens or shortens one low phase as the hardware does.
  task automatic run_output(input integer divide, input integer cphase, input integer fphase,
                            input integer which);
    realtime offset;
    realtime base;
    realtime rise;
    begin
      wait (vco_period > 0);
      offset = ((cphase - divide + 1) + fphase / 8.0) * vco_period;
      if (offset < 0)
        offset = offset + divide * vco_period;
      base = $realtime + offset;
      forever begin
        rise = base + phase_shift[which] * vco_period / 8.0;
        if (rise > $realtime)
          #(rise - $realtime);
        case (which)
          0: CLKOP  = 1'b1;
          1: CLKOS  = 1'b1;
          2: CLKOS2 = 1'b1;
          default: CLKOS3 = 1'b1;
        endcase
        #(divide * vco_period / 2.0);
        case (which)
          0: CLKOP  = 1'b0;
          1: CLKOS  = 1'b0;
          2: CLKOS2 = 1'b0;
          default: CLKOS3 = 1'b0;
        endcase
        base = base + divide * vco_period;
      end
    end
  endtask

  initial run_output(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE, 0);
  initial if (CLKOS_ENABLE == "ENABLED") run_output(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE, 1);
  initial if (CLKOS2_ENABLE == "ENABLED") run_output(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE, 2);
  initial if (CLKOS3_ENABLE == "ENABLED") run_output(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE, 3);

endmodule
