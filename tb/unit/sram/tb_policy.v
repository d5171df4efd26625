`timescale 1ns/1ps
// Unit testbench of the remap policy: events in, trace out for check_policy.py.
module tb_policy #(
  parameter VARIANT = "A"
);

  localparam integer TIMER_BITS  = 5;
  localparam integer SCRUB_WORDS = 16;
  localparam [19:0]  SCRUB_LAST  = SCRUB_WORDS - 1;
  localparam [19:0]  POLICY_RESET = 20'hf0043;

  integer         seed;
  integer         seed_given;
  integer         errors;
  integer         trace;
  reg [8*256-1:0] trace_name;
  integer         k;

  // CLOCK AND RESETS
  reg clk = 1'b0;
  always #5 clk = ~clk;

  reg rst_dev = 1'b1;
  reg rst     = 1'b1;

  // DUT
  reg         evt_valid = 1'b0;
  reg  [19:0] evt_addr = 20'd0;
  reg  [1:0]  evt_status = 2'd0;
  reg  [4:0]  evt_requester = 5'd0;
  reg         evt_copy = 1'b0;
  reg         evt_wb = 1'b0;
  reg         remap_enable = 1'b0;
  reg  [19:0] remap_policy = POLICY_RESET;
  reg         remap_clear = 1'b0;
  reg         copy_commit = 1'b0;
  reg         fix_ready = 1'b0;
  wire        fix_valid;
  wire [19:0] fix_addr;
  wire        fix_copy;
  wire        remap_refused;
  wire [19:0] remap_refused_addr;
  wire [4:0]  remap_refused_requester;
  wire        remap_pending;
  wire [15:0] fix_dropped;

  reg  [1:0]  spare_state [0:15];
  reg  [19:0] spare_word  [0:15];
  reg  [351:0] remap_table;

  always @* begin
    remap_table = 352'd0;
    for (k = 0; k < 16; k = k + 1)
      remap_table[22*k +: 22] = {spare_state[k], spare_word[k]};
  end

  // The initialisation is granted at once, because fixes and copies wait for
  // memory_valid.
  wire scrub_init;
  wire memory_valid;

  swb_sram_core #(
    .INIT_WORDS     (16),
    .SCRUB_WORDS    (SCRUB_WORDS),
    .SCRUB_INTERVAL (16),
    .VARIANT        (VARIANT),
    .TIMER_BITS     (TIMER_BITS)
  ) dut (
    .clk                     (clk),
    .rst_dev                 (rst_dev),
    .rst                     (rst),
    .acc_valid               (1'b0),
    .acc_write               (1'b0),
    .rd_word                 (72'd0),
    .rd_valid                (),
    .rd_data                 (),
    .rd_check                (),
    .rd_syndrome             (),
    .rd_status               (),
    .scrub_valid             (),
    .scrub_addr              (),
    .scrub_init              (scrub_init),
    .scrub_ready             (scrub_init),
    .fix_valid               (fix_valid),
    .fix_addr                (fix_addr),
    .fix_copy                (fix_copy),
    .fix_ready               (fix_ready),
    .evt_valid               (evt_valid),
    .evt_addr                (evt_addr),
    .evt_status              (evt_status),
    .evt_requester           (evt_requester),
    .evt_copy                (evt_copy),
    .evt_wb                  (evt_wb),
    .remap_enable            (remap_enable),
    .remap_policy            (remap_policy),
    .remap_clear             (remap_clear),
    .remap_refused           (remap_refused),
    .remap_refused_addr      (remap_refused_addr),
    .remap_refused_requester (remap_refused_requester),
    .remap_pending           (remap_pending),
    .remap_table             (remap_table),
    .copy_commit             (copy_commit),
    .scrub_disable           (1'b1),
    .reinit_start            (1'b0),
    .engine_start            (1'b0),
    .engine_busy             (1'b0),
    .init_done               (),
    .memory_valid            (memory_valid),
    .init_running            (),
    .scrub_passes            (),
    .scrub_position          (),
    .fix_dropped             (fix_dropped)
  );

  // SCHEDULER SIDE OF THE FIX PORT
  // Grants the port's head after a random wait, and commits a copy 4 to 15
  // cycles after its grant into the lowest free spare, as the scheduler does.
  reg        grants_on = 1'b1;
  reg        in_flight = 1'b0;
  reg [19:0] flight_addr;
  integer    commit_wait;
  integer    free_index;
  integer    last_fix_grants;        // fix grants since the last copy grant

  always @(posedge clk) begin
    copy_commit <= 1'b0;
    if (rst) begin
      fix_ready <= 1'b0;
      in_flight <= 1'b0;
    end else begin
      if (fix_ready)
        fix_ready <= 1'b0;
      else if (fix_valid && grants_on && $urandom(seed) % 3 == 0)
        fix_ready <= 1'b1;

      if (fix_valid && fix_ready && fix_copy) begin
        if (in_flight) begin
          $display("ERROR copy of %h granted while the copy of %h is in flight", fix_addr,
                   flight_addr);
          errors = errors + 1;
        end
        in_flight   <= 1'b1;
        flight_addr <= fix_addr;
        commit_wait  = 4 + $urandom(seed) % 12;
      end else if (in_flight && commit_wait > 0) begin
        commit_wait = commit_wait - 1;
      end else if (in_flight) begin
        free_index = -1;
        for (k = 15; k >= 0; k = k - 1)
          if (spare_state[k] == 2'd0)
            free_index = k;
        if (free_index < 0) begin
          $display("ERROR copy of %h committed with no free spare", flight_addr);
          errors = errors + 1;
        end else begin
          spare_state[free_index] <= 2'd1;
          spare_word[free_index]  <= flight_addr;
        end
        copy_commit <= 1'b1;
        in_flight   <= 1'b0;
      end
    end
  end

  // TRACE
  // Every record is taken at the clock edge that samples it, with the cycle
  // timer of the policy (cleared by the device reset only).
  reg [31:0] timer = 32'd0;
  reg [15:0] free_logged;
  reg [15:0] free_mask;

  always @* begin
    for (k = 0; k < 16; k = k + 1)
      free_mask[k] = spare_state[k] == 2'd0;
  end

  always @(posedge clk) begin
    if (rst_dev) begin
      timer <= 32'd0;
    end else begin
      timer <= timer + 32'd1;
      if (rst)
        $fdisplay(trace, "R %0d", timer);
      if (copy_commit)
        $fdisplay(trace, "M %0d %h", timer, flight_addr);
      if (free_mask != free_logged) begin
        $fdisplay(trace, "T %0d %h", timer, free_mask);
        free_logged <= free_mask;
      end
      if (evt_valid)
        $fdisplay(trace, "E %0d %h %0d %0d %0d %0d %0d %h", timer, evt_addr, evt_status,
                  evt_requester, evt_copy, evt_wb, remap_enable, remap_policy);
      if (remap_clear)
        $fdisplay(trace, "X %0d", timer);
      if (fix_valid && fix_ready)
        $fdisplay(trace, "G %0d %h %0d", timer, fix_addr, fix_copy);
      if (remap_refused)
        $fdisplay(trace, "Q %0d %h %0d", timer, remap_refused_addr, remap_refused_requester);
    end
  end

  // STIMULUS TASKS
  task step;
    begin
      @(posedge clk);
      #1;
    end
  endtask

  task idle(input integer cycles);
    begin
      evt_valid   = 1'b0;
      remap_clear = 1'b0;
      repeat (cycles) step;
    end
  endtask

  // one event in the next cycle, with nothing in between when back is set
  task event_at(input [19:0] addr, input [1:0] status, input [4:0] requester, input wb);
    begin
      evt_valid     = 1'b1;
      evt_addr      = addr;
      evt_status    = status;
      evt_requester = requester;
      evt_copy      = 1'b0;
      evt_wb        = wb;
      step;
      evt_valid     = 1'b0;
    end
  endtask

  task read_corrected(input [19:0] addr);
    begin
      event_at(addr, 2'd1, 5'd8, 1'b0);
      idle(1);
    end
  endtask

  task fix_written(input [19:0] addr);
    begin
      event_at(addr, 2'd1, 5'd17, 1'b1);
      idle(1);
    end
  endtask

  task scrub_tick;
    begin
      event_at(SCRUB_LAST, 2'd0, 5'd16, 1'b0);
      idle(1);
    end
  endtask

  task snapshot;
    begin
      idle(4);
      $fwrite(trace, "S %0d", timer);
      for (k = 0; k < 8; k = k + 1)
        if (dut.u_policy.cand_valid[k])
          $fwrite(trace, " %h:%0d:%0d:%0d", dut.u_policy.cand_addr[k],
                  dut.u_policy.cand_count[k], dut.u_policy.cand_armed[k],
                  dut.u_policy.cand_age[k]);
      $fwrite(trace, "\n");
    end
  endtask

  task set_spares(input integer free);
    begin
      for (k = 0; k < 16; k = k + 1) begin
        spare_state[k] = k < free ? 2'd0 : 2'd1;
        spare_word[k]  = k < free ? 20'd0 : 20'hf0000 + k;
      end
    end
  endtask

  // Waits for every waiting copy to be granted and committed.
  task drain;
    integer guard;
    begin
      guard = 0;
      idle(4);
      while ((remap_pending || in_flight || fix_valid) && guard < 2000) begin
        step;
        guard = guard + 1;
      end
      if (guard == 2000) begin
        $display("ERROR %0t: copies still waiting after 2000 cycles", $time);
        errors = errors + 1;
      end
      idle(4);
    end
  endtask

  task core_reset;
    begin
      idle(4);
      rst = 1'b1;
      idle(3);
      rst = 1'b0;
      idle(2);
      if (remap_pending !== 1'b0 || fix_valid !== 1'b0) begin
        $display("ERROR core reset left remap_pending %b, fix_valid %b", remap_pending, fix_valid);
        errors = errors + 1;
      end
    end
  endtask

  task phase(input [8*24-1:0] name);
    begin
      core_reset;
      $fdisplay(trace, "L %0s", name);
      remap_policy = POLICY_RESET;
      remap_enable = 1'b1;
      set_spares(16);
      idle(2);
    end
  endtask

  // Changes the tick source well away from a timer tick, whose attribution
  // to either source would otherwise depend on the cycle.
  task tick_source(input timer_ticks);
    begin
      while (timer[TIMER_BITS-1:0] != 8)
        step;
      remap_policy[12] = timer_ticks;
    end
  endtask

  // RANDOM TRAFFIC
  // A pool of twelve words keeps the eight entries full and the window and
  // replacement rules busy. Events come back to back about half the time.
  reg [19:0] pool [0:11];
  integer    n;
  integer    choice;
  reg [3:0]  sources;
  reg [7:0]  window;
  reg [3:0]  threshold;
  reg        copy;

  task random_traffic(input integer events, input timer_ticks);
    begin
      for (n = 0; n < 12; n = n + 1)
        pool[n] = 20'h00400 + 20'h11 * n;
      remap_policy[12] = timer_ticks;
      for (n = 0; n < events; n = n + 1) begin
        choice = $urandom(seed) % 100;
        if (choice < 2) begin
          sources      = $urandom(seed) % 16;
          window       = $urandom(seed) % 4;
          threshold    = $urandom(seed) % 5;
          remap_policy = {sources, 3'd0, timer_ticks, window, threshold};
          idle(1);
        end else if (choice < 3) begin
          remap_clear = 1'b1;
          step;
          remap_clear = 1'b0;
        end else if (choice < 8 && !timer_ticks) begin
          event_at(SCRUB_LAST, 2'd0, 5'd16, 1'b0);
        end else begin
          copy          = $urandom(seed) % 20 == 0;
          evt_valid     = 1'b1;
          evt_addr      = pool[$urandom(seed) % 12];
          evt_status    = $urandom(seed) % 4 == 0 ? 2'd0 : 2'd1;
          evt_requester = copy ? 5'd17 : $urandom(seed) % 3 == 0 ? 5'd16 :
                          $urandom(seed) % 2 == 0 ? 5'd17 : 5'd8 + $urandom(seed) % 11;
          evt_copy      = copy;
          evt_wb        = copy || $urandom(seed) % 2;
          step;
          evt_valid     = 1'b0;
          evt_copy      = 1'b0;
        end
        if ($urandom(seed) % 2)
          idle(1 + $urandom(seed) % 3);
      end
      snapshot;
      drain;
    end
  endtask

  // PHASES
  reg [19:0] first_fix;
  integer    order_ok;

  initial begin
    errors = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_given = seed;
    if (!$value$plusargs("trace=%s", trace_name))
      trace_name = "policy.trc";
    trace = $fopen(trace_name, "w");
    $fdisplay(trace, "V %0s %0d %0d", VARIANT, TIMER_BITS, SCRUB_WORDS);
    set_spares(16);
    free_logged = 16'hffff;
    repeat (4) step;
    rst_dev = 1'b0;
    rst = 1'b0;
    idle(4);
    while (!memory_valid)
      step;

    // threshold: three counts with a write-back between them
    phase("threshold");
    read_corrected(20'h00100);
    read_corrected(20'h00100);
    fix_written(20'h00100);
    read_corrected(20'h00100);
    snapshot;
    fix_written(20'h00100);
    read_corrected(20'h00100);
    snapshot;
    drain;
    remap_policy = POLICY_RESET & ~20'hf | 20'd1;
    read_corrected(20'h00200);
    remap_policy = POLICY_RESET & ~20'hf;
    event_at(20'h00300, 2'd1, 5'd16, 1'b1);
    event_at(20'h00300, 2'd1, 5'd16, 1'b1);
    snapshot;
    drain;

    // window of scrub passes: a count older than the window starts again
    phase("window");
    remap_policy = POLICY_RESET & ~20'hff0 | 20'h20;
    event_at(20'h00110, 2'd1, 5'd16, 1'b1);
    idle(1);
    scrub_tick;
    event_at(20'h00110, 2'd1, 5'd16, 1'b1);
    idle(1);
    snapshot;
    scrub_tick;
    scrub_tick;
    snapshot;
    event_at(20'h00110, 2'd1, 5'd16, 1'b1);
    idle(1);
    snapshot;
    event_at(20'h00110, 2'd1, 5'd16, 1'b1);
    scrub_tick;
    event_at(20'h00110, 2'd1, 5'd16, 1'b1);
    snapshot;
    drain;
    remap_policy = POLICY_RESET & ~20'hff0 | 20'h10;
    event_at(20'h00120, 2'd1, 5'd16, 1'b1);
    event_at(SCRUB_LAST, 2'd0, 5'd16, 1'b0);
    event_at(20'h00120, 2'd1, 5'd16, 1'b1);
    snapshot;
    event_at(SCRUB_LAST, 2'd0, 5'd16, 1'b0);
    event_at(20'h00120, 2'd1, 5'd9, 1'b0);
    snapshot;

    // replacement: free entry, then the first expired, then lowest count and oldest
    phase("replacement");
    remap_policy = POLICY_RESET & ~20'hfff;
    for (n = 0; n < 8; n = n + 1) begin
      for (k = 0; k <= n % 3; k = k + 1)
        event_at(20'h00500 + n, 2'd1, 5'd16, 1'b1);
      idle(1);
    end
    snapshot;
    event_at(20'h00600, 2'd1, 5'd9, 1'b0);
    event_at(20'h00601, 2'd1, 5'd9, 1'b0);
    event_at(20'h00602, 2'd1, 5'd9, 1'b0);
    snapshot;
    remap_policy = POLICY_RESET & ~20'hfff | 20'h30;
    scrub_tick;
    event_at(20'h00507, 2'd1, 5'd16, 1'b1);
    scrub_tick;
    scrub_tick;
    event_at(20'h00603, 2'd1, 5'd9, 1'b0);
    event_at(20'h00604, 2'd1, 5'd9, 1'b0);
    snapshot;
    drain;

    // sources: only the selected requesters count
    phase("sources");
    remap_policy = POLICY_RESET & ~20'hf0000;
    for (n = 8; n < 19; n = n + 1)
      event_at(20'h00700 + n, 2'd1, n, 1'b1);
    snapshot;
    for (n = 0; n < 4; n = n + 1) begin
      remap_policy = POLICY_RESET & ~20'hf0000 | 20'h10000 << n;
      for (k = 0; k < 19; k = k + 1)
        event_at(20'h00800 + 20'h20 * n + k, 2'd1, k, 1'b1);
      snapshot;
      remap_clear = 1'b1;
      step;
      remap_clear = 1'b0;
    end
    remap_policy = POLICY_RESET;
    remap_enable = 1'b0;
    event_at(20'h00900, 2'd1, 5'd16, 1'b1);
    snapshot;
    remap_enable = 1'b1;
    event_at(20'h00900, 2'd1, 5'd16, 1'b1);
    snapshot;
    drain;

    // re-arm: only an event that wrote back arms the word again
    phase("rearm");
    read_corrected(20'h00a00);
    event_at(20'h00a00, 2'd0, 5'd16, 1'b0);
    event_at(20'h00a00, 2'd1, 5'd9, 1'b0);
    event_at(20'h00a00, 2'd3, 5'd9, 1'b0);
    snapshot;
    event_at(20'h00a00, 2'd0, 5'd3, 1'b1);
    event_at(20'h00a00, 2'd1, 5'd9, 1'b0);
    snapshot;
    evt_copy = 1'b1;
    evt_valid = 1'b1;
    evt_addr = 20'h00a00;
    evt_status = 2'd1;
    evt_requester = 5'd17;
    evt_wb = 1'b1;
    step;
    evt_copy = 1'b0;
    evt_valid = 1'b0;
    event_at(20'h00a00, 2'd1, 5'd9, 1'b0);
    snapshot;
    drain;

    // refusal: no spare free once the waiting copies are counted
    phase("refusal");
    set_spares(1);
    remap_policy = POLICY_RESET & ~20'hf | 20'd1;
    grants_on = 1'b0;
    event_at(20'h00b00, 2'd1, 5'd10, 1'b0);
    event_at(20'h00b01, 2'd1, 5'd11, 1'b0);
    idle(4);
    grants_on = 1'b1;
    drain;
    event_at(20'h00b02, 2'd1, 5'd16, 1'b0);
    event_at(20'h00b02, 2'd1, 5'd17, 1'b0);
    snapshot;
    drain;

    // copy ahead of fixes and one at a time
    phase("copy-order");
    remap_policy = POLICY_RESET & ~20'hf | 20'd1;
    grants_on = 1'b0;
    first_fix = 20'h00c00;
    event_at(first_fix, 2'd1, 5'd18, 1'b0);
    idle(3);
    for (n = 1; n < 4; n = n + 1)
      event_at(20'h00c00 + n, 2'd1, 5'd12, 1'b0);
    idle(6);
    if (!(fix_valid && !fix_copy && fix_addr == first_fix)) begin
      $display("ERROR fix port shows %h (copy %b), expected the fix of %h", fix_addr, fix_copy,
               first_fix);
      errors = errors + 1;
    end
    grants_on = 1'b1;
    for (n = 0; n < 200 && !(fix_valid && fix_ready); n = n + 1)
      step;
    step;
    order_ok = 0;
    for (n = 0; n < 40 && !order_ok; n = n + 1) begin
      if (fix_valid && fix_ready) begin
        order_ok = fix_copy ? 1 : -1;
        n = 40;
      end
      step;
    end
    if (order_ok != 1) begin
      $display("ERROR the grant after the first fix was not a copy");
      errors = errors + 1;
    end
    drain;

    // an event of the word in the cycle of its commit counts again
    phase("commit-cycle");
    remap_policy = POLICY_RESET & ~20'hf | 20'd1;
    read_corrected(20'h00c80);
    for (n = 0; n < 200 && !copy_commit; n = n + 1)
      step;
    if (!copy_commit) begin
      $display("ERROR no copy of 00c80 committed");
      errors = errors + 1;
    end
    event_at(20'h00c80, 2'd1, 5'd9, 1'b0);
    drain;

    // back to back: the same word and new words in consecutive cycles
    phase("back-to-back");
    remap_policy = POLICY_RESET & ~20'hfff | 20'd3;
    for (n = 0; n < 4; n = n + 1)
      event_at(20'h00d00, 2'd1, 5'd16, 1'b1);
    idle(1);
    snapshot;
    remap_policy = POLICY_RESET & ~20'hfff;
    for (n = 0; n < 10; n = n + 1)
      event_at(20'h00e00 + n, 2'd1, 5'd9, n % 2);
    event_at(20'h00e09, 2'd1, 5'd9, 1'b0);
    event_at(20'h00e01, 2'd1, 5'd9, 1'b1);
    event_at(20'h00e01, 2'd1, 5'd9, 1'b0);
    snapshot;
    drain;

    // core reset and remap_clear
    phase("reset-pending");
    remap_policy = POLICY_RESET & ~20'hf | 20'd2;
    grants_on = 1'b0;
    fix_written(20'h00f00);
    fix_written(20'h00f00);
    fix_written(20'h00f01);
    idle(6);
    if (!remap_pending) begin
      $display("ERROR no copy waits before the core reset");
      errors = errors + 1;
    end
    snapshot;
    core_reset;
    grants_on = 1'b1;
    snapshot;
    fix_written(20'h00f01);
    snapshot;
    remap_clear = 1'b1;
    step;
    remap_clear = 1'b0;
    snapshot;
    drain;

    // counts saturate at 15, so among saturated entries the oldest goes first
    phase("saturation");
    remap_policy = POLICY_RESET & ~20'hfff;
    for (n = 0; n < 8; n = n + 1)
      fix_written(20'h01000 + n);
    for (n = 0; n < 15; n = n + 1)
      fix_written(20'h01000);
    for (n = 1; n < 8; n = n + 1)
      for (k = 0; k < 14; k = k + 1)
        fix_written(20'h01000 + n);
    snapshot;
    fix_written(20'h01008);
    snapshot;

    // an entry ages in ticks of the source selected at each tick
    phase("tick-source");
    remap_policy = POLICY_RESET & ~20'hfff | 20'h43;
    fix_written(20'h01100);
    scrub_tick;
    tick_source(1'b1);
    fix_written(20'h01100);
    snapshot;
    fix_written(20'h01100);
    drain;
    fix_written(20'h01101);
    idle(3 << TIMER_BITS);
    tick_source(1'b0);
    fix_written(20'h01101);
    snapshot;
    scrub_tick;
    fix_written(20'h01101);
    snapshot;
    drain;

    // events in the two cycles before a core reset are dropped with it
    phase("reset-edge");
    set_spares(0);
    remap_policy = POLICY_RESET & ~20'hf | 20'd1;
    event_at(20'h01200, 2'd1, 5'd8, 1'b0);
    event_at(20'h01201, 2'd1, 5'd9, 1'b0);
    event_at(20'h01202, 2'd1, 5'd10, 1'b0);
    rst = 1'b1;
    event_at(20'h01203, 2'd1, 5'd11, 1'b0);
    idle(3);
    rst = 1'b0;
    idle(2);
    event_at(20'h01204, 2'd1, 5'd12, 1'b0);
    idle(6);

    // random traffic, scrub ticks, then timer ticks
    phase("random-scrub");
    random_traffic(2000, 1'b0);
    phase("random-timer");
    random_traffic(2000, 1'b1);
    phase("random-spares");
    set_spares(3);
    random_traffic(1500, 1'b0);

    idle(8);
    $fdisplay(trace, "D");
    $fclose(trace);
    if (errors == 0)
      $display("PASS tb_policy variant %0s seed %0d", VARIANT, seed_given);
    else
      $display("FAIL tb_policy variant %0s seed %0d: %0d errors", VARIANT, seed_given, errors);
    $finish;
  end

  initial begin
    #20_000_000;
    $display("FAIL tb_policy: timeout");
    $finish;
  end

endmodule
