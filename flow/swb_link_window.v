// Link 0 alone on its own pins, received characters sent back, for timing the receive window.
module swb_link_window #(
  parameter RX_GLOBAL = 1,
  parameter RX_SAMPLE = 1,
  parameter RX_SLOTS  = 2
) (
  input  wire       clk_link,
  input  wire       clk_core,
  input  wire       rst_link,
  input  wire       rst_core,
  input  wire [0:0] link_d_in,
  input  wire [0:0] link_s_in,
  output wire [0:0] link_d_out,
  output wire [0:0] link_s_out
);

  wire [1:0] tx_d;
  wire [1:0] tx_s;
  wire       rx_d;
  wire       rx_s;
  wire       clk_rx;

  swb_link_io #(.RX_GLOBAL(RX_GLOBAL), .RX_SAMPLE(RX_SAMPLE), .RX_SLOTS(RX_SLOTS)) u_link_io (
    .clk_link  (clk_link),
    .rst_link  (rst_link),
    .pin_d_in  (link_d_in[0]),
    .pin_s_in  (link_s_in[0]),
    .pin_d_out (link_d_out[0]),
    .pin_s_out (link_s_out[0]),
    .tx_d      (tx_d),
    .tx_s      (tx_s),
    .rx_d      (rx_d),
    .rx_s      (rx_s),
    .clk_rx    (clk_rx)
  );

  wire       loop_valid;
  wire [8:0] loop_char;
  wire       loop_ready;

  /* verilator lint_off PINCONNECTEMPTY */
  swb_link #(.RX_SAMPLE(RX_SAMPLE), .RX_SLOTS(RX_SLOTS)) u_link (
    .clk_link     (clk_link),
    .rst_link     (rst_link),
    .clk_rx       (clk_rx),
    .rx_d         (rx_d),
    .rx_s         (rx_s),
    .tx_d         (tx_d),
    .tx_s         (tx_s),
    .clk_core     (clk_core),
    .rst_core     (rst_core),
    .rx_valid     (loop_valid),
    .rx_char      (loop_char),
    .rx_ready     (loop_ready),
    .tx_valid     (loop_valid),
    .tx_char      (loop_char),
    .tx_ready     (loop_ready),
    .link_enable  (1'b1),
    .link_hold    (1'b0),
    .link_state   (),
    .link_fast    (),
    .link_running (),
    .link_lost    (),
    .link_error   ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
