// Receiver restart after a far end reset with D and S high, bit by bit on the pins.
`timescale 1ps/1ps
module tb_link_fresh;

  localparam time BIT = 100_000;        // 10 Mb/s start-up rate

  // LINE AND CLOCKS
  logic d = 1'b0;
  logic s = 1'b0;
  logic clk_link = 1'b0;
  logic rst_link = 1'b1;
  int   sent = 0;

  always #5000 clk_link = ~clk_link;

  task automatic send(input logic value);
    if (value != d)
      d = value;
    else
      s = ~s;
    sent++;
    #BIT;
  endtask

  // DEVICE
  // The receiver reset is made as in swb_link: asserted while the line is
  // silent, released on the second rising edge of clk_rx.
  wire       rx_d;
  wire       rx_s;
  wire       clk_rx;
  logic      rx_reset = 1'b1;
  logic      rst_meta;
  logic      rst_rx;
  wire       null_seen;
  wire       parity_error;

  always @(posedge clk_rx or posedge rx_reset)
    if (rx_reset)
      {rst_meta, rst_rx} <= 2'b11;
    else
      {rst_meta, rst_rx} <= {1'b0, rst_meta};

  /* verilator lint_off PINCONNECTEMPTY */
  swb_link_io u_io (
    .clk_link (clk_link), .rst_link (rst_link),
    .pin_d_in (d), .pin_s_in (s), .pin_d_out (), .pin_s_out (),
    .tx_d (2'b00), .tx_s (2'b00), .rx_d (rx_d), .rx_s (rx_s), .clk_rx (clk_rx)
  );

  swb_link_rx u_rx (
    .clk_rx (clk_rx), .rst_rx (rst_rx), .rx_d (rx_d),
    .write_open (1'b0), .fifo_full (1'b0), .fifo_write (),
    .char_data (), .null_seen (null_seen), .parity_error (parity_error),
    .escape_error (), .overrun (), .fct_gray (), .activity ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  wire unused = &{1'b0, rx_s};

  // Bit count at which the receiver first reports a NULL.
  int locked_at = -1;

  always @(posedge null_seen) locked_at = sent;

  // SCENARIO
  // The far end stops after a 1 with D and S both high and drops both at
  // once, which makes no edge. The 1 stays the last bit in the sampling and
  // take stages. It restarts with 1 1 0 1 0 0 and a 0, then NULLs. Taken as
  // new, the old 1 completes a NULL with the first six bits, one bit off the
  // real ones, and the next header fails its parity.
  logic [7:0] null_bits = 8'b0111_0100;  // first bit on the line in bit 7

  initial begin
    #20_000;
    rst_link = 1'b0;
    repeat (10) send(1'b0);
    repeat (4) begin
      for (int i = 7; i >= 0; i--) send(null_bits[i]);
    end
    send(1'b1);
    if (!s) send(1'b1);
    d = 1'b0;
    s = 1'b0;

    #1_000_000;
    rx_reset = 1'b1;
    #2_000_000;
    rx_reset = 1'b0;
    #8_000_000;

    sent = 0;
    send(1'b1); send(1'b1); send(1'b0); send(1'b1); send(1'b0); send(1'b0);
    send(1'b0);
    repeat (6) begin
      for (int i = 7; i >= 0; i--) send(null_bits[i]);
    end
    #(4 * BIT);

    if (parity_error)
      $display("FAIL tb_link_fresh: parity error after a NULL completed by a stale bit (locked after %0d bits)",
               locked_at);
    else if (!null_seen)
      $display("FAIL tb_link_fresh: no NULL found after the restart");
    else if (locked_at < 15)
      $display("FAIL tb_link_fresh: NULL found after %0d bits, before the far end sent one", locked_at);
    else
      $display("PASS tb_link_fresh: NULL found after %0d bits of the restart", locked_at);
    $finish;
  end

endmodule
