// SpaceWire receiver on the recovered D xor S clock, two bits per rising edge.
module swb_link_rx #(
  parameter RX_SAMPLE = 1,          // must equal RX_SAMPLE of swb_link_io
  parameter RX_SLOTS  = 2           // must equal RX_SLOTS of swb_link_io
) (
  input  wire       clk_rx,
  input  wire       rst_rx,         // asynchronous, released on clk_rx
  input  wire       rx_d,
  input  wire       write_open,     // synchronous to clk_rx
  input  wire       fifo_full,
  output wire       fifo_write,
  output reg  [8:0] char_data,
  output reg        null_seen,
  output reg        parity_error,
  output reg        escape_error,
  output reg        overrun,
  output reg  [2:0] fct_gray,
  output reg        activity        // toggles on every rising edge
);

  // Edges from the line to rx_d. With RX_SAMPLE = 1 a bit is sampled at its
  // own edge and taken RX_SLOTS edges later, in the middle of the 2 * RX_SLOTS
  // bits that swb_link_io holds it. The receiver takes it at the edge after
  // that. None when the D pin is sampled directly.
  localparam RX_DELAY = (RX_SAMPLE == 1) ? RX_SLOTS + 1 : 0;

  generate
    if (RX_SAMPLE != 0 && RX_SAMPLE != 1) begin : g_bad_rx_sample
      swb_link_rx_sample_not_0_or_1 u_error ();
    end
  endgenerate

  // BOTH-EDGE SAMPLING
  reg d_fall;

  always @(negedge clk_rx)
    d_fall <= rx_d;

  // The falling-edge bit is older than the rising-edge bit of the same cycle.
  // The history is kept out of the reset. The reset is released by the first
  // two rising edges of the far end, and those bits must still reach the NULL
  // detector, or the first NULL is missed.
  reg [8:1] hist;                   // hist[8] is the newest bit

  always @(posedge clk_rx)
    hist <= {rx_d, d_fall, hist[8:3]};

  // FRESH BITS
  // Bits from before a silence stay in the history and in the sampling
  // stages of swb_link_io, and with the line reset bit they can form a NULL
  // when the far end starts again. The NULL search therefore only looks at
  // bits taken since the line restarted. The reset is released on its second
  // rising edge, the third edge of the line, and by then the history has
  // taken the bits of the line's edges up to 3 - RX_DELAY. A reset released
  // while the line is already busy only delays the search. A deeper
  // structure would leave stale bits still to come at the release, which the
  // flags cannot mark, so elaboration stops.
  localparam FRESH_BITS = 3 - RX_DELAY;
  localparam [8:1] FRESH_START = (FRESH_BITS > 0) ? ~(8'hFF >> FRESH_BITS) : 8'h00;

  generate
    if (FRESH_BITS < 0) begin : g_bad_rx_delay
      swb_link_rx_delay_above_3_edges u_error ();
    end
  endgenerate

  reg [8:1] fresh;                  // history bits taken since the restart

  // CHARACTER ALIGNMENT
  // A NULL (ESC then FCT) is P 1 1 1 0 1 0 0 on the line. It may end on
  // either bit of a pair, which fixes the pair phase of every later character.
  wire null_at_new = (hist[8:2] == 7'b0010111) & fresh[2];
  wire null_at_old = (hist[7:1] == 7'b0010111) & fresh[1];

  reg        locked;
  reg        phase;
  wire [1:0] pair = phase ? hist[7:6] : hist[8:7];    // pair[0] is first on the line

  // DECODE
  reg [2:0] remain;                 // pairs left in the character, 0 before a header
  reg       is_ctrl;
  reg [5:0] data_sr;
  reg       data_xor;
  reg       prev_xor;               // data bits of the previous character
  reg       esc;
  reg       halted;
  reg       char_valid;
  reg [2:0] fct_count;

  wire       pair_xor  = pair[0] ^ pair[1];
  wire       last_pair = (remain == 3'd1);
  wire [7:0] byte_now  = {pair[1], pair[0], data_sr};
  wire [2:0] fct_next  = fct_count + 3'd1;

  always @(posedge clk_rx or posedge rst_rx) begin
    if (rst_rx) begin
      fresh        <= FRESH_START;
      locked       <= 1'b0;
      phase        <= 1'b0;
      remain       <= 3'd0;
      is_ctrl      <= 1'b0;
      data_sr      <= 6'd0;
      data_xor     <= 1'b0;
      prev_xor     <= 1'b0;
      esc          <= 1'b0;
      halted       <= 1'b0;
      char_valid   <= 1'b0;
      char_data    <= 9'd0;
      null_seen    <= 1'b0;
      parity_error <= 1'b0;
      escape_error <= 1'b0;
      fct_count    <= 3'd0;
      fct_gray     <= 3'd0;
      activity     <= 1'b0;
    end else begin
      activity   <= ~activity;
      char_valid <= 1'b0;
      fresh      <= {2'b11, fresh[8:3]};

      if (!locked) begin
        if (null_at_new || null_at_old) begin
          locked    <= 1'b1;
          phase     <= ~null_at_new;
          null_seen <= 1'b1;
        end
      end else if (!halted) begin
        if (remain == 3'd0) begin
          // header: parity bit and control flag
          if (!(pair[0] ^ pair[1] ^ prev_xor)) begin
            parity_error <= 1'b1;
            halted       <= 1'b1;
          end else begin
            is_ctrl  <= pair[1];
            remain   <= pair[1] ? 3'd1 : 3'd4;
            data_xor <= 1'b0;
          end
        end else begin
          data_sr  <= {pair[1], pair[0], data_sr[5:2]};
          data_xor <= data_xor ^ pair_xor;
          remain   <= remain - 3'd1;

          if (last_pair) begin
            prev_xor <= data_xor ^ pair_xor;

            if (is_ctrl) begin
              case (pair)
                2'b00: begin                          // FCT, or the end of a NULL
                  if (esc) begin
                    esc <= 1'b0;
                  end else begin
                    fct_count <= fct_next;
                    fct_gray  <= fct_next ^ (fct_next >> 1);
                  end
                end
                2'b10, 2'b01: begin                   // EOP, EEP
                  if (esc) begin
                    escape_error <= 1'b1;
                    halted       <= 1'b1;
                  end else begin
                    char_valid <= 1'b1;
                    char_data  <= {8'h80, pair[0]};
                  end
                end
                default: begin                        // ESC
                  if (esc) begin
                    escape_error <= 1'b1;
                    halted       <= 1'b1;
                  end else begin
                    esc <= 1'b1;
                  end
                end
              endcase
            end else if (esc) begin
              // time-codes are not used by the bridge and are dropped
              esc <= 1'b0;
            end else begin
              char_valid <= 1'b1;
              char_data  <= {1'b0, byte_now};
            end
          end
        end
      end
    end
  end

  // FIFO WRITE
  assign fifo_write = char_valid & write_open & ~fifo_full;

  always @(posedge clk_rx or posedge rst_rx) begin
    if (rst_rx)
      overrun <= 1'b0;
    else if (char_valid & write_open & fifo_full)
      overrun <= 1'b1;
  end

endmodule
