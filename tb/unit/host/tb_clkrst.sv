`timescale 1ps/1ps

module tb_clkrst;

  reg clk_osc = 1'b0;
  reg rst_n   = 1'b1;
  reg soft_reset = 1'b0;
  reg sched_idle = 1'b1;

  always #20000 clk_osc = !clk_osc;

  initial #1000 rst_n = 1'b0;

  wire clk_core;
  wire clk_sram_out;
  wire clk_link;
  wire pll1_lock;
  wire pll2_lock;
  wire rst_dev;
  wire rst_core;
  wire rst_link;
  wire sched_quiesce;
  reg        trim_phase_write = 1'b0;
  reg  [5:0] trim_phase_value = 6'd0;
  wire [5:0] trim_phase;
  wire       trim_phase_busy;

  swb_clkrst #(.SRAM_CLK_PHASE(12)) u_clkrst (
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

  integer errors = 0;
  integer checks = 0;

  task automatic check(input condition, input [8*80-1:0] message);
    begin
      checks = checks + 1;
      if (!condition) begin
        errors = errors + 1;
        $display("ERROR %0t ns: %0s", $time / 1000, message);
      end
    end
  endtask

  // RELEASE ON THE OWN CLOCK
  // A reset may fall only in the time step of a rising edge of its clock.
  realtime core_edge = 0;
  realtime link_edge = 0;
  always @(posedge clk_core) core_edge = $realtime;
  always @(posedge clk_link) link_edge = $realtime;

  always @(negedge rst_dev)  #1 check(core_edge == $realtime - 1, "rst_dev released on clk_core");
  always @(negedge rst_core) #1 check(core_edge == $realtime - 1, "rst_core released on clk_core");
  always @(negedge rst_link) #1 check(link_edge == $realtime - 1, "rst_link released on clk_link");

  // COUNTS OF RESET ASSERTIONS
  integer dev_count = 0;
  integer core_count = 0;
  integer link_count = 0;
  always @(posedge rst_dev)  dev_count  = dev_count + 1;
  always @(posedge rst_core) core_count = core_count + 1;
  always @(posedge rst_link) link_count = link_count + 1;

  task automatic expect_counts(input integer dev, input integer core, input integer link,
                               input [8*40-1:0] what);
    begin
      if (dev_count != dev || core_count != core || link_count != link)
        $display("ERROR %0t ns: %0s: resets asserted dev %0d core %0d link %0d, expected %0d %0d %0d",
                 $time / 1000, what, dev_count, core_count, link_count, dev, core, link);
      check(dev_count == dev && core_count == core && link_count == link, "reset counts");
      dev_count = 0;
      core_count = 0;
      link_count = 0;
    end
  endtask

  task automatic wait_released;
    begin
      wait (!rst_dev && !rst_core && !rst_link);
      #1000000;
    end
  endtask

  realtime t0;
  realtime period;
  integer  cycles;

  // PHASE TRIM
  // One step is an eighth of the 540 MHz VCO period.
  localparam real STEP_PS = 40000.0 * 5.0 / (18.0 * 6.0) / 8.0;

  task automatic expect_lag(input integer steps, input [8*48-1:0] message);
    realtime start;
    real     lag;
    real     error;
    integer  measured;
    begin
      @(posedge clk_core) start = $realtime;
      @(posedge clk_sram_out);
      lag      = $realtime - start;
      measured = $rtoi(lag / STEP_PS + 0.5) % 48;
      error    = lag - $rtoi(lag / STEP_PS + 0.5) * STEP_PS;
      $display("clk_sram_out follows clk_core by %0.0f ps, %0d steps, read-back %0d (%0s)", lag, measured,
               trim_phase, message);
      check(measured == steps && trim_phase == steps && error <= 3.0 && error >= -3.0, message);
    end
  endtask

  task automatic trim_to(input integer steps);
    begin
      @(negedge clk_core) begin
        trim_phase_write = 1'b1;
        trim_phase_value = steps;
      end
      @(negedge clk_core) trim_phase_write = 1'b0;
      check(trim_phase_busy || trim_phase == steps, "busy from the cycle after the write");
      wait (!trim_phase_busy);
      repeat (4) @(posedge clk_core);
    end
  endtask

  initial begin
    $display("tb_clkrst: start");
    #2000000 rst_n = 1'b1;
    wait_released;
    check(pll1_lock && pll2_lock, "both PLLs locked");
    check(!sched_quiesce, "quiesce low after power-up");
    dev_count = 0;
    core_count = 0;
    link_count = 0;

    // clock frequencies and the SRAM clock phase
    @(posedge clk_core) t0 = $realtime;
    repeat (90) @(posedge clk_core);
    period = ($realtime - t0) / 90.0;
    check(period > 11100 && period < 11122, "clk_core 90 MHz");
    @(posedge clk_link) t0 = $realtime;
    repeat (100) @(posedge clk_link);
    period = ($realtime - t0) / 100.0;
    check(period > 9990 && period < 10010, "clk_link 100 MHz");
    @(posedge clk_core) t0 = $realtime;
    @(posedge clk_sram_out);
    $display("clk_sram_out follows clk_core by %0.0f ps (SRAM_CLK_PHASE 12)", $realtime - t0);
    check($realtime - t0 > 2700 && $realtime - t0 < 2850, "clk_sram_out phase 1.5 VCO periods");

    // device reset alone
    $display("-- rst_n");
    #3333 rst_n = 1'b0;
    #1 check(rst_dev && rst_core && rst_link, "rst_n asserts every reset at once");
    #500000 rst_n = 1'b1;
    wait_released;
    expect_counts(1, 1, 1, "rst_n");

    // PLL 1 lock loss alone, with clk_core stopped
    $display("-- PLL 1 lock loss");
    #4321;
    force u_clkrst.u_pll_core.LOCK = 1'b0;
    force u_clkrst.clk_core = 1'b0;
    #1 check(rst_core, "PLL 1 lock loss asserts rst_core without a clock");
    #2000000;
    check(!rst_dev && !rst_link, "PLL 1 lock loss leaves rst_dev and rst_link");
    release u_clkrst.clk_core;
    release u_clkrst.u_pll_core.LOCK;
    wait_released;
    expect_counts(0, 1, 0, "PLL 1 lock loss");

    // PLL 2 lock loss alone, with clk_link stopped
    $display("-- PLL 2 lock loss");
    #1234;
    force u_clkrst.u_pll_link.LOCK = 1'b0;
    force u_clkrst.clk_link = 1'b0;
    #1 check(rst_link, "PLL 2 lock loss asserts rst_link without a clock");
    #2000000;
    check(!rst_dev && !rst_core, "PLL 2 lock loss leaves rst_dev and rst_core");
    release u_clkrst.clk_link;
    release u_clkrst.u_pll_link.LOCK;
    wait_released;
    expect_counts(0, 0, 1, "PLL 2 lock loss");

    // soft reset waits for the scheduler to go idle
    $display("-- soft reset after quiesce");
    @(negedge clk_core) begin
      soft_reset = 1'b1;
      sched_idle = 1'b0;
    end
    @(negedge clk_core) soft_reset = 1'b0;
    check(sched_quiesce, "quiesce follows the request");
    repeat (100) begin
      @(negedge clk_core);
      check(!rst_core && sched_quiesce, "no core reset while the scheduler is busy");
    end
    sched_idle = 1'b1;
    cycles = 0;
    while (!rst_core && cycles < 10) begin
      @(negedge clk_core);
      cycles = cycles + 1;
    end
    check(cycles <= 3, "core reset within three cycles of idle");
    cycles = 0;
    while (rst_core) begin
      @(negedge clk_core);
      cycles = cycles + 1;
      check(sched_quiesce || !rst_core, "quiesce held through the core reset");
    end
    $display("soft reset held rst_core for %0d cycles", cycles);
    check(cycles == 16, "rst_core held 16 cycles");
    check(!sched_quiesce, "quiesce released with the core reset");
    wait_released;
    expect_counts(0, 1, 0, "soft reset");

    // soft reset with a scheduler that never drains
    $display("-- soft reset, bounded wait");
    @(negedge clk_core) begin
      soft_reset = 1'b1;
      sched_idle = 1'b0;
    end
    @(negedge clk_core) soft_reset = 1'b0;
    cycles = 1;
    while (!rst_core && cycles < 5000) begin
      @(negedge clk_core);
      cycles = cycles + 1;
    end
    $display("core reset %0d cycles after the request without idle", cycles);
    check(cycles >= 1024 && cycles <= 1028, "bounded wait of 1024 cycles");
    sched_idle = 1'b1;
    wait_released;
    expect_counts(0, 1, 0, "soft reset time-out");

    // trims, core resets and device resets
    $display("-- phase trim");
    expect_lag(12, "default phase");
    trim_to(40);
    expect_lag(40, "trim 40");
    trim_to(0);
    expect_lag(0, "trim 0");
    trim_to(47);
    expect_lag(47, "trim 47");

    @(negedge clk_core) soft_reset = 1'b1;
    @(negedge clk_core) soft_reset = 1'b0;
    wait_released;
    expect_lag(47, "soft reset keeps the trim");
    expect_counts(0, 1, 0, "soft reset with a trim");

    #3333 rst_n = 1'b0;
    #500000 rst_n = 1'b1;
    wait (!rst_dev);
    #1 check(trim_phase_busy, "steps back after rst_n");
    wait_released;
    wait (!trim_phase_busy);
    expect_lag(12, "rst_n returns the phase from 47");
    trim_to(30);
    expect_lag(30, "trim 30 after rst_n");

    // rst_n in the middle of a step: the step that was under way is counted
    @(negedge clk_core) begin
      trim_phase_write = 1'b1;
      trim_phase_value = 6'd1;
    end
    @(negedge clk_core) trim_phase_write = 1'b0;
    wait (u_clkrst.phase_step === 1'b1 && trim_phase == 6'd20);
    #3000 rst_n = 1'b0;
    #500000 rst_n = 1'b1;
    wait_released;
    wait (!trim_phase_busy);
    expect_lag(12, "rst_n in the middle of a step");
    expect_counts(2, 2, 2, "rst_n twice");

    $display("checks %0d, errors %0d", checks, errors);
    if (errors == 0 && checks > 0)
      $display("PASS tb_clkrst");
    else begin
      $display("FAIL tb_clkrst");
      $fatal(1, "tb_clkrst: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000000;
    $display("FAIL tb_clkrst: time-out");
    $fatal(1, "tb_clkrst: time-out");
  end

endmodule
