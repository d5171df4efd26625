// Saturation testbench of swb_sched: round length and the shared position of fix queue and mailbox.
`timescale 1ns / 1ps

module tb_sched_round;

  localparam int LAT            = 6;
  localparam int SKID           = 8;
  localparam int SCRUB_INTERVAL = 256;
  localparam int FIX            = 17;
  localparam int MAILBOX        = 18;

  // Figures of Per-stream service in the specification. A round of 8 reads,
  // 8 partial writes and one grant of the shared position takes 35 cycles,
  // 32 without it. A stream's wait can also hold the write-backs of grants
  // made up to 10 cycles before its own grant (CARRY).
  localparam int BASE   = 8 + 8 * 3;
  localparam int CARRY  = 10;
  localparam int ROUND  = BASE + 3 + CARRY;
  localparam int STALL  = 16;                       // one hazard stall
  localparam int WORDS  = 65;
  localparam int WINDOW = WORDS * BASE + 33 * 3 + 10 * 3 + CARRY;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // DUT
  logic         quiesce = 1'b0;
  wire          idle;
  logic [7:0]   wq_valid = '0;
  logic [159:0] wq_addr  = '0;
  logic [63:0]  wq_mask  = '0;
  logic [511:0] wq_data  = '0;
  logic [31:0]  wq_tag   = '0;
  wire  [7:0]   wq_credit;
  wire  [7:0]   wc_valid;
  wire  [31:0]  wc_tag;
  wire  [7:0]   wc_err;
  logic [7:0]   rq_valid = '0;
  logic [159:0] rq_addr  = '0;
  wire  [7:0]   rq_credit;
  wire  [7:0]   rr_valid;
  wire  [63:0]  rr_data;
  wire          rr_err;
  logic [7:0]   rf_req   = '0;
  wire  [7:0]   rf_ack;
  logic         scrub_valid = 1'b0;
  logic [19:0]  scrub_addr  = 20'h60000;
  logic         scrub_init  = 1'b0;
  wire          scrub_ready;
  logic         fix_valid = 1'b0;
  logic [19:0]  fix_addr  = 20'h40000;
  wire          fix_ready;
  logic         mb_valid = 1'b0;
  logic         mb_write = 1'b1;
  logic [19:0]  mb_addr  = 20'h50000;
  logic [7:0]   mb_mask  = 8'h0f;
  logic [63:0]  mb_data  = '0;
  wire          mb_ready;
  wire          mb_done;
  wire  [63:0]  mb_rdata;
  wire          mb_err;
  wire          acc_valid;
  wire          acc_write;
  wire  [19:0]  acc_addr;
  wire  [71:0]  acc_wdata;
  wire          rd_valid;
  wire  [63:0]  rd_data     = '0;
  wire  [7:0]   rd_check    = '0;
  wire  [7:0]   rd_syndrome = '0;
  wire  [1:0]   rd_status   = 2'd0;
  wire          evt_valid;
  wire  [19:0]  evt_addr;
  wire  [1:0]   evt_status;
  wire  [7:0]   evt_syndrome;
  wire  [4:0]   evt_requester;
  wire  [7:0]   evt_slots;
  wire          evt_copy;
  wire  [3:0]   evt_spare;
  wire  [4:0]   evt_retire;
  wire          evt_wb;
  logic         rst_table = 1'b1;
  logic         fix_copy  = 1'b0;
  wire          copy_commit;
  wire          copy_active;
  wire  [351:0] remap_table;
  logic         remap_load       = 1'b0;
  logic [3:0]   remap_load_index = '0;
  logic [1:0]   remap_load_state = '0;
  logic [19:0]  remap_load_addr  = '0;

  swb_sched #(.SRAM_RD_LATENCY(LAT), .SKID_DEPTH(SKID)) dut (.*);

  // SRAM
  // Every word reads clean, which is all the arbiter needs.
  logic [LAT-1:0] rd_pipe = '0;
  assign rd_valid = rd_pipe[LAT-1];
  always @(posedge clk)
    rd_pipe <= {rd_pipe[LAT-2:0], acc_valid && !acc_write};

  int errors = 0;

  task automatic fail(string msg);
    $display("ERROR cycle %0d: %s", cycle, msg);
    errors++;
    if (errors >= 10) begin
      $display("FAIL tb_sched_round: %0d errors", errors);
      $fatal(1);
    end
  endtask

  // REQUESTERS
  // Each stream walks its own 16 words, so no head ever hits an entry.
  bit run_slots = 0, run_fix = 0, run_mailbox = 0, run_scrub = 0;
  bit chase = 0;                         // write stream 2 writes the word that stream 7 wrote last
  int w_credit [8], r_credit [8], w_next [8], r_next [8];
  int scrub_timer = 0;

  always @(posedge clk) if (!rst) begin
    for (int s = 0; s < 8; s++) begin
      w_credit[s] += wq_credit[s];
      r_credit[s] += rq_credit[s];
      wq_valid[s] <= 1'b0;
      rq_valid[s] <= 1'b0;
      if (run_slots && w_credit[s] > 0) begin
        w_credit[s]--;
        wq_valid[s] <= 1'b1;
        wq_addr[20*s +: 20] <= 20'h10000 + 16 * s + w_next[s] % 16;
        if (chase && s == 2)
          wq_addr[20*s +: 20] <= 20'h10000 + 16 * 7 + (w_next[s] + 15) % 16;
        wq_mask[8*s +: 8]   <= 8'h01 << (w_next[s] % 8);
        wq_data[64*s +: 64] <= {32'(s), 32'(w_next[s])};
        wq_tag[4*s +: 4]    <= 4'(w_next[s]);
        w_next[s]++;
      end
      if (run_slots && r_credit[s] > 0) begin
        r_credit[s]--;
        rq_valid[s] <= 1'b1;
        rq_addr[20*s +: 20] <= 20'h20000 + 16 * s + r_next[s] % 16;
        r_next[s]++;
      end
    end

    if (fix_ready) fix_addr <= fix_addr + 1;
    fix_valid <= run_fix || (fix_valid && !fix_ready);
    if (mb_ready) mb_addr <= mb_addr + 1;
    mb_valid <= run_mailbox || (mb_valid && !mb_ready);

    scrub_timer <= (scrub_timer == SCRUB_INTERVAL - 1) ? 0 : scrub_timer + 1;
    if (scrub_ready) begin
      scrub_valid <= 1'b0;
      scrub_addr  <= scrub_addr + 1;
    end else if (scrub_timer == SCRUB_INTERVAL - 1 && run_scrub) begin
      scrub_valid <= 1'b1;
    end
  end

  // GRANT LOG
  // Grants seen through credits and ready pulses, one per cycle at most.
  int grant_cycle [$];
  int grant_req [$];

  always @(posedge clk) if (!rst) begin
    int n;
    n = 0;
    for (int r = 0; r < 19; r++) begin
      bit g;
      g = r < 8 ? wq_credit[r] : r < 16 ? rq_credit[r-8] : r == 16 ? scrub_ready : r == FIX ? fix_ready : mb_ready;
      if (g) begin
        grant_cycle.push_back(cycle);
        grant_req.push_back(r);
        n++;
      end
    end
    if (n > 1) fail($sformatf("%0d grants in one cycle", n));
  end

  function automatic void grants_of(int r, int from, ref int at [$]);
    at.delete();
    for (int i = 0; i < grant_cycle.size(); i++)
      if (grant_req[i] == r && grant_cycle[i] >= from) at.push_back(grant_cycle[i]);
  endfunction

  // CHECKS
  function automatic int count_between(int r, int from, int to);
    int n = 0;
    for (int i = 0; i < grant_cycle.size(); i++)
      if (grant_req[i] == r && grant_cycle[i] > from && grant_cycle[i] < to) n++;
    return n;
  endfunction

  // Longest grant-to-grant time of every slot stream, 3 cycles more where a
  // scrub was granted in it or up to CARRY cycles before it, and STALL more
  // for a stream that meets hazard entries. Longest figures leave out STALL.
  task automatic check_rounds(string phase, int from);
    int longest = 0, longest_scrub = 0, worst_stream = 0;
    int at [$];
    for (int r = 0; r < 16; r++) begin
      int extra = (chase && r == 2) ? STALL : 0;
      grants_of(r, from, at);
      for (int i = 1; i < at.size(); i++) begin
        int a = at[i-1], b = at[i];
        if (count_between(16, a - CARRY - 1, b) != 0) begin
          if (b - a - extra > longest_scrub) longest_scrub = b - a - extra;
          if (b - a > ROUND + 3 + extra)
            fail($sformatf("%s: stream %0d waited %0d cycles with a scrub, limit %0d", phase, r, b - a, ROUND + 3 + extra));
        end else begin
          if (b - a - extra > longest) begin longest = b - a - extra; worst_stream = r; end
          if (b - a > ROUND + extra)
            fail($sformatf("%s: stream %0d waited %0d cycles, limit %0d", phase, r, b - a, ROUND + extra));
        end
      end
    end
    $display("tb_sched_round %s: longest round %0d cycles (stream %0d, limit %0d), with a scrub %0d (limit %0d)",
             phase, longest, worst_stream, ROUND, longest_scrub, ROUND + 3);
  endtask

  // Cycles taken by WORDS consecutive grants of write stream 0
  task automatic check_window(string phase, int from);
    int longest = 0;
    int at [$];
    grants_of(0, from, at);
    for (int i = WORDS; i < at.size(); i++)
      if (at[i] - at[i-WORDS] > longest) longest = at[i] - at[i-WORDS];
    if (longest == 0) fail($sformatf("%s: fewer than %0d grants of stream 0", phase, WORDS + 1));
    if (longest > WINDOW) fail($sformatf("%s: %0d words of stream 0 took %0d cycles, limit %0d", phase, WORDS, longest, WINDOW));
    $display("tb_sched_round %s: %0d words of stream 0 in at most %0d cycles (limit %0d)", phase, WORDS, longest, WINDOW);
  endtask

  // Between two grants of the shared position, every slot stream that is
  // always waiting gets its turn in the pass that is skipped and in the
  // pass of the next grant, so exactly two grants.
  task automatic check_shared(string phase, int from, bit both);
    int times [$];
    int owner [$];
    for (int i = 0; i < grant_cycle.size(); i++)
      if (grant_cycle[i] >= from && (grant_req[i] == FIX || grant_req[i] == MAILBOX)) begin
        times.push_back(grant_cycle[i]);
        owner.push_back(grant_req[i]);
      end
    if (times.size() < 10) fail($sformatf("%s: only %0d grants of the shared position", phase, times.size()));
    for (int i = 1; i < times.size(); i++) begin
      if (both && owner[i] == owner[i-1])
        fail($sformatf("%s: %s granted twice in a row at cycle %0d", phase,
                       owner[i] == FIX ? "fix queue" : "mailbox", times[i]));
      for (int s = 0; s < 16; s++) begin
        int n = count_between(s, times[i-1], times[i]);
        if (run_slots && n != 2 && !(chase && s == 2))
          fail($sformatf("%s: stream %0d had %0d grants between shared grants at %0d and %0d, expected 2",
                         phase, s, n, times[i-1], times[i]));
      end
    end
    $display("tb_sched_round %s: %0d shared grants (%0d fix, %0d mailbox) checked",
             phase, times.size(), count_between(FIX, from - 1, cycle + 1), count_between(MAILBOX, from - 1, cycle + 1));
  endtask

  task automatic run_phase(string phase, bit fix_on, bit mailbox_on, int cycles);
    int from;
    run_fix = fix_on;
    run_mailbox = mailbox_on;
    repeat (200) @(posedge clk);
    from = cycle;
    repeat (cycles) @(posedge clk);
    if (fix_on && mailbox_on && run_slots) begin
      check_rounds(phase, from);
      check_window(phase, from);
    end
    check_shared(phase, from, fix_on && mailbox_on);
    if (!fix_on && count_between(FIX, from, cycle + 1) != 0) fail($sformatf("%s: fix granted while idle", phase));
    if (!mailbox_on && count_between(MAILBOX, from, cycle + 1) != 0) fail($sformatf("%s: mailbox granted while idle", phase));
  endtask

  // MAIN
  initial begin
    for (int s = 0; s < 8; s++) begin
      w_credit[s] = SKID; r_credit[s] = SKID; w_next[s] = 0; r_next[s] = 0;
    end
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    rst_table <= 1'b0;
    repeat (4) @(posedge clk);
    run_slots = 1;
    run_scrub = 1;

    run_phase("both", 1, 1, 20000);
    run_phase("fix alone", 1, 0, 5000);
    run_phase("mailbox alone", 0, 1, 5000);
    run_phase("both again", 1, 1, 5000);

    // Stream 2 finds its word in the entry of stream 7 while the write-backs
    // of the round hold back every head that reads.
    chase = 1;
    run_phase("merge chase", 1, 1, 5000);

    // With the slots idle no new pass begins, so the skip must end at once.
    chase = 0;
    run_slots = 0;
    run_phase("slots idle", 1, 1, 2000);

    if (errors != 0) begin
      $display("FAIL tb_sched_round: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS tb_sched_round");
    $finish(0);
  end

  initial begin
    #5_000_000;
    $display("FAIL tb_sched_round: time-out");
    $fatal(1);
  end

endmodule
