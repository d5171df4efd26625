// HDLC framer of a downlink: flags, zero-bit insertion and FCS-16 on a forwarded 10 MHz clock.
module swb_dl_hdlc #(
  parameter BIT_CYCLES = 10,        // clk_link cycles per line bit
  parameter DOWN_HOLD  = 16         // clk_link cycles that link_down outlasts rst_link
) (
  input  wire       clk_link,
  /* verilator lint_off SYNCASYNCNET */
  // Synchronous to clk_link, except that it presets link_down, which has to
  // reach the core while clk_link may be stopped.
  input  wire       rst_link,
  /* verilator lint_on SYNCASYNCNET */

  // FIFO read side
  input  wire       fifo_valid,
  input  wire [8:0] fifo_char,
  input  wire       fifo_bad,       // uncorrectable FIFO entry
  output wire       fifo_ready,

  // levels from clk_core
  input  wire       busy,           // block accepted by the engine
  input  wire       block_parity,   // flips with every accepted start
  input  wire       run,
  input  wire       primed,
  input  wire       stop_req,
  input  wire       stop_enable,
  input  wire       stop_in,        // asynchronous pin

  // levels to clk_core
  output reg        active,         // block open on the line, FIFO read half released
  output reg        ended,          // block over, end_cause valid
  output reg  [1:0] end_cause,      // 0 done, 1 early, 2 error, 3 format
  output reg        frame_toggle,   // flips when a frame has left whole
  output reg        link_down,

  output reg  [1:0] tx_d,           // bit 0 leaves first
  output reg  [1:0] tx_s
);

  // Any other control entry (0x101 abort) ends the block with an error.
  localparam [8:0] CHAR_EOF    = 9'h100,
                   CHAR_END    = 9'h102,
                   CHAR_FORMAT = 9'h103;

  localparam [7:0] FLAG  = 8'h7E,
                   ABORT = 8'h7F;

  localparam [1:0] CAUSE_DONE   = 2'd0,
                   CAUSE_EARLY  = 2'd1,
                   CAUSE_ERROR  = 2'd2,
                   CAUSE_FORMAT = 2'd3;

  localparam [2:0] ST_IDLE    = 3'd0,
                   ST_GAP     = 3'd1,
                   ST_DATA    = 3'd2,
                   ST_FCS_HI  = 3'd3,
                   ST_CLOSE   = 3'd4,
                   ST_SPACE   = 3'd5,
                   ST_ENDING  = 3'd6,
                   ST_ENDED   = 3'd7;

  localparam integer PHASE_BITS = $clog2(BIT_CYCLES);
  localparam [PHASE_BITS-1:0] PHASE_LAST = BIT_CYCLES - 1;
  localparam [PHASE_BITS-1:0] PHASE_HALF = BIT_CYCLES / 2;

  // Crossing clk_core -> clk_link: block parity, busy, run, primed, host stop,
  // stop enable (levels), two flops
  (* ASYNC_REG = "TRUE" *) reg [5:0] core_ctrl_meta;
  (* ASYNC_REG = "TRUE" *) reg [5:0] core_ctrl_sync;
  // Stop request pin, asynchronous, two flops
  (* ASYNC_REG = "TRUE" *) reg       stop_in_meta;
  (* ASYNC_REG = "TRUE" *) reg       stop_in_sync;

  always @(posedge clk_link) begin
    core_ctrl_meta <= {block_parity, busy, run, primed, stop_req, stop_enable};
    core_ctrl_sync <= core_ctrl_meta;
    stop_in_meta   <= stop_in;
    stop_in_sync   <= stop_in_meta;
  end

  wire parity_line  = core_ctrl_sync[5];
  wire busy_line    = core_ctrl_sync[4];
  wire run_line     = core_ctrl_sync[3];
  wire primed_line  = core_ctrl_sync[2];
  wire stop_host    = core_ctrl_sync[1];
  wire stop_allowed = core_ctrl_sync[0];

  // LINK DOWN
  // Preset at once by rst_link and held for DOWN_HOLD cycles after it, so the
  // core sees it even when rst_link is short or clk_link has stopped.
  reg [4:0] down_count;

  always @(posedge clk_link or posedge rst_link) begin
    if (rst_link) begin
      link_down  <= 1'b1;
      down_count <= 5'd0;
    end else if (down_count != DOWN_HOLD[4:0]) begin
      down_count <= down_count + 5'd1;
    end else begin
      link_down  <= 1'b0;
    end
  end

  // The frame toggle is kept out of rst_link, since clearing it would count a frame.
  initial frame_toggle = 1'b0;

  // BIT TIMING
  // The phase leaves reset at the end of a bit, so the first rising edge of
  // the forwarded clock already carries the first bit of the restart abort.
  reg  [PHASE_BITS-1:0] phase;
  wire                  bit_end = (phase == PHASE_LAST);
  wire [PHASE_BITS-1:0] phase_next = bit_end ? {PHASE_BITS{1'b0}} : phase + 1'b1;

  // SYMBOL SHIFTER
  reg  [7:0] symbol;                // unsent bits, bit 0 next
  reg  [2:0] symbol_left;           // bits left after the one on the line
  reg        symbol_stuffed;        // data symbol, zero insertion applies
  reg  [2:0] ones;                  // consecutive ones of data bits on the line
  reg        symbol_open;           // symbol has bits left
  reg        closing;               // symbol is the closing flag of a frame

  wire stuff_due = (ones == 3'd5);
  wire load      = bit_end & ~stuff_due & ~symbol_open;

  // FRAME STATE
  reg  [2:0]  state;
  reg         restart;              // first symbol after rst_link
  reg  [15:0] crc;
  reg         stop_pending;
  reg         stop_last;
  reg         parity_last;

  wire stop_rise = stop_in_sync & ~stop_last & stop_allowed;

  // CRC
  function [15:0] crc_byte;
    input [15:0] value;
    input [7:0]  data;
    integer i;
    reg [15:0] c;
    begin
      c = value ^ {8'd0, data};
      for (i = 0; i < 8; i = i + 1)
        c = c[0] ? ((c >> 1) ^ 16'h8408) : (c >> 1);
      crc_byte = c;
    end
  endfunction

  wire [15:0] fcs = ~crc;

  // NEXT SYMBOL
  // Decided once per symbol, when the last bit of the previous symbol has left.
  reg  [7:0] next_symbol;
  reg        next_stuffed;
  reg  [2:0] next_state;
  reg        take;
  reg        crc_start;
  reg        crc_add;
  reg        finish;
  reg  [1:0] finish_cause;
  reg        open_block;
  reg        close_block;

  // FIFO HEAD
  // The decoded FIFO output is registered, which keeps the SEC-DED decoder
  // out of the symbol decision. The framer reads one entry per symbol at most.
  reg       head_valid;
  reg [8:0] head_char;
  reg       head_bad;

  wire is_data = ~head_char[8] & ~head_bad;

  always @(*) begin
    next_symbol  = FLAG;
    next_stuffed = 1'b0;
    next_state   = state;
    take         = 1'b0;
    crc_start    = 1'b0;
    crc_add      = 1'b0;
    finish       = 1'b0;
    finish_cause = CAUSE_DONE;
    open_block   = 1'b0;
    close_block  = 1'b0;

    case (state)
      // After rst_link the line starts with an abort, so that a receiver
      // drops a frame cut by the reset instead of closing it with the next flag.
      ST_IDLE:
        if (restart) begin
          next_symbol = ABORT;
        end else if (run_line) begin
          open_block = 1'b1;
          next_state = ST_GAP;
        end

      ST_GAP: begin
        if (!run_line) begin
          close_block = 1'b1;
          next_state  = ST_IDLE;
        end else if (stop_pending || stop_host) begin
          finish       = 1'b1;
          finish_cause = CAUSE_EARLY;
          next_state   = ST_ENDING;
        end else if (primed_line && head_valid) begin
          take = 1'b1;
          if (is_data) begin
            next_symbol  = head_char[7:0];
            next_stuffed = 1'b1;
            crc_start    = 1'b1;
            next_state   = ST_DATA;
          end else begin
            finish     = 1'b1;
            next_state = ST_ENDING;
            if (head_char == CHAR_END)
              finish_cause = CAUSE_DONE;
            else if (head_char == CHAR_FORMAT)
              finish_cause = CAUSE_FORMAT;
            else
              finish_cause = CAUSE_ERROR;
          end
        end
      end

      // A frame on the line is finished even after a stop request. It is
      // aborted for a core abort, an uncorrectable word or an underrun.
      ST_DATA: begin
        if (!run_line) begin
          next_symbol = ABORT;
          close_block = 1'b1;
          next_state  = ST_IDLE;
        end else if (head_valid && is_data) begin
          take         = 1'b1;
          next_symbol  = head_char[7:0];
          next_stuffed = 1'b1;
          crc_add      = 1'b1;
        end else if (head_valid && head_char == CHAR_EOF) begin
          take         = 1'b1;
          next_symbol  = fcs[7:0];
          next_stuffed = 1'b1;
          next_state   = ST_FCS_HI;
        end else begin
          take         = head_valid;
          next_symbol  = ABORT;
          finish       = 1'b1;
          finish_cause = CAUSE_ERROR;
          next_state   = ST_ENDING;
        end
      end

      ST_FCS_HI:
        if (!run_line) begin
          next_symbol = ABORT;
          close_block = 1'b1;
          next_state  = ST_IDLE;
        end else begin
          next_symbol  = fcs[15:8];
          next_stuffed = 1'b1;
          next_state   = ST_CLOSE;
        end

      // Frames do not share flags. The flag after the closing flag opens the
      // next frame, if there is one.
      ST_CLOSE:
        next_state = ST_SPACE;

      ST_SPACE:
        if (!run_line) begin
          close_block = 1'b1;
          next_state  = ST_IDLE;
        end else begin
          next_state = ST_GAP;
        end

      ST_ENDING:
        next_state = ST_ENDED;

      default:
        if (!run_line) begin
          close_block = 1'b1;
          next_state  = ST_IDLE;
        end
    endcase
  end

  assign fifo_ready = active & ~head_valid;

  // REGISTERS
  always @(posedge clk_link) begin
    if (rst_link) begin
      phase          <= PHASE_LAST;
      symbol         <= 8'd0;
      symbol_left    <= 3'd0;
      symbol_stuffed <= 1'b0;
      symbol_open    <= 1'b0;
      closing        <= 1'b0;
      ones           <= 3'd0;
      state          <= ST_IDLE;
      restart        <= 1'b1;
      head_valid     <= 1'b0;
      head_char      <= 9'd0;
      head_bad       <= 1'b0;
      crc            <= 16'hFFFF;
      stop_pending   <= 1'b0;
      stop_last      <= 1'b0;
      parity_last    <= parity_line;
      active         <= 1'b0;
      ended          <= 1'b0;
      end_cause      <= CAUSE_DONE;
      tx_d           <= 2'b00;
      tx_s           <= 2'b00;
    end else begin
      phase     <= phase_next;
      tx_s      <= {2{phase_next >= PHASE_HALF}};

      if (!active) begin
        head_valid <= 1'b0;
      end else if (fifo_ready && fifo_valid) begin
        head_valid <= 1'b1;
        head_char  <= fifo_char;
        head_bad   <= fifo_bad;
      end else if (load && take) begin
        head_valid <= 1'b0;
      end
      stop_last <= stop_in_sync;

      // A stop edge counts from the start of a block, also before the framer
      // has opened it. A new block clears it, which the parity shows even when
      // busy was low for too short a time to be seen here.
      parity_last <= parity_line;
      if (parity_line != parity_last)
        stop_pending <= 1'b0;
      else if (stop_rise && busy_line)
        stop_pending <= 1'b1;

      if (bit_end) begin
        if (stuff_due) begin
          tx_d <= 2'b00;
          ones <= 3'd0;
        end else if (symbol_open) begin
          tx_d        <= {2{symbol[0]}};
          symbol      <= symbol >> 1;
          symbol_left <= symbol_left - 3'd1;
          symbol_open <= (symbol_left != 3'd0);
          ones        <= (symbol_stuffed & symbol[0]) ? ones + 3'd1 : 3'd0;
        end else begin
          tx_d           <= {2{next_symbol[0]}};
          symbol         <= next_symbol >> 1;
          symbol_left    <= 3'd6;
          symbol_open    <= 1'b1;
          symbol_stuffed <= next_stuffed;
          ones           <= (next_stuffed & next_symbol[0]) ? ones + 3'd1 : 3'd0;
        end
      end

      if (load) begin
        state   <= next_state;
        restart <= 1'b0;

        if (crc_start)
          crc <= crc_byte(16'hFFFF, head_char[7:0]);
        else if (crc_add)
          crc <= crc_byte(crc, head_char[7:0]);

        if (open_block)
          active <= 1'b1;
        if (close_block) begin
          active <= 1'b0;
          ended  <= 1'b0;
        end

        if (finish)
          end_cause <= finish_cause;
        if (state == ST_ENDING)
          ended <= 1'b1;
        closing <= (state == ST_CLOSE);
      end

      // A frame counts as whole from the rising edge of the forwarded clock
      // in its closing flag's last bit, when the receiver takes that bit.
      // The ODDRX1F puts tx_s on the pin one cycle after it is registered.
      if (closing && !symbol_open && phase == PHASE_HALF)
        frame_toggle <= ~frame_toggle;
    end
  end

endmodule
