`timescale 1ps/1ps

module tb_bus;

  localparam int SLOTS          = 8;
  localparam int STAGES         = 2;     // SLOT_STAGES of swb_top
  localparam int LAT            = 6;
  localparam int SCRUB          = 16;
  localparam int FIX            = 17;
  localparam int MAILBOX        = 18;
  localparam int INIT_WORDS     = 16;    // the model starts as the initialisation leaves it
  localparam int SCRUB_WORDS    = 'hF_FE00; // below the reserve, as in swb_top
  localparam int SCRUB_INTERVAL = 256;
  localparam int WORDS          = 1 << 20;
  localparam int RESERVE        = 'hF_FE00; // the ports refuse the top 4 KB before the scheduler
  localparam int HOT_BASE       = 'h4_0000;
  localparam int HOT_WORDS      = 32;
  localparam int SKID           = 8;
  localparam int WRITE_GAP      = 6;     // the queue decodes one write word per 6 cycles
  localparam int DRAIN_LIMIT    = 20000;
  localparam int PHASE_STEPS    = 23;    // SRAM_CLK_PHASE of swb_top

  // RUN SETTINGS
  // mode: mix (offered load), saturate (every stream backlogged) or packet
  // (back-to-back 65-word partial writes with a busy fix queue and mailbox)
  string mode;
  string trace_name;
  int    run_cycles;
  int    warmup;
  int    seed_value;
  int    rate_ppm;                       // offered words per million cycles, each stream
  int    flip_ppm;                       // share of read words given a single flip
  int    hot_ppm;                        // share of packets on the shared hot words
  int    mailbox_gap;                    // cycles from a mailbox done to its next start
  int    trace_fd;
  longint unsigned rng;

  initial begin
    if (!$value$plusargs("mode=%s", mode)) mode = "mix";
    if (!$value$plusargs("cycles=%d", run_cycles)) run_cycles = 90000;
    if (!$value$plusargs("warmup=%d", warmup)) warmup = 2000;
    if (!$value$plusargs("seed=%d", seed_value)) seed_value = 1;
    if (!$value$plusargs("trace=%s", trace_name)) trace_name = "bus.trc";
    if (!$value$plusargs("rate_ppm=%d", rate_ppm)) rate_ppm = 27778;     // 2.5 M words/s at 90 MHz
    if (!$value$plusargs("flip_ppm=%d", flip_ppm)) flip_ppm = mode == "packet" ? 500000 : 7813;
    if (!$value$plusargs("hot_ppm=%d", hot_ppm)) hot_ppm = 62500;
    if (!$value$plusargs("mailbox_gap=%d", mailbox_gap)) mailbox_gap = mode == "packet" ? 0 : 288;
    if (mode != "mix" && mode != "saturate" && mode != "packet")
      $fatal(1, "unknown mode %s", mode);
    trace_fd = $fopen(trace_name, "w");
    if (trace_fd == 0)
      $fatal(1, "cannot write %s", trace_name);
    rng = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed_value);
    $fwrite(trace_fd, "H mode %s seed %0d cycles %0d warmup %0d rate_ppm %0d flip_ppm %0d hot_ppm %0d mailbox_gap %0d scrub_interval %0d\n",
            mode, seed_value, run_cycles, warmup, rate_ppm, flip_ppm, hot_ppm, mailbox_gap, SCRUB_INTERVAL);
  end

  // RANDOM NUMBERS
  // A private generator, so a run depends only on its seed.
  function automatic int unsigned random32();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng[47:16];
  endfunction

  function automatic int unsigned below(int unsigned limit);
    return random32() % limit;
  endfunction

  function automatic bit chance(int ppm);
    return below(1000000) < ppm;
  endfunction

  // CLOCKS AND RESET
  // clk_sram_out lags clk_core by PHASE_STEPS eighths of the 540 MHz VCO
  // period, as PLL 1 gives it.
  logic clk = 1'b0;
  logic clk_sram_out = 1'b0;

  initial forever begin
    #5556 clk = 1'b1;
    #5555 clk = 1'b0;
  end

  initial begin
    #(5556 + PHASE_STEPS * 11111 / 48);
    forever begin
      clk_sram_out = 1'b1;
      #5555 clk_sram_out = 1'b0;
      #5556;
    end
  end

  int   edges = 0;
  logic rst = 1'b1;
  int   cycle = 0;

  always @(posedge clk) begin
    edges <= edges + 1;
    rst   <= edges < 8;
    cycle <= rst ? 0 : cycle + 1;
  end

  // SLOT INTERFACE AT THE QUEUES
  logic [7:0]   q_wq_valid = '0;
  logic [159:0] q_wq_addr  = '0;
  logic [63:0]  q_wq_mask  = '0;
  logic [511:0] q_wq_data  = '0;
  logic [31:0]  q_wq_tag   = '0;
  wire  [7:0]   q_wq_credit;
  wire  [7:0]   q_wc_valid;
  wire  [31:0]  q_wc_tag;
  wire  [7:0]   q_wc_err;
  logic [7:0]   q_rq_valid = '0;
  logic [159:0] q_rq_addr  = '0;
  wire  [7:0]   q_rq_credit;
  wire  [7:0]   q_rr_valid;
  wire  [511:0] q_rr_data;
  wire  [7:0]   q_rr_err;
  logic [7:0]   q_rf_req   = '0;
  wire  [7:0]   q_rf_ack;

  // SLOT INTERFACE AT THE SCHEDULER
  wire [7:0]   s_wq_valid;
  wire [159:0] s_wq_addr;
  wire [63:0]  s_wq_mask;
  wire [511:0] s_wq_data;
  wire [31:0]  s_wq_tag;
  wire [7:0]   s_wq_credit;
  wire [7:0]   s_wc_valid;
  wire [31:0]  s_wc_tag;
  wire [7:0]   s_wc_err;
  wire [7:0]   s_rq_valid;
  wire [159:0] s_rq_addr;
  wire [7:0]   s_rq_credit;
  wire [7:0]   s_rr_valid;
  wire [63:0]  s_rr_data;
  wire         s_rr_err;
  wire [7:0]   s_rf_req;
  wire [7:0]   s_rf_ack;

  // REGISTER STAGES
  // The same stages as swb_top places between each slot and the scheduler.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    swb_pipe #(.WIDTH(3), .STAGES(STAGES)) u_to_sched (
      .clk (clk), .rst (rst),
      .in  ({q_wq_valid[s], q_rq_valid[s], q_rf_req[s]}),
      .out ({s_wq_valid[s], s_rq_valid[s], s_rf_req[s]})
    );

    swb_pipe #(.WIDTH(20 + 8 + 64 + 4 + 20), .STAGES(STAGES), .RESET(0)) u_to_sched_data (
      .clk (clk), .rst (1'b0),
      .in  ({q_wq_addr[20*s +: 20], q_wq_mask[8*s +: 8], q_wq_data[64*s +: 64],
             q_wq_tag[4*s +: 4], q_rq_addr[20*s +: 20]}),
      .out ({s_wq_addr[20*s +: 20], s_wq_mask[8*s +: 8], s_wq_data[64*s +: 64],
             s_wq_tag[4*s +: 4], s_rq_addr[20*s +: 20]})
    );

    swb_pipe #(.WIDTH(5), .STAGES(STAGES)) u_from_sched (
      .clk (clk), .rst (rst),
      .in  ({s_wq_credit[s], s_wc_valid[s], s_rq_credit[s], s_rr_valid[s], s_rf_ack[s]}),
      .out ({q_wq_credit[s], q_wc_valid[s], q_rq_credit[s], q_rr_valid[s], q_rf_ack[s]})
    );

    swb_pipe #(.WIDTH(5), .STAGES(STAGES), .RESET(0)) u_from_sched_data (
      .clk (clk), .rst (1'b0),
      .in  ({s_wc_tag[4*s +: 4], s_wc_err[s]}),
      .out ({q_wc_tag[4*s +: 4], q_wc_err[s]})
    );

    swb_pipe_data #(.WIDTH(65), .STAGES(STAGES)) u_read_data (
      .clk (clk), .in_valid (s_rr_valid[s]),
      .in  ({s_rr_err, s_rr_data}),
      .out ({q_rr_err[s], q_rr_data[64*s +: 64]})
    );
  end

  // SCHEDULER AND SRAM CONTROLLER
  logic        mb_valid = 1'b0;
  logic        mb_write = 1'b0;
  logic [19:0] mb_addr  = '0;
  logic [7:0]  mb_mask  = '0;
  logic [63:0] mb_data  = '0;
  wire         mb_ready, mb_done, mb_err;
  wire  [63:0] mb_rdata;
  wire         scrub_valid, scrub_init, scrub_ready, fix_valid, fix_ready;
  wire  [19:0] scrub_addr, fix_addr;
  wire         acc_valid, acc_write;
  wire  [19:0] acc_addr;
  wire  [71:0] acc_wdata;
  wire         rd_valid;
  wire  [63:0] rd_data;
  wire  [7:0]  rd_check, rd_syndrome;
  wire  [1:0]  rd_status;
  wire         evt_valid;
  wire  [19:0] evt_addr;
  wire  [1:0]  evt_status;
  wire  [7:0]  evt_syndrome;
  wire  [4:0]  evt_requester;
  wire  [7:0]  evt_slots;
  wire         idle;
  wire         init_done;
  wire  [31:0] scrub_passes;
  wire  [19:0] scrub_position;
  wire  [15:0] fix_dropped;
  wire  [1:0]  sram_clk;
  wire  [19:0] sram_a;
  wire  [71:0] sram_dq;
  wire  [7:0]  sram_bw_n;
  wire         sram_ce_n, sram_we_n, sram_adv, sram_oe_n;

  // remap present but idle: the policy is off and the table stays empty
  wire         fix_copy, copy_commit, evt_copy, evt_wb;
  wire [351:0] remap_table;

  swb_sched #(.SRAM_RD_LATENCY(LAT)) u_sched (
    .clk (clk), .rst (rst), .quiesce (1'b0), .idle (idle),
    .wq_valid (s_wq_valid), .wq_addr (s_wq_addr), .wq_mask (s_wq_mask), .wq_data (s_wq_data),
    .wq_tag (s_wq_tag), .wq_credit (s_wq_credit), .wc_valid (s_wc_valid), .wc_tag (s_wc_tag),
    .wc_err (s_wc_err), .rq_valid (s_rq_valid), .rq_addr (s_rq_addr), .rq_credit (s_rq_credit),
    .rr_valid (s_rr_valid), .rr_data (s_rr_data), .rr_err (s_rr_err), .rf_req (s_rf_req),
    .rf_ack (s_rf_ack),
    .scrub_valid (scrub_valid), .scrub_addr (scrub_addr), .scrub_init (scrub_init),
    .scrub_ready (scrub_ready), .fix_valid (fix_valid), .fix_addr (fix_addr), .fix_ready (fix_ready),
    .mb_valid (mb_valid), .mb_write (mb_write), .mb_addr (mb_addr), .mb_mask (mb_mask),
    .mb_data (mb_data), .mb_ready (mb_ready), .mb_done (mb_done), .mb_rdata (mb_rdata),
    .mb_err (mb_err),
    .acc_valid (acc_valid), .acc_write (acc_write), .acc_addr (acc_addr), .acc_wdata (acc_wdata),
    .rd_valid (rd_valid), .rd_data (rd_data), .rd_check (rd_check), .rd_syndrome (rd_syndrome),
    .rd_status (rd_status),
    .evt_valid (evt_valid), .evt_addr (evt_addr), .evt_status (evt_status),
    .evt_syndrome (evt_syndrome), .evt_requester (evt_requester), .evt_slots (evt_slots),
    .evt_copy (evt_copy), .evt_spare (), .evt_retire (), .evt_wb (evt_wb),
    .rst_table (rst), .fix_copy (fix_copy), .copy_commit (copy_commit), .copy_active (),
    .remap_table (remap_table), .remap_load (1'b0), .remap_load_index (4'd0),
    .remap_load_state (2'd0), .remap_load_addr (20'd0)
  );

  swb_sram #(
    .SRAM_RD_LATENCY (LAT),
    .INIT_WORDS      (INIT_WORDS),
    .SCRUB_WORDS     (SCRUB_WORDS),
    .SCRUB_INTERVAL  (SCRUB_INTERVAL)
  ) u_sram (
    .clk (clk), .clk_sram_out (clk_sram_out), .rst_dev (rst), .rst (rst),
    .acc_valid (acc_valid), .acc_write (acc_write), .acc_addr (acc_addr), .acc_wdata (acc_wdata),
    .rd_valid (rd_valid), .rd_data (rd_data), .rd_check (rd_check), .rd_syndrome (rd_syndrome),
    .rd_status (rd_status),
    .scrub_valid (scrub_valid), .scrub_addr (scrub_addr), .scrub_init (scrub_init),
    .scrub_ready (scrub_ready), .fix_valid (fix_valid), .fix_addr (fix_addr), .fix_ready (fix_ready),
    .evt_valid (evt_valid), .evt_addr (evt_addr), .evt_status (evt_status),
    .evt_requester (evt_requester),
    .fix_copy (fix_copy), .copy_commit (copy_commit), .remap_table (remap_table),
    .evt_copy (evt_copy), .evt_wb (evt_wb), .remap_enable (1'b0), .remap_policy (20'd0),
    .remap_clear (1'b0), .remap_refused (), .remap_refused_addr (), .remap_refused_requester (),
    .remap_pending (),
    .scrub_disable (1'b0), .init_done (init_done), .scrub_passes (scrub_passes),
    .scrub_position (scrub_position), .fix_dropped (fix_dropped),
    .reinit_start (1'b0), .memory_valid (), .init_running (),
    .test_start (1'b0), .test_pattern (1'b0), .test_first (20'd0), .test_last (20'd0),
    .test_seed (32'd0), .test_busy (), .test_line_done (), .test_pattern_done (),
    .test_fail_dq (), .test_fail_addr (), .test_fail_control (), .test_mismatch (),
    .engine_hold (), .sched_idle (1'b0),
    .trim_delay_write (1'b0), .trim_delay_value (7'd0), .trim_delay (), .trim_delay_busy (),
    .sram_clk (sram_clk), .sram_a (sram_a), .sram_dq (sram_dq), .sram_bw_n (sram_bw_n),
    .sram_ce_n (sram_ce_n), .sram_we_n (sram_we_n), .sram_adv (sram_adv), .sram_oe_n (sram_oe_n)
  );

  // SRAM PAIR WITH BOARD DELAYS
  bit [31:0] sram_seed;
  logic      sram_check_enable = 1'b0;
  int        sram_errors;
  bit        flips_done;

  assign sram_seed = 32'(seed_value);

  swb_tb_sram #(.WORDS(WORDS)) sram (
    .sram_clk (sram_clk), .sram_a (sram_a), .sram_dq (sram_dq), .sram_bw_n (sram_bw_n),
    .sram_ce_n (sram_ce_n), .sram_we_n (sram_we_n), .sram_adv (sram_adv), .sram_oe_n (sram_oe_n),
    .check_enable (sram_check_enable), .seed (sram_seed), .errors (sram_errors),
    .flips_done (flips_done)
  );

  // Every word starts as the all-zero code word that the initialisation
  // writes, so the run can skip the 58 ms pass.
  initial begin
    for (int w = 0; w < WORDS; w++) begin
      sram.chip0.mem[w]   = '0;
      sram.chip0.known[w] = 1'b1;
      sram.chip1.mem[w]   = '0;
      sram.chip1.known[w] = 1'b1;
    end
  end

  always @(posedge clk)
    if (edges == 40)
      sram_check_enable <= 1'b1;

  // TAPS
  wire [2:0] iss_kind  = u_sched.pipe_kind[0];
  wire [4:0] iss_req   = u_sched.pipe_req[0];
  wire [3:0] iss_ent   = u_sched.pipe_ent[0];
  wire [18:0] present  = u_sched.present;
  wire [18:0] elig_d   = u_sched.elig_d;
  wire [18:0] elig_q   = u_sched.elig_q;
  wire [18:0] cmp_v    = u_sched.cmp_v;
  wire [18:0] gnt_q    = u_sched.gnt_q;
  wire [18:0] gnt_qq   = u_sched.gnt_qq;
  wire [7:0]  mrg_d    = u_sched.mrg_d;
  wire [1:0]  shared_open = u_sched.shared_open;
  wire [18:0] sel_hit  = u_sched.sel_hit;
  wire [8:0]  calendar = u_sched.calendar;
  wire [11:0] valid_vec = u_sched.valid_vec;
  wire [19*12-1:0] match_q = u_sched.match_q;
  wire        stall    = u_sched.stall;
  wire [7:0]  mrg_q    = u_sched.mrg_q;
  wire [18:0] taken    = u_sched.taken;
  wire [19:0] pop_addr = u_sched.g_addr;
  wire [3:0] fix_fill  = u_sram.u_core.u_fixq.wr_ptr - u_sram.u_core.u_fixq.rd_ptr;
  wire [3:0] skid_fill [0:15];
  int        entries_valid;

  for (genvar s = 0; s < SLOTS; s++) begin : g_tap
    assign skid_fill[s]     = u_sched.g_channel[s].u_wq.wr_ptr - u_sched.g_channel[s].u_wq.rd_ptr;
    assign skid_fill[8 + s] = u_sched.g_channel[s].u_rq.wr_ptr - u_sched.g_channel[s].u_rq.rd_ptr;
  end

  always @* begin
    entries_valid = 0;
    for (int e = 0; e < 12; e++)
      entries_valid += int'(u_sched.ent_valid[e]);
  end

  // CHECKS
  int errors = 0;
  int checks = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
    $fwrite(trace_fd, "X %0d %s\n", cycle, message);
  endtask

  // STREAM STATE
  typedef struct {
    int          seq;                    // offer order within the slot, both channels
    int          offer;                  // cycle offered
    int          packet;
    int          sent;                   // cycle the queue sent it
    logic [19:0] addr;
    logic [7:0]  mask;
    logic [63:0] data;
    logic [3:0]  tag;
  } word_t;

  word_t w_backlog [SLOTS][$];           // offered, not sent
  word_t w_sent    [SLOTS][$];           // sent, credit not yet back at the queue
  word_t w_flight  [SLOTS][$];           // sent, not yet granted at the scheduler
  int    w_done    [SLOTS][16][$];       // offer cycles of granted words by tag
  word_t r_backlog [SLOTS][$];
  word_t r_sent    [SLOTS][$];
  word_t r_flight  [SLOTS][$];
  word_t r_expect  [SLOTS][$];           // granted, data expected
  logic [63:0] r_value [SLOTS][$];

  int w_credit  [SLOTS];
  int r_credit  [SLOTS];
  int last_send [SLOTS];
  int seq_next  [SLOTS];
  int packet_next [SLOTS];
  int w_last_credit [SLOTS];             // cycle of the last grant credit at the scheduler
  int r_last_credit [SLOTS];
  int w_last_grant  [SLOTS];
  int r_last_grant  [SLOTS];

  // Tags are taken by packets in turn and freed in tag order once every
  // word of the packet has completed.
  int tag_next   [SLOTS];
  int tag_oldest [SLOTS];
  bit tag_busy   [SLOTS][16];
  int tag_packet [SLOTS][16];
  int packet_tag    [SLOTS][int];
  int packet_left   [SLOTS][int];
  int packet_offer  [SLOTS][int];
  int packet_active [SLOTS];             // packet mode: packet waiting for its completions

  logic [63:0] shadow [int];
  bit          flipped [int];

  int offered [19];
  int served  [19];
  int flips_planted = 0;
  int corrected_events [19];

  initial begin
    for (int s = 0; s < SLOTS; s++) begin
      w_credit[s] = SKID;
      r_credit[s] = SKID;
      last_send[s] = -WRITE_GAP;
      seq_next[s] = 0;
      packet_next[s] = 0;
      tag_next[s] = 0;
      tag_oldest[s] = 0;
      packet_active[s] = -1;
      w_last_credit[s] = -1;
      r_last_credit[s] = -1;
      w_last_grant[s] = -1;
      r_last_grant[s] = -1;
      for (int t = 0; t < 16; t++) tag_busy[s][t] = 1'b0;
    end
    for (int r = 0; r < 19; r++) begin
      offered[r] = 0;
      served[r] = 0;
      corrected_events[r] = 0;
    end
  end

  function automatic logic [63:0] merge_bytes(logic [63:0] old, logic [7:0] mask, logic [63:0] data);
    for (int b = 0; b < 8; b++)
      if (mask[b]) old[8*b +: 8] = data[8*b +: 8];
    return old;
  endfunction

  function automatic logic [63:0] shadow_word(int addr);
    return shadow.exists(addr) ? shadow[addr] : 64'd0;
  endfunction

  function automatic logic [7:0] partial_mask();
    return 8'(1 + below(254));
  endfunction

  // OFFERS
  function automatic int packet_base(int words);
    if (chance(hot_ppm))
      return HOT_BASE + below(HOT_WORDS - (words < HOT_WORDS ? words : HOT_WORDS) + 1);
    return below(RESERVE - words);
  endfunction

  task automatic offer_writes(int s, int words);
    int base = packet_base(words);
    int p = packet_next[s]++;
    packet_left[s][p] = words;
    packet_offer[s][p] = cycle;
    packet_tag[s][p] = -1;
    for (int i = 0; i < words; i++) begin
      word_t w;
      w.seq    = seq_next[s]++;
      w.offer  = cycle;
      w.packet = p;
      w.sent   = -1;
      w.addr   = 20'(base + i);
      w.mask   = partial_mask();
      w.data   = {random32(), random32()};
      w.tag    = '0;
      w_backlog[s].push_back(w);
    end
    offered[s] += words;
    $fwrite(trace_fd, "O %0d %0d %0d\n", cycle, s, words);
  endtask

  task automatic offer_reads(int s, int words);
    int base = packet_base(words);
    for (int i = 0; i < words; i++) begin
      word_t r;
      r.seq    = seq_next[s]++;
      r.offer  = cycle;
      r.packet = 0;
      r.sent   = -1;
      r.addr   = 20'(base + i);
      r.mask   = '0;
      r.data   = '0;
      r.tag    = '0;
      r_backlog[s].push_back(r);
    end
    offered[8 + s] += words;
    $fwrite(trace_fd, "O %0d %0d %0d\n", cycle, 8 + s, words);
  endtask

  // ORDER BETWEEN THE CHANNELS OF A SLOT
  // A request waits until every earlier request of the other channel on the
  // same word has its credit back.
  function automatic bit write_may_go(int s, word_t w);
    for (int i = 0; i < r_sent[s].size(); i++)
      if (r_sent[s][i].seq < w.seq && r_sent[s][i].addr == w.addr) return 1'b0;
    for (int i = 0; i < r_backlog[s].size(); i++) begin
      if (r_backlog[s][i].seq > w.seq) break;
      if (r_backlog[s][i].addr == w.addr) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit read_may_go(int s, word_t r);
    for (int i = 0; i < w_sent[s].size(); i++)
      if (w_sent[s][i].seq < r.seq && w_sent[s][i].addr == r.addr) return 1'b0;
    for (int i = 0; i < w_backlog[s].size(); i++) begin
      if (w_backlog[s][i].seq > r.seq) break;
      if (w_backlog[s][i].addr == r.addr) return 1'b0;
    end
    return 1'b1;
  endfunction

  // MAILBOX
  typedef enum {MB_IDLE, MB_WAIT_READY, MB_WAIT_DONE} mb_state_t;
  mb_state_t   mb_state = MB_IDLE;
  int          mb_next_start = 0;
  int          mb_offer = 0;
  logic [63:0] mb_expect;
  bit          mb_is_read;

  // FLIPS
  // A single flip goes into a word as its read request leaves the queue, so
  // the read returns it corrected and feeds the fix queue. A word keeps at
  // most one flip until a write reaches it, which keeps every error single.
  task automatic plant_flip(logic [19:0] addr);
    int bit_index;
    logic [71:0] mask;
    if (flipped.exists(int'(addr))) return;
    bit_index = below(72);
    mask = 72'd1 << bit_index;
    sram.chip0.flip(addr, mask[35:0]);
    sram.chip1.flip(addr, mask[71:36]);
    flipped[int'(addr)] = 1'b1;
    flips_planted++;
    $fwrite(trace_fd, "F %0d %05x %0d\n", cycle, addr, bit_index);
  endtask

  // BUS HISTORY
  // A slot is lost to the turnaround rule when JUDGE finds no eligible head
  // but would have found one without the rule, or when a full write in POP
  // holds back an eligible grant that is not a merge. JUDGE is four cycles
  // and ARB three cycles ahead of ISS.
  bit         demand_hist [0:3];          // a request present at ARB
  bit         judge_lost [0:4];
  bit         stall_lost [0:3];
  bit         last_write = 1'b0;         // the last ISS cycle wrote or held a reserved slot
  logic [4:0] entry_owner [0:15];
  logic [18:0] taken_last = '0;          // taken in POP last cycle, credited now
  logic [19:0] addr_last  = '0;

  // QUEUE OCCUPANCY
  // Each Q record gives, for every queue, the largest fill since the last
  // record and the fill now.
  localparam int QUEUES = 8 + 8 + 16 + 4;
  int q_peak [QUEUES];
  int q_now  [QUEUES];

  task automatic sample_queues();
    for (int s = 0; s < SLOTS; s++) begin
      q_now[s]     = w_backlog[s].size();
      q_now[8 + s] = r_backlog[s].size();
    end
    for (int k = 0; k < 16; k++)
      q_now[16 + k] = int'(skid_fill[k]);
    q_now[32] = int'(fix_fill);
    q_now[33] = entries_valid;
    q_now[34] = mb_state == MB_IDLE ? 0 : 1;
    q_now[35] = 0;
    for (int s = 0; s < SLOTS; s++)
      q_now[35] += w_sent[s].size() + r_sent[s].size();
    for (int k = 0; k < QUEUES; k++)
      if (q_now[k] > q_peak[k]) q_peak[k] = q_now[k];
  endtask

  initial begin
    for (int k = 0; k < QUEUES; k++) q_peak[k] = 0;
    for (int k = 0; k < 4; k++) demand_hist[k] = 1'b0;
    for (int k = 0; k < 5; k++) judge_lost[k] = 1'b0;
    for (int k = 0; k < 4; k++) stall_lost[k] = 1'b0;
  end

  // ONE CYCLE
  bit offering;
  bit draining = 1'b0;
  int drain_start;

  always @(posedge clk) if (!rst) begin
    int grants;
    grants = 0;
    offering = cycle < run_cycles;

    // GRANTS AT THE SCHEDULER
    // Credits and ready pulses leave one cycle after POP, at most one a cycle,
    // and their order is the global order of the memory.
    for (int s = 0; s < SLOTS; s++) begin
      if (s_wq_credit[s]) begin
        word_t w;
        int head, grant;
        grants++;
        if (w_flight[s].size() == 0) begin
          fail($sformatf("write credit of slot %0d at the scheduler with nothing sent", s));
          continue;
        end
        w = w_flight[s].pop_front();
        checks++;
        if (!taken_last[s] || addr_last != w.addr)
          fail($sformatf("write credit of slot %0d for %05x does not match the grant in POP", s, w.addr));
        grant = cycle - 2;
        head  = w.sent + STAGES + 1;
        if (w_last_credit[s] > head) head = w_last_credit[s];
        $fwrite(trace_fd, "G %0d %0d %0d %0d %0d\n", grant, s, grant - head,
                w_last_grant[s] < 0 ? -1 : grant - w_last_grant[s],
                int'(w.sent + STAGES + 1 <= w_last_credit[s]));
        w_last_credit[s] = cycle;
        w_last_grant[s]  = grant;
        shadow[int'(w.addr)] = merge_bytes(shadow_word(int'(w.addr)), w.mask, w.data);
        w_done[s][w.tag].push_back(w.offer);
      end
      if (s_rq_credit[s]) begin
        word_t r;
        int head, grant;
        grants++;
        if (r_flight[s].size() == 0) begin
          fail($sformatf("read credit of slot %0d at the scheduler with nothing sent", s));
          continue;
        end
        r = r_flight[s].pop_front();
        checks++;
        if (!taken_last[8 + s] || addr_last != r.addr)
          fail($sformatf("read credit of slot %0d for %05x does not match the grant in POP", s, r.addr));
        grant = cycle - 2;
        head  = r.sent + STAGES + 1;
        if (r_last_credit[s] > head) head = r_last_credit[s];
        $fwrite(trace_fd, "G %0d %0d %0d %0d %0d\n", grant, 8 + s, grant - head,
                r_last_grant[s] < 0 ? -1 : grant - r_last_grant[s],
                int'(r.sent + STAGES + 1 <= r_last_credit[s]));
        r_last_credit[s] = cycle;
        r_last_grant[s]  = grant;
        r_expect[s].push_back(r);
        r_value[s].push_back(shadow_word(int'(r.addr)));
      end
    end
    if (scrub_ready) begin
      grants++;
      $fwrite(trace_fd, "G %0d %0d\n", cycle - 2, SCRUB);
    end
    if (fix_ready) begin
      grants++;
      $fwrite(trace_fd, "G %0d %0d\n", cycle - 2, FIX);
    end
    if (mb_ready) begin
      grants++;
      $fwrite(trace_fd, "G %0d %0d\n", cycle - 2, MAILBOX);
      if (mb_state != MB_WAIT_READY)
        fail("mb_ready without a mailbox request");
      if (mb_write)
        shadow[int'(mb_addr)] = merge_bytes(shadow_word(int'(mb_addr)), mb_mask, mb_data);
      else
        mb_expect = shadow_word(int'(mb_addr));
      mb_is_read = !mb_write;
      mb_state   = MB_WAIT_DONE;
      mb_valid  <= 1'b0;
    end
    if (grants > 1)
      fail($sformatf("%0d grants in one cycle", grants));
    if (grants != $countones(taken_last))
      fail($sformatf("%0d grants against %0d taken in POP", grants, $countones(taken_last)));
    taken_last = taken;
    addr_last  = pop_addr;

    // RETURNS AT THE QUEUES
    for (int s = 0; s < SLOTS; s++) begin
      if (q_wq_credit[s]) begin
        if (w_sent[s].size() == 0)
          fail($sformatf("write credit of slot %0d with no request outstanding", s));
        else
          void'(w_sent[s].pop_front());
        w_credit[s]++;
      end
      if (q_rq_credit[s]) begin
        if (r_sent[s].size() == 0)
          fail($sformatf("read credit of slot %0d with no request outstanding", s));
        else
          void'(r_sent[s].pop_front());
        r_credit[s]++;
      end
      if (q_wc_valid[s]) begin
        automatic int t = int'(q_wc_tag[4*s +: 4]);
        checks++;
        if (q_wc_err[s])
          fail($sformatf("write completion of slot %0d tag %0d with wc_err", s, t));
        if (w_done[s][t].size() == 0 || !tag_busy[s][t]) begin
          fail($sformatf("write completion of slot %0d tag %0d with no granted word", s, t));
        end else begin
          automatic int offer_cycle = w_done[s][t].pop_front();
          automatic int p = tag_packet[s][t];
          served[s]++;
          $fwrite(trace_fd, "C %0d %0d %0d\n", cycle, s, cycle - offer_cycle);
          packet_left[s][p]--;
          if (packet_left[s][p] == 0) begin
            $fwrite(trace_fd, "P %0d %0d %0d %0d\n", cycle, s, cycle - packet_offer[s][p],
                    packet_offer[s][p]);
            if (packet_active[s] == p) packet_active[s] = -1;
          end
        end
      end
      if (q_rr_valid[s]) begin
        checks++;
        if (r_expect[s].size() == 0) begin
          fail($sformatf("read data for slot %0d with no read granted", s));
        end else begin
          automatic word_t r = r_expect[s].pop_front();
          automatic logic [63:0] value = r_value[s].pop_front();
          served[8 + s]++;
          $fwrite(trace_fd, "C %0d %0d %0d\n", cycle, 8 + s, cycle - r.offer);
          if (q_rr_err[s])
            fail($sformatf("read of %05x by slot %0d returned uncorrectable", r.addr, s));
          else if (q_rr_data[64*s +: 64] !== value)
            fail($sformatf("read of %05x by slot %0d returned %016x, expected %016x", r.addr, s,
                           q_rr_data[64*s +: 64], value));
        end
      end
      if (q_rf_ack[s])
        fail($sformatf("rf_ack of slot %0d without a flush request", s));
      if (w_credit[s] > SKID || r_credit[s] > SKID)
        fail($sformatf("slot %0d holds more than %0d credits", s, SKID));

      // tags free in order
      while (tag_busy[s][tag_oldest[s]] && packet_left[s][tag_packet[s][tag_oldest[s]]] == 0) begin
        tag_busy[s][tag_oldest[s]] = 1'b0;
        tag_oldest[s] = (tag_oldest[s] + 1) % 16;
      end
    end

    if (mb_done) begin
      checks++;
      if (mb_state != MB_WAIT_DONE)
        fail("mb_done without a mailbox access");
      if (mb_err)
        fail($sformatf("mailbox access of %05x returned mb_err", mb_addr));
      if (mb_is_read && mb_rdata !== mb_expect)
        fail($sformatf("mailbox read of %05x returned %016x, expected %016x", mb_addr, mb_rdata, mb_expect));
      served[MAILBOX]++;
      $fwrite(trace_fd, "C %0d %0d %0d\n", cycle, MAILBOX, cycle - mb_offer);
      mb_state = MB_IDLE;
      mb_next_start = cycle + mailbox_gap;
    end

    // EVENTS
    if (evt_valid) begin
      if (evt_status == 2'd2)
        fail($sformatf("uncorrectable word %05x reported to requester %0d", evt_addr, evt_requester));
      if (evt_status == 2'd1) begin
        corrected_events[evt_requester]++;
        $fwrite(trace_fd, "E %0d %0d %05x\n", cycle, evt_requester, evt_addr);
      end
    end

    // BUS
    // Kinds: R slot read, r mailbox read, M partial write, S scrub, F fix,
    // X mailbox read-modify-write, W full write, B write-back, K reserved
    // slot left empty, I idle. The t field marks an idle cycle lost to the
    // turnaround rule, d a request present at its ARB cycle.
    begin
      string code;
      int owner;
      bit write_now;
      bit lost_now;
      logic [18:0] would;
      for (int r = 0; r < 19; r++) begin
        automatic bit hit = |(match_q[r*12 +: 12] & valid_vec) || sel_hit[r];
        automatic bit open = r < 17 || shared_open[r - 17];
        would[r] = cmp_v[r] && !gnt_q[r] && !gnt_qq[r] && (r < 8 && mrg_d[r] || !hit) && open &&
                   !calendar[3] && calendar[2];
      end
      for (int k = 4; k > 0; k--) judge_lost[k] = judge_lost[k-1];
      judge_lost[0] = elig_d == '0 && would != '0;
      for (int k = 3; k > 0; k--) stall_lost[k] = stall_lost[k-1];
      stall_lost[0] = stall && (elig_q & ~{11'd0, mrg_q}) != '0;
      lost_now = judge_lost[4] || stall_lost[3];
      owner = -1;
      write_now = 1'b0;
      if (acc_valid && !acc_write && last_write)
        fail($sformatf("read of %05x in the cycle after a write", acc_addr));
      case (iss_kind)
        3'd1: begin code = iss_req == 5'(MAILBOX) ? "r" : "R"; owner = int'(iss_req); end
        3'd2: begin
          owner = int'(iss_req);
          entry_owner[iss_ent] = iss_req;
          code = iss_req == 5'(SCRUB) ? "S" : iss_req == 5'(FIX) ? "F" : iss_req == 5'(MAILBOX) ? "X" : "M";
        end
        3'd3: begin code = "W"; owner = int'(iss_req); write_now = 1'b1; end
        3'd4: begin code = "B"; owner = int'(entry_owner[iss_ent]); write_now = 1'b1; end
        3'd5: begin code = "K"; owner = int'(entry_owner[iss_ent]); write_now = 1'b1; end
        default: code = "I";
      endcase
      if ((iss_kind == 3'd4 || iss_kind == 3'd3) && !(acc_valid && acc_write))
        fail("write in the ISS pipe without a write at the SRAM controller");
      if (acc_valid && acc_write && write_now && flipped.exists(int'(acc_addr)))
        flipped.delete(int'(acc_addr));
      if (lost_now && code != "I")
        fail($sformatf("ISS cycle lost to the turnaround rule carries an access (%s)", code));
      $fwrite(trace_fd, "B %0d %s %0d %0d %0d\n", cycle, code, owner, int'(lost_now),
              int'(demand_hist[2]));
      last_write = write_now;
      demand_hist[3] = demand_hist[2];
      demand_hist[2] = demand_hist[1];
      demand_hist[1] = demand_hist[0];
      demand_hist[0] = |present;
    end

    // NEW OFFERS
    if (offering) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (mode == "mix") begin
          // packets of 1 to 8 words, 4.5 on average
          if (chance(rate_ppm * 2 / 9)) offer_writes(s, 1 + below(8));
          if (chance(rate_ppm * 2 / 9)) offer_reads(s, 1 + below(8));
        end else if (mode == "saturate") begin
          if (w_backlog[s].size() < 16) offer_writes(s, 1 + below(8));
          if (r_backlog[s].size() < 16) offer_reads(s, 1 + below(8));
        end else begin
          if (packet_active[s] < 0 && w_backlog[s].size() == 0) begin
            packet_active[s] = packet_next[s];
            offer_writes(s, 65);
          end
          if (r_backlog[s].size() < 16) offer_reads(s, 1 + below(8));
        end
      end
    end

    // QUEUE SENDS
    for (int s = 0; s < SLOTS; s++) begin
      logic wq_send, rq_send;
      wq_send = 1'b0;
      rq_send = 1'b0;
      if (w_backlog[s].size() > 0 && w_credit[s] > 0 && cycle - last_send[s] >= WRITE_GAP &&
          write_may_go(s, w_backlog[s][0])) begin
        automatic word_t w = w_backlog[s][0];
        automatic int p = w.packet;
        if (packet_tag[s][p] < 0 && !tag_busy[s][tag_next[s]]) begin
          packet_tag[s][p] = tag_next[s];
          tag_busy[s][tag_next[s]] = 1'b1;
          tag_packet[s][tag_next[s]] = p;
          tag_next[s] = (tag_next[s] + 1) % 16;
        end
        if (packet_tag[s][p] >= 0) begin
          void'(w_backlog[s].pop_front());
          w.tag  = 4'(packet_tag[s][p]);
          w.sent = cycle + 1;
          w_sent[s].push_back(w);
          w_flight[s].push_back(w);
          w_credit[s]--;
          last_send[s] = cycle + 1;
          wq_send = 1'b1;
          q_wq_addr[20*s +: 20] <= w.addr;
          q_wq_mask[8*s +: 8]   <= w.mask;
          q_wq_data[64*s +: 64] <= w.data;
          q_wq_tag[4*s +: 4]    <= w.tag;
        end
      end
      if (r_backlog[s].size() > 0 && r_credit[s] > 0 && read_may_go(s, r_backlog[s][0])) begin
        automatic word_t r = r_backlog[s].pop_front();
        r.sent = cycle + 1;
        r_sent[s].push_back(r);
        r_flight[s].push_back(r);
        r_credit[s]--;
        rq_send = 1'b1;
        q_rq_addr[20*s +: 20] <= r.addr;
        if (chance(flip_ppm)) plant_flip(r.addr);
      end
      q_wq_valid[s] <= wq_send;
      q_rq_valid[s] <= rq_send;
    end

    // MAILBOX START
    // Reads, partial writes and full writes in turn at the pace of the SPI
    // frames, or partial writes back to back in packet mode.
    if (mb_state == MB_IDLE && offering && cycle >= mb_next_start && cycle > 16) begin
      automatic int kind = mode == "packet" ? 1 : int'(below(3));
      mb_valid <= 1'b1;
      mb_write <= kind != 0;
      mb_addr  <= 20'(packet_base(1));
      mb_mask  <= kind == 2 ? 8'hff : partial_mask();
      mb_data  <= {random32(), random32()};
      mb_state  = MB_WAIT_READY;
      mb_offer  = cycle + 1;
      offered[MAILBOX]++;
      $fwrite(trace_fd, "O %0d %0d 1\n", cycle + 1, MAILBOX);
    end

    // OCCUPANCY
    sample_queues();
    if (cycle % 16 == 15) begin
      $fwrite(trace_fd, "Q %0d", cycle);
      for (int k = 0; k < QUEUES; k++) begin
        $fwrite(trace_fd, " %0d/%0d", q_peak[k], q_now[k]);
        q_peak[k] = q_now[k];
      end
      $fwrite(trace_fd, "\n");
    end

    // END OF RUN
    // Offers stop at run_cycles, and the run ends once every offered word
    // has been served or the drain limit has passed.
    if (!offering && !draining) begin
      draining = 1'b1;
      drain_start = cycle;
    end
    if (draining && (all_served() || cycle - drain_start >= DRAIN_LIMIT))
      finish_run();
  end

  function automatic bit all_served();
    for (int r = 0; r < 19; r++)
      if (r != SCRUB && r != FIX && served[r] != offered[r]) return 1'b0;
    return mb_state == MB_IDLE;
  endfunction

  task automatic finish_run();
    int total;
    for (int r = 0; r < 19; r++)
      if (r != SCRUB && r != FIX && served[r] != offered[r])
        fail($sformatf("requester %0d: %0d words offered, %0d served", r, offered[r], served[r]));
    if (flips_planted > 0 && slot_corrections() == 0)
      fail("flips were planted but no read returned a corrected word");
    if (u_sram.turnaround_reads != 0)
      fail($sformatf("%0d reads presented in the cycle after a write", u_sram.turnaround_reads));
    sram.finish_files();
    total = errors + sram_errors;
    $fwrite(trace_fd, "FLIPS %0d planted, corrected reads %0d, fix grants corrected %0d, scrub corrected %0d, dropped %0d\n",
            flips_planted, slot_corrections(), corrected_events[FIX], corrected_events[SCRUB], fix_dropped);
    $fwrite(trace_fd, "END %0d errors %0d sram_errors %0d checks %0d\n", cycle, errors, sram_errors, checks);
    $fclose(trace_fd);
    $display("tb_bus: mode %s, %0d cycles, %0d checks, %0d flips planted, %0d errors, %0d SRAM model errors",
             mode, cycle, checks, flips_planted, errors, sram_errors);
    if (total == 0) begin
      $display("PASS tb_bus");
      $finish;
    end else begin
      $display("FAIL tb_bus: %0d errors", total);
      $fatal(1, "testbench errors");
    end
  endtask

  function automatic int slot_corrections();
    int n = corrected_events[MAILBOX];
    for (int s = 0; s < SLOTS; s++) n += corrected_events[8 + s];
    return n;
  endfunction

endmodule
