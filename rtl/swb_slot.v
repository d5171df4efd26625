// Link slot: transaction port and ordering queue with the slot reset sequence.
module swb_slot #(
  parameter SKID_DEPTH = 8
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        slot_reset,
  input  wire        init_done,

  // LINK CORE SIDE
  input  wire        rx_valid,
  input  wire [8:0]  rx_char,
  output wire        rx_ready,
  output wire        tx_valid,
  output wire [8:0]  tx_char,
  input  wire        tx_ready,
  input  wire        link_running,
  input  wire        link_lost,
  output reg         link_hold,

  // SLOT INTERFACE
  output wire        wq_valid,
  output wire [19:0] wq_addr,
  output wire [7:0]  wq_mask,
  output wire [63:0] wq_data,
  output wire [3:0]  wq_tag,
  input  wire        wq_credit,
  input  wire        wc_valid,
  input  wire [3:0]  wc_tag,
  input  wire        wc_err,
  output wire        rq_valid,
  output wire [19:0] rq_addr,
  input  wire        rq_credit,
  input  wire        rr_valid,
  input  wire [63:0] rr_data,
  input  wire        rr_err,
  output wire        rf_req,
  input  wire        rf_ack,

  // HOST CONFIGURATION
  input  wire [7:0]  port_address,
  input  wire [23:0] window_base,
  input  wire [23:0] window_limit,

  // EVENTS
  output wire        evt_packet,
  output wire        evt_header_discard,
  output wire        evt_crc_error,
  output wire        evt_length_error,
  output wire        evt_drop,
  output wire [2:0]  evt_buffer_corrected,      // upsets found this cycle
  output wire [2:0]  evt_buffer_uncorrectable
);

  // UNIT RESET COPIES
  // One register stage each for the port and the queue, so neither reset net
  // spans the whole slot. Both are kept apart in synthesis.
  reg rst_port;
  reg rst_queue;

  initial begin
    rst_port  = 1'b1;
    rst_queue = 1'b1;
  end

  (* keep *) always @(posedge clk) rst_port  <= rst;
  (* keep *) always @(posedge clk) rst_queue <= rst;

  // SLOT RESET SEQUENCE
  localparam [1:0] SL_RUN = 2'd0, SL_DRAIN = 2'd1, SL_CLEAR = 2'd2;

  reg  [1:0] slot_state;
  reg        clear;
  wire       abort_busy;
  wire       writes_idle;
  wire       reply_fault;

  // Link loss, slot reset and a lost reply entry start the read abort. A
  // second request while one runs is dropped, since the port takes nothing in
  // between. The link follows link_hold down after a lost reply entry.
  reg  abort;
  wire hold = abort_busy || (slot_state != SL_RUN);

  always @(posedge clk or posedge rst_port) begin
    if (rst_port) begin
      slot_state <= SL_RUN;
      clear      <= 1'b0;
      link_hold  <= 1'b1;
      abort      <= 1'b0;
    end else begin
      abort <= (slot_state == SL_RUN) && !abort && !abort_busy && (link_lost || slot_reset || reply_fault);
      case (slot_state)
        SL_RUN: begin
          if (slot_reset)
            slot_state <= SL_DRAIN;
        end
        SL_DRAIN: begin
          if (!abort && !abort_busy && writes_idle) begin
            clear      <= 1'b1;
            slot_state <= SL_CLEAR;
          end
        end
        default: begin
          if (!slot_reset) begin
            clear      <= 1'b0;
            slot_state <= SL_RUN;
          end
        end
      endcase
      link_hold <= !init_done || slot_reset || abort || hold;
    end
  end

  // PORT TO QUEUE
  wire        wb_push, wb_discard;
  wire [63:0] wb_data;
  wire [7:0]  wb_mask;
  wire [10:0] wb_free;
  wire        cmd_valid, cmd_write, cmd_ready;
  wire [19:0] cmd_first;
  wire [16:0] cmd_last_block;
  wire [13:0] cmd_words;
  wire        tag_free, read_free;
  wire [8:0]  write_query;
  wire        write_done, write_failed;
  wire        reply_corrected, reply_uncorrectable;
  wire [1:0]  queue_corrected, queue_uncorrectable;
  wire [10:0] rb_count;
  wire        rb_pop, rb_valid, rb_error;
  wire [63:0] rb_data;

  swb_port u_port (
    .clk                (clk),
    .rst                (rst_port),
    .clear              (clear),
    .rx_valid           (rx_valid),
    .rx_char            (rx_char),
    .rx_ready           (rx_ready),
    .tx_valid           (tx_valid),
    .tx_char            (tx_char),
    .tx_ready           (tx_ready),
    .link_running       (link_running),
    .abort              (abort),
    .hold               (hold),
    .port_address       (port_address),
    .window_base        (window_base),
    .window_limit       (window_limit),
    .wb_push            (wb_push),
    .wb_data            (wb_data),
    .wb_mask            (wb_mask),
    .wb_discard         (wb_discard),
    .wb_free            (wb_free),
    .cmd_valid          (cmd_valid),
    .cmd_write          (cmd_write),
    .cmd_first          (cmd_first),
    .cmd_last_block     (cmd_last_block),
    .cmd_words          (cmd_words),
    .cmd_ready          (cmd_ready),
    .tag_free           (tag_free),
    .read_free          (read_free),
    .write_query        (write_query),
    .write_done         (write_done),
    .write_failed       (write_failed),
    .rb_count           (rb_count),
    .rb_pop             (rb_pop),
    .rb_valid           (rb_valid),
    .rb_data            (rb_data),
    .rb_error           (rb_error),
    .evt_packet         (evt_packet),
    .evt_header_discard (evt_header_discard),
    .evt_crc_error      (evt_crc_error),
    .evt_length_error   (evt_length_error),
    .evt_drop           (evt_drop),
    .evt_reply_corrected     (reply_corrected),
    .evt_reply_uncorrectable (reply_uncorrectable),
    .reply_fault        (reply_fault)
  );

  swb_oq #(.SKID_DEPTH(SKID_DEPTH)) u_oq (
    .clk                  (clk),
    .rst                  (rst_queue),
    .clear                (clear),
    .wb_push              (wb_push),
    .wb_data              (wb_data),
    .wb_mask              (wb_mask),
    .wb_discard           (wb_discard),
    .wb_free              (wb_free),
    .cmd_valid            (cmd_valid),
    .cmd_write            (cmd_write),
    .cmd_first            (cmd_first),
    .cmd_last_block       (cmd_last_block),
    .cmd_words            (cmd_words),
    .cmd_ready            (cmd_ready),
    .tag_free             (tag_free),
    .read_free            (read_free),
    .write_query          (write_query),
    .write_done           (write_done),
    .write_failed         (write_failed),
    .rb_count             (rb_count),
    .rb_pop               (rb_pop),
    .rb_valid             (rb_valid),
    .rb_data              (rb_data),
    .rb_error             (rb_error),
    .abort                (abort),
    .abort_busy           (abort_busy),
    .writes_idle          (writes_idle),
    .wq_valid             (wq_valid),
    .wq_addr              (wq_addr),
    .wq_mask              (wq_mask),
    .wq_data              (wq_data),
    .wq_tag               (wq_tag),
    .wq_credit            (wq_credit),
    .wc_valid             (wc_valid),
    .wc_tag               (wc_tag),
    .wc_err               (wc_err),
    .rq_valid             (rq_valid),
    .rq_addr              (rq_addr),
    .rq_credit            (rq_credit),
    .rr_valid             (rr_valid),
    .rr_data              (rr_data),
    .rr_err               (rr_err),
    .rf_req               (rf_req),
    .rf_ack               (rf_ack),
    .buffer_corrected     (queue_corrected),
    .buffer_uncorrectable (queue_uncorrectable)
  );

  // BUFFER UPSET COUNTS
  assign evt_buffer_corrected     = {1'b0, queue_corrected} + {2'd0, reply_corrected};
  assign evt_buffer_uncorrectable = {1'b0, queue_uncorrectable} + {2'd0, reply_uncorrectable};

endmodule
