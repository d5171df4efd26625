// Variant B downlink: DMA engine on clk_core, HDLC framer on clk_link, joined by a SEC-DED protected FIFO.
module swb_dl #(
  parameter SKID_DEPTH = 8,
  parameter BIT_CYCLES = 10         // clk_link cycles per line bit, 10 Mb/s
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        init_done,

  // read side of the slot interface
  output wire        rq_valid,
  output wire [19:0] rq_addr,
  input  wire        rq_credit,
  input  wire        rr_valid,
  input  wire [63:0] rr_data,
  input  wire        rr_err,
  output wire        rf_req,
  input  wire        rf_ack,

  // host
  input  wire        start,
  input  wire        stop,
  input  wire        stop_enable,
  input  wire [22:0] base,
  input  wire [23:0] length,
  output wire        busy,
  output wire        done,
  output wire        early,
  output wire        error,
  output wire        format_error,
  output wire        refused,
  output wire [31:0] frames,
  output wire        evt_done,
  output wire        evt_early,
  output wire        evt_error,
  output reg  [2:0]  evt_buffer_corrected,      // read buffer and frame FIFO upsets
  output reg  [2:0]  evt_buffer_uncorrectable,

  // line
  input  wire        clk_link,
  /* verilator lint_off SYNCASYNCNET */
  input  wire        rst_link,
  /* verilator lint_on SYNCASYNCNET */
  output wire [1:0]  tx_d,
  output wire [1:0]  tx_s,
  input  wire        stop_in
);

  // DMA ENGINE
  wire        fifo_write;
  wire [8:0]  fifo_char;
  wire        fifo_full;
  wire        fifo_hold;
  wire [10:0] fifo_wr_gray;
  wire [10:0] fifo_rd_gray;
  wire        run;
  wire        primed;
  wire        stop_req;
  wire        block_parity;
  wire        line_active;
  wire        line_ended;
  wire [1:0]  line_cause;
  wire        line_frame;
  wire        line_down;
  wire        read_corrected;
  wire        read_uncorrectable;

  swb_dl_dma #(.SKID_DEPTH(SKID_DEPTH)) u_dma (
    .clk          (clk),
    .rst          (rst),
    .init_done    (init_done),
    .rq_valid     (rq_valid),
    .rq_addr      (rq_addr),
    .rq_credit    (rq_credit),
    .rr_valid     (rr_valid),
    .rr_data      (rr_data),
    .rr_err       (rr_err),
    .rf_req       (rf_req),
    .rf_ack       (rf_ack),
    .start        (start),
    .stop         (stop),
    .base         (base),
    .length       (length),
    .busy         (busy),
    .done         (done),
    .early        (early),
    .error        (error),
    .format_error (format_error),
    .refused      (refused),
    .frames       (frames),
    .evt_done     (evt_done),
    .evt_early    (evt_early),
    .evt_error    (evt_error),
    .buffer_corrected     (read_corrected),
    .buffer_uncorrectable (read_uncorrectable),
    .fifo_write   (fifo_write),
    .fifo_char    (fifo_char),
    .fifo_full    (fifo_full),
    .fifo_hold    (fifo_hold),
    .fifo_rd_gray (fifo_rd_gray),
    .run          (run),
    .primed       (primed),
    .stop_req     (stop_req),
    .block_parity (block_parity),
    .line_active  (line_active),
    .line_ended   (line_ended),
    .line_cause   (line_cause),
    .line_frame   (line_frame),
    .line_down    (line_down)
  );

  // FRAME FIFO, clk_core -> clk_link
  wire [4:0]  fifo_check;
  wire        fifo_valid;
  wire [13:0] fifo_data;
  wire        fifo_ready;
  wire        fifo_empty;

  swb_secded_enc #(.K(9), .R(5)) u_fifo_enc (
    .data  (fifo_char),
    .check (fifo_check)
  );

  swb_afifo #(.WIDTH(14), .ADDR_BITS(10)) u_fifo (
    .wr_clk   (clk),
    .wr_rst   (fifo_hold),
    .wr_en    (fifo_write),
    .wr_data  ({fifo_check, fifo_char}),
    .wr_full  (fifo_full),
    .wr_gray  (fifo_wr_gray),
    .rd_clk   (clk_link),
    .rd_rst   (~line_active),
    .rd_valid (fifo_valid),
    .rd_data  (fifo_data),
    .rd_ready (fifo_ready),
    .rd_empty (fifo_empty),
    .rd_gray  (fifo_rd_gray)
  );

  wire [8:0] line_char;
  wire [4:0] line_syndrome;
  wire       line_corrected;
  wire       line_bad;

  swb_secded_dec #(.K(9), .R(5)) u_fifo_dec (
    .data_in       (fifo_data[8:0]),
    .check_in      (fifo_data[13:9]),
    .data_out      (line_char),
    .syndrome      (line_syndrome),
    .corrected     (line_corrected),
    .uncorrectable (line_bad)
  );

  // FRAMER
  swb_dl_hdlc #(.BIT_CYCLES(BIT_CYCLES)) u_hdlc (
    .clk_link     (clk_link),
    .rst_link     (rst_link),
    .fifo_valid   (fifo_valid),
    .fifo_char    (line_char),
    .fifo_bad     (line_bad),
    .fifo_ready   (fifo_ready),
    .run          (run),
    .primed       (primed),
    .busy         (busy),
    .block_parity (block_parity),
    .stop_req     (stop_req),
    .stop_enable  (stop_enable),
    .stop_in      (stop_in),
    .active       (line_active),
    .ended        (line_ended),
    .end_cause    (line_cause),
    .frame_toggle (line_frame),
    .link_down    (line_down),
    .tx_d         (tx_d),
    .tx_s         (tx_s)
  );

  // FRAME FIFO UPSET COUNTS
  // The read half is cleared while the line is not active, so only
  // characters popped by an active framer are counted.
  wire       line_pop = fifo_valid & fifo_ready & line_active;
  wire [1:0] frame_corrected;
  wire [1:0] frame_uncorrectable;

  swb_upset_cross u_frame_upsets (
    .clk_link            (clk_link),
    .corrected           (line_pop & line_corrected),
    .uncorrectable       (line_pop & line_bad),
    .clk                 (clk),
    .rst                 (rst),
    .count_corrected     (frame_corrected),
    .count_uncorrectable (frame_uncorrectable)
  );

  always @(posedge clk) begin
    if (rst) begin
      evt_buffer_corrected     <= 3'd0;
      evt_buffer_uncorrectable <= 3'd0;
    end else begin
      evt_buffer_corrected     <= {1'b0, frame_corrected} + {2'd0, read_corrected};
      evt_buffer_uncorrectable <= {1'b0, frame_uncorrectable} + {2'd0, read_uncorrectable};
    end
  end

  wire unused_dl = &{1'b0, fifo_wr_gray, fifo_empty, line_syndrome};

endmodule
