// Scheduler: arbitration of 19 requesters, hazard table, merge and write-back calendar.
module swb_sched #(
  parameter SRAM_RD_LATENCY = 6,       // acc_valid to rd_valid, at least 2
  parameter SKID_DEPTH      = 8
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         quiesce,
  output reg          idle,

  // SLOTS
  input  wire [7:0]   wq_valid,
  input  wire [159:0] wq_addr,
  input  wire [63:0]  wq_mask,
  input  wire [511:0] wq_data,
  input  wire [31:0]  wq_tag,
  output reg  [7:0]   wq_credit,
  output reg  [7:0]   wc_valid,
  output reg  [31:0]  wc_tag,
  output reg  [7:0]   wc_err,
  input  wire [7:0]   rq_valid,
  input  wire [159:0] rq_addr,
  output reg  [7:0]   rq_credit,
  output reg  [7:0]   rr_valid,
  output reg  [63:0]  rr_data,
  output reg          rr_err,
  input  wire [7:0]   rf_req,
  output reg  [7:0]   rf_ack,

  // SCRUBBER, FIX QUEUE, MAILBOX
  input  wire         scrub_valid,
  input  wire [19:0]  scrub_addr,
  input  wire         scrub_init,
  output reg          scrub_ready,
  input  wire         fix_valid,
  input  wire [19:0]  fix_addr,
  output reg          fix_ready,
  input  wire         mb_valid,
  input  wire         mb_write,
  input  wire [19:0]  mb_addr,
  input  wire [7:0]   mb_mask,
  input  wire [63:0]  mb_data,
  output reg          mb_ready,
  output reg          mb_done,
  output reg  [63:0]  mb_rdata,
  output reg          mb_err,

  // SRAM CONTROLLER
  output reg          acc_valid,
  output reg          acc_write,
  output reg  [19:0]  acc_addr,
  output reg  [71:0]  acc_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire         rd_valid,        // timing is known, checked in simulation only
  input  wire [63:0]  rd_data,
  input  wire [7:0]   rd_check,        // for the SRAM controller's own log
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [7:0]   rd_syndrome,
  input  wire [1:0]   rd_status,

  // EVENTS
  output reg          evt_valid,
  output reg  [19:0]  evt_addr,
  output reg  [1:0]   evt_status,
  output reg  [7:0]   evt_syndrome,
  output reg  [4:0]   evt_requester,
  output reg  [7:0]   evt_slots
);

  localparam LAT     = SRAM_RD_LATENCY;
  localparam K       = LAT + 3;        // read to write-back: DEC, MRG, ENC
  localparam RET     = 1;              // entry held after its last access
  localparam ENTRIES = K + RET + 2;
  localparam EW      = 4;
  localparam NREQ    = 19;
  localparam SCRUB   = 16;
  localparam FIX     = 17;
  localparam MAILBOX = 18;

  // access kinds in the ISS pipe
  localparam [2:0] P_NONE    = 3'd0;
  localparam [2:0] P_READ    = 3'd1;   // plain read, slot or mailbox
  localparam [2:0] P_RMW     = 3'd2;   // read of a read-modify-write entry
  localparam [2:0] P_FULL    = 3'd3;   // full write of an entry
  localparam [2:0] P_WB      = 3'd4;   // write-back
  localparam [2:0] P_WB_SKIP = 3'd5;   // reserved write-back slot left empty

  integer i, j;

  // SKID FIFOS AND HEADS

  wire [7:0]   w_nonempty, w_settled, r_nonempty, r_settled;
  wire [95:0]  w_head   [0:7];
  wire [95:0]  w_head_q [0:7];
  wire [19:0]  r_head   [0:7];
  wire [19:0]  r_head_q [0:7];
  wire [7:0]   w_pop, r_pop;
  reg  [7:0]   w_check_q [0:7];

  genvar s;
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_channel
      wire [7:0] check;

      swb_sched_skid #(.WIDTH(96), .DEPTH(SKID_DEPTH)) u_wq (
        .clk       (clk),
        .rst       (rst),
        .push      (wq_valid[s]),
        .push_data ({wq_tag[4*s +: 4], wq_mask[8*s +: 8], wq_addr[20*s +: 20], wq_data[64*s +: 64]}),
        .pop       (w_pop[s]),
        .head      (w_head[s]),
        .nonempty  (w_nonempty[s]),
        .head_q    (w_head_q[s]),
        .settled   (w_settled[s])
      );

      swb_sched_skid #(.WIDTH(20), .DEPTH(SKID_DEPTH)) u_rq (
        .clk       (clk),
        .rst       (rst),
        .push      (rq_valid[s]),
        .push_data (rq_addr[20*s +: 20]),
        .pop       (r_pop[s]),
        .head      (r_head[s]),
        .nonempty  (r_nonempty[s]),
        .head_q    (r_head_q[s]),
        .settled   (r_settled[s])
      );

      // Check bits of a full write are made from the head a cycle ahead,
      // to keep the encoder off the grant path.
      swb_secded_enc #(.K(64), .R(8)) u_enc (
        .data  (w_head[s][63:0]),
        .check (check)
      );

      always @(posedge clk)
        w_check_q[s] <= check;
    end
  endgenerate

  // Scrubber, fix queue and mailbox are held by their valid/ready handshake.
  // Ready follows the grant by one cycle, so a new request is seen no earlier
  // than two cycles after the grant.
  reg        scrub_settled, fix_settled, mb_settled;
  reg [19:0] scrub_addr_q, fix_addr_q, mb_addr_q;
  reg        scrub_init_q, mb_write_q;
  reg [7:0]  mb_mask_q, mb_check_q;
  reg [63:0] mb_data_q;
  wire [7:0] mb_check;
  wire [NREQ-1:0] gnt;

  swb_secded_enc #(.K(64), .R(8)) u_mb_enc (
    .data  (mb_data),
    .check (mb_check)
  );

  always @(posedge clk) begin
    scrub_addr_q <= scrub_addr;
    scrub_init_q <= scrub_init;
    fix_addr_q   <= fix_addr;
    mb_addr_q    <= mb_addr;
    mb_write_q   <= mb_write;
    mb_mask_q    <= mb_mask;
    mb_data_q    <= mb_data;
    mb_check_q   <= mb_check;
  end

  always @(posedge clk)
    if (rst) begin
      scrub_settled <= 1'b0;
      fix_settled   <= 1'b0;
      mb_settled    <= 1'b0;
      scrub_ready   <= 1'b0;
      fix_ready     <= 1'b0;
      mb_ready      <= 1'b0;
    end else begin
      scrub_settled <= scrub_valid && !gnt[SCRUB] && !scrub_ready;
      fix_settled   <= fix_valid && !gnt[FIX] && !fix_ready;
      mb_settled    <= mb_valid && !gnt[MAILBOX] && !mb_ready;
      scrub_ready   <= gnt[SCRUB];
      fix_ready     <= gnt[FIX];
      mb_ready      <= gnt[MAILBOX];
    end

  // Head addresses: the current head for the compare, the settled head for ARB
  reg [19:0] head_addr   [0:NREQ-1];
  reg [19:0] head_addr_q [0:NREQ-1];

  always @* begin
    for (i = 0; i < 8; i = i + 1) begin
      head_addr[i]       = w_head[i][83:64];
      head_addr[8+i]     = r_head[i];
      head_addr_q[i]     = w_head_q[i][83:64];
      head_addr_q[8+i]   = r_head_q[i];
    end
    head_addr[SCRUB]     = scrub_addr;
    head_addr[FIX]       = fix_addr;
    head_addr[MAILBOX]   = mb_addr;
    head_addr_q[SCRUB]   = scrub_addr_q;
    head_addr_q[FIX]     = fix_addr_q;
    head_addr_q[MAILBOX] = mb_addr_q;
  end

  wire [NREQ-1:0] head_valid = {mb_valid, fix_valid, scrub_valid, r_nonempty, w_nonempty};
  wire [NREQ-1:0] settled    = {mb_settled, fix_settled, scrub_settled, r_settled, w_settled};

  // HAZARD TABLE

  reg             ent_valid  [0:ENTRIES-1];
  reg             ent_window [0:ENTRIES-1]; // a write granted next cycle may merge
  reg [19:0]      ent_addr   [0:ENTRIES-1];
  reg [7:0]       ent_mask   [0:ENTRIES-1];
  reg [63:0]      ent_data   [0:ENTRIES-1];
  reg [7:0]       ent_member [0:ENTRIES-1]; // slots with a word in the entry
  reg [31:0]      ent_tags   [0:ENTRIES-1];
  reg [4:0]       ent_owner  [0:ENTRIES-1];

  // REGISTERED COMPARE, ONE CYCLE AHEAD

  reg [NREQ-1:0] hit_q;
  reg [7:0]      mrg_q;
  reg [EW-1:0]   mrg_ent_q [0:7];

  reg [ENTRIES-1:0] match;
  reg [NREQ-1:0]    hit_d;
  reg [7:0]         mrg_d;
  reg [EW-1:0]      mrg_ent_d [0:7];

  always @* begin
    for (i = 0; i < NREQ; i = i + 1) begin
      for (j = 0; j < ENTRIES; j = j + 1)
        match[j] = ent_valid[j] && ent_addr[j] == head_addr[i];
      hit_d[i] = |match;
      if (i < 8) begin
        mrg_d[i]     = 1'b0;
        mrg_ent_d[i] = {EW{1'b0}};
        for (j = 0; j < ENTRIES; j = j + 1)
          if (match[j]) begin
            mrg_d[i]     = ent_window[j] && !ent_member[j][i];
            mrg_ent_d[i] = j[EW-1:0];
          end
      end
    end
  end

  always @(posedge clk) begin
    hit_q <= hit_d;
    mrg_q <= mrg_d;
    for (i = 0; i < 8; i = i + 1)
      mrg_ent_q[i] <= mrg_ent_d[i];
  end

  // ARB

  reg          iss_alloc;                   // the grant now in ISS made an entry
  reg          iss_rmw;
  reg [19:0]   iss_addr;
  reg [EW-1:0] iss_ent;
  reg [K-1:0]  calendar;                    // calendar[n]: write-back n+1 cycles ahead
  reg [EW-1:0] alloc_ptr;

  wire slot_free = !calendar[0];

  reg [NREQ-1:0] iss_hit;
  reg [NREQ-1:0] elig;
  reg [7:0]      merging;
  reg [EW-1:0]   merge_ent [0:7];
  reg [7:0]      w_full;

  always @* begin
    for (i = 0; i < NREQ; i = i + 1)
      iss_hit[i] = iss_alloc && head_addr_q[i] == iss_addr;

    for (i = 0; i < 8; i = i + 1) begin
      w_full[i]    = &w_head_q[i][91:84];
      merging[i]   = iss_hit[i] || hit_q[i];
      merge_ent[i] = iss_hit[i] ? iss_ent : mrg_ent_q[i];
      if (iss_hit[i])
        elig[i] = iss_rmw;
      else if (hit_q[i])
        elig[i] = mrg_q[i];
      else
        elig[i] = slot_free;
      elig[8+i] = !iss_hit[8+i] && !hit_q[8+i] && slot_free && !rf_req[i];
    end
    for (i = SCRUB; i < NREQ; i = i + 1)
      elig[i] = !iss_hit[i] && !hit_q[i] && slot_free;

    elig = elig & settled & head_valid & {NREQ{!quiesce}};
  end

  // Round-robin from the requester after the last grant, with a due scrub first
  reg  [NREQ-1:0] rr_above;
  wire [NREQ-1:0] elig_above = elig & rr_above;
  wire [NREQ-1:0] rr_pick    = (|elig_above) ? elig_above : elig;
  wire [NREQ-1:0] rr_gnt     = rr_pick & (~rr_pick + 1'b1);

  assign gnt = elig[SCRUB] ? ({{(NREQ-1){1'b0}}, 1'b1} << SCRUB) : rr_gnt;

  always @(posedge clk)
    if (rst)
      rr_above <= {NREQ{1'b1}};
    else if (|gnt)
      rr_above <= ~((gnt << 1) - 1'b1);

  // GRANT

  wire g_merge = |(gnt[7:0] & merging);
  wire g_read  = |gnt[15:8] || (gnt[MAILBOX] && !mb_write_q);
  wire g_full  = |(gnt[7:0] & ~merging & w_full) || (gnt[SCRUB] && scrub_init_q) ||
                 (gnt[MAILBOX] && mb_write_q && &mb_mask_q);
  wire g_rmw   = |(gnt[7:0] & ~merging & ~w_full) || (gnt[SCRUB] && !scrub_init_q) ||
                 gnt[FIX] || (gnt[MAILBOX] && mb_write_q && !(&mb_mask_q));
  wire g_alloc = g_full || g_rmw;

  reg [19:0]   g_addr;
  reg [7:0]    g_mask;
  reg [63:0]   g_data;
  reg [7:0]    g_check;
  reg [3:0]    g_tag;
  reg [4:0]    g_req;
  reg [EW-1:0] g_ent;
  reg [7:0]    g_slot;

  always @* begin
    g_addr  = 20'd0;
    g_req   = 5'd0;
    for (i = 0; i < NREQ; i = i + 1)
      if (gnt[i]) begin
        g_addr = g_addr | head_addr_q[i];
        g_req  = g_req | i[4:0];
      end

    g_mask  = gnt[MAILBOX] ? mb_mask_q  : 8'd0;
    g_data  = gnt[MAILBOX] ? mb_data_q  : 64'd0;
    g_check = gnt[MAILBOX] ? mb_check_q : 8'd0;
    g_tag   = 4'd0;
    g_ent   = {EW{1'b0}};
    for (i = 0; i < 8; i = i + 1)
      if (gnt[i]) begin
        g_mask  = g_mask  | w_head_q[i][91:84];
        g_data  = g_data  | w_head_q[i][63:0];
        g_check = g_check | w_check_q[i];
        g_tag   = g_tag   | w_head_q[i][95:92];
        g_ent   = g_ent   | merge_ent[i];
      end
    g_slot = gnt[7:0];
  end

  assign w_pop = gnt[7:0];
  assign r_pop = gnt[15:8] | (rf_req & r_nonempty);

  always @(posedge clk)
    if (rst) begin
      wq_credit <= 8'd0;
      rq_credit <= 8'd0;
    end else begin
      wq_credit <= w_pop;
      rq_credit <= r_pop & r_nonempty;
    end

  // ISS PIPE
  // pipe_*[n] describes the access that was in ISS n cycles ago.

  reg [2:0]    pipe_kind [0:LAT];
  reg [EW-1:0] pipe_ent  [0:LAT];
  reg [4:0]    pipe_req  [0:LAT];
  reg [3:0]    pipe_tag  [0:LAT];
  reg [19:0]   pipe_addr [0:LAT];

  // MRG and ENC stages of write-backs
  reg          mrg_valid, enc_valid;
  reg          mrg_wb, enc_wb;
  reg [EW-1:0] mrg_ent, enc_ent;
  reg [19:0]   mrg_addr, enc_addr;
  reg [63:0]   mrg_word, enc_word;
  reg [7:0]    enc_check;
  wire [7:0]   mrg_check;

  swb_secded_enc #(.K(64), .R(8)) u_wb_enc (
    .data  (mrg_word),
    .check (mrg_check)
  );

  wire wb_now = calendar[0];

  always @(posedge clk)
    if (rst) begin
      acc_valid <= 1'b0;
      acc_write <= 1'b0;
      pipe_kind[0] <= P_NONE;
    end else if (wb_now) begin
      acc_valid <= enc_wb;
      acc_write <= 1'b1;
      pipe_kind[0] <= enc_wb ? P_WB : P_WB_SKIP;
    end else begin
      acc_valid <= g_read || g_alloc;
      acc_write <= g_full;
      pipe_kind[0] <= g_read ? P_READ : g_rmw ? P_RMW : g_full ? P_FULL : P_NONE;
    end

  // Address and data have no reset, so a write whose address went out
  // always gets its own data.
  always @(posedge clk)
    if (wb_now) begin
      acc_addr      <= enc_addr;
      acc_wdata     <= {enc_check, enc_word};
      pipe_ent[0]   <= enc_ent;
      pipe_req[0]   <= 5'd0;
      pipe_tag[0]   <= 4'd0;
      pipe_addr[0]  <= enc_addr;
    end else begin
      acc_addr      <= g_addr;
      acc_wdata     <= (gnt[SCRUB]) ? 72'd0 : {g_check, g_data};
      pipe_ent[0]   <= alloc_ptr;
      pipe_req[0]   <= g_req;
      pipe_tag[0]   <= g_tag;
      pipe_addr[0]  <= g_addr;
    end

  always @(posedge clk) begin
    for (i = 1; i <= LAT; i = i + 1) begin
      pipe_ent[i]  <= pipe_ent[i-1];
      pipe_req[i]  <= pipe_req[i-1];
      pipe_tag[i]  <= pipe_tag[i-1];
      pipe_addr[i] <= pipe_addr[i-1];
    end
  end

  always @(posedge clk)
    for (i = 1; i <= LAT; i = i + 1)
      pipe_kind[i] <= rst ? P_NONE : pipe_kind[i-1];

  // ISS compare registers, calendar and entry pointer
  always @(posedge clk)
    if (rst) begin
      iss_alloc <= 1'b0;
      calendar  <= {K{1'b0}};
      alloc_ptr <= {EW{1'b0}};
    end else begin
      iss_alloc <= g_alloc && !wb_now;
      calendar  <= {g_rmw && !wb_now, calendar[K-1:1]};
      alloc_ptr <= (alloc_ptr == ENTRIES - 1) ? {EW{1'b0}} : alloc_ptr + 1'b1;
    end

  always @(posedge clk) begin
    iss_rmw  <= g_rmw;
    iss_addr <= g_addr;
    iss_ent  <= alloc_ptr;
  end

  // DEC: the access that issued LAT cycles ago
  wire [2:0]    dec_kind = pipe_kind[LAT];
  wire [EW-1:0] dec_ent  = pipe_ent[LAT];
  wire          dec_ue   = rd_status == 2'd2;
  wire          dec_full = &ent_mask[dec_ent];
  wire          dec_wb   = dec_ue ? dec_full : (|ent_mask[dec_ent] || rd_status == 2'd1);

  reg [63:0] merged;
  always @*
    for (i = 0; i < 8; i = i + 1)
      merged[8*i +: 8] = ent_mask[dec_ent][i] ? ent_data[dec_ent][8*i +: 8] : rd_data[8*i +: 8];

  always @(posedge clk)
    if (rst) begin
      mrg_valid <= 1'b0;
      enc_valid <= 1'b0;
    end else begin
      mrg_valid <= dec_kind == P_RMW;
      enc_valid <= mrg_valid;
    end

  always @(posedge clk) begin
    mrg_wb    <= dec_wb;
    mrg_ent   <= dec_ent;
    mrg_addr  <= ent_addr[dec_ent];
    mrg_word  <= merged;
    enc_wb    <= mrg_wb;
    enc_ent   <= mrg_ent;
    enc_addr  <= mrg_addr;
    enc_word  <= mrg_word;
    enc_check <= mrg_check;
  end

  // ENTRY UPDATE
  // The entry at alloc_ptr is always free, since entries are taken in turn
  // and none lives longer than ENTRIES - 1 cycles, so it is written every cycle.
  wire ret_now = pipe_kind[RET] == P_FULL || pipe_kind[RET] == P_WB || pipe_kind[RET] == P_WB_SKIP;

  always @(posedge clk)
    for (i = 0; i < ENTRIES; i = i + 1) begin
      if (rst)
        ent_valid[i] <= 1'b0;
      else if (i[EW-1:0] == alloc_ptr && g_alloc && !wb_now)
        ent_valid[i] <= 1'b1;
      else if (ret_now && i[EW-1:0] == pipe_ent[RET])
        ent_valid[i] <= 1'b0;

      if (rst)
        ent_window[i] <= 1'b0;
      else if (i[EW-1:0] == alloc_ptr)
        ent_window[i] <= g_rmw && !wb_now;
      else if (pipe_kind[LAT-2] == P_RMW && i[EW-1:0] == pipe_ent[LAT-2])
        ent_window[i] <= 1'b0;

      if (i[EW-1:0] == alloc_ptr) begin
        ent_addr[i]   <= g_addr;
        ent_mask[i]   <= g_mask;
        ent_data[i]   <= g_data;
        ent_member[i] <= g_slot;
        ent_tags[i]   <= {8{g_tag}};
        ent_owner[i]  <= g_req;
      end else if (g_merge && i[EW-1:0] == g_ent) begin
        ent_mask[i]   <= ent_mask[i] | g_mask;
        for (j = 0; j < 8; j = j + 1) begin
          if (g_mask[j])
            ent_data[i][8*j +: 8] <= g_data[8*j +: 8];
          if (g_slot[j])
            ent_tags[i][4*j +: 4] <= g_tag;
        end
        ent_member[i] <= ent_member[i] | g_slot;
      end
    end

  // RETURNS, COMPLETIONS AND EVENTS
  wire dec_read = dec_kind == P_READ;
  wire dec_rmw  = dec_kind == P_RMW;
  wire dec_fw   = dec_kind == P_FULL;
  wire [4:0] dec_req = dec_rmw ? ent_owner[dec_ent] : pipe_req[LAT];

  always @(posedge clk)
    if (rst) begin
      rr_valid  <= 8'd0;
      wc_valid  <= 8'd0;
      mb_done   <= 1'b0;
      evt_valid <= 1'b0;
    end else begin
      rr_valid  <= dec_read && pipe_req[LAT][4:3] == 2'b01 ? 8'd1 << pipe_req[LAT][2:0] : 8'd0;
      if (dec_rmw)
        wc_valid <= ent_member[dec_ent];
      else if (dec_fw && pipe_req[LAT][4:3] == 2'b00)
        wc_valid <= 8'd1 << pipe_req[LAT][2:0];
      else
        wc_valid <= 8'd0;
      mb_done   <= (dec_read || dec_rmw || dec_fw) && dec_req == MAILBOX;
      evt_valid <= dec_read || dec_rmw;
    end

  always @(posedge clk) begin
    rr_data       <= rd_data;
    rr_err        <= dec_ue;
    wc_tag        <= dec_rmw ? ent_tags[dec_ent] : {8{pipe_tag[LAT]}};
    wc_err        <= (dec_rmw && dec_ue && !dec_full) ? ent_member[dec_ent] : 8'd0;
    mb_rdata      <= rd_data;
    mb_err        <= dec_rmw ? (dec_ue && !dec_full) : (dec_read && dec_ue);
    evt_addr      <= pipe_addr[LAT];
    evt_status    <= rd_status;
    evt_syndrome  <= rd_syndrome;
    evt_requester <= dec_req;
    evt_slots     <= dec_rmw ? ent_member[dec_ent] : 8'd0;
  end

  // FLUSH AND IDLE
  reg [7:0] in_flight;
  always @* begin
    in_flight = 8'd0;
    for (i = 0; i <= LAT; i = i + 1)
      if (pipe_kind[i] == P_READ && pipe_req[i][4:3] == 2'b01)
        in_flight = in_flight | (8'd1 << pipe_req[i][2:0]);
  end

  reg busy;
  always @* begin
    busy = |calendar || mrg_valid || enc_valid || acc_valid;
    for (i = 0; i < ENTRIES; i = i + 1)
      busy = busy || ent_valid[i];
    for (i = 0; i <= LAT; i = i + 1)
      busy = busy || pipe_kind[i] != P_NONE;
  end

  always @(posedge clk)
    if (rst) begin
      rf_ack <= 8'd0;
      idle   <= 1'b0;
    end else begin
      rf_ack <= rf_req & ~r_nonempty & ~in_flight;
      idle   <= !busy && !(|gnt);
    end

`ifdef SWB_SIM
  // ISSUE TRACE
  integer trace_fd;
  integer cycle;
  reg [8*256-1:0] trace_name;

  initial begin
    trace_fd = 0;
    if ($value$plusargs("issue_trace=%s", trace_name))
      trace_fd = $fopen(trace_name, "w");
  end

  always @(posedge clk)
    if (rst)
      cycle <= 0;
    else
      cycle <= cycle + 1;

  reg [7:0] g_op;
  always @*
    if (gnt[SCRUB])
      g_op = scrub_init_q ? "I" : "S";
    else if (gnt[FIX])
      g_op = "F";
    else if (g_read)
      g_op = "R";
    else if (g_full)
      g_op = "W";
    else
      g_op = "M";

  function [7:0] status_letter;
    input [1:0] status;
    status_letter = status == 2'd0 ? "C" : status == 2'd1 ? "S" : "U";
  endfunction

  always @(posedge clk)
    if (!rst && trace_fd != 0) begin
      if (pipe_kind[RET] == P_FULL || pipe_kind[RET] == P_WB_SKIP)
        $fwrite(trace_fd, "%0d K %0d %05x\n", cycle, pipe_ent[RET], ent_addr[pipe_ent[RET]]);
      if (dec_read)
        $fwrite(trace_fd, "%0d D - %05x %s %02x\n", cycle, pipe_addr[LAT], status_letter(rd_status), rd_syndrome);
      if (dec_rmw)
        $fwrite(trace_fd, "%0d D %0d %05x %s %02x\n", cycle, dec_ent, pipe_addr[LAT], status_letter(rd_status), rd_syndrome);
      if (wb_now && enc_wb)
        $fwrite(trace_fd, "%0d B %0d %05x %018x\n", cycle, enc_ent, enc_addr, {enc_check, enc_word});
      if (g_merge)
        $fwrite(trace_fd, "%0d J %0d %05x %02x %016x %x %0d\n", cycle, g_req, g_addr, g_mask, g_data, g_tag, g_ent);
      else if (g_read)
        $fwrite(trace_fd, "%0d G %0d R %05x - - - -\n", cycle, g_req, g_addr);
      else if (g_alloc)
        $fwrite(trace_fd, "%0d G %0d %s %05x %02x %016x %x %0d\n", cycle, g_req, g_op, g_addr,
                gnt[SCRUB] && scrub_init_q ? 8'hff : g_mask, g_data, g_tag, alloc_ptr);
    end

  // PROTOCOL CHECKS
  always @(posedge clk)
    if (!rst) begin
      if (rd_valid != (dec_read || dec_rmw)) begin
        $display("ERROR %m: rd_valid does not follow the read by SRAM_RD_LATENCY cycles");
        $fatal(1);
      end
      if (g_alloc && !wb_now && ent_valid[alloc_ptr]) begin
        $display("ERROR %m: hazard entry %0d allocated while in use", alloc_ptr);
        $fatal(1);
      end
      if (wb_now && !enc_valid) begin
        $display("ERROR %m: write-back slot without a merged word");
        $fatal(1);
      end
      if ((g_read || g_alloc) && wb_now) begin
        $display("ERROR %m: access granted into a write-back slot");
        $fatal(1);
      end
    end
`endif

endmodule
