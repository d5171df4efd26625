// Check of the DP16KD model: the gates of swb_afifo against its RTL.
`timescale 1ps/1ps

module tb_dp16kd;

  logic        wr_clk = 1'b0;
  logic        rd_clk = 1'b0;
  logic        wr_rst = 1'b1;
  logic        rd_rst = 1'b1;
  logic        wr_en = 1'b0;
  logic        rd_ready = 1'b0;
  logic [13:0] wr_data = 14'd0;

  wire  [13:0] rtl_data, gate_data;
  wire         rtl_valid, gate_valid, rtl_full, gate_full, rtl_empty, gate_empty;
  wire  [10:0] rtl_wr_gray, gate_wr_gray, rtl_rd_gray, gate_rd_gray;

  always #5000 wr_clk = ~wr_clk;
  always #5555 rd_clk = ~rd_clk;

  swb_afifo #(.WIDTH(14), .ADDR_BITS(10)) u_rtl (
    .wr_clk (wr_clk), .wr_rst (wr_rst), .wr_en (wr_en), .wr_data (wr_data),
    .wr_full (rtl_full), .wr_gray (rtl_wr_gray),
    .rd_clk (rd_clk), .rd_rst (rd_rst), .rd_valid (rtl_valid), .rd_data (rtl_data),
    .rd_ready (rd_ready), .rd_empty (rtl_empty), .rd_gray (rtl_rd_gray)
  );

  afifo_gates u_gates (
    .wr_clk (wr_clk), .wr_rst (wr_rst), .wr_en (wr_en), .wr_data (wr_data),
    .wr_full (gate_full), .wr_gray (gate_wr_gray),
    .rd_clk (rd_clk), .rd_rst (rd_rst), .rd_valid (gate_valid), .rd_data (gate_data),
    .rd_ready (rd_ready), .rd_empty (gate_empty), .rd_gray (gate_rd_gray)
  );

  // COMPARE
  // Data is compared only while valid, since rd_data has no reset.
  int reads = 0;
  int errors = 0;
  bit running = 1'b0;

  always @(posedge rd_clk) if (running) begin
    if (rtl_valid && rd_ready)
      reads++;
    if ({gate_valid, gate_empty, gate_rd_gray} !== {rtl_valid, rtl_empty, rtl_rd_gray} ||
        (rtl_valid && gate_data !== rtl_data)) begin
      errors++;
      if (errors <= 5)
        $display("%0t ps: read side differs, RTL %b %h, gates %b %h", $time, rtl_valid, rtl_data, gate_valid, gate_data);
    end
  end

  always @(posedge wr_clk)
    if (running && {gate_full, gate_wr_gray} !== {rtl_full, rtl_wr_gray}) begin
      errors++;
      if (errors <= 5)
        $display("%0t ps: write side differs", $time);
    end

  // STIMULUS
  // The FIFO is filled past full with the reader mostly stalled, then drained.
  initial begin
    #20000;
    wr_rst  = 1'b0;
    rd_rst  = 1'b0;
    running = 1'b1;
    repeat (1500) begin
      @(negedge wr_clk);
      wr_en    = 1'b1;
      wr_data  = 14'($urandom);
      rd_ready = ($urandom % 4) == 0;
    end
    @(negedge wr_clk);
    wr_en    = 1'b0;
    rd_ready = 1'b1;
    #20000000;
    if (errors == 0 && reads > 1000)
      $display("PASS tb_dp16kd: %0d reads, gates equal to RTL", reads);
    else
      $display("FAIL tb_dp16kd: %0d reads, %0d differences", reads, errors);
    if (errors != 0 || reads <= 1000)
      $fatal(1);
    $finish;
  end

endmodule
