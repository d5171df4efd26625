`timescale 1ps/1ps
// Pipelined no-bus-latency synchronous SRAM, one 1Mx36 device, with timing checks.
module nobl_sram #(
  parameter integer ABITS  = 20,
  parameter integer WIDTH  = 36,
  parameter integer T_KQ   = 3200,  // clock to data valid
  parameter integer T_KQX  = 1500,  // data hold after clock
  parameter integer T_KQLZ = 1000,  // clock to output on
  parameter integer T_KQHZ = 3000,  // clock to output off
  parameter integer T_OEQ  = 3200,  // OE low to data valid
  parameter integer T_OELZ = 0,     // OE low to output on
  parameter integer T_OEHZ = 3000,  // OE high to output off
  parameter integer T_S    = 1500,  // input setup
  parameter integer T_H    = 500    // input hold
) (
  input  wire             clk,
  input  wire [ABITS-1:0] a,
  input  wire             ce_n,
  input  wire             we_n,
  input  wire             adv,
  input  wire             oe_n,
  input  wire [3:0]       bw_n,
  inout  wire [WIDTH-1:0] dq,
  output wire             driving
);

  reg [WIDTH-1:0] mem [0:(1<<ABITS)-1];

  integer errors;
  integer reads;
  integer writes;

  // PIPELINE
  reg             st1_valid, st1_write;
  reg [ABITS-1:0] st1_addr;
  reg             st2_valid, st2_write;
  reg [ABITS-1:0] st2_addr;

  // OUTPUT STAGE
  reg [WIDTH-1:0] out_data;
  reg             clk_on;
  reg             oe_on;
  reg             oe_valid;

  initial begin
    errors    = 0;
    reads     = 0;
    writes    = 0;
    st1_valid = 1'b0;
    st2_valid = 1'b0;
    st1_write = 1'b0;
    st2_write = 1'b0;
    st1_addr  = {ABITS{1'b0}};
    st2_addr  = {ABITS{1'b0}};
    out_data  = {WIDTH{1'bx}};
    clk_on    = 1'b0;
    oe_on     = 1'b0;
    oe_valid  = 1'b0;
  end

  assign driving = clk_on & oe_on;
  assign dq = driving ? (oe_valid ? out_data : {WIDTH{1'bx}}) : {WIDTH{1'bz}};

  // INPUT TIMING
  time ctrl_change;
  time dq_change;
  time last_edge;
  reg  hold_ctrl;
  reg  hold_dq;

  initial begin
    ctrl_change = 0;
    dq_change   = 0;
    last_edge   = 0;
    hold_ctrl   = 1'b0;
    hold_dq     = 1'b0;
  end

  always @(a or ce_n or we_n or adv or bw_n) begin
    ctrl_change = $time;
    if (hold_ctrl && $time - last_edge < T_H && $time > last_edge) begin
      $display("%m: ERROR address or control hold violated at %0t", $time);
      errors = errors + 1;
    end
  end

  always @(dq) begin
    dq_change = $time;
    if (hold_dq && $time - last_edge < T_H && $time > last_edge && !driving) begin
      $display("%m: ERROR write data hold violated at %0t", $time);
      errors = errors + 1;
    end
  end

  always @(posedge clk) begin
    last_edge = $time;
    hold_ctrl = ~ce_n;
    hold_dq   = st2_valid & st2_write;

    if (!ce_n && $time - ctrl_change < T_S) begin
      $display("%m: ERROR address or control setup violated at %0t", $time);
      errors = errors + 1;
    end
    if (adv !== 1'b0) begin
      $display("%m: ERROR ADV/LD not low at %0t", $time);
      errors = errors + 1;
    end

    // write data two clocks after its address
    if (st2_valid && st2_write) begin
      if ($time - dq_change < T_S) begin
        $display("%m: ERROR write data setup violated at %0t", $time);
        errors = errors + 1;
      end
      if (^dq === 1'bx) begin
        $display("%m: ERROR write data unknown at %0t: %h", $time, dq);
        errors = errors + 1;
      end
      mem[st2_addr] = dq;
      writes = writes + 1;
    end

    // read data leaves on the clock after its address
    if (st1_valid && !st1_write) begin
      reads = reads + 1;
      out_data <= #(T_KQX) {WIDTH{1'bx}};
      out_data <= #(T_KQ) mem[st1_addr];
      clk_on   <= #(T_KQLZ) 1'b1;
    end else begin
      out_data <= #(T_KQX) {WIDTH{1'bx}};
      clk_on   <= #(T_KQHZ) 1'b0;
    end

    st2_valid <= st1_valid;
    st2_write <= st1_write;
    st2_addr  <= st1_addr;
    st1_valid <= (ce_n === 1'b0);
    st1_write <= (we_n === 1'b0);
    st1_addr  <= a;
    if (ce_n === 1'b0 && we_n === 1'b0 && bw_n !== 4'b0000) begin
      $display("%m: ERROR partial byte write at %0t", $time);
      errors = errors + 1;
    end
    if (ce_n !== 1'b0 && ce_n !== 1'b1) begin
      $display("%m: ERROR chip enable unknown at %0t", $time);
      errors = errors + 1;
    end
  end

  // OUTPUT ENABLE
  always @(oe_n)
    if (oe_n === 1'b0) begin
      oe_on    <= #(T_OELZ) 1'b1;
      oe_valid <= #(T_OEQ) 1'b1;
    end else begin
      oe_valid <= 1'b0;
      oe_on    <= #(T_OEHZ) 1'b0;
    end

endmodule
