// Downlink pin cells: data and forwarded clock from output register pairs.
module swb_dl_io (
  input  wire       clk_link,
  input  wire       rst_link,
  input  wire [1:0] tx_d,           // bit 0 leaves first
  input  wire [1:0] tx_s,
  output wire       pin_d_out,
  output wire       pin_s_out
);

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

endmodule
