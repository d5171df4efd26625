// SpaceWire pin cells of one link: output register pairs and the D xor S receive clock.
module swb_link_io #(
  parameter RX_GLOBAL = 1           // 0: D xor S stays on fabric routing
) (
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
  // The XOR is kept as its own LUT. nextpnr gives the global network no delay,
  // so the receive window of the DCCA clock is not bounded by the routed
  // delays. On fabric routing it is, but nextpnr then checks hold across the
  // clock skew and cannot repair a violation.
  (* keep, noglobal *) wire clk_rx_raw = pin_d_in ^ pin_s_in;

  generate
    if (RX_GLOBAL != 0) begin : g_global
      DCCA u_dcca (
        .CLKI (clk_rx_raw),
        .CE   (1'b1),
        .CLKO (clk_rx)
      );
    end else begin : g_fabric
      assign clk_rx = clk_rx_raw;
    end
  endgenerate

  assign rx_d = pin_d_in;
  assign rx_s = pin_s_in;

endmodule
