// SRAM pin interface with every register placed in the ECP5 I/O cells.
module swb_sram_io #(
  parameter integer SRAM_DQ_DELAY = 127,   // DELAYF taps in front of every DQ input register after a device reset
  parameter integer MOVE_CYCLES   = 4      // MOVE high time and gap, in clk cycles
) (
  input  wire        clk,
  input  wire        clk_sram_out,
  input  wire        rst_dev,
  input  wire        rst_any,       // core or device reset
  input  wire        trim_delay_write,
  input  wire [6:0]  trim_delay_value,
  output wire [6:0]  trim_delay,
  output wire        trim_delay_busy,
  input  wire        acc_valid,
  input  wire        acc_write,
  input  wire [19:0] acc_addr,
  input  wire [71:0] acc_wdata,
  input  wire [7:0]  acc_lanes,     // byte write lanes of a write
  output wire [71:0] rd_word,       // input registers, three cycles after the address register
  output wire [1:0]  sram_clk,
  output wire [19:0] sram_a,
  output wire [7:0]  sram_bw_n,
  output wire        sram_ce_n,
  output wire        sram_we_n,
  output wire        sram_adv,
  output wire        sram_oe_n,
  inout  wire [71:0] sram_dq
);

  // The initial values are what the I/O flip-flops hold from configuration
  // until the first clock edge, so the SRAM stays deselected and undriven.
  /* verilator lint_off PROCASSINIT */

  // Each pin needs a flip-flop of its own to be placed in its I/O cell. The
  // keep attributes stop synthesis from merging these flip-flops with each
  // other. An equal register elsewhere can still be merged into one of them,
  // and nextpnr then refuses to pack it.

  // ADDRESS AND CONTROL
  // These registers have a synchronous reset only, so an access is either
  // issued whole or deselected whole at a reset edge.
  (* syn_useioff *) reg [19:0] addr_reg;
  (* syn_useioff *) reg        ce_n_reg = 1'b1;
  (* syn_useioff *) reg        we_n_reg = 1'b1;
  (* syn_useioff *) reg [7:0]  bw_n_reg = 8'hff;

  wire write_now = acc_valid & acc_write;

  // The address loads only with an access. Besides saving toggles, the
  // enable keeps synthesis from merging a plain fabric copy of acc_addr
  // into this register, which nextpnr could then not pack.
  (* keep *)
  always @(posedge clk)
    if (acc_valid)
      addr_reg <= acc_addr;

  (* keep *)
  always @(posedge clk)
    if (rst_any)
      ce_n_reg <= 1'b1;
    else
      ce_n_reg <= ~acc_valid;

  (* keep *)
  always @(posedge clk)
    if (rst_any)
      we_n_reg <= 1'b1;
    else
      we_n_reg <= ~write_now;

  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_bw
      (* keep *)
      always @(posedge clk)
        if (rst_any)
          bw_n_reg[i] <= 1'b1;
        else
          bw_n_reg[i] <= ~(write_now & acc_lanes[i]);
    end
  endgenerate

  assign sram_a    = addr_reg;
  assign sram_ce_n = ce_n_reg;
  assign sram_we_n = we_n_reg;
  assign sram_bw_n = bw_n_reg;

  // ADV/LD is held low because bursts are never used. A high level would
  // continue the previous burst even while the SRAM is deselected.
  assign sram_adv = 1'b0;

  // WRITE DATA AND DRIVE ENABLE
  // No reset from here on. A write whose address register was loaded always
  // drives its own data two clocks later. Entry is gated by the same reset
  // sample as the chip enable, so a deselected write never drives.
  reg [71:0] wdata_1;
  reg [71:0] wdata_2;
  reg        drive_1 = 1'b0;
  reg        drive_2 = 1'b0;

  always @(posedge clk) begin
    wdata_1 <= acc_wdata;
    wdata_2 <= wdata_1;
    drive_1 <= write_now & ~rst_any;
    drive_2 <= drive_1;
  end

  (* syn_useioff *) reg [71:0] dq_out;
  (* syn_useioff *) reg [71:0] dq_tri = {72{1'b1}};   // 1 = high impedance
  (* syn_useioff *) reg        oe_n_reg = 1'b1;

  (* keep *)
  always @(posedge clk)
    dq_out <= wdata_2;

  generate
    for (i = 0; i < 72; i = i + 1) begin : g_tri
      (* keep *)
      always @(posedge clk)
        dq_tri[i] <= ~drive_2;
    end
  endgenerate

  // The SRAM outputs are disabled while we drive. This holds off the read
  // data of an access that directly follows a write until our drivers have
  // turned off at the same clock edge.
  (* keep *)
  always @(posedge clk)
    oe_n_reg <= drive_2;

  assign sram_oe_n = oe_n_reg;

  /* verilator lint_on PROCASSINIT */

  // DQ DELAY TRIM
  // One LOADN, MOVE and DIRECTION drive all 72 delays. The tap count follows
  // the delays, so it is reloaded only where LOADN reloads them, at the device
  // reset. A core reset keeps both.
  localparam [6:0] DELAY_DEFAULT = SRAM_DQ_DELAY[6:0];
  localparam integer MOVE_BITS   = $clog2(MOVE_CYCLES + 1);
  localparam integer MOVE_LAST_INT  = MOVE_CYCLES - 1;
  localparam [MOVE_BITS-1:0] MOVE_LAST = MOVE_LAST_INT[MOVE_BITS-1:0];

  localparam [1:0] MOVE_IDLE = 2'd0;
  localparam [1:0] MOVE_HIGH = 2'd1;
  localparam [1:0] MOVE_GAP  = 2'd2;

  reg [6:0]           delay_taps;     // setting in force
  reg [6:0]           delay_target;
  reg                 delay_load_n;
  reg                 delay_move;
  reg                 delay_down;
  reg [1:0]           move_state;
  reg [MOVE_BITS-1:0] move_count;

  initial begin
    delay_taps   = DELAY_DEFAULT;
    delay_target = DELAY_DEFAULT;
    delay_load_n = 1'b1;
    delay_move   = 1'b0;
    delay_down   = 1'b0;
    move_state   = MOVE_IDLE;
    move_count   = {MOVE_BITS{1'b0}};
  end

  always @(posedge clk)
    delay_load_n <= ~rst_dev;

  always @(posedge clk)
    if (rst_dev)
      delay_target <= DELAY_DEFAULT;
    else if (trim_delay_write)
      delay_target <= trim_delay_value;

  // A move only counts while LOADN is high, since the delays ignore MOVE
  // during a load.
  always @(posedge clk)
    if (!delay_load_n) begin
      delay_taps <= DELAY_DEFAULT;
      delay_move <= 1'b0;
      move_state <= MOVE_IDLE;
      move_count <= {MOVE_BITS{1'b0}};
    end else
      case (move_state)
        MOVE_IDLE:
          if (delay_taps != delay_target) begin
            delay_down <= delay_target < delay_taps;
            move_state <= MOVE_HIGH;
            move_count <= {MOVE_BITS{1'b0}};
          end
        MOVE_HIGH: begin
          delay_move <= move_count != MOVE_LAST;
          if (move_count == MOVE_LAST) begin
            delay_taps <= delay_down ? delay_taps - 7'd1 : delay_taps + 7'd1;
            move_state <= MOVE_GAP;
            move_count <= {MOVE_BITS{1'b0}};
          end else
            move_count <= move_count + 1'b1;
        end
        MOVE_GAP:
          if (move_count == MOVE_LAST)
            move_state <= MOVE_IDLE;
          else
            move_count <= move_count + 1'b1;
        default:
          move_state <= MOVE_IDLE;
      endcase

  assign trim_delay      = delay_taps;
  assign trim_delay_busy = move_state != MOVE_IDLE || delay_taps != delay_target || !delay_load_n;

  // READ CAPTURE
  wire [71:0] dq_pad;
  wire [71:0] dq_in;
  (* syn_useioff *) reg [71:0] dq_in_reg;

  (* keep *)
  always @(posedge clk)
    dq_in_reg <= dq_in;

  assign rd_word = dq_in_reg;

  // PADS
  // The pad is instantiated for synthesis because an inferred tristate puts an
  // inverter between the enable register and the pad, which keeps the
  // register out of the I/O cell.
  generate
    for (i = 0; i < 72; i = i + 1) begin : g_dq
`ifdef SYNTHESIS
      BB u_pad (
        .I (dq_out[i]),
        .T (dq_tri[i]),
        .O (dq_pad[i]),
        .B (sram_dq[i])
      );
`else
      assign sram_dq[i] = dq_tri[i] ? 1'bz : dq_out[i];
      assign dq_pad[i]  = sram_dq[i];
`endif

      // The delay moves the read sample later to give hold room at a phase
      // early enough for the read-to-write hand-over. nextpnr packs it into
      // the I/O logic with the three registers.
      /* verilator lint_off PINCONNECTEMPTY */
      DELAYF #(
        .DEL_MODE  ("USER_DEFINED"),
        .DEL_VALUE (SRAM_DQ_DELAY)
      ) u_delay (
        .A         (dq_pad[i]),
        .LOADN     (delay_load_n),
        .MOVE      (delay_move),
        .DIRECTION (delay_down),
        .Z         (dq_in[i]),
        .CFLAG     ()
      );
      /* verilator lint_on PINCONNECTEMPTY */
    end
  endgenerate

  // FORWARDED CLOCKS
  generate
    for (i = 0; i < 2; i = i + 1) begin : g_clk
      ODDRX1F u_oddr (
        .SCLK (clk_sram_out),
        .RST  (1'b0),
        .D0   (1'b1),
        .D1   (1'b0),
        .Q    (sram_clk[i])
      );
    end
  endgenerate

endmodule
