// Four-state smoke test of two links back to back: no unknown output after reset.
`timescale 1ps/1ps
module tb_link_x;

  // CLOCKS
  reg clk_link_a = 1'b0;
  reg clk_link_b = 1'b0;
  reg clk_core_a = 1'b0;
  reg clk_core_b = 1'b0;

  always #5000 clk_link_a = ~clk_link_a;
  always #4991 clk_link_b = ~clk_link_b;
  always #5555 clk_core_a = ~clk_core_a;
  always #5569 clk_core_b = ~clk_core_b;

  reg rst_link = 1'b1;
  reg rst_core = 1'b1;

  // LINES
  wire       d_ab, s_ab, d_ba, s_ba;
  wire       d_ab_far, s_ab_far, d_ba_far, s_ba_far;
  wire [1:0] tx_d_a, tx_s_a, tx_d_b, tx_s_b;
  wire       rx_d_a, rx_s_a, rx_d_b, rx_s_b;
  wire       clk_rx_a_io, clk_rx_b_io, clk_rx_a, clk_rx_b;

  assign #1500 d_ab_far = d_ab;
  assign #1500 s_ab_far = s_ab;
  assign #1700 d_ba_far = d_ba;
  assign #1700 s_ba_far = s_ba;
  assign #800  clk_rx_a = clk_rx_a_io;
  assign #800  clk_rx_b = clk_rx_b_io;

  swb_link_io u_io_a (
    .clk_link (clk_link_a), .rst_link (rst_link),
    .pin_d_in (d_ba_far), .pin_s_in (s_ba_far), .pin_d_out (d_ab), .pin_s_out (s_ab),
    .tx_d (tx_d_a), .tx_s (tx_s_a), .rx_d (rx_d_a), .rx_s (rx_s_a), .clk_rx (clk_rx_a_io)
  );

  swb_link_io u_io_b (
    .clk_link (clk_link_b), .rst_link (rst_link),
    .pin_d_in (d_ab_far), .pin_s_in (s_ab_far), .pin_d_out (d_ba), .pin_s_out (s_ba),
    .tx_d (tx_d_b), .tx_s (tx_s_b), .rx_d (rx_d_b), .rx_s (rx_s_b), .clk_rx (clk_rx_b_io)
  );

  // DEVICES
  integer    sent = 0;
  wire       tx_valid_a = (sent < 101);
  wire [8:0] tx_char_a  = (sent < 100) ? sent[8:0] : 9'h100;
  wire       tx_ready_a, rx_valid_a, tx_ready_b, rx_valid_b;
  wire [8:0] rx_char_a, rx_char_b;
  wire [2:0] state_a, state_b;
  wire       fast_a, fast_b, running_a, running_b, lost_a, lost_b;
  wire [3:0] error_a, error_b;
  wire [2:0] corrected_a, corrected_b, uncorrectable_a, uncorrectable_b;

  swb_link u_link_a (
    .clk_link (clk_link_a), .rst_link (rst_link), .clk_rx (clk_rx_a), .rx_d (rx_d_a), .rx_s (rx_s_a),
    .tx_d (tx_d_a), .tx_s (tx_s_a), .clk_core (clk_core_a), .rst_core (rst_core),
    .rx_valid (rx_valid_a), .rx_char (rx_char_a), .rx_ready (1'b1),
    .tx_valid (tx_valid_a), .tx_char (tx_char_a), .tx_ready (tx_ready_a),
    .link_enable (1'b1), .link_hold (1'b0), .link_state (state_a), .link_fast (fast_a),
    .link_running (running_a), .link_lost (lost_a), .link_error (error_a),
    .buffer_corrected (corrected_a), .buffer_uncorrectable (uncorrectable_a)
  );

  swb_link u_link_b (
    .clk_link (clk_link_b), .rst_link (rst_link), .clk_rx (clk_rx_b), .rx_d (rx_d_b), .rx_s (rx_s_b),
    .tx_d (tx_d_b), .tx_s (tx_s_b), .clk_core (clk_core_b), .rst_core (rst_core),
    .rx_valid (rx_valid_b), .rx_char (rx_char_b), .rx_ready (1'b1),
    .tx_valid (1'b0), .tx_char (9'd0), .tx_ready (tx_ready_b),
    .link_enable (1'b1), .link_hold (1'b0), .link_state (state_b), .link_fast (fast_b),
    .link_running (running_b), .link_lost (lost_b), .link_error (error_b),
    .buffer_corrected (corrected_b), .buffer_uncorrectable (uncorrectable_b)
  );

  // CHECKS
  // A sends the bytes 0 to 99 and an EOP. B must receive exactly those.
  integer errors = 0;
  integer received = 0;

  always @(posedge clk_core_a) begin
    if (!rst_core) begin
      if (^{tx_ready_a, rx_valid_a, state_a, fast_a, running_a, lost_a, error_a,
            corrected_a, uncorrectable_a} === 1'bx) begin
        errors = errors + 1;
        $display("%0t ERROR A: unknown control output", $time);
      end
      if (tx_valid_a && tx_ready_a)
        sent <= sent + 1;
    end
  end

  always @(posedge clk_core_b) begin
    if (!rst_core) begin
      if (^{tx_ready_b, rx_valid_b, state_b, fast_b, running_b, lost_b, error_b,
            corrected_b, uncorrectable_b} === 1'bx) begin
        errors = errors + 1;
        $display("%0t ERROR B: unknown control output", $time);
      end
      if (rx_valid_b) begin
        if (rx_char_b !== ((received < 100) ? received[8:0] : 9'h100)) begin
          errors = errors + 1;
          $display("%0t ERROR B: character %0d is %h", $time, received, rx_char_b);
        end
        received = received + 1;
      end
      if (lost_a || lost_b || error_a != 4'd0 || error_b != 4'd0) begin
        errors = errors + 1;
        $display("%0t ERROR link lost or error pulse", $time);
      end
    end
  end

  initial begin
    #300_000 rst_link = 1'b0;
    #100_000 rst_core = 1'b0;
    #60_000_000;
    if (received != 101) begin
      errors = errors + 1;
      $display("ERROR B received %0d of 101 characters (states %0d %0d)", received, state_a, state_b);
    end
    if (errors == 0) begin
      $display("PASS tb_link_x: 101 characters, no unknown output");
      $finish;
    end else begin
      $display("FAIL tb_link_x: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
