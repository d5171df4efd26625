// Host port: SPI register access, interrupts, error log, EDAC counters and mailbox.
module swb_host #(
  parameter VARIANT = "A"
) (
  input  wire         clk,
  // rst is synchronous everywhere except at irq_n, which must go high at once
  // even when the core clock has stopped.
  /* verilator lint_off SYNCASYNCNET */
  input  wire         rst,
  /* verilator lint_on SYNCASYNCNET */
  input  wire         rst_dev,           // device reset in clk, clears only the link release
  input  wire         core_ready,

  input  wire         spi_sck,
  input  wire         spi_cs_n,
  input  wire         spi_mosi,
  output wire         spi_miso,
  output reg          irq_n,

  output reg          soft_reset,
  output reg          scrub_disable,
  output reg  [7:0]   link_enable,
  output reg  [7:0]   slot_reset,
  output reg  [63:0]  port_address,
  output wire [191:0] window_base,
  output wire [191:0] window_limit,

  input  wire [23:0]  link_state,
  input  wire [7:0]   link_fast,
  input  wire [31:0]  link_error,
  input  wire [7:0]   link_lost,
  input  wire [7:0]   evt_packet,
  input  wire [7:0]   evt_header_discard,
  input  wire [7:0]   evt_crc_error,
  input  wire [7:0]   evt_length_error,
  input  wire [7:0]   evt_drop,
  input  wire [31:0]  evt_buffer_corrected,      // four bits a slot
  input  wire [31:0]  evt_buffer_uncorrectable,
  input  wire [15:0]  fix_dropped,

  input  wire         evt_valid,
  input  wire [19:0]  evt_addr,
  input  wire [1:0]   evt_status,
  input  wire [7:0]   evt_syndrome,
  input  wire [4:0]   evt_requester,
  input  wire [7:0]   evt_slots,
  input  wire         evt_copy,
  input  wire [3:0]   evt_spare,
  input  wire [4:0]   evt_retire,

  input  wire         init_done,
  input  wire [31:0]  scrub_passes,
  input  wire [19:0]  scrub_position,
  input  wire         pll1_lock,
  input  wire         pll2_lock,

  output reg  [1:0]   dl_start,
  output reg  [1:0]   dl_stop,
  output reg  [1:0]   dl_stop_enable,
  output wire [45:0]  dl_base,
  output wire [47:0]  dl_length,
  input  wire [1:0]   dl_busy,
  input  wire [1:0]   dl_done,
  input  wire [1:0]   dl_early,
  input  wire [1:0]   dl_error,
  input  wire [1:0]   dl_format_error,
  input  wire [1:0]   dl_refused,
  input  wire [63:0]  dl_frames,
  input  wire [1:0]   dl_evt_done,
  input  wire [1:0]   dl_evt_early,
  input  wire [1:0]   dl_evt_error,

  output reg          mb_valid,
  output reg          mb_write,
  output reg  [19:0]  mb_addr,
  output reg  [7:0]   mb_mask,
  output reg  [63:0]  mb_data,
  input  wire         mb_ready,
  input  wire         mb_done,
  input  wire [63:0]  mb_rdata,
  input  wire         mb_err,

  output reg          links_released,
  output reg          remap_enable,
  output reg  [19:0]  remap_policy,
  output reg          remap_clear,
  output reg          remap_load,
  output reg  [3:0]   remap_load_index,
  output reg  [1:0]   remap_load_state,
  output reg  [19:0]  remap_load_addr,
  input  wire [351:0] remap_table,
  input  wire         remap_pending,
  input  wire         copy_active,
  input  wire         copy_commit,
  input  wire         remap_refused,
  input  wire [19:0]  remap_refused_addr,
  input  wire [4:0]   remap_refused_requester,

  output reg          test_start,
  output reg          test_pattern,
  output reg  [19:0]  test_first,
  output reg  [19:0]  test_last,
  output reg  [31:0]  test_seed,
  output reg          reinit_start,
  input  wire         memory_valid,
  input  wire         init_running,
  input  wire         test_busy,
  input  wire         test_line_done,
  input  wire         test_pattern_done,
  input  wire [71:0]  test_fail_dq,
  input  wire [19:0]  test_fail_addr,
  input  wire [10:0]  test_fail_control,
  input  wire [31:0]  test_mismatch,
  output reg          trim_delay_write,
  output reg  [6:0]   trim_delay_value,
  input  wire [6:0]   trim_delay,
  input  wire         trim_delay_busy,
  output reg          trim_phase_write,
  output reg  [5:0]   trim_phase_value,
  input  wire [5:0]   trim_phase,
  input  wire         trim_phase_busy
);

  localparam SLOTS = 8;

  // REGISTER ADDRESSES
  localparam [15:0] ADDR_ID                 = 16'h0000;
  localparam [15:0] ADDR_CONTROL            = 16'h0001;
  localparam [15:0] ADDR_STATUS             = 16'h0002;
  localparam [15:0] ADDR_IRQ_STATUS         = 16'h0003;
  localparam [15:0] ADDR_IRQ_ENABLE         = 16'h0004;
  localparam [15:0] ADDR_EDAC_CORRECTED     = 16'h0010;
  localparam [15:0] ADDR_EDAC_UNCORRECTABLE = 16'h0011;
  localparam [15:0] ADDR_SCRUB_PASSES       = 16'h0012;
  localparam [15:0] ADDR_SCRUB_POSITION     = 16'h0013;
  localparam [15:0] ADDR_BUFFER_CORRECTED   = 16'h0014;
  localparam [15:0] ADDR_BUFFER_UNCORRECTABLE = 16'h0015;
  localparam [15:0] ADDR_FIX_DROPPED        = 16'h0016;
  localparam [15:0] ADDR_LOG_COUNT          = 16'h0018;
  localparam [15:0] ADDR_LOG_ENTRY          = 16'h0019;
  localparam [15:0] ADDR_LOG_DETAIL         = 16'h001A;
  localparam [15:0] ADDR_LOG_POP            = 16'h001B;
  localparam [15:0] ADDR_MB_ADDR            = 16'h0020;
  localparam [15:0] ADDR_MB_DATA_LO         = 16'h0021;
  localparam [15:0] ADDR_MB_DATA_HI         = 16'h0022;
  localparam [15:0] ADDR_MB_CONTROL         = 16'h0023;
  localparam [15:0] ADDR_REMAP_CONTROL      = 16'h0030;
  localparam [15:0] ADDR_REMAP_POLICY       = 16'h0031;
  localparam [15:0] ADDR_REMAP_STATUS       = 16'h0032;
  localparam [15:0] ADDR_REMAP_LOG_LOST     = 16'h0033;
  localparam [15:0] ADDR_TRIM_PHASE         = 16'h0050;
  localparam [15:0] ADDR_TRIM_DELAY         = 16'h0051;
  localparam [15:0] ADDR_TEST_CONTROL       = 16'h0052;
  localparam [15:0] ADDR_TEST_FIRST         = 16'h0053;
  localparam [15:0] ADDR_TEST_LAST          = 16'h0054;
  localparam [15:0] ADDR_TEST_SEED          = 16'h0055;
  localparam [15:0] ADDR_TEST_MISMATCH      = 16'h0056;
  localparam [15:0] ADDR_FAIL_DQ_LO         = 16'h0058;
  localparam [15:0] ADDR_FAIL_DQ_HI         = 16'h0059;
  localparam [15:0] ADDR_FAIL_CHECK         = 16'h005A;
  localparam [15:0] ADDR_FAIL_ADDR          = 16'h005B;
  localparam [15:0] ADDR_FAIL_CONTROL       = 16'h005C;

  localparam [19:0] POLICY_RESET = 20'hF0043;
  localparam [19:0] POLICY_BITS  = 20'hF1FFF;
  localparam [11:0] RESERVE_PAGE = 12'h7FF;     // window limit 0x7FF000

  localparam [1:0] SPARE_FREE    = 2'd0;
  localparam [1:0] SPARE_IN_USE  = 2'd1;
  localparam [1:0] SPARE_RETIRED = 2'd2;

  localparam [3:0] KIND_DROP            = 4'd3;
  localparam [3:0] KIND_REMAPPED        = 4'd4;
  localparam [3:0] KIND_REMAP_REFUSED   = 4'd5;
  localparam [3:0] KIND_COPY_BAD        = 4'd6;
  localparam [3:0] KIND_RESERVE_REFUSED = 4'd7;
  localparam [3:0] KIND_HOST_REFUSED    = 4'd8;

  localparam [5:0] PHASE_LAST = 6'd47;

  localparam [3:0] DL_CONTROL   = 4'h0;
  localparam [3:0] DL_STATUS    = 4'h1;
  localparam [3:0] DL_BASE      = 4'h2;
  localparam [3:0] DL_LENGTH    = 4'h3;
  localparam [3:0] DL_FRAMES    = 4'h4;

  localparam HAS_DOWNLINKS = (VARIANT == "B");

  localparam [3:0] LINK_CONTROL = 4'h0;
  localparam [3:0] LINK_STATUS  = 4'h1;
  localparam [3:0] LINK_ERRORS  = 4'h2;
  localparam [3:0] PORT_ADDRESS = 4'h3;
  localparam [3:0] WINDOW_BASE  = 4'h4;
  localparam [3:0] WINDOW_LIMIT = 4'h5;
  localparam [3:0] PORT_PACKETS = 4'h6;
  localparam [3:0] PORT_ERRORS  = 4'h7;

  localparam [31:0] ID_VALUE = {24'h535742, VARIANT[7:0]};

  // SPI FRAME LOGIC
  wire        spi_req_toggle;
  wire        spi_req_write;
  wire [15:0] spi_req_addr;
  wire [31:0] spi_req_data;
  reg         ack_toggle;
  reg         ack_error;
  reg  [31:0] ack_data;
  reg         irq_active;

  swb_spi u_spi (
    .spi_sck     (spi_sck),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .req_toggle  (spi_req_toggle),
    .req_write   (spi_req_write),
    .req_addr    (spi_req_addr),
    .req_data    (spi_req_data),
    .ack_toggle  (ack_toggle),
    .ack_error   (ack_error),
    .ack_data    (ack_data),
    .core_ready  (core_ready),
    .irq_pending (irq_active)
  );

  // REQUEST HANDSHAKE
  // The request toggle is synchronized and the held address and data are
  // sampled only once it has changed. During a core reset the acknowledge
  // follows the request with the error bit set, so the handshake is idle and
  // in step when the reset ends, and an access that met the reset never looks
  // done.
  // SLOT STATUS INPUTS
  // Status and event pulses arrive from every slot across the device and are
  // registered here first, so that the counters and the read multiplexer only
  // see short routes. A pulse is counted one cycle later.
  reg [23:0] link_state_q;
  reg [7:0]  link_fast_q;
  reg [31:0] link_error_q;
  reg [7:0]  link_lost_q;
  reg [7:0]  evt_packet_q;
  reg [7:0]  evt_header_discard_q;
  reg [7:0]  evt_crc_error_q;
  reg [7:0]  evt_length_error_q;
  reg [7:0]  evt_drop_q;

  always @(posedge clk) begin
    link_state_q         <= link_state;
    link_fast_q          <= link_fast;
    link_error_q         <= rst ? 32'd0 : link_error;
    link_lost_q          <= rst ? 8'd0 : link_lost;
    evt_packet_q         <= rst ? 8'd0 : evt_packet;
    evt_header_discard_q <= rst ? 8'd0 : evt_header_discard;
    evt_crc_error_q      <= rst ? 8'd0 : evt_crc_error;
    evt_length_error_q   <= rst ? 8'd0 : evt_length_error;
    evt_drop_q           <= rst ? 8'd0 : evt_drop;
  end

  reg        req_meta;
  reg        req_sync;
  reg        access_active;
  reg [1:0]  access_step;            // read multiplexer stages passed
  reg        access_toggle;
  reg        access_write;
  reg [15:0] access_addr;
  reg [31:0] access_data;
  reg [31:0] read_value;
  reg        load_busy;              // REMAP_ENTRY write being checked
  reg        host_refused_pending;   // refused write waiting for the log

  initial begin
    req_meta   = 1'b0;
    req_sync   = 1'b0;
    ack_toggle = 1'b0;
    ack_error  = 1'b0;
    ack_data   = 32'd0;
  end

  always @(posedge clk) begin
    req_meta <= spi_req_toggle;
    req_sync <= req_meta;
  end

  always @(posedge clk)
    if (rst) begin
      access_active <= 1'b0;
      access_step   <= 2'd0;
      if (req_sync != ack_toggle) begin
        ack_toggle <= req_sync;
        ack_error  <= 1'b1;
        ack_data   <= 32'd0;
      end
    end else if (!access_active) begin
      if (req_sync != ack_toggle && !load_busy) begin
        access_active <= 1'b1;
        access_step   <= 2'd0;
        access_toggle <= req_sync;
        access_write  <= spi_req_write;
        access_addr   <= spi_req_addr;
        access_data   <= spi_req_data;
      end
    end else if (access_step != 2'd2) begin
      access_step <= access_step + 2'd1;
    end else if (!host_refused_pending) begin
      access_active <= 1'b0;
      ack_toggle    <= access_toggle;
      ack_error     <= 1'b0;
      ack_data      <= access_write ? 32'd0 : read_value;
    end

  wire do_write = access_active && access_step == 2'd0 && access_write;

  wire       link_space  = access_addr[15:7] == 9'b0000_0001_0;
  wire [2:0] access_link = access_addr[6:4];
  wire [3:0] access_reg  = access_addr[3:0];
  wire       dl_space    = HAS_DOWNLINKS && access_addr[15:5] == 11'b0000_0010_000;
  wire       access_dl   = access_addr[4];
  wire [1:0] dl_select   = (do_write && dl_space) ? 2'd1 << access_dl : 2'd0;

  // WRITE DECODE
  wire write_control     = do_write && access_addr == ADDR_CONTROL;
  wire write_irq_status  = do_write && access_addr == ADDR_IRQ_STATUS;
  wire write_irq_enable  = do_write && access_addr == ADDR_IRQ_ENABLE;
  wire write_log_count   = do_write && access_addr == ADDR_LOG_COUNT;
  wire write_log_pop     = do_write && access_addr == ADDR_LOG_POP;
  wire write_mb_addr     = do_write && access_addr == ADDR_MB_ADDR;
  wire write_mb_data_lo  = do_write && access_addr == ADDR_MB_DATA_LO;
  wire write_mb_data_hi  = do_write && access_addr == ADDR_MB_DATA_HI;
  wire write_mb_control  = do_write && access_addr == ADDR_MB_CONTROL;
  wire write_remap_control = do_write && access_addr == ADDR_REMAP_CONTROL;
  wire write_remap_policy  = do_write && access_addr == ADDR_REMAP_POLICY;
  wire remap_space         = access_addr[15:4] == 12'h004;
  wire write_remap_entry   = do_write && remap_space;
  wire write_trim_phase    = do_write && access_addr == ADDR_TRIM_PHASE;
  wire write_trim_delay    = do_write && access_addr == ADDR_TRIM_DELAY;
  wire write_test_control  = do_write && access_addr == ADDR_TEST_CONTROL;
  wire write_test_first    = do_write && access_addr == ADDR_TEST_FIRST;
  wire write_test_last     = do_write && access_addr == ADDR_TEST_LAST;
  wire write_test_seed     = do_write && access_addr == ADDR_TEST_SEED;

  wire [7:0] link_select        = (do_write && link_space) ? 8'd1 << access_link : 8'd0;
  wire [7:0] write_link_control = access_reg == LINK_CONTROL ? link_select : 8'd0;
  wire [7:0] write_port_address = access_reg == PORT_ADDRESS ? link_select : 8'd0;
  wire [7:0] write_window_base  = access_reg == WINDOW_BASE  ? link_select : 8'd0;
  wire [7:0] write_window_limit = access_reg == WINDOW_LIMIT ? link_select : 8'd0;

  function [7:0] saturate8(input [7:0] count);
    saturate8 = count == 8'hFF ? count : count + 8'd1;
  endfunction

  // LOCK SYNCHRONIZERS
  reg pll1_meta;
  reg pll1_sync;
  reg pll2_meta;
  reg pll2_sync;

  always @(posedge clk) begin
    pll1_meta <= pll1_lock;
    pll1_sync <= pll1_meta;
    pll2_meta <= pll2_lock;
    pll2_sync <= pll2_meta;
  end

  // REFUSAL RULES
  // A refused write has no other effect and is logged as kind 8.
  reg  release_request;                 // REMAP_CONTROL bit 1 as written
  wire trim_busy      = trim_phase_busy || trim_delay_busy;
  wire bring_up_busy  = release_request || init_running || test_busy || trim_busy;
  wire trim_refused   = bring_up_busy;
  wire phase_refused  = write_trim_phase && (trim_refused || access_data[5:0] > PHASE_LAST);
  wire delay_refused  = write_trim_delay && trim_refused;
  wire test_request   = write_test_control && (access_data[0] || access_data[1]);
  wire test_refused   = test_request && (bring_up_busy || (access_data[0] && access_data[1]) ||
                                         (access_data[1] && test_first > test_last));
  wire reinit_refused = write_control && access_data[2] && bring_up_busy;
  wire mb_refused_busy;
  wire host_refused   = phase_refused || delay_refused || test_refused || reinit_refused ||
                        mb_refused_busy;

  // CONTROL
  wire control_taken = write_control && !reinit_refused;

  always @(posedge clk)
    if (rst) begin
      soft_reset    <= 1'b0;
      scrub_disable <= 1'b0;
      reinit_start  <= 1'b0;
    end else begin
      soft_reset   <= control_taken && access_data[0];
      reinit_start <= control_taken && access_data[2];
      if (control_taken)
        scrub_disable <= access_data[1];
    end

  // TRIMS AND TEST ENGINE
  // The trims read back from the hardware, so only the write pulses are here.
  always @(posedge clk)
    if (rst) begin
      trim_phase_write <= 1'b0;
      trim_phase_value <= 6'd0;
      trim_delay_write <= 1'b0;
      trim_delay_value <= 7'd0;
      test_start       <= 1'b0;
      test_pattern     <= 1'b0;
      test_first       <= 20'd0;
      test_last        <= 20'hFFFFF;
      test_seed        <= 32'd0;
    end else begin
      trim_phase_write <= write_trim_phase && !phase_refused;
      trim_delay_write <= write_trim_delay && !delay_refused;
      test_start       <= test_request && !test_refused;
      if (write_trim_phase)
        trim_phase_value <= access_data[5:0];
      if (write_trim_delay)
        trim_delay_value <= access_data[6:0];
      if (test_request && !test_refused)
        test_pattern <= access_data[1];
      if (write_test_first)
        test_first <= access_data[19:0];
      if (write_test_last)
        test_last <= access_data[19:0];
      if (write_test_seed)
        test_seed <= access_data;
    end

  wire test_failed = test_fail_dq != 72'd0 || test_fail_addr != 20'd0 || test_fail_control != 11'd0;

  // EDAC COUNTERS
  reg [31:0] edac_corrected;
  reg [31:0] edac_uncorrectable;

  wire evt_corrected     = evt_valid && evt_status == 2'd1;
  wire evt_uncorrectable = evt_valid && evt_status == 2'd2;

  always @(posedge clk)
    if (rst) begin
      edac_corrected     <= 32'd0;
      edac_uncorrectable <= 32'd0;
    end else begin
      if (evt_corrected && edac_corrected != 32'hFFFF_FFFF)
        edac_corrected <= edac_corrected + 32'd1;
      if (evt_uncorrectable && edac_uncorrectable != 32'hFFFF_FFFF)
        edac_uncorrectable <= edac_uncorrectable + 32'd1;
    end

  // BUFFER EDAC COUNTERS
  // The slots' counts are summed into a register first, so the 32-bit adds
  // see only seven bits. A counter stops adding at 0xFFFFFFC0 because up to
  // 64 upsets can arrive in one cycle.
  reg [31:0] buffer_corrected;
  reg [31:0] buffer_uncorrectable;
  reg [6:0]  buffer_corrected_now;
  reg [6:0]  buffer_uncorrectable_now;
  reg [6:0]  buffer_corrected_sum;
  reg [6:0]  buffer_uncorrectable_sum;
  integer    buffer_slot;

  always @* begin
    buffer_corrected_sum     = 7'd0;
    buffer_uncorrectable_sum = 7'd0;
    for (buffer_slot = 0; buffer_slot < SLOTS; buffer_slot = buffer_slot + 1) begin
      buffer_corrected_sum     = buffer_corrected_sum + {3'd0, evt_buffer_corrected[4*buffer_slot +: 4]};
      buffer_uncorrectable_sum = buffer_uncorrectable_sum + {3'd0, evt_buffer_uncorrectable[4*buffer_slot +: 4]};
    end
  end

  always @(posedge clk)
    if (rst) begin
      buffer_corrected_now     <= 7'd0;
      buffer_uncorrectable_now <= 7'd0;
      buffer_corrected         <= 32'd0;
      buffer_uncorrectable     <= 32'd0;
    end else begin
      buffer_corrected_now     <= buffer_corrected_sum;
      buffer_uncorrectable_now <= buffer_uncorrectable_sum;
      if (buffer_corrected < 32'hFFFF_FFC0)
        buffer_corrected <= buffer_corrected + {25'd0, buffer_corrected_now};
      if (buffer_uncorrectable < 32'hFFFF_FFC0)
        buffer_uncorrectable <= buffer_uncorrectable + {25'd0, buffer_uncorrectable_now};
    end

  // A slot reports a whole packet that its link discarded at a drop with
  // evt_drop and evt_header_discard together. It is counted in LINK_STATUS and
  // neither logged nor counted as either event.
  wire [7:0] lost_packet_q  = evt_drop_q & evt_header_discard_q;
  wire [7:0] partial_drop_q = evt_drop_q & ~evt_header_discard_q;
  wire [7:0] header_q       = evt_header_discard_q & ~evt_drop_q;

  // ERROR LOG
  // Decoder events take the log first. A dropped partial packet waits in
  // drop_pending for a cycle without one, so no event is lost to a collision.
  // Refusals for want of a spare wait in a queue in the same way, and go
  // ahead of the drops. Copies and reserve refusals come on the event port
  // and never wait.
  wire        evt_refused   = evt_valid && evt_status == 2'd3;
  wire        copy_event    = evt_valid && evt_copy;
  wire        evt_logged    = (evt_valid && evt_status != 2'd0) || copy_event;
  reg  [7:0]  drop_pending;
  reg  [2:0]  drop_link;
  wire        refusal_pending;
  wire [19:0] refusal_addr;
  wire [4:0]  refusal_requester;
  wire        host_push    = !evt_logged && host_refused_pending;
  wire        refusal_push = !evt_logged && !host_refused_pending && refusal_pending;
  wire        drop_push    = !evt_logged && !host_refused_pending && !refusal_pending &&
                             drop_pending != 8'd0;
  wire        log_push     = evt_logged || host_push || refusal_push || drop_push;

  // A refused host write waits in its own register and goes ahead of the
  // refusal queue and the drops. Its access is not acknowledged until it is
  // logged, so a second one never finds the register full.
  reg  [15:0] host_refused_addr;
  reg  [31:0] host_refused_data;

  always @(posedge clk)
    if (rst)
      host_refused_pending <= 1'b0;
    else if (host_refused)
      host_refused_pending <= 1'b1;
    else if (host_push)
      host_refused_pending <= 1'b0;

  always @(posedge clk)
    if (host_refused) begin
      host_refused_addr <= access_addr;
      host_refused_data <= access_data;
    end

  // entry: {LOG_DETAIL, LOG_ENTRY}
  reg  [3:0]  evt_kind;
  reg  [63:0] log_entry;

  always @* begin
    if (copy_event)
      evt_kind = evt_status == 2'd2 ? KIND_COPY_BAD : KIND_REMAPPED;
    else if (evt_refused)
      evt_kind = KIND_RESERVE_REFUSED;
    else
      evt_kind = {2'd0, evt_status};

    if (copy_event)
      log_entry = {7'd0, evt_retire[4], evt_retire[4] ? evt_retire[3:0] : 4'd0, evt_spare,
                   8'd0, 3'd0, evt_requester, evt_kind, evt_syndrome, evt_addr};
    else if (evt_logged)
      log_entry = {16'd0, evt_refused ? 8'd0 : evt_slots, 3'd0, evt_requester, evt_kind,
                   evt_refused ? 8'd0 : evt_syndrome, evt_addr};
    else if (host_refused_pending)
      log_entry = {host_refused_data, KIND_HOST_REFUSED, 12'd0, host_refused_addr};
    else if (refusal_pending)
      log_entry = {27'd0, refusal_requester, KIND_REMAP_REFUSED, 8'd0, refusal_addr};
    else
      log_entry = {29'd0, drop_link, KIND_DROP, 8'd0, 20'd0};
  end

  wire [63:0] log_head;
  wire [4:0]  log_count;
  wire        log_overflow;

  integer bit_index;
  always @* begin
    drop_link = 3'd0;
    for (bit_index = SLOTS - 1; bit_index >= 0; bit_index = bit_index - 1)
      if (drop_pending[bit_index])
        drop_link = bit_index[2:0];
  end

  always @(posedge clk)
    if (rst)
      drop_pending <= 8'd0;
    else
      drop_pending <= (drop_pending & ~({7'd0, drop_push} << drop_link)) | partial_drop_q;

  // REFUSAL QUEUE
  // A refusal that finds the queue full is counted in REMAP_LOG_LOST. It is
  // still counted in REMAP_STATUS and raises its interrupt.
  reg  [24:0] refusal_queue [0:3];   // {requester, address}
  reg  [1:0]  refusal_head;
  reg  [1:0]  refusal_tail;
  reg  [2:0]  refusal_count;
  reg  [15:0] remap_log_lost;
  wire        refusal_full  = refusal_count[2];
  wire        refusal_store = remap_refused && (!refusal_full || refusal_push);

  assign refusal_pending   = refusal_count != 3'd0;
  assign refusal_addr      = refusal_queue[refusal_head][19:0];
  assign refusal_requester = refusal_queue[refusal_head][24:20];

  always @(posedge clk)
    if (refusal_store)
      refusal_queue[refusal_tail] <= {remap_refused_requester, remap_refused_addr};

  always @(posedge clk)
    if (rst) begin
      refusal_head   <= 2'd0;
      refusal_tail   <= 2'd0;
      refusal_count  <= 3'd0;
      remap_log_lost <= 16'd0;
    end else begin
      if (refusal_store)
        refusal_tail <= refusal_tail + 2'd1;
      if (refusal_push)
        refusal_head <= refusal_head + 2'd1;
      if (refusal_store && !refusal_push)
        refusal_count <= refusal_count + 3'd1;
      else if (refusal_push && !refusal_store)
        refusal_count <= refusal_count - 3'd1;
      if (remap_refused && !refusal_store && remap_log_lost != 16'hFFFF)
        remap_log_lost <= remap_log_lost + 16'd1;
    end

  swb_host_log u_log (
    .clk            (clk),
    .rst            (rst),
    .push           (log_push),
    .push_entry     (log_entry),
    .pop            (write_log_pop),
    .head           (log_head),
    .count          (log_count),
    .overflow       (log_overflow),
    .overflow_clear (write_log_count && access_data[31])
  );

  wire [31:0] log_first  = log_count == 5'd0 ? 32'd0 : log_head[31:0];
  wire [31:0] log_detail = log_count == 5'd0 ? 32'd0 : log_head[63:32];

  // MAILBOX
  // A start on a word of the reserve makes no access and is done at once.
  reg mb_busy;
  reg mb_done_flag;
  reg mb_err_flag;
  reg mb_refused;

  // A start while the test engine is busy is refused like one on the reserve,
  // and logged as well.
  wire mb_request = !mb_busy && write_mb_control && (access_data[8] || access_data[9]);
  wire mb_start   = mb_request && !test_busy;
  wire mb_reserve = &mb_addr[19:9];

  assign mb_refused_busy = mb_request && test_busy;

  always @(posedge clk)
    if (rst) begin
      mb_valid     <= 1'b0;
      mb_write     <= 1'b0;
      mb_addr      <= 20'd0;
      mb_mask      <= 8'd0;
      mb_data      <= 64'd0;
      mb_busy      <= 1'b0;
      mb_done_flag <= 1'b0;
      mb_err_flag  <= 1'b0;
      mb_refused   <= 1'b0;
    end else begin
      if (!mb_busy) begin
        if (write_mb_addr)
          mb_addr <= access_data[19:0];
        if (write_mb_data_lo)
          mb_data[31:0] <= access_data;
        if (write_mb_data_hi)
          mb_data[63:32] <= access_data;
        if (write_mb_control && !mb_refused_busy)
          mb_mask <= access_data[7:0];
        if (mb_start) begin
          mb_valid     <= !mb_reserve;
          mb_write     <= access_data[8];
          mb_busy      <= !mb_reserve;
          mb_done_flag <= mb_reserve;
          mb_err_flag  <= 1'b0;
          mb_refused   <= mb_reserve;
        end
        if (mb_refused_busy) begin
          mb_done_flag <= 1'b1;
          mb_err_flag  <= 1'b0;
          mb_refused   <= 1'b1;
        end
      end

      if (mb_valid && mb_ready)
        mb_valid <= 1'b0;

      if (mb_busy && mb_done) begin
        mb_busy      <= 1'b0;
        mb_done_flag <= 1'b1;
        mb_err_flag  <= mb_err;
        if (!mb_write)
          mb_data <= mb_rdata;
      end
    end

  // INTERRUPTS
  // IRQ_STATUS bit 2 follows the log level, so it stays set until the log is
  // empty and a write of one to it has no effect.
  localparam [26:0] IRQ_BITS = HAS_DOWNLINKS ? 27'h73FFF0B : 27'h700FF0B;

  wire        mb_finished = (mb_busy && mb_done) || (mb_start && mb_reserve) || mb_refused_busy;
  wire        irq_remapped = copy_event;
  wire        irq_refused  = remap_refused || evt_refused;
  wire        irq_copy_bad = copy_event && evt_uncorrectable;

  reg  [26:0] irq_sticky;
  reg  [26:0] irq_enable;
  wire [26:0] irq_status = {irq_sticky[26:8], 4'd0, irq_sticky[3], log_count != 5'd0, irq_sticky[1:0]};
  wire [26:0] irq_set    = {irq_copy_bad, irq_refused, irq_remapped,
                            2'd0, dl_evt_error[1], dl_evt_early[1], dl_evt_done[1],
                            dl_evt_error[0], dl_evt_early[0], dl_evt_done[0],
                            link_lost_q, 4'd0, mb_finished, 1'b0, evt_uncorrectable, evt_corrected};
  wire [26:0] irq_clear  = write_irq_status ? access_data[26:0] : 27'd0;

  always @(posedge clk)
    if (rst) begin
      irq_sticky <= 27'd0;
      irq_enable <= 27'd0;
    end else begin
      irq_sticky <= ((irq_sticky & ~irq_clear) | irq_set) & IRQ_BITS;
      if (write_irq_enable)
        irq_enable <= access_data[26:0] & (IRQ_BITS | 27'h4);
    end

  // DOWNLINK REGISTERS
  reg [39:0] dl_base_word;
  reg [47:0] dl_length_q;

  always @(posedge clk)
    if (rst) begin
      dl_start       <= 2'd0;
      dl_stop        <= 2'd0;
      dl_stop_enable <= 2'd0;
      dl_base_word   <= 40'd0;
      dl_length_q    <= 48'd0;
    end else begin
      dl_start <= 2'd0;
      dl_stop  <= 2'd0;
      if (dl_select != 2'd0 && access_reg == DL_CONTROL) begin
        dl_start[access_dl]       <= access_data[0];
        dl_stop[access_dl]        <= access_data[1];
        dl_stop_enable[access_dl] <= access_data[2];
      end
      if (dl_select != 2'd0 && access_reg == DL_BASE)
        dl_base_word[access_dl*20 +: 20] <= access_data[22:3];
      if (dl_select != 2'd0 && access_reg == DL_LENGTH)
        dl_length_q[access_dl*24 +: 24] <= access_data[23:0];
    end

  assign dl_base   = {dl_base_word[39:20], 3'd0, dl_base_word[19:0], 3'd0};
  assign dl_length = dl_length_q;

  reg [31:0] dl_value;
  always @* begin
    case (access_reg)
      DL_CONTROL: dl_value = {29'd0, dl_stop_enable[access_dl], 2'd0};
      DL_STATUS:  dl_value = {26'd0, dl_refused[access_dl], dl_format_error[access_dl], dl_error[access_dl],
                              dl_early[access_dl], dl_done[access_dl], dl_busy[access_dl]};
      DL_BASE:    dl_value = {9'd0, dl_base_word[access_dl*20 +: 20], 3'd0};
      DL_LENGTH:  dl_value = {8'd0, dl_length_q[access_dl*24 +: 24]};
      DL_FRAMES:  dl_value = dl_frames[access_dl*32 +: 32];
      default:    dl_value = 32'd0;
    endcase
  end

  initial begin
    irq_active = 1'b0;
    irq_n      = 1'b1;
  end

  always @(posedge clk or posedge rst)
    if (rst) begin
      irq_active <= 1'b0;
      irq_n      <= 1'b1;
    end else begin
      irq_active <= (irq_status & irq_enable) != 27'd0;
      irq_n      <= (irq_status & irq_enable) == 27'd0;
    end

  // LINK AND PORT REGISTERS
  reg [95:0]  window_base_page;         // bits 23:12 of each window address
  reg [95:0]  window_limit_page;
  reg [255:0] link_errors;
  reg [255:0] port_packets;
  reg [255:0] port_errors;
  reg [63:0]  lost_packets;

  genvar link;
  generate
    for (link = 0; link < SLOTS; link = link + 1) begin : g_link
      always @(posedge clk)
        if (rst) begin
          link_enable[link]                 <= 1'b1;
          slot_reset[link]                  <= 1'b0;
          port_address[link*8 +: 8]         <= 8'hFE;
          window_base_page[link*12 +: 12]   <= 12'h000;
          window_limit_page[link*12 +: 12]  <= RESERVE_PAGE;
        end else begin
          if (write_link_control[link]) begin
            link_enable[link] <= access_data[0];
            slot_reset[link]  <= access_data[1];
          end
          if (write_port_address[link])
            port_address[link*8 +: 8] <= access_data[7:0];
          if (write_window_base[link])
            window_base_page[link*12 +: 12] <= access_data[23:12];
          if (write_window_limit[link])
            window_limit_page[link*12 +: 12] <= access_data[23] ? RESERVE_PAGE : access_data[23:12];
        end

      assign window_base[link*24 +: 24]  = {window_base_page[link*12 +: 12], 12'h000};
      assign window_limit[link*24 +: 24] = {window_limit_page[link*12 +: 12], 12'h000};

      // counters
      always @(posedge clk)
        if (rst) begin
          link_errors[link*32 +: 32]  <= 32'd0;
          port_packets[link*32 +: 32] <= 32'd0;
          port_errors[link*32 +: 32]  <= 32'd0;
          lost_packets[link*8 +: 8]   <= 8'd0;
        end else begin
          if (link_error_q[link*4 + 0])
            link_errors[link*32 + 0 +: 8] <= saturate8(link_errors[link*32 + 0 +: 8]);
          if (link_error_q[link*4 + 1])
            link_errors[link*32 + 8 +: 8] <= saturate8(link_errors[link*32 + 8 +: 8]);
          if (link_error_q[link*4 + 2])
            link_errors[link*32 + 16 +: 8] <= saturate8(link_errors[link*32 + 16 +: 8]);
          if (link_error_q[link*4 + 3])
            link_errors[link*32 + 24 +: 8] <= saturate8(link_errors[link*32 + 24 +: 8]);

          if (evt_packet_q[link])
            port_packets[link*32 +: 32] <= port_packets[link*32 +: 32] + 32'd1;

          if (header_q[link])
            port_errors[link*32 + 0 +: 8] <= saturate8(port_errors[link*32 + 0 +: 8]);
          if (evt_crc_error_q[link])
            port_errors[link*32 + 8 +: 8] <= saturate8(port_errors[link*32 + 8 +: 8]);
          if (evt_length_error_q[link])
            port_errors[link*32 + 16 +: 8] <= saturate8(port_errors[link*32 + 16 +: 8]);
          if (partial_drop_q[link])
            port_errors[link*32 + 24 +: 8] <= saturate8(port_errors[link*32 + 24 +: 8]);
          if (lost_packet_q[link])
            lost_packets[link*8 +: 8] <= saturate8(lost_packets[link*8 +: 8]);
        end
    end
  endgenerate

  // REMAP REGISTERS
  reg [7:0] refusals;

  // The release is stored as written but reaches the links and downlinks
  // only with memory_valid, so a release during a re-initialisation waits
  // for its last word.
  initial begin
    release_request = 1'b0;
    links_released  = 1'b0;
  end

  always @(posedge clk)
    if (rst_dev) begin
      release_request <= 1'b0;
      links_released  <= 1'b0;
    end else begin
      if (write_remap_control && access_data[1])
        release_request <= 1'b1;
      links_released <= release_request && memory_valid;
    end

  always @(posedge clk)
    if (rst) begin
      remap_enable <= 1'b0;
      remap_policy <= POLICY_RESET;
      remap_clear  <= 1'b0;
      refusals     <= 8'd0;
    end else begin
      remap_clear <= write_remap_control && !access_data[0];
      if (write_remap_control)
        remap_enable <= access_data[0];
      if (write_remap_policy)
        remap_policy <= access_data[19:0] & POLICY_BITS;
      if (remap_refused)
        refusals <= saturate8(refusals);
    end

  // TABLE VIEW
  // The table comes from the scheduler's flip-flops across the device and is
  // registered here once, like the slot status.
  reg [351:0] table_q;
  reg         pending_q;
  reg         active_q;
  reg         commit_q;
  reg [4:0]   in_use_count;
  reg [4:0]   retired_count;
  reg [4:0]   in_use_sum;
  reg [4:0]   retired_sum;
  integer     spare;

  always @* begin
    in_use_sum  = 5'd0;
    retired_sum = 5'd0;
    for (spare = 0; spare < 16; spare = spare + 1) begin
      in_use_sum  = in_use_sum + {4'd0, table_q[22*spare + 20 +: 2] == SPARE_IN_USE};
      retired_sum = retired_sum + {4'd0, table_q[22*spare + 20 +: 2] == SPARE_RETIRED};
    end
  end

  always @(posedge clk) begin
    table_q       <= remap_table;
    pending_q     <= !rst && remap_pending;
    active_q      <= !rst && copy_active;
    commit_q      <= !rst && copy_commit;
    in_use_count  <= in_use_sum;
    retired_count <= retired_sum;
  end

  wire        no_spare_free = in_use_count + retired_count == 5'd16;
  wire [31:0] remap_status  = {refusals, 6'd0, no_spare_free, pending_q || active_q,
                               3'd0, retired_count, 3'd0, in_use_count};

  // ENTRY MULTIPLEXER
  // A REMAP_ENTRY write borrows the read multiplexer to compare its word with
  // every entry in turn, and new accesses wait until the load is decided.
  reg [4:0]  scan_count;
  reg        duplicate;
  reg        copy_seen;
  reg [21:0] entry_q;

  wire [3:0] entry_index = load_busy ? scan_count[3:0] : access_addr[3:0];

  always @(posedge clk)
    entry_q <= table_q[22*entry_index +: 22];

  wire load_reserve = &remap_load_addr[19:9];
  wire load_taken   = init_done && !release_request && !copy_seen && !pending_q && !active_q &&
                      !(remap_load_state == SPARE_IN_USE && (load_reserve || duplicate));

  always @(posedge clk)
    if (rst) begin
      load_busy        <= 1'b0;
      remap_load       <= 1'b0;
      remap_load_index <= 4'd0;
      remap_load_state <= SPARE_FREE;
      remap_load_addr  <= 20'd0;
      scan_count       <= 5'd0;
      duplicate        <= 1'b0;
      copy_seen        <= 1'b0;
    end else begin
      remap_load <= 1'b0;
      if (write_remap_entry) begin
        load_busy        <= 1'b1;
        remap_load_index <= access_addr[3:0];
        remap_load_state <= access_data[30] ? SPARE_RETIRED : access_data[31] ? SPARE_IN_USE : SPARE_FREE;
        remap_load_addr  <= access_data[31:30] == 2'b00 ? 20'd0 : access_data[19:0];
        scan_count       <= 5'd0;
        duplicate        <= 1'b0;
        copy_seen        <= 1'b0;
      end else if (load_busy) begin
        scan_count <= scan_count + 5'd1;
        copy_seen  <= copy_seen || pending_q || active_q || commit_q;
        if (scan_count != 5'd0 && scan_count <= 5'd16 && scan_count[3:0] - 4'd1 != remap_load_index &&
            entry_q[21:20] == SPARE_IN_USE && entry_q[19:0] == remap_load_addr)
          duplicate <= 1'b1;
        if (scan_count == 5'd17) begin
          load_busy  <= 1'b0;
          remap_load <= load_taken;
        end
      end
    end

  // READ MULTIPLEXER
  reg [31:0] link_value;
  reg [31:0] global_value;

  always @* begin
    case (access_reg)
      LINK_CONTROL: link_value = {30'd0, slot_reset[access_link], link_enable[access_link]};
      LINK_STATUS:  link_value = {16'd0, lost_packets[access_link*8 +: 8], 4'd0,
                                  link_fast_q[access_link], link_state_q[access_link*3 +: 3]};
      LINK_ERRORS:  link_value = link_errors[access_link*32 +: 32];
      PORT_ADDRESS: link_value = {24'd0, port_address[access_link*8 +: 8]};
      WINDOW_BASE:  link_value = {8'd0, window_base_page[access_link*12 +: 12], 12'h000};
      WINDOW_LIMIT: link_value = {8'd0, window_limit_page[access_link*12 +: 12], 12'h000};
      PORT_PACKETS: link_value = port_packets[access_link*32 +: 32];
      PORT_ERRORS:  link_value = port_errors[access_link*32 +: 32];
      default:      link_value = 32'd0;
    endcase

    case (access_addr)
      ADDR_ID:                 global_value = ID_VALUE;
      ADDR_CONTROL:            global_value = {30'd0, scrub_disable, 1'b0};
      ADDR_STATUS:             global_value = {25'd0, trim_busy, test_busy, init_running, memory_valid,
                                               pll2_sync, pll1_sync, init_done};
      ADDR_IRQ_STATUS:         global_value = {5'd0, irq_status};
      ADDR_IRQ_ENABLE:         global_value = {5'd0, irq_enable};
      ADDR_EDAC_CORRECTED:     global_value = edac_corrected;
      ADDR_EDAC_UNCORRECTABLE: global_value = edac_uncorrectable;
      ADDR_SCRUB_PASSES:       global_value = scrub_passes;
      ADDR_SCRUB_POSITION:     global_value = {12'd0, scrub_position};
      ADDR_BUFFER_CORRECTED:   global_value = buffer_corrected;
      ADDR_BUFFER_UNCORRECTABLE: global_value = buffer_uncorrectable;
      ADDR_FIX_DROPPED:        global_value = {16'd0, fix_dropped};
      ADDR_LOG_COUNT:          global_value = {log_overflow, 26'd0, log_count};
      ADDR_LOG_ENTRY:          global_value = log_first;
      ADDR_LOG_DETAIL:         global_value = log_detail;
      ADDR_MB_ADDR:            global_value = {12'd0, mb_addr};
      ADDR_MB_DATA_LO:         global_value = mb_data[31:0];
      ADDR_MB_DATA_HI:         global_value = mb_data[63:32];
      ADDR_MB_CONTROL:         global_value = {12'd0, mb_refused, mb_err_flag, mb_done_flag, mb_busy, 8'd0, mb_mask};
      ADDR_REMAP_CONTROL:      global_value = {30'd0, release_request, remap_enable};
      ADDR_REMAP_POLICY:       global_value = {12'd0, remap_policy};
      ADDR_REMAP_STATUS:       global_value = remap_status;
      ADDR_REMAP_LOG_LOST:     global_value = {16'd0, remap_log_lost};
      ADDR_TRIM_PHASE:         global_value = {trim_phase_busy, 25'd0, trim_phase};
      ADDR_TRIM_DELAY:         global_value = {trim_delay_busy, 24'd0, trim_delay};
      ADDR_TEST_CONTROL:       global_value = {15'd0, test_failed, 7'd0, test_busy, 6'd0,
                                               test_pattern_done, test_line_done};
      ADDR_TEST_FIRST:         global_value = {12'd0, test_first};
      ADDR_TEST_LAST:          global_value = {12'd0, test_last};
      ADDR_TEST_SEED:          global_value = test_seed;
      ADDR_TEST_MISMATCH:      global_value = test_mismatch;
      ADDR_FAIL_DQ_LO:         global_value = test_fail_dq[31:0];
      ADDR_FAIL_DQ_HI:         global_value = test_fail_dq[63:32];
      ADDR_FAIL_CHECK:         global_value = {24'd0, test_fail_dq[71:64]};
      ADDR_FAIL_ADDR:          global_value = {12'd0, test_fail_addr};
      ADDR_FAIL_CONTROL:       global_value = {21'd0, test_fail_control};
      default:                 global_value = 32'd0;
    endcase
  end

  // The read multiplexer takes two cycles: each register space is selected
  // into its own register first, then one of them is taken.
  reg [31:0] link_value_q;
  reg [31:0] dl_value_q;
  reg [31:0] global_value_q;
  reg        link_space_q;
  reg        dl_space_q;
  reg        remap_space_q;

  wire [31:0] entry_value = {entry_q[21:20] == SPARE_IN_USE, entry_q[21:20] == SPARE_RETIRED,
                             10'd0, entry_q[19:0]};

  always @(posedge clk) begin
    link_value_q   <= link_value;
    dl_value_q     <= dl_value;
    global_value_q <= global_value;
    link_space_q   <= link_space;
    dl_space_q     <= dl_space;
    remap_space_q  <= remap_space;
    read_value     <= link_space_q ? link_value_q : dl_space_q ? dl_value_q :
                      remap_space_q ? entry_value : global_value_q;
  end

endmodule
