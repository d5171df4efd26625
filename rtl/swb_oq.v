// Ordering queue of one slot: write buffer, read buffer and overlap tracker.
module swb_oq #(
  parameter SKID_DEPTH = 8
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        clear,

  // WRITE BUFFER FROM THE PORT
  input  wire        wb_push,
  input  wire [63:0] wb_data,
  input  wire [7:0]  wb_mask,
  input  wire        wb_discard,
  output reg  [10:0] wb_free,

  // COMMANDS FROM THE PORT
  input  wire        cmd_valid,
  input  wire        cmd_write,
  input  wire [19:0] cmd_first,
  input  wire [16:0] cmd_last_block,
  input  wire [13:0] cmd_words,
  output wire        cmd_ready,
  output wire        tag_free,
  output wire        read_free,

  // WRITE COMPLETION STATUS
  input  wire [8:0]  write_query,      // order number of a write since reset
  output reg         write_done,
  output reg         write_failed,

  // READ BUFFER TO THE PORT
  output reg  [10:0] rb_count,
  input  wire        rb_pop,
  output reg         rb_valid,
  output reg  [63:0] rb_data,
  output reg         rb_error,

  // READ ABORT
  input  wire        abort,
  output wire        abort_busy,
  output wire        writes_idle,

  // SLOT INTERFACE
  output reg         wq_valid,
  output reg  [19:0] wq_addr,
  output reg  [7:0]  wq_mask,
  output reg  [63:0] wq_data,
  output reg  [3:0]  wq_tag,
  input  wire        wq_credit,
  input  wire        wc_valid,
  input  wire [3:0]  wc_tag,
  input  wire        wc_err,
  output reg         rq_valid,
  output reg  [19:0] rq_addr,
  input  wire        rq_credit,
  input  wire        rr_valid,
  input  wire [63:0] rr_data,
  input  wire        rr_err,
  output reg         rf_req,
  input  wire        rf_ack,

  // BUFFER ERRORS
  output reg  [1:0]  buffer_corrected,       // read buffer, write data and mask words
  output reg  [1:0]  buffer_uncorrectable
);

  // An rr_err word is stored with its check bits XORed with RR_ERR_MARK. The
  // mark has odd weight and is no column of the code, so the word decodes as
  // uncorrectable. One upset adds an odd column and leaves an even syndrome,
  // which never decodes as correctable, so no single upset hides the mark.
  // An even mark such as 0xFF is hidden by an upset of data bits 48 to 63.
  localparam [7:0] RR_ERR_MARK = 8'h7F;

  localparam [3:0] CREDITS = SKID_DEPTH;

  wire local_rst = rst | clear;

  integer i, j, k, m;

  // POINTERS
  reg  [10:0] wb_head;          // oldest word not yet presented
  reg  [10:0] wb_commit;        // end of the last accepted packet
  reg  [10:0] wb_tent;          // end of the packet being received

  reg  [4:0]  w_accepted, w_admitted, w_current, w_retired, w_released;
  reg  [8:0]  release_count;    // writes completed and released since reset
  reg  [4:0]  r_accepted, r_admitted, r_current, r_retired;

  reg  [3:0]  wq_credits, rq_credits;
  reg  [4:0]  wq_pushed, wq_granted;
  reg  [4:0]  rq_pushed, rq_granted;

  reg  [10:0] rq_ptr;           // read words requested (buffer space reserved)
  reg  [10:0] rb_wptr, rb_rptr;

  assign tag_free    = (w_accepted - w_released) != 5'd16;
  assign read_free   = (r_accepted - r_retired) != 5'd16;
  assign writes_idle = (w_accepted == w_released);

  // WRITE BUFFER AND MASK RAM
  wire [7:0]  wb_check;
  wire [4:0]  wb_mask_check;
  wire [71:0] wb_rdata;
  wire [12:0] wm_rdata;

  swb_secded_enc #(.K(64), .R(8)) u_wb_enc (.data(wb_data), .check(wb_check));
  swb_secded_enc #(.K(8),  .R(5)) u_wm_enc (.data(wb_mask), .check(wb_mask_check));

  swb_oq_ram #(.WIDTH(72), .ADDR_WIDTH(10)) u_write_buffer (
    .clk           (clk),
    .write_enable  (wb_push),
    .write_address (wb_tent[9:0]),
    .write_data    ({wb_check, wb_data}),
    .read_address  (wb_head[9:0]),
    .read_data     (wb_rdata)
  );

  swb_oq_ram #(.WIDTH(13), .ADDR_WIDTH(10)) u_mask_ram (
    .clk           (clk),
    .write_enable  (wb_push),
    .write_address (wb_tent[9:0]),
    .write_data    ({wb_mask_check, wb_mask}),
    .read_address  (wb_head[9:0]),
    .read_data     (wm_rdata)
  );

  // TRACKER TABLES
  reg [19:0] write_first [0:15];
  reg [6:0]  write_count [0:15];
  reg [16:0] write_lo    [0:15];
  reg [16:0] write_hi    [0:15];
  reg [19:0] read_first  [0:15];
  reg [13:0] read_count  [0:15];
  reg [16:0] read_lo     [0:15];
  reg [16:0] read_hi     [0:15];

  wire cmd_push = cmd_valid & cmd_ready;

  always @(posedge clk) begin
    if (cmd_push && cmd_write) begin
      write_first[w_accepted[3:0]] <= cmd_first;
      write_count[w_accepted[3:0]] <= cmd_words[6:0];
      write_lo[w_accepted[3:0]]    <= cmd_first[19:3];
      write_hi[w_accepted[3:0]]    <= cmd_last_block;
    end
    if (cmd_push && !cmd_write) begin
      read_first[r_accepted[3:0]] <= cmd_first;
      read_count[r_accepted[3:0]] <= cmd_words;
      read_lo[r_accepted[3:0]]    <= cmd_first[19:3];
      read_hi[r_accepted[3:0]]    <= cmd_last_block;
    end
  end

  reg        w_dep_valid [0:15];
  reg [3:0]  w_dep_slot  [0:15];
  reg        r_dep_valid [0:15];
  reg [3:0]  r_dep_slot  [0:15];
  reg [4:0]  w_marker    [0:15];
  reg [4:0]  r_marker    [0:15];

  // RETIRE IN ORDER BY CREDIT COUNT
  // A command is fully granted once the credit count has reached the push
  // count recorded after its last word. The decision is registered and
  // w_retired moves in the following cycle, so a retire takes two cycles.
  reg        w_retire, r_retire;
  wire       w_all_granted  = (w_retired != w_current) && !w_retire &&
                              ((wq_granted - w_marker[w_retired[3:0]]) < 5'd16);
  wire       r_all_granted  = (r_retired != r_current) && !r_retire &&
                              ((rq_granted - r_marker[r_retired[3:0]]) < 5'd16);
  wire [4:0] w_retired_next = w_retired + {4'd0, w_retire};
  wire [4:0] r_retired_next = r_retired + {4'd0, r_retire};

  // ADMISSION SCAN
  localparam ADMIT_IDLE = 1'b0, ADMIT_SCAN = 1'b1;

  reg        admit_state;
  reg        admit_write;
  reg [3:0]  admit_slot;
  reg [16:0] admit_lo, admit_hi;
  reg [4:0]  scan_index;
  reg [4:0]  scan_left;
  reg        entry_valid;       // one table entry read ahead of the compare
  reg [4:0]  entry_index;
  reg [16:0] entry_lo, entry_hi;

  assign cmd_ready = (admit_state == ADMIT_IDLE);

  wire        scan_hit = entry_valid && (admit_lo <= entry_hi) && (entry_lo <= admit_hi);
  wire        scan_end = scan_hit || (scan_left == 5'd0 && !entry_valid);
  wire [4:0]  dep_lag  = admit_write ? (entry_index - r_retired_next) : (entry_index - w_retired_next);
  wire        dep_live = scan_hit && (dep_lag < 5'd16);

  // WRITE STREAM
  localparam WS_IDLE = 3'd0, WS_READ = 3'd1, WS_CAPTURE = 3'd2, WS_SYNDROME = 3'd3,
             WS_CORRECT = 3'd4, WS_PUSH = 3'd5;

  reg [2:0]  ws_state;
  reg [19:0] ws_addr;
  reg [6:0]  ws_left;
  reg [6:0]  ws_pushed;
  reg [71:0] ws_raw;
  reg [12:0] ws_raw_mask;
  reg [7:0]  ws_syndrome;
  reg [7:0]  ws_mask_fixed;
  reg        ws_mask_bad, ws_mask_corr;
  reg [63:0] ws_data;
  reg [7:0]  ws_mask;
  reg        ws_bad;
  reg        ws_data_fixed, ws_data_bad;

  // The SEC-DED decode takes two stages to meet timing. The syndrome is
  // registered first, and a decoder fed with zero data then turns it into the
  // flip vector and the error class.
  wire [7:0]  ws_check;
  wire [63:0] ws_flip;
  wire        ws_data_corr, ws_data_unc;
  wire [7:0]  ws_dec_mask;
  wire        ws_mask_corr_now, ws_mask_unc_now;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [7:0]  ws_syndrome_echo;
  wire [4:0]  ws_mask_syndrome;
  /* verilator lint_on UNUSEDSIGNAL */

  swb_secded_enc #(.K(64), .R(8)) u_ws_syn (.data(ws_raw[63:0]), .check(ws_check));

  swb_secded_dec #(.K(64), .R(8)) u_ws_dec (
    .data_in       (64'd0),
    .check_in      (ws_syndrome),
    .data_out      (ws_flip),
    .syndrome      (ws_syndrome_echo),
    .corrected     (ws_data_corr),
    .uncorrectable (ws_data_unc)
  );

  swb_secded_dec #(.K(8), .R(5)) u_wm_dec (
    .data_in       (ws_raw_mask[7:0]),
    .check_in      (ws_raw_mask[12:8]),
    .data_out      (ws_dec_mask),
    .syndrome      (ws_mask_syndrome),
    .corrected     (ws_mask_corr_now),
    .uncorrectable (ws_mask_unc_now)
  );

  wire ws_send = (ws_state == WS_PUSH) && !ws_bad && (ws_mask != 8'd0);
  wire ws_last = (ws_state == WS_PUSH) && (ws_left == 7'd1);
  wire ws_push_now = (ws_state == WS_PUSH);

  // READ STREAM
  localparam RS_IDLE = 1'b0, RS_ISSUE = 1'b1;
  localparam ABORT_IDLE = 2'd0, ABORT_FLUSH = 2'd1, ABORT_CLEAR = 2'd2, ABORT_RELEASE = 2'd3;

  reg [1:0]  abort_state;
  reg        rs_state;
  reg [19:0] rs_addr;
  reg [13:0] rs_left;

  wire        reads_open  = (abort_state == ABORT_IDLE) && !abort;
  wire        rs_send     = (rs_state == RS_ISSUE) && reads_open &&
                            (rq_credits != 4'd0) &&
                            ((rq_ptr - rb_rptr) < 11'd1024);
  wire        rs_last     = rs_send && (rs_left == 14'd1);

  assign abort_busy = (abort_state != ABORT_IDLE);

  // TAG STATE
  reg [6:0] tag_completed [0:15];
  reg [6:0] tag_total     [0:15];
  reg       tag_final     [0:15];
  reg       tag_bad       [0:15];

  // WRITE RELEASE
  // A tag is released in order once its write has retired and every word has
  // completed, so tags never wait for the reply. The order numbers of failed
  // writes wait in failed_order until the port has looked at their replies.
  reg        release_due;
  reg  [8:0] failed_order [0:15];
  reg  [4:0] failed_head, failed_tail;

  wire [3:0] release_tag   = w_released[3:0];
  wire       failed_any    = (failed_head != failed_tail);
  wire [8:0] failed_first  = failed_order[failed_head[3:0]];
  wire [8:0] query_lead    = write_query - failed_first;
  wire       failed_stale  = failed_any && (query_lead != 9'd0) && !query_lead[8];
  wire [8:0] release_lead  = release_count - write_query;
  wire       release_room  = !tag_bad[release_tag] || (failed_tail - failed_head) != 5'd16;

  always @(posedge clk) begin
    if (release_due && tag_bad[release_tag])
      failed_order[failed_tail[3:0]] <= release_count;
  end

  always @(posedge clk or posedge local_rst) begin
    if (local_rst) begin
      release_due   <= 1'b0;
      release_count <= 9'd0;
      failed_head   <= 5'd0;
      failed_tail   <= 5'd0;
      write_done    <= 1'b0;
      write_failed  <= 1'b0;
      rb_count      <= 11'd0;
      wb_free       <= 11'd1024;
    end else begin
      release_due <= !release_due && (w_released != w_retired) && tag_final[release_tag] &&
                     (tag_completed[release_tag] == tag_total[release_tag]) && release_room;
      if (release_due) begin
        release_count <= release_count + 9'd1;
        if (tag_bad[release_tag])
          failed_tail <= failed_tail + 5'd1;
      end
      if (failed_stale)
        failed_head <= failed_head + 5'd1;

      // One cycle old. A stale head is popped first, so done never comes
      // with a failed flag taken from an older write.
      write_done   <= (release_lead != 9'd0) && (release_lead < 9'd384) && !failed_stale;
      write_failed <= failed_any && (failed_first == write_query);
      rb_count     <= rb_wptr - rb_rptr;
      wb_free      <= 11'd1024 - (wb_tent - wb_head);
    end
  end

  // READ BUFFER
  reg        rr_hold_valid;
  reg [63:0] rr_hold_data;
  reg        rr_hold_err;
  wire [7:0] rr_check;
  wire [71:0] rb_rdata;

  swb_secded_enc #(.K(64), .R(8)) u_rb_enc (.data(rr_hold_data), .check(rr_check));

  swb_oq_ram #(.WIDTH(72), .ADDR_WIDTH(10)) u_read_buffer (
    .clk           (clk),
    .write_enable  (rr_hold_valid),
    .write_address (rb_wptr[9:0]),
    .write_data    ({rr_check ^ (rr_hold_err ? RR_ERR_MARK : 8'h00), rr_hold_data}),
    .read_address  (rb_rptr[9:0]),
    .read_data     (rb_rdata)
  );

  reg        pop_stage1, pop_stage2, pop_stage3;
  reg [71:0] rb_raw;
  reg [63:0] rb_held;
  reg [7:0]  rb_syndrome;

  wire [7:0]  rb_check;
  wire [63:0] rb_flip;
  wire        rb_corr, rb_unc;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [7:0]  rb_syndrome_echo;
  /* verilator lint_on UNUSEDSIGNAL */

  swb_secded_enc #(.K(64), .R(8)) u_rb_syn (.data(rb_raw[63:0]), .check(rb_check));

  swb_secded_dec #(.K(64), .R(8)) u_rb_dec (
    .data_in       (64'd0),
    .check_in      (rb_syndrome),
    .data_out      (rb_flip),
    .syndrome      (rb_syndrome_echo),
    .corrected     (rb_corr),
    .uncorrectable (rb_unc)
  );

  // BUFFER POINTERS AND CREDITS
  always @(posedge clk or posedge local_rst) begin
    if (local_rst) begin
      wb_head    <= 11'd0;
      wb_commit  <= 11'd0;
      wb_tent    <= 11'd0;
      wq_credits <= CREDITS;
      rq_credits <= CREDITS;
      wq_pushed  <= 5'd0;
      wq_granted <= 5'd0;
      rq_pushed  <= 5'd0;
      rq_granted <= 5'd0;
      rq_ptr     <= 11'd0;
      rb_wptr    <= 11'd0;
      rb_rptr    <= 11'd0;
    end else begin
      if (wb_discard)
        wb_tent <= wb_commit;
      else if (wb_push)
        wb_tent <= wb_tent + 11'd1;
      if (cmd_push && cmd_write)
        wb_commit <= wb_tent;
      if (ws_state == WS_PUSH)
        wb_head <= wb_head + 11'd1;

      wq_credits <= wq_credits - {3'd0, ws_send} + {3'd0, wq_credit};
      rq_credits <= rq_credits - {3'd0, rs_send} + {3'd0, rq_credit};
      wq_pushed  <= wq_pushed + {4'd0, ws_send};
      rq_pushed  <= rq_pushed + {4'd0, rs_send};
      wq_granted <= wq_granted + {4'd0, wq_credit};
      rq_granted <= rq_granted + {4'd0, rq_credit};

      if (abort_state == ABORT_CLEAR) begin
        rq_ptr  <= 11'd0;
        rb_wptr <= 11'd0;
        rb_rptr <= 11'd0;
      end else begin
        rq_ptr  <= rq_ptr + {10'd0, rs_send};
        rb_wptr <= rb_wptr + {10'd0, rr_hold_valid};
        rb_rptr <= rb_rptr + {10'd0, rb_pop};
      end
    end
  end

  // COMMAND POINTERS AND ADMISSION
  always @(posedge clk or posedge local_rst) begin
    if (local_rst) begin
      w_accepted  <= 5'd0;
      w_admitted  <= 5'd0;
      w_retired   <= 5'd0;
      w_released  <= 5'd0;
      r_accepted  <= 5'd0;
      r_admitted  <= 5'd0;
      r_retired   <= 5'd0;
      admit_state <= ADMIT_IDLE;
      admit_write <= 1'b0;
      admit_slot  <= 4'd0;
      admit_lo    <= 17'd0;
      admit_hi    <= 17'd0;
      scan_index  <= 5'd0;
      scan_left   <= 5'd0;
      entry_valid <= 1'b0;
      entry_index <= 5'd0;
      entry_lo    <= 17'd0;
      entry_hi    <= 17'd0;
      w_retire    <= 1'b0;
      r_retire    <= 1'b0;
      for (i = 0; i < 16; i = i + 1) begin
        w_dep_valid[i] <= 1'b0;
        w_dep_slot[i]  <= 4'd0;
        r_dep_valid[i] <= 1'b0;
        r_dep_slot[i]  <= 4'd0;
      end
    end else begin
      w_retired <= w_retired_next;
      w_retire  <= w_all_granted;
      r_retire  <= r_all_granted;
      if (release_due)
        w_released <= w_released + 5'd1;

      // retired commands release the waits that point at them
      for (i = 0; i < 16; i = i + 1) begin
        if (w_retire && r_dep_slot[i] == w_retired[3:0])
          r_dep_valid[i] <= 1'b0;
        if (r_retire && w_dep_slot[i] == r_retired[3:0])
          w_dep_valid[i] <= 1'b0;
      end

      case (admit_state)
        ADMIT_IDLE: begin
          if (cmd_push) begin
            admit_state <= ADMIT_SCAN;
            admit_write <= cmd_write;
            admit_lo    <= cmd_first[19:3];
            admit_hi    <= cmd_last_block;
            if (cmd_write) begin
              w_accepted <= w_accepted + 5'd1;
              admit_slot <= w_accepted[3:0];
              scan_index <= r_admitted - 5'd1;
              scan_left  <= r_admitted - r_retired;
            end else begin
              r_accepted <= r_accepted + 5'd1;
              admit_slot <= r_accepted[3:0];
              scan_index <= w_admitted - 5'd1;
              scan_left  <= w_admitted - w_retired;
            end
          end
        end
        default: begin
          entry_valid <= 1'b0;
          if (scan_end) begin
            admit_state <= ADMIT_IDLE;
            if (admit_write) begin
              w_dep_valid[admit_slot] <= dep_live;
              w_dep_slot[admit_slot]  <= entry_index[3:0];
              w_admitted              <= w_admitted + 5'd1;
            end else begin
              r_dep_valid[admit_slot] <= dep_live;
              r_dep_slot[admit_slot]  <= entry_index[3:0];
              r_admitted              <= r_admitted + 5'd1;
            end
          end else if (scan_left != 5'd0) begin
            entry_valid <= 1'b1;
            entry_index <= scan_index;
            entry_lo    <= admit_write ? read_lo[scan_index[3:0]] : write_lo[scan_index[3:0]];
            entry_hi    <= admit_write ? read_hi[scan_index[3:0]] : write_hi[scan_index[3:0]];
            scan_index  <= scan_index - 5'd1;
            scan_left   <= scan_left - 5'd1;
          end
        end
      endcase

      if (abort_state == ABORT_CLEAR) begin
        r_admitted <= r_accepted;
        r_retired  <= r_accepted;
        r_retire   <= 1'b0;
        for (i = 0; i < 16; i = i + 1)
          w_dep_valid[i] <= 1'b0;
      end else begin
        r_retired <= r_retired_next;
      end
    end
  end

  // WRITE STREAM
  always @(posedge clk or posedge local_rst) begin
    if (local_rst) begin
      ws_state      <= WS_IDLE;
      ws_left       <= 7'd0;
      ws_pushed     <= 7'd0;
      w_current     <= 5'd0;
      wq_valid      <= 1'b0;
      for (j = 0; j < 16; j = j + 1)
        w_marker[j] <= 5'd0;
    end else begin
      wq_valid <= ws_send;

      case (ws_state)
        WS_IDLE: begin
          if (w_current != w_admitted && !w_dep_valid[w_current[3:0]]) begin
            ws_left   <= write_count[w_current[3:0]];
            ws_pushed <= 7'd0;
            ws_state  <= WS_READ;
          end
        end
        WS_READ: begin
          if (wq_credits != 4'd0)
            ws_state <= WS_CAPTURE;
        end
        WS_CAPTURE: begin
          ws_state <= WS_SYNDROME;
        end
        WS_SYNDROME: begin
          ws_state <= WS_CORRECT;
        end
        WS_CORRECT: begin
          ws_state <= WS_PUSH;
        end
        default: begin
          ws_left   <= ws_left - 7'd1;
          ws_pushed <= ws_pushed + {6'd0, ws_send};
          if (ws_last) begin
            w_marker[w_current[3:0]] <= wq_pushed + {4'd0, ws_send};
            w_current                <= w_current + 5'd1;
            ws_state                 <= WS_IDLE;
          end else begin
            ws_state <= WS_READ;
          end
        end
      endcase
    end
  end

  // WRITE STREAM FIELDS
  // No reset. Each field is read only in a later state of the same word, and
  // the address is reloaded on every idle cycle.
  always @(posedge clk) begin
    if (ws_send) begin
      wq_addr <= ws_addr;
      wq_mask <= ws_mask;
      wq_data <= ws_data;
      wq_tag  <= w_current[3:0];
    end

    case (ws_state)
      WS_IDLE: begin
        ws_addr <= write_first[w_current[3:0]];
      end
      WS_READ: ;
      WS_CAPTURE: begin
        ws_raw      <= wb_rdata;
        ws_raw_mask <= wm_rdata;
      end
      WS_SYNDROME: begin
        ws_syndrome   <= ws_check ^ ws_raw[71:64];
        ws_mask_fixed <= ws_dec_mask;
        ws_mask_bad   <= ws_mask_unc_now;
        ws_mask_corr  <= ws_mask_corr_now;
      end
      WS_CORRECT: begin
        ws_data  <= ws_raw[63:0] ^ ws_flip;
        ws_mask  <= ws_mask_fixed;
        ws_bad        <= ws_data_unc | ws_mask_bad;
        ws_data_fixed <= ws_data_corr;
        ws_data_bad   <= ws_data_unc;
      end
      default: begin
        ws_addr <= ws_addr + 20'd1;
      end
    endcase
  end

  // COMPLETIONS PER TAG
  always @(posedge clk or posedge local_rst) begin
    if (local_rst) begin
      for (k = 0; k < 16; k = k + 1) begin
        tag_completed[k] <= 7'd0;
        tag_total[k]     <= 7'd0;
        tag_final[k]     <= 1'b0;
        tag_bad[k]       <= 1'b0;
      end
    end else begin
      if (cmd_push && cmd_write) begin
        tag_completed[w_accepted[3:0]] <= 7'd0;
        tag_final[w_accepted[3:0]]     <= 1'b0;
        tag_bad[w_accepted[3:0]]       <= 1'b0;
      end
      if (wc_valid) begin
        tag_completed[wc_tag] <= tag_completed[wc_tag] + 7'd1;
        if (wc_err)
          tag_bad[wc_tag] <= 1'b1;
      end
      if (ws_state == WS_PUSH && ws_bad)
        tag_bad[w_current[3:0]] <= 1'b1;
      if (ws_last) begin
        tag_total[w_current[3:0]] <= ws_pushed + {6'd0, ws_send};
        tag_final[w_current[3:0]] <= 1'b1;
      end
    end
  end

  // READ STREAM
  always @(posedge clk or posedge local_rst) begin
    if (local_rst) begin
      rs_state  <= RS_IDLE;
      rs_left   <= 14'd0;
      r_current <= 5'd0;
      rq_valid  <= 1'b0;
      for (m = 0; m < 16; m = m + 1)
        r_marker[m] <= 5'd0;
    end else begin
      rq_valid <= rs_send;

      if (abort_state == ABORT_CLEAR) begin
        rs_state  <= RS_IDLE;
        r_current <= r_accepted;
      end else begin
        case (rs_state)
          RS_IDLE: begin
            if (r_current != r_admitted && !r_dep_valid[r_current[3:0]] && reads_open) begin
              rs_left  <= read_count[r_current[3:0]];
              rs_state <= RS_ISSUE;
            end
          end
          default: begin
            if (rs_send)
              rs_left <= rs_left - 14'd1;
            if (rs_last) begin
              r_marker[r_current[3:0]] <= rq_pushed + 5'd1;
              r_current                <= r_current + 5'd1;
              rs_state                 <= RS_IDLE;
            end
          end
        endcase
      end
    end
  end

  // READ STREAM FIELDS
  always @(posedge clk) begin
    if (rs_send)
      rq_addr <= rs_addr;
    if (rs_state == RS_IDLE)
      rs_addr <= read_first[r_current[3:0]];
    else if (rs_send)
      rs_addr <= rs_addr + 20'd1;
  end

  // READ ABORT
  // The flush ends only when every read credit is back, so a credit delayed in
  // the register stages cannot be counted against the next command.
  always @(posedge clk or posedge local_rst) begin
    if (local_rst) begin
      abort_state <= ABORT_IDLE;
      rf_req      <= 1'b0;
    end else begin
      case (abort_state)
        ABORT_IDLE: begin
          if (abort) begin
            abort_state <= ABORT_FLUSH;
            rf_req      <= 1'b1;
          end
        end
        ABORT_FLUSH: begin
          if (rf_ack && rq_credits == CREDITS && admit_state == ADMIT_IDLE && !cmd_valid)
            abort_state <= ABORT_CLEAR;
        end
        ABORT_CLEAR: begin
          rf_req      <= 1'b0;
          abort_state <= ABORT_RELEASE;
        end
        default: begin
          if (!rf_ack)
            abort_state <= ABORT_IDLE;
        end
      endcase
    end
  end

  // READ BUFFER PATH
  always @(posedge clk or posedge local_rst) begin
    if (local_rst) begin
      rr_hold_valid        <= 1'b0;
      pop_stage1           <= 1'b0;
      pop_stage2           <= 1'b0;
      pop_stage3           <= 1'b0;
      rb_valid             <= 1'b0;
      buffer_corrected     <= 2'd0;
      buffer_uncorrectable <= 2'd0;
    end else begin
      rr_hold_valid <= rr_valid;

      pop_stage1 <= rb_pop && (abort_state != ABORT_CLEAR);
      pop_stage2 <= pop_stage1 && (abort_state != ABORT_CLEAR);
      pop_stage3 <= pop_stage2 && (abort_state != ABORT_CLEAR);
      rb_valid   <= pop_stage3 && (abort_state != ABORT_CLEAR);

      // The data and mask words of a write entry carry codes of their own,
      // so each upset of either counts one.
      buffer_corrected     <= {1'b0, pop_stage3 && rb_corr} +
                              {1'b0, ws_push_now && ws_data_fixed} +
                              {1'b0, ws_push_now && ws_mask_corr};
      buffer_uncorrectable <= {1'b0, pop_stage3 && rb_unc && rb_syndrome != RR_ERR_MARK} +
                              {1'b0, ws_push_now && ws_data_bad} +
                              {1'b0, ws_push_now && ws_mask_bad};
    end
  end

  // READ BUFFER FIELDS
  always @(posedge clk) begin
    if (rr_valid) begin
      rr_hold_data <= rr_data;
      rr_hold_err  <= rr_err;
    end
    if (pop_stage1)
      rb_raw <= rb_rdata;
    if (pop_stage2) begin
      rb_held     <= rb_raw[63:0];
      rb_syndrome <= rb_check ^ rb_raw[71:64];
    end
    if (pop_stage3) begin
      rb_data  <= rb_held ^ rb_flip;
      rb_error <= rb_unc;
    end
  end

endmodule
