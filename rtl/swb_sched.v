// Scheduler: arbitration of 19 requesters, hazard table, merge and write-back calendar.
module swb_sched #(
  parameter SRAM_RD_LATENCY = 6,       // acc_valid to rd_valid, 4 to 9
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
  output reg  [7:0]   evt_slots,
  output reg          evt_copy,        // with evt_valid: the decode of a copy
  output reg  [3:0]   evt_spare,
  output reg  [4:0]   evt_retire,      // {valid, index} of the spare a copy retires
  output reg          evt_wb,

  // SPARE-WORD REMAP
  input  wire         rst_table,
  input  wire         fix_copy,
  output reg          copy_commit,
  output reg          copy_active,
  output wire [351:0] remap_table,     // spare j at [22*j +: 22], {state, word}
  input  wire         remap_load,
  input  wire [3:0]   remap_load_index,
  input  wire [1:0]   remap_load_state,
  input  wire [19:0]  remap_load_addr
);

  localparam LAT     = SRAM_RD_LATENCY;
  localparam K       = LAT + 3;        // read to write-back: DEC, MRG, ENC
  localparam RET     = 1;              // entry held after its last access
  localparam ENTRIES = K + RET + 2;    // taken in turn, so none is reused early
  localparam EW      = 4;
  localparam NREQ    = 19;
  localparam SCRUB   = 16;
  localparam FIX     = 17;
  localparam MAILBOX = 18;
  localparam [NREQ-1:0] ONE = 1;
  localparam [15:0] SPARE_BASE = 16'hffff; // spare j is word 0xffff0 + j
  localparam [1:0]  S_FREE     = 2'd0;
  localparam [1:0]  S_IN_USE   = 2'd1;
  localparam [1:0]  S_RETIRED  = 2'd2;

  // access kinds in the ISS pipe
  localparam [2:0] P_NONE    = 3'd0;
  localparam [2:0] P_READ    = 3'd1;   // plain read, slot or mailbox
  localparam [2:0] P_RMW     = 3'd2;   // read of a read-modify-write entry
  localparam [2:0] P_FULL    = 3'd3;   // full write of an entry
  localparam [2:0] P_WB      = 3'd4;   // write-back
  localparam [2:0] P_WB_SKIP = 3'd5;   // reserved write-back slot left empty

  integer i, j;
  integer n_mrg, n_tgt, n_new, n_pipe, n_ent, n_tab; // loop variables of clocked blocks, one per block

  // The merge window closes LAT - 1 cycles after the grant, which is after
  // SEL only from a latency of 4. A shorter latency instantiates a module
  // that does not exist, which stops elaboration.
  generate
    if (SRAM_RD_LATENCY < 4) begin : g_latency_too_small
      swb_sched_latency_below_4 u_error ();
    end
  endgenerate

  // SKID FIFOS AND HEADS

  wire [7:0]   w_nonempty, r_nonempty;
  wire [95:0]  w_head   [0:7];
  wire [95:0]  w_head_q [0:7];
  wire [19:0]  r_head   [0:7];
  wire [19:0]  r_head_q [0:7];
  wire [7:0]   w_pop, r_pop;
  reg  [7:0]   w_check_q [0:7];

  genvar s;
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_channel
      wire [7:0]  check;
      wire [19:0] addr, addr_q;
      wire [75:0] rest, rest_q;
      /* verilator lint_off UNUSEDSIGNAL */
      wire        rest_nonempty;
      /* verilator lint_on UNUSEDSIGNAL */

      // The address has a skid FIFO of its own, so its read pointer loads
      // only the RAM that feeds the compare.
      swb_sched_skid #(.WIDTH(20), .DEPTH(SKID_DEPTH)) u_wq_addr (
        .clk       (clk),
        .rst       (rst),
        .push      (wq_valid[s]),
        .push_data (wq_addr[20*s +: 20]),
        .pop       (w_pop[s]),
        .head      (addr),
        .nonempty  (w_nonempty[s]),
        .head_q    (addr_q)
      );

      swb_sched_skid #(.WIDTH(76), .DEPTH(SKID_DEPTH)) u_wq (
        .clk       (clk),
        .rst       (rst),
        .push      (wq_valid[s]),
        .push_data ({wq_tag[4*s +: 4], wq_mask[8*s +: 8], wq_data[64*s +: 64]}),
        .pop       (w_pop[s]),
        .head      (rest),
        .nonempty  (rest_nonempty),
        .head_q    (rest_q)
      );

      assign w_head[s]   = {rest[75:64], addr, rest[63:0]};
      assign w_head_q[s] = {rest_q[75:64], addr_q, rest_q[63:0]};

      swb_sched_skid #(.WIDTH(20), .DEPTH(SKID_DEPTH)) u_rq (
        .clk       (clk),
        .rst       (rst),
        .push      (rq_valid[s]),
        .push_data (rq_addr[20*s +: 20]),
        .pop       (r_pop[s]),
        .head      (r_head[s]),
        .nonempty  (r_nonempty[s]),
        .head_q    (r_head_q[s])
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

  // Scrubber, fix queue and mailbox hold a request until ready, which
  // follows the grant by one cycle, so a request is not judged while ready
  // is high.
  reg [19:0] scrub_addr_q, fix_addr_q, mb_addr_q;
  reg        scrub_init_q, mb_write_q, fix_copy_q;
  reg [7:0]  mb_mask_q, mb_check_q;
  reg [63:0] mb_data_q;
  wire [7:0] mb_check;

  swb_secded_enc #(.K(64), .R(8)) u_mb_enc (
    .data  (mb_data),
    .check (mb_check)
  );

  always @(posedge clk) begin
    scrub_addr_q <= scrub_addr;
    scrub_init_q <= scrub_init;
    fix_addr_q   <= fix_addr;
    fix_copy_q   <= fix_copy;
    mb_addr_q    <= mb_addr;
    mb_write_q   <= mb_write;
    mb_mask_q    <= mb_mask;
    mb_data_q    <= mb_data;
    mb_check_q   <= mb_check;
  end

  // Head addresses: the current head for the compare, last cycle's for ARB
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

  wire [NREQ-1:0] present = {mb_valid && !mb_ready, fix_valid && !fix_ready,
                             scrub_valid && !scrub_ready, r_nonempty, w_nonempty};

  // HAZARD TABLE

  reg             ent_valid  [0:ENTRIES-1];
  reg             ent_window [0:ENTRIES-1]; // a write granted next cycle may merge
  reg [19:0]      ent_addr   [0:ENTRIES-1];
  reg [7:0]       ent_mask   [0:ENTRIES-1];
  reg [7:0]       ent_member [0:ENTRIES-1]; // slots with a word in the entry

  // SEL registers: the grant popped in the previous cycle
  // The kind of the grant is reduced from per-requester vectors here rather
  // than in POP, which keeps those reductions off the pop path.
  reg [NREQ-1:0] sel_gnt;                   // taken grant, one-hot
  reg [NREQ-1:0] sel_kmerge, sel_krmw, sel_kfull, sel_kread;
  reg [19:0]     sel_addr;
  reg [EW-1:0]   sel_new;                   // entry a new grant takes
  reg [EW-1:0]   sel_ent;                   // entry the grant allocates or merges into
  reg            sel_init;
  reg            sel_copy;                  // with sel_gnt[FIX]: the fix is a copy
  wire [7:0]     sel_slot  = sel_gnt[7:0];
  wire           sel_merge = |(sel_gnt & sel_kmerge);
  wire           sel_rmw   = |(sel_gnt & sel_krmw);
  wire           sel_full  = |(sel_gnt & sel_kfull);
  wire           sel_read  = |(sel_gnt & sel_kread);
  wire           sel_alloc = sel_rmw || sel_full;
  reg  [4:0]     sel_req;

  always @* begin
    sel_req = 5'd0;
    for (i = 0; i < NREQ; i = i + 1)
      if (sel_gnt[i])
        sel_req = sel_req | i[4:0];
  end

  // CMP AND JUDGE
  // Each head is compared with the table in CMP, and judged in the next
  // cycle for the one after: the compare is rechecked against the valid bits
  // and completed by the compare against the entry in SEL. A slot's own
  // merge or allocation has landed in the entry by the time its next head
  // is judged. A head is popped one cycle after its grant, so the compare
  // of a granted requester is stale for three cycles.

  reg [K-1:0]       calendar;               // calendar[n]: write-back n+1 cycles ahead
  reg [NREQ*ENTRIES-1:0] match_q;          // requester r at [r*ENTRIES +: ENTRIES]
  reg [NREQ-1:0]    cmp_v;
  reg [NREQ-1:0]    elig_q;
  reg [7:0]         mrg_q;
  reg [EW-1:0]      mrg_ent_q [0:7];
  reg [NREQ-1:0]    gnt_q;                  // last grant, taken or killed
  reg [NREQ-1:0]    gnt_qq;                 // grant of two cycles back
  reg [7:0]         rf_q, rf_qq;
  wire [NREQ-1:0]   sel_hit;
  wire [NREQ-1:0]   sel_eq_q;               // registered head against the entry in SEL
  reg  [ENTRIES-1:0] sel_new_hot;            // sel_new, one-hot

  genvar r, e;
  generate
    for (r = 0; r < NREQ; r = r + 1) begin : g_cmp
      wire sel_eq;

      swb_sched_eq u_sel (.a(head_addr[r]), .b(sel_addr), .equal(sel_eq));
      swb_sched_eq u_sel_q (.a(head_addr_q[r]), .b(sel_addr), .equal(sel_eq_q[r]));

      assign sel_hit[r] = sel_alloc && sel_eq_q[r];

      // The entry at sel_new is free, and it is valid in JUDGE only if SEL
      // writes it, so its compare is taken against SEL whatever the grant.
      // Any other entry that is not valid now is still not valid in JUDGE,
      // where match_q meets the valid bits.
      for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
        wire ent_eq;

        swb_sched_eq u_ent (.a(head_addr[r]), .b(ent_addr[e]), .equal(ent_eq));

        always @(posedge clk)
          match_q[r*ENTRIES + e] <= sel_new_hot[e] ? sel_eq : ent_eq;
      end
    end
  endgenerate

  // SHARED POSITION
  // Fix queue and mailbox take turns in one position of the round, which
  // sits out the pass after each of its grants. Both are applied here rather
  // than in ARB to keep the carry chain as it is. The skip also ends when no
  // slot head waits, because no new pass would begin to end it.
  reg             turn_mailbox, turn_next;  // mailbox owns the shared position
  reg  [1:0]      skip, skip_next;          // passes still to sit out
  reg  [1:0]      shared_open;              // {mailbox, fix} may be judged eligible
  reg  [NREQ-1:0] below_last;               // positions up to the last round-robin grant
  wire [NREQ-1:0] rr_gnt_q = gnt_q & ~(ONE << SCRUB);
  wire            wrap     = |(rr_gnt_q & below_last);

  always @* begin
    turn_next = turn_mailbox;
    if (fix_ready)
      turn_next = 1'b1;
    else if (mb_ready)
      turn_next = 1'b0;
    else if (turn_mailbox ? !cmp_v[MAILBOX] && cmp_v[FIX] : !cmp_v[FIX] && cmp_v[MAILBOX])
      turn_next = !turn_mailbox;

    skip_next = skip;
    if (gnt_q[FIX] || gnt_q[MAILBOX])
      skip_next = 2'd2;
    else if (!(|present[15:0]))
      skip_next = 2'd0;
    else if (wrap && skip != 2'd0)
      skip_next = skip - 2'd1;
  end

  always @(posedge clk)
    if (rst) begin
      turn_mailbox <= 1'b0;
      skip         <= 2'd0;
      shared_open  <= 2'b00;
      below_last   <= {NREQ{1'b0}};
    end else begin
      turn_mailbox <= turn_next;
      skip         <= skip_next;
      shared_open  <= {turn_next, !turn_next} & {2{skip_next == 2'd0}};
      if (|rr_gnt_q)
        below_last <= (rr_gnt_q << 1) - ONE;
    end

  reg [ENTRIES-1:0] valid_vec;
  reg [ENTRIES-1:0] open_to [0:7];          // entries slot i may still merge into
  reg [ENTRIES-1:0] hv;
  reg [NREQ-1:0]    elig_d;
  reg [7:0]         mrg_d;
  reg [EW-1:0]      mrg_ent_d [0:7];
  reg               hit;
  reg               calendar_clear;

  always @* begin
    // Merges and full writes also wait out a write-back and the cycle after
    // it. Granted there, they would move the round-robin pointer past the
    // heads that read, which the calendar holds back.
    calendar_clear = !calendar[3] && !calendar[2];

    for (j = 0; j < ENTRIES; j = j + 1)
      valid_vec[j] = ent_valid[j];

    for (i = 0; i < 8; i = i + 1)
      for (j = 0; j < ENTRIES; j = j + 1)
        open_to[i][j] = ent_window[j] && !ent_member[j][i];

    for (i = 0; i < NREQ; i = i + 1) begin
      hv  = match_q[i*ENTRIES +: ENTRIES] & valid_vec;
      hit = |hv || sel_hit[i];
      if (i < 8) begin
        mrg_d[i]     = |(hv & open_to[i]) || (sel_hit[i] && sel_rmw);
        mrg_ent_d[i] = sel_hit[i] ? sel_new : {EW{1'b0}};
        for (j = 0; j < ENTRIES; j = j + 1)
          mrg_ent_d[i] = mrg_ent_d[i] | (hv[j] ? j[EW-1:0] : {EW{1'b0}});
        elig_d[i] = (mrg_d[i] || !hit) && calendar_clear;
      end else begin
        elig_d[i] = !hit && calendar_clear;
      end
    end

    elig_d = elig_d & cmp_v & ~gnt_q & ~gnt_qq & ~{3'b000, rf_req, 8'h00} & {NREQ{!quiesce}} &
             {shared_open, 1'b1, 16'hffff};
  end

  always @(posedge clk) begin
    mrg_q <= mrg_d;
    for (n_mrg = 0; n_mrg < 8; n_mrg = n_mrg + 1)
      mrg_ent_q[n_mrg] <= mrg_ent_d[n_mrg];
  end

  wire [NREQ-1:0] gnt;                 // ARB grant, one-hot
  wire            stall;               // no grant this cycle, a full write is in POP

  always @(posedge clk)
    if (rst) begin
      cmp_v  <= {NREQ{1'b0}};
      elig_q <= {NREQ{1'b0}};
      rf_q   <= 8'd0;
      rf_qq  <= 8'd0;
    end else begin
      cmp_v  <= present;
      elig_q <= elig_d & ~(gnt & ~{NREQ{stall}});
      rf_q   <= rf_req;
      rf_qq  <= rf_q;
    end

  // ARB
  // Round-robin over the heads judged last cycle, with a due scrub first.
  // A scrub grant leaves the pointer where it was, so the scrubber never
  // restarts the round.
  // The compare against the entry in SEL runs beside it: a write merges into
  // that entry, any other hit kills the grant. The grant itself only loads
  // registers beside the arbiter.

  reg  [NREQ-1:0] rr_above;
  reg  [EW-1:0]   alloc_ptr;

  // elig_q already leaves out the requester granted in the previous cycle.
  // One carry chain finds the first request above the last grant, or the
  // first of all if there is none above. A due scrub sits below both copies,
  // so it wins before either.
  wire [2*NREQ:0] chain   = {elig_q, elig_q & rr_above, elig_q[SCRUB]};
  wire [2*NREQ:0] neg     = ~chain + 1'b1;
  wire [2*NREQ:0] first3  = chain & neg;
  assign          gnt     = first3[NREQ:1] | first3[2*NREQ:NREQ+1] |
                            ({{(NREQ-1){1'b0}}, first3[0]} << SCRUB);

  // Requesters above the winner come from the same carry chain: chain ^ neg
  // marks every bit above the first request, and the lowest bit of the upper
  // copy tells whether the winner came from it.
  wire [2*NREQ:0] above3     = chain ^ neg;
  wire [NREQ-1:0] above_next = above3[NREQ:1] |
                               (above3[2*NREQ:NREQ+1] & {NREQ{!above3[NREQ+1]}});

  reg [NREQ-1:0] block;
  reg [7:0]      arb_merge;
  reg [EW-1:0]   arb_tgt [0:7];

  always @* begin
    for (i = 0; i < 8; i = i + 1) begin
      arb_merge[i] = mrg_q[i] || (sel_hit[i] && sel_rmw);
      arb_tgt[i]   = mrg_q[i] ? mrg_ent_q[i] : sel_new;
      block[i]     = sel_hit[i] && !sel_rmw;
    end
    for (i = 8; i < NREQ; i = i + 1)
      block[i] = sel_hit[i];
  end

  // POP registers: the grant of the previous cycle
  reg [NREQ-1:0] pop_gnt;                   // grant not killed in ARB, one-hot
  reg [NREQ-1:0] full_q;                    // head would be a full write
  reg [7:0]      pop_merge;                 // merge decided in JUDGE or ARB
  reg [EW-1:0]   pop_tgt [0:7];
  reg            nom_alloc, nom_rmw;        // grant in SEL as POP found it

  // A full write in POP holds back the grant of this cycle, which leaves the
  // ISS cycle after the write without a read. The held requester keeps its
  // turn and its eligibility.
  assign stall = |(pop_gnt & full_q);

  always @(posedge clk) begin
    for (n_tgt = 0; n_tgt < 8; n_tgt = n_tgt + 1)
      full_q[n_tgt] <= (&w_head_q[n_tgt][91:84]) && !arb_merge[n_tgt];
    full_q[15:8]    <= 8'd0;
    full_q[SCRUB]   <= scrub_init_q;
    full_q[FIX]     <= 1'b0;
    full_q[MAILBOX] <= mb_write_q && (&mb_mask_q);
    pop_merge <= arb_merge;
    for (n_tgt = 0; n_tgt < 8; n_tgt = n_tgt + 1)
      pop_tgt[n_tgt] <= arb_tgt[n_tgt];
  end

  // POP
  // The granted head is compared once more with the entry in SEL, the one
  // grant that ARB cannot have seen. The compare uses what that grant would
  // allocate before POP killed or merged it, which keeps the kill out of the
  // pop path. It is exact where it matters: a head that hits a grant which
  // POP killed or merged has already hit the older entry in ARB.
  reg [NREQ-1:0] kill, merging, kind_rmw, kind_full, kind_read;
  reg [NREQ-1:0] nom_kalloc, nom_krmw;

  always @* begin
    for (i = 0; i < 8; i = i + 1) begin
      merging[i]      = pop_merge[i] || (nom_alloc && sel_eq_q[i] && nom_rmw);
      kill[i]         = !pop_merge[i] && nom_alloc && sel_eq_q[i] && !nom_rmw;
      kind_full[i]    = !merging[i] && (&w_head_q[i][91:84]);
      kind_rmw[i]     = !merging[i] && !(&w_head_q[i][91:84]);
      kind_read[i]    = 1'b0;
      nom_kalloc[i]   = !pop_merge[i];
      nom_krmw[i]     = !pop_merge[i] && !(&w_head_q[i][91:84]);
      merging[8+i]    = 1'b0;
      kill[8+i]       = nom_alloc && sel_eq_q[8+i];
      kind_full[8+i]  = 1'b0;
      kind_rmw[8+i]   = 1'b0;
      kind_read[8+i]  = 1'b1;
      nom_kalloc[8+i] = 1'b0;
      nom_krmw[8+i]   = 1'b0;
    end
    for (i = SCRUB; i < NREQ; i = i + 1) begin
      merging[i] = 1'b0;
      kill[i]    = nom_alloc && sel_eq_q[i];
    end
    kind_full[SCRUB]    = scrub_init_q;
    kind_rmw[SCRUB]     = !scrub_init_q;
    kind_read[SCRUB]    = 1'b0;
    kind_full[FIX]      = 1'b0;
    kind_rmw[FIX]       = 1'b1;
    kind_read[FIX]      = 1'b0;
    kind_full[MAILBOX]  = mb_write_q && (&mb_mask_q);
    kind_rmw[MAILBOX]   = mb_write_q && !(&mb_mask_q);
    kind_read[MAILBOX]  = !mb_write_q;
    nom_kalloc[SCRUB]   = 1'b1;
    nom_krmw[SCRUB]     = !scrub_init_q;
    nom_kalloc[FIX]     = 1'b1;
    nom_krmw[FIX]       = 1'b1;
    nom_kalloc[MAILBOX] = mb_write_q;
    nom_krmw[MAILBOX]   = mb_write_q && !(&mb_mask_q);
  end

  wire [NREQ-1:0] taken = pop_gnt & ~kill;

  // Entry of the grant, registered here so that SEL decodes it straight
  // from a register: the target of an earlier merge decision, the entry in
  // SEL for a merge found in POP, or the next free entry.
  reg          early_merge, late_merge;
  reg [EW-1:0] early_tgt;
  wire [EW-1:0] pop_ent = early_merge ? early_tgt : late_merge ? sel_new : alloc_ptr;

  always @* begin
    early_merge = 1'b0;
    late_merge  = 1'b0;
    early_tgt   = {EW{1'b0}};
    for (i = 0; i < 8; i = i + 1) begin
      early_merge = early_merge || (pop_gnt[i] && pop_merge[i]);
      late_merge  = late_merge || (pop_gnt[i] && !pop_merge[i] && sel_eq_q[i]);
      if (pop_gnt[i])
        early_tgt = early_tgt | pop_tgt[i];
    end
    late_merge = late_merge && nom_alloc && nom_rmw;
  end

  reg [19:0] g_addr;

  always @* begin
    g_addr = 20'd0;
    for (i = 0; i < NREQ; i = i + 1)
      if (pop_gnt[i])
        g_addr = g_addr | head_addr_q[i];
  end

  // A flush pops two cycles after rf_req, when no grant of the slot's reads
  // can be in POP.
  assign w_pop = taken[7:0];
  assign r_pop = taken[15:8] | (rf_qq & r_nonempty);

  always @(posedge clk)
    if (rst) begin
      gnt_q       <= {NREQ{1'b0}};
      gnt_qq      <= {NREQ{1'b0}};
      pop_gnt     <= {NREQ{1'b0}};
      rr_above    <= {NREQ{1'b1}};
      alloc_ptr   <= {EW{1'b0}};
      calendar    <= {K{1'b0}};
      sel_gnt     <= {NREQ{1'b0}};
      wq_credit   <= 8'd0;
      rq_credit   <= 8'd0;
      scrub_ready <= 1'b0;
      fix_ready   <= 1'b0;
      mb_ready    <= 1'b0;
    end else begin
      gnt_q       <= gnt & ~{NREQ{stall}};
      gnt_qq      <= gnt_q;
      pop_gnt     <= gnt & ~block & ~{NREQ{stall}};
      if (!stall && !elig_q[SCRUB] && |elig_q)
        rr_above  <= above_next;
      alloc_ptr   <= (alloc_ptr == ENTRIES - 1) ? {EW{1'b0}} : alloc_ptr + 1'b1;
      calendar    <= {sel_rmw, calendar[K-1:1]};
      sel_gnt     <= taken;
      wq_credit   <= w_pop;
      rq_credit   <= r_pop & r_nonempty;
      scrub_ready <= taken[SCRUB];
      fix_ready   <= taken[FIX];
      mb_ready    <= taken[MAILBOX];
    end

  always @(posedge clk) begin
    nom_alloc  <= |(pop_gnt & nom_kalloc);
    nom_rmw    <= |(pop_gnt & nom_krmw);
    sel_addr   <= g_addr;
    sel_new    <= alloc_ptr;
    sel_ent    <= pop_ent;
    for (n_new = 0; n_new < ENTRIES; n_new = n_new + 1)
      sel_new_hot[n_new] <= alloc_ptr == n_new[EW-1:0];
    sel_kmerge <= merging;
    sel_krmw   <= kind_rmw;
    sel_kfull  <= kind_full;
    sel_kread  <= kind_read;
    sel_init   <= scrub_init_q;
    sel_copy   <= fix_copy_q;
  end

  // SEL
  // Data of the taken grant, muxed from the heads that the grant popped.

  reg [7:0]  s_mask, s_check;
  reg [63:0] s_data;
  reg [3:0]  s_tag;

  always @* begin
    s_mask  = sel_gnt[MAILBOX] ? mb_mask_q  : 8'd0;
    s_data  = sel_gnt[MAILBOX] ? mb_data_q  : 64'd0;
    s_check = sel_gnt[MAILBOX] ? mb_check_q : 8'd0;
    s_tag   = 4'd0;
    for (i = 0; i < 8; i = i + 1)
      if (sel_gnt[i]) begin
        s_mask  = s_mask  | w_head_q[i][91:84];
        s_data  = s_data  | w_head_q[i][63:0];
        s_check = s_check | w_check_q[i];
        s_tag   = s_tag   | w_head_q[i][95:92];
      end
  end

  // LOOKUP
  // One lookup per grant, on the logical address in SEL. A write-back takes
  // the translation of its own read from the pipe and never looks up.
  reg  [21:0] table_entry [0:15];
  wire [15:0] spare_hit;
  reg  [3:0]  sel_spare, free_spare;
  /* verilator lint_off UNUSEDSIGNAL */
  reg         free_any;                   // checked in simulation only
  /* verilator lint_on UNUSEDSIGNAL */
  reg  [3:0]  copy_spare;                 // spare that the copy in flight writes
  reg  [4:0]  copy_retire;                // {valid, index} of the spare it retires

  genvar t;
  generate
    for (t = 0; t < 16; t = t + 1) begin : g_lookup
      wire spare_eq;

      swb_sched_eq u_eq (.a(sel_addr), .b(table_entry[t][19:0]), .equal(spare_eq));

      assign spare_hit[t] = spare_eq && table_entry[t][21:20] == S_IN_USE;
      assign remap_table[22*t +: 22] = table_entry[t];
    end
  endgenerate

  wire sel_found   = |spare_hit;
  wire sel_copy_go = sel_gnt[FIX] && sel_copy;

  // Scrub initialisation writes every physical word, the reserve included.
  wire sel_refused = (&sel_addr[19:9]) && !(sel_gnt[SCRUB] && sel_init);

  always @* begin
    sel_spare = 4'd0;
    for (i = 0; i < 16; i = i + 1)
      if (spare_hit[i])
        sel_spare = sel_spare | i[3:0];

    free_spare = 4'd0;
    free_any   = 1'b0;
    for (i = 15; i >= 0; i = i - 1)
      if (table_entry[i][21:20] == S_FREE) begin
        free_spare = i[3:0];
        free_any   = 1'b1;
      end
  end

  // ISS PIPE
  // pipe_*[n] describes the access that was in ISS n cycles ago.

  reg [2:0]    pipe_kind [0:LAT];
  reg [EW-1:0] pipe_ent  [0:LAT];
  reg [4:0]    pipe_req  [0:LAT];
  reg [3:0]    pipe_tag  [0:LAT];
  reg [19:0]   pipe_addr [0:LAT];
  reg          pipe_found [0:LAT];        // word has a spare, read or write-back there
  reg [3:0]    pipe_spare [0:LAT];
  reg          pipe_copy  [0:LAT];
  reg          pipe_refused [0:LAT];      // reserve access, nothing at the pins

  // MRG and ENC stages of write-backs
  reg          mrg_valid, enc_valid;
  reg          mrg_wb, enc_wb;
  reg [EW-1:0] mrg_ent, enc_ent;
  reg [19:0]   mrg_addr, enc_addr;
  reg          mrg_found, mrg_copy, mrg_mark, mrg_refused;
  reg [3:0]    mrg_spare;
  reg          enc_copy, enc_refused;
  reg [19:0]   enc_phys;                  // write-back target
  reg [63:0]   mrg_word, enc_word;
  reg [63:0]   mrg_raw;                   // word as read, for a marked copy
  reg [7:0]    enc_check;
  wire [7:0]   mrg_check;

  // A copy of an uncorrectable word with a mask that is not full is written
  // as read and marked. The choice is made here rather than in the merge at
  // DEC, which would put the entry's full mask in front of every byte lane.
  wire [63:0] mrg_final = mrg_mark ? mrg_raw : mrg_word;

  swb_secded_enc #(.K(64), .R(8)) u_wb_enc (
    .data  (mrg_final),
    .check (mrg_check)
  );

  wire wb_now = calendar[0];

  always @(posedge clk)
    if (rst) begin
      acc_valid    <= 1'b0;
      acc_write    <= 1'b0;
      pipe_kind[0] <= P_NONE;
    end else if (wb_now) begin
      acc_valid    <= enc_wb;
      acc_write    <= 1'b1;
      pipe_kind[0] <= enc_wb ? P_WB : P_WB_SKIP;
    end else begin
      acc_valid    <= (sel_read || sel_alloc) && !sel_refused;
      acc_write    <= sel_full;
      pipe_kind[0] <= sel_read ? P_READ : sel_rmw ? P_RMW : sel_full ? P_FULL : P_NONE;
    end

  // Address and data have no reset, so a write whose address went out
  // always gets its own data. Requester and tag are read only for grants.
  always @(posedge clk) begin
    pipe_req[0] <= sel_req;
    pipe_tag[0] <= s_tag;
    if (wb_now) begin
      acc_addr        <= enc_phys;
      acc_wdata       <= {enc_check, enc_word};
      pipe_ent[0]     <= enc_ent;
      pipe_addr[0]    <= enc_addr;
      pipe_found[0]   <= enc_phys[19:4] == SPARE_BASE;
      pipe_spare[0]   <= enc_phys[3:0];
      pipe_copy[0]    <= 1'b0;
      pipe_refused[0] <= enc_refused;
    end else begin
      acc_addr        <= {sel_addr[19:4] | {16{sel_found}}, sel_found ? sel_spare : sel_addr[3:0]};
      acc_wdata       <= (sel_gnt[SCRUB] && sel_init) ? 72'd0 : {s_check, s_data};
      pipe_ent[0]     <= sel_ent;
      pipe_addr[0]    <= sel_addr;
      pipe_found[0]   <= sel_found;
      pipe_spare[0]   <= sel_spare;
      pipe_copy[0]    <= sel_copy_go;
      pipe_refused[0] <= sel_refused;
    end
  end

  always @(posedge clk)
    for (n_pipe = 1; n_pipe <= LAT; n_pipe = n_pipe + 1) begin
      pipe_kind[n_pipe] <= rst ? P_NONE : pipe_kind[n_pipe-1];
      pipe_ent[n_pipe]  <= pipe_ent[n_pipe-1];
      pipe_req[n_pipe]  <= pipe_req[n_pipe-1];
      pipe_tag[n_pipe]  <= pipe_tag[n_pipe-1];
      pipe_addr[n_pipe] <= pipe_addr[n_pipe-1];
      pipe_found[n_pipe]   <= pipe_found[n_pipe-1];
      pipe_spare[n_pipe]   <= pipe_spare[n_pipe-1];
      pipe_copy[n_pipe]    <= pipe_copy[n_pipe-1];
      pipe_refused[n_pipe] <= pipe_refused[n_pipe-1];
    end

  // DEC: the access that issued LAT cycles ago
  wire [2:0]    dec_kind = pipe_kind[LAT];
  wire [EW-1:0] dec_ent  = pipe_ent[LAT];
  wire          dec_ue   = rd_status == 2'd2;
  wire          dec_read = dec_kind == P_READ;
  wire          dec_rmw  = dec_kind == P_RMW;
  wire          dec_fw   = dec_kind == P_FULL;
  wire [4:0]    dec_req  = pipe_req[LAT];
  wire [7:0]    dec_mask = ent_mask[dec_ent];
  wire [63:0]   dec_data;
  wire [31:0]   dec_tags;
  wire          dec_full = &dec_mask;
  wire          dec_ref  = pipe_refused[LAT];
  wire          dec_copy = pipe_copy[LAT];
  wire          dec_lost = dec_ue && !dec_full;
  wire          dec_wb   = dec_ref ? 1'b0 : dec_copy ? 1'b1 :
                           dec_ue ? dec_full : (|dec_mask || rd_status == 2'd1);

  reg [63:0] merged;
  always @*
    for (i = 0; i < 8; i = i + 1)
      merged[8*i +: 8] = dec_mask[i] ? dec_data[8*i +: 8] : rd_data[8*i +: 8];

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
    mrg_addr  <= pipe_addr[LAT];
    mrg_word  <= merged;
    mrg_found <= dec_copy || pipe_found[LAT];
    mrg_spare <= dec_copy ? copy_spare : pipe_spare[LAT];
    mrg_copy  <= dec_rmw && dec_copy;
    mrg_mark  <= dec_copy && dec_lost;
    mrg_raw   <= rd_data;
    mrg_refused <= dec_ref;
    enc_wb    <= mrg_wb;
    enc_ent   <= mrg_ent;
    enc_addr  <= mrg_addr;
    enc_phys  <= {mrg_addr[19:4] | {16{mrg_found}}, mrg_found ? mrg_spare : mrg_addr[3:0]};
    enc_word  <= mrg_final;
    enc_check <= mrg_check ^ {1'b0, {7{mrg_mark}}};
    enc_copy  <= mrg_copy;
    enc_refused <= mrg_refused;
  end

  // ENTRY UPDATE
  // A new entry is written at the end of SEL, and until then CMP, JUDGE and
  // ARB compare with it as the entry in SEL. Mask and data land then too,
  // which the merge window allows for. The entry at alloc_ptr is always free.
  wire ret_now = pipe_kind[RET] == P_FULL || pipe_kind[RET] == P_WB || pipe_kind[RET] == P_WB_SKIP;

  always @(posedge clk)
    for (n_ent = 0; n_ent < ENTRIES; n_ent = n_ent + 1) begin
      if (rst)
        ent_valid[n_ent] <= 1'b0;
      else if (sel_alloc && n_ent[EW-1:0] == sel_new)
        ent_valid[n_ent] <= 1'b1;
      else if (ret_now && n_ent[EW-1:0] == pipe_ent[RET])
        ent_valid[n_ent] <= 1'b0;

      if (rst)
        ent_window[n_ent] <= 1'b0;
      else if (sel_alloc && n_ent[EW-1:0] == sel_new)
        ent_window[n_ent] <= sel_rmw;
      else if (pipe_kind[LAT-4] == P_RMW && n_ent[EW-1:0] == pipe_ent[LAT-4])
        ent_window[n_ent] <= 1'b0;

      if (sel_alloc && n_ent[EW-1:0] == sel_new)
        ent_addr[n_ent] <= sel_addr;

      if (n_ent[EW-1:0] == sel_ent && sel_alloc) begin
        ent_mask[n_ent]   <= s_mask;
        ent_member[n_ent] <= sel_slot;
      end else if (n_ent[EW-1:0] == sel_ent && sel_merge) begin
        ent_mask[n_ent]   <= ent_mask[n_ent] | s_mask;
        ent_member[n_ent] <= ent_member[n_ent] | sel_slot;
      end
    end

  // Entry data and packet tags sit in distributed RAM, one byte lane or one
  // slot per memory, since they are read only at DEC.
  generate
    for (s = 0; s < 8; s = s + 1) begin : g_lane
      reg [7:0] data_lane [0:ENTRIES-1];
      reg [3:0] tag_lane  [0:ENTRIES-1];

      always @(posedge clk) begin
        if (sel_alloc || (sel_merge && s_mask[s]))
          data_lane[sel_ent] <= s_data[8*s +: 8];
        if ((sel_alloc || sel_merge) && sel_slot[s])
          tag_lane[sel_ent] <= s_tag;
      end

      assign dec_data[8*s +: 8] = data_lane[dec_ent];
      assign dec_tags[4*s +: 4] = tag_lane[dec_ent];
    end
  endgenerate

  // RETURNS, COMPLETIONS AND EVENTS

  always @(posedge clk)
    if (rst) begin
      rr_valid  <= 8'd0;
      wc_valid  <= 8'd0;
      mb_done   <= 1'b0;
      evt_valid <= 1'b0;
    end else begin
      rr_valid  <= dec_read && dec_req[4:3] == 2'b01 ? 8'd1 << dec_req[2:0] : 8'd0;
      if (dec_rmw)
        wc_valid <= ent_member[dec_ent];
      else if (dec_fw && dec_req[4:3] == 2'b00)
        wc_valid <= 8'd1 << dec_req[2:0];
      else
        wc_valid <= 8'd0;
      mb_done   <= (dec_read || dec_rmw || dec_fw) && dec_req == MAILBOX;
      evt_valid <= dec_read || dec_rmw || (dec_fw && dec_ref);
    end

  always @(posedge clk) begin
    rr_data       <= rd_data;
    rr_err        <= dec_ue || dec_ref;
    wc_tag        <= dec_rmw ? dec_tags : {8{pipe_tag[LAT]}};
    if (dec_rmw)
      wc_err      <= (dec_lost || dec_ref) ? ent_member[dec_ent] : 8'd0;
    else
      wc_err      <= (dec_fw && dec_ref && dec_req[4:3] == 2'b00) ? 8'd1 << dec_req[2:0] : 8'd0;
    mb_rdata      <= rd_data;
    mb_err        <= dec_rmw ? (dec_lost || dec_ref) : dec_read ? (dec_ue || dec_ref) : dec_ref;
    evt_addr      <= pipe_addr[LAT];
    evt_status    <= dec_ref ? 2'd3 : rd_status;
    evt_syndrome  <= dec_ref ? 8'd0 : rd_syndrome;
    evt_requester <= dec_req;
    evt_slots     <= dec_rmw ? ent_member[dec_ent] : 8'd0;
    evt_copy      <= dec_rmw && dec_copy;
    evt_spare     <= copy_spare;
    evt_retire    <= copy_retire;
    evt_wb        <= dec_rmw && dec_wb;
  end

  // FLUSH AND IDLE
  reg [7:0] in_flight;
  always @* begin
    in_flight = sel_gnt[15:8];
    for (i = 0; i <= LAT; i = i + 1)
      if (pipe_kind[i] == P_READ && pipe_req[i][4:3] == 2'b01)
        in_flight = in_flight | (8'd1 << pipe_req[i][2:0]);
  end

  reg busy;
  always @* begin
    busy = |calendar || mrg_valid || enc_valid || acc_valid || |sel_gnt || |pop_gnt;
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
      rf_ack <= rf_qq & ~r_nonempty & ~in_flight;
      idle   <= !busy && !(|elig_q);
    end

  // COPY AND TABLE
  // Copies run one at a time, so the new spare and the retired one are held
  // from SEL to the commit instead of riding the pipe. The table commits
  // with the copy's write-back in ISS, and only the device reset clears it.
  wire commit_now = wb_now && enc_copy;

  always @(posedge clk)
    if (rst) begin
      copy_commit <= 1'b0;
      copy_active <= 1'b0;
    end else begin
      copy_commit <= commit_now;
      if (sel_copy_go)
        copy_active <= 1'b1;
      else if (commit_now)
        copy_active <= 1'b0;
    end

  always @(posedge clk)
    if (sel_copy_go) begin
      copy_spare  <= free_spare;
      copy_retire <= {sel_found, sel_spare};
    end

  // A commit and a load share one data path, the host never loads during a copy.
  wire        table_commit = !rst && commit_now && !enc_refused;
  wire [19:0] table_word   = table_commit ? enc_addr : remap_load_addr;

  always @(posedge clk)
    for (n_tab = 0; n_tab < 16; n_tab = n_tab + 1)
      if (rst_table)
        table_entry[n_tab] <= 22'd0;
      else if (table_commit ? n_tab[3:0] == copy_spare : remap_load && n_tab[3:0] == remap_load_index)
        table_entry[n_tab] <= {table_commit ? S_IN_USE : remap_load_state, table_word};
      else if (table_commit && copy_retire[4] && n_tab[3:0] == copy_retire[3:0])
        table_entry[n_tab] <= {S_RETIRED, table_word};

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

  // Grants are traced in POP, where they are taken or killed.
  wire         g_merge = |(taken & merging);
  wire         g_rmw   = |(taken & kind_rmw);
  wire         g_full  = |(taken & kind_full);
  wire         g_read  = |(taken & kind_read);
  wire         g_alloc = g_rmw || g_full;
  reg  [4:0]   g_req;

  always @* begin
    g_req = 5'd0;
    for (i = 0; i < NREQ; i = i + 1)
      if (pop_gnt[i])
        g_req = g_req | i[4:0];
  end

  reg [7:0] g_op;
  always @*
    if (pop_gnt[SCRUB])
      g_op = scrub_init_q ? "I" : "S";
    else if (pop_gnt[FIX])
      g_op = fix_copy_q ? "C" : "F";
    else if (g_read)
      g_op = "R";
    else if (g_full)
      g_op = "W";
    else
      g_op = "M";

  function [7:0] status_letter;
    input [1:0] status;
    input       refused;
    status_letter = refused ? "R" : status == 2'd0 ? "C" : status == 2'd1 ? "S" : "U";
  endfunction

  function [19:0] physical;
    input [19:0] address;
    input        found;
    input [3:0]  spare;
    physical = found ? {SPARE_BASE, spare} : address;
  endfunction

  wire [19:0] ret_phys = physical(pipe_addr[RET], pipe_found[RET], pipe_spare[RET]);
  wire [19:0] dec_phys = physical(pipe_addr[LAT], pipe_found[LAT], pipe_spare[LAT]);

  // Mask and data are those of the head that the grant takes.
  reg [7:0]  t_mask;
  reg [63:0] t_data;
  reg [3:0]  t_tag;
  always @* begin
    t_mask = pop_gnt[MAILBOX] ? mb_mask_q : 8'd0;
    t_data = pop_gnt[MAILBOX] ? mb_data_q : 64'd0;
    t_tag  = 4'd0;
    for (i = 0; i < 8; i = i + 1)
      if (pop_gnt[i]) begin
        t_mask = w_head_q[i][91:84];
        t_data = w_head_q[i][63:0];
        t_tag  = w_head_q[i][95:92];
      end
    if (pop_gnt[SCRUB] && scrub_init_q)
      t_mask = 8'hff;
  end

  always @(posedge clk)
    if (!rst && trace_fd != 0) begin
      if (pipe_kind[RET] == P_FULL || pipe_kind[RET] == P_WB_SKIP)
        $fwrite(trace_fd, "%0d K %0d %05x %05x\n", cycle, pipe_ent[RET], pipe_addr[RET], ret_phys);
      if (dec_read)
        $fwrite(trace_fd, "%0d D - %05x %s %02x %05x\n", cycle, pipe_addr[LAT], status_letter(rd_status, dec_ref),
                dec_ref ? 8'd0 : rd_syndrome, dec_phys);
      if (dec_rmw)
        $fwrite(trace_fd, "%0d D %0d %05x %s %02x %05x\n", cycle, dec_ent, pipe_addr[LAT],
                status_letter(rd_status, dec_ref), dec_ref ? 8'd0 : rd_syndrome, dec_phys);
      if (wb_now && enc_wb)
        $fwrite(trace_fd, "%0d B %0d %05x %018x %05x\n", cycle, enc_ent, enc_addr, {enc_check, enc_word}, enc_phys);
      if (commit_now && !enc_refused) begin
        if (copy_retire[4])
          $fwrite(trace_fd, "%0d M %0d %05x %0d\n", cycle, copy_spare, enc_addr, copy_retire[3:0]);
        else
          $fwrite(trace_fd, "%0d M %0d %05x -\n", cycle, copy_spare, enc_addr);
      end
      if (remap_load)
        $fwrite(trace_fd, "%0d T %0d %0d %05x\n", cycle, remap_load_index, remap_load_state, remap_load_addr);
      if (g_merge)
        $fwrite(trace_fd, "%0d J %0d %05x %02x %016x %x %0d\n", cycle, g_req, g_addr, t_mask, t_data, t_tag, pop_ent);
      else if (g_read)
        $fwrite(trace_fd, "%0d G %0d R %05x - - - -\n", cycle, g_req, g_addr);
      else if (g_alloc)
        $fwrite(trace_fd, "%0d G %0d %s %05x %02x %016x %x %0d\n", cycle, g_req, g_op, g_addr,
                t_mask, t_data, t_tag, alloc_ptr);
    end

  // PROTOCOL CHECKS
  reg acc_write_last;

  always @(posedge clk)
    acc_write_last <= !rst && acc_valid && acc_write;

  always @(posedge clk)
    if (!rst) begin
      if (acc_valid && !acc_write && acc_write_last) begin
        $display("ERROR %m: read in the cycle after a write");
        $fatal(1);
      end
      if (rd_valid != ((dec_read || dec_rmw) && !dec_ref)) begin
        $display("ERROR %m: rd_valid does not follow the read by SRAM_RD_LATENCY cycles");
        $fatal(1);
      end
      if (ent_valid[sel_new]) begin
        $display("ERROR %m: hazard entry %0d at the allocation pointer in use", sel_new);
        $fatal(1);
      end
      if (wb_now && !enc_valid) begin
        $display("ERROR %m: write-back slot without a merged word");
        $fatal(1);
      end
      if ((sel_read || sel_alloc) && wb_now) begin
        $display("ERROR %m: access granted into a write-back slot");
        $fatal(1);
      end
      if ((sel_read || sel_alloc) && (spare_hit & (spare_hit - 16'd1)) != 16'd0) begin
        $display("ERROR %m: word %05x hits two table entries (%04x)", sel_addr, spare_hit);
        $fatal(1);
      end
      if (sel_copy_go && copy_active) begin
        $display("ERROR %m: copy of %05x granted while a copy is in flight", sel_addr);
        $fatal(1);
      end
      if (sel_copy_go && !free_any) begin
        $display("ERROR %m: copy of %05x granted with no free spare", sel_addr);
        $fatal(1);
      end
      if (remap_load && (copy_active || commit_now)) begin
        $display("ERROR %m: table load while a copy is in flight");
        $fatal(1);
      end
    end
`endif

endmodule
