// Transaction port: command parser, checks and reply builder of one slot.
module swb_port (
  input  wire        clk,
  input  wire        rst,
  input  wire        clear,

  // LINK
  input  wire        rx_valid,
  input  wire [8:0]  rx_char,
  output wire        rx_ready,
  output reg         tx_valid,
  output reg  [8:0]  tx_char,
  input  wire        tx_ready,
  input  wire        link_running,

  // ABORT
  input  wire        abort,
  input  wire        hold,

  // CONFIGURATION
  input  wire [7:0]  port_address,
  input  wire [23:0] window_base,
  input  wire [23:0] window_limit,

  // WRITE BUFFER
  output reg         wb_push,
  output reg  [63:0] wb_data,
  output reg  [7:0]  wb_mask,
  output reg         wb_discard,
  input  wire [10:0] wb_free,

  // COMMANDS
  output reg         cmd_valid,
  output reg         cmd_write,
  output reg  [19:0] cmd_first,
  output reg  [16:0] cmd_last_block,
  output reg  [13:0] cmd_words,
  input  wire        cmd_ready,
  input  wire        tag_free,
  input  wire        read_free,

  // WRITE COMPLETION STATUS
  output reg  [8:0]  write_query,
  input  wire        write_done,
  input  wire        write_failed,

  // READ BUFFER
  input  wire [10:0] rb_count,
  output reg         rb_pop,
  input  wire        rb_valid,
  input  wire [63:0] rb_data,
  input  wire        rb_error,

  // EVENTS
  output reg         evt_packet,
  output reg         evt_header_discard,
  output reg         evt_crc_error,
  output reg         evt_length_error,
  output reg         evt_drop,
  output reg         evt_reply_corrected,
  output reg         evt_reply_uncorrectable,
  output reg         reply_fault
);

  localparam [7:0] PROTOCOL_ID   = 8'hF5;
  localparam [8:0] CHAR_EOP      = 9'h100;
  localparam [8:0] CHAR_EEP      = 9'h101;   // 0x103 from the link marks a whole packet lost

  localparam [7:0] ST_OK         = 8'h00;
  localparam [7:0] ST_COMMAND    = 8'h02;
  localparam [7:0] ST_WINDOW     = 8'h03;
  localparam [7:0] ST_LENGTH     = 8'h04;
  localparam [7:0] ST_DATA_CRC   = 8'h05;
  localparam [7:0] ST_DATA_SHAPE = 8'h06;
  localparam [7:0] ST_UNCORR     = 8'h10;

  localparam [1:0] KIND_WRITE  = 2'd0;
  localparam [1:0] KIND_READ   = 2'd1;
  localparam [1:0] KIND_STATUS = 2'd2;

  wire local_rst = rst | clear;

  // CRC UNITS
  reg  [15:0] rx_crc;
  reg  [15:0] tx_crc;
  wire [15:0] rx_crc_next;
  wire [15:0] tx_crc_next;
  reg  [7:0]  tx_byte;

  swb_crc16 u_tx_crc (.crc_in(tx_crc), .data(tx_byte), .crc_out(tx_crc_next));

  // REPLY QUEUE
  // One EBR in its 512x36 shape holds 256 entries of two rows each. An entry
  // is 56 bits padded to 64 and carries the (72,64) code. Rows are written in
  // the cycle of the push and the next one, and read one a cycle at the end of
  // T_IDLE and T_LOAD.
  localparam       REPLY_DEPTH = 256;
  localparam [8:0] REPLY_FULL  = 9'd256;   // entries waiting in a full queue

  reg  [35:0] reply_mem [0:2*REPLY_DEPTH-1];
  reg  [8:0]  reply_head, reply_tail;
  reg         reply_push;
  reg         reply_push_late;    // second row of the entry pushed a cycle ago
  reg  [55:0] reply_entry;
  reg  [35:0] reply_row;
  wire [8:0]  reply_used = reply_tail - reply_head;
  wire        reply_space = reply_used != REPLY_FULL;
  wire [7:0]  reply_check;
  wire [71:0] reply_word = {reply_check, 8'd0, reply_entry};

  swb_secded_enc #(.K(64), .R(8)) u_reply_enc (.data({8'd0, reply_entry}), .check(reply_check));

  // RECEIVE STATE
  localparam [3:0] S_HDR  = 4'd0, S_CHK1 = 4'd1, S_CHK2 = 4'd2, S_RES  = 4'd3,
                   S_DATA = 4'd4, S_CRC  = 4'd5, S_END  = 4'd6, S_SKIP = 4'd7;

  reg [3:0]  rx_state;
  reg [3:0]  hdr_index;
  reg [7:0]  hdr_target, hdr_protocol, hdr_command, hdr_reply;
  reg [15:0] hdr_tid;
  reg [23:0] hdr_addr;
  reg [15:0] hdr_length;
  reg        hdr_crc_ok;

  reg        is_plain, is_masked, is_read, length_ok, below_base, header_ok;
  reg [24:0] access_end;
  reg [13:0] access_words;
  reg [7:0]  check_status;

  reg        room_reply, room_read, room_write;
  reg  [8:0] write_order;       // writes accepted since reset, the order number of the next
  reg        skip_reply;        // end of a skipped packet sends the status reply
  reg [9:0]  data_left;
  reg        crc_left;
  reg [2:0]  lane;
  reg [3:0]  group_index;
  reg [63:0] word_data;
  reg [7:0]  word_mask;

  // a new packet starts its CRC here, whatever the last one left behind
  wire rx_first = (rx_state == S_HDR) && (hdr_index == 4'd0);

  swb_crc16 u_rx_crc (.crc_in(rx_first ? 16'hFFFF : rx_crc), .data(rx_char[7:0]),
                      .crc_out(rx_crc_next));

  wire rx_is_control = rx_char[8];
  wire rx_is_eop     = rx_is_control && !rx_char[0];

  reg rx_ready_state;
  always @* begin
    case (rx_state)
      S_CHK1, S_CHK2, S_RES: rx_ready_state = 1'b0;
      S_END:                 rx_ready_state = cmd_ready && !cmd_valid;
      default:               rx_ready_state = 1'b1;
    endcase
  end

  assign rx_ready = !abort && (hold || rx_ready_state);

  // the same as rx_valid && rx_ready && !hold, written so that hold and abort
  // enter the take in one level rather than through rx_ready
  wire rx_take = rx_valid && !abort && !hold && rx_ready_state;

  // A packet that ends with EEP while the link is down was cut by the drop.
  wire rx_cut = rx_is_control && !rx_is_eop && !link_running;

  // word count from the byte span, the low three bits are dropped
  /* verilator lint_off UNUSEDSIGNAL */
  wire [16:0] length_words_sum = {14'd0, hdr_addr[2:0]} + {1'b0, hdr_length} + 17'd7;
  wire [19:0] last_word      = hdr_addr[22:3] + {6'd0, access_words} - 20'd1;
  /* verilator lint_on UNUSEDSIGNAL */

  wire [7:0]  rx_byte   = rx_char[7:0];
  wire [63:0] byte_lane = {56'd0, rx_byte} << {lane, 3'b000};
  wire [63:0] byte_group = {56'd0, rx_byte} << {group_index[2:0] - 3'd1, 3'b000};

  // Room for the packet is registered. It only grows while the port waits,
  // so a value one cycle old is safe.
  always @(posedge clk or posedge local_rst) begin
    if (local_rst) begin
      room_reply <= 1'b0;
      room_read  <= 1'b0;
      room_write <= 1'b0;
    end else begin
      room_reply <= reply_space;
      room_read  <= reply_space && read_free;
      room_write <= reply_space && tag_free && (wb_free >= access_words[10:0]);
    end
  end

  task automatic finish_reject;
    input [7:0] code;
    begin
      reply_push       <= 1'b1;
      wb_discard       <= 1'b1;
      evt_crc_error    <= (code == ST_DATA_CRC);
      evt_length_error <= (code == ST_LENGTH) || (code == ST_DATA_SHAPE);
      rx_state         <= S_HDR;
    end
  endtask

  task automatic finish_drop;
    begin
      wb_discard <= 1'b1;
      evt_drop   <= 1'b1;
      rx_state   <= S_HDR;
    end
  endtask

  // DROP ACCOUNTING
  // The link closes a cut packet with an EEP only after the abort. A drop
  // already logged by the abort is not logged again by that EEP, and an EEP
  // for a packet the parser never saw is logged on its own. After a slot
  // reset or a lost reply entry the abort comes while the link is still in
  // Run, and the EEP only after the slot clear, so the flag survives both and
  // is cleared by that EEP or when the link next enters Run.
  reg cut_logged;
  reg running_last;

  always @(posedge clk or posedge rst)
    if (rst) begin
      cut_logged   <= 1'b0;
      running_last <= 1'b0;
    end else begin
      running_last <= link_running;
      if (abort && (rx_state != S_HDR || hdr_index != 4'd0))
        cut_logged <= 1'b1;
      else if ((link_running && !running_last) || (rx_state == S_HDR && rx_take && rx_cut))
        cut_logged <= 1'b0;
    end

  always @(posedge clk or posedge local_rst) begin
    if (local_rst) begin
      rx_state           <= S_HDR;
      hdr_index          <= 4'd0;
      skip_reply         <= 1'b0;
      data_left          <= 10'd0;
      crc_left           <= 1'b0;
      lane               <= 3'd0;
      group_index        <= 4'd0;
      rx_crc             <= 16'hFFFF;
      wb_push            <= 1'b0;
      wb_discard         <= 1'b0;
      cmd_valid          <= 1'b0;
      reply_push         <= 1'b0;
      evt_packet         <= 1'b0;
      evt_header_discard <= 1'b0;
      evt_crc_error      <= 1'b0;
      evt_length_error   <= 1'b0;
      evt_drop           <= 1'b0;
      write_order        <= 9'd0;
    end else begin
      wb_push            <= 1'b0;
      wb_discard         <= 1'b0;
      cmd_valid          <= 1'b0;
      reply_push         <= 1'b0;
      evt_packet         <= 1'b0;
      evt_header_discard <= 1'b0;
      evt_crc_error      <= 1'b0;
      evt_length_error   <= 1'b0;
      evt_drop           <= 1'b0;

      if (abort) begin
        // drop the partial packet
        if (rx_state != S_HDR || hdr_index != 4'd0)
          evt_drop <= 1'b1;
        wb_discard <= 1'b1;
        rx_state   <= S_HDR;
        hdr_index  <= 4'd0;
        rx_crc     <= 16'hFFFF;
      end else if (hold) begin
        rx_state  <= S_HDR;
        hdr_index <= 4'd0;
        rx_crc    <= 16'hFFFF;
      end else begin
        case (rx_state)
          // HEADER BYTES
          S_HDR: begin
            if (rx_take) begin
              if (rx_is_control) begin
                // A whole packet discarded by the link at a drop is reported
                // with evt_drop and evt_header_discard together, a pair that
                // never occurs otherwise, so no new wire reaches the host.
                if (rx_char[1]) begin
                  evt_drop           <= 1'b1;
                  evt_header_discard <= 1'b1;
                end else if (rx_cut)
                  evt_drop <= (hdr_index != 4'd0) || !cut_logged;
                else
                  evt_header_discard <= 1'b1;
                hdr_index <= 4'd0;
                rx_crc    <= 16'hFFFF;
              end else begin
                rx_crc    <= rx_crc_next;
                hdr_index <= hdr_index + 4'd1;
                if (hdr_index == 4'd12) begin
                  hdr_index  <= 4'd0;
                  rx_state   <= S_CHK1;
                end
              end
            end
          end

          // HEADER CHECKS
          S_CHK1: begin
            rx_state <= S_CHK2;
          end

          S_CHK2: begin
            if (header_ok) begin
              rx_state <= S_RES;
            end else begin
              skip_reply <= 1'b0;
              rx_state   <= S_SKIP;
            end
          end

          // RESOURCES FOR THE WHOLE PACKET
          S_RES: begin
            if (check_status != ST_OK) begin
              if (room_reply) begin
                skip_reply <= 1'b1;
                rx_state   <= S_SKIP;
              end
            end else if (is_read) begin
              if (room_read)
                rx_state <= S_END;
            end else if (room_write) begin
              rx_state    <= S_DATA;
              rx_crc      <= 16'hFFFF;
              data_left   <= is_plain ? hdr_length[9:0] : {hdr_length[9:3], 3'b000} + {3'd0, hdr_length[9:3]};
              lane        <= hdr_addr[2:0];
              group_index <= 4'd0;
              crc_left    <= 1'b0;
            end
          end

          // DATA FIELD
          S_DATA: begin
            if (rx_take) begin
              if (rx_is_control) begin
                if (rx_cut)
                  finish_drop;
                else
                  finish_reject(ST_DATA_SHAPE);
              end else begin
                rx_crc    <= rx_crc_next;
                data_left <= data_left - 10'd1;
                if (data_left == 10'd1)
                  rx_state <= S_CRC;
                if (is_plain) begin
                  lane <= lane + 3'd1;
                  if (lane == 3'd7 || data_left == 10'd1)
                    wb_push <= 1'b1;
                end else begin
                  if (group_index == 4'd0) begin
                    group_index <= 4'd1;
                  end else if (group_index == 4'd8) begin
                    wb_push     <= 1'b1;
                    group_index <= 4'd0;
                  end else begin
                    group_index <= group_index + 4'd1;
                  end
                end
              end
            end
          end

          S_CRC: begin
            if (rx_take) begin
              if (rx_is_control) begin
                if (rx_cut)
                  finish_drop;
                else
                  finish_reject(ST_DATA_SHAPE);
              end else begin
                rx_crc   <= rx_crc_next;
                crc_left <= 1'b1;
                if (crc_left)
                  rx_state <= S_END;
              end
            end
          end

          // END OF PACKET
          S_END: begin
            if (rx_take) begin
              if (rx_is_eop) begin
                if (!is_read && rx_crc != 16'd0) begin
                  finish_reject(ST_DATA_CRC);
                end else begin
                  cmd_valid  <= 1'b1;
                  reply_push <= 1'b1;
                  evt_packet <= 1'b1;
                  rx_state   <= S_HDR;
                  if (!is_read)
                    write_order <= write_order + 9'd1;
                end
              end else if (rx_is_control) begin
                if (rx_cut)
                  finish_drop;
                else
                  finish_reject(ST_DATA_SHAPE);
              end else begin
                skip_reply <= 1'b1;
                rx_state   <= S_SKIP;
              end
            end
          end

          // REST OF A REJECTED OR DISCARDED PACKET
          default: begin
            if (rx_take && rx_is_control) begin
              if (rx_cut)
                finish_drop;
              else if (skip_reply)
                finish_reject(check_status);
              else begin
                evt_header_discard <= 1'b1;
                wb_discard         <= 1'b1;
                rx_state           <= S_HDR;
              end
            end
          end
        endcase
      end
    end
  end

  // PACKED WORD
  // A word starts empty in S_RES and after each push. The clear is written as
  // a mask and not as a constant, so that yosys does not turn it into a
  // synchronous reset on the LSR pins, whose condition is the deepest logic of
  // the port.
  wire data_byte = !abort && !hold && rx_state == S_DATA && rx_take && !rx_is_control;
  wire word_last = is_plain ? (lane == 3'd7 || data_left == 10'd1) : (group_index == 4'd8);
  wire word_keep = !(!abort && !hold && rx_state == S_RES) && !(data_byte && word_last);
  wire word_fill = data_byte && !word_last;

  wire [63:0] word_bytes = is_plain ? byte_lane : (group_index == 4'd0 ? 64'd0 : byte_group);
  wire [7:0]  mask_bits  = is_plain ? 8'd1 << lane : (group_index == 4'd0 ? rx_byte : 8'd0);

  always @(posedge clk) begin
    word_data <= (word_data & {64{word_keep}}) | (word_bytes & {64{word_fill}});
    word_mask <= (word_mask & {8{word_keep}}) | (mask_bits & {8{word_fill}});
  end

  // RECEIVE FIELDS
  // Header fields, checks and packed words have no reset. Each is written in
  // the state before the one that reads it, under the same conditions as the
  // state register above.
  always @(posedge clk) begin
    if (!abort && !hold) begin
      case (rx_state)
        S_HDR: begin
          if (rx_take && !rx_is_control) begin
            case (hdr_index)
              4'd0:  hdr_target       <= rx_byte;
              4'd1:  hdr_protocol     <= rx_byte;
              4'd2:  hdr_command      <= rx_byte;
              4'd3:  hdr_reply        <= rx_byte;
              4'd4:  hdr_tid[15:8]    <= rx_byte;
              4'd5:  hdr_tid[7:0]     <= rx_byte;
              4'd6:  hdr_addr[23:16]  <= rx_byte;
              4'd7:  hdr_addr[15:8]   <= rx_byte;
              4'd8:  hdr_addr[7:0]    <= rx_byte;
              4'd9:  hdr_length[15:8] <= rx_byte;
              4'd10: hdr_length[7:0]  <= rx_byte;
              default: ;
            endcase
            if (hdr_index == 4'd12)
              hdr_crc_ok <= (rx_crc_next == 16'd0);
          end
        end

        S_CHK1: begin
          header_ok <= hdr_crc_ok && (hdr_target == port_address) && (hdr_protocol == PROTOCOL_ID);
          is_plain  <= (hdr_command == 8'h01);
          is_masked <= (hdr_command == 8'h02);
          is_read   <= (hdr_command == 8'h03);
          case (hdr_command)
            8'h01:   length_ok <= (hdr_length != 16'd0) && (hdr_length <= 16'd512);
            8'h02:   length_ok <= (hdr_addr[2:0] == 3'd0) && (hdr_length[2:0] == 3'd0) &&
                                    (hdr_length != 16'd0) && (hdr_length <= 16'd512);
            default: length_ok <= (hdr_length != 16'd0);
          endcase
          access_end   <= {1'b0, hdr_addr} + {9'd0, hdr_length};
          below_base   <= (hdr_addr < window_base);
          access_words <= (hdr_command == 8'h02) ? {1'b0, hdr_length[15:3]} : length_words_sum[16:3];
        end

        S_CHK2: begin
          if (!(is_plain || is_masked || is_read))
            check_status <= ST_COMMAND;
          else if (!length_ok)
            check_status <= ST_LENGTH;
          else if (below_base || access_end > {1'b0, window_limit} || access_end > 25'h0800000)
            check_status <= ST_WINDOW;
          else
            check_status <= ST_OK;
          cmd_first      <= hdr_addr[22:3];
          cmd_last_block <= last_word[19:3];
          cmd_words      <= access_words;
        end

        S_DATA: begin
          if (rx_take) begin
            if (rx_is_control) begin
              reply_entry <= {KIND_STATUS, hdr_reply, hdr_command, ST_DATA_SHAPE[2:0], hdr_tid, 16'd0, 3'd0};
            end else if (is_plain) begin
              if (word_last) begin
                wb_data <= word_data | byte_lane;
                wb_mask <= word_mask | (8'd1 << lane);
              end
            end else if (word_last) begin
              wb_data <= word_data | byte_group;
              wb_mask <= word_mask;
            end
          end
        end

        S_CRC: begin
          if (rx_take && rx_is_control)
            reply_entry <= {KIND_STATUS, hdr_reply, hdr_command, ST_DATA_SHAPE[2:0], hdr_tid, 16'd0, 3'd0};
        end

        S_END: begin
          if (rx_take) begin
            cmd_write <= !is_read;
            if (rx_is_eop && (is_read || rx_crc == 16'd0))
              reply_entry <= {is_read ? KIND_READ : KIND_WRITE, hdr_reply, hdr_command, 3'd0,
                              hdr_tid, is_read ? hdr_length : {7'd0, write_order}, hdr_addr[2:0]};
            else if (rx_is_eop)
              reply_entry <= {KIND_STATUS, hdr_reply, hdr_command, ST_DATA_CRC[2:0], hdr_tid, 16'd0, 3'd0};
            else if (rx_is_control)
              reply_entry <= {KIND_STATUS, hdr_reply, hdr_command, ST_DATA_SHAPE[2:0], hdr_tid, 16'd0, 3'd0};
            else
              check_status <= ST_DATA_SHAPE;
          end
        end

        default: begin
          if (rx_take && rx_is_control)
            reply_entry <= {KIND_STATUS, hdr_reply, hdr_command, check_status[2:0], hdr_tid, 16'd0, 3'd0};
        end
      endcase
    end
  end

  // REPLY STATE
  localparam [3:0] T_IDLE = 4'd0, T_WAIT = 4'd1, T_HEADER = 4'd2, T_WORD = 4'd3,
                   T_FETCH = 4'd4, T_BYTES = 4'd5, T_TRAILER = 4'd6, T_CRC_HI = 4'd7,
                   T_CRC_LO = 4'd8, T_END = 4'd9, T_SIZE = 4'd10, T_LOAD = 4'd11,
                   T_CHECK = 4'd12, T_SYNDROME = 4'd13, T_DECODE = 4'd14, T_APPLY = 4'd15;

  reg [3:0]  tx_state;
  reg [1:0]  out_kind;
  reg [7:0]  out_address, out_command, out_status;
  reg [15:0] out_tid, out_length;
  reg [2:0]  out_offset;
  reg [13:0] out_words_left;
  reg [4:0]  out_threshold;
  reg [2:0]  out_lane_end;
  reg [2:0]  out_tail_lane;
  reg [3:0]  out_index;
  reg [2:0]  out_lane;
  reg        out_first;
  reg        out_error;
  reg [63:0] out_word;
  reg        drop_active;
  reg [8:0]  drop_end;

  always @(posedge clk) begin
    if (reply_push || reply_push_late)
      reply_mem[{reply_tail[7:0], reply_push_late}] <= reply_push_late ? reply_word[71:36]
                                                                        : reply_word[35:0];
    reply_row <= reply_mem[{reply_head[7:0], tx_state == T_LOAD}];
  end

  // REPLY ENTRY DECODE
  // The two rows arrive in T_LOAD and T_CHECK, the syndrome is registered in
  // T_SYNDROME, the entry is corrected in T_DECODE and taken in T_APPLY.
  reg  [71:0] entry_raw;
  reg  [7:0]  entry_syndrome;
  reg  [55:0] entry_word;
  reg         entry_fixed_bit, entry_bad;
  wire [7:0]  entry_check;
  wire [63:0] entry_flip;
  wire        entry_corr, entry_unc;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [7:0]  entry_syndrome_echo;
  wire [63:0] entry_fixed = entry_raw[63:0] ^ entry_flip;
  /* verilator lint_on UNUSEDSIGNAL */

  swb_secded_enc #(.K(64), .R(8)) u_entry_syn (.data(entry_raw[63:0]), .check(entry_check));

  swb_secded_dec #(.K(64), .R(8)) u_entry_dec (
    .data_in       (64'd0),
    .check_in      (entry_syndrome),
    .data_out      (entry_flip),
    .syndrome      (entry_syndrome_echo),
    .corrected     (entry_corr),
    .uncorrectable (entry_unc)
  );

  wire suppressed = drop_active && (reply_head != drop_end);
  wire tx_free    = !tx_valid || tx_ready;

  /* verilator lint_off UNUSEDSIGNAL */
  wire [16:0] out_span = {14'd0, out_offset} + {1'b0, out_length} + 17'd7;
  /* verilator lint_on UNUSEDSIGNAL */

  always @* begin
    case (out_index)
      4'd0:    tx_byte = out_address;
      4'd1:    tx_byte = PROTOCOL_ID;
      4'd2:    tx_byte = out_command | 8'h80;
      4'd3:    tx_byte = out_status;
      4'd4:    tx_byte = out_tid[15:8];
      4'd5:    tx_byte = out_tid[7:0];
      4'd6:    tx_byte = out_length[15:8];
      4'd7:    tx_byte = out_length[7:0];
      default: tx_byte = 8'd0;
    endcase
    if (tx_state == T_BYTES)
      tx_byte = out_word[{out_lane, 3'b000} +: 8];
    else if (tx_state == T_TRAILER)
      tx_byte = out_error ? ST_UNCORR : ST_OK;
  end

  wire tx_sending = (tx_state == T_HEADER) || (tx_state == T_WORD) || (tx_state == T_FETCH) ||
                    (tx_state == T_BYTES) || (tx_state == T_TRAILER) ||
                    (tx_state == T_CRC_HI) || (tx_state == T_CRC_LO) || (tx_state == T_END);

  always @(posedge clk or posedge local_rst) begin
    if (local_rst) begin
      tx_state       <= T_IDLE;
      tx_valid       <= 1'b0;
      tx_char        <= 9'd0;
      tx_crc         <= 16'hFFFF;
      reply_head     <= 9'd0;
      out_kind       <= 2'd0;
      out_words_left <= 14'd0;
      out_index      <= 4'd0;
      out_lane       <= 3'd0;
      out_first      <= 1'b0;
      out_error      <= 1'b0;
      drop_active    <= 1'b0;
      drop_end       <= 9'd0;
      rb_pop         <= 1'b0;
      write_query    <= 9'd0;
      reply_fault    <= 1'b0;
      evt_reply_corrected     <= 1'b0;
      evt_reply_uncorrectable <= 1'b0;
    end else begin
      rb_pop      <= 1'b0;
      reply_fault <= 1'b0;
      evt_reply_corrected     <= 1'b0;
      evt_reply_uncorrectable <= 1'b0;
      if (tx_valid && tx_ready)
        tx_valid <= 1'b0;
      if (drop_active && reply_head == drop_end)
        drop_active <= 1'b0;

      if (abort) begin
        // cut the reply in progress and mark every queued reply as dropped
        tx_valid    <= 1'b0;
        drop_active <= 1'b1;
        drop_end    <= reply_tail + {8'd0, reply_push | reply_push_late};
        tx_state    <= T_IDLE;
        if (tx_sending)
          reply_head <= reply_head + 9'd1;
      end else begin
        case (tx_state)
          T_IDLE: begin
            if (reply_head != reply_tail)
              tx_state <= T_LOAD;
          end

          // REPLY ENTRY
          T_LOAD: begin
            tx_state <= T_CHECK;
          end

          T_CHECK: begin
            tx_state <= T_SYNDROME;
          end

          T_SYNDROME: begin
            tx_state <= T_DECODE;
          end

          T_DECODE: begin
            tx_state <= T_APPLY;
          end

          // An uncorrectable entry cannot be matched with its read data or its
          // write status any more. It is skipped and the slot drops its link,
          // which discards every later reply as a link loss does.
          T_APPLY: begin
            evt_reply_corrected     <= entry_fixed_bit;
            evt_reply_uncorrectable <= entry_bad;
            if (entry_bad) begin
              reply_fault <= !drop_active;
              reply_head  <= reply_head + 9'd1;
              tx_state    <= T_IDLE;
            end else begin
              out_kind <= entry_word[55:54];
              tx_state <= T_SIZE;

              // Only a write entry carries an order number. A read length or
              // a status entry in the query would pop later failed writes from
              // the queue as stale before their replies are built.
              if (entry_word[55:54] == KIND_WRITE)
                write_query <= entry_word[11:3];
            end
          end

          // this cycle also lets write_done follow the new query
          T_SIZE: begin
            out_words_left <= out_span[16:3];
            tx_state       <= T_WAIT;
          end

          T_WAIT: begin
            out_index <= 4'd0;
            out_error <= 1'b0;
            out_first <= 1'b1;
            tx_crc    <= 16'hFFFF;
            if (suppressed) begin
              if (out_kind != KIND_WRITE || write_done) begin
                reply_head <= reply_head + 9'd1;
                tx_state   <= T_IDLE;
              end
            end else begin
              case (out_kind)
                KIND_WRITE: begin
                  if (write_done)
                    tx_state <= T_HEADER;
                end
                KIND_READ: begin
                  if (rb_count >= {6'd0, out_threshold})
                    tx_state <= T_HEADER;
                end
                default: tx_state <= T_HEADER;
              endcase
            end
          end

          // REPLY HEADER
          T_HEADER: begin
            if (tx_free) begin
              tx_valid  <= 1'b1;
              out_index <= out_index + 4'd1;
              if (out_index == 4'd8) begin
                tx_char <= {1'b0, tx_crc[15:8]};
              end else if (out_index == 4'd9) begin
                tx_char  <= {1'b0, tx_crc[7:0]};
                tx_crc   <= 16'hFFFF;
                tx_state <= (out_kind == KIND_READ) ? T_WORD : T_END;
              end else begin
                tx_char <= {1'b0, tx_byte};
                tx_crc  <= tx_crc_next;
              end
            end
          end

          // READ DATA
          T_WORD: begin
            out_lane <= out_first ? out_offset : 3'd0;
            if (out_words_left == 14'd0) begin
              tx_state <= T_TRAILER;
            end else if (rb_count != 11'd0) begin
              rb_pop   <= 1'b1;
              tx_state <= T_FETCH;
            end
          end

          T_FETCH: begin
            if (rb_valid) begin
              out_error <= out_error | rb_error;
              out_first <= 1'b0;
              tx_state  <= T_BYTES;
            end
          end

          T_BYTES: begin
            if (tx_free) begin
              tx_valid <= 1'b1;
              tx_char  <= {1'b0, tx_byte};
              tx_crc   <= tx_crc_next;
              out_lane <= out_lane + 3'd1;
              if (out_lane == out_lane_end) begin
                out_words_left <= out_words_left - 14'd1;
                tx_state       <= T_WORD;
              end
            end
          end

          // TRAILER
          T_TRAILER: begin
            if (tx_free) begin
              tx_valid <= 1'b1;
              tx_char  <= {1'b0, tx_byte};
              tx_crc   <= tx_crc_next;
              tx_state <= T_CRC_HI;
            end
          end

          T_CRC_HI: begin
            if (tx_free) begin
              tx_valid <= 1'b1;
              tx_char  <= {1'b0, tx_crc[15:8]};
              tx_state <= T_CRC_LO;
            end
          end

          T_CRC_LO: begin
            if (tx_free) begin
              tx_valid <= 1'b1;
              tx_char  <= {1'b0, tx_crc[7:0]};
              tx_state <= T_END;
            end
          end

          default: begin
            if (tx_free) begin
              tx_valid   <= 1'b1;
              tx_char    <= (out_kind == KIND_READ && out_error) ? CHAR_EEP : CHAR_EOP;
              reply_head <= reply_head + 9'd1;
              tx_state   <= T_IDLE;
            end
          end
        endcase
      end
    end
  end

  // REPLY FIELDS
  // No reset, loaded under the same conditions as the reply state above.
  always @(posedge clk) begin
    if (!abort) begin
      case (tx_state)
        T_LOAD: begin
          entry_raw[35:0] <= reply_row;
        end
        T_CHECK: begin
          entry_raw[71:36] <= reply_row;
        end
        T_SYNDROME: begin
          entry_syndrome <= entry_check ^ entry_raw[71:64];
        end
        T_DECODE: begin
          entry_word      <= entry_fixed[55:0];
          entry_fixed_bit <= entry_corr;
          entry_bad       <= entry_unc;
        end
        T_APPLY: begin
          out_address <= entry_word[53:46];
          out_command <= entry_word[45:38];
          out_status  <= {5'd0, entry_word[37:35]};
          out_tid     <= entry_word[34:19];
          out_length  <= (entry_word[55:54] == KIND_READ) ? entry_word[18:3] : 16'd0;
          out_offset  <= entry_word[2:0];
        end
        T_SIZE: begin
          out_threshold <= (out_span[16:3] < 14'd16) ? out_span[7:3] : 5'd16;
          out_tail_lane <= out_offset + out_length[2:0] - 3'd1;
        end
        T_WAIT: begin
          if (!suppressed && out_kind == KIND_WRITE && write_done)
            out_status <= write_failed ? ST_UNCORR : ST_OK;
        end
        T_FETCH: begin
          if (rb_valid) begin
            out_word     <= rb_data;
            out_lane_end <= (out_words_left == 14'd1) ? out_tail_lane : 3'd7;
          end
        end
        default: ;
      endcase
    end
  end

  // REPLY QUEUE TAIL
  always @(posedge clk or posedge local_rst) begin
    if (local_rst) begin
      reply_tail      <= 9'd0;
      reply_push_late <= 1'b0;
    end else begin
      reply_push_late <= reply_push;
      if (reply_push_late)
        reply_tail <= reply_tail + 9'd1;
    end
  end

endmodule
