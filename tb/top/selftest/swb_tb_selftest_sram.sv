`timescale 1ps/1ps

module swb_tb_selftest_sram;

  localparam real PERIOD = 11111.0;
  localparam int  ACCESSES = 4000;

  logic [1:0]  sram_clk = 2'b00;
  logic [19:0] sram_a = '0;
  wire  [71:0] sram_dq;
  logic [7:0]  sram_bw_n = '1;
  logic        sram_ce_n = 1'b1;
  logic        sram_we_n = 1'b1;
  logic        sram_adv = 1'b0;
  logic        sram_oe_n = 1'b1;
  logic        check_enable = 1'b0;
  int          sram_errors;
  logic        flips_done;

  logic        dq_enable = 1'b0;
  logic [71:0] dq_out = '0;
  assign sram_dq = dq_enable ? dq_out : 72'bz;

  string bad, out_dir;
  int    errors = 0;
  int    seed_value = 1;

  swb_tb_sram #(.WORDS(1 << 20)) sram (
    .sram_clk(sram_clk), .sram_a(sram_a), .sram_dq(sram_dq), .sram_bw_n(sram_bw_n),
    .sram_ce_n(sram_ce_n), .sram_we_n(sram_we_n), .sram_adv(sram_adv), .sram_oe_n(sram_oe_n),
    .check_enable(check_enable), .seed(32'(seed_value)), .errors(sram_errors),
    .flips_done(flips_done)
  );

  // CLOCKS
  // The second SRAM clock is left stopped for the missing-clock case.
  initial forever begin
    #(PERIOD / 2);
    sram_clk[0] = ~sram_clk[0];
    sram_clk[1] = (bad == "clock1") ? 1'b0 : sram_clk[0];
  end

  // REFERENCE
  // The driver uses words 0-15 and f0000-f000f only.
  bit [71:0] model [0:31];
  bit        model_valid [0:31];

  function automatic int slot(input bit [19:0] a);
    return {a[19], a[3:0]};
  endfunction
  bit [31:0] rng = 32'h1234567;

  function automatic bit [31:0] next_random();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic bit [71:0] lane_mask(input bit [7:0] bw_n);
    bit [71:0] mask;
    for (int b = 0; b < 8; b++)
      mask[9*b +: 9] = bw_n[b] ? 9'h000 : 9'h1FF;
    return mask;
  endfunction

  task automatic wait_until(input realtime when);
    if (when > $realtime)
      #(when - $realtime);
  endtask

  task automatic fail(input string message);
    errors++;
    $display("%0t ns: DRIVER: ERROR %s", $realtime / 1000.0, message);
  endtask

  // Flips are applied to the reference at the same instants as in the model.
  initial begin : reference_flips
    int fd, code, index;
    string stim_dir, kind;
    longint unsigned at_ns;
    bit [19:0] word;
    bit [71:0] mask;
    if (!$value$plusargs("stim_dir=%s", stim_dir)) stim_dir = ".";
    fd = $fopen({stim_dir, "/flips.stim"}, "r");
    if (fd != 0) begin
      while (!$feof(fd)) begin
        code = $fscanf(fd, "%s", kind);
        if (code != 1) break;
        if (kind != "X") begin
          sram.skip_line(fd);
          continue;
        end
        code = $fscanf(fd, "%d %h %h", at_ns, word, mask);
        if (code != 3) break;
        wait_until(at_ns * 1000.0);
        #1;
        index = slot(word);
        if (model_valid[index])
          model[index] = model[index] ^ mask;
      end
      $fclose(fd);
    end
  end

  // DRIVER
  // The driver stands for the FPGA with zero board delays. Address and
  // control change 1 ns after the edge. Write data is driven from 4 ns after
  // the edge before its capture until 1 ns after it, with OE high for the
  // same time, after tKQHZ of a read before it.
  bit        pend_valid [0:2];
  bit        pend_write [0:2];
  bit [19:0] pend_addr  [0:2];
  bit [71:0] pend_data  [0:2];
  bit [7:0]  pend_bw    [0:2];
  bit        pend_known [0:2];          // read with a predicted value
  int        accesses = 0;
  int        reads_checked = 0;
  bit        contention_done = 1'b0;

  initial begin : driver
    bit [31:0] r;
    realtime   edge_time;
    realtime   sample_delay;

    if (!$value$plusargs("bad=%s", bad)) bad = "";
    if (!$value$plusargs("out_dir=%s", out_dir)) out_dir = ".";
    if (!$value$plusargs("seed=%d", seed_value)) seed_value = 1;
    rng = 32'(seed_value) ^ 32'h5EED5EED;
    sample_delay = (bad == "late") ? 2500.0 : 200.0;
    for (int i = 0; i < 3; i++) begin
      pend_valid[i] = 0;
      pend_known[i] = 0;
    end

    repeat (4) @(posedge sram_clk[0]);
    check_enable = 1'b1;
    sram_oe_n = 1'b0;

    for (int cycle = 0; cycle < ACCESSES + 3; cycle++) begin
      @(posedge sram_clk[0]);
      edge_time = $realtime;

      // read data of the access two edges back, sampled just after the edge
      if (pend_valid[2] && !pend_write[2]) begin
        #(sample_delay);
        if (pend_known[2]) begin
          reads_checked++;
          if (sram_dq !== pend_data[2])
            fail($sformatf("read %05x gave %h, expected %h", pend_addr[2], sram_dq,
                           pend_data[2]));
        end
      end

      wait_until(edge_time + 1000.0);
      dq_enable = 1'b0;
      sram_oe_n = 1'b0;

      // write data one cycle ahead of its capture edge
      if (pend_valid[1] && pend_write[1]) begin
        wait_until(edge_time + 4000.0);
        dq_out    = pend_data[1];
        dq_enable = 1'b1;
        sram_oe_n = 1'b1;
      end else if (bad == "contention" && !contention_done && cycle >= 200 &&
                   pend_valid[1] && !pend_write[1]) begin
        wait_until(edge_time + 4000.0);
        dq_out          = '1;
        dq_enable       = 1'b1;
        contention_done = 1'b1;
      end

      // shift the access pipeline
      pend_valid[2] = pend_valid[1]; pend_write[2] = pend_write[1];
      pend_addr[2]  = pend_addr[1];  pend_data[2]  = pend_data[1];
      pend_known[2] = pend_known[1];
      pend_valid[1] = pend_valid[0]; pend_write[1] = pend_write[0];
      pend_addr[1]  = pend_addr[0];  pend_data[1]  = pend_data[0];
      pend_known[1] = pend_known[0];
      pend_bw[1]    = pend_bw[0];

      // new access, changed 1 ns after the edge (or 0.5 ns before the next)
      pend_valid[0] = 0;
      if (cycle < ACCESSES) begin
        r = next_random();
        pend_valid[0] = (r[3:0] != 0);
        pend_write[0] = r[4] | r[5];
        pend_addr[0]  = {16'h0, r[9:6]} + (r[31:30] == 0 ? 20'hF0000 : 20'h0);
        pend_bw[0]    = (r[11:10] == 0) ? next_random() : 8'h00;
        pend_data[0][31:0]  = next_random();
        pend_data[0][63:32] = next_random();
        pend_data[0][71:64] = next_random();
        if (pend_valid[0] && pend_write[0]) begin
          if (!model_valid[slot(pend_addr[0])])
            model[slot(pend_addr[0])] = {sram.chip1.peek(pend_addr[0]), sram.chip0.peek(pend_addr[0])};
          model_valid[slot(pend_addr[0])] = 1'b1;
          model[slot(pend_addr[0])] = (model[slot(pend_addr[0])] & ~lane_mask(pend_bw[0]))
                                    | (pend_data[0] & lane_mask(pend_bw[0]));
          pend_data[0] = (pend_data[0] & lane_mask(pend_bw[0])) | 72'hbad & ~lane_mask(pend_bw[0]);
        end
        // a read expects every write issued before it, as the SRAM forwards
        pend_known[0] = pend_valid[0] && !pend_write[0] && model_valid[slot(pend_addr[0])];
        if (pend_known[0])
          pend_data[0] = model[slot(pend_addr[0])];
        if (pend_valid[0]) accesses++;
      end
      if (bad == "setup" && cycle == 300)
        wait_until(edge_time + PERIOD - 500.0);
      sram_ce_n = !pend_valid[0];
      sram_we_n = !pend_write[0];
      sram_a    = pend_addr[0];
      sram_bw_n = pend_write[0] ? pend_bw[0] : 8'hFF;
    end

    repeat (3) @(posedge sram_clk[0]);
    #1000;
    wait (flips_done);
    sram.finish_files();
    check_image();
    if (sram.log_lines != accesses)
      fail($sformatf("%0d accesses issued, %0d logged", accesses, sram.log_lines));
    $display("selftest sram: %0d accesses, %0d reads checked, %0d model errors, %0d driver errors",
             accesses, reads_checked, sram_errors, errors);
    if (sram_errors + errors == 0) begin
      $display("PASS swb_tb_selftest_sram");
      $finish;
    end else begin
      $display("FAIL swb_tb_selftest_sram");
      $fatal(1, "selftest failed");
    end
  end

  // Every written word must be in sram.img with the reference value.
  task automatic check_image();
    int fd, code, words, expected;
    bit [19:0] a;
    bit [71:0] w;
    words = 0;
    expected = 0;
    fd = $fopen({out_dir, "/sram.img"}, "r");
    if (fd == 0) begin
      fail("no sram.img");
      return;
    end
    while (!$feof(fd)) begin
      code = $fscanf(fd, "%h %h", a, w);
      if (code != 2) break;
      words++;
      if (a[15:4] != 0 || a[18:16] != {3{a[19]}} || !model_valid[slot(a)])
        fail($sformatf("image holds word %05x that was never written", a));
      else if (model[slot(a)] != w)
        fail($sformatf("image word %05x is %h, expected %h", a, w, model[slot(a)]));
    end
    $fclose(fd);
    for (int i = 0; i < 32; i++)
      expected += model_valid[i];
    if (words != expected)
      fail($sformatf("image has %0d words, %0d were written", words, expected));
  endtask

endmodule
