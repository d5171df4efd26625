`timescale 1ps/1ps
// Unit testbench of the SRAM test engine, memory_valid and the re-initialisation.
module tb_sram_test #(
  parameter integer PHASE_STEPS = 23,  // clk_sram_out delay in eighths of a VCO period
  parameter integer TAPS     = 127,    // DELAYF taps on the DQ inputs
  parameter integer TAP_PS   = 25,     // delay of one tap
  parameter integer T_CO     = 4000,   // FPGA clock to pad, every output
  parameter integer T_FLIGHT = 600,    // board flight, each way
  parameter integer SKEW     = 200     // DQ outputs late against the other outputs
);

  localparam integer PERIOD       = 11112;  // clk_core, 90 MHz
  localparam integer PHASE        = PHASE_STEPS * PERIOD / 48;
  localparam integer T_OUT        = T_CO + T_FLIGHT;
  localparam integer T_OUT_DQ     = T_OUT + SKEW;
  localparam integer LATENCY      = 6;
  localparam integer INIT_WORDS   = 64;
  localparam integer SCRUB_WORDS  = 64;
  localparam integer INTERVAL     = 16;
  localparam integer PATTERN_WORDS = 300;

  integer    errors;
  integer    cycle;
  integer    seed;
  reg [8*16-1:0] test_case;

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
  wire        scrub_valid;
  wire [19:0] scrub_addr;
  wire        scrub_init;
  reg         scrub_ready = 1'b0;
  reg         scrub_disable = 1'b1;
  reg         reinit_start = 1'b0;
  wire        init_done;
  wire        memory_valid;
  wire        init_running;
  reg         test_start = 1'b0;
  reg         test_pattern = 1'b0;
  reg  [19:0] test_first = 20'd0;
  reg  [19:0] test_last = 20'd0;
  reg  [31:0] test_seed = 32'd0;
  wire        test_busy;
  wire        test_line_done;
  wire        test_pattern_done;
  wire [71:0] test_fail_dq;
  wire [19:0] test_fail_addr;
  wire [10:0] test_fail_control;
  wire [31:0] test_mismatch;
  wire        engine_hold;
  reg         sched_idle = 1'b0;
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
    .SCRUB_INTERVAL  (INTERVAL),
    .SRAM_DQ_DELAY   (TAPS)
  ) dut (
    .clk               (clk),
    .clk_sram_out      (clk_sram_out),
    .rst_dev           (rst_dev),
    .rst               (rst),
    .acc_valid         (acc_valid),
    .acc_write         (acc_write),
    .acc_addr          (acc_addr),
    .acc_wdata         (acc_wdata),
    .rd_valid          (rd_valid),
    .rd_data           (),
    .rd_check          (),
    .rd_syndrome       (),
    .rd_status         (),
    .scrub_valid       (scrub_valid),
    .scrub_addr        (scrub_addr),
    .scrub_init        (scrub_init),
    .scrub_ready       (scrub_ready),
    .fix_valid         (),
    .fix_addr          (),
    .fix_copy          (),
    .fix_ready         (1'b0),
    .evt_valid         (1'b0),
    .evt_addr          (20'd0),
    .evt_status        (2'd0),
    .evt_requester     (5'd0),
    .evt_copy          (1'b0),
    .evt_wb            (1'b0),
    .remap_enable      (1'b0),
    .remap_policy      (20'd0),
    .remap_clear       (1'b0),
    .remap_refused     (),
    .remap_refused_addr      (),
    .remap_refused_requester (),
    .remap_pending     (),
    .remap_table       (352'd0),
    .copy_commit       (1'b0),
    .scrub_disable     (scrub_disable),
    .reinit_start      (reinit_start),
    .init_done         (init_done),
    .memory_valid      (memory_valid),
    .init_running      (init_running),
    .scrub_passes      (),
    .scrub_position    (),
    .fix_dropped       (),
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
    .trim_delay_write  (1'b0),
    .trim_delay_value  (7'd0),
    .trim_delay        (),
    .trim_delay_busy   (),
    .sram_clk          (sram_clk),
    .sram_a            (sram_a),
    .sram_dq           (sram_dq),
    .sram_bw_n         (sram_bw_n),
    .sram_ce_n         (sram_ce_n),
    .sram_we_n         (sram_we_n),
    .sram_adv          (sram_adv),
    .sram_oe_n         (sram_oe_n)
  );

  // PLANTED BOARD FAULTS
  // Stuck lines are forced at the SRAM side, so both directions see them.
  // Two shorted lines read as the AND of the two.
  reg [71:0] dq_stuck_mask  = 72'd0;
  reg [71:0] dq_stuck_value = 72'd0;
  reg [19:0] a_stuck_mask   = 20'd0;
  reg [19:0] a_stuck_value  = 20'd0;
  reg [19:0] a_short_mask   = 20'd0;
  reg [71:0] dq_short_mask  = 72'd0;
  reg [7:0]  bw_dead_mask   = 8'd0;

  function [19:0] board_addr(input [19:0] a);
    reg [19:0] shorted;
    begin
      shorted = (a_short_mask != 20'd0 && (a & a_short_mask) != a_short_mask) ? a & ~a_short_mask : a;
      board_addr = (shorted & ~a_stuck_mask) | (a_stuck_value & a_stuck_mask);
    end
  endfunction

  function [71:0] board_dq(input [71:0] d);
    reg [71:0] shorted;
    begin
      shorted  = (dq_short_mask != 72'd0 && (d & dq_short_mask) != dq_short_mask) ? d & ~dq_short_mask : d;
      board_dq = (shorted & ~dq_stuck_mask) | (dq_stuck_value & dq_stuck_mask);
    end
  endfunction

  // BOARD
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
  always @(sram_a)    a_dev    <= #(T_OUT) board_addr(sram_a);
  always @(sram_bw_n) bw_n_dev <= #(T_OUT) sram_bw_n | bw_dead_mask;
  always @(sram_ce_n) ce_n_dev <= #(T_OUT) sram_ce_n;
  always @(sram_we_n) we_n_dev <= #(T_OUT) sram_we_n;
  always @(sram_adv)  adv_dev  <= #(T_OUT) sram_adv;
  always @(sram_oe_n) oe_n_dev <= #(T_OUT) sram_oe_n;

  wire        fpga_drive = ~dut.u_io.dq_tri[0];
  reg         fpga_drive_dev = 1'b0;
  reg  [71:0] fpga_data_dev;

  always @(fpga_drive)       fpga_drive_dev <= #(T_OUT_DQ) fpga_drive;
  always @(dut.u_io.dq_out)  fpga_data_dev  <= #(T_OUT_DQ) board_dq(dut.u_io.dq_out);
  assign dq_dev = fpga_drive_dev ? fpga_data_dev : {72{1'bz}};

  reg         dev_drive_fpga = 1'b0;
  reg  [71:0] dev_data_fpga;

  always @(dev_driving) dev_drive_fpga <= #(T_FLIGHT) |dev_driving;
  always @(dq_dev)      dev_data_fpga  <= #(T_FLIGHT) board_dq(dq_dev);
  assign sram_dq = dev_drive_fpga ? dev_data_fpga : {72{1'bz}};

  nobl_sram #(.PARTIAL_WRITE_ERROR(0), .HOLD_UNCHANGED(1), .VIOLATION_X(1)) u_sram0 (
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

  nobl_sram #(.PARTIAL_WRITE_ERROR(0), .HOLD_UNCHANGED(1), .VIOLATION_X(1)) u_sram1 (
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

  genvar g;
  generate
    for (g = 0; g < 72; g = g + 1) begin : g_tap
      initial #1 dut.u_io.g_dq[g].u_delay.tap_ps = TAP_PS;
    end
  endgenerate

  // BUS CONTENTION
  reg fpga_drive_pin = 1'b0;
  integer contentions;

  always @(fpga_drive) fpga_drive_pin <= #(T_CO + SKEW) fpga_drive;

  always @(fpga_drive_dev or dev_driving) begin
    #1;
    if (fpga_drive_dev === 1'b1 && dev_driving !== 2'b00) begin
      $display("ERROR bus contention at the SRAM pins at %0t", $time);
      contentions = contentions + 1;
    end
  end

  always @(fpga_drive_pin or dev_drive_fpga) begin
    #1;
    if (fpga_drive_pin === 1'b1 && dev_drive_fpga !== 1'b0) begin
      $display("ERROR bus contention at the FPGA pins at %0t", $time);
      contentions = contentions + 1;
    end
  end

  // SCHEDULER STAND-IN
  // Grants the scrubber's initialisation writes and scrub reads while the
  // engine does not hold it, and reports idle once the last read has come
  // back. Every rd_valid must belong to one of its own reads.
  integer    last_access;
  integer    read_due [0:63];
  integer    read_head;
  integer    read_tail;
  integer    init_writes;
  integer    scrub_reads;
  integer    reads_while_invalid;
  reg [19:0] init_expect;
  integer    init_restarts;

  always @(posedge clk) begin
    if (rd_valid === 1'b1) begin
      if (read_head == read_tail || read_due[read_head % 64] != cycle) begin
        $display("ERROR rd_valid in cycle %0d without a scheduler read", cycle);
        errors = errors + 1;
      end else
        read_head = read_head + 1;
    end else if (read_head != read_tail && read_due[read_head % 64] <= cycle) begin
      $display("ERROR scheduler read due in cycle %0d never returned", read_due[read_head % 64]);
      errors = errors + 1;
      read_head = read_head + 1;
    end
    if (rst || rst_dev)
      read_head = read_tail;

    #1;
    acc_valid   = 1'b0;
    acc_write   = 1'b0;
    scrub_ready = 1'b0;
    if (!rst && !rst_dev && !engine_hold && scrub_valid && cycle - last_access > 1 &&
        {$random(seed)} % 4 != 0) begin
      scrub_ready = 1'b1;
      acc_valid   = 1'b1;
      acc_write   = scrub_init;
      acc_addr    = scrub_addr;
      acc_wdata   = 72'd0;
      last_access = cycle;
      if (scrub_init) begin
        if (scrub_addr != init_expect) begin
          if (scrub_addr == 20'd0)
            init_restarts = init_restarts + 1;
          else begin
            $display("ERROR initialisation wrote word %h, expected %h", scrub_addr, init_expect);
            errors = errors + 1;
          end
        end
        init_expect = scrub_addr + 20'd1;
        init_writes = init_writes + 1;
      end else begin
        scrub_reads = scrub_reads + 1;
        if (!memory_valid)
          reads_while_invalid = reads_while_invalid + 1;
        read_due[read_tail % 64] = cycle + 1 + LATENCY;
        read_tail = read_tail + 1;
      end
    end
    sched_idle = engine_hold && cycle - last_access > LATENCY + 2;
    cycle = cycle + 1;
  end

  // HELPERS
  task wait_cycles(input integer n);
    repeat (n) @(posedge clk);
  endtask

  task check(input condition, input [8*64-1:0] what);
    if (!condition) begin
      $display("ERROR %0s", what);
      errors = errors + 1;
    end
  endtask

  function [71:0] stored(input [19:0] addr);
    stored = {u_sram1.mem[addr], u_sram0.mem[addr]};
  endfunction

  task store(input [19:0] addr, input [71:0] word);
    begin
      u_sram0.mem[addr] = word[35:0];
      u_sram1.mem[addr] = word[71:36];
    end
  endtask

  task wait_memory_valid(input integer limit);
    integer n;
    begin
      n = 0;
      while (!memory_valid && n < limit) begin
        @(posedge clk);
        n = n + 1;
      end
      check(memory_valid, "memory_valid not set");
    end
  endtask

  task run_test(input pattern, input [19:0] first, input [19:0] last, input [31:0] seed_value,
                output integer cycles);
    integer n;
    begin
      @(posedge clk);
      #2;
      test_start   = 1'b1;
      test_pattern = pattern;
      test_first   = first;
      test_last    = last;
      test_seed    = seed_value;
      @(posedge clk);
      #2;
      test_start = 1'b0;
      n = 1;
      while (test_busy && n < 20000) begin
        @(posedge clk);
        n = n + 1;
      end
      cycles = n;
      check(!test_busy, "test engine still busy after 20,000 cycles");
      check(pattern ? test_pattern_done : test_line_done, "test done flag not set");
      wait_cycles(4);
    end
  endtask

  // The line test reads every word it writes, so the words it may reach
  // through a bad address line get random contents first.
  task fill_line_words;
    integer j, k;
    begin
      for (j = 0; j < 20; j = j + 1)
        for (k = 0; k < 20; k = k + 1)
          store((20'd1 << j) | (20'd1 << k), {$random(seed), $random(seed), $random(seed)});
      store(20'd0, {$random(seed), $random(seed), $random(seed)});
      store(20'hfffff, {$random(seed), $random(seed), $random(seed)});
      for (j = 0; j < 20; j = j + 1)
        store(20'hfffff & ~(20'd1 << j), {$random(seed), $random(seed), $random(seed)});
    end
  endtask

  // SRAM model errors and contentions during line tests are counted apart,
  // because the off-nominal corners make the other accesses fail.
  integer line_model_errors;
  integer line_contentions;

  task line_test(input [8*24-1:0] label, input [71:0] want_dq, input [19:0] want_addr,
                 input [10:0] want_control);
    integer cycles, model_before, contentions_before;
    begin
      wait_cycles(8);
      fill_line_words;
      model_before = u_sram0.errors + u_sram1.errors;
      contentions_before = contentions;
      run_test(1'b0, 20'd0, 20'd0, 32'd0, cycles);
      line_model_errors = line_model_errors + u_sram0.errors + u_sram1.errors - model_before;
      line_contentions  = line_contentions + contentions - contentions_before;
      $display("%0s: line test in %0d cycles, DQ %h, address %h, control %h", label, cycles,
               test_fail_dq, test_fail_addr, test_fail_control);
      if (test_fail_dq !== want_dq || test_fail_addr !== want_addr ||
          test_fail_control !== want_control) begin
        $display("ERROR %0s: expected DQ %h, address %h, control %h", label, want_dq, want_addr,
                 want_control);
        errors = errors + 1;
      end
    end
  endtask

  function [71:0] pattern_word(input [19:0] addr, input [31:0] seed_value);
    reg [31:0] low;
    reg [31:0] high;
    begin
      low  = seed_value ^ {addr[11:0], addr};
      high = ~{low[24:0], low[31:25]} ^ {addr[7:0], addr, addr[19:16]};
      pattern_word = {low[7:0] ^ low[31:24] ^ addr[19:12], high, low};
    end
  endfunction

  // Words are flipped once the write pass is over and before the read pass
  // reaches them.
  task pattern_test(input [19:0] first, input [31:0] seed_value, input integer planted,
                    output integer mismatches);
    integer cycles, k, flipped;
    reg [19:0] addr;
    reg [71:0] mask;
    begin
      @(posedge clk);
      #2;
      test_start   = 1'b1;
      test_pattern = 1'b1;
      test_first   = first;
      test_last    = first + PATTERN_WORDS - 1;
      test_seed    = seed_value;
      @(posedge clk);
      #2;
      test_start = 1'b0;
      cycles = 1;
      while (dut.u_test.state != 4'd5 && cycles < 20000) begin
        @(posedge clk);
        cycles = cycles + 1;
      end
      flipped = 0;
      for (k = 0; k < planted; k = k + 1) begin
        addr = first + 7 + k * (PATTERN_WORDS / (planted + 1));
        mask = 72'd1 << ({$random(seed)} % 72);
        if (k % 2)
          mask = mask | (72'd1 << ({$random(seed)} % 72));
        store(addr, stored(addr) ^ mask);
        flipped = flipped + 1;
      end
      while (test_busy && cycles < 20000) begin
        @(posedge clk);
        cycles = cycles + 1;
      end
      check(!test_busy && test_pattern_done, "pattern test did not finish");
      mismatches = test_mismatch;
      $display("pattern test: %0d words from %h in %0d cycles, %0d planted, %0d mismatches",
               PATTERN_WORDS, first, cycles, flipped, mismatches);
      // the write pass left the model's words as expected, where writes work
      k = 0;
      for (addr = first; addr < first + 3; addr = addr + 1)
        if (stored(addr) !== pattern_word(addr, seed_value))
          k = k + 1;
      check(k == 0 || test_case == "corner", "pattern test wrote another word than the testbench's pattern");
      wait_cycles(4);
    end
  endtask

  // CASES
  integer n, mismatches, restart_seen, writes_before;

  task case_memory;
    begin
      // engine start clears memory_valid, scrub reads stop
      scrub_disable = 1'b0;
      wait_cycles(8 * INTERVAL);
      check(scrub_reads > 0, "no scrub reads while memory_valid is set");
      line_test("clean", 72'd0, 20'd0, 11'd0);
      check(!memory_valid, "memory_valid set after a line test");
      n = scrub_reads;
      wait_cycles(8 * INTERVAL);
      check(scrub_reads == n, "scrub reads while memory_valid is clear");
      $display("memory_valid %0d after the line test, %0d scrub reads in %0d cycles", memory_valid,
               scrub_reads - n, 8 * INTERVAL);

      // re-initialisation with a core reset in its middle
      store(20'd5, 72'hff);
      @(posedge clk);
      #2 reinit_start = 1'b1;
      init_expect = 20'd0;
      @(posedge clk);
      #2 reinit_start = 1'b0;
      check(init_running, "init_running not set by the re-initialisation");
      writes_before = init_writes;
      while (init_writes < writes_before + INIT_WORDS / 2)
        @(posedge clk);
      restart_seen = init_restarts;
      #2 rst = 1'b1;
      wait_cycles(3);
      #2 rst = 1'b0;
      check(init_running && !memory_valid, "a core reset ended the re-initialisation");
      wait_memory_valid(20 * INIT_WORDS);
      check(init_restarts == restart_seen + 1, "the re-initialisation did not restart at word 0");
      check(init_done, "init_done lost");
      check(stored(20'd5) === 72'd0, "word 5 not zeroed by the re-initialisation");
      n = scrub_reads;
      wait_cycles(8 * INTERVAL);
      check(scrub_reads > n, "no scrub reads after the re-initialisation");
      $display("re-initialisation: %0d writes, %0d restarts at word 0, memory_valid %0d, %0d scrub reads after",
               init_writes - writes_before, init_restarts - restart_seen, memory_valid, scrub_reads - n);

      // a core reset keeps memory_valid, a device reset clears it
      #2 rst = 1'b1;
      wait_cycles(3);
      #2 rst = 1'b0;
      check(memory_valid, "memory_valid lost in a core reset");
      #2 rst_dev = 1'b1;
      wait_cycles(3);
      #2 rst_dev = 1'b0;
      check(!memory_valid, "memory_valid kept through a device reset");
      wait_memory_valid(20 * INIT_WORDS);

      // a core reset in the middle of a line test drops the hold
      @(posedge clk);
      #2 test_start = 1'b1;
      @(posedge clk);
      #2 test_start = 1'b0;
      wait_cycles(500);
      #2 rst = 1'b1;
      wait_cycles(3);
      #2 rst = 1'b0;
      wait_cycles(2);
      check(!test_busy && !engine_hold && !dut.u_test.bus_own, "engine still holds the bus after a core reset");
      check(!test_line_done && !memory_valid, "a cut line test set done or memory_valid");
      scrub_disable = 1'b1;
    end
  endtask

  // PROGRAM
  integer corner;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("case=%s", test_case))
      test_case = "clean";
    errors = 0;
    cycle = 0;
    contentions = 0;
    line_model_errors = 0;
    line_contentions = 0;
    last_access = 0;
    read_head = 0;
    read_tail = 0;
    init_writes = 0;
    init_restarts = 0;
    init_expect = 20'd0;
    scrub_reads = 0;
    reads_while_invalid = 0;
    #1;
    if (dut.turnaround_check !== 1'b1) begin
      $display("ERROR turnaround check of swb_sram is off, +sram_turnaround_check missing");
      errors = errors + 1;
    end

    for (n = 0; n < INIT_WORDS + PATTERN_WORDS + 64; n = n + 1)
      store(n, {$random(seed), $random(seed), $random(seed)});

    wait_cycles(8);
    rst_dev <= 1'b0;
    rst <= 1'b0;
    check(!memory_valid, "memory_valid set in the device reset");
    wait_memory_valid(20 * INIT_WORDS);
    check(init_done, "init_done not set");

    case (test_case)
      "clean":
        line_test("clean", 72'd0, 20'd0, 11'd0);
      "dq_chip0": begin
        dq_stuck_mask[13] = 1'b1;
        line_test("DQ 13 stuck at 0", 72'd1 << 13, 20'd0, 11'd0);
      end
      "dq_chip1": begin
        dq_stuck_mask[50]  = 1'b1;
        dq_stuck_value[50] = 1'b1;
        line_test("DQ 50 stuck at 1", 72'd1 << 50, 20'd0, 11'd0);
      end
      "dq_check": begin
        dq_stuck_mask[67] = 1'b1;
        line_test("DQ 67 stuck at 0", 72'd1 << 67, 20'd0, 11'd0);
      end
      "addr_stuck": begin
        a_stuck_mask[7]  = 1'b1;
        a_stuck_value[7] = 1'b1;
        line_test("A7 stuck at 1", 72'd0, 20'd1 << 7, 11'd0);
        a_stuck_value[7] = 1'b0;
        line_test("A7 stuck at 0", 72'd0, 20'd1 << 7, 11'd0);
      end
      "addr_short": begin
        a_short_mask = (20'd1 << 3) | (20'd1 << 12);
        line_test("A3 and A12 shorted", 72'd0, a_short_mask, 11'd0);
      end
      "byte_lane": begin
        bw_dead_mask[5] = 1'b1;
        line_test("BW5 dead", 72'd0, 20'd0, 11'd1 << 5);
      end
      "dq_short": begin
        dq_short_mask = 72'd3 << 40;
        line_test("DQ 40 and 41 shorted", 72'd3 << 40, 20'd0, 11'd0);
      end
      "pattern": begin
        pattern_test(20'h00100, 32'h5eed1234, 0, mismatches);
        check(mismatches == 0, "pattern test found mismatches on a clean SRAM");
        pattern_test(20'h00100, 32'h0badf00d, 5, mismatches);
        check(mismatches == 5, "pattern test did not count exactly the 5 planted words");
      end
      "memory":
        case_memory;
      "corner": begin
        // off-nominal timing: the line test must still pass, while the full
        // rate pattern test shows that reads at this setting fail
        line_test("off nominal", 72'd0, 20'd0, 11'd0);
        pattern_test(20'h00100, 32'h5eed1234, 0, mismatches);
        check(mismatches > PATTERN_WORDS / 2, "this corner does not fail full-rate reads");
      end
      default: begin
        $display("ERROR unknown case %0s", test_case);
        errors = errors + 1;
      end
    endcase

    check(reads_while_invalid == 0, "scrub reads granted while memory_valid was clear");
    if (test_case == "corner") begin
      errors = errors + line_model_errors + line_contentions + dut.turnaround_reads;
      $display("line tests: %0d SRAM model errors, %0d contentions", line_model_errors,
               line_contentions);
    end else
      errors = errors + u_sram0.errors + u_sram1.errors + dut.turnaround_reads + contentions;
    $display("SRAM model: %0d reads, %0d writes, %0d errors, %0d violations; %0d contentions; turnaround check %0d",
             u_sram0.reads + u_sram1.reads, u_sram0.writes + u_sram1.writes,
             u_sram0.errors + u_sram1.errors, u_sram0.violations + u_sram1.violations, contentions,
             dut.turnaround_reads);
    if (errors == 0)
      $display("PASS tb_sram_test %0s, phase %0d ps, input delay %0d x %0d ps, tCO %0d ps, flight %0d ps, skew %0d ps",
               test_case, PHASE, TAPS, TAP_PS, T_CO, T_FLIGHT, SKEW);
    else
      $display("FAIL tb_sram_test %0s: %0d errors", test_case, errors);
    $finish_and_return(errors != 0);
  end

  initial begin
    #(PERIOD * 100000);
    $display("FAIL tb_sram_test: time-out");
    $finish_and_return(2);
  end

endmodule
