`timescale 1ps/1ps

module tb_host;

  // CLOCKS AND RESET PINS
  localparam integer OSC_HALF  = 20000;
  localparam integer SCK_HALF  = 25000;      // 20 MHz
  localparam integer CS_SETUP  = 25000;      // minimum chip-select setup
  localparam integer CS_HOLD   = 25000;
  localparam integer FRAME_GAP = 150000;     // last rising edge to next rising edge 1 is 225 ns

  // rst_n and spi_cs_n start with an edge so that the asynchronous resets
  // act in simulation as they do from configuration.
  reg clk_osc = 1'b0;
  reg rst_n   = 1'b1;

  initial #1000 rst_n = 1'b0;

  always #(OSC_HALF) clk_osc = !clk_osc;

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
  reg  sched_idle = 1'b1;
  wire       trim_phase_write;
  wire [5:0] trim_phase_value;
  wire [5:0] trim_phase;
  wire       trim_phase_busy;

  swb_clkrst #(.SRAM_CLK_PHASE(23)) u_clkrst (
    .clk_osc       (clk_osc),
    .clk_osc_link  (clk_osc),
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
    .sched_idle    (sched_idle),
    .sched_quiesce (sched_quiesce),
    .trim_phase_write (trim_phase_write),
    .trim_phase_value (trim_phase_value),
    .trim_phase       (trim_phase),
    .trim_phase_busy  (trim_phase_busy)
  );

  // SRAM PINS
  // The pin block stands idle with its 72 DELAYFs, so that the DQ trim is
  // measured on the delays themselves. The bench drives sram_dq to time them.
  wire       trim_delay_write;
  wire [6:0] trim_delay_value;
  wire [6:0] trim_delay;
  wire       trim_delay_busy;
  wire [71:0] rd_word;
  wire [71:0] sram_dq;
  reg  [71:0] dq_drive = 72'd0;
  reg         dq_driving = 1'b0;

  assign sram_dq = dq_driving ? dq_drive : {72{1'bz}};

  swb_sram_io u_io (
    .clk              (clk_core),
    .clk_sram_out     (clk_sram_out),
    .rst_dev          (rst_dev),
    .rst_any          (rst_dev | rst_core),
    .trim_delay_write (trim_delay_write),
    .trim_delay_value (trim_delay_value),
    .trim_delay       (trim_delay),
    .trim_delay_busy  (trim_delay_busy),
    .acc_valid        (1'b0),
    .acc_write        (1'b0),
    .acc_addr         (20'd0),
    .acc_wdata        (72'd0),
    .rd_word          (rd_word),
    .sram_clk         (),
    .sram_a           (),
    .sram_bw_n        (),
    .sram_ce_n        (),
    .sram_we_n        (),
    .sram_adv         (),
    .sram_oe_n        (),
    .sram_dq          (sram_dq)
  );

  // The scheduler drains for 20 cycles after quiesce rises.
  integer drain = 0;
  always @(posedge clk_core)
    if (!sched_quiesce) begin
      drain      <= 0;
      sched_idle <= 1'b1;
    end else begin
      if (drain < 20)
        drain <= drain + 1;
      sched_idle <= drain >= 19;
    end

  // HOST UNDER TEST
  reg         spi_sck  = 1'b0;
  reg         spi_cs_n = 1'b0;

  initial #1000 spi_cs_n = 1'b1;
  reg         spi_mosi = 1'b0;
  wire        spi_miso;
  wire        irq_n;
  wire        scrub_disable;
  wire [7:0]  link_enable;
  wire [7:0]  slot_reset;
  wire [63:0] port_address;
  wire [191:0] window_base;
  wire [191:0] window_limit;

  reg         init_done = 1'b0;
  reg  [23:0] link_state = 24'd0;
  reg  [7:0]  link_fast = 8'd0;
  reg  [31:0] link_error = 32'd0;
  reg  [7:0]  link_lost = 8'd0;
  reg  [7:0]  evt_packet = 8'd0;
  reg  [7:0]  evt_header_discard = 8'd0;
  reg  [7:0]  evt_crc_error = 8'd0;
  reg  [7:0]  evt_length_error = 8'd0;
  reg  [7:0]  evt_drop = 8'd0;
  reg  [31:0] evt_buffer_corrected;
  reg  [31:0] evt_buffer_uncorrectable;

  // set after time zero, so the host's summing block sees a change
  initial #1 {evt_buffer_corrected, evt_buffer_uncorrectable} = 64'd0;
  reg         evt_valid = 1'b0;
  reg  [19:0] evt_addr = 20'd0;
  reg  [1:0]  evt_status = 2'd0;
  reg  [7:0]  evt_syndrome = 8'd0;
  reg  [4:0]  evt_requester = 5'd0;
  reg  [7:0]  evt_slots = 8'd0;
  reg         evt_copy = 1'b0;
  reg  [3:0]  evt_spare = 4'd0;
  reg  [4:0]  evt_retire = 5'd0;
  reg  [31:0] scrub_passes = 32'd0;
  reg  [19:0] scrub_position = 20'd0;

  wire        mb_valid;
  wire        mb_write;
  wire [19:0] mb_addr;
  wire [7:0]  mb_mask;
  wire [63:0] mb_data;
  reg         mb_ready = 1'b0;
  reg         mb_done = 1'b0;
  reg  [63:0] mb_rdata = 64'd0;
  reg         mb_err = 1'b0;

  wire        links_released;
  wire        remap_enable;
  wire [19:0] remap_policy;
  wire        remap_clear;
  wire        remap_load;
  wire [3:0]  remap_load_index;
  wire [1:0]  remap_load_state;
  wire [19:0] remap_load_addr;
  reg  [351:0] remap_table = 352'd0;
  reg         remap_pending = 1'b0;
  reg         copy_active = 1'b0;
  reg         copy_commit = 1'b0;
  reg         remap_refused = 1'b0;
  reg  [19:0] remap_refused_addr = 20'd0;
  reg  [4:0]  remap_refused_requester = 5'd0;

  // TEST ENGINE STAND-IN
  wire        test_start;
  wire        test_pattern;
  wire [19:0] test_first;
  wire [19:0] test_last;
  wire [31:0] test_seed;
  wire        reinit_start;
  reg         memory_valid = 1'b0;
  reg         init_running = 1'b0;
  reg         test_busy = 1'b0;
  reg         test_line_done = 1'b0;
  reg         test_pattern_done = 1'b0;
  reg  [71:0] test_fail_dq = 72'd0;
  reg  [19:0] test_fail_addr = 20'd0;
  reg  [10:0] test_fail_control = 11'd0;
  reg  [31:0] test_mismatch = 32'd0;

  swb_host #(.VARIANT("A")) u_host (
    .clk                (clk_core),
    .rst                (rst_core),
    .rst_dev            (rst_dev),
    .core_ready         (!rst_core && init_done),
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
    .fix_dropped        (16'd0),
    .dl_start           (),
    .dl_stop            (),
    .dl_stop_enable     (),
    .dl_base            (),
    .dl_length          (),
    .dl_busy            (2'd0),
    .dl_done            (2'd0),
    .dl_early           (2'd0),
    .dl_error           (2'd0),
    .dl_format_error    (2'd0),
    .dl_refused         (2'd0),
    .dl_frames          (64'd0),
    .dl_evt_done        (2'd0),
    .dl_evt_early       (2'd0),
    .dl_evt_error       (2'd0),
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

  // ENGINE PULSES
  integer test_starts = 0;
  integer reinit_starts = 0;
  reg     last_test_pattern;
  reg [19:0] last_test_first;
  reg [19:0] last_test_last;
  reg [31:0] last_test_seed;

  always @(posedge clk_core) begin
    if (test_start) begin
      test_starts = test_starts + 1;
      last_test_pattern = test_pattern;
      last_test_first   = test_first;
      last_test_last    = test_last;
      last_test_seed    = test_seed;
    end
    if (reinit_start)
      reinit_starts = reinit_starts + 1;
  end

  // CHECKING
  integer errors = 0;
  integer checks = 0;

  task automatic check(input condition, input [8*96-1:0] message);
    begin
      checks = checks + 1;
      if (!condition) begin
        errors = errors + 1;
        $display("ERROR %0t ns: %0s", $time / 1000, message);
      end
    end
  endtask

  // MAILBOX RESPONDER
  // Accepts a request three cycles after mb_valid and completes it ten cycles
  // later. The read data is the address repeated.
  reg        mb_next_err = 1'b0;
  integer    mb_delay = 10;
  integer    mb_requests = 0;
  reg        mb_last_write;
  reg [19:0] mb_last_addr;
  reg [7:0]  mb_last_mask;
  reg [63:0] mb_last_data;

  initial begin
    forever begin
      @(posedge clk_core);
      if (mb_valid && !rst_core) begin
        repeat (3) @(posedge clk_core);
        #1000 mb_ready = 1'b1;
        mb_last_write = mb_write;
        mb_last_addr  = mb_addr;
        mb_last_mask  = mb_mask;
        mb_last_data  = mb_data;
        mb_requests   = mb_requests + 1;
        @(posedge clk_core);
        #1000 mb_ready = 1'b0;
        repeat (mb_delay) @(posedge clk_core);
        #1000 mb_done = 1'b1;
        mb_rdata = {12'hABC, mb_last_addr, 12'hDEF, mb_last_addr};
        mb_err   = mb_next_err;
        @(posedge clk_core);
        #1000 mb_done = 1'b0;
        mb_err = 1'b0;
      end
    end
  end

  // REMAP TABLE
  // Stands in for the scheduler's table: loads are taken as they come, and
  // only the device reset clears it.
  integer loads = 0;
  integer clears = 0;

  always @(posedge clk_core) begin
    if (rst_dev)
      remap_table <= 352'd0;
    else if (remap_load) begin
      remap_table[22*remap_load_index +: 22] <= {remap_load_state, remap_load_addr};
      loads = loads + 1;
    end
    if (remap_clear)
      clears = clears + 1;
  end

  // READ BUDGET MONITOR
  // Counts clk_core cycles from the synchronized request to the acknowledge.
  integer seen_cycle = 0;
  integer cycle = 0;
  integer worst_cycles = 0;
  reg     last_req_sync = 1'b0;
  reg     last_ack = 1'b0;
  realtime ack_time = 0;

  always @(posedge clk_core) begin
    cycle = cycle + 1;
    if (u_host.req_sync != last_req_sync)
      seen_cycle = cycle;
    if (u_host.ack_toggle != last_ack) begin
      ack_time = $realtime;
      if (!rst_core && cycle - seen_cycle > worst_cycles)
        worst_cycles = cycle - seen_cycle;
    end
    last_req_sync = u_host.req_sync;
    last_ack      = u_host.ack_toggle;
  end

  // SPI MASTER
  realtime edge_time [1:64];
  reg  [7:0]  last_status;
  reg  [31:0] last_rdata;
  integer     frames = 0;
  integer     phase = 0;                  // extra delay before a frame, ps
  integer     stop_core_at_edge = 0;      // stops clk_core for 700 ns from this edge
  integer     lock_loss_at_edge = 0;      // drops PLL 1 lock at this edge

  task automatic frame(input [7:0] command, input [15:0] address, input [31:0] data);
    integer bits;
    integer k;
    reg [63:0] out_bits;
    reg [63:0] in_bits;
    begin
      bits     = command == 8'h02 ? 64 : 56;
      out_bits = command == 8'h02 ? {command, address, 40'd0} : {command, address, data, 8'd0};
      in_bits  = 64'd0;
      #(phase);
      spi_mosi = out_bits[63];
      spi_cs_n = 1'b0;
      #(CS_SETUP);
      for (k = 1; k <= bits; k = k + 1) begin
        spi_sck = 1'b1;
        edge_time[k] = $realtime;
        in_bits = {in_bits[62:0], spi_miso};
        if (k == stop_core_at_edge)
          fork
            begin
              force u_clkrst.clk_core = 1'b0;
              #700000 release u_clkrst.clk_core;
            end
          join_none
        if (k == lock_loss_at_edge)
          force u_clkrst.u_pll_core.LOCK = 1'b0;
        #(SCK_HALF);
        spi_sck = 1'b0;
        spi_mosi = k < 64 ? out_bits[63 - k] : 1'b0;
        #(SCK_HALF);
      end
      #(CS_HOLD - SCK_HALF);
      spi_cs_n = 1'b1;
      #(FRAME_GAP);
      last_status = bits == 64 ? in_bits[63:56] : in_bits[55:48];
      last_rdata  = in_bits[31:0];
      frames = frames + 1;
    end
  endtask

  function automatic status_ok(input [7:0] status);
    status_ok = status[7] == 1'b1 && status[6] == 1'b0 && status[5] == 1'b0 &&
                status[4:3] == 2'b00 && status[1:0] == 2'b00;
  endfunction

  task automatic reg_write(input [15:0] address, input [31:0] data);
    begin
      frame(8'h01, address, data);
      if (!status_ok(last_status))
        $display("ERROR %0t ns: write %h status %b", $time / 1000, address, last_status);
      check(status_ok(last_status), "write frame status");
    end
  endtask

  task automatic reg_read(input [15:0] address, output [31:0] data);
    begin
      frame(8'h02, address, 32'd0);
      if (!status_ok(last_status))
        $display("ERROR %0t ns: read %h status %b", $time / 1000, address, last_status);
      check(status_ok(last_status), "read frame status");
      data = last_rdata;
    end
  endtask

  task automatic expect_reg(input [15:0] address, input [31:0] expected);
    reg [31:0] value;
    begin
      reg_read(address, value);
      if (value !== expected)
        $display("ERROR %0t ns: register %h read %h, expected %h", $time / 1000, address, value, expected);
      check(value === expected, "register value");
    end
  endtask

  // A read of ID checks the frame that carries the status of the previous one.
  task automatic expect_status(input [7:0] expected, input [7:0] care);
    begin
      frame(8'h02, 16'h0000, 32'd0);
      if ((last_status & care) !== (expected & care))
        $display("ERROR %0t ns: status %b, expected %b under %b", $time / 1000, last_status, expected, care);
      check((last_status & care) === (expected & care), "status byte");
    end
  endtask

  // EVENT PULSES
  task automatic lost_pulse(input [7:0] value);
    begin
      @(negedge clk_core) link_lost = value;
      @(negedge clk_core) link_lost = 8'd0;
    end
  endtask

  task automatic decode_event(input [19:0] address, input [1:0] status, input [7:0] syndrome,
                              input [4:0] requester, input [7:0] slots);
    begin
      @(negedge clk_core);
      evt_valid = 1'b1;
      evt_addr = address;
      evt_status = status;
      evt_syndrome = syndrome;
      evt_requester = requester;
      evt_slots = slots;
      @(negedge clk_core);
      evt_valid = 1'b0;
    end
  endtask

  task automatic wait_core_ready;
    begin
      wait (!rst_core);
      repeat (4) @(posedge clk_core);
    end
  endtask

  // TESTS
  localparam [15:0] ID = 16'h0000, CONTROL = 16'h0001, STATUS = 16'h0002;
  localparam [15:0] IRQ_STATUS = 16'h0003, IRQ_ENABLE = 16'h0004;
  localparam [15:0] EDAC_CORRECTED = 16'h0010, EDAC_UNCORRECTABLE = 16'h0011;
  localparam [15:0] SCRUB_PASSES = 16'h0012, SCRUB_POSITION = 16'h0013;
  localparam [15:0] LOG_COUNT = 16'h0018, LOG_ENTRY = 16'h0019, LOG_DETAIL = 16'h001A, LOG_POP = 16'h001B;
  localparam [15:0] MB_ADDR = 16'h0020, MB_DATA_LO = 16'h0021, MB_DATA_HI = 16'h0022, MB_CONTROL = 16'h0023;
  localparam [15:0] REMAP_CONTROL = 16'h0030, REMAP_POLICY = 16'h0031, REMAP_STATUS = 16'h0032;
  localparam [15:0] REMAP_LOG_LOST = 16'h0033;
  localparam [15:0] REMAP_ENTRY = 16'h0040;

  function automatic [15:0] link_reg(input integer link, input integer register);
    link_reg = 16'h0100 + link * 16 + register;
  endfunction

  integer step;
  integer parity;
  integer parities_seen;
  integer offset;
  integer not_ready_frames = 0;
  reg        toggle_before;

  task automatic test_registers;
    integer i;
    begin
      $display("-- every register written and read back");
      expect_reg(ID, 32'h53574241);

      reg_write(CONTROL, 32'h0000_0002);
      check(scrub_disable === 1'b1, "scrub_disable set");
      expect_reg(CONTROL, 32'h0000_0002);
      reg_write(CONTROL, 32'h0000_0000);
      check(scrub_disable === 1'b0, "scrub_disable clear");
      expect_reg(CONTROL, 32'h0000_0000);

      expect_reg(STATUS, 32'h0000_000F);

      reg_write(IRQ_ENABLE, 32'hFFFF_FFFF);
      expect_reg(IRQ_ENABLE, 32'h0700_FF0F);
      reg_write(IRQ_ENABLE, 32'h0000_0000);
      expect_reg(IRQ_ENABLE, 32'h0000_0000);
      expect_reg(IRQ_STATUS, 32'h0000_0000);

      scrub_passes = 32'h1234_5678;
      scrub_position = 20'hABCDE;
      expect_reg(SCRUB_PASSES, 32'h1234_5678);
      expect_reg(SCRUB_POSITION, 32'h000A_BCDE);
      reg_write(SCRUB_PASSES, 32'hFFFF_FFFF);
      expect_reg(SCRUB_PASSES, 32'h1234_5678);

      reg_write(MB_ADDR, 32'hFFFF_FFFF);
      expect_reg(MB_ADDR, 32'h000F_FFFF);
      reg_write(MB_DATA_LO, 32'h0123_4567);
      expect_reg(MB_DATA_LO, 32'h0123_4567);
      reg_write(MB_DATA_HI, 32'h89AB_CDEF);
      expect_reg(MB_DATA_HI, 32'h89AB_CDEF);
      reg_write(MB_CONTROL, 32'h0000_00A5);
      expect_reg(MB_CONTROL, 32'h0000_00A5);

      for (i = 0; i < 8; i = i + 1) begin
        expect_reg(link_reg(i, 0), 32'h1);
        expect_reg(link_reg(i, 3), 32'hFE);
        expect_reg(link_reg(i, 4), 32'h0);
        expect_reg(link_reg(i, 5), 32'h007F_F000);
      end
      for (i = 0; i < 8; i = i + 1) begin
        reg_write(link_reg(i, 0), 32'h2 | (i & 1));
        reg_write(link_reg(i, 3), 32'h10 + i);
        reg_write(link_reg(i, 4), 32'h0001_0FFF + i * 32'h0001_0000);
        reg_write(link_reg(i, 5), 32'h0042_0123 + i * 32'h0001_0000);
      end
      for (i = 0; i < 8; i = i + 1) begin
        expect_reg(link_reg(i, 0), 32'h2 | (i & 1));
        expect_reg(link_reg(i, 3), 32'h10 + i);
        expect_reg(link_reg(i, 4), 32'h0001_0000 + i * 32'h0001_0000);
        expect_reg(link_reg(i, 5), 32'h0042_0000 + i * 32'h0001_0000);
        check(link_enable[i] === (i & 1), "link_enable output");
        check(slot_reset[i] === 1'b1, "slot_reset output");
        check(port_address[i*8 +: 8] === 8'h10 + i, "port_address output");
        check(window_base[i*24 +: 24] === 24'h01_0000 + i * 24'h01_0000, "window_base output");
        check(window_limit[i*24 +: 24] === 24'h42_0000 + i * 24'h01_0000, "window_limit output");
      end

      // window limit clamped below the reserve
      reg_write(link_reg(1, 5), 32'h0080_0000);
      expect_reg(link_reg(1, 5), 32'h007F_F000);
      reg_write(link_reg(1, 5), 32'h00FF_FFFF);
      expect_reg(link_reg(1, 5), 32'h007F_F000);
      check(window_limit[1*24 +: 24] === 24'h7F_F000, "window_limit output clamped");
      reg_write(link_reg(1, 5), 32'h007F_FFFF);
      expect_reg(link_reg(1, 5), 32'h007F_F000);
      reg_write(link_reg(1, 5), 32'h007F_EFFF);
      expect_reg(link_reg(1, 5), 32'h007F_E000);
      reg_write(link_reg(1, 5), 32'hFF00_1000);
      expect_reg(link_reg(1, 5), 32'h0000_1000);
      reg_write(link_reg(1, 5), 32'h0042_0123 + 32'h0001_0000);

      for (i = 0; i < 8; i = i + 1) begin
        link_state[i*3 +: 3] = i % 6;
        link_fast[i] = i[0];
      end
      for (i = 0; i < 8; i = i + 1) begin
        expect_reg(link_reg(i, 1), {28'd0, i[0], 3'(i % 6)});
        reg_write(link_reg(i, 1), 32'hFFFF_FFFF);
        reg_write(link_reg(i, 2), 32'hFFFF_FFFF);
        reg_write(link_reg(i, 6), 32'hFFFF_FFFF);
        reg_write(link_reg(i, 7), 32'hFFFF_FFFF);
        expect_reg(link_reg(i, 1), {28'd0, i[0], 3'(i % 6)});
        expect_reg(link_reg(i, 2), 32'h0);
        expect_reg(link_reg(i, 6), 32'h0);
        expect_reg(link_reg(i, 7), 32'h0);
      end

      // unlisted addresses
      reg_write(16'h0005, 32'hFFFF_FFFF);
      expect_reg(16'h0005, 32'h0);
      reg_write(16'h0014, 32'hFFFF_FFFF);
      expect_reg(16'h0014, 32'h0);
      reg_write(16'h0108, 32'hFFFF_FFFF);
      expect_reg(16'h0108, 32'h0);
      reg_write(16'h0180, 32'hFFFF_FFFF);
      expect_reg(16'h0180, 32'h0);
      reg_write(16'hFFFF, 32'hFFFF_FFFF);
      expect_reg(16'hFFFF, 32'h0);
      expect_reg(LOG_POP, 32'h0);
    end
  endtask

  task automatic test_counters;
    integer i;
    integer k;
    begin
      $display("-- counters, log, interrupts");
      // link errors and port events, counts differ per link and per kind
      for (i = 0; i < 8; i = i + 1)
        for (k = 0; k < i + 1; k = k + 1) begin
          @(negedge clk_core);
          link_error = 32'hF << (i * 4);
          evt_packet[i] = 1'b1;
          evt_header_discard[i] = 1'b1;
          evt_crc_error[i] = k < 2;
          evt_length_error[i] = k < 3;
          @(negedge clk_core);
          link_error = 32'd0;
          evt_packet = 8'd0;
          evt_header_discard = 8'd0;
          evt_crc_error = 8'd0;
          evt_length_error = 8'd0;
          @(negedge clk_core);
          link_error = 32'h2 << (i * 4);
          @(negedge clk_core);
          link_error = 32'd0;
        end
      for (i = 0; i < 8; i = i + 1) begin
        expect_reg(link_reg(i, 2), {8'(i + 1), 8'(i + 1), 8'(2 * (i + 1)), 8'(i + 1)});
        expect_reg(link_reg(i, 6), i + 1);
        expect_reg(link_reg(i, 7), {8'd0, 8'((i + 1) < 3 ? i + 1 : 3), 8'((i + 1) < 2 ? i + 1 : 2), 8'(i + 1)});
      end

      // saturation of an 8-bit count, wrapping of PORT_PACKETS is not run
      for (k = 0; k < 300; k = k + 1) begin
        @(negedge clk_core) link_error = 32'h1;
        @(negedge clk_core) link_error = 32'h0;
      end
      expect_reg(link_reg(0, 2), {8'd1, 8'd1, 8'd2, 8'hFF});

      // EDAC counts and log
      reg_write(IRQ_ENABLE, 32'h0000_0001);
      check(irq_n === 1'b1, "irq_n idle");
      decode_event(20'h12345, 2'd1, 8'h07, 5'd8, 8'h01);
      decode_event(20'h00000, 2'd0, 8'h00, 5'd1, 8'h00);
      decode_event(20'hFFFFF, 2'd2, 8'hC3, 5'd16, 8'h84);
      repeat (3) @(posedge clk_core);
      check(irq_n === 1'b0, "irq_n on corrected error");
      expect_reg(EDAC_CORRECTED, 32'd1);
      expect_reg(EDAC_UNCORRECTABLE, 32'd1);
      expect_reg(IRQ_STATUS, 32'h0000_0007);
      expect_status(8'b1000_0100, 8'b1111_1111);
      reg_write(IRQ_STATUS, 32'h0000_0007);
      expect_reg(IRQ_STATUS, 32'h0000_0004);
      check(irq_n === 1'b1, "irq_n after clear");
      expect_reg(LOG_COUNT, 32'd2);
      expect_reg(LOG_ENTRY, {2'd0, 2'd1, 8'h07, 20'h12345});
      expect_reg(LOG_DETAIL, {16'd0, 8'h01, 3'd0, 5'd8});
      reg_write(LOG_POP, 32'd0);
      expect_reg(LOG_ENTRY, {2'd0, 2'd2, 8'hC3, 20'hFFFFF});
      expect_reg(LOG_DETAIL, {16'd0, 8'h84, 3'd0, 5'd16});
      reg_write(LOG_POP, 32'd0);
      expect_reg(LOG_COUNT, 32'd0);
      expect_reg(LOG_ENTRY, 32'd0);

      // dropped packets of three links in one cycle, together with a decode event
      @(negedge clk_core);
      evt_drop = 8'b1010_0100;
      evt_valid = 1'b1;
      evt_status = 2'd1;
      evt_addr = 20'h00042;
      evt_syndrome = 8'h0B;
      evt_requester = 5'd17;
      evt_slots = 8'h00;
      @(negedge clk_core);
      evt_drop = 8'd0;
      @(negedge clk_core);
      evt_valid = 1'b0;
      expect_reg(LOG_COUNT, 32'd5);
      expect_reg(LOG_ENTRY, {2'd0, 2'd1, 8'h0B, 20'h00042});
      reg_write(LOG_POP, 32'd0);
      expect_reg(LOG_ENTRY, {2'd0, 2'd1, 8'h0B, 20'h00042});
      reg_write(LOG_POP, 32'd0);
      expect_reg(LOG_ENTRY, {2'd0, 2'd3, 8'h00, 20'h00000});
      expect_reg(LOG_DETAIL, 32'd2);
      reg_write(LOG_POP, 32'd0);
      expect_reg(LOG_DETAIL, 32'd5);
      reg_write(LOG_POP, 32'd0);
      expect_reg(LOG_DETAIL, 32'd7);
      reg_write(LOG_POP, 32'd0);
      expect_reg(LOG_COUNT, 32'd0);
      expect_reg(link_reg(2, 7), {8'd1, 8'd3, 8'd2, 8'd3});
      expect_reg(EDAC_CORRECTED, 32'd3);

      // whole packets lost at a drop: evt_drop and evt_header_discard together,
      // counted in LINK_STATUS only, neither logged nor counted as either event
      for (k = 0; k < 300; k = k + 1) begin
        @(negedge clk_core);
        evt_drop           = k < 5 ? 8'b0100_1010 : 8'b0000_0010;
        evt_header_discard = evt_drop;
        @(negedge clk_core);
        evt_drop           = 8'd0;
        evt_header_discard = 8'd0;
      end
      repeat (3) @(posedge clk_core);
      expect_reg(LOG_COUNT, 32'd0);
      expect_reg(link_reg(1, 1), {16'd0, 8'hFF, 4'd0, 1'b1, 3'd1});
      expect_reg(link_reg(3, 1), {16'd0, 8'd5, 4'd0, 1'b1, 3'd3});
      expect_reg(link_reg(6, 1), {16'd0, 8'd5, 4'd0, 1'b0, 3'd0});
      expect_reg(link_reg(0, 1), {16'd0, 8'd0, 4'd0, 1'b0, 3'd0});
      expect_reg(link_reg(1, 7), {8'd0, 8'd2, 8'd2, 8'd2});
      expect_reg(link_reg(3, 7), {8'd0, 8'd3, 8'd2, 8'd4});
      expect_reg(link_reg(6, 7), {8'd0, 8'd3, 8'd2, 8'd7});

      // overflow after sixteen entries
      for (k = 0; k < 18; k = k + 1)
        decode_event(k, 2'd2, 8'h00, 5'd0, 8'h00);
      expect_reg(LOG_COUNT, 32'h8000_0010);
      reg_write(LOG_COUNT, 32'h8000_0000);
      expect_reg(LOG_COUNT, 32'h0000_0010);
      for (k = 0; k < 16; k = k + 1) begin
        expect_reg(LOG_ENTRY, {2'd0, 2'd2, 8'h00, 20'(k)});
        reg_write(LOG_POP, 32'd0);
      end
      expect_reg(LOG_COUNT, 32'd0);
      expect_reg(EDAC_UNCORRECTABLE, 32'd19);

      // link lost interrupts
      reg_write(IRQ_STATUS, 32'hFFFF_FFFF);
      reg_write(IRQ_ENABLE, 32'h0000_8000);
      lost_pulse(8'h41);
      expect_reg(IRQ_STATUS, 32'h0000_4100);
      check(irq_n === 1'b1, "irq_n masked");
      lost_pulse(8'h80);
      repeat (3) @(posedge clk_core);
      check(irq_n === 1'b0, "irq_n on link 7 lost");
      reg_write(IRQ_STATUS, 32'h0000_C103);
      expect_reg(IRQ_STATUS, 32'h0);
      check(irq_n === 1'b1, "irq_n cleared");
    end
  endtask

  // BUFFER UPSET COUNTS
  task automatic test_buffer_counts;
    begin
      $display("-- buffer upset counts");
      expect_reg(16'h0014, 32'd0);
      expect_reg(16'h0015, 32'd0);

      // every slot at once with different counts, then two at the maximum
      @(negedge clk_core);
      evt_buffer_corrected     = {4'd8, 4'd3, 4'd2, 4'd1, 4'd0, 4'd1, 4'd2, 4'd3};
      evt_buffer_uncorrectable = {4'd0, 4'd0, 4'd1, 4'd0, 4'd2, 4'd0, 4'd0, 4'd1};
      @(negedge clk_core);
      evt_buffer_corrected     = 32'd0;
      evt_buffer_uncorrectable = {4'd8, 4'd8, 24'd0};
      @(negedge clk_core);
      evt_buffer_uncorrectable = 32'd0;
      expect_reg(16'h0014, 32'd20);
      expect_reg(16'h0015, 32'd20);

      // 64 upsets a cycle near the top never wrap
      u_host.buffer_corrected = 32'hFFFF_FF7F;
      repeat (4) begin
        @(negedge clk_core);
        evt_buffer_corrected = {8{4'd8}};
      end
      @(negedge clk_core);
      evt_buffer_corrected = 32'd0;
      expect_reg(16'h0014, 32'hFFFF_FFFF);
      u_host.buffer_corrected = 32'hFFFF_FF70;
      repeat (4) begin
        @(negedge clk_core);
        evt_buffer_corrected = {8{4'd8}};
      end
      @(negedge clk_core);
      evt_buffer_corrected = 32'd0;
      expect_reg(16'h0014, 32'hFFFF_FFF0);
    end
  endtask

  task automatic test_mailbox;
    integer start_requests;
    begin
      $display("-- mailbox");
      start_requests = mb_requests;
      reg_write(IRQ_ENABLE, 32'h0000_0008);
      reg_write(MB_ADDR, 32'h0005_4321);
      reg_write(MB_DATA_LO, 32'hCAFE_0001);
      reg_write(MB_DATA_HI, 32'hBEEF_0002);
      reg_write(MB_CONTROL, 32'h0000_013C);
      expect_reg(MB_CONTROL, 32'h0002_003C);
      check(mb_requests == start_requests + 1, "mailbox write issued");
      check(mb_last_write === 1'b1 && mb_last_addr === 20'h54321 && mb_last_mask === 8'h3C &&
            mb_last_data === 64'hBEEF_0002_CAFE_0001, "mailbox write request");
      check(irq_n === 1'b0, "irq_n on mailbox done");
      expect_reg(IRQ_STATUS, 32'h0000_0008);
      reg_write(IRQ_STATUS, 32'h0000_0008);

      mb_next_err = 1'b1;
      reg_write(MB_ADDR, 32'h0000_0777);
      reg_write(MB_CONTROL, 32'h0000_0200);
      expect_reg(MB_CONTROL, 32'h0006_0000);
      mb_next_err = 1'b0;
      check(mb_last_write === 1'b0 && mb_last_addr === 20'h00777, "mailbox read request");
      expect_reg(MB_DATA_LO, {12'hDEF, 20'h00777});
      expect_reg(MB_DATA_HI, {12'hABC, 20'h00777});

      // a start while busy is ignored
      mb_delay = 1000;
      start_requests = mb_requests;
      reg_write(MB_CONTROL, 32'h0000_0200);
      expect_reg(MB_CONTROL, 32'h0001_0000);
      reg_write(MB_CONTROL, 32'h0000_01FF);
      #12000000;
      mb_delay = 10;
      expect_reg(MB_CONTROL, 32'h0002_0000);
      check(mb_requests == start_requests + 1, "start while busy ignored");
      reg_write(IRQ_STATUS, 32'h0000_0008);
      reg_write(IRQ_ENABLE, 32'h0);
    end
  endtask

  // REMAP
  task automatic load_entry(input integer spare, input [31:0] value, input taken,
                            input [8*64-1:0] message);
    integer loads_before;
    begin
      loads_before = loads;
      reg_write(REMAP_ENTRY + spare, value);
      repeat (30) @(posedge clk_core);
      if (loads != loads_before + taken)
        $display("ERROR %0t ns: entry %0d value %h taken %0d times, expected %0d",
                 $time / 1000, spare, value, loads - loads_before, taken);
      check(loads == loads_before + taken, message);
    end
  endtask

  task automatic pulse_copy_commit_in_scan;
    begin
      wait (u_host.load_busy);
      repeat (6) @(posedge clk_core);
      #1000 copy_commit = 1'b1;
      @(posedge clk_core);
      #1000 copy_commit = 1'b0;
    end
  endtask

  // The SPI side stays ready, so only the load sees init_done low.
  task automatic drop_init_done_in_scan;
    begin
      wait (u_host.load_busy);
      force u_host.init_done = 1'b0;
      wait (!u_host.load_busy);
      release u_host.init_done;
    end
  endtask

  task automatic test_remap_load;
    integer i;
    begin
      $display("-- remap registers and table loads before the links are released");
      check(links_released === 1'b0, "links held after init_done");
      expect_reg(REMAP_CONTROL, 32'h0);
      expect_reg(REMAP_POLICY, 32'h000F_0043);
      check(remap_policy === 20'hF0043 && remap_enable === 1'b0, "policy outputs at reset");
      expect_reg(REMAP_STATUS, 32'h0);
      for (i = 0; i < 16; i = i + 1)
        expect_reg(REMAP_ENTRY + i, 32'h0);

      reg_write(REMAP_POLICY, 32'hFFFF_FFFF);
      expect_reg(REMAP_POLICY, 32'h000F_1FFF);
      check(remap_policy === 20'hF1FFF, "policy output");
      reg_write(REMAP_POLICY, 32'h0005_0A21);
      expect_reg(REMAP_POLICY, 32'h0005_0A21);
      i = clears;
      reg_write(REMAP_CONTROL, 32'h0000_0001);
      check(remap_enable === 1'b1 && links_released === 1'b0, "policy enabled, links held");
      expect_reg(REMAP_CONTROL, 32'h1);
      check(clears == i, "no candidate clear on enable");
      reg_write(REMAP_CONTROL, 32'h0000_0000);
      check(remap_enable === 1'b0 && clears == i + 1, "candidate clear on a write of bit 0 = 0");
      expect_reg(REMAP_CONTROL, 32'h0);

      load_entry(3, 32'h8001_2345, 1, "in-use load taken");
      check(remap_load_index === 4'd3 && remap_load_state === 2'd1 && remap_load_addr === 20'h12345,
            "load strobe fields");
      expect_reg(REMAP_ENTRY + 3, 32'h8001_2345);
      load_entry(5, 32'h8001_2345, 0, "duplicate of entry 3 ignored");
      expect_reg(REMAP_ENTRY + 5, 32'h0);
      load_entry(3, 32'h8001_2345, 1, "same word into its own entry taken");
      load_entry(15, 32'h8000_0ABC, 1, "entry 15 taken");
      load_entry(0, 32'h8000_0ABC, 0, "duplicate of entry 15 ignored");
      load_entry(0, 32'h8000_0ABD, 1, "entry 0 taken");
      load_entry(15, 32'h8000_0ABD, 0, "duplicate of entry 0 ignored");
      expect_reg(REMAP_ENTRY + 15, 32'h8000_0ABC);
      expect_reg(REMAP_ENTRY + 0, 32'h8000_0ABD);

      load_entry(7, 32'h4005_5555, 1, "retired load taken");
      load_entry(8, 32'h8005_5555, 1, "word of a retired entry put in use");
      load_entry(2, 32'h800F_FE00, 0, "first reserve word refused");
      load_entry(2, 32'h800F_FFFF, 0, "last reserve word refused");
      load_entry(2, 32'h800F_FDFF, 1, "last word below the reserve taken");
      load_entry(9, 32'h400F_FFF3, 1, "retired word of the reserve taken");
      load_entry(10, 32'hC001_1111, 1, "both bits taken");
      expect_reg(REMAP_ENTRY + 10, 32'h4001_1111);
      load_entry(11, 32'h3FF2_2222, 1, "free load taken");
      expect_reg(REMAP_ENTRY + 11, 32'h0);
      check(remap_load_state === 2'd0 && remap_load_addr === 20'd0, "free load stores word 0");
      expect_reg(REMAP_ENTRY + 7, 32'h4005_5555);
      expect_reg(REMAP_ENTRY + 9, 32'h400F_FFF3);
      expect_reg(REMAP_STATUS, 32'h0000_0305);

      remap_pending = 1'b1;
      load_entry(12, 32'h8000_0001, 0, "load ignored while a copy waits");
      expect_reg(REMAP_STATUS, 32'h0001_0305);
      remap_pending = 1'b0;
      copy_active = 1'b1;
      load_entry(12, 32'h8000_0001, 0, "load ignored while a copy is in flight");
      expect_reg(REMAP_STATUS, 32'h0001_0305);
      copy_active = 1'b0;
      fork
        pulse_copy_commit_in_scan;
      join_none
      load_entry(12, 32'h8000_0001, 0, "load ignored when a copy commits during its check");
      fork
        drop_init_done_in_scan;
      join_none
      load_entry(12, 32'h8000_0001, 0, "load ignored before init_done");
      expect_reg(REMAP_ENTRY + 12, 32'h0);
      load_entry(12, 32'h8000_0001, 1, "load taken once the copy is gone");

      // fill the table, no spare free
      for (i = 0; i < 16; i = i + 1)
        if (i != 7 && i != 9 && i != 10)
          load_entry(i, 32'h8000_0100 + i, 1, "fill the table");
      expect_reg(REMAP_STATUS, 32'h0002_030D);

      reg_write(REMAP_CONTROL, 32'h0000_0003);
      check(links_released === 1'b1 && remap_enable === 1'b1, "links released");
      expect_reg(REMAP_CONTROL, 32'h3);
      load_entry(4, 32'h0000_0000, 0, "load ignored once released");
      reg_write(REMAP_CONTROL, 32'h0000_0000);
      expect_reg(REMAP_CONTROL, 32'h2);
      check(links_released === 1'b1, "release kept by a write of 0");
      expect_reg(REMAP_ENTRY + 4, 32'h8000_0104);
    end
  endtask

  task automatic copy_event(input [19:0] address, input [1:0] status, input [7:0] syndrome,
                            input [3:0] spare, input [4:0] retire, input [7:0] slots);
    begin
      @(negedge clk_core);
      evt_valid = 1'b1;
      evt_copy = 1'b1;
      evt_addr = address;
      evt_status = status;
      evt_syndrome = syndrome;
      evt_requester = 5'd17;
      evt_slots = slots;
      evt_spare = spare;
      evt_retire = retire;
      @(negedge clk_core);
      evt_valid = 1'b0;
      evt_copy = 1'b0;
      evt_spare = 4'd0;
      evt_retire = 5'd0;
    end
  endtask

  task automatic refused_pulse(input [19:0] address, input [4:0] requester);
    begin
      @(negedge clk_core);
      remap_refused = 1'b1;
      remap_refused_addr = address;
      remap_refused_requester = requester;
      @(negedge clk_core);
      remap_refused = 1'b0;
    end
  endtask

  task automatic expect_log(input [31:0] entry, input [31:0] detail);
    begin
      expect_reg(LOG_ENTRY, entry);
      expect_reg(LOG_DETAIL, detail);
      reg_write(LOG_POP, 32'd0);
    end
  endtask

  task automatic test_remap_events;
    integer corrected;
    integer uncorrectable;
    integer k;
    reg [31:0] value;
    begin
      $display("-- remap log kinds and interrupts");
      reg_write(IRQ_STATUS, 32'hFFFF_FFFF);
      reg_write(LOG_COUNT, 32'h8000_0000);
      expect_reg(LOG_COUNT, 32'd0);
      reg_read(EDAC_CORRECTED, value);
      corrected = value;
      reg_read(EDAC_UNCORRECTABLE, value);
      uncorrectable = value;

      reg_write(IRQ_ENABLE, 32'h0100_0000);
      check(irq_n === 1'b1, "irq_n idle before a remap");
      copy_event(20'h0ABCD, 2'd1, 8'h13, 4'd5, 5'h19, 8'h00);
      repeat (3) @(posedge clk_core);
      check(irq_n === 1'b0, "irq_n on word remapped");
      expect_reg(IRQ_STATUS, 32'h0100_0005);
      copy_event(20'h00321, 2'd0, 8'h00, 4'd6, 5'h0A, 8'h00);
      copy_event(20'h0FFFF, 2'd2, 8'h7F, 4'd14, 5'h1F, 8'h24);
      expect_reg(IRQ_STATUS, 32'h0500_0007);
      expect_reg(EDAC_CORRECTED, corrected + 1);
      expect_reg(EDAC_UNCORRECTABLE, uncorrectable + 1);
      expect_reg(LOG_COUNT, 32'd3);
      expect_log({1'b0, 3'd4, 8'h13, 20'h0ABCD}, {7'd0, 1'b1, 4'd9, 4'd5, 8'd0, 3'd0, 5'd17});
      expect_log({1'b0, 3'd4, 8'h00, 20'h00321}, {7'd0, 1'b0, 4'd0, 4'd6, 8'd0, 3'd0, 5'd17});
      expect_log({1'b0, 3'd6, 8'h7F, 20'h0FFFF}, {7'd0, 1'b1, 4'd15, 4'd14, 8'd0, 3'd0, 5'd17});

      reg_write(IRQ_STATUS, 32'hFFFF_FFFF);
      reg_write(IRQ_ENABLE, 32'h0200_0000);
      decode_event(20'hFFE40, 2'd3, 8'h55, 5'd9, 8'h02);
      repeat (3) @(posedge clk_core);
      check(irq_n === 1'b0, "irq_n on reserve access refused");
      expect_reg(IRQ_STATUS, 32'h0200_0004);
      expect_reg(EDAC_CORRECTED, corrected + 1);
      expect_reg(EDAC_UNCORRECTABLE, uncorrectable + 1);
      expect_log({1'b0, 3'd7, 8'h00, 20'hFFE40}, {16'd0, 8'd0, 3'd0, 5'd9});
      reg_write(IRQ_STATUS, 32'hFFFF_FFFF);
      check(irq_n === 1'b1, "irq_n after clear");

      refused_pulse(20'h0BEEF, 5'd16);
      expect_reg(IRQ_STATUS, 32'h0200_0004);
      expect_reg(REMAP_STATUS, 32'h0102_030D);
      expect_log({1'b0, 3'd5, 8'h00, 20'h0BEEF}, {16'd0, 8'd0, 3'd0, 5'd13 + 5'd3});

      // A refusal and a dropped packet wait behind three decoder events, so
      // both are pending together: event, refusal, drop.
      @(negedge clk_core);
      evt_valid = 1'b1;
      evt_status = 2'd1;
      evt_addr = 20'h00777;
      evt_syndrome = 8'h21;
      evt_requester = 5'd10;
      evt_slots = 8'h00;
      remap_refused = 1'b1;
      remap_refused_addr = 20'h00888;
      remap_refused_requester = 5'd12;
      evt_drop = 8'h10;
      @(negedge clk_core);
      remap_refused = 1'b0;
      evt_drop = 8'd0;
      repeat (2) @(negedge clk_core);
      evt_valid = 1'b0;
      expect_reg(LOG_COUNT, 32'd5);
      repeat (3)
        expect_log({1'b0, 3'd1, 8'h21, 20'h00777}, {16'd0, 8'd0, 3'd0, 5'd10});
      expect_log({1'b0, 3'd5, 8'h00, 20'h00888}, {16'd0, 8'd0, 3'd0, 5'd12});
      expect_log({1'b0, 3'd3, 8'h00, 20'h00000}, 32'd4);
      expect_reg(REMAP_STATUS, 32'h0202_030D);

      // refusal count saturates
      for (k = 0; k < 300; k = k + 1)
        refused_pulse(20'(k), 5'd16);
      expect_reg(REMAP_STATUS, 32'hFF02_030D);
      reg_write(LOG_COUNT, 32'h8000_0000);
      for (k = 0; k < 16; k = k + 1)
        reg_write(LOG_POP, 32'd0);
      expect_reg(LOG_COUNT, 32'd0);

      reg_write(IRQ_ENABLE, 32'h0400_0000);
      copy_event(20'h01000, 2'd1, 8'h01, 4'd1, 5'h00, 8'h00);
      repeat (3) @(posedge clk_core);
      check(irq_n === 1'b1, "irq_n masked for a corrected copy");
      copy_event(20'h01001, 2'd2, 8'h03, 4'd2, 5'h00, 8'h00);
      repeat (3) @(posedge clk_core);
      check(irq_n === 1'b0, "irq_n on copy met an uncorrectable word");
      reg_write(IRQ_STATUS, 32'hFFFF_FFFF);
      reg_write(IRQ_ENABLE, 32'h0);
      reg_write(LOG_POP, 32'd0);
      reg_write(LOG_POP, 32'd0);
      expect_reg(LOG_COUNT, 32'd0);
    end
  endtask

  // Refusals arrive in every cycle of a run of decoder events, so none can
  // reach the log until the run ends. Every refusal must be logged or lost.
  task automatic refusals_behind_events(input integer events, input integer refusals,
                                        input [19:0] base);
    integer k;
    begin
      @(negedge clk_core);
      for (k = 0; k < events; k = k + 1) begin
        evt_valid = 1'b1;
        evt_status = 2'd1;
        evt_addr = base + 20'h100 + 20'(k);
        evt_syndrome = 8'h31;
        evt_requester = 5'd16;
        evt_slots = 8'h00;
        remap_refused = k < refusals;
        remap_refused_addr = base + 20'(k);
        remap_refused_requester = 5'd8 + 5'(k % 8);
        @(negedge clk_core);
      end
      evt_valid = 1'b0;
      remap_refused = 1'b0;
      repeat (8) @(negedge clk_core);
    end
  endtask

  task automatic test_remap_log_queue;
    integer k;
    integer logged;
    integer lost;
    reg [31:0] entry;
    reg [31:0] detail;
    reg [31:0] value;
    begin
      $display("-- remap refusals queued for the log");
      reg_write(LOG_COUNT, 32'h8000_0000);
      for (k = 0; k < 16; k = k + 1)
        reg_write(LOG_POP, 32'd0);
      expect_reg(LOG_COUNT, 32'd0);
      expect_reg(REMAP_LOG_LOST, 32'd0);

      // four refusals fit the queue
      refusals_behind_events(6, 4, 20'h02000);
      expect_reg(LOG_COUNT, 32'd10);
      for (k = 0; k < 6; k = k + 1)
        expect_log({1'b0, 3'd1, 8'h31, 20'h02100 + 20'(k)}, {16'd0, 8'd0, 3'd0, 5'd16});
      for (k = 0; k < 4; k = k + 1)
        expect_log({1'b0, 3'd5, 8'h00, 20'h02000 + 20'(k)}, {16'd0, 8'd0, 3'd0, 5'd8 + 5'(k)});
      expect_reg(REMAP_LOG_LOST, 32'd0);

      // seven refusals behind seven events: four logged in order, three counted
      refusals_behind_events(7, 7, 20'h03000);
      expect_reg(LOG_COUNT, 32'd11);
      for (k = 0; k < 7; k = k + 1)
        reg_write(LOG_POP, 32'd0);
      logged = 0;
      for (k = 0; k < 4; k = k + 1) begin
        reg_read(LOG_ENTRY, entry);
        reg_read(LOG_DETAIL, detail);
        check(entry === {1'b0, 3'd5, 8'h00, 20'h03000 + 20'(k)} &&
              detail === {16'd0, 8'd0, 3'd0, 5'd8 + 5'(k)}, "queued refusal logged in order");
        logged = logged + (entry[31:28] == 4'd5);
        reg_write(LOG_POP, 32'd0);
      end
      reg_read(REMAP_LOG_LOST, value);
      lost = value;
      check(logged + lost == 7 && lost == 3, "every refusal logged or counted as lost");
      reg_read(REMAP_STATUS, value);
      $display("refusals behind 7 events: %0d logged, %0d lost", logged, lost);

      // refusals back to back with no event pass straight through
      refusals_behind_events(0, 0, 20'h04000);
      for (k = 0; k < 12; k = k + 1)
        refused_pulse(20'h04000 + 20'(k), 5'd16);
      expect_reg(LOG_COUNT, 32'd12);
      expect_reg(REMAP_LOG_LOST, 32'd3);
      for (k = 0; k < 12; k = k + 1)
        reg_write(LOG_POP, 32'd0);
      expect_reg(LOG_COUNT, 32'd0);
    end
  endtask

  task automatic test_mailbox_reserve;
    integer start_requests;
    begin
      $display("-- mailbox start on the reserve");
      reg_write(IRQ_STATUS, 32'h0000_0008);
      start_requests = mb_requests;
      reg_write(MB_ADDR, 32'h000F_FE00);
      reg_write(MB_CONTROL, 32'h0000_0200);
      expect_reg(MB_CONTROL, 32'h000A_0000);
      expect_reg(IRQ_STATUS, 32'h0000_0008);
      reg_write(IRQ_STATUS, 32'h0000_0008);
      reg_write(MB_ADDR, 32'h000F_FFFF);
      reg_write(MB_CONTROL, 32'h0000_01FF);
      expect_reg(MB_CONTROL, 32'h000A_00FF);
      #2000000;
      check(mb_requests == start_requests, "no access on the reserve");
      reg_write(MB_ADDR, 32'h000F_FDFF);
      reg_write(MB_CONTROL, 32'h0000_0200);
      expect_reg(MB_CONTROL, 32'h0002_0000);
      check(mb_requests == start_requests + 1 && mb_last_addr === 20'hFFDFF,
            "access below the reserve");
      reg_write(IRQ_STATUS, 32'h0000_0008);
    end
  endtask

  task automatic test_remap_resets;
    begin
      $display("-- remap registers at a core reset and a device reset");
      reg_write(REMAP_CONTROL, 32'h0000_0001);
      reg_write(REMAP_POLICY, 32'h0000_0000);
      expect_reg(REMAP_CONTROL, 32'h3);
      reg_write(CONTROL, 32'h1);
      #3000000;
      expect_reg(REMAP_CONTROL, 32'h2);
      expect_reg(REMAP_POLICY, 32'h000F_0043);
      expect_reg(REMAP_STATUS, 32'h0002_030D);
      expect_reg(REMAP_ENTRY + 4, 32'h8000_0104);
      check(links_released === 1'b1 && remap_enable === 1'b0, "core reset keeps the release");
      expect_reg(REMAP_LOG_LOST, 32'd0);

      rst_n = 1'b0;
      #1000000 rst_n = 1'b1;
      wait (!rst_core);
      wait_core_ready;
      check(links_released === 1'b0, "device reset clears the release");
      expect_reg(REMAP_CONTROL, 32'h0);
      expect_reg(REMAP_STATUS, 32'h0);
      expect_reg(link_reg(2, 5), 32'h007F_F000);
      load_entry(4, 32'h8000_0104, 1, "load taken after the device reset");
      expect_reg(REMAP_ENTRY + 4, 32'h8000_0104);
    end
  endtask

  task automatic test_read_budget;
    integer p;
    begin
      $display("-- register read budget over 32 SCK-to-core phases");
      for (p = 0; p < 32; p = p + 1) begin
        phase = 10000 + p * 347;
        expect_reg(ID, 32'h53574241);
        check(ack_time < edge_time[31], "acknowledge before rising edge 31");
      end
      phase = 0;
      $display("worst request-to-acknowledge %0d cycles (budget 24)", worst_cycles);
      check(worst_cycles <= 24, "read within 24 cycles");
    end
  endtask

  task automatic test_late_acknowledge;
    begin
      $display("-- acknowledge late for a read");
      stop_core_at_edge = 20;
      frame(8'h02, ID, 32'd0);
      stop_core_at_edge = 0;
      check(last_rdata === 32'd0, "late read shifts out zero");
      expect_status(8'b1001_0000, 8'b1111_1011);
      expect_status(8'b1000_0000, 8'b1111_1011);
      check(last_rdata === 32'h53574241, "read after a late one");
    end
  endtask

  // Core reset from a loss of PLL 1 lock at a rising edge of a frame.
  task automatic core_reset_in_frame(input [7:0] command, input integer edge_number,
                                     input [7:0] expected_next, input [31:0] expected_data);
    begin
      reg_write(link_reg(5, 3), 32'h5A);
      toggle_before = u_host.u_spi.req_toggle;
      if (edge_number == 0) begin
        force u_clkrst.u_pll_core.LOCK = 1'b0;
        #1000000;
      end
      lock_loss_at_edge = edge_number;
      if (command == 8'h02)
        frame(8'h02, link_reg(5, 3), 32'd0);
      else
        frame(8'h01, link_reg(5, 3), 32'hA5);
      lock_loss_at_edge = 0;
      if (command == 8'h02)
        check(last_rdata === expected_data, "read data of a frame that met a core reset");
      if (edge_number == 0)
        check(last_status[5] === 1'b1 && u_host.u_spi.req_toggle === toggle_before,
              "no request in a frame that starts not ready");
      #2000000 release u_clkrst.u_pll_core.LOCK;
      wait_core_ready;
      expect_status(expected_next, 8'b1111_1011);
      expect_reg(link_reg(5, 3), 32'hFE);
      parities_seen = parities_seen | (1 << toggle_before);
    end
  endtask

  task automatic test_core_reset;
    begin
      $display("-- core reset meeting a frame, both toggle parities");
      parities_seen = 0;
      for (parity = 0; parity < 2; parity = parity + 1) begin
        core_reset_in_frame(8'h02, 0, 8'b1000_0000, 32'd0);
        core_reset_in_frame(8'h02, 10, 8'b1000_1000, 32'd0);
        core_reset_in_frame(8'h02, 40, 8'b1000_0000, 32'h5A);
        core_reset_in_frame(8'h01, 10, 8'b1000_1000, 32'd0);
        core_reset_in_frame(8'h01, 56, 8'b1000_1000, 32'd0);
        frame(8'h01, link_reg(6, 3), 32'h66);
      end
      check(parities_seen == 3, "both toggle parities");

      // a frame that starts while the core is in reset makes no request
      force u_clkrst.u_pll_core.LOCK = 1'b0;
      #1000000;
      toggle_before = u_host.u_spi.req_toggle;
      frame(8'h01, link_reg(5, 3), 32'h11);
      check(last_status[5] === 1'b1, "not-ready during core reset");
      check(u_host.u_spi.req_toggle === toggle_before, "no request while not ready");
      release u_clkrst.u_pll_core.LOCK;
      wait_core_ready;
      expect_status(8'b1000_0000, 8'b1111_1011);
      expect_reg(link_reg(5, 3), 32'hFE);
    end
  endtask

  task automatic test_soft_reset;
    begin
      $display("-- soft reset through SPI, first frames after it, both toggle parities");
      parities_seen = 0;
      for (offset = 0; offset < 8; offset = offset + 1) begin
        reg_write(CONTROL, 32'h2);
        reg_write(link_reg(1, 3), 32'h33);
        if (offset[0])
          frame(8'h01, link_reg(6, 3), 32'h66);
        toggle_before = u_host.u_spi.req_toggle;
        parities_seen = parities_seen | (1 << toggle_before);

        // The reset frame, then frames back to back until the core answers.
        // The first frame after it starts at one of eight offsets across the
        // quiesce and reset window.
        frame(8'h01, CONTROL, 32'h1);
        phase = offset * 40000;
        step = 0;
        last_status = 8'hA0;
        while (last_status[5] !== 1'b0 && step < 100) begin
          frame(8'h01, link_reg(1, 3), 32'h77);
          phase = 0;
          step = step + 1;
        end
        if (step > 1)
          not_ready_frames = not_ready_frames + 1;
        check(last_status[4:3] === 2'b00, "no late or error bit after soft reset");
        expect_reg(link_reg(1, 3), 32'h77);
        expect_reg(CONTROL, 32'h0);
        check(scrub_disable === 1'b0, "scrub_disable reset");
      end
      check(parities_seen == 3, "both toggle parities");
      $display("soft resets seen as not-ready by a frame: %0d of 8", not_ready_frames);
      check(not_ready_frames > 0, "soft reset seen by a frame");
    end
  endtask

  // BRING-UP BLOCK
  localparam [15:0] TRIM_PHASE = 16'h0050, TRIM_DELAY = 16'h0051, TEST_CONTROL = 16'h0052;
  localparam [15:0] TEST_FIRST = 16'h0053, TEST_LAST = 16'h0054, TEST_SEED = 16'h0055;
  localparam [15:0] TEST_MISMATCH = 16'h0056, FAIL_DQ_LO = 16'h0058, FAIL_DQ_HI = 16'h0059;
  localparam [15:0] FAIL_CHECK = 16'h005A, FAIL_ADDR = 16'h005B, FAIL_CONTROL = 16'h005C;

  // One phase step is an eighth of the 540 MHz VCO period, and the model's
  // DELAYF tap is 25 ps.
  localparam real STEP_PS = 40000.0 * 5.0 / (18.0 * 6.0) / 8.0;
  localparam real TAP_PS  = 25.0;

  // Lag of the next rising edge of clk_sram_out after one of clk_core.
  task automatic expect_phase(input integer steps, input [8*64-1:0] message);
    realtime t0;
    real     lag;
    real     error;
    integer  measured;
    begin
      @(posedge clk_core) t0 = $realtime;
      @(posedge clk_sram_out);
      lag      = $realtime - t0;
      measured = $rtoi(lag / STEP_PS + 0.5) % 48;
      error    = lag - $rtoi(lag / STEP_PS + 0.5) * STEP_PS;
      $display("clk_sram_out lags clk_core by %0.0f ps, %0d steps (%0s)", lag, measured, message);
      if (measured != steps || error > 3.0 || error < -3.0)
        $display("ERROR %0t ns: %0s: phase %0d steps measured, %0d expected", $time / 1000, message,
                 measured, steps);
      check(measured == steps && error <= 3.0 && error >= -3.0, message);
    end
  endtask

  // A rising edge driven on every DQ pin, timed to the outputs of the delays.
  task automatic expect_dq_taps(input integer taps, input [8*64-1:0] message);
    realtime t0;
    realtime first;
    realtime last;
    integer  measured;
    begin
      dq_drive   = 72'd0;
      dq_driving = 1'b1;
      #20000;
      t0 = $realtime;
      dq_drive = {72{1'b1}};
      fork
        begin wait (|u_io.dq_in === 1'b1); first = $realtime; end
        begin wait (&u_io.dq_in === 1'b1); last = $realtime; end
      join
      measured = $rtoi((first - t0) / TAP_PS + 0.5);
      $display("DQ input delay %0.0f ps on every pin, %0d taps (%0s)", first - t0, measured, message);
      if (measured != taps || first != last)
        $display("ERROR %0t ns: %0s: %0d taps measured (last pin %0.0f ps), %0d expected", $time / 1000,
                 message, measured, last - t0, taps);
      check(measured == taps && first == last, message);
      dq_driving = 1'b0;
      #20000;
    end
  endtask

  // Polls a trim register until its busy bit clears.
  task automatic expect_trim(input [15:0] address, input [31:0] expected);
    reg [31:0] value;
    integer    polls;
    begin
      polls = 0;
      reg_read(address, value);
      while (value[31] === 1'b1 && polls < 40) begin
        reg_read(address, value);
        polls = polls + 1;
      end
      if (value !== expected)
        $display("ERROR %0t ns: trim %h read %h, expected %h", $time / 1000, address, value, expected);
      check(value === expected, "trim settles to the setting");
    end
  endtask

  // A refused write leaves one kind 8 entry with its address and data.
  task automatic expect_refusal(input [15:0] address, input [31:0] data);
    begin
      reg_write(address, data);
      expect_reg(LOG_COUNT, 32'd1);
      expect_log({4'd8, 12'd0, address}, data);
      expect_reg(LOG_COUNT, 32'd0);
    end
  endtask

  task automatic clear_log;
    integer k;
    begin
      for (k = 0; k < 17; k = k + 1)
        reg_write(LOG_POP, 32'd0);
      reg_write(LOG_COUNT, 32'h8000_0000);
      expect_reg(LOG_COUNT, 32'd0);
    end
  endtask

  task automatic test_bring_up_registers;
    integer starts_before;
    begin
      $display("-- bring-up registers");
      clear_log;
      expect_reg(TRIM_PHASE, 32'd23);
      expect_reg(TRIM_DELAY, 32'd127);
      expect_reg(TEST_CONTROL, 32'd0);
      expect_reg(TEST_FIRST, 32'd0);
      expect_reg(TEST_LAST, 32'h000F_FFFF);
      expect_reg(TEST_SEED, 32'd0);
      expect_reg(TEST_MISMATCH, 32'd0);
      expect_reg(FAIL_DQ_LO, 32'd0);
      expect_reg(FAIL_DQ_HI, 32'd0);
      expect_reg(FAIL_CHECK, 32'd0);
      expect_reg(FAIL_ADDR, 32'd0);
      expect_reg(FAIL_CONTROL, 32'd0);
      expect_phase(23, "phase after power-up");
      expect_dq_taps(127, "DQ delay after power-up");

      reg_write(TEST_FIRST, 32'hFFF1_2345);
      reg_write(TEST_LAST, 32'hFFFA_BCDE);
      reg_write(TEST_SEED, 32'hDEAD_BEEF);
      expect_reg(TEST_FIRST, 32'h0001_2345);
      expect_reg(TEST_LAST, 32'h000A_BCDE);
      expect_reg(TEST_SEED, 32'hDEAD_BEEF);

      // results come from the engine, and writes to them are ignored
      test_mismatch     = 32'h89AB_CDEF;
      test_fail_dq      = 72'hA5_0123_4567_89AB_CDEF;
      test_fail_addr    = 20'h5A5A5;
      test_fail_control = 11'h6C3;
      test_line_done    = 1'b1;
      reg_write(TEST_MISMATCH, 32'd0);
      reg_write(FAIL_DQ_LO, 32'd0);
      reg_write(FAIL_CONTROL, 32'd0);
      expect_reg(TEST_MISMATCH, 32'h89AB_CDEF);
      expect_reg(FAIL_DQ_LO, 32'h89AB_CDEF);
      expect_reg(FAIL_DQ_HI, 32'h0123_4567);
      expect_reg(FAIL_CHECK, 32'h0000_00A5);
      expect_reg(FAIL_ADDR, 32'h0005_A5A5);
      expect_reg(FAIL_CONTROL, 32'h0000_06C3);
      expect_reg(TEST_CONTROL, 32'h0001_0001);
      test_fail_dq      = 72'd0;
      test_fail_addr    = 20'd0;
      expect_reg(TEST_CONTROL, 32'h0001_0001);
      test_fail_control = 11'd0;
      test_fail_dq[64]  = 1'b1;
      expect_reg(TEST_CONTROL, 32'h0001_0001);
      test_fail_dq      = 72'd0;
      test_pattern_done = 1'b1;
      expect_reg(TEST_CONTROL, 32'h0000_0003);
      test_busy = 1'b1;
      expect_reg(TEST_CONTROL, 32'h0000_0103);
      expect_reg(STATUS, 32'h0000_002F);
      test_busy         = 1'b0;
      test_line_done    = 1'b0;
      test_pattern_done = 1'b0;
      test_mismatch     = 32'd0;
      memory_valid = 1'b0;
      init_running = 1'b1;
      expect_reg(STATUS, 32'h0000_0017);
      init_running = 1'b0;
      expect_reg(STATUS, 32'h0000_0007);
      memory_valid = 1'b1;

      // a re-initialisation start reads back as zero
      starts_before = reinit_starts;
      reg_write(CONTROL, 32'h0000_0006);
      check(reinit_starts == starts_before + 1, "re-initialisation started");
      check(scrub_disable === 1'b1, "scrub_disable with the start");
      expect_reg(CONTROL, 32'h0000_0002);
      reg_write(CONTROL, 32'h0000_0000);
      expect_reg(LOG_COUNT, 32'd0);
    end
  endtask

  task automatic test_trims;
    reg [31:0] value;
    begin
      $display("-- trims stepped and measured");
      reg_write(CONTROL, 32'h0000_0002);
      reg_write(TRIM_PHASE, 32'd30);
      expect_trim(TRIM_PHASE, 32'd30);
      expect_phase(30, "phase trim 30");
      reg_write(TRIM_PHASE, 32'd0);
      expect_trim(TRIM_PHASE, 32'd0);
      expect_phase(0, "phase trim 0");
      reg_write(TRIM_PHASE, 32'hFFFF_FFEF);
      expect_trim(TRIM_PHASE, 32'd47);
      expect_phase(47, "phase trim 47, upper bits ignored");
      reg_write(TRIM_PHASE, 32'd23);
      expect_trim(TRIM_PHASE, 32'd23);
      expect_phase(23, "phase trim back to 23");

      // A full sweep of the delay takes about 13 us, so busy is seen.
      reg_write(TRIM_DELAY, 32'd0);
      reg_read(TRIM_DELAY, value);
      check(value[31] === 1'b1 && value[6:0] < 7'd127 && value[6:0] > 7'd0, "delay busy while moving");
      expect_reg(STATUS, 32'h0000_004F);
      expect_trim(TRIM_DELAY, 32'd0);
      expect_dq_taps(0, "delay trim 0");
      reg_write(TRIM_DELAY, 32'hFFFF_FF64);
      expect_trim(TRIM_DELAY, 32'd100);
      expect_dq_taps(100, "delay trim 100, upper bits ignored");
      reg_write(TRIM_DELAY, 32'd127);
      expect_trim(TRIM_DELAY, 32'd127);
      expect_dq_taps(127, "delay trim 127");
      expect_reg(LOG_COUNT, 32'd0);
      reg_write(CONTROL, 32'h0000_0000);
    end
  endtask

  task automatic test_refusals;
    integer starts_before;
    integer reinit_before;
    integer requests_before;
    begin
      $display("-- refusal rules and log kind 8");
      clear_log;

      // valid memory before the release, scrubber waiting for it
      reg_write(TRIM_PHASE, 32'd24);
      expect_trim(TRIM_PHASE, 32'd24);
      reg_write(TRIM_PHASE, 32'd23);
      expect_trim(TRIM_PHASE, 32'd23);
      expect_reg(LOG_COUNT, 32'd0);
      check(irq_n === 1'b1, "no interrupt without enable");

      // no valid memory
      memory_valid = 1'b0;
      reg_write(TRIM_PHASE, 32'd24);
      expect_trim(TRIM_PHASE, 32'd24);
      reg_write(TRIM_PHASE, 32'd23);
      expect_trim(TRIM_PHASE, 32'd23);
      expect_reg(LOG_COUNT, 32'd0);
      memory_valid = 1'b1;

      // initialisation running, scrub disabled
      reg_write(CONTROL, 32'h0000_0002);
      memory_valid = 1'b0;
      init_running = 1'b1;
      starts_before = test_starts;
      reinit_before = reinit_starts;
      expect_refusal(TRIM_PHASE, 32'd30);
      expect_refusal(TRIM_DELAY, 32'd50);
      expect_refusal(TEST_CONTROL, 32'd1);
      expect_refusal(CONTROL, 32'h0000_0004);
      expect_reg(CONTROL, 32'h0000_0002);
      check(test_starts == starts_before && reinit_starts == reinit_before, "no start while initialising");
      init_running = 1'b0;
      memory_valid = 1'b1;

      // test engine busy
      test_busy = 1'b1;
      requests_before = mb_requests;
      expect_refusal(TRIM_PHASE, 32'd30);
      expect_refusal(TRIM_DELAY, 32'd50);
      expect_refusal(TEST_CONTROL, 32'd2);
      expect_refusal(CONTROL, 32'h0000_0005);
      check(scrub_disable === 1'b1, "refused CONTROL write left scrub_disable");
      reg_write(MB_CONTROL, 32'h0000_0011);
      expect_reg(MB_CONTROL, 32'h0000_0011);
      reg_write(MB_ADDR, 32'h0000_0123);
      expect_refusal(MB_CONTROL, 32'h0000_01FF);
      expect_reg(MB_CONTROL, 32'h000A_0011);
      repeat (40) @(posedge clk_core);
      check(mb_requests == requests_before, "no mailbox request while the engine is busy");
      check(test_starts == starts_before && reinit_starts == reinit_before, "no start while the engine is busy");
      test_busy = 1'b0;
      expect_reg(LOG_COUNT, 32'd0);

      // a trim stepping
      reg_write(TRIM_DELAY, 32'd0);
      reg_write(TRIM_PHASE, 32'd30);
      reg_write(TEST_CONTROL, 32'd1);
      reg_write(CONTROL, 32'h0000_0006);
      expect_reg(LOG_COUNT, 32'd3);
      expect_log({4'd8, 12'd0, TRIM_PHASE}, 32'd30);
      expect_log({4'd8, 12'd0, TEST_CONTROL}, 32'd1);
      expect_log({4'd8, 12'd0, CONTROL}, 32'h0000_0006);
      check(test_starts == starts_before && reinit_starts == reinit_before, "no start while a trim steps");
      expect_trim(TRIM_DELAY, 32'd0);
      expect_reg(TRIM_PHASE, 32'd23);
      reg_write(TRIM_DELAY, 32'd127);
      expect_trim(TRIM_DELAY, 32'd127);

      // phase above 47
      expect_refusal(TRIM_PHASE, 32'd48);
      expect_refusal(TRIM_PHASE, 32'd63);
      expect_reg(TRIM_PHASE, 32'd23);

      // engine starts
      expect_refusal(TEST_CONTROL, 32'd3);
      reg_write(TEST_FIRST, 32'h0000_0200);
      reg_write(TEST_LAST, 32'h0000_01FF);
      expect_refusal(TEST_CONTROL, 32'd2);
      check(test_starts == starts_before && reinit_starts == reinit_before, "refused starts make no pulse");
      reg_write(TEST_CONTROL, 32'd1);
      check(test_starts == starts_before + 1 && last_test_pattern === 1'b0, "line test started");
      reg_write(TEST_LAST, 32'h0000_0200);
      reg_write(TEST_SEED, 32'h1357_9BDF);
      reg_write(TEST_CONTROL, 32'd2);
      check(test_starts == starts_before + 2 && last_test_pattern === 1'b1 &&
            last_test_first === 20'h00200 && last_test_last === 20'h00200 &&
            last_test_seed === 32'h1357_9BDF, "pattern test started with its range and seed");
      reg_write(TEST_CONTROL, 32'd0);
      check(test_starts == starts_before + 2, "no start without a start bit");
      expect_reg(LOG_COUNT, 32'd0);
      reg_write(TEST_FIRST, 32'd0);
      reg_write(TEST_LAST, 32'h000F_FFFF);
      reg_write(CONTROL, 32'h0000_0000);
    end
  endtask

  task automatic test_trim_resets;
    begin
      $display("-- trims across core and device resets");
      reg_write(CONTROL, 32'h0000_0002);
      reg_write(TRIM_PHASE, 32'd40);
      reg_write(TRIM_DELAY, 32'd60);
      expect_trim(TRIM_PHASE, 32'd40);
      expect_trim(TRIM_DELAY, 32'd60);

      reg_write(CONTROL, 32'h0000_0001);
      #3000000;
      wait_core_ready;
      expect_reg(TRIM_PHASE, 32'd40);
      expect_reg(TRIM_DELAY, 32'd60);
      expect_phase(40, "core reset keeps the phase");
      expect_dq_taps(60, "core reset keeps the delay");

      // LOADN reloads the delays within the reset, without a single move
      rst_n = 1'b0;
      #1000000 rst_n = 1'b1;
      wait (!rst_dev);
      check(trim_delay === 7'd127 && u_io.g_dq[0].u_delay.taps == 127 && u_io.g_dq[71].u_delay.taps == 127,
            "delays at 127 taps when the device reset ends");
      @(posedge clk_core);
      #1000 check(trim_phase_busy === 1'b1, "phase steps back after the device reset");
      wait_core_ready;
      expect_trim(TRIM_PHASE, 32'd23);
      expect_trim(TRIM_DELAY, 32'd127);
      expect_phase(23, "device reset returns the phase from 40");
      expect_dq_taps(127, "device reset returns the delay from 60");

      // the host restores its trims after the device reset
      reg_write(CONTROL, 32'h0000_0002);
      reg_write(TRIM_PHASE, 32'd40);
      expect_trim(TRIM_PHASE, 32'd40);
      expect_phase(40, "restore after the device reset");

      // a device reset in the middle of a step
      reg_write(TRIM_PHASE, 32'd2);
      wait (u_clkrst.phase_step === 1'b1 && trim_phase == 6'd30);
      #5000 rst_n = 1'b0;
      #1000000 rst_n = 1'b1;
      wait_core_ready;
      expect_trim(TRIM_PHASE, 32'd23);
      expect_phase(23, "device reset in the middle of a step");
      expect_reg(LOG_COUNT, 32'd0);
    end
  endtask

  task automatic test_pending_release;
    integer k;
    begin
      $display("-- release held until memory_valid");
      memory_valid = 1'b0;
      init_running = 1'b1;
      reg_write(REMAP_CONTROL, 32'h0000_0002);
      expect_reg(REMAP_CONTROL, 32'h0000_0002);
      for (k = 0; k < 20; k = k + 1) begin
        @(posedge clk_core);
        check(links_released === 1'b0, "links held while memory is not valid");
      end
      init_running = 1'b0;
      memory_valid = 1'b1;
      repeat (4) @(posedge clk_core);
      check(links_released === 1'b1, "links released with memory_valid");

      // released
      reg_write(CONTROL, 32'h0000_0002);
      expect_refusal(TRIM_PHASE, 32'd30);
      expect_refusal(TRIM_DELAY, 32'd50);
      expect_refusal(TEST_CONTROL, 32'd1);
      expect_refusal(CONTROL, 32'h0000_0004);
      expect_reg(TRIM_PHASE, 32'd23);
      expect_reg(TRIM_DELAY, 32'd127);
    end
  endtask

  initial begin
    $display("tb_host: start");
    #1000000 rst_n = 1'b1;
    wait (!rst_core);
    #2000000;

    // not ready before the SRAM is initialised
    check(irq_n === 1'b1, "irq_n high after reset");
    init_done = 1'b0;
    toggle_before = u_host.u_spi.req_toggle;
    frame(8'h01, CONTROL, 32'h2);
    check(last_status === 8'b1010_0000, "not ready before initialisation");
    check(u_host.u_spi.req_toggle === toggle_before, "no request before initialisation");
    init_done = 1'b1;
    memory_valid = 1'b1;
    wait_core_ready;

    test_remap_load;
    test_registers;
    test_counters;
    test_buffer_counts;
    test_mailbox;
    test_mailbox_reserve;
    test_remap_events;
    test_remap_log_queue;
    test_read_budget;
    test_late_acknowledge;
    test_core_reset;
    test_soft_reset;
    test_remap_resets;
    test_bring_up_registers;
    test_trims;
    test_refusals;
    test_trim_resets;
    test_pending_release;

    $display("frames %0d, checks %0d, errors %0d", frames, checks, errors);
    if (errors == 0 && checks > 0)
      $display("PASS tb_host");
    else
      $display("FAIL tb_host");
    if (errors != 0)
      $fatal(1, "tb_host: %0d errors", errors);
    $finish;
  end

  initial begin
    #4000000000;
    $display("FAIL tb_host: time-out");
    $fatal(1, "tb_host: time-out");
  end

endmodule
