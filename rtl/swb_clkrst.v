// Clock generation and the device, core and link-clock resets.
module swb_clkrst #(
  parameter integer SRAM_CLK_PHASE  = 0,     // clk_sram_out delay in eighths of a VCO period (231 ps)
  parameter integer QUIESCE_CYCLES  = 1024,  // longest wait for sched_idle before a soft reset
  parameter integer SOFT_RESET_CYCLES = 16,
  parameter integer STEP_CYCLES     = 4      // PHASESTEP high time and gap, in clk_core cycles
) (
  input  wire clk_osc,
  input  wire clk_osc_link,
  input  wire rst_n,

  output wire clk_core,
  output wire clk_sram_out,
  output wire clk_link,
  output wire pll1_lock,
  output wire pll2_lock,

  output wire rst_dev,
  output reg  rst_core,
  output wire rst_link,

  input  wire soft_reset,
  input  wire sched_idle,
  output reg  sched_quiesce,

  input  wire       trim_phase_write,
  input  wire [5:0] trim_phase_value,
  output wire [5:0] trim_phase,
  output wire       trim_phase_busy
);

  // Outputs of the PLLs that are not used stay unconnected.
  /* verilator lint_off PINCONNECTEMPTY */

  // PLL SITES
  // Each PLL takes its reference on a dedicated wire from its own pin, the
  // upper left from clk_osc (A4) and the lower left from clk_osc_link (H2).
  // PLL 2 is not cascaded from PLL 1, so a PLL 1 lock loss leaves clk_link
  // running.

  // PLL 1: 25 MHz / 5 * 18 = 90 MHz, VCO 540 MHz
  // The static CLKOS phase is the default trim and the start point of the
  // dynamic steps.
  reg phase_lead;
  reg phase_step;

  (* BEL = "X1/Y4/EHXPLL_UL" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("ENABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (5),
    .CLKFB_DIV        (18),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (6),
    .CLKOP_CPHASE     (5),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (6),
    .CLKOS_CPHASE     (5 + SRAM_CLK_PHASE / 8),
    .CLKOS_FPHASE     (SRAM_CLK_PHASE % 8)
  ) u_pll_core (
    .CLKI         (clk_osc),
    .CLKFB        (clk_core),
    .PHASESEL1    (1'b0),          // 00 selects CLKOS
    .PHASESEL0    (1'b0),
    .PHASEDIR     (phase_lead),
    .PHASESTEP    (phase_step),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk_core),
    .CLKOS        (clk_sram_out),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (pll1_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // PLL 2: 25 MHz * 4 = 100 MHz, VCO 600 MHz
  (* BEL = "X2/Y94/EHXPLL_LL" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (1),
    .CLKFB_DIV        (4),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (6),
    .CLKOP_CPHASE     (5),
    .CLKOP_FPHASE     (0)
  ) u_pll_link (
    .CLKI         (clk_osc_link),
    .CLKFB        (clk_link),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk_link),
    .CLKOS        (),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (pll2_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // RESET SYNCHRONIZERS
  // Each chain is cleared asynchronously by its sources, since the clock may be
  // stopped, and releases four edges after the last source has gone.
  wire core_hard_n = rst_n & pll1_lock;
  wire link_hard_n = rst_n & pll2_lock;

  reg [3:0] dev_sync;
  reg [3:0] core_sync;
  reg [3:0] link_sync;

  always @(posedge clk_core or negedge rst_n)
    if (!rst_n)
      dev_sync <= 4'b0;
    else
      dev_sync <= {dev_sync[2:0], 1'b1};

  always @(posedge clk_core or negedge core_hard_n)
    if (!core_hard_n)
      core_sync <= 4'b0;
    else
      core_sync <= {core_sync[2:0], 1'b1};

  // The link reset leaves its last flop without an inverter, because it
  // fans out to every link and its route sets clk_link in variant B.
  always @(posedge clk_link or negedge link_hard_n)
    if (!link_hard_n)
      link_sync <= 4'b1111;
    else
      link_sync <= {link_sync[2:0], 1'b0};

  // Power-up values put every domain in reset, as configuration does, also in
  // a simulation whose rst_n never falls.
  initial begin
    dev_sync  = 4'b0;
    core_sync = 4'b0;
    link_sync = 4'b1111;
  end

  assign rst_dev  = ~dev_sync[3];
  assign rst_link = link_sync[3];
  wire   core_hard = ~core_sync[3];

  // SOFT RESET
  // The request blocks ARB first and the reset follows once the scheduler is
  // idle, so it lands on a transaction boundary. The wait is bounded in case
  // the scheduler never drains. Idle is taken only from the third cycle on,
  // because a grant made while quiesce was on its way shows up one cycle late.
  localparam [1:0] SOFT_IDLE    = 2'd0;
  localparam [1:0] SOFT_QUIESCE = 2'd1;
  localparam [1:0] SOFT_RESET   = 2'd2;

  localparam integer COUNT_BITS = $clog2(QUIESCE_CYCLES > SOFT_RESET_CYCLES ? QUIESCE_CYCLES + 1 : SOFT_RESET_CYCLES + 1);
  localparam integer QUIESCE_LAST = QUIESCE_CYCLES - 1;
  localparam integer RESET_LAST   = SOFT_RESET_CYCLES - 1;

  reg [1:0]            soft_state;
  reg [COUNT_BITS-1:0] soft_count;

  initial begin
    soft_state    = SOFT_IDLE;
    soft_count    = {COUNT_BITS{1'b0}};
    rst_core      = 1'b1;
    sched_quiesce = 1'b1;
  end

  always @(posedge clk_core or posedge core_hard)
    if (core_hard) begin
      soft_state <= SOFT_IDLE;
      soft_count <= {COUNT_BITS{1'b0}};
    end else begin
      case (soft_state)
        SOFT_IDLE:
          if (soft_reset) begin
            soft_state <= SOFT_QUIESCE;
            soft_count <= {COUNT_BITS{1'b0}};
          end
        SOFT_QUIESCE:
          if ((sched_idle && soft_count >= 2) || soft_count == QUIESCE_LAST[COUNT_BITS-1:0]) begin
            soft_state <= SOFT_RESET;
            soft_count <= {COUNT_BITS{1'b0}};
          end else
            soft_count <= soft_count + 1'b1;
        SOFT_RESET:
          if (soft_count == RESET_LAST[COUNT_BITS-1:0]) begin
            soft_state <= SOFT_IDLE;
            soft_count <= {COUNT_BITS{1'b0}};
          end else
            soft_count <= soft_count + 1'b1;
        default:
          soft_state <= SOFT_IDLE;
      endcase
    end

  // CORE RESET AND QUIESCE
  always @(posedge clk_core or posedge core_hard)
    if (core_hard) begin
      rst_core      <= 1'b1;
      sched_quiesce <= 1'b1;
    end else begin
      rst_core      <= soft_state == SOFT_RESET;
      sched_quiesce <= soft_state != SOFT_IDLE || soft_reset;
    end

  // PHASE TRIM
  // PLL 1 has no reset, so a phase stepped away from the default survives
  // rst_n. The offset from the default is therefore kept in a register that
  // no reset reaches, and the device reset only sets the target back to the
  // default. The stepper then steps the PLL back by that offset. The stepper
  // is never reset either, because a PHASESTEP forced low in the middle of a
  // pulse would apply a step that the offset does not count.
  localparam [5:0] PHASE_DEFAULT = SRAM_CLK_PHASE[5:0];
  localparam integer STEP_BITS   = $clog2(STEP_CYCLES + 1);
  localparam integer STEP_LAST_INT  = STEP_CYCLES - 1;
  localparam [STEP_BITS-1:0] STEP_LAST = STEP_LAST_INT[STEP_BITS-1:0];

  reg signed [6:0]      phase_offset;   // hardware phase minus PHASE_DEFAULT
  reg [5:0]             phase_target;
  reg [1:0]             step_state;
  reg [STEP_BITS-1:0]   step_count;

  localparam [1:0] STEP_IDLE = 2'd0;
  localparam [1:0] STEP_HIGH = 2'd1;
  localparam [1:0] STEP_GAP  = 2'd2;

  initial begin
    phase_offset = 7'sd0;
    phase_target = PHASE_DEFAULT;
    step_state   = STEP_IDLE;
    step_count   = {STEP_BITS{1'b0}};
    phase_lead   = 1'b0;
    phase_step   = 1'b0;
  end

  wire [5:0] phase_now = PHASE_DEFAULT + phase_offset[5:0];

  always @(posedge clk_core)
    if (rst_dev)
      phase_target <= PHASE_DEFAULT;
    else if (trim_phase_write)
      phase_target <= trim_phase_value;

  // PHASEDIR is set STEP_CYCLES cycles before PHASESTEP falls, since the PLL
  // takes the step and its direction at the falling edge.
  always @(posedge clk_core)
    case (step_state)
      STEP_IDLE:
        if (phase_now != phase_target) begin
          phase_lead <= phase_target < phase_now;
          step_state <= STEP_HIGH;
          step_count <= {STEP_BITS{1'b0}};
        end
      STEP_HIGH: begin
        phase_step <= step_count != STEP_LAST;
        if (step_count == STEP_LAST) begin
          phase_offset <= phase_lead ? phase_offset - 7'sd1 : phase_offset + 7'sd1;
          step_state   <= STEP_GAP;
          step_count   <= {STEP_BITS{1'b0}};
        end else
          step_count <= step_count + 1'b1;
      end
      STEP_GAP:
        if (step_count == STEP_LAST)
          step_state <= STEP_IDLE;
        else
          step_count <= step_count + 1'b1;
      default:
        step_state <= STEP_IDLE;
    endcase

  assign trim_phase      = phase_now;
  assign trim_phase_busy = step_state != STEP_IDLE || phase_now != phase_target;

endmodule
