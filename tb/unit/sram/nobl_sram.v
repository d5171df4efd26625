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
  parameter integer T_H    = 500,   // input hold
  parameter integer PARTIAL_WRITE_ERROR = 1,  // a write with a byte lane off is an error
  parameter integer HOLD_UNCHANGED      = 0,  // a repeated read keeps its word on the pins
  parameter integer VIOLATION_X         = 0   // a violated input is sampled as unknown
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
  integer violations;

  // PIPELINE
  reg             st1_valid, st1_write;
  reg [ABITS-1:0] st1_addr;
  reg [3:0]       st1_lanes;
  reg             st2_valid, st2_write;
  reg [ABITS-1:0] st2_addr;
  reg [3:0]       st2_lanes;
  reg [ABITS-1:0] last_addr;       // last write, for a data hold violation
  reg [3:0]       last_lanes;

  // OUTPUT STAGE
  reg [WIDTH-1:0] out_data;
  reg             clk_on;
  reg             oe_on;
  reg             oe_valid;

  initial begin
    errors     = 0;
    reads      = 0;
    writes     = 0;
    violations = 0;
    st1_lanes  = 4'd0;
    st2_lanes  = 4'd0;
    last_lanes = 4'd0;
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
      if (VIOLATION_X)
        violations = violations + 1;
      else begin
        $display("%m: ERROR address or control hold violated at %0t", $time);
        errors = errors + 1;
      end
    end
  end

  // Only the address and the byte lanes are made unknown by a violation. A
  // late chip or write enable is taken as sampled.
  time      addr_change;
  time      lane_change [0:3];
  reg [3:0] bw_before;
  reg [3:0] lanes_now;
  integer   l;

  initial begin
    addr_change = 0;
    bw_before   = 4'b1111;
    for (l = 0; l < 4; l = l + 1)
      lane_change[l] = 0;
  end

  always @(a) begin
    addr_change = $time;
    if (VIOLATION_X && hold_ctrl && $time - last_edge < T_H && $time > last_edge)
      st1_addr = {ABITS{1'bx}};
  end

  always @(bw_n) begin
    for (l = 0; l < 4; l = l + 1)
      if (bw_n[l] !== bw_before[l]) begin
        lane_change[l] = $time;
        if (VIOLATION_X && hold_ctrl && $time - last_edge < T_H && $time > last_edge)
          st1_lanes[l] = 1'bx;
      end
    bw_before = bw_n;
  end

  always @(dq) begin
    dq_change = $time;
    if (hold_dq && $time - last_edge < T_H && $time > last_edge && !driving) begin
      if (VIOLATION_X) begin
        write_lanes(last_addr, last_lanes, {WIDTH{1'bx}});
        violations = violations + 1;
      end else begin
        $display("%m: ERROR write data hold violated at %0t", $time);
        errors = errors + 1;
      end
    end
  end

  // BYTE LANES
  // A lane whose enable is unknown keeps its word only if the data equals
  // it. An unknown address with a lane on could write anywhere, which no
  // test can follow, so it is an error in every mode.
  task write_lanes(input [ABITS-1:0] addr, input [3:0] lanes, input [WIDTH-1:0] data);
    reg [WIDTH-1:0] word;
    integer l;
    begin
      if (lanes !== 4'b0000) begin
        if (^addr === 1'bx) begin
          $display("%m: ERROR write to an unknown address at %0t", $time);
          errors = errors + 1;
        end else begin
          word = mem[addr];
          for (l = 0; l < 4; l = l + 1)
            if (lanes[l] === 1'b1)
              word[9 * l +: 9] = data[9 * l +: 9];
            else if (lanes[l] !== 1'b0 && word[9 * l +: 9] !== data[9 * l +: 9])
              word[9 * l +: 9] = {9{1'bx}};
          mem[addr] = word;
        end
      end
    end
  endtask

  reg setup_bad;
  reg data_bad;

  always @(posedge clk) begin
    last_edge = $time;
    hold_ctrl = ~ce_n;
    hold_dq   = st2_valid & st2_write;

    setup_bad = !ce_n && $time - ctrl_change < T_S;
    if (setup_bad && !VIOLATION_X) begin
      $display("%m: ERROR address or control setup violated at %0t", $time);
      errors = errors + 1;
    end
    if (adv !== 1'b0) begin
      $display("%m: ERROR ADV/LD not low at %0t", $time);
      errors = errors + 1;
    end

    // write data two clocks after its address
    if (st2_valid && st2_write) begin
      data_bad = $time - dq_change < T_S;
      if (data_bad && !VIOLATION_X) begin
        $display("%m: ERROR write data setup violated at %0t", $time);
        errors = errors + 1;
      end
      if (^dq === 1'bx && (!VIOLATION_X || st2_lanes !== 4'b0000)) begin
        $display("%m: ERROR write data unknown at %0t: %h", $time, dq);
        errors = errors + 1;
      end
      if (data_bad && VIOLATION_X)
        violations = violations + 1;
      write_lanes(st2_addr, st2_lanes, data_bad && VIOLATION_X ? {WIDTH{1'bx}} : dq);
      last_addr  = st2_addr;
      last_lanes = st2_lanes;
      writes = writes + 1;
    end

    // read data leaves on the clock after its address
    if (st1_valid && !st1_write) begin
      reads = reads + 1;
      if (!(HOLD_UNCHANGED && driving && oe_valid && mem[st1_addr] === out_data))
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
    st2_lanes <= st1_lanes;
    st1_valid <= (ce_n === 1'b0);
    st1_write <= (we_n === 1'b0);
    st1_addr  <= VIOLATION_X && !ce_n && $time - addr_change < T_S ? {ABITS{1'bx}} : a;
    for (l = 0; l < 4; l = l + 1)
      lanes_now[l] = (VIOLATION_X && !ce_n && $time - lane_change[l] < T_S) ? 1'bx : ~bw_n[l];
    st1_lanes <= lanes_now;
    if (setup_bad && VIOLATION_X)
      violations = violations + 1;
    if (PARTIAL_WRITE_ERROR && ce_n === 1'b0 && we_n === 1'b0 && bw_n !== 4'b0000) begin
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
