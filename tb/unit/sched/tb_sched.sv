// Unit testbench of swb_sched with behavioural slots, mailbox, scrubber and SRAM.
`timescale 1ns / 1ps

module tb_sched;

  localparam int LAT    = 6;
  localparam int SKID   = 8;
  localparam int WVIS   = 3;             // a write is seen by reads issued this many cycles later
  localparam int MAXW   = 64;            // model memory, words
  localparam int SPARES = 16;            // held after the words, at 0xffff0 + j
  localparam logic [19:0] RESERVE = 20'hffe00;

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
  logic [19:0]  scrub_addr  = '0;
  logic         scrub_init  = 1'b0;
  wire          scrub_ready;
  logic         fix_valid = 1'b0;
  logic [19:0]  fix_addr  = '0;
  wire          fix_ready;
  logic         mb_valid = 1'b0;
  logic         mb_write = 1'b0;
  logic [19:0]  mb_addr  = '0;
  logic [7:0]   mb_mask  = '0;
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
  wire  [63:0]  rd_data;
  wire  [7:0]   rd_check;
  wire  [7:0]   rd_syndrome;
  wire  [1:0]   rd_status;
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

  // REMAP TABLE MODEL
  // The testbench keeps its own table from the copies and loads that it
  // sees, and the scheduler's table must match it in every cycle.
  logic [1:0]  tb_state [0:SPARES-1];
  logic [19:0] tb_word  [0:SPARES-1];
  bit          copy_busy = 0;             // a copy granted and not yet committed
  int          copy_spare_expected, copy_retire_expected;
  bit          copy_wb_seen = 0;          // the copy's write-back to its spare reached the pins

  function automatic int spare_of(logic [19:0] a);
    for (int j = 0; j < SPARES; j++)
      if (tb_state[j] == 2'd1 && tb_word[j] == a) return j;
    return -1;
  endfunction

  function automatic logic [19:0] translate(logic [19:0] a);
    int j = spare_of(a);
    return j < 0 ? a : 20'hffff0 + 20'(j);
  endfunction

  function automatic int lowest_free();
    for (int j = 0; j < SPARES; j++)
      if (tb_state[j] == 2'd0) return j;
    return -1;
  endfunction

  // Memory index of a physical word, -1 outside the model
  function automatic int phys_index(logic [19:0] p);
    if (p < MAXW) return int'(p);
    if (p[19:4] == 16'hffff) return MAXW + int'(p[3:0]);
    return -1;
  endfunction

  // Reference index of a logical word: every word of the reserve shares one
  function automatic bit reserved(logic [19:0] a);
    return a >= RESERVE;
  endfunction

  function automatic int idx(logic [19:0] a);
    return reserved(a) ? MAXW : int'(a);
  endfunction

  // BEHAVIOURAL SRAM
  logic [71:0] mem [0:MAXW+SPARES-1];
  logic [71:0] rd_pipe  [0:LAT-1];
  logic        rd_pipe_v[0:LAT-1];
  logic        wr_pend_v[0:WVIS-2];
  logic [19:0] wr_pend_a[0:WVIS-2];
  logic [71:0] wr_pend_w[0:WVIS-2];
  int          errors = 0;
  int          log_fd = 0;               // SRAM access log for the replay
  logic        acc_write_last = 1'b0;

  wire corrected, uncorrectable;
  swb_secded_dec #(.K(64), .R(8)) u_dec (
    .data_in (rd_pipe[LAT-1][63:0]), .check_in (rd_pipe[LAT-1][71:64]),
    .data_out (rd_data), .syndrome (rd_syndrome),
    .corrected (corrected), .uncorrectable (uncorrectable)
  );
  assign rd_valid  = rd_pipe_v[LAT-1];
  assign rd_check  = rd_pipe[LAT-1][71:64];
  assign rd_status = uncorrectable ? 2'd2 : corrected ? 2'd1 : 2'd0;

  task automatic fail(string msg);
    $display("ERROR cycle %0d: %s", cycle, msg);
    errors++;
    if (errors >= 10) begin
      $display("FAIL tb_sched: %0d errors", errors);
      $fatal(1);
    end
  endtask

  initial begin
    for (int i = 0; i < MAXW + SPARES; i++) mem[i] = '0;
    for (int i = 0; i < LAT; i++) rd_pipe_v[i] = 1'b0;
    for (int i = 0; i < WVIS - 1; i++) wr_pend_v[i] = 1'b0;
  end

  // Reads sample the array before the writes of the same edge land, and a
  // write lands WVIS - 1 edges after its access, so a read issued within
  // WVIS cycles of a write to its word gets the old word.
  always @(posedge clk) begin
    // The read valid pipeline clears at the core reset, as in swb_sram_core
    for (int i = LAT - 1; i > 0; i--) begin
      rd_pipe[i]   <= rd_pipe[i-1];
      rd_pipe_v[i] <= !rst && rd_pipe_v[i-1];
    end
    rd_pipe_v[0] <= !rst && acc_valid && !acc_write;

    // No read directly after a write, so DQ turns around in an idle cycle
    if (acc_valid && !acc_write && acc_write_last)
      fail($sformatf("read of %05x in the cycle after a write", acc_addr));
    acc_write_last <= acc_valid && acc_write;
    if (acc_valid && phys_index(acc_addr) < 0)
      fail($sformatf("access outside the model memory: %05x", acc_addr));
    if (acc_valid && log_fd != 0)
      $fwrite(log_fd, "%0d %s %05x %018x\n", cycle, acc_write ? "W" : "R", acc_addr,
              acc_write ? acc_wdata : mem[phys_index(acc_addr)]);
    if (acc_valid && !acc_write) begin
      rd_pipe[0] <= mem[phys_index(acc_addr)];
      for (int i = 0; i < WVIS - 1; i++)
        if (wr_pend_v[i] && wr_pend_a[i] == acc_addr)
          fail($sformatf("read of %05x issued before the write to it reached the SRAM", acc_addr));
    end

    if (wr_pend_v[WVIS-2] && phys_index(wr_pend_a[WVIS-2]) >= 0) begin
      mem[phys_index(wr_pend_a[WVIS-2])] <= wr_pend_w[WVIS-2];
      if (wr_pend_a[WVIS-2] < MAXW)
        flipped[wr_pend_a[WVIS-2]] = 0;
      else if (tb_state[wr_pend_a[WVIS-2][3:0]] == 2'd1)
        flipped[tb_word[wr_pend_a[WVIS-2][3:0]]] = 0;
    end
    for (int i = WVIS - 2; i > 0; i--) begin
      wr_pend_v[i] <= wr_pend_v[i-1];
      wr_pend_a[i] <= wr_pend_a[i-1];
      wr_pend_w[i] <= wr_pend_w[i-1];
    end
    if (copy_busy && acc_valid && acc_write && acc_addr == 20'hffff0 + 20'(copy_spare_expected))
      copy_wb_seen = 1;
    wr_pend_v[0] <= acc_valid && acc_write;
    wr_pend_a[0] <= acc_addr;
    wr_pend_w[0] <= acc_wdata;
  end

  // REFERENCE MEMORY
  // Updated in grant order, which the credit and ready pulses give exactly
  // because there is at most one grant per cycle.
  logic [63:0] ref_mem    [0:MAXW];
  bit          ref_poison [0:MAXW];
  int          last_touch [0:MAXW];
  int          busy_word  [0:MAXW];     // requests sent and not yet completed
  bit          flipped    [0:MAXW];     // holds an injected flip
  bit          marked     [0:MAXW];     // copied while uncorrectable

  function automatic logic [63:0] merge_bytes(logic [63:0] old, logic [7:0] mask, logic [63:0] data);
    for (int b = 0; b < 8; b++)
      if (mask[b]) old[8*b +: 8] = data[8*b +: 8];
    return old;
  endfunction

  // SLOT EMULATION
  typedef struct {
    bit          write;
    logic [19:0] addr;
    logic [7:0]  mask;
    logic [63:0] data;
    logic [3:0]  tag;
  } op_t;

  typedef struct {
    logic [19:0] addr;
    logic [63:0] data;
    bit          err;
  } read_t;

  op_t   program_q [8][$];
  op_t   w_sent    [8][$];
  logic [19:0] r_sent [8][$];
  read_t r_granted [8][$];
  op_t   w_granted [8][16];
  bit    w_open    [8][16];
  int    w_credit  [8];
  int    r_credit  [8];
  int    tag_next  [8];
  int    flushing  [8];                    // 0 none, 3 to raise, 1 waiting for ack, 2 waiting for ack to fall
  logic [7:0] rf_prev = '0, rf_prev2 = '0, rf_prev3 = '0;   // rf_req one to three cycles back

  int n_writes = 0, n_reads = 0, n_merged_err = 0, n_flush_drops = 0, n_mb = 0, n_scrub = 0, n_fix = 0;

  function automatic int open_writes(int s);
    int n = w_sent[s].size();
    for (int t = 0; t < 16; t++) n += w_open[s][t];
    return n;
  endfunction

  // First write and first read of the program that the ordering rules let go
  function automatic int next_write(int s);
    for (int i = 0; i < program_q[s].size(); i++) begin
      if (program_q[s][i].write) begin
        for (int j = 0; j < i; j++)
          if (!program_q[s][j].write && program_q[s][j].addr == program_q[s][i].addr) return -1;
        foreach (r_sent[s][j])
          if (r_sent[s][j] == program_q[s][i].addr) return -1;
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int next_read(int s);
    for (int i = 0; i < program_q[s].size(); i++) begin
      if (!program_q[s][i].write) begin
        for (int j = 0; j < i; j++)
          if (program_q[s][j].write && program_q[s][j].addr == program_q[s][i].addr) return -1;
        foreach (w_sent[s][j])
          if (w_sent[s][j].addr == program_q[s][i].addr) return -1;
        return i;
      end
    end
    return -1;
  endfunction

  // MAILBOX, SCRUBBER AND FIX QUEUE EMULATION
  op_t         mb_q [$];
  bit          mb_busy = 0;
  op_t         mb_op;
  read_t       mb_expect;
  logic [19:0] scrub_q [$];
  logic [19:0] fix_q [$];
  int          fix_kind_q [$];            // 0 fix, 1 copy, 2 copy offered even while one is in flight
  bit          copy_reported = 0;         // its decode has left on the event port
  logic [19:0] copy_word;
  bit          load_pending = 0;
  int          spare_inits = 0;           // initialisation writes of spares granted, not yet at the pins
  int          n_copies = 0, n_commits = 0, n_retired = 0, n_marked = 0, n_refused = 0, n_loads = 0;
  int          n_copy_merges = 0;
  int          n_cut = 0;                 // copies cut by a core reset before their commit
  bit [1:0]    wb_due_valid = '0, wb_due_write = '0;  // events of entries, two and one cycles back
  bit          init_phase = 1;
  int          init_words = 16;
  int          init_next  = 0;

  // ONE CYCLE OF THE ENVIRONMENT
  always @(posedge clk) if (!rst) begin
    int grants;
    grants = 0;

    // copy_active rises a cycle after fix_ready and falls with the commit
    if (copy_active !== (copy_busy && !copy_commit))
      fail($sformatf("copy_active is %0d, a copy is %0s", copy_active, copy_busy ? "in flight" : "not in flight"));

    // grants seen through credits and ready pulses
    for (int s = 0; s < 8; s++) begin
      if (wq_credit[s]) begin
        op_t w;
        grants++;
        w_credit[s]++;
        if (w_sent[s].size() == 0) begin fail($sformatf("write credit of slot %0d with nothing sent", s)); continue; end
        w = w_sent[s].pop_front();
        ref_mem[idx(w.addr)] = merge_bytes(ref_mem[idx(w.addr)], w.mask, w.data);
        if (w.mask == 8'hff) ref_poison[idx(w.addr)] = 0;
        last_touch[idx(w.addr)] = cycle;
        if (w_open[s][w.tag]) fail($sformatf("slot %0d tag %0d granted twice", s, w.tag));
        w_granted[s][w.tag] = w;
        w_open[s][w.tag] = 1;
        n_writes++;
      end
      if (rq_credit[s]) begin
        logic [19:0] a;
        r_credit[s]++;
        if (r_sent[s].size() == 0) begin fail($sformatf("read credit of slot %0d with nothing sent", s)); continue; end
        a = r_sent[s].pop_front();
        busy_word[idx(a)]--;
        // the scheduler registers rf_req twice, so a pop is a drop when
        // rf_req was high three cycles before its credit
        if (rf_prev3[s]) begin
          n_flush_drops++;
        end else begin
          grants++;
          last_touch[idx(a)] = cycle;
          r_granted[s].push_back('{a, ref_mem[idx(a)], ref_poison[idx(a)]});
          n_reads++;
        end
      end
    end
    if (scrub_ready) begin
      grants++;
      if (!scrub_valid) fail("scrub_ready without a request");
      last_touch[idx(scrub_addr)] = cycle;
      if (scrub_init) begin
        if (scrub_addr[19:4] == 16'hffff) spare_inits++;
        ref_mem[idx(scrub_addr)] = '0;
        ref_poison[idx(scrub_addr)] = 0;
      end
      n_scrub++;
    end
    if (fix_ready) begin
      grants++;
      if (!fix_valid) fail("fix_ready without a request");
      last_touch[idx(fix_addr)] = cycle;
      if (fix_copy) begin
        copy_busy = 1;
        copy_reported = 0;
        copy_wb_seen = 0;
        copy_word = fix_addr;
        copy_spare_expected = lowest_free();
        copy_retire_expected = spare_of(fix_addr);
        n_copies++;
      end else begin
        n_fix++;
      end
    end
    if (mb_ready) begin
      grants++;
      if (!mb_valid) fail("mb_ready without a request");
      last_touch[idx(mb_addr)] = cycle;
      if (mb_write) begin
        ref_mem[idx(mb_addr)] = merge_bytes(ref_mem[idx(mb_addr)], mb_mask, mb_data);
        if (mb_mask == 8'hff) ref_poison[idx(mb_addr)] = 0;
      end else
        mb_expect = '{mb_addr, ref_mem[idx(mb_addr)], ref_poison[idx(mb_addr)]};
    end
    if (grants > 1) fail($sformatf("%0d grants in one cycle", grants));

    // returns
    for (int s = 0; s < 8; s++) begin
      if (rr_valid[s]) begin
        read_t r;
        if (r_granted[s].size() == 0) begin fail($sformatf("read return of slot %0d with no read granted", s)); continue; end
        r = r_granted[s].pop_front();
        if (r.err && !rr_err)
          fail($sformatf("slot %0d read of %05x: uncorrectable word returned as good", s, r.addr));
        else if (!r.err && rr_err)
          fail($sformatf("slot %0d read of %05x: unexpected uncorrectable", s, r.addr));
        else if (!r.err && rr_data !== r.data)
          fail($sformatf("slot %0d read of %05x: %016x, expected %016x", s, r.addr, rr_data, r.data));
      end
      if (wc_valid[s]) begin
        logic [3:0] t;
        op_t w;
        t = wc_tag[4*s +: 4];
        if (!w_open[s][t]) begin fail($sformatf("completion of slot %0d tag %0d never granted", s, t)); continue; end
        w = w_granted[s][t];
        w_open[s][t] = 0;
        busy_word[idx(w.addr)]--;
        if (wc_err[s]) begin
          n_merged_err++;
          if (!ref_poison[idx(w.addr)])
            fail($sformatf("slot %0d write of %05x reported uncorrectable on a good word", s, w.addr));
        end else begin
          // a good completion on a poisoned word means its entry wrote a full mask back
          ref_poison[idx(w.addr)] = 0;
        end
      end
    end
    if (mb_done) begin
      if (!mb_busy) fail("mb_done with no mailbox access");
      else begin
        busy_word[idx(mb_op.addr)]--;
        if (!mb_op.write) begin
          if (mb_expect.err != mb_err)
            fail($sformatf("mailbox read of %05x: err %0d, expected %0d", mb_op.addr, mb_err, mb_expect.err));
          else if (!mb_err && mb_rdata !== mb_expect.data)
            fail($sformatf("mailbox read of %05x: %016x, expected %016x", mb_op.addr, mb_rdata, mb_expect.data));
        end else if (mb_err) begin
          if (!ref_poison[idx(mb_op.addr)]) fail("mailbox write reported uncorrectable on a good word");
        end else begin
          ref_poison[idx(mb_op.addr)] = 0;
        end
        mb_busy = 0;
        n_mb++;
      end
    end

    // corrected plain reads feed the fix queue, as swb_fixq does
    if (evt_valid && evt_status == 2'd1 && (evt_requester[4:3] == 2'b01 || evt_requester == 5'd18)) begin
      fix_q.push_back(evt_addr);
      fix_kind_q.push_back(0);
    end

    // TABLE, COPIES AND THE RESERVE
    if (load_pending) begin
      tb_state[remap_load_index] = remap_load_state;
      tb_word[remap_load_index]  = remap_load_addr;
      load_pending = 0;
      n_loads++;
    end
    if (remap_load) begin
      remap_load <= 1'b0;
      load_pending = 1;
    end
    if (copy_commit) begin
      if (!copy_busy) fail("copy_commit with no copy granted");
      else if (!copy_reported) fail($sformatf("copy of %05x commits without its event", copy_word));
      else if (copy_spare_expected < 0) fail($sformatf("copy of %05x committed with no spare free", copy_word));
      else begin
        if (!(acc_valid && acc_write && acc_addr == 20'hffff0 + 20'(copy_spare_expected)))
          fail($sformatf("copy of %05x commits without its write-back to spare %0d at the pins",
                         copy_word, copy_spare_expected));
        tb_state[copy_spare_expected] = 2'd1;
        tb_word[copy_spare_expected]  = copy_word;
        if (copy_retire_expected >= 0) begin
          tb_state[copy_retire_expected] = 2'd2;
          n_retired++;
        end
        if (ref_poison[idx(copy_word)]) begin
          marked[idx(copy_word)] = 1;
          n_marked++;
        end
        n_commits++;
      end
      copy_busy = 0;
    end
    for (int j = 0; j < SPARES; j++)
      if (remap_table[22*j +: 22] !== {tb_state[j], tb_word[j]}) begin
        fail($sformatf("table entry %0d is %0d %05x, expected %0d %05x", j, remap_table[22*j+20 +: 2],
                       remap_table[22*j +: 20], tb_state[j], tb_word[j]));
        tb_state[j] = remap_table[22*j+20 +: 2];
        tb_word[j]  = remap_table[22*j +: 20];
      end

    // The pins never see a remapped word, a spare out of use or the reserve.
    if (acc_valid && acc_addr < MAXW && spare_of(acc_addr) >= 0)
      fail($sformatf("%s of word %05x, which spare %0d holds", acc_write ? "write" : "read", acc_addr,
                     spare_of(acc_addr)));
    if (acc_valid && acc_write && acc_addr[19:4] == 16'hffff && acc_wdata == '0 && spare_inits != 0)
      spare_inits--;
    else if (acc_valid && acc_addr[19:4] == 16'hffff && tb_state[acc_addr[3:0]] != 2'd1)
      fail($sformatf("%s of spare %0d, which is not in use", acc_write ? "write" : "read", acc_addr[3:0]));

    if (evt_valid) begin
      if ((evt_status == 2'd3) != reserved(evt_addr))
        fail($sformatf("event of %05x with status %0d", evt_addr, evt_status));
      if (evt_status == 2'd3) begin
        n_refused++;
        if (evt_wb) fail($sformatf("refused access to %05x reports a write-back", evt_addr));
      end
      if (evt_copy) begin
        if (evt_requester != 5'd17 || evt_addr != copy_word || !copy_busy)
          fail($sformatf("copy event of %05x from requester %0d", evt_addr, evt_requester));
        if (evt_spare != 4'(copy_spare_expected) ||
            evt_retire != (copy_retire_expected >= 0 ? {1'b1, 4'(copy_retire_expected)} : 5'd0))
          fail($sformatf("copy event of %05x gives spare %0d and retires %02x, expected %0d and %0d",
                         evt_addr, evt_spare, evt_retire, copy_spare_expected, copy_retire_expected));
        if (!evt_wb && evt_status != 2'd3) fail($sformatf("copy of %05x without a write-back", evt_addr));
        if (evt_slots != 0) n_copy_merges++;
        copy_reported = 1;
      end
    end
    // An entry's write-back is at the pins two cycles after its event, and
    // its slot stays empty when evt_wb is low.
    if (wb_due_valid[1] && (acc_valid && acc_write) != wb_due_write[1])
      fail($sformatf("evt_wb was %0d, the write-back slot %0s", wb_due_write[1],
                     acc_valid && acc_write ? "holds a write" : "is empty"));
    wb_due_valid[1] = wb_due_valid[0];
    wb_due_write[1] = wb_due_write[0];
    wb_due_valid[0] = evt_valid && (evt_requester < 8 || evt_requester == 16 || evt_requester == 17 ||
                                    evt_requester == 18 && mb_busy && mb_op.write);
    wb_due_write[0] = evt_wb;

    ref_poison[MAXW] = 1;

    // flush handshake, raised here so that no read request goes out with it
    for (int s = 0; s < 8; s++) begin
      if (flushing[s] == 3) begin
        rf_req[s] <= 1'b1;
        flushing[s] = 1;
      end else if (flushing[s] == 1 && rf_ack[s]) begin
        if (r_sent[s].size() != 0) fail($sformatf("flush ack of slot %0d with reads still queued", s));
        if (r_granted[s].size() != 0) fail($sformatf("flush ack of slot %0d with reads still in flight", s));
        rf_req[s] <= 1'b0;
        flushing[s] = 2;
      end else if (flushing[s] == 2 && !rf_ack[s]) begin
        flushing[s] = 0;
      end
      if (flushing[s] == 0 && rf_ack[s]) fail($sformatf("rf_ack of slot %0d without a request", s));
    end
    rf_prev <= rf_req;
    rf_prev2 <= rf_prev;
    rf_prev3 <= rf_prev2;

    // slot requests for the next cycle
    for (int s = 0; s < 8; s++) begin
      int i;
      wq_valid[s] <= 1'b0;
      rq_valid[s] <= 1'b0;
      i = next_write(s);
      if (i >= 0 && w_credit[s] > 0 && open_writes(s) < 15) begin
        op_t w;
        w = program_q[s][i];
        program_q[s].delete(i);
        w.tag = tag_next[s][3:0];
        while (w_open[s][w.tag] || tag_used(s, w.tag)) w.tag++;
        tag_next[s] = w.tag + 1;
        w_sent[s].push_back(w);
        w_credit[s]--;
        busy_word[idx(w.addr)]++;
        wq_valid[s] <= 1'b1;
        wq_addr[20*s +: 20] <= w.addr;
        wq_mask[8*s +: 8] <= w.mask;
        wq_data[64*s +: 64] <= w.data;
        wq_tag[4*s +: 4] <= w.tag;
      end
      i = next_read(s);
      if (i >= 0 && r_credit[s] > 0 && flushing[s] == 0 && !rf_req[s]) begin
        op_t r;
        r = program_q[s][i];
        program_q[s].delete(i);
        r_sent[s].push_back(r.addr);
        r_credit[s]--;
        busy_word[idx(r.addr)]++;
        rq_valid[s] <= 1'b1;
        rq_addr[20*s +: 20] <= r.addr;
      end
    end

    // scrubber: initialisation first, then queued scrubs. The initialisation
    // writes the spares after the words, as it writes every physical word.
    if (scrub_ready || !scrub_valid) begin
      scrub_valid <= 1'b0;
      if (init_phase && init_next < init_words + SPARES) begin
        scrub_valid <= 1'b1;
        scrub_init  <= 1'b1;
        scrub_addr  <= init_next < init_words ? 20'(init_next) : 20'hffff0 + 20'(init_next - init_words);
        init_next++;
      end else if (scrub_q.size() != 0 && !init_phase) begin
        scrub_valid <= 1'b1;
        scrub_init  <= 1'b0;
        scrub_addr  <= scrub_q.pop_front();
      end
    end
    // A copy waits at the head of the fix queue while another is in flight.
    if (fix_ready || !fix_valid) begin
      fix_valid <= 1'b0;
      fix_copy  <= 1'b0;
      if (fix_q.size() != 0 && !init_phase && !(fix_kind_q[0] == 1 && (copy_busy || fix_ready && fix_copy))) begin
        fix_valid <= 1'b1;
        fix_addr  <= fix_q.pop_front();
        fix_copy  <= fix_kind_q.pop_front() != 0;
      end
    end
    if (mb_ready) mb_valid <= 1'b0;
    if (!mb_busy && mb_q.size() != 0 && !init_phase) begin
      mb_op = mb_q.pop_front();
      mb_busy = 1;
      busy_word[idx(mb_op.addr)]++;
      mb_valid <= 1'b1;
      mb_write <= mb_op.write;
      mb_addr  <= mb_op.addr;
      mb_mask  <= mb_op.mask;
      mb_data  <= mb_op.data;
    end
  end

  function automatic bit tag_used(int s, logic [3:0] t);
    foreach (w_sent[s][j])
      if (w_sent[s][j].tag == t) return 1;
    return 0;
  endfunction

  // STIMULUS
  typedef struct {
    int          at;
    string       kind;
    int          slot;
    logic [19:0] addr;
    logic [7:0]  mask;
    logic [63:0] data;
  } cmd_t;

  cmd_t cmds [$];
  int   expected [string];                 // counts that a case expects at the end

  task automatic load_case(string name);
    int fd, n, at, slot;
    string line, kind;
    logic [63:0] v1, v2, v3;
    fd = $fopen(name, "r");
    if (fd == 0) begin
      $display("FAIL tb_sched: cannot open %s", name);
      $fatal(1);
    end
    while ($fgets(line, fd)) begin
      cmd_t c;
      if (line.len() < 2 || line[0] == "#") continue;
      if ($sscanf(line, "words %d", at) == 1) begin
        init_words = at;
        continue;
      end
      if ($sscanf(line, "expect %s %d", kind, at) == 2) begin
        expected[kind] = at;
        continue;
      end
      n = $sscanf(line, "%d %s", at, kind);
      if (n != 2) begin $display("FAIL tb_sched: bad line in %s: %s", name, line); $fatal(1); end
      c.at = at; c.kind = kind; c.slot = 0; c.addr = 0; c.mask = 0; c.data = 0;
      case (kind)
        "w":     n = $sscanf(line, "%d %s %d %h %h %h", at, kind, slot, v1, v2, v3) - 4;
        "r":     n = $sscanf(line, "%d %s %d %h", at, kind, slot, v1) - 2;
        "mbw":   begin n = $sscanf(line, "%d %s %h %h %h", at, kind, v1, v2, v3) - 3; slot = 0; end
        "mbr", "scrub", "fix", "copy", "copynow":
                 begin n = $sscanf(line, "%d %s %h", at, kind, v1) - 1; slot = 0; end
        "load":  begin n = $sscanf(line, "%d %s %d %h %h", at, kind, slot, v2, v1) - 3; end
        "reset", "devreset":
                 begin n = 2; slot = 0; end
        "copycut":
                 begin n = $sscanf(line, "%d %s %h %d", at, kind, v1, slot) - 2; end
        "flip":  begin n = $sscanf(line, "%d %s %h %h", at, kind, v1, v2) - 2; slot = 0; end
        "flush": n = $sscanf(line, "%d %s %d", at, kind, slot) - 1;
        default: n = -1;
      endcase
      if (n != 2) begin $display("FAIL tb_sched: bad line in %s: %s", name, line); $fatal(1); end
      c.slot = slot; c.addr = v1[19:0]; c.mask = v2[7:0]; c.data = v3;
      if (!(kind inside {"flush", "load", "reset", "devreset"}) && c.addr >= init_words && !reserved(c.addr)) begin
        $display("FAIL tb_sched: word outside the initialised words in %s: %s", name, line);
        $fatal(1);
      end
      if (kind == "flip") c.data = v2;
      cmds.push_back(c);
    end
    $fclose(fd);
  endtask

  // The lower half of the words is hot, the upper half is cold enough to
  // take injected flips between accesses.
  function automatic logic [19:0] pick_word(int words);
    if ($urandom_range(99) < 92) return $urandom_range(words / 2 - 1);
    return words / 2 + $urandom_range(words / 2 - 1);
  endfunction

  task automatic random_traffic(int cycles, int words, int seed);
    int t;
    void'($urandom(seed));
    for (t = 0; t < cycles; t++) begin
      for (int s = 0; s < 8; s++)
        if ($urandom_range(99) < 12) begin
          cmd_t c;
          c.at = t; c.slot = s; c.addr = pick_word(words);
          if ($urandom_range(1)) begin
            c.kind = "w";
            case ($urandom_range(3))
              0: c.mask = 8'hff;
              1: c.mask = 8'h01 << $urandom_range(7);
              default: c.mask = $urandom_range(255);
            endcase
            if (c.mask == 0) c.mask = 8'h0f;
            c.data = {$urandom, $urandom};
          end else begin
            c.kind = "r";
          end
          cmds.push_back(c);
        end
      if ($urandom_range(99) < 2) cmds.push_back('{t, "scrub", 0, pick_word(words), 8'h0, 64'h0});
      if ($urandom_range(99) < 1) cmds.push_back('{t, "fix", 0, pick_word(words), 8'h0, 64'h0});
      if ($urandom_range(99) < 2) begin
        cmd_t c;
        c.at = t; c.slot = 0; c.addr = pick_word(words);
        c.kind = "mbr";
        if ($urandom_range(1)) c.kind = "mbw";
        c.mask = $urandom_range(255) | 1;
        c.data = {$urandom, $urandom};
        cmds.push_back(c);
      end
      if ($urandom_range(999) < 10)
        cmds.push_back('{t, "flip", 0, 20'(words / 2 + $urandom_range(words / 2 - 1)), 8'h0,
                         $urandom_range(1) ? 64'h1 << $urandom_range(63) : 64'h3 << $urandom_range(62)});
      if ($urandom_range(999) < 3) cmds.push_back('{t, "flush", $urandom_range(7), 20'h0, 8'h0, 64'h0});
    end

    // Copies of hot words come from a stream of their own, so the traffic
    // of a seed stays as it was before copies existed. Ten copies leave
    // spares free even when every one retires another.
    void'($urandom(seed * 7919 + 17));
    for (int n = 0; n < 10; n++) begin
      int at, k;
      at = $urandom_range(cycles - 1);
      k = 0;
      while (k < cmds.size() && cmds[k].at <= at) k++;
      cmds.insert(k, '{at, "copy", 0, 20'($urandom_range(words / 2 - 1)), 8'h0, 64'h0});
    end
  endtask

  // A flip goes only into a word that nothing has touched for a while and
  // nothing is waiting on, so that the reference knows which accesses see it.
  function automatic bit word_quiet(logic [19:0] a);
    if (busy_word[idx(a)] != 0 || cycle - last_touch[idx(a)] < 16 || flipped[idx(a)]) return 0;
    foreach (scrub_q[i]) if (scrub_q[i] == a) return 0;
    foreach (fix_q[i]) if (fix_q[i] == a) return 0;
    if (scrub_valid && scrub_addr == a) return 0;
    if (fix_valid && fix_addr == a) return 0;
    if (copy_busy && copy_word == a) return 0;
    for (int s = 0; s < 8; s++)
      foreach (program_q[s][i]) if (program_q[s][i].addr == a) return 0;
    return 1;
  endfunction

  int flips_done = 0, flips_skipped = 0;
  bit strict_flips = 0;                   // a case file names the exact word

  task automatic apply(cmd_t c);
    case (c.kind)
      "w":     program_q[c.slot].push_back('{1, c.addr, c.mask, c.data, 4'h0});
      "r":     program_q[c.slot].push_back('{0, c.addr, 8'h0, 64'h0, 4'h0});
      "mbw":   mb_q.push_back('{1, c.addr, c.mask, c.data, 4'h0});
      "mbr":   mb_q.push_back('{0, c.addr, 8'h0, 64'h0, 4'h0});
      "scrub": scrub_q.push_back(c.addr);
      "fix":   begin fix_q.push_back(c.addr); fix_kind_q.push_back(0); end
      "copy":  begin fix_q.push_back(c.addr); fix_kind_q.push_back(1); end
      "copynow":
               begin fix_q.push_back(c.addr); fix_kind_q.push_back(2); end
      "load":  begin
                 remap_load       <= 1'b1;
                 remap_load_index <= c.slot[3:0];
                 remap_load_state <= c.mask[1:0];
                 remap_load_addr  <= c.addr;
               end
      "flush": if (flushing[c.slot] == 0) flushing[c.slot] = 3;
      "flip":  begin
                 logic [19:0] a;
                 bit found;
                 found = 0;
                 for (int k = 0; k < init_words && !found; k++) begin
                   a = (c.addr + k) % init_words;
                   found = word_quiet(a);
                 end
                 if (found) begin
                   mem[phys_index(translate(a))][63:0] ^= c.data;
                   marked[a] = 0;
                   if (log_fd != 0) $fwrite(log_fd, "%0d X %05x %018x\n", cycle, translate(a), {8'h00, c.data});
                   flipped[idx(a)] = 1;
                   if ($countones(c.data) >= 2) ref_poison[idx(a)] = 1;
                   flips_done++;
                 end else begin
                   flips_skipped++;
                 end
                 if (strict_flips && (!found || a != c.addr))
                   fail($sformatf("flip of word %05x: the word is not quiet", c.addr));
               end
      default: ;
    endcase
  endtask

  // A reset comes only once the traffic before it has drained. The core
  // reset must keep the table, the device reset also clears it and repeats
  // the initialisation.
  task automatic reset_between(bit device);
    int limit;
    limit = 0;
    while (!drained()) begin
      @(posedge clk);
      if (++limit > 20000) begin $display("FAIL tb_sched: traffic did not drain before a reset"); $fatal(1); end
    end
    repeat (40) @(posedge clk);
    rst <= 1'b1;
    if (device) rst_table <= 1'b1;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    rst_table <= 1'b0;
    if (device) begin
      for (int j = 0; j < SPARES; j++) begin
        tb_state[j] = 2'd0; tb_word[j] = '0;
      end
      for (int a = 0; a < MAXW; a++) begin
        ref_mem[a] = '0; ref_poison[a] = 0; marked[a] = 0;
      end
      init_next = 0;
      init_phase = 1;
      limit = 0;
      while (init_next < init_words + SPARES || scrub_valid) begin
        @(posedge clk);
        if (++limit > 100 * init_words) begin $display("FAIL tb_sched: initialisation stuck"); $fatal(1); end
      end
      init_phase = 0;
    end
    repeat (20) @(posedge clk);
  endtask

  // CORE RESET IN A COPY
  // The copy is offered once the traffic has drained, and the core reset
  // rises c.slot cycles after its grant. The table must commit exactly when
  // the copy's write-back reached the pins before the reset, and memory keeps
  // the word in the place that the table then gives.
  task automatic copy_cut(cmd_t c);
    int limit;
    limit = 0;
    while (!drained()) begin
      @(posedge clk);
      if (++limit > 20000) begin $display("FAIL tb_sched: traffic did not drain before a copy cut"); $fatal(1); end
    end
    repeat (20) @(posedge clk);
    fix_q.push_back(c.addr);
    fix_kind_q.push_back(1);
    limit = 0;
    while (!copy_busy) begin
      @(posedge clk);
      if (++limit > 1000) begin $display("FAIL tb_sched: copy of %05x never granted", c.addr); $fatal(1); end
    end
    repeat (c.slot) @(posedge clk);
    rst <= 1'b1;
    repeat (4) @(posedge clk);

    // The environment does not run in reset, so a commit in the reset's
    // first cycle is taken from the pins here.
    if (copy_busy) begin
      if (copy_wb_seen) begin
        tb_state[copy_spare_expected] = 2'd1;
        tb_word[copy_spare_expected]  = copy_word;
        if (copy_retire_expected >= 0) begin
          tb_state[copy_retire_expected] = 2'd2;
          n_retired++;
        end
        n_commits++;
      end else begin
        n_cut++;
      end
    end else if (!copy_wb_seen) begin
      fail($sformatf("copy of %05x committed without its write-back at the pins", c.addr));
    end
    copy_busy = 0;
    copy_reported = 0;
    wb_due_valid = '0;
    rst <= 1'b0;
    @(posedge clk);
    for (int j = 0; j < SPARES; j++)
      if (remap_table[22*j +: 22] !== {tb_state[j], tb_word[j]})
        fail($sformatf("after the cut copy of %05x table entry %0d is %0d %05x, expected %0d %05x", c.addr, j,
                       remap_table[22*j+20 +: 2], remap_table[22*j +: 20], tb_state[j], tb_word[j]));
    repeat (20) @(posedge clk);
  endtask

  function automatic bit drained();
    if (mb_busy || mb_q.size() != 0 || scrub_q.size() != 0 || fix_q.size() != 0) return 0;
    if (scrub_valid || fix_valid || copy_busy) return 0;
    for (int s = 0; s < 8; s++) begin
      if (program_q[s].size() != 0 || w_sent[s].size() != 0 || r_sent[s].size() != 0) return 0;
      if (r_granted[s].size() != 0 || open_writes(s) != 0 || flushing[s] != 0) return 0;
    end
    return 1;
  endfunction

  // MAIN
  initial begin
    string case_name, trace;
    int seed, cycles, words, t0, limit;

    for (int s = 0; s < 8; s++) begin
      w_credit[s] = SKID; r_credit[s] = SKID; tag_next[s] = 0; flushing[s] = 0;
      for (int t = 0; t < 16; t++) w_open[s][t] = 0;
    end
    for (int a = 0; a <= MAXW; a++) begin
      ref_mem[a] = '0; ref_poison[a] = a == MAXW; last_touch[a] = 0; busy_word[a] = 0; flipped[a] = 0;
      marked[a] = 0;
    end
    for (int j = 0; j < SPARES; j++) begin
      tb_state[j] = 2'd0; tb_word[j] = '0;
    end

    if ($value$plusargs("sram_log=%s", trace)) log_fd = $fopen(trace, "w");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 20000;
    if (!$value$plusargs("words=%d", words)) words = 16;
    if ($value$plusargs("case=%s", case_name)) begin
      load_case(case_name);
      strict_flips = 1;
    end else begin
      case_name = $sformatf("random seed %0d", seed);
      init_words = words;
      random_traffic(cycles, words, seed);
    end
    if (init_words > MAXW) begin $display("FAIL tb_sched: too many words"); $fatal(1); end

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    rst_table <= 1'b0;

    // initialisation writes through the scrubber
    limit = 0;
    while (init_next < init_words + SPARES || scrub_valid) begin
      @(posedge clk);
      if (++limit > 100 * init_words) begin $display("FAIL tb_sched: initialisation stuck"); $fatal(1); end
    end
    init_phase = 0;
    repeat (20) @(posedge clk);

    // commands at their cycle, counted from here
    t0 = cycle;
    while (cmds.size() != 0) begin
      while (cmds.size() != 0 && cmds[0].at <= cycle - t0)
        if (cmds[0].kind inside {"reset", "devreset"})
          reset_between(cmds.pop_front().kind == "devreset");
        else if (cmds[0].kind == "copycut")
          copy_cut(cmds.pop_front());
        else
          apply(cmds.pop_front());
      @(posedge clk);
    end

    limit = 0;
    while (!drained()) begin
      @(posedge clk);
      if (++limit > 20000) begin
        $display("FAIL tb_sched: traffic did not drain (%s)", case_name);
        $fatal(1);
      end
    end

    // quiesce and idle
    quiesce <= 1'b1;
    limit = 0;
    while (!idle) begin
      @(posedge clk);
      if (++limit > 100) begin $display("FAIL tb_sched: idle never rose"); $fatal(1); end
    end
    repeat (4) @(posedge clk);

    // final image against the reference
    for (int a = 0; a < init_words; a++) begin
      logic [71:0] w;
      logic [63:0] d;
      logic [7:0] syn;
      logic c, u;
      w = mem[phys_index(translate(a))];
      decode(w, d, syn, c, u);
      if (ref_poison[a] && !u) fail($sformatf("word %05x should still be uncorrectable", a));
      if (ref_poison[a] && marked[a] && syn !== 8'h7f)
        fail($sformatf("word %05x was copied uncorrectable and has syndrome %02x, not the mark", a, syn));
      if (!ref_poison[a] && u) fail($sformatf("word %05x is uncorrectable", a));
      if (!ref_poison[a] && d !== ref_mem[a]) fail($sformatf("word %05x holds %016x, expected %016x", a, d, ref_mem[a]));
    end

    $display("tb_sched %s: %0d writes, %0d reads, %0d mailbox, %0d scrubs, %0d fixes, %0d flush drops, %0d write errors, %0d flips (%0d skipped)",
             case_name, n_writes, n_reads, n_mb, n_scrub, n_fix, n_flush_drops, n_merged_err, flips_done, flips_skipped);
    $display("tb_sched %s: %0d copies, %0d commits, %0d retired, %0d marked, %0d refused, %0d loads, %0d copies with merges, %0d cut",
             case_name, n_copies, n_commits, n_retired, n_marked, n_refused, n_loads, n_copy_merges, n_cut);
    foreach (expected[name]) begin
      int actual;
      case (name)
        "copies":  actual = n_commits;
        "retired": actual = n_retired;
        "marked":  actual = n_marked;
        "refused": actual = n_refused;
        "loads":   actual = n_loads;
        "copymerges": actual = n_copy_merges;
        "cut":     actual = n_cut;
        "errors":  actual = n_merged_err;
        default:   begin fail($sformatf("unknown count %s", name)); actual = -1; end
      endcase
      if (actual != expected[name]) fail($sformatf("%s: %0d, expected %0d", name, actual, expected[name]));
    end
    if (errors != 0) begin
      $display("FAIL tb_sched: %0d errors", errors);
      $fatal(1);
    end else begin
      $display("PASS tb_sched");
      $finish(0);
    end
  end

  // software decode for the final image, through a second decoder instance
  logic [71:0] img_word = '0;
  wire  [63:0] img_data;
  wire  [7:0]  img_syn;
  wire         img_c, img_u;
  swb_secded_dec #(.K(64), .R(8)) u_img_dec (
    .data_in (img_word[63:0]), .check_in (img_word[71:64]),
    .data_out (img_data), .syndrome (img_syn), .corrected (img_c), .uncorrectable (img_u)
  );

  task automatic decode(input logic [71:0] w, output logic [63:0] d, output logic [7:0] syn,
                        output logic c, output logic u);
    img_word = w;
    #1;
    d = img_data; syn = img_syn; c = img_c; u = img_u;
  endtask

  initial begin
    #50_000_000;
    $display("FAIL tb_sched: time-out");
    $fatal(1);
  end

endmodule
