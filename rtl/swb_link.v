// SpaceWire link interface: link state machine, flow control and the clock-crossing FIFOs.
module swb_link #(
  parameter TICKS_6U4  = 640,       // clk_link cycles in 6.4 us
  parameter TICKS_12U8 = 1280,      // clk_link cycles in 12.8 us
  parameter TICKS_DISC = 85,        // clk_link cycles without a receive edge, 850 ns
  parameter SLOW_DIV   = 10,        // clk_link cycles per bit at 10 Mb/s
  parameter RX_SAMPLE  = 1,         // must equal RX_SAMPLE of the link's swb_link_io
  parameter RX_SLOTS   = 2          // must equal RX_SLOTS of the link's swb_link_io
) (
  input  wire       clk_link,
  /* verilator lint_off SYNCASYNCNET */
  // Synchronous to clk_link, except that it presets link_clearing, which has to
  // reach the core while clk_link may be stopped.
  input  wire       rst_link,
  /* verilator lint_on SYNCASYNCNET */

  input  wire       clk_rx,
  input  wire       rx_d,
  input  wire       rx_s,
  output wire [1:0] tx_d,
  output wire [1:0] tx_s,

  input  wire       clk_core,
  input  wire       rst_core,

  output wire       rx_valid,
  output wire [8:0] rx_char,
  input  wire       rx_ready,
  input  wire       tx_valid,
  input  wire [8:0] tx_char,
  output wire       tx_ready,

  input  wire       link_enable,
  input  wire       link_hold,
  output wire [2:0] link_state,
  output wire       link_fast,
  output wire       link_running,
  output reg        link_lost,
  output reg  [3:0] link_error,     // disconnect, parity, escape, credit
  output reg  [2:0] buffer_corrected,         // FIFO upsets found this cycle
  output reg  [2:0] buffer_uncorrectable
);

  localparam [2:0] ERROR_RESET = 3'd0,
                   ERROR_WAIT  = 3'd1,
                   READY       = 3'd2,
                   STARTED     = 3'd3,
                   CONNECTING  = 3'd4,
                   RUN         = 3'd5;

  localparam [8:0] CHAR_EEP  = 9'h101;
  localparam [8:0] CHAR_LOST = 9'h103;      // core side only, one per whole packet discarded

  localparam [10:0] WAIT_LAST    = TICKS_6U4 - 1;
  localparam [10:0] HALF_LAST    = TICKS_6U4 / 2 - 1;
  localparam [10:0] TIMEOUT_LAST = TICKS_12U8 - 1;
  localparam [6:0]  DISC_LIMIT   = TICKS_DISC;

  function [10:0] gray_to_bin;
    input [10:0] gray;
    integer i;
    begin
      gray_to_bin[10] = gray[10];
      for (i = 9; i >= 0; i = i - 1)
        gray_to_bin[i] = gray_to_bin[i+1] ^ gray[i];
    end
  endfunction

  function [2:0] gray3_to_bin;
    input [2:0] gray;
    begin
      gray3_to_bin = {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
    end
  endfunction

  // S is used only by the D xor S clock built in swb_link_io.
  wire unused_rx_s = rx_s;

  // CLK_LINK STATE SEEN BY THE OTHER DOMAINS
  reg rx_stop;                      // link in ErrorReset, receiver writes closed
  /* verilator lint_off SYNCASYNCNET */
  reg rx_reset;                     // receiver held, from halfway through ErrorReset
  reg fifo_clear;                   // link-side FIFO halves held in reset
  /* verilator lint_on SYNCASYNCNET */

  // FIFO CLEAR AFTER A LINK CLOCK RESET
  // rst_link raises link_clearing at once. The core closes its ports, holds
  // its own FIFO halves in reset and acknowledges (fifo_held). Only then are
  // the clk_link and clk_rx halves cleared, and link_clearing falls after the
  // reset has ended. Every FIFO half is therefore reset by its own clock
  // domain, except the clk_rx half, whose clock stops with the line.
  wire fifo_held;                   // clk_link copy of the core acknowledge
  reg  link_clearing;
  reg  core_fifo_hold;              // clk_core, core FIFO halves in reset

  always @(posedge clk_link or posedge rst_link) begin
    if (rst_link)
      link_clearing <= 1'b1;
    else if (fifo_clear)
      link_clearing <= 1'b0;
  end

  always @(posedge clk_link)
    fifo_clear <= link_clearing & fifo_held;

  // Crossing clk_link -> clk_rx: receiver reset, asserted asynchronously, released on clk_rx
  (* ASYNC_REG = "TRUE" *) reg rx_rst_meta;
  (* ASYNC_REG = "TRUE" *) reg rx_rst_sync;

  always @(posedge clk_rx or posedge rx_reset) begin
    if (rx_reset)
      {rx_rst_meta, rx_rst_sync} <= 2'b11;
    else
      {rx_rst_meta, rx_rst_sync} <= {1'b0, rx_rst_meta};
  end

  // Crossing clk_link -> clk_rx: FIFO write-side clear, asserted asynchronously,
  // released on clk_rx. While clk_rx is silent the write side simply stays in reset.
  (* ASYNC_REG = "TRUE" *) reg rx_fifo_rst_meta;
  (* ASYNC_REG = "TRUE" *) reg rx_fifo_rst_sync;

  always @(posedge clk_rx or posedge fifo_clear) begin
    if (fifo_clear)
      {rx_fifo_rst_meta, rx_fifo_rst_sync} <= 2'b11;
    else
      {rx_fifo_rst_meta, rx_fifo_rst_sync} <= {1'b0, rx_fifo_rst_meta};
  end

  // Crossing clk_link -> clk_rx: receiver stop, two flops.
  // The receiver reset asserts 3.2 us after the stop. By then the stop has
  // closed the FIFO write on clk_rx (three edges take 3 us even at 2 Mb/s),
  // so the asynchronous reset never meets a write in progress.
  (* ASYNC_REG = "TRUE" *) reg rx_stop_meta;
  (* ASYNC_REG = "TRUE" *) reg rx_stop_sync;

  always @(posedge clk_rx or posedge rx_fifo_rst_sync) begin
    if (rx_fifo_rst_sync)
      {rx_stop_meta, rx_stop_sync} <= 2'b11;
    else
      {rx_stop_meta, rx_stop_sync} <= {rx_stop, rx_stop_meta};
  end

  // RECEIVER
  wire       rx_fifo_write;
  wire       rx_fifo_full;
  wire [8:0] rx_in_char;
  wire [4:0] rx_in_check;
  wire       rx_null_seen;
  wire       rx_parity_error;
  wire       rx_escape_error;
  wire       rx_overrun;
  wire [2:0] rx_fct_gray;
  wire       rx_activity;

  swb_link_rx #(.RX_SAMPLE(RX_SAMPLE), .RX_SLOTS(RX_SLOTS)) u_rx (
    .clk_rx       (clk_rx),
    .rst_rx       (rx_rst_sync),
    .rx_d         (rx_d),
    .write_open   (~rx_stop_sync),
    .fifo_full    (rx_fifo_full),
    .fifo_write   (rx_fifo_write),
    .char_data    (rx_in_char),
    .null_seen    (rx_null_seen),
    .parity_error (rx_parity_error),
    .escape_error (rx_escape_error),
    .overrun      (rx_overrun),
    .fct_gray     (rx_fct_gray),
    .activity     (rx_activity)
  );

  // Second activity toggle on the falling edge, so that a link as slow as
  // 2 Mb/s still shows an edge well inside the disconnect time.
  reg rx_activity_fall;

  always @(negedge clk_rx or posedge rx_rst_sync) begin
    if (rx_rst_sync)
      rx_activity_fall <= 1'b0;
    else
      rx_activity_fall <= ~rx_activity_fall;
  end

  swb_secded_enc #(.K(9), .R(5)) u_rx_enc (
    .data  (rx_in_char),
    .check (rx_in_check)
  );

  // RECEIVE FIFO, clk_rx -> clk_core
  wire        rx_fifo_valid;
  wire [13:0] rx_fifo_data;
  wire        rx_fifo_ready;
  wire        rx_fifo_empty;
  wire [10:0] rx_wr_gray;
  wire [10:0] rx_rd_gray;

  swb_afifo #(.WIDTH(14), .ADDR_BITS(10), .WR_ASYNC(1), .RAM_FALL(1)) u_rx_fifo (
    .wr_clk   (clk_rx),
    .wr_rst   (rx_fifo_rst_sync),
    .wr_en    (rx_fifo_write),
    .wr_data  ({rx_in_check, rx_in_char}),
    .wr_full  (rx_fifo_full),
    .wr_gray  (rx_wr_gray),
    .rd_clk   (clk_core),
    .rd_rst   (core_fifo_hold),
    .rd_valid (rx_fifo_valid),
    .rd_data  (rx_fifo_data),
    .rd_ready (rx_fifo_ready),
    .rd_empty (rx_fifo_empty),
    .rd_gray  (rx_rd_gray)
  );

  // CLK_LINK INPUT SYNCHRONIZERS
  reg        status_seen;           // clk_core
  reg        core_sealed;           // clk_core
  reg        core_enable;           // clk_core
  reg        core_block;            // clk_core

  // Crossing clk_rx -> clk_link: receiver flags (levels) and activity toggles, two flops
  (* ASYNC_REG = "TRUE" *) reg [5:0]  rx_flags_meta;
  (* ASYNC_REG = "TRUE" *) reg [5:0]  rx_flags_sync;
  // Crossing clk_rx -> clk_link: Gray FCT count and Gray receive FIFO write pointer, two flops
  (* ASYNC_REG = "TRUE" *) reg [2:0]  fct_gray_meta;
  (* ASYNC_REG = "TRUE" *) reg [2:0]  fct_gray_sync;
  (* ASYNC_REG = "TRUE" *) reg [10:0] rx_wr_gray_meta;
  (* ASYNC_REG = "TRUE" *) reg [10:0] rx_wr_gray_sync;
  // Crossing clk_core -> clk_link: Gray receive FIFO read pointer, two flops
  (* ASYNC_REG = "TRUE" *) reg [10:0] rx_rd_gray_meta;
  (* ASYNC_REG = "TRUE" *) reg [10:0] rx_rd_gray_sync;
  // Crossing clk_core -> clk_link: FIFO hold, status acknowledge, sealed, enable,
  // block (levels), two flops
  (* ASYNC_REG = "TRUE" *) reg [4:0]  core_ctrl_meta;
  (* ASYNC_REG = "TRUE" *) reg [4:0]  core_ctrl_sync;

  always @(posedge clk_link) begin
    if (rst_link) begin
      rx_flags_meta   <= 6'd0;
      rx_flags_sync   <= 6'd0;
      fct_gray_meta   <= 3'd0;
      fct_gray_sync   <= 3'd0;
      rx_wr_gray_meta <= 11'd0;
      rx_wr_gray_sync <= 11'd0;
      rx_rd_gray_meta <= 11'd0;
      rx_rd_gray_sync <= 11'd0;
      core_ctrl_meta  <= 5'd0;
      core_ctrl_sync  <= 5'd0;
    end else begin
      rx_flags_meta   <= {rx_activity_fall, rx_activity, rx_overrun,
                          rx_escape_error, rx_parity_error, rx_null_seen};
      rx_flags_sync   <= rx_flags_meta;
      fct_gray_meta   <= rx_fct_gray;
      fct_gray_sync   <= fct_gray_meta;
      rx_wr_gray_meta <= rx_wr_gray;
      rx_wr_gray_sync <= rx_wr_gray_meta;
      rx_rd_gray_meta <= rx_rd_gray;
      rx_rd_gray_sync <= rx_rd_gray_meta;
      core_ctrl_meta  <= {core_fifo_hold, status_seen, core_sealed, core_enable, core_block};
      core_ctrl_sync  <= core_ctrl_meta;
    end
  end

  wire got_null      = rx_flags_sync[0];
  wire err_parity    = rx_flags_sync[1];
  wire err_escape    = rx_flags_sync[2];
  wire err_overrun   = rx_flags_sync[3];
  wire [1:0] activity_now = rx_flags_sync[5:4];

  wire held          = core_ctrl_sync[0];
  wire enabled       = core_ctrl_sync[1];
  wire sealed        = core_ctrl_sync[2];
  wire status_ack    = core_ctrl_sync[3];
  assign fifo_held   = core_ctrl_sync[4];

  // RECEIVE ACCOUNTING
  reg  [10:0] rx_count;             // characters written to the receive FIFO
  reg  [10:0] rx_read;              // characters read from it by the core
  reg  [10:0] rx_seen;
  reg  [10:0] rx_granted;           // characters the far end may have sent
  reg  [2:0]  fct_count;            // FCTs received
  reg  [2:0]  fct_seen;
  reg  [5:0]  tx_credit;

  wire [2:0]  fct_delta   = fct_count - fct_seen;
  wire        got_fct     = (fct_delta != 3'd0);
  wire        got_nchar   = (rx_count != rx_seen);
  wire [6:0]  credit_sum  = {1'b0, tx_credit} + {1'b0, fct_delta, 3'b000};
  wire [10:0] outstanding = rx_granted - rx_count;
  wire [10:0] buffered    = rx_granted - rx_read;

  // LINK STATE MACHINE
  reg  [2:0]  state;
  reg  [2:0]  state_next;
  reg  [2:0]  state_last;
  reg  [10:0] timer;                // cycles since the state was entered
  reg         wait_flag;
  reg         timeout_flag;
  reg         half_flag;
  reg  [1:0]  activity_last;
  reg         bit_seen;
  reg  [6:0]  quiet;

  wire activity_edge  = |(activity_now ^ activity_last);
  wire err_disconnect = bit_seen & (quiet >= DISC_LIMIT);
  wire err_rx         = err_disconnect | err_parity | err_escape;
  reg  err_credit;                  // registered a cycle late, which only delays the reset
  // The timer compares are registered. In the first cycle of a state they
  // still belong to the previous one, so they are masked until then.
  wire fresh          = (state != state_last);
  wire wait_done      = wait_flag & ~fresh;
  wire timeout        = timeout_flag & ~fresh;
  wire in_run         = (state == RUN);
  wire flow_on        = (state == CONNECTING) | in_run;

  always @(*) begin
    state_next = state;
    case (state)
      ERROR_RESET:
        if (!held && sealed && wait_done && !link_clearing)
          state_next = ERROR_WAIT;
      ERROR_WAIT:
        if (held || err_rx || got_fct || got_nchar)
          state_next = ERROR_RESET;
        else if (timeout)
          state_next = READY;
      READY:
        if (held || err_rx || got_fct || got_nchar)
          state_next = ERROR_RESET;
        else if (enabled)
          state_next = STARTED;
      STARTED:
        if (held || !enabled || err_rx || got_fct || got_nchar || timeout)
          state_next = ERROR_RESET;
        else if (got_null)
          state_next = CONNECTING;
      CONNECTING:
        if (held || !enabled || err_rx || err_credit || (got_nchar && !got_fct) || timeout)
          state_next = ERROR_RESET;
        else if (got_fct)
          state_next = RUN;
      RUN:
        if (held || !enabled || err_rx || err_credit)
          state_next = ERROR_RESET;
      default:
        state_next = ERROR_RESET;
    endcase
  end

  // TRANSMIT FIFO, clk_core -> clk_link
  wire        tx_fifo_valid;
  wire [13:0] tx_fifo_data;
  wire        tx_fifo_full;
  wire [10:0] tx_wr_gray;
  wire [10:0] tx_rd_gray;
  wire        tx_fifo_empty;
  wire        tx_fifo_write;
  wire [8:0]  tx_link_char;
  wire        tx_link_bad;
  wire [4:0]  tx_in_check;

  reg         txq_valid;
  reg  [8:0]  txq_char;
  wire        tx_fifo_ready = ~in_run | ~txq_valid;

  swb_secded_enc #(.K(9), .R(5)) u_tx_enc (
    .data  (tx_char),
    .check (tx_in_check)
  );

  swb_afifo #(.WIDTH(14), .ADDR_BITS(10)) u_tx_fifo (
    .wr_clk   (clk_core),
    .wr_rst   (core_fifo_hold),
    .wr_en    (tx_fifo_write),
    .wr_data  ({tx_in_check, tx_char}),
    .wr_full  (tx_fifo_full),
    .wr_gray  (tx_wr_gray),
    .rd_clk   (clk_link),
    .rd_rst   (fifo_clear),
    .rd_valid (tx_fifo_valid),
    .rd_data  (tx_fifo_data),
    .rd_ready (tx_fifo_ready),
    .rd_empty (tx_fifo_empty),
    .rd_gray  (tx_rd_gray)
  );

  wire [4:0] tx_link_syndrome;
  wire       tx_link_corrected;

  swb_secded_dec #(.K(9), .R(5)) u_tx_dec (
    .data_in       (tx_fifo_data[8:0]),
    .check_in      (tx_fifo_data[13:9]),
    .data_out      (tx_link_char),
    .syndrome      (tx_link_syndrome),
    .corrected     (tx_link_corrected),
    .uncorrectable (tx_link_bad)
  );

  // TRANSMITTER
  reg  fct_request;
  wire fct_take;
  wire char_take;
  wire tx_null_sent;
  wire tx_fast;
  reg  tx_enable;

  swb_link_tx #(.SLOW_DIV(SLOW_DIV)) u_tx (
    .clk         (clk_link),
    .rst         (rst_link),
    .enable      (tx_enable),
    .fast_ok     (in_run),
    .fct_request (fct_request),
    .char_ok     (in_run & txq_valid & (tx_credit != 6'd0)),
    .char_data   (txq_char),
    .fct_take    (fct_take),
    .char_take   (char_take),
    .null_sent   (tx_null_sent),
    .fast        (tx_fast),
    .tx_d        (tx_d),
    .tx_s        (tx_s)
  );

  // STATUS AND EVENTS FOR CLK_CORE
  reg  [3:0] status_hold;           // {fast, state}, stable while status_req != status_ack
  reg        status_req;
  reg        status_dirty;
  reg  [3:0] error_toggle;

  wire [3:0] status_now = {tx_fast, state};
  wire       going_down = (state != ERROR_RESET) && (state_next == ERROR_RESET);

  // CLK_LINK REGISTERS
  always @(posedge clk_link) begin
    if (rst_link) begin
      state         <= ERROR_RESET;
      state_last    <= ERROR_RESET;
      timer         <= 11'd0;
      wait_flag     <= 1'b0;
      timeout_flag  <= 1'b0;
      half_flag     <= 1'b0;
      rx_stop       <= 1'b1;
      rx_reset      <= 1'b1;
      activity_last <= 2'd0;
      bit_seen      <= 1'b0;
      quiet         <= 7'd0;
      err_credit    <= 1'b0;
      fct_count     <= 3'd0;
      rx_count      <= 11'd0;
      rx_read       <= 11'd0;
      rx_seen       <= 11'd0;
      rx_granted    <= 11'd0;
      fct_seen      <= 3'd0;
      tx_credit     <= 6'd0;
      fct_request   <= 1'b0;
      tx_enable     <= 1'b0;
      txq_valid     <= 1'b0;
      txq_char      <= 9'd0;
      status_hold   <= {1'b0, ERROR_RESET};
      status_req    <= 1'b0;
      status_dirty  <= 1'b1;
      error_toggle  <= 4'd0;
    end else begin
      state      <= state_next;
      state_last <= state;
      if (fresh)
        timer <= 11'd0;
      else if (timer != 11'h7FF)
        timer <= timer + 11'd1;
      wait_flag    <= ~fresh & (timer >= WAIT_LAST);
      timeout_flag <= ~fresh & (timer >= TIMEOUT_LAST);
      half_flag    <= ~fresh & (timer >= HALF_LAST);

      rx_stop <= (state_next == ERROR_RESET);
      if (state_next != ERROR_RESET)
        rx_reset <= 1'b0;
      else if (state == ERROR_RESET && half_flag && !fresh)
        rx_reset <= 1'b1;

      tx_enable <= (state_next == STARTED) || (state_next == CONNECTING) || (state_next == RUN);

      // disconnect detection
      activity_last <= activity_now;
      if (state == ERROR_RESET) begin
        bit_seen <= 1'b0;
        quiet    <= 7'd0;
      end else if (activity_edge) begin
        bit_seen <= 1'b1;
        quiet    <= 7'd0;
      end else if (quiet != 7'h7F) begin
        quiet    <= quiet + 7'd1;
      end

      // credit in both directions
      err_credit <= (credit_sum > 7'd56) | outstanding[10] | err_overrun;
      fct_count <= gray3_to_bin(fct_gray_sync);
      rx_count <= gray_to_bin(rx_wr_gray_sync);
      rx_read  <= gray_to_bin(rx_rd_gray_sync);
      rx_seen  <= rx_count;
      fct_seen <= fct_count;
      if (state == ERROR_RESET) begin
        rx_granted <= rx_count;
        tx_credit  <= 6'd0;
      end else begin
        if (fct_take)
          rx_granted <= rx_granted + 11'd8;
        if (flow_on)
          tx_credit <= credit_sum[5:0] - {5'd0, char_take};
      end

      // An FCT may go out only while the far end has at most 48 characters
      // outstanding and the receive FIFO can hold 8 more. The request is
      // registered, which is safe because two loads are at least two cycles apart.
      fct_request <= flow_on && !held && !outstanding[10] &&
                     (outstanding <= 11'd48) && (buffered <= 11'd1016) &&
                     !(fct_take && fct_request);

      // transmit characters from the core; flushed whenever the link is not running
      if (!in_run)
        txq_valid <= 1'b0;
      else if (!txq_valid && tx_fifo_valid) begin
        txq_valid <= 1'b1;
        txq_char  <= tx_link_bad ? CHAR_EEP : tx_link_char;
      end else if (char_take)
        txq_valid <= 1'b0;

      // status and events
      if (status_ack == status_req && (status_dirty || status_hold != status_now)) begin
        status_hold  <= status_now;
        status_req   <= ~status_req;
        status_dirty <= 1'b0;
      end

      if (going_down)
        error_toggle <= error_toggle ^ {err_credit & flow_on, err_escape, err_parity, err_disconnect};
    end
  end

  wire unused_link = &{1'b0, tx_wr_gray, tx_rd_gray, tx_fifo_empty, tx_null_sent,
                       tx_link_syndrome, unused_rx_s};

  // CLK_CORE SIDE
  // Crossing clk_link -> clk_core: FIFO clear request, receiver stop and hold,
  // error toggles, status request, two flops
  (* ASYNC_REG = "TRUE" *) reg [7:0] link_evt_meta;
  (* ASYNC_REG = "TRUE" *) reg [7:0] link_evt_sync;

  always @(posedge clk_core) begin
    link_evt_meta <= {link_clearing, rx_stop, rx_reset, error_toggle, status_req};
    link_evt_sync <= link_evt_meta;
  end

  wire       clearing_core   = link_evt_sync[7];
  wire       stop_core       = link_evt_sync[6];
  wire       held_core       = link_evt_sync[5];
  wire [3:0] toggles_core    = link_evt_sync[4:1];
  wire       status_req_core = link_evt_sync[0];

  // The core FIFO halves are held one cycle after the ports have closed. The
  // hold is kept out of the core reset, so that a clear requested during a
  // core reset still completes.
  always @(posedge clk_core)
    core_fifo_hold <= clearing_core;

  reg  [3:0] toggles_last;
  reg  [3:0] status_capt;           // captured from status_hold after the request toggle
  reg        running_last;

  // link_lost follows the captured state and the clear request, so that every
  // way out of Run gives one pulse, also while clk_link is stopped. It comes
  // before the EEP that closes a cut packet and before any character of the
  // next connection.
  wire       running_now     = (status_capt[2:0] == RUN) & ~clearing_core;

  always @(posedge clk_core) begin
    if (rst_core) begin
      toggles_last <= toggles_core;
      status_seen  <= status_req_core;
      status_capt  <= {1'b0, ERROR_RESET};
      running_last <= 1'b0;
      link_lost    <= 1'b0;
      link_error   <= 4'd0;
    end else begin
      toggles_last <= toggles_core;
      running_last <= running_now;
      link_lost    <= running_last & ~running_now;
      // rst_link clears the error toggles, which is not an error
      link_error   <= (toggles_core ^ toggles_last) & {4{~clearing_core}};
      if (status_req_core != status_seen) begin
        status_capt <= status_hold;
        status_seen <= status_req_core;
      end
    end
  end

  assign link_state   = clearing_core ? ERROR_RESET : status_capt[2:0];
  assign link_fast    = status_capt[3] & ~clearing_core;
  assign link_running = running_now;

  // RECEIVE STREAM
  // Characters are delivered only while link_running is high. When the link
  // leaves Run the characters still queued are discarded. Once the receiver
  // is held, the FIFO is empty, link_lost has gone out and the port has left
  // its hold, one EEP closes the packet that the port had begun, and one more
  // closes a packet that began among the discarded characters and was cut.
  // Then one CHAR_LOST goes out for every whole packet among the discarded
  // characters, so that the port can count them.
  // The FIFO is then sealed, which lets the link leave ErrorReset. A core
  // reset flushes in the same way without the EEPs and keeps the link in
  // ErrorReset until the seal.
  localparam [1:0] RX_OPEN   = 2'd0,
                   RX_DROP   = 2'd1,
                   RX_FLUSH  = 2'd2,
                   RX_SEALED = 2'd3;

  reg  [1:0] rx_mode;
  reg  [2:0] settle;
  reg        out_valid;
  reg  [8:0] out_char;
  reg        mid_packet;            // the port has taken part of a packet
  reg        port_tail;             // discarded characters still belong to that packet
  reg        queue_open;            // a packet begun among the discarded characters is open
  reg  [9:0] lost_count;            // whole packets among the discarded characters

  wire [8:0] rx_fifo_char;
  wire       rx_fifo_bad;

  wire [4:0] rx_fifo_syndrome;
  wire       rx_fifo_corrected;

  swb_secded_dec #(.K(9), .R(5)) u_rx_dec (
    .data_in       (rx_fifo_data[8:0]),
    .check_in      (rx_fifo_data[13:9]),
    .data_out      (rx_fifo_char),
    .syndrome      (rx_fifo_syndrome),
    .corrected     (rx_fifo_corrected),
    .uncorrectable (rx_fifo_bad)
  );

  // The write pointer seen here trails the receiver reset by at most three
  // cycles, so the FIFO is judged empty only after the reset has been seen for
  // four, and never while a clear is under way.
  wire settled  = settle[2];
  wire drained  = settled & ~clearing_core & ~core_fifo_hold & rx_fifo_empty & ~rx_fifo_valid;
  wire flushing = (rx_mode == RX_FLUSH);
  wire rx_open  = (rx_mode == RX_OPEN);
  wire rx_load  = rx_fifo_valid & ~out_valid & rx_open & running_now;
  wire eep_due  = drained & ~out_valid & ~running_now & ~running_last & ~link_hold;

  // state of the port's packet after this cycle's take, and the character
  // lost from the output register at a stop
  wire port_open   = (rx_valid & rx_ready) ? ~out_char[8] : mid_packet;
  wire out_dropped = out_valid & ~(rx_valid & rx_ready);

  assign rx_fifo_ready = ~rx_open | ~out_valid;

  always @(posedge clk_core) begin
    if (rst_core) begin
      rx_mode     <= RX_FLUSH;
      settle      <= 3'd0;
      out_valid   <= 1'b0;
      out_char    <= 9'd0;
      mid_packet  <= 1'b0;
      port_tail   <= 1'b0;
      queue_open  <= 1'b0;
      lost_count  <= 10'd0;
      core_sealed <= 1'b0;
      core_block  <= 1'b1;
      core_enable <= 1'b0;
    end else begin
      if (!held_core)
        settle <= 3'd0;
      else if (!settled)
        settle <= settle + 3'd1;

      if (rx_valid && rx_ready) begin
        out_valid  <= 1'b0;
        mid_packet <= ~out_char[8];
      end

      if (rx_load) begin
        out_valid <= 1'b1;
        out_char  <= rx_fifo_bad ? CHAR_EEP : rx_fifo_char;
      end

      case (rx_mode)
        RX_OPEN:
          if (stop_core || clearing_core) begin
            rx_mode    <= RX_DROP;
            out_valid  <= 1'b0;
            port_tail  <= port_open & ~(out_dropped & out_char[8]);
            queue_open <= out_dropped & ~out_char[8] & ~port_open;
            lost_count <= 10'd0;
          end
        RX_DROP: begin
          if (rx_fifo_valid) begin
            if (rx_fifo_char[8] || rx_fifo_bad) begin
              port_tail  <= 1'b0;
              queue_open <= queue_open & port_tail;
              if (queue_open && !port_tail)
                lost_count <= lost_count + 10'd1;
            end else if (!port_tail) begin
              queue_open <= 1'b1;
            end
          end
          if (eep_due) begin
            if (mid_packet || queue_open) begin
              out_valid  <= 1'b1;
              out_char   <= CHAR_EEP;
              queue_open <= queue_open & mid_packet;
            end else if (lost_count != 10'd0) begin
              out_valid  <= 1'b1;
              out_char   <= CHAR_LOST;
              lost_count <= lost_count - 10'd1;
            end else begin
              rx_mode     <= RX_SEALED;
              core_sealed <= 1'b1;
            end
          end
        end
        RX_FLUSH:
          if (drained) begin
            rx_mode     <= RX_SEALED;
            core_sealed <= 1'b1;
          end
        default:
          if (!stop_core && !clearing_core) begin
            rx_mode     <= RX_OPEN;
            core_sealed <= 1'b0;
          end
      endcase

      core_block  <= link_hold | flushing;
      core_enable <= link_enable;
    end
  end

  assign rx_valid = out_valid & ~rst_core & ~clearing_core;
  assign rx_char  = out_char;

  wire unused_core = &{1'b0, rx_fifo_syndrome};

  // FIFO UPSET COUNTS
  // Every character that leaves a FIFO is counted, also one that is flushed.
  // Transmit characters are decoded on clk_link. Their events are gated
  // while link_clearing is high, because the read half of the FIFO is not
  // yet cleared then.
  wire       rx_fifo_pop = rx_fifo_valid & rx_fifo_ready;
  wire       tx_fifo_pop = tx_fifo_valid & tx_fifo_ready & ~link_clearing;
  wire [1:0] tx_upset_corrected;
  wire [1:0] tx_upset_uncorrectable;
  reg        rx_upset_corrected;
  reg        rx_upset_uncorrectable;

  swb_upset_cross u_tx_upsets (
    .clk_link            (clk_link),
    .corrected           (tx_fifo_pop & tx_link_corrected),
    .uncorrectable       (tx_fifo_pop & tx_link_bad),
    .clk                 (clk_core),
    .rst                 (rst_core),
    .count_corrected     (tx_upset_corrected),
    .count_uncorrectable (tx_upset_uncorrectable)
  );

  always @(posedge clk_core) begin
    if (rst_core) begin
      rx_upset_corrected     <= 1'b0;
      rx_upset_uncorrectable <= 1'b0;
      buffer_corrected       <= 3'd0;
      buffer_uncorrectable   <= 3'd0;
    end else begin
      rx_upset_corrected     <= rx_fifo_pop & rx_fifo_corrected;
      rx_upset_uncorrectable <= rx_fifo_pop & rx_fifo_bad;
      buffer_corrected       <= {1'b0, tx_upset_corrected} + {2'd0, rx_upset_corrected};
      buffer_uncorrectable   <= {1'b0, tx_upset_uncorrectable} + {2'd0, rx_upset_uncorrectable};
    end
  end

  // TRANSMIT STREAM
  // Characters wait while the link is not running. Whatever was queued when
  // the link left Run is flushed on the link side, and the port cuts its own
  // packet on link_lost, so nothing of a cut packet follows the restart.
  // tx_ready falls in the cycle the clear request is seen, one cycle before
  // the FIFO half is held.
  reg tx_open;

  assign tx_ready      = ~rst_core & ~clearing_core & tx_open & ~tx_fifo_full;
  assign tx_fifo_write = tx_valid & tx_ready;

  always @(posedge clk_core) begin
    if (rst_core)
      tx_open <= 1'b0;
    else
      tx_open <= link_running;
  end

endmodule
