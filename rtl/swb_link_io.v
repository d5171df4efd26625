// SpaceWire pin cells of one link: output register pairs and the D xor S receive clock.
module swb_link_io (
  input  wire       clk_link,
  input  wire       rst_link,
  input  wire       pin_d_in,
  input  wire       pin_s_in,
  output wire       pin_d_out,
  output wire       pin_s_out,
  input  wire [1:0] tx_d,           // bit 0 leaves first
  input  wire [1:0] tx_s,
  output wire       rx_d,
  output wire       rx_s,
  output wire       clk_rx
);

  // TRANSMIT
  ODDRX1F u_oddr_d (
    .SCLK (clk_link),
    .RST  (rst_link),
    .D0   (tx_d[0]),
    .D1   (tx_d[1]),
    .Q    (pin_d_out)
  );

  ODDRX1F u_oddr_s (
    .SCLK (clk_link),
    .RST  (rst_link),
    .D0   (tx_s[0]),
    .D1   (tx_s[1]),
    .Q    (pin_s_out)
  );

  // RECEIVE CLOCK
  // The XOR is kept as its own LUT so that the DCCA sees a clean clock net.
  (* keep *) wire clk_rx_raw = pin_d_in ^ pin_s_in;

  DCCA u_dcca (
    .CLKI (clk_rx_raw),
    .CE   (1'b1),
    .CLKO (clk_rx)
  );

  assign rx_d = pin_d_in;
  assign rx_s = pin_s_in;

endmodule
