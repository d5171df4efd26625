`timescale 1ps/1ps

module swb_tb_sram #(
  parameter int WORDS = 1 << 20
) (
  input  logic [1:0]  sram_clk,
  input  logic [19:0] sram_a,
  inout  wire  [71:0] sram_dq,
  input  logic [7:0]  sram_bw_n,
  input  logic        sram_ce_n,
  input  logic        sram_we_n,
  input  logic        sram_adv,
  input  logic        sram_oe_n,
  input  logic        check_enable,
  input  logic [31:0] seed,
  output int          errors,
  output logic        flips_done
);

  // BOARD
  // FPGA outputs, the forwarded clocks included, reach the SRAMs with one
  // common delay, so the SRAMs see them undelayed in their own time frame.
  // The SRAM outputs then need the whole round trip, tCO + 2 fl, on the way
  // back. The FPGA drive is recovered from the FPGA side of the bus and
  // passed to the SRAM side. While the returned word is on the FPGA side, a
  // four-state run passes X for every bit that the FPGA drives to a
  // different value, and Verilator passes the bits the FPGA adds to it.
  wire  [71:0] dq_chip;
  logic [71:0] fpga_drive;
  logic [1:0]  fpga_on;
  logic [73:0] fpga_at_chips;
  real         return_ps;
  logic [1:0]  return_enable;
  logic [71:0] return_word;
  real         board_tco_ps, board_flight_ps, board_skew_ps;

  // The DQ drivers (data and enable) reach the SRAMs the output skew sk
  // later than the other outputs. Without it a read in the cycle after a
  // write would turn the SRAM on at the very instant that our drivers turn
  // off, and no contention could be seen. An ideal board (tCO 0) has no skew.
  initial begin
    if (!$value$plusargs("board_tco_ps=%f", board_tco_ps)) board_tco_ps = 4000.0;
    if (!$value$plusargs("board_flight_ps=%f", board_flight_ps)) board_flight_ps = 600.0;
    if (!$value$plusargs("board_skew_ps=%f", board_skew_ps))
      board_skew_ps = board_tco_ps > 0.0 ? 200.0 : 0.0;
    return_ps = board_tco_ps + 2.0 * board_flight_ps;
  end

  swb_tb_transport #(.W(37)) return0 (
    .in({chip0.out_enable, chip0.out_word}), .delay_ps(return_ps),
    .out({return_enable[0], return_word[35:0]})
  );

  swb_tb_transport #(.W(37)) return1 (
    .in({chip1.out_enable, chip1.out_word}), .delay_ps(return_ps),
    .out({return_enable[1], return_word[71:36]})
  );

  assign sram_dq[35:0]  = return_enable[0] === 1'b1 ? return_word[35:0]  : 36'bz;
  assign sram_dq[71:36] = return_enable[1] === 1'b1 ? return_word[71:36] : 36'bz;

`ifdef VERILATOR
  assign fpga_drive = sram_dq & ~{return_enable[1] ? return_word[71:36] : 36'h0,
                                  return_enable[0] ? return_word[35:0]  : 36'h0};

  // A compare with z reads the enable of the tristate net in Verilator
  always @* begin
    for (int c = 0; c < 2; c++) begin
      fpga_on[c] = 1'b0;
      for (int b = 36 * c; b < 36 * c + 36; b++)
        if (return_enable[c] ? fpga_drive[b] : sram_dq[b] !== 1'bz)
          fpga_on[c] = 1'b1;
    end
  end
`else
  always @* begin
    for (int b = 0; b < 72; b++)
      if (return_enable[b / 36] !== 1'b1)
        fpga_drive[b] = sram_dq[b];
      else
        fpga_drive[b] = (sram_dq[b] === return_word[b]) ? 1'bz : 1'bx;
    for (int c = 0; c < 2; c++) begin
      fpga_on[c] = 1'b0;
      for (int b = 36 * c; b < 36 * c + 36; b++)
        if (fpga_drive[b] !== 1'bz)
          fpga_on[c] = 1'b1;
    end
  end
`endif

  swb_tb_transport #(.W(74)) skew (
    .in({fpga_on, fpga_drive}), .delay_ps(board_skew_ps), .out(fpga_at_chips)
  );

  assign dq_chip = fpga_at_chips[71:0];

  swb_tb_sram_chip #(.CHIP(0), .WORDS(WORDS)) chip0 (
    .clk(sram_clk[0]), .a(sram_a), .dq(dq_chip[35:0]), .bw_n(sram_bw_n[3:0]),
    .ce_n(sram_ce_n), .we_n(sram_we_n), .adv(sram_adv), .oe_n(sram_oe_n),
    .check_enable(check_enable), .fpga_drive(fpga_at_chips[72]), .seed(seed)
  );

  swb_tb_sram_chip #(.CHIP(1), .WORDS(WORDS)) chip1 (
    .clk(sram_clk[1]), .a(sram_a), .dq(dq_chip[71:36]), .bw_n(sram_bw_n[7:4]),
    .ce_n(sram_ce_n), .we_n(sram_we_n), .adv(sram_adv), .oe_n(sram_oe_n),
    .check_enable(check_enable), .fpga_drive(fpga_at_chips[73]), .seed(seed)
  );

  localparam int LOG_DEPTH = 64;

  int log_fd = 0;
  int own_errors = 0;
  int log_get = 0;
  int time_fd = 0;
  int log_lines = 0;
  bit chip_skew_seen = 1'b0;
  string out_dir, stim_dir;

  int contentions;

  assign errors = own_errors + chip0.errors + chip1.errors;
  assign contentions = chip0.contentions + chip1.contentions;

  task automatic fail(input string message);
    own_errors++;
    $display("%0t ns: SRAM: ERROR %s", $realtime / 1000.0, message);
  endtask

  initial begin
    if (!$value$plusargs("out_dir=%s", out_dir)) out_dir = ".";
    if (!$value$plusargs("stim_dir=%s", stim_dir)) stim_dir = ".";
    log_fd = $fopen({out_dir, "/sram.log"}, "w");
    if (log_fd == 0) begin
      $display("SRAM: ERROR cannot write %s/sram.log", out_dir);
      own_errors++;
    end
    time_fd = $fopen({out_dir, "/sram.tim"}, "w");
  end

  // TIME MAP
  // Every 1024th clock edge with its time, so that log clocks map to time.
  always @(chip0.edges)
    if (time_fd != 0 && chip0.edges % 1024 == 0)
      $fwrite(time_fd, "%0d %0d\n", chip0.edges, longint'($realtime / 1000.0));

  // ACCESS LOG
  // Both chips see the same address and control, so their queues must agree
  // entry by entry. The line is written when both halves are in.
  always @(chip0.log_put or chip1.log_put) begin
    while (log_get < chip0.log_put && log_get < chip1.log_put) begin : join_halves
      int slot;
      slot = log_get % LOG_DEPTH;
      if (chip0.log_write[slot] != chip1.log_write[slot] ||
          chip0.log_addr[slot] != chip1.log_addr[slot])
        fail($sformatf("chips disagree on access %0d: %s %05x against %s %05x", log_get,
                       chip0.log_write[slot] ? "W" : "R", chip0.log_addr[slot],
                       chip1.log_write[slot] ? "W" : "R", chip1.log_addr[slot]));
      if (log_fd != 0)
        $fwrite(log_fd, "%0d %s %05x %018x\n", chip0.log_count[slot],
                chip0.log_write[slot] ? "W" : "R", chip0.log_addr[slot],
                {chip1.log_data[slot], chip0.log_data[slot]});
      log_get++;
      log_lines++;
    end
    if (!chip_skew_seen && (chip0.log_put - log_get > LOG_DEPTH - 4 ||
                            chip1.log_put - log_get > LOG_DEPTH - 4)) begin
      fail("one chip runs ahead of the other, an SRAM clock is missing or late");
      chip_skew_seen = 1'b1;
    end
  end

  // FLIP INJECTION
  initial begin : flips
    int fd, code;
    string kind;
    longint unsigned at_ns;
    bit [19:0] word;
    bit [71:0] mask;
    int position, value;

    flips_done = 1'b0;
    #0;
    fd = $fopen({stim_dir, "/flips.stim"}, "r");
    if (fd != 0) begin
      while (!$feof(fd)) begin
        code = $fscanf(fd, "%s", kind);
        if (code != 1) break;
        if (kind.substr(0, 0) == "#") begin
          skip_line(fd);
        end else if (kind == "X") begin
          code = $fscanf(fd, "%d %h %h", at_ns, word, mask);
          if (code != 3) begin
            fail("bad X record in flips.stim");
            break;
          end
          // Flips due at the same time go in without a #0 between them. Each
          // #0 of a time step counts against the Verilator converge limit of
          // 100, and a batch can hold more flips than that.
          if (at_ns * 1000.0 < $realtime)
            fail($sformatf("flips.stim out of time order at %0d ns", at_ns));
          else if (at_ns * 1000.0 > $realtime)
            #(at_ns * 1000.0 - $realtime);
          chip0.flip(word, mask[35:0]);
          chip1.flip(word, mask[71:36]);
          if (log_fd != 0)
            $fwrite(log_fd, "%0d X %05x %018x\n", chip0.edges, word, mask);
        end else if (kind == "S") begin
          code = $fscanf(fd, "%d %h %d %d", at_ns, word, position, value);
          if (code != 4 || position < 0 || position > 71 || value < 0 || value > 1) begin
            fail("bad S record in flips.stim");
            break;
          end
          if (at_ns * 1000.0 < $realtime)
            fail($sformatf("flips.stim out of time order at %0d ns", at_ns));
          else if (at_ns * 1000.0 > $realtime)
            #(at_ns * 1000.0 - $realtime);
          if (position < 36)
            chip0.stick(word, 36'd1 << position, value[0]);
          else
            chip1.stick(word, 36'd1 << (position - 36), value[0]);
          if (log_fd != 0)
            $fwrite(log_fd, "%0d S %05x %0d %0d\n", chip0.edges, word, position, value);
        end else begin
          fail($sformatf("unknown record '%s' in flips.stim", kind));
          skip_line(fd);
        end
      end
      $fclose(fd);
    end else begin
      fail($sformatf("cannot read %s/flips.stim", stim_dir));
    end
    flips_done = 1'b1;
  end

  task automatic skip_line(input int fd);
    int c;
    c = $fgetc(fd);
    while (c != 10 && c != -1)
      c = $fgetc(fd);
  endtask

  // END OF RUN
  task automatic finish_files();
    int fd, count;
    if (chip0.log_put != chip1.log_put)
      fail($sformatf("chip 0 logged %0d accesses, chip 1 %0d", chip0.log_put, chip1.log_put));
    if (log_fd != 0) $fclose(log_fd);
    log_fd = 0;
    if (time_fd != 0) $fclose(time_fd);
    time_fd = 0;
    count = 0;
    fd = $fopen({out_dir, "/sram.img"}, "w");
    for (int unsigned w = 0; w < WORDS; w++)
      if (chip0.written[w] || chip1.written[w]) begin
        $fwrite(fd, "%05x %018x\n", 20'(w), {chip1.peek(w), chip0.peek(w)});
        count++;
      end
    $fclose(fd);
    $display("SRAM: %0d accesses logged, %0d words in the image", log_lines, count);
    $display("SRAM: DQ driven %0d times by the FPGA and %0d times by the SRAMs, %0d contentions, closest hand-over %0.2f ns to the SRAMs and %0.2f ns to the FPGA",
             chip0.fpga_windows + chip1.fpga_windows, chip0.sram_windows + chip1.sram_windows,
             contentions, (chip0.gap_to_sram < chip1.gap_to_sram ? chip0.gap_to_sram : chip1.gap_to_sram) / 1000.0,
             (chip0.gap_to_fpga < chip1.gap_to_fpga ? chip0.gap_to_fpga : chip1.gap_to_fpga) / 1000.0);
  endtask

endmodule
