// SpaceWire memory bridge, top level of both variants.
module swb_top #(
  parameter VARIANT         = "A",
  parameter INIT_WORDS      = 1 << 20,
  parameter SCRUB_WORDS     = INIT_WORDS < 'hFFE00 ? INIT_WORDS : 'hFFE00,   // words below the reserve
  parameter SCRUB_INTERVAL  = 256,
  parameter SRAM_RD_LATENCY = 6,
  parameter SLOT_STAGES     = 2,     // register stages each way on the slot interface
  parameter SRAM_CLK_PHASE  = 23,    // clk_sram_out lag in eighths of a VCO period, 5.32 ns
  parameter SRAM_DQ_DELAY   = 127,   // DELAYF taps on the SRAM DQ inputs after a device reset
  parameter RX_SAMPLE       = 1      // 1: D sampled on a fabric copy of D xor S, 0: on the pin
) (
  input  wire        clk_osc,
  input  wire        clk_osc_link,  // 25 MHz, PLL 2 reference
  input  wire        rst_n,

  input  wire [7:0]  link_d_in,
  input  wire [7:0]  link_s_in,
  output wire [7:0]  link_d_out,
  output wire [7:0]  link_s_out,

  output wire [1:0]  sram_clk,
  output wire [19:0] sram_a,
  inout  wire [71:0] sram_dq,
  output wire [7:0]  sram_bw_n,
  output wire        sram_ce_n,
  output wire        sram_we_n,
  output wire        sram_adv,
  output wire        sram_oe_n,

  input  wire        spi_sck,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  output wire        irq_n
);

  localparam SLOTS = 8;

  // CLOCKS AND RESETS
  wire clk_core;
  wire clk_sram_out;
  wire clk_link;
  wire pll1_lock;
  wire pll2_lock;
  wire rst_dev;
  wire rst_core;
  wire rst_link;
  wire soft_reset;
  wire sched_quiesce;
  wire sched_idle;
  wire       trim_phase_write;
  wire [5:0] trim_phase_value;
  wire [5:0] trim_phase;
  wire       trim_phase_busy;

  swb_clkrst #(
    .SRAM_CLK_PHASE (SRAM_CLK_PHASE)
  ) u_clkrst (
    .clk_osc       (clk_osc),
    .clk_osc_link  (clk_osc_link),
    .rst_n         (rst_n),
    .clk_core      (clk_core),
    .clk_sram_out  (clk_sram_out),
    .clk_link      (clk_link),
    .pll1_lock     (pll1_lock),
    .pll2_lock     (pll2_lock),
    .rst_dev       (rst_dev),
    .rst_core      (rst_core),
    .rst_link      (rst_link),
    .soft_reset    (soft_reset),
    .sched_quiesce (sched_quiesce),
    .sched_idle    (sched_idle),
    .trim_phase_write (trim_phase_write),
    .trim_phase_value (trim_phase_value),
    .trim_phase       (trim_phase),
    .trim_phase_busy  (trim_phase_busy)
  );

  // CORE RESET TREE
  // The core reset reaches every region through two synchronous register
  // stages, a copy per region and a copy per unit. Every unit leaves reset on
  // the same cycle, two after rst_core falls. The keep attribute stops yosys
  // from merging copies that share their input.
  reg rst_region_sched;
  reg rst_region_sram;
  reg rst_region_host;
  reg rst_region_dev;
  reg rst_sched;
  reg rst_sram;
  reg rst_host;
  reg rst_dev_sram;
  reg rst_region_table;
  reg rst_table;
  reg rst_region_dev_host;
  reg rst_dev_host;

  initial begin
    rst_region_sched = 1'b1;
    rst_region_sram  = 1'b1;
    rst_region_host  = 1'b1;
    rst_region_dev   = 1'b1;
    rst_sched        = 1'b1;
    rst_sram         = 1'b1;
    rst_host         = 1'b1;
    rst_dev_sram     = 1'b1;
    rst_region_table    = 1'b1;
    rst_table           = 1'b1;
    rst_region_dev_host = 1'b1;
    rst_dev_host        = 1'b1;
  end

  (* keep *) always @(posedge clk_core) rst_region_sched <= rst_core;
  (* keep *) always @(posedge clk_core) rst_region_sram  <= rst_core;
  (* keep *) always @(posedge clk_core) rst_region_host  <= rst_core;
  (* keep *) always @(posedge clk_core) rst_sched        <= rst_region_sched;
  (* keep *) always @(posedge clk_core) rst_sram         <= rst_region_sram;
  (* keep *) always @(posedge clk_core) rst_host         <= rst_region_host;

  // The device reset takes the same two stages to the SRAM controller, so
  // that the read pipeline is not cleared while the scheduler still waits
  // for its data.
  (* keep *) always @(posedge clk_core) rst_region_dev <= rst_dev;
  (* keep *) always @(posedge clk_core) rst_dev_sram   <= rst_region_dev;

  // The remap table and the link release survive the core reset, so they
  // take the device reset, through the same two stages.
  (* keep *) always @(posedge clk_core) rst_region_table    <= rst_dev;
  (* keep *) always @(posedge clk_core) rst_table           <= rst_region_table;
  (* keep *) always @(posedge clk_core) rst_region_dev_host <= rst_dev;
  (* keep *) always @(posedge clk_core) rst_dev_host        <= rst_region_dev_host;

  // HOST CONFIGURATION
  wire        init_done;
  wire        scrub_disable;
  wire [31:0] scrub_passes;
  wire [19:0] scrub_position;
  wire [7:0]  link_enable;
  wire [7:0]  slot_reset;
  wire [63:0] port_address;
  wire [191:0] window_base;
  wire [191:0] window_limit;
  wire        links_released;

  // BRING-UP
  wire        test_start;
  wire        test_pattern;
  wire [19:0] test_first;
  wire [19:0] test_last;
  wire [31:0] test_seed;
  wire        reinit_start;
  wire        memory_valid;
  wire        init_running;
  wire        test_busy;
  wire        test_line_done;
  wire        test_pattern_done;
  wire [71:0] test_fail_dq;
  wire [19:0] test_fail_addr;
  wire [10:0] test_fail_control;
  wire [31:0] test_mismatch;
  wire        engine_hold;
  wire        trim_delay_write;
  wire [6:0]  trim_delay_value;
  wire [6:0]  trim_delay;
  wire        trim_delay_busy;

  // SPARE-WORD REMAP
  wire         remap_enable;
  wire [19:0]  remap_policy;
  wire         remap_clear;
  wire         remap_load;
  wire [3:0]   remap_load_index;
  wire [1:0]   remap_load_state;
  wire [19:0]  remap_load_addr;
  wire [351:0] remap_table;
  wire         remap_pending;
  wire         remap_refused;
  wire [19:0]  remap_refused_addr;
  wire [4:0]   remap_refused_requester;
  wire         fix_copy;
  wire         copy_commit;
  wire         copy_active;

  // DOWNLINK CONTROL
  // Read by the downlinks of variant B only
  /* verilator lint_off UNUSEDSIGNAL */
  wire [1:0]  dl_start;
  wire [1:0]  dl_stop;
  wire [1:0]  dl_stop_enable;
  wire [45:0] dl_base;
  wire [47:0] dl_length;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [1:0]  dl_busy;
  wire [1:0]  dl_done;
  wire [1:0]  dl_early;
  wire [1:0]  dl_error;
  wire [1:0]  dl_format_error;
  wire [1:0]  dl_refused;
  wire [63:0] dl_frames;
  wire [1:0]  dl_evt_done;
  wire [1:0]  dl_evt_early;
  wire [1:0]  dl_evt_error;

  generate
    if (VARIANT != "B") begin : g_no_downlink
      assign dl_busy         = 2'd0;
      assign dl_done         = 2'd0;
      assign dl_early        = 2'd0;
      assign dl_error        = 2'd0;
      assign dl_format_error = 2'd0;
      assign dl_refused      = 2'd0;
      assign dl_frames       = 64'd0;
      assign dl_evt_done     = 2'd0;
      assign dl_evt_early    = 2'd0;
      assign dl_evt_error    = 2'd0;
    end
  endgenerate

  // LINK AND SLOT STATUS
  wire [23:0] link_state;
  wire [7:0]  link_fast;
  wire [7:0]  link_running;
  wire [7:0]  link_lost;
  wire [31:0] link_error;
  wire [7:0]  evt_packet;
  wire [7:0]  evt_header_discard;
  wire [7:0]  evt_crc_error;
  wire [7:0]  evt_length_error;
  wire [7:0]  evt_drop;
  wire [31:0] evt_buffer_corrected;       // to the host, two stages after the slot
  wire [31:0] evt_buffer_uncorrectable;
  wire [31:0] slot_buffer_corrected;      // upsets a cycle, four bits a slot
  wire [31:0] slot_buffer_uncorrectable;
  wire [15:0] fix_dropped;

  // SLOT INTERFACE AT THE SLOTS
  wire [7:0]   q_wq_valid;
  wire [159:0] q_wq_addr;
  wire [63:0]  q_wq_mask;
  wire [511:0] q_wq_data;
  wire [31:0]  q_wq_tag;
  wire [7:0]   q_wq_credit;
  wire [7:0]   q_wc_valid;
  wire [31:0]  q_wc_tag;
  wire [7:0]   q_wc_err;
  wire [7:0]   q_rq_valid;
  wire [159:0] q_rq_addr;
  wire [7:0]   q_rq_credit;
  wire [7:0]   q_rr_valid;
  wire [511:0] q_rr_data;
  wire [7:0]   q_rr_err;
  wire [7:0]   q_rf_req;
  wire [7:0]   q_rf_ack;

  // SLOT INTERFACE AT THE SCHEDULER
  wire [7:0]   s_wq_valid;
  wire [159:0] s_wq_addr;
  wire [63:0]  s_wq_mask;
  wire [511:0] s_wq_data;
  wire [31:0]  s_wq_tag;
  wire [7:0]   s_wq_credit;
  wire [7:0]   s_wc_valid;
  wire [31:0]  s_wc_tag;
  wire [7:0]   s_wc_err;
  wire [7:0]   s_rq_valid;
  wire [159:0] s_rq_addr;
  wire [7:0]   s_rq_credit;
  wire [7:0]   s_rr_valid;
  wire [63:0]  s_rr_data;
  wire         s_rr_err;
  wire [7:0]   s_rf_req;
  wire [7:0]   s_rf_ack;

  // LINK SLOTS
  wire [7:0] clk_rx;

  genvar s;
  generate
    for (s = 0; s < SLOTS; s = s + 1) begin : g_slot
      wire [1:0] tx_d;
      wire [1:0] tx_s;
      wire       rx_d;
      wire       rx_s;
      wire       rx_valid;
      wire [8:0] rx_char;
      wire       rx_ready;
      wire       tx_valid;
      wire [8:0] tx_char;
      wire       tx_ready;
      wire       link_hold;

      // SLOT RESET COPIES
      reg rst_region;
      reg rst_unit;
      reg rst_pipe;

      initial begin
        rst_region = 1'b1;
        rst_unit   = 1'b1;
        rst_pipe   = 1'b1;
      end

      (* keep *) always @(posedge clk_core) rst_region <= rst_core;
      (* keep *) always @(posedge clk_core) rst_unit   <= rst_region;
      (* keep *) always @(posedge clk_core) rst_pipe   <= rst_region;

      // OUTPUT CELL RESET COPY
      // The output DDR cells of each slot clear from a copy of rst_link
      // registered beside them, one clk_link edge late, so the link reset
      // does not reach both sides of the device in one cycle. With clk_link
      // stopped the cells hold their last bits, which the remote sees as
      // silence like the cleared lines.
      (* keep *) reg rst_link_io;

      initial rst_link_io = 1'b1;

      always @(posedge clk_link) rst_link_io <= rst_link;

      if (VARIANT == "B" && s >= 6) begin : g_downlink
        // ENGINE RESET
        // The engine is held in reset until the host sets REMAP_CONTROL bit 1,
        // as the links are, so a start before the release reads no word. The
        // copy rises with rst_unit at a core reset.
        reg        links_released_local;
        (* keep *) reg rst_engine;

        initial begin
          links_released_local = 1'b0;
          rst_engine           = 1'b1;
        end

        always @(posedge clk_core) links_released_local <= links_released;
        (* keep *) always @(posedge clk_core) rst_engine <= rst_region | ~links_released_local;

        // DOWNLINK
        wire [2:0] dl_buffer_corrected;
        wire [2:0] dl_buffer_uncorrectable;

        swb_dl_io u_dl_io (
          .clk_link  (clk_link),
          .rst_link  (rst_link_io),
          .tx_d      (tx_d),
          .tx_s      (tx_s),
          .pin_d_out (link_d_out[s]),
          .pin_s_out (link_s_out[s])
        );

        swb_dl u_dl (
          .clk           (clk_core),
          .rst           (rst_engine),
          .init_done     (init_done),
          .rq_valid      (q_rq_valid[s]),
          .rq_addr       (q_rq_addr[20*s +: 20]),
          .rq_credit     (q_rq_credit[s]),
          .rr_valid      (q_rr_valid[s]),
          .rr_data       (q_rr_data[64*s +: 64]),
          .rr_err        (q_rr_err[s]),
          .rf_req        (q_rf_req[s]),
          .rf_ack        (q_rf_ack[s]),
          .start         (dl_start[s-6]),
          .stop          (dl_stop[s-6]),
          .stop_enable   (dl_stop_enable[s-6]),
          .base          (dl_base[23*(s-6) +: 23]),
          .length        (dl_length[24*(s-6) +: 24]),
          .busy          (dl_busy[s-6]),
          .done          (dl_done[s-6]),
          .early         (dl_early[s-6]),
          .error         (dl_error[s-6]),
          .format_error  (dl_format_error[s-6]),
          .refused       (dl_refused[s-6]),
          .frames        (dl_frames[32*(s-6) +: 32]),
          .evt_done      (dl_evt_done[s-6]),
          .evt_early     (dl_evt_early[s-6]),
          .evt_error     (dl_evt_error[s-6]),
          .evt_buffer_corrected     (dl_buffer_corrected),
          .evt_buffer_uncorrectable (dl_buffer_uncorrectable),
          .clk_link      (clk_link),
          .rst_link      (rst_link),
          .tx_d          (tx_d),
          .tx_s          (tx_s),
          .stop_in       (link_d_in[s])
        );

        // The write stream of a downlink slot stays idle.
        assign q_wq_valid[s]          = 1'b0;
        assign q_wq_addr[20*s +: 20]  = 20'd0;
        assign q_wq_mask[8*s +: 8]    = 8'd0;
        assign q_wq_data[64*s +: 64]  = 64'd0;
        assign q_wq_tag[4*s +: 4]     = 4'd0;
        assign clk_rx[s]              = 1'b0;
        assign link_state[3*s +: 3]   = 3'd0;
        assign link_fast[s]           = 1'b0;
        assign link_running[s]        = 1'b0;
        assign link_lost[s]           = 1'b0;
        assign link_error[4*s +: 4]   = 4'd0;
        assign evt_packet[s]          = 1'b0;
        assign evt_header_discard[s]  = 1'b0;
        assign evt_crc_error[s]       = 1'b0;
        assign evt_length_error[s]    = 1'b0;
        assign evt_drop[s]            = 1'b0;
        assign slot_buffer_corrected[4*s +: 4]     = {1'b0, dl_buffer_corrected};
        assign slot_buffer_uncorrectable[4*s +: 4] = {1'b0, dl_buffer_uncorrectable};
      end else begin : g_link
        wire [2:0] link_buffer_corrected;       // link FIFOs
        wire [2:0] link_buffer_uncorrectable;
        wire [2:0] port_buffer_corrected;       // queues and reply queue
        wire [2:0] port_buffer_uncorrectable;

        // SLOT SETTINGS
        // The host's settings are registered beside each slot, so the
        // window compares never see a route across the device.
        reg [7:0]  port_address_local;
        reg [23:0] window_base_local;
        reg [23:0] window_limit_local;
        reg        link_enable_local;
        reg        slot_reset_local;
        reg        links_released_local;

        always @(posedge clk_core) begin
          links_released_local <= links_released;
          port_address_local <= port_address[8*s +: 8];
          window_base_local  <= window_base[24*s +: 24];
          window_limit_local <= window_limit[24*s +: 24];
          link_enable_local  <= link_enable[s];
          slot_reset_local   <= slot_reset[s];
        end

        // LINK AND SLOT
        swb_link_io #(.RX_SAMPLE(RX_SAMPLE)) u_link_io (
          .clk_link (clk_link),
          .rst_link (rst_link_io),
          .pin_d_in (link_d_in[s]),
          .pin_s_in (link_s_in[s]),
          .pin_d_out(link_d_out[s]),
          .pin_s_out(link_s_out[s]),
          .tx_d     (tx_d),
          .tx_s     (tx_s),
          .rx_d     (rx_d),
          .rx_s     (rx_s),
          .clk_rx   (clk_rx[s])
        );

        swb_link #(.RX_SAMPLE(RX_SAMPLE)) u_link (
          .clk_link     (clk_link),
          .rst_link     (rst_link),
          .clk_rx       (clk_rx[s]),
          .rx_d         (rx_d),
          .rx_s         (rx_s),
          .tx_d         (tx_d),
          .tx_s         (tx_s),
          .clk_core     (clk_core),
          .rst_core     (rst_unit),
          .rx_valid     (rx_valid),
          .rx_char      (rx_char),
          .rx_ready     (rx_ready),
          .tx_valid     (tx_valid),
          .tx_char      (tx_char),
          .tx_ready     (tx_ready),
          .link_enable  (link_enable_local),
          .link_hold    (link_hold),
          .link_state   (link_state[3*s +: 3]),
          .link_fast    (link_fast[s]),
          .link_running (link_running[s]),
          .link_lost    (link_lost[s]),
          .link_error   (link_error[4*s +: 4]),
          .buffer_corrected     (link_buffer_corrected),
          .buffer_uncorrectable (link_buffer_uncorrectable)
        );

        swb_slot u_slot (
          .clk                (clk_core),
          .rst                (rst_region),
          .slot_reset         (slot_reset_local),
          .init_done          (init_done && links_released_local),   // link_hold until released
          .rx_valid           (rx_valid),
          .rx_char            (rx_char),
          .rx_ready           (rx_ready),
          .tx_valid           (tx_valid),
          .tx_char            (tx_char),
          .tx_ready           (tx_ready),
          .link_running       (link_running[s]),
          .link_lost          (link_lost[s]),
          .link_hold          (link_hold),
          .wq_valid           (q_wq_valid[s]),
          .wq_addr            (q_wq_addr[20*s +: 20]),
          .wq_mask            (q_wq_mask[8*s +: 8]),
          .wq_data            (q_wq_data[64*s +: 64]),
          .wq_tag             (q_wq_tag[4*s +: 4]),
          .wq_credit          (q_wq_credit[s]),
          .wc_valid           (q_wc_valid[s]),
          .wc_tag             (q_wc_tag[4*s +: 4]),
          .wc_err             (q_wc_err[s]),
          .rq_valid           (q_rq_valid[s]),
          .rq_addr            (q_rq_addr[20*s +: 20]),
          .rq_credit          (q_rq_credit[s]),
          .rr_valid           (q_rr_valid[s]),
          .rr_data            (q_rr_data[64*s +: 64]),
          .rr_err             (q_rr_err[s]),
          .rf_req             (q_rf_req[s]),
          .rf_ack             (q_rf_ack[s]),
          .port_address       (port_address_local),
          .window_base        (window_base_local),
          .window_limit       (window_limit_local),
          .evt_packet         (evt_packet[s]),
          .evt_header_discard (evt_header_discard[s]),
          .evt_crc_error      (evt_crc_error[s]),
          .evt_length_error   (evt_length_error[s]),
          .evt_drop           (evt_drop[s]),
          .evt_buffer_corrected     (port_buffer_corrected),
          .evt_buffer_uncorrectable (port_buffer_uncorrectable)
        );

        // BUFFER UPSET COUNTS
        assign slot_buffer_corrected[4*s +: 4]     = {1'b0, port_buffer_corrected} + {1'b0, link_buffer_corrected};
        assign slot_buffer_uncorrectable[4*s +: 4] = {1'b0, port_buffer_uncorrectable} + {1'b0, link_buffer_uncorrectable};
      end

      // The buffer events come from the decoders' syndrome logic, and the
      // host's counter sits in the core region, so they cross the device
      // through register stages like the slot interface.
      swb_pipe #(.WIDTH(8), .STAGES(SLOT_STAGES)) u_buffer_events (
        .clk (clk_core),
        .rst (rst_pipe),
        .in  ({slot_buffer_corrected[4*s +: 4], slot_buffer_uncorrectable[4*s +: 4]}),
        .out ({evt_buffer_corrected[4*s +: 4], evt_buffer_uncorrectable[4*s +: 4]})
      );


      // Requests and returns cross the device through register stages.
      // The credit protocol makes the interface latency-insensitive, so the
      // stage count only costs skid depth. Only the valid and handshake bits
      // are reset, the fields beside them are read only with their valid.
      swb_pipe #(.WIDTH(3), .STAGES(SLOT_STAGES)) u_to_sched (
        .clk (clk_core),
        .rst (rst_pipe),
        .in  ({q_wq_valid[s], q_rq_valid[s], q_rf_req[s]}),
        .out ({s_wq_valid[s], s_rq_valid[s], s_rf_req[s]})
      );

      swb_pipe #(.WIDTH(20 + 8 + 64 + 4 + 20), .STAGES(SLOT_STAGES), .RESET(0)) u_to_sched_data (
        .clk (clk_core),
        .rst (1'b0),
        .in  ({q_wq_addr[20*s +: 20], q_wq_mask[8*s +: 8], q_wq_data[64*s +: 64],
               q_wq_tag[4*s +: 4], q_rq_addr[20*s +: 20]}),
        .out ({s_wq_addr[20*s +: 20], s_wq_mask[8*s +: 8], s_wq_data[64*s +: 64],
               s_wq_tag[4*s +: 4], s_rq_addr[20*s +: 20]})
      );

      swb_pipe #(.WIDTH(1 + 1 + 1 + 1 + 1), .STAGES(SLOT_STAGES)) u_from_sched (
        .clk (clk_core),
        .rst (rst_pipe),
        .in  ({s_wq_credit[s], s_wc_valid[s], s_rq_credit[s], s_rr_valid[s], s_rf_ack[s]}),
        .out ({q_wq_credit[s], q_wc_valid[s], q_rq_credit[s], q_rr_valid[s], q_rf_ack[s]})
      );

      swb_pipe #(.WIDTH(4 + 1), .STAGES(SLOT_STAGES), .RESET(0)) u_from_sched_data (
        .clk (clk_core),
        .rst (1'b0),
        .in  ({s_wc_tag[4*s +: 4], s_wc_err[s]}),
        .out ({q_wc_tag[4*s +: 4], q_wc_err[s]})
      );

      swb_pipe_data #(.WIDTH(1 + 64), .STAGES(SLOT_STAGES)) u_read_data (
        .clk      (clk_core),
        .in_valid (s_rr_valid[s]),
        .in       ({s_rr_err, s_rr_data}),
        .out      ({q_rr_err[s], q_rr_data[64*s +: 64]})
      );
    end
  endgenerate

  // SCHEDULER
  wire        scrub_valid;
  wire [19:0] scrub_addr;
  wire        scrub_init;
  wire        scrub_ready;
  wire        fix_valid;
  wire [19:0] fix_addr;
  wire        fix_ready;
  wire        mb_valid;
  wire        mb_write;
  wire [19:0] mb_addr;
  wire [7:0]  mb_mask;
  wire [63:0] mb_data;
  wire        mb_ready;
  wire        mb_done;
  wire [63:0] mb_rdata;
  wire        mb_err;
  wire        acc_valid;
  wire        acc_write;
  wire [19:0] acc_addr;
  wire [71:0] acc_wdata;
  wire        rd_valid;
  wire [63:0] rd_data;
  wire [7:0]  rd_check;
  wire [7:0]  rd_syndrome;
  wire [1:0]  rd_status;
  wire        evt_valid;
  wire [19:0] evt_addr;
  wire [1:0]  evt_status;
  wire [7:0]  evt_syndrome;
  wire [4:0]  evt_requester;
  wire [7:0]  evt_slots;
  wire        evt_copy;
  wire [3:0]  evt_spare;
  wire [4:0]  evt_retire;
  wire        evt_wb;

  swb_sched #(
    .SRAM_RD_LATENCY (SRAM_RD_LATENCY)
  ) u_sched (
    .clk           (clk_core),
    .rst           (rst_sched),
    .quiesce       (sched_quiesce | engine_hold),
    .idle          (sched_idle),
    .wq_valid      (s_wq_valid),
    .wq_addr       (s_wq_addr),
    .wq_mask       (s_wq_mask),
    .wq_data       (s_wq_data),
    .wq_tag        (s_wq_tag),
    .wq_credit     (s_wq_credit),
    .wc_valid      (s_wc_valid),
    .wc_tag        (s_wc_tag),
    .wc_err        (s_wc_err),
    .rq_valid      (s_rq_valid),
    .rq_addr       (s_rq_addr),
    .rq_credit     (s_rq_credit),
    .rr_valid      (s_rr_valid),
    .rr_data       (s_rr_data),
    .rr_err        (s_rr_err),
    .rf_req        (s_rf_req),
    .rf_ack        (s_rf_ack),
    .scrub_valid   (scrub_valid),
    .scrub_addr    (scrub_addr),
    .scrub_init    (scrub_init),
    .scrub_ready   (scrub_ready),
    .fix_valid     (fix_valid),
    .fix_addr      (fix_addr),
    .fix_ready     (fix_ready),
    .mb_valid      (mb_valid),
    .mb_write      (mb_write),
    .mb_addr       (mb_addr),
    .mb_mask       (mb_mask),
    .mb_data       (mb_data),
    .mb_ready      (mb_ready),
    .mb_done       (mb_done),
    .mb_rdata      (mb_rdata),
    .mb_err        (mb_err),
    .acc_valid     (acc_valid),
    .acc_write     (acc_write),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .rd_check      (rd_check),
    .rd_syndrome   (rd_syndrome),
    .rd_status     (rd_status),
    .evt_valid     (evt_valid),
    .evt_addr      (evt_addr),
    .evt_status    (evt_status),
    .evt_syndrome  (evt_syndrome),
    .evt_requester (evt_requester),
    .evt_slots     (evt_slots),
    .evt_copy      (evt_copy),
    .evt_spare     (evt_spare),
    .evt_retire    (evt_retire),
    .evt_wb        (evt_wb),
    .rst_table     (rst_table),
    .fix_copy      (fix_copy),
    .copy_commit   (copy_commit),
    .copy_active   (copy_active),
    .remap_table   (remap_table),
    .remap_load    (remap_load),
    .remap_load_index (remap_load_index),
    .remap_load_state (remap_load_state),
    .remap_load_addr  (remap_load_addr)
  );

  // SRAM CONTROLLER
  // Scrub reads start with the link release. Before it the trims may still
  // be untested and read wrong words, which a scrub would write back with
  // valid check bits.
  wire scrub_hold = scrub_disable | ~links_released;

  swb_sram #(
    .VARIANT         (VARIANT),
    .SRAM_RD_LATENCY (SRAM_RD_LATENCY),
    .INIT_WORDS      (INIT_WORDS),
    .SCRUB_WORDS     (SCRUB_WORDS),
    .SCRUB_INTERVAL  (SCRUB_INTERVAL),
    .SRAM_DQ_DELAY   (SRAM_DQ_DELAY)
  ) u_sram (
    .clk            (clk_core),
    .clk_sram_out   (clk_sram_out),
    .rst_dev        (rst_dev_sram),
    .rst            (rst_sram),
    .acc_valid      (acc_valid),
    .acc_write      (acc_write),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .rd_check       (rd_check),
    .rd_syndrome    (rd_syndrome),
    .rd_status      (rd_status),
    .scrub_valid    (scrub_valid),
    .scrub_addr     (scrub_addr),
    .scrub_init     (scrub_init),
    .scrub_ready    (scrub_ready),
    .fix_valid      (fix_valid),
    .fix_addr       (fix_addr),
    .fix_ready      (fix_ready),
    .evt_valid      (evt_valid),
    .evt_addr       (evt_addr),
    .evt_status     (evt_status),
    .evt_requester  (evt_requester),
    .scrub_disable  (scrub_hold),
    .reinit_start   (reinit_start),
    .init_done      (init_done),
    .memory_valid   (memory_valid),
    .init_running   (init_running),
    .scrub_passes   (scrub_passes),
    .scrub_position (scrub_position),
    .fix_dropped    (fix_dropped),
    .test_start        (test_start),
    .test_pattern      (test_pattern),
    .test_first        (test_first),
    .test_last         (test_last),
    .test_seed         (test_seed),
    .test_busy         (test_busy),
    .test_line_done    (test_line_done),
    .test_pattern_done (test_pattern_done),
    .test_fail_dq      (test_fail_dq),
    .test_fail_addr    (test_fail_addr),
    .test_fail_control (test_fail_control),
    .test_mismatch     (test_mismatch),
    .engine_hold       (engine_hold),
    .sched_idle        (sched_idle),
    .fix_copy       (fix_copy),
    .copy_commit    (copy_commit),
    .remap_table    (remap_table),
    .evt_copy       (evt_copy),
    .evt_wb         (evt_wb),
    .remap_enable   (remap_enable),
    .remap_policy   (remap_policy),
    .remap_clear    (remap_clear),
    .remap_refused  (remap_refused),
    .remap_refused_addr      (remap_refused_addr),
    .remap_refused_requester (remap_refused_requester),
    .remap_pending  (remap_pending),
    .sram_clk       (sram_clk),
    .sram_a         (sram_a),
    .sram_dq        (sram_dq),
    .sram_bw_n      (sram_bw_n),
    .sram_ce_n      (sram_ce_n),
    .sram_we_n      (sram_we_n),
    .sram_adv       (sram_adv),
    .sram_oe_n      (sram_oe_n),
    .trim_delay_write (trim_delay_write),
    .trim_delay_value (trim_delay_value),
    .trim_delay       (trim_delay),
    .trim_delay_busy  (trim_delay_busy)
  );

  // HOST
  swb_host #(
    .VARIANT (VARIANT)
  ) u_host (
    .clk                (clk_core),
    .rst                (rst_host),
    .rst_dev            (rst_dev_host),
    .core_ready         (~rst_host & init_done),
    .spi_sck            (spi_sck),
    .spi_cs_n           (spi_cs_n),
    .spi_mosi           (spi_mosi),
    .spi_miso           (spi_miso),
    .irq_n              (irq_n),
    .soft_reset         (soft_reset),
    .scrub_disable      (scrub_disable),
    .link_enable        (link_enable),
    .slot_reset         (slot_reset),
    .port_address       (port_address),
    .window_base        (window_base),
    .window_limit       (window_limit),
    .link_state         (link_state),
    .link_fast          (link_fast),
    .link_error         (link_error),
    .link_lost          (link_lost),
    .evt_packet         (evt_packet),
    .evt_header_discard (evt_header_discard),
    .evt_crc_error      (evt_crc_error),
    .evt_length_error   (evt_length_error),
    .evt_drop           (evt_drop),
    .evt_buffer_corrected     (evt_buffer_corrected),
    .evt_buffer_uncorrectable (evt_buffer_uncorrectable),
    .fix_dropped        (fix_dropped),
    .evt_valid          (evt_valid),
    .evt_addr           (evt_addr),
    .evt_status         (evt_status),
    .evt_syndrome       (evt_syndrome),
    .evt_requester      (evt_requester),
    .evt_slots          (evt_slots),
    .evt_copy           (evt_copy),
    .evt_spare          (evt_spare),
    .evt_retire         (evt_retire),
    .init_done          (init_done),
    .scrub_passes       (scrub_passes),
    .scrub_position     (scrub_position),
    .pll1_lock          (pll1_lock),
    .pll2_lock          (pll2_lock),
    .dl_start           (dl_start),
    .dl_stop            (dl_stop),
    .dl_stop_enable     (dl_stop_enable),
    .dl_base            (dl_base),
    .dl_length          (dl_length),
    .dl_busy            (dl_busy),
    .dl_done            (dl_done),
    .dl_early           (dl_early),
    .dl_error           (dl_error),
    .dl_format_error    (dl_format_error),
    .dl_refused         (dl_refused),
    .dl_frames          (dl_frames),
    .dl_evt_done        (dl_evt_done),
    .dl_evt_early       (dl_evt_early),
    .dl_evt_error       (dl_evt_error),
    .mb_valid           (mb_valid),
    .mb_write           (mb_write),
    .mb_addr            (mb_addr),
    .mb_mask            (mb_mask),
    .mb_data            (mb_data),
    .mb_ready           (mb_ready),
    .mb_done            (mb_done),
    .mb_rdata           (mb_rdata),
    .mb_err             (mb_err),
    .links_released     (links_released),
    .remap_enable       (remap_enable),
    .remap_policy       (remap_policy),
    .remap_clear        (remap_clear),
    .remap_load         (remap_load),
    .remap_load_index   (remap_load_index),
    .remap_load_state   (remap_load_state),
    .remap_load_addr    (remap_load_addr),
    .remap_table        (remap_table),
    .remap_pending      (remap_pending),
    .copy_active        (copy_active),
    .copy_commit        (copy_commit),
    .remap_refused      (remap_refused),
    .remap_refused_addr (remap_refused_addr),
    .remap_refused_requester (remap_refused_requester),
    .test_start         (test_start),
    .test_pattern       (test_pattern),
    .test_first         (test_first),
    .test_last          (test_last),
    .test_seed          (test_seed),
    .reinit_start       (reinit_start),
    .memory_valid       (memory_valid),
    .init_running       (init_running),
    .test_busy          (test_busy),
    .test_line_done     (test_line_done),
    .test_pattern_done  (test_pattern_done),
    .test_fail_dq       (test_fail_dq),
    .test_fail_addr     (test_fail_addr),
    .test_fail_control  (test_fail_control),
    .test_mismatch      (test_mismatch),
    .trim_delay_write   (trim_delay_write),
    .trim_delay_value   (trim_delay_value),
    .trim_delay         (trim_delay),
    .trim_delay_busy    (trim_delay_busy),
    .trim_phase_write   (trim_phase_write),
    .trim_phase_value   (trim_phase_value),
    .trim_phase         (trim_phase),
    .trim_phase_busy    (trim_phase_busy)
  );

endmodule
