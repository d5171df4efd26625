// Downlink DMA engine: reads a block of frames and feeds the framer FIFO with frame bytes and end marks.
module swb_dl_dma #(
  parameter SKID_DEPTH = 8,
  parameter PRIME      = 256,       // FIFO entries before the first frame of a block may start
  parameter SETTLE     = 16         // cycles the framer must look idle before a block opens
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        init_done,

  // read side of the slot interface
  output reg         rq_valid,
  output reg  [19:0] rq_addr,
  input  wire        rq_credit,
  input  wire        rr_valid,
  input  wire [63:0] rr_data,
  input  wire        rr_err,
  output reg         rf_req,
  input  wire        rf_ack,

  // host
  input  wire        start,
  input  wire        stop,
  input  wire [22:0] base,
  input  wire [23:0] length,
  output reg         busy,
  output reg         done,
  output reg         early,
  output reg         error,
  output reg         format_error,
  output reg         refused,       // start refused, the block reaches the reserve
  output reg  [31:0] frames,
  output reg         evt_done,
  output reg         evt_early,
  output reg         evt_error,

  // read buffer upsets, one pulse a word
  output reg         buffer_corrected,
  output reg         buffer_uncorrectable,

  // FIFO write side
  output wire        fifo_write,
  output wire [8:0]  fifo_char,
  input  wire        fifo_full,
  output reg         fifo_hold,     // write half in reset
  input  wire [10:0] fifo_rd_gray,  // clk_link

  // levels to clk_link
  output reg         run,
  output reg         primed,
  output reg         stop_req,
  output reg         block_parity,

  // levels from clk_link
  input  wire        line_active,
  input  wire        line_ended,
  input  wire [1:0]  line_cause,    // held while line_ended
  input  wire        line_frame,    // toggle
  input  wire        line_down
);

  localparam [8:0] CHAR_EOF    = 9'h100,
                   CHAR_ABORT  = 9'h101,
                   CHAR_END    = 9'h102,
                   CHAR_FORMAT = 9'h103;

  localparam [1:0] CAUSE_DONE   = 2'd0,
                   CAUSE_EARLY  = 2'd1,
                   CAUSE_ERROR  = 2'd2,
                   CAUSE_FORMAT = 2'd3;

  localparam [2:0] PH_IDLE    = 3'd0,
                   PH_PREPARE = 3'd1,
                   PH_RUN     = 3'd2,
                   PH_FLUSH   = 3'd3,
                   PH_RELEASE = 3'd4,
                   PH_FINISH  = 3'd5;

  localparam [2:0] PA_LEN_HI = 3'd0,
                   PA_LEN_LO = 3'd1,
                   PA_CHECK  = 3'd2,
                   PA_DATA   = 3'd3,
                   PA_EOF    = 3'd4,
                   PA_DONE   = 3'd5;

  // A word returned with rr_err is stored with its check bits XORed with
  // RR_ERR_MARK. The mark has odd weight and is no column of the (72,64)
  // code, so the word decodes as uncorrectable. One upset adds an odd column
  // and leaves an even syndrome, which is never corrected, so no single upset
  // hides the mark (design review W3).
  localparam [7:0] RR_ERR_MARK = 8'h7F;

  localparam [3:0]  CREDITS      = SKID_DEPTH;
  localparam [11:0] FIFO_ROOM    = 12'd1024 - 12'd24;
  localparam [10:0] PRIME_COUNT  = PRIME;
  localparam [4:0]  SETTLE_COUNT = SETTLE;

  function [10:0] gray_to_bin;
    input [10:0] gray;
    integer i;
    begin
      gray_to_bin[10] = gray[10];
      for (i = 9; i >= 0; i = i - 1)
        gray_to_bin[i] = gray_to_bin[i+1] ^ gray[i];
    end
  endfunction

  // Crossing clk_link -> clk_core: link down, active, ended, frame toggle, two flops
  (* ASYNC_REG = "TRUE" *) reg [3:0]  line_meta;
  (* ASYNC_REG = "TRUE" *) reg [3:0]  line_sync;
  // Crossing clk_link -> clk_core: FIFO read pointer (Gray) for the free space, two flops
  (* ASYNC_REG = "TRUE" *) reg [10:0] pop_gray_meta;
  (* ASYNC_REG = "TRUE" *) reg [10:0] pop_gray_sync;

  always @(posedge clk) begin
    line_meta     <= {line_down, line_active, line_ended, line_frame};
    line_sync     <= line_meta;
    pop_gray_meta <= fifo_rd_gray;
    pop_gray_sync <= pop_gray_meta;
  end

  // bits 2:0 of base are ignored, blocks start on a word
  wire [2:0] unused_base = base[2:0];

  wire down_seen   = line_sync[3];
  wire active_seen = line_sync[2];
  wire ended_seen  = line_sync[1];
  wire frame_seen  = line_sync[0];

  // STATE
  reg  [2:0]  phase;
  reg  [2:0]  parse;
  reg  [1:0]  cause;
  reg         frame_last;
  reg  [4:0]  settle;
  reg         down_latched;

  reg  [19:0] next_word;
  reg  [21:0] words_left;           // words not yet requested
  reg  [3:0]  credits;
  reg  [4:0]  reserved;             // words requested and not yet consumed
  reg  [10:0] pushed;               // FIFO entries written since the FIFO was cleared
  reg  [10:0] popped;
  reg         room;

  reg  [23:0] remaining;            // block bytes not yet consumed
  reg         at_end;               // remaining == 0
  reg         at_last;              // remaining == 1
  reg  [7:0]  length_high;
  reg  [11:0] frame_left;
  reg         length_zero;
  reg         length_big;           // above 2,048

  // READ BUFFER
  // 16 words in distributed RAM, each with its (72,64) check bits, written
  // one cycle after rr_valid from a holding register. A read is requested
  // only when the FIFO can take every byte of every reserved word, so a word
  // waits here only while the parser unpacks the words ahead of it.
  reg         rr_hold_valid;
  reg  [63:0] rr_hold_data;
  reg         rr_hold_err;
  wire [7:0]  rr_check;
  wire [7:0]  rr_mark = rr_hold_err ? RR_ERR_MARK : 8'h00;

  reg  [71:0] buffer [0:15];
  reg  [3:0]  buffer_write;
  reg  [3:0]  buffer_read;
  reg  [4:0]  buffer_count;

  swb_secded_enc #(.K(64), .R(8)) u_buffer_enc (
    .data  (rr_hold_data),
    .check (rr_check)
  );

  always @(posedge clk) begin
    if (rr_valid) begin
      rr_hold_data <= rr_data;
      rr_hold_err  <= rr_err;
    end
    if (rr_hold_valid)
      buffer[buffer_write] <= {rr_check ^ rr_mark, rr_hold_data};
  end

  // HEAD WORD
  // The word being unpacked is held in a shift register, so the parser
  // always takes bits 7:0. A word is checked in two steps after it is
  // loaded: its syndrome is registered, then a single error is corrected in
  // place and head_ok rises, with head_bad for an uncorrectable word (the
  // mark included). The two cycles per word keep the decoder off the
  // buffer read, and the parser needs eight cycles a word anyway.
  reg  [63:0] head_word;
  reg  [7:0]  head_check;
  reg  [7:0]  head_syndrome;
  reg  [1:0]  head_step;            // 0 none, 1 loaded, 2 syndrome held
  reg         head_bad;
  reg         head_ok;
  reg  [2:0]  lane;

  wire [7:0]  head_byte = head_word[7:0];
  wire        head_load = ~head_ok & (head_step == 2'd0) & (buffer_count != 5'd0);

  wire [7:0]  head_check_calc;
  wire [63:0] head_flip;
  wire        head_corrected;
  wire        head_uncorrectable;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [7:0]  head_syndrome_echo;
  /* verilator lint_on UNUSEDSIGNAL */

  swb_secded_enc #(.K(64), .R(8)) u_head_syn (
    .data  (head_word),
    .check (head_check_calc)
  );

  // With zero data the decoder turns the syndrome into the bit to flip.
  swb_secded_dec #(.K(64), .R(8)) u_head_dec (
    .data_in       (64'd0),
    .check_in      (head_syndrome),
    .data_out      (head_flip),
    .syndrome      (head_syndrome_echo),
    .corrected     (head_corrected),
    .uncorrectable (head_uncorrectable)
  );

  // PARSER STEP
  // At most one FIFO entry and one consumed byte a cycle. Entries wait until
  // the framer has opened the block, because its read half is held before.
  wire can_push = (phase == PH_RUN) & active_seen & ~fifo_full;

  reg        push;
  reg  [8:0] push_char;
  reg        consume;
  reg  [2:0] parse_next;
  reg  [11:0] frame_length;

  always @(*) begin
    push         = 1'b0;
    push_char    = CHAR_END;
    consume      = 1'b0;
    parse_next   = parse;
    frame_length = {length_high[3:0], head_byte};

    if (can_push) begin
      case (parse)
        PA_LEN_HI:
          if (at_end) begin
            push       = 1'b1;
            push_char  = CHAR_END;
            parse_next = PA_DONE;
          end else if (at_last) begin
            push       = 1'b1;
            push_char  = CHAR_FORMAT;
            parse_next = PA_DONE;
          end else if (head_ok && head_bad) begin
            push       = 1'b1;
            push_char  = CHAR_ABORT;
            parse_next = PA_DONE;
          end else if (head_ok) begin
            consume    = 1'b1;
            parse_next = PA_LEN_LO;
          end

        PA_LEN_LO:
          if (head_ok && head_bad) begin
            push       = 1'b1;
            push_char  = CHAR_ABORT;
            parse_next = PA_DONE;
          end else if (head_ok) begin
            consume    = 1'b1;
            parse_next = PA_CHECK;
          end

        // remaining already excludes the two length bytes here
        PA_CHECK:
          if (length_zero) begin
            push       = 1'b1;
            push_char  = CHAR_END;
            parse_next = PA_DONE;
          end else if (length_big || {12'd0, frame_left} > remaining) begin
            push       = 1'b1;
            push_char  = CHAR_FORMAT;
            parse_next = PA_DONE;
          end else begin
            parse_next = PA_DATA;
          end

        PA_DATA:
          if (head_ok && head_bad) begin
            push       = 1'b1;
            push_char  = CHAR_ABORT;
            parse_next = PA_DONE;
          end else if (head_ok) begin
            push       = 1'b1;
            push_char  = {1'b0, head_byte};
            consume    = 1'b1;
            if (frame_left == 12'd1)
              parse_next = PA_EOF;
          end

        PA_EOF: begin
          push       = 1'b1;
          push_char  = CHAR_EOF;
          parse_next = PA_LEN_HI;
        end

        default: ;
      endcase
    end
  end

  wire release_word = consume & (lane == 3'd7);

  assign fifo_write = push;
  assign fifo_char  = push_char;

  // READ REQUESTS
  // No request goes out in the cycle that ends the block, so rq_valid never
  // overlaps rf_req.
  wire issue = (phase == PH_RUN) && !ended_seen && !down_seen && (parse != PA_DONE) &&
               (words_left != 22'd0) && (credits != 4'd0) && (reserved != 5'd16) && room;

  // REQUEST ADDRESS AND HEAD WORD
  // No reset, both are read only beside rq_valid and head_ok.
  wire [71:0] head_entry = buffer[buffer_read];

  always @(posedge clk) begin
    if (issue)
      rq_addr <= next_word;
    if (head_load)
      head_word <= head_entry[63:0];
    else if (head_step == 2'd2)
      head_word <= head_word ^ head_flip;
    else if (consume)
      head_word <= head_word >> 8;
    if (head_load)
      head_check <= head_entry[71:64];
    head_syndrome <= head_check_calc ^ head_check;
  end

  // ENGINE
  // A block may end at 0x7FF000 but not reach into the reserve above it, so
  // its reads never wrap either.
  localparam [24:0] RESERVE_BYTE = 25'h07F_F000;

  wire past_reserve = {2'd0, base[22:3], 3'd0} + {1'b0, length} > RESERVE_BYTE;

  always @(posedge clk) begin
    if (rst) begin
      phase        <= PH_IDLE;
      parse        <= PA_LEN_HI;
      cause        <= CAUSE_DONE;
      frame_last   <= frame_seen;
      settle       <= 5'd0;
      down_latched <= 1'b0;
      next_word    <= 20'd0;
      words_left   <= 22'd0;
      credits      <= CREDITS;
      reserved     <= 5'd0;
      pushed       <= 11'd0;
      popped       <= 11'd0;
      room         <= 1'b0;
      remaining    <= 24'd0;
      at_end       <= 1'b1;
      at_last      <= 1'b0;
      length_high  <= 8'd0;
      frame_left   <= 12'd0;
      length_zero  <= 1'b0;
      length_big   <= 1'b0;
      head_bad     <= 1'b0;
      head_ok      <= 1'b0;
      head_step    <= 2'd0;
      lane         <= 3'd0;
      rr_hold_valid        <= 1'b0;
      buffer_corrected     <= 1'b0;
      buffer_uncorrectable <= 1'b0;
      buffer_write <= 4'd0;
      buffer_read  <= 4'd0;
      buffer_count <= 5'd0;
      rq_valid     <= 1'b0;
      rf_req       <= 1'b0;
      run          <= 1'b0;
      primed       <= 1'b0;
      stop_req     <= 1'b0;
      block_parity <= 1'b0;
      busy         <= 1'b0;
      done         <= 1'b0;
      early        <= 1'b0;
      error        <= 1'b0;
      format_error <= 1'b0;
      refused      <= 1'b0;
      frames       <= 32'd0;
      evt_done     <= 1'b0;
      evt_early    <= 1'b0;
      evt_error    <= 1'b0;
    end else begin
      evt_done   <= 1'b0;
      evt_early  <= 1'b0;
      evt_error  <= 1'b0;
      frame_last <= frame_seen;

      if (run || active_seen)
        settle <= 5'd0;
      else if (settle != SETTLE_COUNT)
        settle <= settle + 5'd1;

      if (frame_seen != frame_last && phase == PH_RUN)
        frames <= frames + 32'd1;

      // requests and credits
      rq_valid <= issue;
      if (issue) begin
        next_word  <= next_word + 20'd1;
        words_left <= words_left - 22'd1;
      end
      credits  <= credits - {3'd0, issue} + {3'd0, rq_credit};
      reserved <= reserved + {4'd0, issue} - {4'd0, release_word};

      // read buffer and head word
      rr_hold_valid <= rr_valid;
      if (rr_hold_valid)
        buffer_write <= buffer_write + 4'd1;
      if (head_load)
        buffer_read <= buffer_read + 4'd1;
      buffer_count <= buffer_count + {4'd0, rr_hold_valid} - {4'd0, head_load};

      // a marked word is no upset of the buffer
      buffer_corrected     <= (head_step == 2'd2) && head_corrected;
      buffer_uncorrectable <= (head_step == 2'd2) && head_uncorrectable &&
                              (head_syndrome != RR_ERR_MARK);

      if (head_load) begin
        head_step <= 2'd1;
        lane      <= 3'd0;
      end else if (head_step == 2'd1) begin
        head_step <= 2'd2;
      end else if (head_step == 2'd2) begin
        head_step <= 2'd0;
        head_bad  <= head_uncorrectable;
        head_ok   <= 1'b1;
      end else if (consume) begin
        lane <= lane + 3'd1;
        if (lane == 3'd7)
          head_ok <= 1'b0;
      end

      // FIFO space, one cycle old, with margin for that cycle
      popped <= gray_to_bin(pop_gray_sync);
      room   <= ({1'b0, pushed - popped} + {4'd0, reserved, 3'd0}) <= FIFO_ROOM;
      if (fifo_hold)
        pushed <= 11'd0;
      else if (push)
        pushed <= pushed + 11'd1;

      // parser
      parse <= parse_next;
      if (consume) begin
        remaining <= remaining - 24'd1;
        at_end    <= (remaining == 24'd1);
        at_last   <= (remaining == 24'd2);
      end
      if (consume && parse == PA_LEN_HI)
        length_high <= head_byte;
      if (consume && parse == PA_LEN_LO) begin
        frame_left  <= frame_length;
        length_zero <= (length_high == 8'd0) && (head_byte == 8'd0);
        length_big  <= (length_high > 8'h08) || (length_high == 8'h08 && head_byte != 8'd0);
      end else if (consume && parse == PA_DATA) begin
        frame_left <= frame_left - 12'd1;
      end

      if (pushed >= PRIME_COUNT || parse == PA_DONE)
        primed <= run;

      case (phase)
        PH_IDLE:
          if (start && init_done && past_reserve) begin
            done         <= 1'b0;
            early        <= 1'b0;
            error        <= 1'b0;
            format_error <= 1'b0;
            refused      <= 1'b1;
            frames       <= 32'd0;
            evt_error    <= 1'b1;
          end else if (start && init_done) begin
            phase        <= PH_PREPARE;
            busy         <= 1'b1;
            block_parity <= ~block_parity;
            done         <= 1'b0;
            early        <= 1'b0;
            error        <= 1'b0;
            format_error <= 1'b0;
            refused      <= 1'b0;
            frames       <= 32'd0;
            stop_req     <= 1'b0;
            down_latched <= 1'b0;
            next_word    <= base[22:3];
            words_left   <= {1'b0, length[23:3]} + {21'd0, length[2:0] != 3'd0};
            remaining    <= length;
            at_end       <= (length == 24'd0);
            at_last      <= (length == 24'd1);
            parse        <= PA_LEN_HI;
          end

        PH_PREPARE: begin
          if (stop)
            stop_req <= 1'b1;
          if (settle == SETTLE_COUNT && fifo_hold && !down_seen) begin
            phase <= PH_RUN;
            run   <= 1'b1;
          end
        end

        PH_RUN: begin
          if (stop)
            stop_req <= 1'b1;
          if (down_seen) begin
            cause        <= CAUSE_ERROR;
            down_latched <= 1'b1;
            phase        <= PH_FLUSH;
            run          <= 1'b0;
            primed       <= 1'b0;
            rf_req       <= 1'b1;
          end else if (ended_seen) begin
            cause  <= line_cause;
            phase  <= PH_FLUSH;
            run    <= 1'b0;
            primed <= 1'b0;
            rf_req <= 1'b1;
          end
        end

        // read abort: drop unissued reads, wait for the ones in flight
        PH_FLUSH: begin
          parse <= PA_DONE;
          if (down_seen)
            down_latched <= 1'b1;
          if (rf_ack && credits == CREDITS && !rq_valid && !rr_valid && !rr_hold_valid) begin
            rf_req       <= 1'b0;
            phase        <= PH_RELEASE;
            words_left   <= 22'd0;
            reserved     <= 5'd0;
            buffer_write <= 4'd0;
            buffer_read  <= 4'd0;
            buffer_count <= 5'd0;
            head_ok      <= 1'b0;
            head_step    <= 2'd0;
          end
        end

        PH_RELEASE:
          if (!rf_ack && fifo_hold)
            phase <= PH_FINISH;

        default: begin
          phase        <= PH_IDLE;
          busy         <= 1'b0;
          stop_req     <= 1'b0;
          done         <= (cause == CAUSE_DONE);
          early        <= (cause == CAUSE_EARLY);
          error        <= (cause == CAUSE_ERROR);
          format_error <= (cause == CAUSE_FORMAT);
          evt_done     <= (cause == CAUSE_DONE);
          evt_early    <= (cause == CAUSE_EARLY);
          evt_error    <= (cause == CAUSE_ERROR) || (cause == CAUSE_FORMAT);
        end
      endcase
    end
  end

  // FIFO CLEAR
  // The write half is held in reset once the framer has closed its read half,
  // or at once after a link-clock reset, since the framer reads nothing then.
  // It is kept out of the core reset, so that entries written before a core
  // reset stay visible until the framer has stopped reading.
  initial fifo_hold = 1'b1;

  always @(posedge clk) begin
    if (!rst && phase == PH_PREPARE && settle == SETTLE_COUNT && fifo_hold && !down_seen)
      fifo_hold <= 1'b0;
    else if (!run && (!active_seen || down_latched))
      fifo_hold <= 1'b1;
  end

endmodule
