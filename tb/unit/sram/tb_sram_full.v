// Full-size initialisation and scrub pass of swb_sram on a cycle-level SRAM model.
module tb_sram_full #(
  parameter integer INIT_WORDS     = 1 << 20,
  parameter integer SCRUB_WORDS    = 1 << 20,
  parameter integer SCRUB_INTERVAL = 256,
  parameter integer SINGLES        = 4096,
  parameter integer DOUBLES        = 1024,
  parameter integer LINK_READS     = 2048,
  parameter integer GRANT_CYCLES   = 5         // cycles from one scrubber grant to the next
) (
  input wire clk
);

  localparam integer WORDS = 1 << 20;
  localparam integer LAT   = 6;

  integer    errors;
  reg [63:0] cycle;

  // RESETS
  reg rst_dev = 1'b1;
  reg rst     = 1'b1;

  always @(posedge clk) begin
    rst_dev <= cycle < 7;
    rst     <= cycle < 7;
  end

  wire rst_any = rst | rst_dev;

  // DUT
  reg         acc_valid;
  reg         acc_write;
  reg  [19:0] acc_addr;
  reg  [71:0] acc_wdata;
  wire        rd_valid;
  wire [63:0] rd_data;
  wire [7:0]  rd_check;
  wire [7:0]  rd_syndrome;
  wire [1:0]  rd_status;
  wire        scrub_valid;
  wire [19:0] scrub_addr;
  wire        scrub_init;
  reg         scrub_ready;
  wire        fix_valid;
  wire [19:0] fix_addr;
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
    .INIT_WORDS     (INIT_WORDS),
    .SCRUB_WORDS    (SCRUB_WORDS),
    .SCRUB_INTERVAL (SCRUB_INTERVAL)
  ) dut (
    .clk            (clk),
    .clk_sram_out   (clk),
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
    .fix_ready      (1'b0),
    .evt_valid      (1'b0),
    .evt_addr       (20'd0),
    .evt_status     (2'd0),
    .evt_requester  (5'd0),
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
    .scrub_disable  (1'b0),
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

  // SRAM MODEL
  // Cycle-level view of the pins: the SRAM takes the access loaded at one
  // edge on the next, drives read data from the edge after that until the
  // input registers capture it, and takes write data at the same point.
  reg [71:0] mem [0:WORDS-1];
  reg        st1_valid = 1'b0;
  reg        st1_write = 1'b0;
  reg [19:0] st1_addr;
  reg        st2_valid = 1'b0;
  reg        st2_write = 1'b0;
  reg [19:0] st2_addr;
  reg        out_drive = 1'b0;
  reg [71:0] out_data;

  assign sram_dq = out_drive ? out_data : {72{1'bz}};

  wire fpga_drive = ~dut.u_io.dq_tri[0];

  always @(posedge clk) begin
    st1_valid <= ~sram_ce_n;
    st1_write <= ~sram_we_n;
    st1_addr  <= sram_a;
    st2_valid <= st1_valid;
    st2_write <= st1_write;
    st2_addr  <= st1_addr;
    out_drive <= st1_valid & ~st1_write;
    out_data  <= mem[st1_addr];
    if (st2_valid && st2_write)
      mem[st2_addr] <= sram_dq;

    if (!sram_ce_n && !sram_we_n && sram_bw_n != 8'h00) begin
      $display("ERROR partial byte write in cycle %0d", cycle);
      errors = errors + 1;
    end
    if (sram_adv) begin
      $display("ERROR ADV/LD high in cycle %0d", cycle);
      errors = errors + 1;
    end
    if (out_drive && (fpga_drive || sram_oe_n)) begin
      $display("ERROR SRAM drives against the FPGA or with OE high in cycle %0d", cycle);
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
        weight8 = weight8 + {31'd0, v[b]};
    end
  endfunction

  task build_columns;
    integer v, n;
    begin
      n = 0;
      for (v = 0; v < 256; v = v + 1)
        if (weight8(v[7:0]) == 3) begin
          column[n] = v[7:0];
          n = n + 1;
        end
      for (v = 0; v < 256 && n < 64; v = v + 1)
        if (weight8(v[7:0]) == 5) begin
          column[n] = v[7:0];
          n = n + 1;
        end
    end
  endtask

  function [71:0] codeword(input [63:0] data);
    integer b;
    reg [7:0] check;
    begin
      check = 8'd0;
      for (b = 0; b < 64; b = b + 1)
        if (data[b])
          check = check ^ column[b];
      codeword = {check, data};
    end
  endfunction

  // Fill data is a hash of the address, so it needs no table.
  function [63:0] fill_data(input [19:0] addr);
    reg [63:0] x;
    begin
      x = {44'h9e3779b97f4, addr} * 64'hbf58476d1ce4e5b9;
      fill_data = x ^ (x >> 29);
    end
  endfunction

  // PLANTED ERRORS
  // kind 0 clean, 1 single flip, 2 double flip
  reg [1:0]  kind    [0:WORDS-1];
  reg [71:0] flip    [0:WORDS-1];
  reg        visited [0:WORDS-1];

  integer seed;
  integer seed_given;

  task plant_errors;
    integer n, bit_a, bit_b;
    reg [19:0] addr;
    begin
      n = 0;
      while (n < SINGLES + DOUBLES) begin
        // the first and last words and the check bits are always among them
        if (n == 0)
          addr = 20'd0;
        else if (n == SINGLES)
          addr = SCRUB_WORDS - 1;
        else
          addr = {$random(seed)} % SCRUB_WORDS;
        if (kind[addr] == 2'd0) begin
          bit_a = (n < 72) ? n : {$random(seed)} % 72;
          bit_b = (bit_a + 1 + {$random(seed)} % 71) % 72;
          flip[addr] = 72'd1 << bit_a;
          kind[addr] = 2'd1;
          if (n >= SINGLES) begin
            flip[addr] = flip[addr] | (72'd1 << bit_b);
            kind[addr] = 2'd2;
          end
          mem[addr] = mem[addr] ^ flip[addr];
          n = n + 1;
        end
      end
    end
  endtask

  // ACCESS PORT
  // One access per cycle, chosen in this order: a scrub write-back, the
  // scrubber's granted access, a link read. A read never follows a write
  // directly, which is the scheduler's turnaround rule.
  reg        wb_pending = 1'b0;
  reg [19:0] wb_addr;
  reg [71:0] wb_word;
  reg        grant_pending = 1'b0;
  reg        grant_write;
  reg [19:0] grant_addr;
  reg [3:0]  cooldown = 4'd0;
  reg        wrote_last = 1'b0;

  // reads in flight
  reg [19:0] rq_addr  [0:15];
  reg        rq_scrub [0:15];
  reg [63:0] rq_cycle [0:15];
  integer    rq_head, rq_tail;

  // figures
  reg [63:0] init_start, init_end, pass_end;
  reg [19:0] init_next, scrub_next;
  integer    init_writes, early_accesses, link_waits, link_reads, link_checked;
  integer    scrub_reads, clean_seen, corrected_seen, uncorrectable_seen, write_backs;
  reg [19:0] link_addr;
  reg        pass_done;
  reg        filled = 1'b0;

  always @(posedge clk) begin
    acc_valid   <= 1'b0;
    acc_write   <= 1'b0;
    scrub_ready <= 1'b0;
    if (cooldown != 4'd0)
      cooldown <= cooldown - 4'd1;

    if (!rst_any) begin
      // the scheduler answers a request one cycle after its grant and
      // answers the next one GRANT_CYCLES later
      if (scrub_valid && scrub_ready) begin
        grant_pending = 1'b1;
        grant_write   = scrub_init;
        grant_addr    = scrub_addr;
        if (scrub_init) begin
          if (scrub_addr != init_next) begin
            $display("ERROR initialisation took word %h, expected %h", scrub_addr, init_next);
            errors = errors + 1;
          end
          init_next = scrub_addr + 20'd1;
        end else begin
          if (scrub_addr != scrub_next) begin
            $display("ERROR scrub took word %h, expected %h", scrub_addr, scrub_next);
            errors = errors + 1;
          end
          scrub_next = scrub_addr + 20'd1;
        end
      end else if (scrub_valid && cooldown == 4'd0 && !grant_pending) begin
        scrub_ready <= 1'b1;
        cooldown    <= GRANT_CYCLES[3:0] - 4'd1;
      end

      if (wb_pending) begin
        acc_valid  <= 1'b1;
        acc_write  <= 1'b1;
        acc_addr   <= wb_addr;
        acc_wdata  <= wb_word;
        wb_pending = 1'b0;
        wrote_last = 1'b1;
        write_backs = write_backs + 1;
      end else if (grant_pending && (grant_write || !wrote_last)) begin
        acc_valid  <= 1'b1;
        acc_write  <= grant_write;
        acc_addr   <= grant_addr;
        acc_wdata  <= 72'd0;
        grant_pending = 1'b0;
        wrote_last = grant_write;
        if (grant_write)
          init_writes = init_writes + 1;
        else begin
          rq_addr[rq_tail % 16]  = grant_addr;
          rq_scrub[rq_tail % 16] = 1'b1;
          rq_cycle[rq_tail % 16] = cycle + 64'd1;
          rq_tail = rq_tail + 1;
          scrub_reads = scrub_reads + 1;
        end
      end else if (link_reads < LINK_READS && cycle[3:0] == 4'd0 && !wrote_last) begin
        // a link asks every 16 cycles and is held until init_done, and here
        // also until the memory has been checked and filled
        if (!init_done)
          link_waits = link_waits + 1;
        else if (filled) begin
          link_addr = $random(seed);
          if (kind[link_addr] == 2'd0) begin
            acc_valid <= 1'b1;
            acc_addr  <= link_addr;
            rq_addr[rq_tail % 16]  = link_addr;
            rq_scrub[rq_tail % 16] = 1'b0;
            rq_cycle[rq_tail % 16] = cycle + 64'd1;
            rq_tail = rq_tail + 1;
            link_reads = link_reads + 1;
          end
        end
        wrote_last = 1'b0;
      end else
        wrote_last = 1'b0;
    end
  end

  // every access before init_done must be an initialisation write
  always @(posedge clk)
    if (acc_valid && !init_done && !(acc_write && acc_wdata == 72'd0)) begin
      if (early_accesses < 5)
        $display("ERROR access other than an initialisation write in cycle %0d", cycle);
      early_accesses = early_accesses + 1;
      errors = errors + 1;
    end

  // READ RETURN
  always @(posedge clk) begin
    if (rd_valid) begin
      if (rq_head == rq_tail) begin
        $display("ERROR rd_valid without a read in flight in cycle %0d", cycle);
        errors = errors + 1;
      end else
        check_read(rq_addr[rq_head % 16], rq_scrub[rq_head % 16], rq_cycle[rq_head % 16]);
    end
  end

  task check_read(input [19:0] addr, input scrub, input [63:0] issued);
    reg [63:0] clean;
    begin
      rq_head = rq_head + 1;
      clean = fill_data(addr);
      if (issued + LAT != cycle) begin
        $display("ERROR read of %h returned in cycle %0d, issued in %0d", addr, cycle, issued);
        errors = errors + 1;
      end
      if (rd_status != kind[addr] || (kind[addr] != 2'd2 && rd_data != clean)) begin
        $display("ERROR read of %h: status %0d data %h, expected status %0d data %h", addr,
                 rd_status, rd_data, kind[addr], clean);
        errors = errors + 1;
      end
      if (scrub) begin
        visited[addr] = 1'b1;
        case (rd_status)
          2'd0: clean_seen = clean_seen + 1;
          2'd1: corrected_seen = corrected_seen + 1;
          default: uncorrectable_seen = uncorrectable_seen + 1;
        endcase
        // the scrub read-modify-write writes back a corrected word only
        if (rd_status == 2'd1) begin
          if (wb_pending) begin
            $display("ERROR write-back still pending in cycle %0d", cycle);
            errors = errors + 1;
          end
          wb_pending = 1'b1;
          wb_addr    = addr;
          wb_word    = codeword(rd_data);
        end
      end else
        link_checked = link_checked + 1;
    end
  endtask

  // TEST PROGRAM
  integer k, bad, fixed, kept;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_given = seed;
    errors = 0;
    if (!$test$plusargs("sram_turnaround_check")) begin
      $display("ERROR turnaround check of swb_sram is off, +sram_turnaround_check missing");
      errors = errors + 1;
    end
    cycle = 64'd0;
    rq_head = 0;
    rq_tail = 0;
    init_next = 20'd0;
    scrub_next = 20'd0;
    init_writes = 0;
    early_accesses = 0;
    link_waits = 0;
    link_reads = 0;
    link_checked = 0;
    scrub_reads = 0;
    clean_seen = 0;
    corrected_seen = 0;
    uncorrectable_seen = 0;
    write_backs = 0;
    pass_done = 1'b0;
    init_start = 64'd0;
    init_end = 64'd0;
    pass_end = 64'd0;
    build_columns;
    // the SRAMs power up with random words
    for (k = 0; k < WORDS; k = k + 1) begin
      mem[k] = {$random(seed), $random(seed), $random(seed)};
      kind[k] = 2'd0;
      flip[k] = 72'd0;
      visited[k] = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 64'd1;

    if (rst_any)
      init_start <= cycle + 64'd1;

    // INITIALISATION
    // The memory is checked once the last initialisation write has landed,
    // well before the first scrub tick.
    if (init_done && init_end == 64'd0)
      init_end <= cycle;

    if (init_end != 64'd0 && cycle == init_end + 64'd12) begin
      bad = 0;
      for (k = 0; k < WORDS; k = k + 1)
        if (k < INIT_WORDS && mem[k] != 72'd0)
          bad = bad + 1;
      $display("initialisation: %0d writes in %0d cycles (%0d.%03d ms at 90 MHz), %0d words not zero, %0d link requests held",
               init_writes, init_end - init_start, (init_end - init_start) / 90000,
               ((init_end - init_start) % 90000) / 90, bad, link_waits);
      if (bad != 0 || init_writes != INIT_WORDS) begin
        $display("ERROR initialisation incomplete");
        errors = errors + 1;
      end
      if (link_waits == 0) begin
        $display("ERROR no link request met the initialisation");
        errors = errors + 1;
      end

      // data and planted errors for the scrub pass
      for (k = 0; k < WORDS; k = k + 1)
        mem[k] = codeword(fill_data(k[19:0]));
      plant_errors;
      filled <= 1'b1;
      $display("planted %0d single and %0d double flips", SINGLES, DOUBLES);
    end

    // SCRUB PASS
    if (scrub_passes == 32'd1 && !pass_done) begin
      pass_done = 1'b1;
      pass_end <= cycle;
      $display("scrub pass: %0d reads in %0d cycles after init_done (%0d.%03d s at 90 MHz)",
               scrub_reads, cycle - init_end, (cycle - init_end) / 90000000,
               ((cycle - init_end) % 90000000) / 90000);
    end

    if (pass_done && pass_end != 64'd0 && cycle == pass_end + 64'd32)
      finish_run;
  end

  task finish_run;
    begin
      bad = 0;
      fixed = 0;
      kept = 0;
      for (k = 0; k < WORDS; k = k + 1) begin
        if (k < SCRUB_WORDS && !visited[k])
          bad = bad + 1;
        if (kind[k] == 2'd2 && mem[k] == (codeword(fill_data(k[19:0])) ^ flip[k]))
          kept = kept + 1;
        else if (kind[k] == 2'd1 && mem[k] == codeword(fill_data(k[19:0])))
          fixed = fixed + 1;
        else if (kind[k] == 2'd0 && mem[k] != codeword(fill_data(k[19:0]))) begin
          if (bad < 5)
            $display("ERROR word %h changed to %h", k, mem[k]);
          bad = bad + 1;
        end
      end
      $display("scrub pass: %0d clean, %0d corrected, %0d written back, %0d uncorrectable reported",
               clean_seen, corrected_seen, write_backs, uncorrectable_seen);
      $display("memory after the pass: %0d singles corrected, %0d doubles left as they were, %0d words wrong or not read",
               fixed, kept, bad);
      $display("link reads: %0d checked", link_checked);
      if (scrub_reads != SCRUB_WORDS || corrected_seen != SINGLES || write_backs != SINGLES ||
          fixed != SINGLES || uncorrectable_seen != DOUBLES || kept != DOUBLES ||
          clean_seen != SCRUB_WORDS - SINGLES - DOUBLES || bad != 0 ||
          link_checked != LINK_READS || rq_head != rq_tail) begin
        $display("ERROR scrub pass figures do not match");
        errors = errors + 1;
      end
      // the pass takes one interval per word, and at most 10 s
      if (pass_end - init_end < SCRUB_WORDS * SCRUB_INTERVAL ||
          pass_end - init_end > SCRUB_WORDS * SCRUB_INTERVAL + 2 * SCRUB_INTERVAL ||
          pass_end - init_end > 64'd900000000) begin
        $display("ERROR scrub pass took %0d cycles, expected %0d", pass_end - init_end,
                 SCRUB_WORDS * SCRUB_INTERVAL);
        errors = errors + 1;
      end
      errors = errors + dut.turnaround_reads;
      if (errors == 0)
        $display("PASS tb_sram_full seed %0d: initialisation %0d cycles, scrub pass %0d cycles",
                 seed_given, init_end - init_start, pass_end - init_end);
      else
        $display("FAIL tb_sram_full seed %0d: %0d errors", seed_given, errors);
      $finish;
    end
  endtask

endmodule
