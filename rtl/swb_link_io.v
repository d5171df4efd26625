// SpaceWire pin cells of one link: output register pairs, the D xor S receive clock and the D samples.
module swb_link_io #(
  parameter RX_GLOBAL   = 1,        // 0: D xor S stays on fabric routing
  parameter RX_SAMPLE   = 1,        // 0: the receiver samples the D pin on clk_rx
  parameter SAMPLE_LUTS = 3         // delay LUTs of the sample clock, inverting in pairs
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
  // so with RX_SAMPLE = 0 the window in which the receiver samples D on the
  // DCCA clock is bounded only with an assumed insertion delay. RX_SAMPLE = 1
  // bounds it by routed delays at two more edges of latency. swb_link_rx
  // derives its latency from the same RX_SAMPLE, which swb_top passes to both.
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

  assign rx_s = pin_s_in;

  generate
    if (RX_SAMPLE == 0) begin : g_pin
      assign rx_d = pin_d_in;
    end else begin : g_sample
      // A chain of inverter LUTs, instantiated because synthesis folds
      // inferred ones, makes a fabric copy of the clock that clocks only the
      // two sampling flops. Every delay of their window is then in the routed
      // design, and the copy has no flop-to-flop path for nextpnr to fail hold
      // on. The chain moves the sampling point from the setup edge of the
      // window towards its middle, and the hand-over to clk_rx towards the
      // middle of the assumed global delay. Each LUT moves both by about
      // 0.5 ns. Two left one hand-over hold at -0.07 ns (24f6e54) and four
      // one sampling hold at -0.48 ns (9dfcc47), so there are three, and with
      // an odd count the first is a buffer to keep the sense of the edges.
      (* keep, noglobal *) wire [SAMPLE_LUTS:0] clk_rx_delay;

      assign clk_rx_delay[0] = clk_rx_raw;

      genvar stage;
      for (stage = 0; stage < SAMPLE_LUTS; stage = stage + 1) begin : g_delay
        localparam BUFFER = (SAMPLE_LUTS % 2 == 1) && (stage == 0);
`ifdef SYNTHESIS
        LUT4 #(.INIT(BUFFER ? 16'hAAAA : 16'h5555)) u_invert (
          .A (clk_rx_delay[stage]),
          .B (1'b0),
          .C (1'b0),
          .D (1'b0),
          .Z (clk_rx_delay[stage + 1])
        );
`else
        assign clk_rx_delay[stage + 1] = BUFFER ? clk_rx_delay[stage] : ~clk_rx_delay[stage];
`endif
      end

      // SAMPLING
      // No reset, so that the first edges after silence are still sampled.
      wire clk_rx_sample = clk_rx_delay[SAMPLE_LUTS];
      reg  sample_fall;
      reg  sample_rise;

      always @(negedge clk_rx_sample)
        sample_fall <= pin_d_in;

      always @(posedge clk_rx_sample)
        sample_rise <= pin_d_in;

      // HAND-OVER
      // Each sample is held for two bits and is taken on the opposite edge of
      // the receiver clock, one bit after it was made. The receiver clock
      // leads the samples by less than a bit, so this holds with any order of
      // the two copies in a zero-delay simulation. The half flags are never
      // reset and set each other on every edge, so their XOR is 1 after a
      // rising edge and 0 after a falling edge, and rx_d shows the sample that
      // the receiver takes at the next edge.
      reg take_fall;                // rising-edge sample
      reg take_rise;                // falling-edge sample
      reg half_fall;
      reg half_rise;

      initial begin
        half_fall = 1'b0;
        half_rise = 1'b0;
      end

      always @(negedge clk_rx) begin
        take_fall <= sample_rise;
        half_fall <= half_rise;
      end

      always @(posedge clk_rx) begin
        take_rise <= sample_fall;
        half_rise <= ~half_fall;
      end

      assign rx_d = (half_rise ^ half_fall) ? take_rise : take_fall;
    end
  endgenerate

endmodule
