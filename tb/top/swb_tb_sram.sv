`timescale 1ps/1ps

`ifdef VERILATOR
// PAD PROBE
// The DQ nets merge both drivers in Verilator, so the drive enables and data
// of the RTL's pads are read directly wherever swb_sram_io is in the design.
package swb_tb_dq_pkg;
  logic [71:0] driven = '0;
  logic [71:0] data = '0;
  bit          probed = 1'b0;
endpackage

module swb_tb_dq_probe (
  input logic [71:0] dq_tri,
  input logic [71:0] dq_out
);
  initial swb_tb_dq_pkg::probed = 1'b1;
  always @* swb_tb_dq_pkg::driven = ~dq_tri;
  always @* swb_tb_dq_pkg::data = dq_out;
endmodule

bind swb_sram_io swb_tb_dq_probe u_tb_dq_probe (.dq_tri(dq_tri), .dq_out(dq_out));
`endif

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

  int own_errors = 0;

  // BOARD
  // Time at the SRAM pins is counted from the moment the FPGA's outputs
  // reach them, so the chips see address, control and clocks undelayed and
  // our DQ drivers the output skew sk later (sk > 0). A negative sk delays
  // the other outputs instead. The SRAM outputs take the rest of the round
  // trip, tCO + 2 fl, back to the FPGA side of the bus, where the FPGA's input
  // registers see them in its own clock's time. An ideal board (tCO 0) has no
  // skew unless one is given.
  real board_tco_ps, board_flight_ps, board_skew_ps;
  real clock_lag_ps, dq_lag_ps, return_ps, flight_back_ps;

  initial begin
    if (!$value$plusargs("board_tco_ps=%f", board_tco_ps)) board_tco_ps = 4000.0;
    if (!$value$plusargs("board_flight_ps=%f", board_flight_ps)) board_flight_ps = 600.0;
    if (!$value$plusargs("board_skew_ps=%f", board_skew_ps))
      board_skew_ps = board_tco_ps > 0.0 ? 200.0 : 0.0;
    dq_lag_ps      = board_skew_ps > 0.0 ? board_skew_ps : 0.0;
    clock_lag_ps   = board_skew_ps < 0.0 ? -board_skew_ps : 0.0;
    return_ps      = board_tco_ps + 2.0 * board_flight_ps - clock_lag_ps;
    flight_back_ps = 2.0 * board_flight_ps;
    if (return_ps < 0.0) begin
      $display("SRAM: ERROR board figures give a negative return delay");
      own_errors++;
    end
  end

  // PLANTED FAULTS
  // One of each kind can be given, each from time zero:
  //   +fault_dq=<line>:<level>            DQ line 0 to 71 stuck at 0 or 1
  //   +fault_addr=<line>:<level>[:<chip>] address line stuck, at chip 0, 1 or both
  //   +fault_short=<line>:<line>:and|or   two address lines shorted, at both chips
  //   +fault_bw=<line>                    byte write line 0 to 7 stuck high
  // A stuck DQ line holds both the word written and the word read back. The
  // address faults are seen by every access of the chips they reach.
  bit [71:0] dq_stuck_mask = '0, dq_stuck_ones = '0;
  bit [19:0] stuck_mask0 = '0, stuck_ones0 = '0;
  bit [19:0] stuck_mask1 = '0, stuck_ones1 = '0;
  bit [19:0] short_mask = '0;
  bit        short_or = 1'b0;
  bit [7:0]  bw_dead = '0;

  initial begin : faults
    string text, kind;
    int line, other, level, chip, fields;
    if ($value$plusargs("fault_dq=%s", text)) begin
      fields = $sscanf(text, "%d:%d", line, level);
      if (fields != 2 || line < 0 || line > 71 || level < 0 || level > 1)
        fault_error("fault_dq", text);
      else begin
        dq_stuck_mask[line] = 1'b1;
        dq_stuck_ones[line] = level[0];
        $display("SRAM: fault planted, DQ %0d stuck at %0d", line, level);
      end
    end
    if ($value$plusargs("fault_addr=%s", text)) begin
      fields = $sscanf(text, "%d:%d:%d", line, level, chip);
      if (fields != 3) begin
        chip = 2;
        fields = $sscanf(text, "%d:%d", line, level);
      end
      if (fields < 2 || line < 0 || line > 19 || level < 0 || level > 1 || chip < 0 || chip > 2)
        fault_error("fault_addr", text);
      else begin
        if (chip != 1) begin
          stuck_mask0[line] = 1'b1;
          stuck_ones0[line] = level[0];
        end
        if (chip != 0) begin
          stuck_mask1[line] = 1'b1;
          stuck_ones1[line] = level[0];
        end
        if (chip == 2)
          $display("SRAM: fault planted, address %0d stuck at %0d at both chips", line, level);
        else
          $display("SRAM: fault planted, address %0d stuck at %0d at chip %0d", line, level, chip);
      end
    end
    if ($value$plusargs("fault_short=%s", text)) begin
      fields = $sscanf(text, "%d:%d:%s", line, other, kind);
      if (fields != 3 || line < 0 || line > 19 || other < 0 || other > 19 || line == other ||
          (kind != "and" && kind != "or"))
        fault_error("fault_short", text);
      else begin
        short_mask[line]  = 1'b1;
        short_mask[other] = 1'b1;
        short_or = (kind == "or");
        $display("SRAM: fault planted, address %0d and %0d shorted, wired-%s", line, other,
                 short_or ? "OR" : "AND");
      end
    end
    if ($value$plusargs("fault_bw=%s", text)) begin
      fields = $sscanf(text, "%d", line);
      if (fields != 1 || line < 0 || line > 7)
        fault_error("fault_bw", text);
      else begin
        bw_dead[line] = 1'b1;
        $display("SRAM: fault planted, byte write %0d stuck high", line);
      end
    end
  end

  task automatic fault_error(input string name, input string text);
    $display("SRAM: ERROR bad +%s=%s", name, text);
    own_errors++;
  endtask

  function automatic logic [19:0] faulty_address(input logic [19:0] address, input int chip);
    logic [19:0] pins;
    logic        joined;
    pins = address;
    if (short_mask != 0) begin
      joined = short_or ? |(address & short_mask) : &(address | ~short_mask);
      pins = (pins & ~short_mask) | ({20{joined}} & short_mask);
    end
    if (chip == 0)
      return (pins & ~stuck_mask0) | (stuck_ones0 & stuck_mask0);
    return (pins & ~stuck_mask1) | (stuck_ones1 & stuck_mask1);
  endfunction

  // OUTPUTS TO THE CHIPS
  logic [1:0]  clock_chip;
  logic [19:0] address_chip [0:1];
  logic [7:0]  bw_n_chip;
  logic        ce_n_chip, we_n_chip, adv_chip, oe_n_chip;
  logic [53:0] controls, controls_late;

  assign controls = {sram_clk, faulty_address(sram_a, 0), faulty_address(sram_a, 1),
                     sram_bw_n | bw_dead, sram_ce_n, sram_we_n, sram_adv, sram_oe_n};

  swb_tb_transport #(.W(54)) lag (
    .in(controls), .delay_ps(clock_lag_ps), .out(controls_late)
  );

  // The undelayed path keeps the usual case free of the transport's extra step
  assign {clock_chip, address_chip[0], address_chip[1], bw_n_chip, ce_n_chip, we_n_chip, adv_chip,
          oe_n_chip} = clock_lag_ps > 0.0 ? controls_late : controls;

  // RETURN PATH
  wire  [71:0] dq_chip;
  logic [71:0] fpga_drive;
  logic [1:0]  fpga_on;
  logic [73:0] fpga_at_chips;
  logic [1:0]  return_enable;
  logic [71:0] return_word, return_pins;

  swb_tb_transport #(.W(37)) return0 (
    .in({chip0.out_enable, chip0.out_word}), .delay_ps(return_ps),
    .out({return_enable[0], return_word[35:0]})
  );

  swb_tb_transport #(.W(37)) return1 (
    .in({chip1.out_enable, chip1.out_word}), .delay_ps(return_ps),
    .out({return_enable[1], return_word[71:36]})
  );

  assign return_pins = (return_word & ~dq_stuck_mask) | (dq_stuck_ones & dq_stuck_mask);
`ifdef VERILATOR
  // An undriven net reads 0 in Verilator, and a word of zeros is a clean
  // codeword. Where the probe shows that we do not drive either, the bus
  // floats to a word that the decoder flags, as a sample there would in X.
  localparam logic [71:0] FLOATING = {8{9'h15A}};
  logic [1:0] floating;

  always @*
    for (int c = 0; c < 2; c++)
      floating[c] = swb_tb_dq_pkg::probed && return_enable[c] !== 1'b1 &&
                    !(|swb_tb_dq_pkg::driven[36 * c +: 36]);

  assign sram_dq[35:0]  = return_enable[0] === 1'b1 ? return_pins[35:0]
                        : floating[0] ? FLOATING[35:0] : 36'bz;
  assign sram_dq[71:36] = return_enable[1] === 1'b1 ? return_pins[71:36]
                        : floating[1] ? FLOATING[71:36] : 36'bz;
`else
  assign sram_dq[35:0]  = return_enable[0] === 1'b1 ? return_pins[35:0]  : 36'bz;
  assign sram_dq[71:36] = return_enable[1] === 1'b1 ? return_pins[71:36] : 36'bz;
`endif

  // OUR DRIVE
  // Our drive is taken from the RTL's pads through the probe where it is
  // bound. Otherwise (netlist, Icarus, stand-in drivers) it is recovered from
  // the FPGA side of the bus with the returned word taken out. There a
  // four-state run passes X for every bit that the FPGA drives to a different
  // value, and Verilator passes only the bits the FPGA adds to it, so an FPGA
  // word that is covered by the returned word on all 36 bits of a chip is not
  // seen, nor is a word of zeros.
  //
  // The FPGA side shows our outputs tCO early against the returned word. The
  // recovered data is therefore mixed with the word of a preceding read for
  // tCO + 2 fl + tKQHZ + φ - T after our drivers turn on (2.41 ns on the
  // nominal board), which the chips then see as late write data.
`ifdef VERILATOR
  // A compare with z reads the enable of the tristate net in Verilator
  always @* begin
    if (swb_tb_dq_pkg::probed)
      fpga_drive = swb_tb_dq_pkg::driven & swb_tb_dq_pkg::data;
    else
      fpga_drive = sram_dq & ~{return_enable[1] ? return_pins[71:36] : 36'h0,
                               return_enable[0] ? return_pins[35:0]  : 36'h0};
    for (int c = 0; c < 2; c++) begin
      fpga_on[c] = 1'b0;
      if (swb_tb_dq_pkg::probed)
        fpga_on[c] = |swb_tb_dq_pkg::driven[36 * c +: 36];
      else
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
        fpga_drive[b] = (sram_dq[b] === return_pins[b]) ? 1'bz : 1'bx;
    for (int c = 0; c < 2; c++) begin
      fpga_on[c] = 1'b0;
      for (int b = 36 * c; b < 36 * c + 36; b++)
        if (fpga_drive[b] !== 1'bz)
          fpga_on[c] = 1'b1;
    end
  end
`endif

  swb_tb_transport #(.W(74)) skew (
    .in({fpga_on, fpga_drive}), .delay_ps(dq_lag_ps), .out(fpga_at_chips)
  );

  assign dq_chip = (fpga_at_chips[71:0] & ~dq_stuck_mask) | (dq_stuck_ones & dq_stuck_mask);

  // CHIPS
  swb_tb_sram_chip #(.CHIP(0), .WORDS(WORDS)) chip0 (
    .clk(clock_chip[0]), .a(address_chip[0]), .dq(dq_chip[35:0]), .bw_n(bw_n_chip[3:0]),
    .ce_n(ce_n_chip), .we_n(we_n_chip), .adv(adv_chip), .oe_n(oe_n_chip),
    .check_enable(check_enable), .seed(seed)
  );

  swb_tb_sram_chip #(.CHIP(1), .WORDS(WORDS)) chip1 (
    .clk(clock_chip[1]), .a(address_chip[1]), .dq(dq_chip[71:36]), .bw_n(bw_n_chip[7:4]),
    .ce_n(ce_n_chip), .we_n(we_n_chip), .adv(adv_chip), .oe_n(oe_n_chip),
    .check_enable(check_enable), .seed(seed)
  );

  // DRIVER OVERLAP
  // At the SRAM pins our drive arrives sk late and the SRAM's at once. At the
  // FPGA pins the same frame, moved by tCO + fl, sees our drive at the same
  // time and the SRAM's 2 fl late.
  logic [1:0] sram_at_fpga;

  swb_tb_transport #(.W(2)) back (
    .in({chip1.out_enable, chip0.out_enable}), .delay_ps(flight_back_ps), .out(sram_at_fpga)
  );

  swb_tb_sram_overlap #(.CHIP(0), .PINS("SRAM")) overlap0 (
    .ours(fpga_at_chips[72]), .theirs(chip0.out_enable), .check_enable(check_enable)
  );

  swb_tb_sram_overlap #(.CHIP(1), .PINS("SRAM")) overlap1 (
    .ours(fpga_at_chips[73]), .theirs(chip1.out_enable), .check_enable(check_enable)
  );

  swb_tb_sram_overlap #(.CHIP(0), .PINS("FPGA")) overlap0_fpga (
    .ours(fpga_at_chips[72]), .theirs(sram_at_fpga[0]), .check_enable(check_enable)
  );

  swb_tb_sram_overlap #(.CHIP(1), .PINS("FPGA")) overlap1_fpga (
    .ours(fpga_at_chips[73]), .theirs(sram_at_fpga[1]), .check_enable(check_enable)
  );

  localparam int LOG_DEPTH = 64;

  int log_fd = 0;
  int log_get = 0;
  int time_fd = 0;
  int log_lines = 0;
  bit chip_skew_seen = 1'b0;
  string out_dir, stim_dir;

  assign errors = own_errors + chip0.errors + chip1.errors + overlap0.errors + overlap1.errors
                + overlap0_fpga.errors + overlap1_fpga.errors;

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
    overlap0.finish();
    overlap1.finish();
    overlap0_fpga.finish();
    overlap1_fpga.finish();
    $display("SRAM: DQ driven %0d times by the FPGA and %0d times by the SRAMs",
             overlap0.our_windows + overlap1.our_windows, overlap0.their_windows + overlap1.their_windows);
    $display("SRAM: SRAM pins: %0d contentions, widest %0.3f ns, closest hand-over %0.3f ns to the SRAMs and %0.3f ns to the FPGA",
             overlap0.overlaps + overlap1.overlaps, widest(overlap0.widest, overlap1.widest),
             closest(overlap0.to_theirs, overlap1.to_theirs), closest(overlap0.to_ours, overlap1.to_ours));
    $display("SRAM: FPGA pins: %0d contentions, widest %0.3f ns, closest hand-over %0.3f ns to the SRAMs and %0.3f ns to the FPGA",
             overlap0_fpga.overlaps + overlap1_fpga.overlaps, widest(overlap0_fpga.widest, overlap1_fpga.widest),
             closest(overlap0_fpga.to_theirs, overlap1_fpga.to_theirs),
             closest(overlap0_fpga.to_ours, overlap1_fpga.to_ours));
  endtask

  function automatic real closest(input realtime first, input realtime second);
    return (first < second ? first : second) / 1000.0;
  endfunction

  function automatic real widest(input realtime first, input realtime second);
    return (first > second ? first : second) / 1000.0;
  endfunction

endmodule
