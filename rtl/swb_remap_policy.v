// Remap policy: candidate words, their counts and the queue of waiting copies.
module swb_remap_policy #(
  parameter VARIANT     = "A",
  parameter SCRUB_WORDS = 1 << 20,
  parameter TIMER_BITS  = 28
) (
  input  wire         clk,
  input  wire         rst_dev,
  input  wire         rst,

  // decoded access events
  input  wire         evt_valid,
  input  wire [19:0]  evt_addr,
  input  wire [1:0]   evt_status,
  input  wire [4:0]   evt_requester,
  input  wire         evt_copy,
  input  wire         evt_wb,

  // host
  input  wire         remap_enable,
  input  wire [19:0]  remap_policy,
  input  wire         remap_clear,
  output reg          remap_refused,
  output reg  [19:0]  remap_refused_addr,
  output reg  [4:0]   remap_refused_requester,
  output wire         remap_pending,

  // scheduler table and copies
  input  wire [351:0] remap_table,
  input  wire         copy_commit,
  output reg          copy_valid,
  output reg  [19:0]  copy_addr,
  input  wire         copy_taken
);

  localparam integer SCRUB_LAST = SCRUB_WORDS - 1;

  integer i, j, s, m, k, a, e, r, c, q;

  // CYCLE TIMER
  // Counts from the device reset only, so tick boundaries survive a core reset.
  reg [TIMER_BITS-1:0] timer;

  always @(posedge clk)
    if (rst_dev)
      timer <= {TIMER_BITS{1'b0}};
    else
      timer <= timer + 1'b1;

  // INPUT REGISTERS
  reg        in_valid;
  reg [19:0] in_addr;
  reg [1:0]  in_status;
  reg [4:0]  in_requester;
  reg        in_copy;
  reg        in_wb;
  reg        in_enable;
  reg [12:0] in_policy;
  reg [3:0]  in_sources;
  reg        in_clear;
  reg        in_timer_tick;
  reg [15:0] in_free;
  reg        in_commit;

  always @(posedge clk) begin
    in_addr      <= evt_addr;
    in_status    <= evt_status;
    in_requester <= evt_requester;
    in_copy      <= evt_copy;
    in_wb        <= evt_wb;
    in_enable    <= remap_enable;
    in_policy    <= remap_policy[12:0];
    in_sources   <= remap_policy[19:16];
    for (s = 0; s < 16; s = s + 1)
      in_free[s] <= remap_table[22*s+20 +: 2] == 2'd0;
  end

  always @(posedge clk)
    if (rst) begin
      in_valid      <= 1'b0;
      in_clear      <= 1'b0;
      in_timer_tick <= 1'b0;
      in_commit     <= 1'b0;
    end else begin
      in_valid      <= evt_valid;
      in_clear      <= remap_clear;
      in_timer_tick <= &timer;
      in_commit     <= copy_commit;
    end

  // SOURCES
  wire from_scrub    = in_requester == 5'd16;
  wire from_fix      = in_requester == 5'd17;
  wire from_downlink = VARIANT == "B" && (in_requester == 5'd14 || in_requester == 5'd15);
  wire from_slot     = in_requester[4:3] == 2'b01 && !from_downlink;

  wire source = from_scrub && in_sources[0] || from_fix && in_sources[1] ||
                from_slot && in_sources[2] || from_downlink && in_sources[3];

  wire [2:0] unused_policy = remap_policy[15:13];

  // CANDIDATES
  // A new word is written a cycle late (late_*), to keep the replacement
  // choice off the write enables. Until then the *_now values stand in for
  // the registers.
  reg [7:0]  cand_valid;
  reg [19:0] cand_addr  [0:7];
  reg [3:0]  cand_count [0:7];       // saturates at 15
  reg [7:0]  cand_armed;
  reg [7:0]  cand_age   [0:7];       // ticks since the first count, saturating
  reg [7:0]  expired;                // age has reached the next event's window
  reg [7:0]  older      [0:7];       // [i][j]: i was tracked before j
  reg [7:0]  ahead      [0:7];       // [i][j]: i is ahead of j in list order
  reg [7:0]  lower      [0:7];       // [i][j]: i is replaced before j

  reg [7:0]  late_track;
  reg        late_append;
  reg        late_keep;
  reg        late_armed;
  reg        late_tick;
  reg        late_expired;
  reg [19:0] late_addr;

  reg [7:0]  valid_now;
  reg [3:0]  count_now [0:7];
  reg [7:0]  armed_now;
  reg [7:0]  age_now   [0:7];
  reg [7:0]  expired_now;
  reg [7:0]  older_now [0:7];
  reg [7:0]  ahead_now [0:7];
  reg [7:0]  lower_now [0:7];

  always @* begin
    for (i = 0; i < 8; i = i + 1) begin
      valid_now[i]   = late_track[i] ? late_keep : cand_valid[i];
      count_now[i]   = late_track[i] ? 4'd1 : cand_count[i];
      armed_now[i]   = late_track[i] ? late_armed : cand_armed[i];
      age_now[i]     = late_track[i] ? {7'd0, late_tick} : cand_age[i];
      expired_now[i] = late_track[i] ? late_expired : expired[i];
    end
    // Only the upper triangle is kept, since each relation is antisymmetric
    // between valid entries.
    for (i = 0; i < 8; i = i + 1)
      for (j = i + 1; j < 8; j = j + 1) begin
        older_now[i][j] = late_track[i] ? 1'b0 : late_track[j] ? 1'b1 : older[i][j];
        ahead_now[i][j] = late_append && late_track[i] ? 1'b0 :
                          late_append && late_track[j] ? 1'b1 : ahead[i][j];
        lower_now[i][j] = late_track[i] ? cand_count[j] > 4'd1 :
                          late_track[j] ? cand_count[i] <= 4'd1 : lower[i][j];
        older_now[j][i] = !older_now[i][j];
        ahead_now[j][i] = !ahead_now[i][j];
        lower_now[j][i] = !lower_now[i][j];
      end
    for (i = 0; i < 8; i = i + 1) begin
      older_now[i][i] = 1'b0;
      ahead_now[i][i] = 1'b0;
      lower_now[i][i] = 1'b0;
    end
  end

  // WAITING COPIES
  reg [19:0] wait_addr [0:15];
  reg [15:0] wait_valid;
  reg [3:0]  wait_wr;
  reg [3:0]  wait_rd;
  reg [4:0]  wait_count;
  reg        active;                 // granted, not yet committed
  reg        store;                  // pushed, not yet written
  reg [19:0] store_addr;
  reg [19:0] active_addr;

  assign remap_pending = wait_count != 5'd0 || store;

  // COMPARE
  // The table seen here is the one before the update of the event ahead,
  // which the apply stage corrects with cmp_same and the last_* registers.
  // A commit counts before the events of its own cycle.
  reg [7:0] match;
  reg       waiting;

  always @* begin
    for (m = 0; m < 8; m = m + 1)
      match[m] = late_track[m] ? late_keep && late_addr == in_addr :
                                 cand_valid[m] && cand_addr[m] == in_addr;
    waiting = active && !in_commit && active_addr == in_addr || store && store_addr == in_addr;
    for (m = 0; m < 16; m = m + 1)
      if (wait_valid[m] && wait_addr[m] == in_addr)
        waiting = 1'b1;
  end

  reg        cmp_valid;
  reg        cmp_counted;
  reg        cmp_wb;
  reg [19:0] cmp_addr;
  reg [4:0]  cmp_requester;
  reg [7:0]  cmp_match;
  reg        cmp_waiting;
  reg        cmp_same;               // same word as the event being applied
  reg        cmp_scrub_last;
  reg        cmp_timer_tick;
  reg        cmp_clear;
  reg [3:0]  cmp_threshold;
  reg [3:0]  cmp_below;              // threshold - 1, the count that reaches it
  reg        cmp_timer;
  reg [4:0]  cmp_free;

  reg [4:0] free_sum;

  always @* begin
    free_sum = 5'd0;
    for (k = 0; k < 16; k = k + 1)
      free_sum = free_sum + in_free[k];
  end

  always @(posedge clk) begin
    cmp_counted    <= in_status == 2'd1 && source;
    cmp_wb         <= in_wb;
    cmp_addr       <= in_addr;
    cmp_requester  <= in_requester;
    cmp_match      <= match;
    cmp_waiting    <= waiting;
    cmp_same       <= cmp_valid && cmp_addr == in_addr;
    cmp_threshold  <= in_policy[3:0];
    cmp_below      <= in_policy[3:0] - 4'd1;
    cmp_timer      <= in_policy[12];
    cmp_free       <= free_sum;
  end

  always @(posedge clk)
    if (rst) begin
      cmp_valid      <= 1'b0;
      cmp_scrub_last <= 1'b0;
      cmp_timer_tick <= 1'b0;
      cmp_clear      <= 1'b0;
    end else begin
      cmp_valid      <= in_valid && in_enable && !in_copy &&
                        (in_wb || in_status == 2'd1 && source);
      cmp_scrub_last <= in_valid && !in_copy && from_scrub && in_addr == SCRUB_LAST[19:0];
      cmp_timer_tick <= in_timer_tick;
      cmp_clear      <= in_clear;
    end

  // APPLY
  reg [7:0] last_touched;            // entries whose word changed in the last update
  reg [7:0] last_entry;              // entry that now holds the last event's word
  reg       last_pushed;

  wire [3:0] threshold = cmp_threshold;
  wire       tick      = cmp_timer ? cmp_timer_tick : cmp_scrub_last;
  wire [7:0] window    = in_policy[11:4];   // the next event's

  wire [7:0] hit_vec = cmp_match & ~last_touched | (cmp_same ? last_entry : 8'd0);
  wire       hit     = |hit_vec;
  wire       counted = cmp_valid && cmp_counted && !(cmp_waiting || cmp_same && last_pushed);
  wire       track   = counted && !hit;
  wire       room    = cmp_free > wait_count + store + active;

  reg [7:0] stale;                   // valid and expired
  reg [7:0] first_free;
  reg [7:0] first_stale;
  reg [7:0] victim;
  reg [7:0] alloc;
  reg [3:0] hit_next [0:7];          // count once the event counts in the entry
  reg [7:0] hit_reach;
  reg [7:0] lower_inc [0:7];         // row i of lower once i has counted
  reg [7:0] lower_one [0:7];         // row i of lower once i restarts at 1
  reg [7:0] upper_inc [0:7];         // row i of lower once column j has counted
  reg [7:0] upper_one [0:7];         // row i of lower once column j restarts at 1
  reg       remove;
  reg       rearm;
  reg       push;
  reg       refuse;
  reg [7:0] write_hit;
  reg [7:0] write_armed;

  always @* begin
    // free entry, then the first expired in list order, then the lowest count
    stale      = valid_now & expired_now;
    first_free = 8'd0;
    for (i = 7; i >= 0; i = i - 1)
      if (!valid_now[i])
        first_free = 8'd1 << i;
    for (i = 0; i < 8; i = i + 1) begin
      first_stale[i] = stale[i];
      victim[i]      = 1'b1;
      for (j = 0; j < 8; j = j + 1)
        if (j != i) begin
          if (stale[j] && ahead_now[j][i])
            first_stale[i] = 1'b0;
          if (!lower_now[i][j])
            victim[i] = 1'b0;
        end
    end
    alloc = |first_free ? first_free : |stale ? first_stale : victim;

    // count and threshold of each entry, were the event to count in it
    for (i = 0; i < 8; i = i + 1) begin
      if (stale[i])
        hit_next[i] = 4'd1;
      else if (armed_now[i] && count_now[i] != 4'd15)
        hit_next[i] = count_now[i] + 4'd1;
      else
        hit_next[i] = count_now[i];
      hit_reach[i] = threshold != 4'd0 &&
                     (stale[i] ? threshold == 4'd1 : armed_now[i] && count_now[i] >= cmp_below);
    end

    // lower after one count of row i (or column j), or a restart at 1
    for (i = 0; i < 8; i = i + 1)
      for (j = 0; j < 8; j = j + 1) begin
        lower_inc[i][j] = count_now[i] == 4'd15 ? lower_now[i][j] :
                          count_now[i] + 4'd1 < count_now[j] ||
                          count_now[i] + 4'd1 == count_now[j] && older_now[i][j];
        upper_inc[i][j] = lower_now[i][j] || count_now[j] != 4'd15 &&
                          (count_now[i] == count_now[j] ||
                           older_now[i][j] && count_now[i] == count_now[j] + 4'd1);
        lower_one[i][j] = count_now[j] > 4'd1 || count_now[j] == 4'd1 && older_now[i][j];
        upper_one[i][j] = count_now[i] == 4'd1 && older_now[i][j];
      end

    remove = counted && (hit ? |(hit_vec & hit_reach) : threshold == 4'd1);
    rearm  = cmp_valid && cmp_wb && (hit || track) && !remove;
    push   = remove && room;
    refuse = remove && !room;

    write_hit   = counted ? hit_vec : 8'd0;
    write_armed = counted || rearm ? hit_vec : 8'd0;
  end

  // CANDIDATE UPDATE
  reg [7:0] age_next [0:7];

  always @* begin
    for (a = 0; a < 8; a = a + 1)
      if (write_hit[a] && stale[a])
        age_next[a] = {7'd0, tick};
      else if (tick && age_now[a] != 8'hff)
        age_next[a] = age_now[a] + 8'd1;
      else
        age_next[a] = age_now[a];
  end

  always @(posedge clk)
    for (e = 0; e < 8; e = e + 1) begin
      if (late_track[e])
        cand_addr[e] <= late_addr;
      cand_count[e] <= write_hit[e] ? hit_next[e] : count_now[e];
      cand_armed[e] <= write_armed[e] ? rearm : armed_now[e];
      cand_age[e] <= age_next[e];
      expired[e]  <= window != 8'd0 && age_next[e] >= window;
    end

  always @(posedge clk)
    if (rst || cmp_clear)
      cand_valid <= 8'd0;
    else
      cand_valid <= valid_now & ~(remove ? hit_vec : 8'd0);

  always @(posedge clk) begin
    late_append  <= |first_free;
    late_keep    <= !remove;
    late_armed   <= rearm;
    late_tick    <= tick;
    late_expired <= window == 8'd1 && tick;
    late_addr    <= cmp_addr;
  end

  always @(posedge clk)
    if (rst || cmp_clear)
      late_track <= 8'd0;
    else
      late_track <= track ? alloc : 8'd0;

  // A new word is the youngest. An appended word goes behind every other in
  // list order, while a word that replaces another keeps its place. Only the
  // row and column of a counted entry change in lower.
  always @(posedge clk)
    for (r = 0; r < 8; r = r + 1)
      for (c = r + 1; c < 8; c = c + 1) begin
        older[r][c] <= older_now[r][c];
        ahead[r][c] <= ahead_now[r][c];
        if (write_hit[r] && stale[r])
          lower[r][c] <= lower_one[r][c];
        else if (write_hit[r] && armed_now[r])
          lower[r][c] <= lower_inc[r][c];
        else if (write_hit[c] && stale[c])
          lower[r][c] <= upper_one[r][c];
        else if (write_hit[c] && armed_now[c])
          lower[r][c] <= upper_inc[r][c];
        else
          lower[r][c] <= lower_now[r][c];
      end

  always @(posedge clk)
    if (rst || cmp_clear) begin
      last_touched <= 8'hff;
      last_entry   <= 8'd0;
      last_pushed  <= 1'b0;
    end else begin
      last_touched <= track ? alloc : remove ? hit_vec : 8'd0;
      last_entry   <= track && !remove ? alloc : 8'd0;
      last_pushed  <= push;
    end

  // REFUSAL
  always @(posedge clk) begin
    remap_refused_addr      <= cmp_addr;
    remap_refused_requester <= cmp_requester;
  end

  always @(posedge clk)
    if (rst)
      remap_refused <= 1'b0;
    else
      remap_refused <= refuse;

  // WAITING QUEUE
  // A push is written a cycle after the apply stage, to keep the queue's
  // write enables and count off the threshold compare.
  always @(posedge clk) begin
    store_addr <= cmp_addr;
    if (store)
      wait_addr[wait_wr] <= store_addr;
  end

  // A commit clears active in the cycle its table change reaches cmp_free.
  // A cycle later would count the copy twice, as active and as a spare in use.
  always @(posedge clk)
    if (rst) begin
      store      <= 1'b0;
      wait_valid <= 16'd0;
      wait_wr    <= 4'd0;
      wait_rd    <= 4'd0;
      wait_count <= 5'd0;
      active     <= 1'b0;
      copy_valid <= 1'b0;
    end else begin
      store <= push;
      for (q = 0; q < 16; q = q + 1)
        if (store && wait_wr == q[3:0])
          wait_valid[q] <= 1'b1;
        else if (copy_taken && wait_rd == q[3:0])
          wait_valid[q] <= 1'b0;
      if (store)
        wait_wr <= wait_wr + 4'd1;
      if (copy_taken)
        wait_rd <= wait_rd + 4'd1;
      wait_count <= wait_count + store - copy_taken;
      if (copy_taken)
        active <= 1'b1;
      else if (in_commit)
        active <= 1'b0;
      copy_valid <= |wait_valid && !active && !copy_taken;
    end

  // The head is registered for the fix port, one cycle behind the queue,
  // which copy_valid follows.
  always @(posedge clk) begin
    copy_addr <= wait_addr[wait_rd];
    if (copy_taken)
      active_addr <= copy_addr;
  end

endmodule
