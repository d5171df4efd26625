// SpaceWire transmitter: character framing, parity and DS encoding for an ODDRX1F pair.
module swb_link_tx #(
  parameter SLOW_DIV = 10           // clk_link cycles per bit at the start-up rate
) (
  input  wire       clk,
  input  wire       rst,
  input  wire       enable,         // Started, Connecting or Run
  input  wire       fast_ok,        // Run: go to two bits per cycle at the next character
  input  wire       fct_request,
  input  wire       char_ok,        // Run, credit left and char_data waiting
  input  wire [8:0] char_data,
  output wire       fct_take,       // pulses in the cycle that loads the character
  output wire       char_take,
  output reg        null_sent,      // a NULL has been loaded since enable
  output reg        fast,
  output reg  [1:0] tx_d,           // bit 0 leaves first
  output reg  [1:0] tx_s
);

  // BIT TIMING
  reg  [3:0] divider;
  reg  [9:0] shift;                 // shift[0] is the next bit on the line
  reg  [3:0] left;
  reg        prev_xor;              // data bits of the previous character
  reg        d;
  reg        s;

  wire       tick = fast | (divider == SLOW_DIV - 1);
  wire [3:0] used = fast ? 4'd2 : 4'd1;
  wire       load = enable & tick & (left <= used);

  // NEXT CHARACTER
  // FCT first, then N-Chars, then NULL. An FCT is held back until a NULL has
  // gone out, because the far end must see a NULL before any FCT.
  wire send_fct  = fct_request & null_sent;
  wire send_char = ~send_fct & char_ok;

  assign fct_take  = load & send_fct;
  assign char_take = load & send_char;

  wire       end_code = char_data[0];               // 0 EOP, 1 EEP
  reg  [9:0] next_bits;
  reg  [3:0] next_len;
  reg        next_xor;

  always @(*) begin
    if (send_fct) begin
      next_bits = {6'd0, 2'b00, 1'b1, prev_xor};
      next_len  = 4'd4;
      next_xor  = 1'b0;
    end else if (send_char && char_data[8]) begin
      next_bits = {6'd0, ~end_code, end_code, 1'b1, prev_xor};
      next_len  = 4'd4;
      next_xor  = 1'b1;
    end else if (send_char) begin
      next_bits = {char_data[7:0], 1'b0, ~prev_xor};
      next_len  = 4'd10;
      next_xor  = ^char_data[7:0];
    end else begin
      next_bits = {2'd0, 7'b0010111, prev_xor};    // ESC then FCT
      next_len  = 4'd8;
      next_xor  = 1'b0;
    end
  end

  // DS ENCODING
  // S toggles whenever D keeps its value, so every bit makes one edge of D xor S.
  wire d_first  = shift[0];
  wire s_first  = s ^ ~(d_first ^ d);
  wire d_second = shift[1];
  wire s_second = s_first ^ ~(d_second ^ d_first);

  always @(posedge clk) begin
    if (rst || !enable) begin
      divider   <= 4'd0;
      shift     <= 10'd0;
      left      <= 4'd0;
      prev_xor  <= 1'b0;
      d         <= 1'b0;
      s         <= 1'b0;
      fast      <= 1'b0;
      null_sent <= 1'b0;
      tx_d      <= 2'b00;
      tx_s      <= 2'b00;
    end else begin
      divider <= tick ? 4'd0 : divider + 4'd1;

      if (tick && left != 4'd0) begin
        if (fast) begin
          d     <= d_second;
          s     <= s_second;
          tx_d  <= {d_second, d_first};
          tx_s  <= {s_second, s_first};
          shift <= shift >> 2;
        end else begin
          d     <= d_first;
          s     <= s_first;
          tx_d  <= {2{d_first}};
          tx_s  <= {2{s_first}};
          shift <= shift >> 1;
        end
        left <= left - used;
      end

      if (load) begin
        shift    <= next_bits;
        left     <= next_len;
        prev_xor <= next_xor;
        fast     <= fast_ok;
        if (!send_fct && !send_char)
          null_sent <= 1'b1;
      end
    end
  end

endmodule
