`timescale 1ps/1ps
// Unit testbench of swb_sram against two pin-level SRAM models.
module tb_sram #(
  parameter integer PHASE_STEPS = 23,  // clk_sram_out delay in eighths of a VCO period
  parameter integer TAPS     = 127,    // DELAYF taps on the DQ inputs
  parameter integer TAP_PS   = 25,     // delay of one tap
  parameter integer T_CO     = 4000,   // FPGA clock to pad, every output
  parameter integer T_FLIGHT = 600,    // board flight, each way
  parameter integer SKEW     = 200,    // DQ outputs late against the other outputs
  parameter integer LATENCY  = 6,
  parameter integer READ_AFTER_WRITE = 0   // 1: reads may follow a write directly
);

  localparam integer PERIOD         = 11112;  // clk_core, 90 MHz
  localparam integer PHASE          = PHASE_STEPS * PERIOD / 48;
  localparam integer T_OUT          = T_CO + T_FLIGHT;
  localparam integer T_OUT_DQ       = T_OUT + SKEW;
  localparam integer INIT_WORDS     = 64;
  localparam integer SCRUB_WORDS    = 32;
  localparam integer SCRUB_INTERVAL = 16;
  localparam integer RANDOM_WORDS   = 256;
  localparam integer WORDS          = INIT_WORDS + RANDOM_WORDS;

  integer seed;
  integer seed_given;
  integer errors;
  integer cycle;

  // CLOCKS
  reg clk = 1'b0;
  reg clk_sram_out = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  always @(clk)
    clk_sram_out <= #(PHASE) clk;

  // DUT
  reg         rst_dev = 1'b1;
  reg         rst = 1'b1;
  reg         acc_valid = 1'b0;
  reg         acc_write = 1'b0;
  reg  [19:0] acc_addr = 20'd0;
  reg  [71:0] acc_wdata = 72'd0;
  wire        rd_valid;
  wire [63:0] rd_data;
  wire [7:0]  rd_check;
  wire [7:0]  rd_syndrome;
  wire [1:0]  rd_status;
  wire        scrub_valid;
  wire [19:0] scrub_addr;
  wire        scrub_init;
  reg         scrub_ready = 1'b0;
  wire        fix_valid;
  wire [19:0] fix_addr;
  reg         fix_ready = 1'b0;
  reg         evt_valid = 1'b0;
  reg  [19:0] evt_addr = 20'd0;
  reg  [1:0]  evt_status = 2'd0;
  reg  [4:0]  evt_requester = 5'd0;
  reg         scrub_disable = 1'b1;
  wire        init_done;
  wire [31:0] scrub_passes;
  wire [19:0] scrub_position;
  wire [15:0] fix_dropped;
  wire [1:0]  sram_clk;
  wire [19:0] sram_a;
  wire [71:0] sram_dq;
  wire [7:0]  sram_bw_n;
  wire        sram_ce_n;
  wire        sram_we_n;
  wire        sram_adv;
  wire        sram_oe_n;

  swb_sram #(
    .SRAM_RD_LATENCY (LATENCY),
    .INIT_WORDS      (INIT_WORDS),
    .SCRUB_WORDS     (SCRUB_WORDS),
    .SCRUB_INTERVAL  (SCRUB_INTERVAL),
    .SRAM_DQ_DELAY   (TAPS)
  ) dut (
    .clk            (clk),
    .clk_sram_out   (clk_sram_out),
    .rst_dev        (rst_dev),
    .rst            (rst),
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
    .fix_copy       (),
    .fix_ready      (fix_ready),
    .evt_valid      (evt_valid),
    .evt_addr       (evt_addr),
    .evt_status     (evt_status),
    .evt_requester  (evt_requester),
    .evt_copy       (1'b0),
    .evt_wb         (1'b0),
    .remap_enable   (1'b0),
    .remap_policy   (20'd0),
    .remap_clear    (1'b0),
    .remap_refused  (),
    .remap_refused_addr      (),
    .remap_refused_requester (),
    .remap_pending  (),
    .remap_table    (352'd0),
    .copy_commit    (1'b0),
    .scrub_disable  (scrub_disable),
    .init_done      (init_done),
    .scrub_passes   (scrub_passes),
    .scrub_position (scrub_position),
    .fix_dropped    (fix_dropped),
    .reinit_start      (1'b0),
    .memory_valid      (),
    .init_running      (),
    .test_start        (1'b0),
    .test_pattern      (1'b0),
    .test_first        (20'd0),
    .test_last         (20'd0),
    .test_seed         (32'd0),
    .test_busy         (),
    .test_line_done    (),
    .test_pattern_done (),
    .test_fail_dq      (),
    .test_fail_addr    (),
    .test_fail_control (),
    .test_mismatch     (),
    .engine_hold       (),
    .sched_idle        (1'b1),
    .trim_delay_write  (1'b0),
    .trim_delay_value  (7'd0),
    .trim_delay        (),
    .trim_delay_busy   (),
    .sram_clk       (sram_clk),
    .sram_a         (sram_a),
    .sram_dq        (sram_dq),
    .sram_bw_n      (sram_bw_n),
    .sram_ce_n      (sram_ce_n),
    .sram_we_n      (sram_we_n),
    .sram_adv       (sram_adv),
    .sram_oe_n      (sram_oe_n)
  );

  // BOARD
  // Board delays are transport delays, because the output delay can be
  // longer than half a clock period.
  reg  [1:0]  clk_dev = 2'b00;
  reg  [19:0] a_dev;
  reg  [7:0]  bw_n_dev = 8'hff;
  reg         ce_n_dev = 1'b1;
  reg         we_n_dev = 1'b1;
  reg         adv_dev = 1'b0;
  reg         oe_n_dev = 1'b1;
  wire [71:0] dq_dev;
  wire [1:0]  dev_driving;

  always @(sram_clk)  clk_dev  <= #(T_OUT) sram_clk;
  always @(sram_a)    a_dev    <= #(T_OUT) sram_a;
  always @(sram_bw_n) bw_n_dev <= #(T_OUT) sram_bw_n;
  always @(sram_ce_n) ce_n_dev <= #(T_OUT) sram_ce_n;
  always @(sram_we_n) we_n_dev <= #(T_OUT) sram_we_n;
  always @(sram_adv)  adv_dev  <= #(T_OUT) sram_adv;
  always @(sram_oe_n) oe_n_dev <= #(T_OUT) sram_oe_n;

  // The FPGA drive and data are taken from the I/O registers, so the bus at
  // the devices can be rebuilt with the output delay. The DQ outputs get the
  // output skew on top, late by default, which is the worst case for handing
  // the bus from a write to a read. A negative skew is the worst case for the
  // hand-over from a read to a write.
  wire        fpga_drive = ~dut.u_io.dq_tri[0];
  reg         fpga_drive_dev = 1'b0;
  reg  [71:0] fpga_data_dev;

  always @(fpga_drive)       fpga_drive_dev <= #(T_OUT_DQ) fpga_drive;
  always @(dut.u_io.dq_out)  fpga_data_dev  <= #(T_OUT_DQ) dut.u_io.dq_out;
  assign dq_dev = fpga_drive_dev ? fpga_data_dev : {72{1'bz}};

  reg         dev_drive_fpga = 1'b0;
  reg  [71:0] dev_data_fpga;

  always @(dev_driving) dev_drive_fpga <= #(T_FLIGHT) |dev_driving;
  always @(dq_dev)      dev_data_fpga  <= #(T_FLIGHT) dq_dev;
  assign sram_dq = dev_drive_fpga ? dev_data_fpga : {72{1'bz}};

  nobl_sram u_sram0 (
    .clk     (clk_dev[0]),
    .a       (a_dev),
    .ce_n    (ce_n_dev),
    .we_n    (we_n_dev),
    .adv     (adv_dev),
    .oe_n    (oe_n_dev),
    .bw_n    (bw_n_dev[3:0]),
    .dq      (dq_dev[35:0]),
    .driving (dev_driving[0])
  );

  nobl_sram u_sram1 (
    .clk     (clk_dev[1]),
    .a       (a_dev),
    .ce_n    (ce_n_dev),
    .we_n    (we_n_dev),
    .adv     (adv_dev),
    .oe_n    (oe_n_dev),
    .bw_n    (bw_n_dev[7:4]),
    .dq      (dq_dev[71:36]),
    .driving (dev_driving[1])
  );

  // INPUT DELAY
  // The tap delay of the DELAYF models is set here before the first edge, so
  // that each corner is one build of the testbench.
  genvar g;
  generate
    for (g = 0; g < 72; g = g + 1) begin : g_tap
      initial #1 dut.u_io.g_dq[g].u_delay.tap_ps = TAP_PS;
    end
  endgenerate

  // BUS CONTENTION
  // Both ends of the bus are checked, 1 ps after each change so that a
  // hand-over at the same instant is not counted.
  reg fpga_drive_pin = 1'b0;

  always @(fpga_drive) fpga_drive_pin <= #(T_CO + SKEW) fpga_drive;

  always @(fpga_drive_dev or dev_driving) begin
    #1;
    if (fpga_drive_dev === 1'b1 && dev_driving !== 2'b00) begin
      $display("ERROR bus contention at the SRAM pins at %0t", $time);
      errors = errors + 1;
    end
  end

  always @(fpga_drive_pin or dev_drive_fpga) begin
    #1;
    if (fpga_drive_pin === 1'b1 && dev_drive_fpga !== 1'b0) begin
      $display("ERROR bus contention at the FPGA pins at %0t", $time);
      errors = errors + 1;
    end
  end

  // SEC-DED REFERENCE
  // Columns are rebuilt from the code's rule: weight-3 vectors in increasing
  // order for data bits 0 to 55, then the first eight weight-5 vectors.
  reg [7:0] column [0:63];

  function integer weight8(input [7:0] v);
    integer b;
    begin
      weight8 = 0;
      for (b = 0; b < 8; b = b + 1)
        weight8 = weight8 + v[b];
    end
  endfunction

  task build_columns;
    integer v, n;
    begin
      n = 0;
      for (v = 0; v < 256; v = v + 1)
        if (weight8(v) == 3) begin
          column[n] = v;
          n = n + 1;
        end
      for (v = 0; v < 256 && n < 64; v = v + 1)
        if (weight8(v) == 5) begin
          column[n] = v;
          n = n + 1;
        end
    end
  endtask

  function [7:0] encode(input [63:0] data);
    integer b;
    begin
      encode = 8'd0;
      for (b = 0; b < 64; b = b + 1)
        if (data[b])
          encode = encode ^ column[b];
    end
  endfunction

  function [71:0] codeword(input [63:0] data);
    codeword = {encode(data), data};
  endfunction

  // REFERENCE MEMORY
  // Entries 0 to INIT_WORDS-1 are words 0 upward, the rest are scattered
  // over the whole address range.
  reg [19:0] word_addr [0:WORDS-1];
  reg [71:0] clean     [0:WORDS-1];
  reg [71:0] flips     [0:WORDS-1];
  integer    last_use  [0:WORDS-1];

  function integer index_of(input [19:0] addr);
    integer k;
    begin
      index_of = -1;
      if (addr < INIT_WORDS)
        index_of = addr;
      else
        for (k = INIT_WORDS; k < WORDS; k = k + 1)
          if (word_addr[k] == addr)
            index_of = k;
    end
  endfunction

  task build_addresses;
    integer k, j, fresh;
    reg [19:0] candidate;
    begin
      for (k = 0; k < WORDS; k = k + 1) begin
        if (k < INIT_WORDS)
          word_addr[k] = k;
        else begin
          fresh = 0;
          while (!fresh) begin
            candidate = $random(seed);
            fresh = candidate >= INIT_WORDS;
            for (j = INIT_WORDS; j < k; j = j + 1)
              if (word_addr[j] == candidate)
                fresh = 0;
          end
          word_addr[k] = candidate;
        end
        clean[k]    = 72'bx;
        flips[k]    = 72'd0;
        last_use[k] = -100;
      end
    end
  endtask

  function [71:0] stored(input [19:0] addr);
    stored = {u_sram1.mem[addr], u_sram0.mem[addr]};
  endfunction

  task inject(input integer k, input [71:0] mask);
    reg [71:0] w;
    begin
      w = stored(word_addr[k]) ^ mask;
      u_sram0.mem[word_addr[k]] = w[35:0];
      u_sram1.mem[word_addr[k]] = w[71:36];
      flips[k] = flips[k] ^ mask;
    end
  endtask

  // EXPECTED READS
  localparam integer QUEUE = 64;
  integer    exp_cycle [0:QUEUE-1];
  reg [71:0] exp_raw   [0:QUEUE-1];
  reg [71:0] exp_clean [0:QUEUE-1];
  integer    exp_flips [0:QUEUE-1];
  reg        exp_scrub [0:QUEUE-1];
  reg [19:0] exp_addr  [0:QUEUE-1];
  integer    exp_head;
  integer    exp_tail;
  integer    reads_checked;
  integer    corrected_seen;
  integer    uncorrectable_seen;

  // SCRUB WRITE-BACKS
  integer    wb_count;
  reg [19:0] wb_addr;
  reg [71:0] wb_word;

  task check_read;
    reg [7:0]  syndrome;
    reg [1:0]  status;
    reg [63:0] data;
    integer    b, n;
    begin
      syndrome = encode(exp_raw[exp_head][63:0]) ^ exp_raw[exp_head][71:64];
      data     = exp_raw[exp_head][63:0];
      status   = 2'd2;
      if (syndrome == 8'd0)
        status = 2'd0;
      else if (weight8(syndrome) == 1)
        status = 2'd1;
      else
        for (b = 0; b < 64; b = b + 1)
          if (syndrome == column[b]) begin
            status  = 2'd1;
            data[b] = ~data[b];
          end
      n = exp_flips[exp_head];

      if (exp_cycle[exp_head] + LATENCY != cycle) begin
        $display("ERROR read of %h returned in cycle %0d, expected %0d", exp_addr[exp_head],
                 cycle, exp_cycle[exp_head] + LATENCY);
        errors = errors + 1;
      end
      if (rd_data !== data || rd_check !== exp_raw[exp_head][71:64] ||
          rd_syndrome !== syndrome || rd_status !== status) begin
        $display("ERROR read of %h: got data %h check %h syndrome %h status %0d, expected %h %h %h %0d",
                 exp_addr[exp_head], rd_data, rd_check, rd_syndrome, rd_status,
                 data, exp_raw[exp_head][71:64], syndrome, status);
        errors = errors + 1;
      end
      if (n <= 1 && rd_data !== exp_clean[exp_head][63:0]) begin
        $display("ERROR read of %h with %0d flips returned %h, written %h", exp_addr[exp_head],
                 n, rd_data, exp_clean[exp_head][63:0]);
        errors = errors + 1;
      end
      if ((n == 0 && rd_status !== 2'd0) || (n == 1 && rd_status !== 2'd1) ||
          (n == 2 && rd_status !== 2'd2)) begin
        $display("ERROR read of %h with %0d flips has status %0d", exp_addr[exp_head], n, rd_status);
        errors = errors + 1;
      end
      if (rd_status == 2'd1)
        corrected_seen = corrected_seen + 1;
      if (rd_status == 2'd2)
        uncorrectable_seen = uncorrectable_seen + 1;

      if (exp_scrub[exp_head] && rd_status == 2'd1) begin
        wb_count = wb_count + 1;
        wb_addr  = exp_addr[exp_head];
        wb_word  = codeword(rd_data);
      end

      reads_checked = reads_checked + 1;
      exp_head = (exp_head + 1) % QUEUE;
    end
  endtask

  always @(posedge clk) begin
    if (rd_valid === 1'b1) begin
      if (exp_head == exp_tail) begin
        $display("ERROR unexpected rd_valid in cycle %0d", cycle);
        errors = errors + 1;
      end else
        check_read;
    end else if (rd_valid !== 1'b0 && cycle > 0) begin
      $display("ERROR rd_valid unknown in cycle %0d", cycle);
      errors = errors + 1;
    end
    if (exp_head != exp_tail && exp_cycle[exp_head] + LATENCY <= cycle) begin
      $display("ERROR read of %h issued in cycle %0d never returned", exp_addr[exp_head],
               exp_cycle[exp_head]);
      errors = errors + 1;
      exp_head = (exp_head + 1) % QUEUE;
    end

    // a reset edge empties the read pipeline
    if (rst || rst_dev)
      exp_head = exp_tail;

    cycle = cycle + 1;
  end

  // ACCESS ISSUE
  // Every access is set just after a clock edge and taken at the next one.
  // An access in a cycle with a reset is dropped by the controller, and the
  // reference follows the same rule.
  task issue(input write, input [19:0] addr, input [71:0] word, input scrub_read);
    integer k;
    begin
      acc_valid = 1'b1;
      acc_write = write;
      acc_addr  = addr;
      acc_wdata = write ? word : {$random(seed), $random(seed), $random(seed)};
      k = index_of(addr);
      if (!rst && !rst_dev) begin
        if (k >= 0)
          last_use[k] = cycle;
        if (write) begin
          if (k >= 0) begin
            clean[k] = word;
            flips[k] = 72'd0;
          end
        end else begin
          exp_cycle[exp_tail] = cycle;
          exp_addr[exp_tail]  = addr;
          exp_raw[exp_tail]   = (k >= 0) ? clean[k] ^ flips[k] : 72'bx;
          exp_clean[exp_tail] = (k >= 0) ? clean[k] : 72'bx;
          exp_flips[exp_tail] = (k >= 0) ? weight8(flips[k][7:0]) + weight8(flips[k][15:8]) +
                                weight8(flips[k][23:16]) + weight8(flips[k][31:24]) +
                                weight8(flips[k][39:32]) + weight8(flips[k][47:40]) +
                                weight8(flips[k][55:48]) + weight8(flips[k][63:56]) +
                                weight8(flips[k][71:64]) : 0;
          exp_scrub[exp_tail] = scrub_read;
          exp_tail = (exp_tail + 1) % QUEUE;
        end
      end
    end
  endtask

  task idle_access;
    begin
      acc_valid = 1'b0;
      acc_write = $random(seed);
      acc_addr  = $random(seed);
      acc_wdata = {$random(seed), $random(seed), $random(seed)};
    end
  endtask

  // TRAFFIC GENERATOR
  // Modes are set by the test program. Priority: scrub write-back, scrubber
  // grant, random traffic.
  reg     serve_scrub = 1'b0;
  reg     random_traffic = 1'b0;
  reg     manual = 1'b0;          // the test program drives the access port
  integer init_next;
  integer init_grants;
  integer scrub_grants;
  reg     scrub_valid_seen;

  // READ AFTER WRITE
  // Unless READ_AFTER_WRITE is set, no read is presented in the cycle after a
  // write that went out, which is the scheduler's turnaround rule.
  localparam integer READ_GAP = READ_AFTER_WRITE ? 0 : 1;

  reg  write_before = 1'b0;
  wire read_held = !READ_AFTER_WRITE && write_before;

  always @(posedge clk)
    write_before <= acc_valid & acc_write & ~rst & ~rst_dev;

  task random_access;
    integer k, pick;
    reg [63:0] data;
    begin
      k = INIT_WORDS + {$random(seed)} % RANDOM_WORDS;
      pick = {$random(seed)} % 10;
      if (pick < 2)
        idle_access;
      else if (pick < 6 || clean[k] === 72'bx) begin
        data = {$random(seed), $random(seed)};
        issue(1'b1, word_addr[k], codeword(data), 1'b0);
      end else if (read_held)
        idle_access;
      else
        issue(1'b0, word_addr[k], 72'd0, 1'b0);
    end
  endtask

  always @(posedge clk) begin
    #1;
    scrub_ready = 1'b0;
    if (manual) begin
      if (rst || rst_dev)
        init_next = 0;
    end else if (rst || rst_dev) begin
      idle_access;
      init_next = 0;
    end else if (wb_count > 0) begin
      issue(1'b1, wb_addr, wb_word, 1'b0);
      wb_count = wb_count - 1;
    end else if (serve_scrub && scrub_valid && (scrub_init || !read_held) &&
                 ({$random(seed)} % 4 != 0)) begin
      scrub_ready = 1'b1;
      if (scrub_init) begin
        if (scrub_addr != init_next) begin
          $display("ERROR initialisation wrote word %h, expected %h", scrub_addr, init_next);
          errors = errors + 1;
        end
        init_next = scrub_addr + 1;
        init_grants = init_grants + 1;
        issue(1'b1, scrub_addr, 72'd0, 1'b0);
      end else begin
        scrub_grants = scrub_grants + 1;
        issue(1'b0, scrub_addr, 72'd0, 1'b1);
      end
    end else if (random_traffic)
      random_access;
    else
      idle_access;
  end

  // scrub requests must rise exactly one interval apart while grants are prompt
  time scrub_rise_time;

  always @(posedge clk) begin
    if (scrub_valid && !scrub_valid_seen && !scrub_init) begin
      if (scrub_rise_time > 0 && ($time - scrub_rise_time) != SCRUB_INTERVAL * PERIOD) begin
        $display("ERROR scrub requests %0d ps apart", $time - scrub_rise_time);
        errors = errors + 1;
      end
      scrub_rise_time = $time;
    end
    scrub_valid_seen = scrub_valid;
    if (scrub_valid && (rst || rst_dev)) begin
      $display("ERROR scrub request during reset at %0t", $time);
      errors = errors + 1;
    end
  end

  // UNKNOWN CONTROL OUTPUTS
  always @(posedge clk)
    if (cycle > 0 && ^{rd_valid, scrub_valid, scrub_init, fix_valid, init_done, sram_ce_n,
                       sram_we_n, sram_bw_n, sram_oe_n, sram_adv, sram_clk} === 1'bx) begin
      $display("ERROR unknown control output in cycle %0d", cycle);
      errors = errors + 1;
    end

  // HELPERS
  task wait_cycles(input integer n);
    integer k;
    begin
      for (k = 0; k < n; k = k + 1)
        @(posedge clk);
    end
  endtask

  task drain;
    begin
      wait_cycles(LATENCY + 4);
      while (exp_head != exp_tail || wb_count > 0)
        @(posedge clk);
      wait_cycles(4);
    end
  endtask

  task check_image(input [8*24-1:0] label);
    integer k, bad;
    begin
      bad = 0;
      for (k = 0; k < WORDS; k = k + 1)
        if (clean[k] !== 72'bx && stored(word_addr[k]) !== (clean[k] ^ flips[k])) begin
          if (bad < 5)
            $display("ERROR %0s: word %h holds %h, expected %h", label, word_addr[k],
                     stored(word_addr[k]), clean[k] ^ flips[k]);
          bad = bad + 1;
        end
      errors = errors + bad;
      $display("%0s: SRAM image %0s", label, bad ? "wrong" : "matches");
    end
  endtask

  task wait_init;
    integer limit;
    begin
      limit = 0;
      while (!init_done && limit < 20 * INIT_WORDS) begin
        @(posedge clk);
        limit = limit + 1;
      end
      if (!init_done) begin
        $display("ERROR initialisation did not finish");
        errors = errors + 1;
      end
      drain;
    end
  endtask

  task expect_zero_init(input [8*24-1:0] label);
    integer k, bad;
    begin
      bad = 0;
      for (k = 0; k < INIT_WORDS; k = k + 1) begin
        if (stored(k) !== 72'd0)
          bad = bad + 1;
        clean[k] = 72'd0;
        flips[k] = 72'd0;
      end
      if (bad) begin
        $display("ERROR %0s: %0d words not initialised", label, bad);
        errors = errors + bad;
      end
    end
  endtask

  // RESET OFFSET TEST
  // Eight writes go out back to back and a core reset is asserted at a
  // different offset in each round. The generator keeps issuing during the
  // reset, so every access presented in a reset cycle must be deselected and
  // every earlier write must land with its own data.
  task reset_round(input integer offset, input integer device);
    integer k, base, c0;
    reg [71:0] word;
    begin
      base = INIT_WORDS + 16 * offset;
      manual = 1'b1;
      for (k = 0; k < 8; k = k + 1) begin
        @(posedge clk);
        #2 issue(1'b1, word_addr[base + k], codeword({$random(seed), $random(seed)}), 1'b0);
      end
      @(posedge clk);
      #2 idle_access;
      drain;

      c0 = cycle;
      for (k = 0; k < 16; k = k + 1) begin
        @(posedge clk);
        #2;
        if (k == offset) begin
          rst = 1'b1;
          if (device)
            rst_dev = 1'b1;
        end
        if (k == offset + 3) begin
          rst = 1'b0;
          rst_dev = 1'b0;
        end
        if (k < 8) begin
          word = codeword({$random(seed), $random(seed)});
          issue(1'b1, word_addr[base + k], word, 1'b0);
        end else if (k == 8 + READ_GAP)
          issue(1'b0, word_addr[base], 72'd0, 1'b0);
        else
          idle_access;
      end

      // an access in the first cycle after the reset ends
      @(posedge clk);
      #2 issue(1'b1, word_addr[base + 9], codeword({$random(seed), $random(seed)}), 1'b0);
      if (READ_GAP) begin
        @(posedge clk);
        #2 idle_access;
      end
      @(posedge clk);
      #2 issue(1'b0, word_addr[base + 9], 72'd0, 1'b0);
      @(posedge clk);
      #2 issue(1'b0, word_addr[base + 1], 72'd0, 1'b0);
      @(posedge clk);
      #2 idle_access;
      manual = 1'b0;
      if (device) begin
        if (init_done) begin
          $display("ERROR init_done survived the device reset");
          errors = errors + 1;
        end
        wait_init;
      end
      drain;
      $display("reset at offset %0d (cycle %0d): %0d reads checked so far", offset, c0 + offset,
               reads_checked);
    end
  endtask

  // FIX QUEUE REFERENCE
  reg [19:0] fq_ref [0:15];
  integer    fq_head, fq_tail, fq_dropped, fq_popped;

  task fix_event(input [19:0] addr, input [1:0] status, input [4:0] requester);
    fix_event_ready(addr, status, requester, fix_ready);
  endtask

  task fix_event_ready(input [19:0] addr, input [1:0] status, input [4:0] requester,
                       input ready);
    reg wanted, popping;
    integer count;
    begin
      @(posedge clk);
      #3;
      fix_ready     = ready;
      evt_valid     = 1'b1;
      evt_addr      = addr;
      evt_status    = status;
      evt_requester = requester;
      count   = fq_tail - fq_head;
      popping = fix_valid && fix_ready;
      wanted  = status == 2'd1 && ((requester >= 8 && requester <= 15) || requester == 18);
      if (wanted && !(count > 0 && fq_ref[(fq_tail - 1) % 16] == addr)) begin
        if (count == 8 && !popping)
          fq_dropped = fq_dropped + 1;
        else begin
          fq_ref[fq_tail % 16] = addr;
          fq_tail = fq_tail + 1;
        end
      end
      @(posedge clk);
      #3 evt_valid = 1'b0;
    end
  endtask

  always @(posedge clk)
    if (fix_valid === 1'b1 && fix_ready === 1'b1) begin
      if (fq_head == fq_tail) begin
        $display("ERROR fix queue popped while the reference is empty");
        errors = errors + 1;
      end else begin
        if (fix_addr !== fq_ref[fq_head % 16]) begin
          $display("ERROR fix queue gave %h, expected %h", fix_addr, fq_ref[fq_head % 16]);
          errors = errors + 1;
        end
        fq_head = fq_head + 1;
        fq_popped = fq_popped + 1;
      end
    end

  // TEST PROGRAM
  integer k, n, round, passes_before, injected_single, injected_double;
  reg [71:0] mask;
  integer bit_a, bit_b;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_given = seed;
    errors = 0;
    cycle = 0;
    exp_head = 0;
    exp_tail = 0;
    reads_checked = 0;
    corrected_seen = 0;
    uncorrectable_seen = 0;
    wb_count = 0;
    init_next = 0;
    init_grants = 0;
    scrub_grants = 0;
    scrub_rise_time = 0;
    scrub_valid_seen = 1'b0;
    fq_head = 0;
    fq_tail = 0;
    fq_dropped = 0;
    fq_popped = 0;
    injected_single = 0;
    injected_double = 0;
    build_columns;
    build_addresses;
    #1;
    if (dut.turnaround_check !== 1'b1) begin
      $display("ERROR turnaround check of swb_sram is off, +sram_turnaround_check missing");
      errors = errors + 1;
    end

    // the SRAMs power up with random words
    for (k = 0; k < WORDS; k = k + 1) begin
      u_sram0.mem[word_addr[k]] = {$random(seed), $random(seed)};
      u_sram1.mem[word_addr[k]] = {$random(seed), $random(seed)};
    end

    // POWER-UP INITIALISATION
    $display("phase: initialisation");
    serve_scrub = 1'b1;
    wait_cycles(8);
    rst_dev <= 1'b0;
    rst <= 1'b0;
    wait_cycles(INIT_WORDS / 2);
    rst <= 1'b1;                        // core reset in mid-initialisation
    wait_cycles(3);
    rst <= 1'b0;
    if (init_done) begin
      $display("ERROR init_done set early");
      errors = errors + 1;
    end
    wait_init;
    expect_zero_init("initialisation");
    $display("initialisation: %0d grants, init_done %0d", init_grants, init_done);
    if (init_grants < INIT_WORDS) begin
      $display("ERROR only %0d initialisation writes", init_grants);
      errors = errors + 1;
    end

    // RANDOM TRAFFIC WITH FLIPS
    $display("phase: random traffic");
    random_traffic = 1'b1;
    for (round = 0; round < 4000; round = round + 1) begin
      @(posedge clk);
      if (round % 7 == 3) begin
        #3;
        k = INIT_WORDS + {$random(seed)} % RANDOM_WORDS;
        if (clean[k] !== 72'bx && cycle - last_use[k] > LATENCY + 4 && flips[k] == 72'd0) begin
          bit_a = {$random(seed)} % 72;
          bit_b = (bit_a + 1 + {$random(seed)} % 71) % 72;
          mask = 72'd1 << bit_a;
          if ({$random(seed)} % 3 == 0) begin
            mask = mask | (72'd1 << bit_b);
            injected_double = injected_double + 1;
          end else
            injected_single = injected_single + 1;
          inject(k, mask);
        end
      end
    end
    random_traffic = 1'b0;
    drain;
    check_image("random traffic");
    $display("random traffic: %0d reads checked, %0d single and %0d double flips injected, %0d corrected, %0d uncorrectable",
             reads_checked, injected_single, injected_double, corrected_seen, uncorrectable_seen);
    if (corrected_seen == 0 || uncorrectable_seen == 0) begin
      $display("ERROR flips were not exercised");
      errors = errors + 1;
    end

    // RESET AT EVERY OFFSET
    $display("phase: core reset at every offset");
    for (round = 0; round < 12; round = round + 1)
      reset_round(round, 0);
    check_image("core reset offsets");
    if (!init_done) begin
      $display("ERROR init_done lost in a core reset");
      errors = errors + 1;
    end

    // SCRUB
    $display("phase: scrub");
    for (k = 0; k < SCRUB_WORDS; k = k + 4)
      inject(k, 72'd1 << ({$random(seed)} % 72));
    passes_before = scrub_passes;
    scrub_disable = 1'b0;
    random_traffic = 1'b1;
    wait_cycles(2 * SCRUB_WORDS * SCRUB_INTERVAL + 2 * SCRUB_INTERVAL);
    random_traffic = 1'b0;
    scrub_disable = 1'b1;
    drain;
    for (k = 0; k < SCRUB_WORDS; k = k + 4)
      flips[k] = 72'd0;
    check_image("scrub");
    $display("scrub: %0d grants, passes %0d, position %0d", scrub_grants, scrub_passes, scrub_position);
    if (scrub_passes - passes_before < 2) begin
      $display("ERROR scrubber made %0d passes, expected 2", scrub_passes - passes_before);
      errors = errors + 1;
    end
    n = scrub_grants;
    wait_cycles(5 * SCRUB_INTERVAL);
    if (scrub_grants != n || scrub_valid) begin
      $display("ERROR scrubber still requests while disabled");
      errors = errors + 1;
    end

    // FIX QUEUE
    $display("phase: fix queue");
    fix_ready = 1'b0;
    fix_event(20'h00100, 2'd1, 5'd8);
    fix_event(20'h00100, 2'd1, 5'd9);     // same as the tail
    fix_event(20'h00101, 2'd1, 5'd15);
    fix_event(20'h00102, 2'd1, 5'd18);
    fix_event(20'h00103, 2'd1, 5'd16);    // scrubber
    fix_event(20'h00104, 2'd1, 5'd17);    // fix queue
    fix_event(20'h00105, 2'd1, 5'd3);     // write stream
    fix_event(20'h00106, 2'd0, 5'd10);    // clean
    fix_event(20'h00107, 2'd2, 5'd11);    // uncorrectable
    fix_event(20'h00100, 2'd1, 5'd12);    // not the tail any more
    for (k = 0; k < 8; k = k + 1)
      fix_event(20'h10000 + k, 2'd1, 5'd8 + k);
    fix_event_ready(20'h30000, 2'd1, 5'd18, 1'b1);   // push into a full queue that pops
    fix_ready = 1'b0;
    fix_event(20'h30001, 2'd1, 5'd18);               // full again, dropped
    if (fix_dropped != fq_dropped || fq_dropped == 0) begin
      $display("ERROR fix queue dropped %0d, expected %0d", fix_dropped, fq_dropped);
      errors = errors + 1;
    end
    for (k = 0; k < 40; k = k + 1) begin
      @(posedge clk);
      #3 fix_ready = $random(seed);
      if (k % 3 == 0)
        fix_event(20'h20000 + k, 2'd1, 5'd18);
    end
    fix_ready = 1'b1;
    wait_cycles(20);
    if (fq_head != fq_tail || fix_valid) begin
      $display("ERROR fix queue not empty at the end: %0d left", fq_tail - fq_head);
      errors = errors + 1;
    end
    $display("fix queue: %0d addresses popped, %0d dropped", fq_popped, fix_dropped);

    // DEVICE RESET AT EVERY OFFSET
    $display("phase: device reset at every offset");
    for (round = 0; round < 12; round = round + 1) begin
      reset_round(round, 1);
      expect_zero_init("device reset");
    end
    random_traffic = 1'b1;
    wait_cycles(500);
    random_traffic = 1'b0;
    drain;
    check_image("device reset");

    // RESULT
    errors = errors + u_sram0.errors + u_sram1.errors + dut.turnaround_reads;
    $display("SRAM model: %0d reads, %0d writes, %0d errors", u_sram0.reads, u_sram0.writes,
             u_sram0.errors + u_sram1.errors);
    $display("turnaround check: %0d reads in the cycle after a write", dut.turnaround_reads);
    if (errors == 0)
      $display("PASS tb_sram seed %0d, latency %0d, phase %0d ps, input delay %0d x %0d ps, tCO %0d ps, flight %0d ps, skew %0d ps, read after write %0d: %0d reads checked",
               seed_given, LATENCY, PHASE, TAPS, TAP_PS, T_CO, T_FLIGHT, SKEW, READ_AFTER_WRITE,
               reads_checked);
    else
      $display("FAIL tb_sram seed %0d, latency %0d, phase %0d ps, input delay %0d x %0d ps, tCO %0d ps, flight %0d ps, skew %0d ps, read after write %0d: %0d errors",
               seed_given, LATENCY, PHASE, TAPS, TAP_PS, T_CO, T_FLIGHT, SKEW, READ_AFTER_WRITE,
               errors);
    $finish_and_return(errors != 0);
  end

  initial begin
    #(PERIOD * 200000);
    $display("FAIL tb_sram: time-out");
    $finish_and_return(2);
  end

endmodule
