// SpaceWire pin cells of one link: output register pairs, the D xor S receive clock and the D samples.
module swb_link_io #(
  parameter RX_GLOBAL   = 1,        // 0: D xor S stays on fabric routing
  parameter RX_SAMPLE   = 1,        // 0: the receiver samples the D pin on clk_rx
  parameter RX_SLOTS    = 2,        // samples kept per edge, must equal RX_SLOTS of swb_link
  parameter SAMPLE_LUTS = 2,        // delay LUTs of the sample clock, inverting in pairs
  parameter QUIET_CYCLES = 640      // clk_link cycles of silence before the slot pointers are cleared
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
  // bounds it by routed delays at RX_SLOTS + 1 more edges of latency.
  // swb_link_rx derives its latency from the same two parameters.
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
      // sampling flops and their slot pointer. Every delay of the sampling
      // window is then in the routed design. The chain moves the sampling
      // point from the setup edge of the window towards its middle. Each LUT
      // moves it by about 0.5 ns. With one slot three were needed for the
      // hand-over, but the slots leave it several nanoseconds each side, and
      // three left a full-device window hold of 0.48 ns against setup of 1.49
      // ns or more (8920015), so there are two. With an odd count the first
      // is a buffer to keep the sense of the edges.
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

      wire clk_rx_sample = clk_rx_delay[SAMPLE_LUTS];

      if (RX_SLOTS == 1) begin : g_single
        // SAMPLING
        // No reset, so that the first edges after silence are still sampled.
        reg sample_fall;
        reg sample_rise;

        always @(negedge clk_rx_sample)
          sample_fall <= pin_d_in;

        always @(posedge clk_rx_sample)
          sample_rise <= pin_d_in;

        // HAND-OVER
        // Each sample is held for two bits and taken on the opposite edge of
        // clk_rx one bit after it was made. The half flags are never reset
        // and set each other on every edge, so their XOR is 1 after a rising
        // edge and 0 after a falling edge.
        reg take_fall;              // rising-edge sample
        reg take_rise;              // falling-edge sample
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
      end else begin : g_double
        // SLOT CLEAR
        // The slot pointers of the two clock copies must count the same
        // edges. A runt seen by one copy or an upset leaves them one slot
        // apart, so both are cleared once the line has been silent for
        // QUIET_CYCLES (6.4 us). The clear rises and falls on clk_link inside
        // the silence, so it never meets an edge of either copy. A far end
        // that follows the link start-up is silent for at least 19.2 us at
        // every restart, and the rising edges of a 2 Mb/s line are 1 us apart.
        reg       slot_rise;        // copy side, steps at every rising edge
        reg       slot_fall;        // slot_rise taken at the falling edge
        reg       slot_take;        // clk_rx side, steps with slot_rise
        reg       slot_clear;
        reg       slot_last;
        reg [9:0] quiet;            // clk_link cycles without a step of slot_take

        // Crossing clk_rx -> clk_link: take pointer as an activity toggle, two flops
        (* ASYNC_REG = "TRUE" *) reg slot_meta;
        (* ASYNC_REG = "TRUE" *) reg slot_sync;

        initial begin
          slot_rise = 1'b0;
          slot_fall = 1'b0;
          slot_take = 1'b0;
        end

        always @(posedge clk_link) begin
          {slot_sync, slot_meta} <= {slot_meta, slot_take};
          slot_last <= slot_sync;

          if (rst_link || slot_sync != slot_last)
            quiet <= 10'd0;
          else if (quiet != 10'h3FF)
            quiet <= quiet + 10'd1;

          slot_clear <= !rst_link && (quiet >= QUIET_CYCLES) && (quiet < QUIET_CYCLES + 16);
        end

        // SAMPLING
        // Each edge of the copy writes one of two slots, so a sample is held
        // for four bits. A rising-edge sample and the falling-edge sample
        // after it share a slot index. The pointer steps through its
        // falling-edge copy, so every path on the copy clock spans half a
        // period. nextpnr does not time the copy, and a path between equal
        // edges would rest on the skew of fabric clock routing. No reset on
        // the samples, so that the first edges after silence are still sampled.
        reg [1:0] sample_rise;
        reg [1:0] sample_fall;

        always @(posedge clk_rx_sample or posedge slot_clear) begin
          if (slot_clear)
            slot_rise <= 1'b0;
          else
            slot_rise <= ~slot_fall;
        end

        always @(negedge clk_rx_sample or posedge slot_clear) begin
          if (slot_clear)
            slot_fall <= 1'b0;
          else
            slot_fall <= slot_rise;
        end

        always @(posedge clk_rx_sample) begin
          if (!slot_fall)
            sample_rise[0] <= pin_d_in;
          if (slot_fall)
            sample_rise[1] <= pin_d_in;
        end

        always @(negedge clk_rx_sample) begin
          if (slot_rise)
            sample_fall[0] <= pin_d_in;
          if (!slot_rise)
            sample_fall[1] <= pin_d_in;
        end

        // HAND-OVER
        // A sample is taken on the same edge of clk_rx one period after it
        // was made, in the middle of its four bits. The slot that the copy
        // writes at that edge is the other one, so the two copies may switch
        // in either order, and a zero-delay simulation gives the hardware's
        // result. The take flops use enables instead of a multiplexer, so the
        // slot being written never reaches a take flop that is loading.
        reg [1:0] take_rise;
        reg [1:0] take_fall;
        reg       half_fall;
        reg       half_rise;

        initial begin
          half_fall = 1'b0;
          half_rise = 1'b0;
        end

        always @(posedge clk_rx or posedge slot_clear) begin
          if (slot_clear)
            slot_take <= 1'b0;
          else
            slot_take <= ~slot_take;
        end

        always @(posedge clk_rx) begin
          if (slot_take)
            take_rise[0] <= sample_rise[0];
          if (!slot_take)
            take_rise[1] <= sample_rise[1];
          half_rise <= ~half_fall;
        end

        always @(negedge clk_rx) begin
          if (!slot_take)
            take_fall[0] <= sample_fall[0];
          if (slot_take)
            take_fall[1] <= sample_fall[1];
          half_fall <= half_rise;
        end

        // rx_d shows the sample that the receiver takes at the next edge.
        assign rx_d = (half_rise ^ half_fall) ? take_rise[slot_take] : take_fall[slot_take];
      end
    end
  endgenerate

  generate
    if (RX_SLOTS != 1 && RX_SLOTS != 2) begin : g_bad_rx_slots
      swb_link_io_rx_slots_not_1_or_2 u_error ();
    end
  endgenerate

endmodule
