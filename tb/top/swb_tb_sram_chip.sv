`timescale 1ps/1ps

module swb_tb_sram_chip #(
  parameter int  CHIP  = 0,
  parameter int  WORDS = 1 << 20,
  parameter real T_KQ   = 3200.0,    // clock to data valid (ps)
  parameter real T_KQX  = 1500.0,    // data hold after the next clock
  parameter real T_KQLZ = 1000.0,    // clock to output on
  parameter real T_KQHZ = 3000.0,    // clock to output off
  parameter real T_OEQ  = 3200.0,    // OE low to data valid
  parameter real T_OELZ = 0.0,       // OE low to output on
  parameter real T_OEHZ = 3000.0,    // OE high to output off
  parameter real T_S    = 1500.0,    // input setup
  parameter real T_H    = 500.0      // input hold
) (
  input  logic        clk,
  input  logic [19:0] a,
  inout  wire  [35:0] dq,
  input  logic [3:0]  bw_n,
  input  logic        ce_n,
  input  logic        we_n,
  input  logic        adv,
  input  logic        oe_n,
  input  logic        check_enable,
  input  logic [31:0] seed
);

  // PART FIGURES
  // A plusarg of the same name in ps replaces each, to run another part.
  real t_kq, t_kqx, t_kqlz, t_kqhz, t_oeq, t_oelz, t_oehz, t_s, t_h;

  function automatic real figure(input string name, input real default_ps);
    real value;
    if (!$value$plusargs({name, "=%f"}, value))
      value = default_ps;
    return value;
  endfunction

  initial begin
    t_kq   = figure("sram_tkq_ps", T_KQ);
    t_kqx  = figure("sram_tkqx_ps", T_KQX);
    t_kqlz = figure("sram_tkqlz_ps", T_KQLZ);
    t_kqhz = figure("sram_tkqhz_ps", T_KQHZ);
    t_oeq  = figure("sram_toeq_ps", T_OEQ);
    t_oelz = figure("sram_toelz_ps", T_OELZ);
    t_oehz = figure("sram_toehz_ps", T_OEHZ);
    t_s    = figure("sram_ts_ps", T_S);
    t_h    = figure("sram_th_ps", T_H);
    if (t_oelz > t_oeq || t_kqlz > t_kq || t_kqx > t_kq)
      fail("part figures out of order: tOELZ above tOEQ, or tKQLZ or tKQX above tKQ");
  end

  // STORAGE
  // Words are filled from a hash of the seed the first time they are touched,
  // to avoid filling 1M words at time zero.
  bit [35:0] mem     [0:WORDS-1];
  bit        known   [0:WORDS-1];
  bit        written [0:WORDS-1];

  int errors = 0;
  longint unsigned edges = 0;

  function automatic bit [35:0] garbage(input int unsigned address);
    longint unsigned x;
    x = {seed, 32'h0} ^ (longint'(CHIP) << 24) ^ longint'(address) ^ 64'h9E3779B97F4A7C15;
    x = (x ^ (x >> 30)) * 64'hBF58476D1CE4E5B9;
    x = (x ^ (x >> 27)) * 64'h94D049BB133111EB;
    x = x ^ (x >> 31);
    return x[35:0];
  endfunction

  function automatic bit [35:0] peek(input int unsigned address);
    if (!known[address]) begin
      mem[address]   = garbage(address);
      known[address] = 1'b1;
    end
    return mem[address];
  endfunction

  task automatic flip(input int unsigned address, input bit [35:0] mask);
    mem[address] = hold(address, peek(address) ^ mask);
  endtask

  // STUCK BITS
  // A stuck bit is forced in the stored word whenever the word changes, so
  // reads, flips and the image all see it.
  localparam int STUCK_MAX = 256;
  bit        stuck      [0:WORDS-1];
  bit [19:0] stuck_addr [0:STUCK_MAX-1];
  bit [35:0] stuck_mask [0:STUCK_MAX-1];
  bit [35:0] stuck_ones [0:STUCK_MAX-1];
  int stuck_count = 0;

  function automatic bit [35:0] hold(input int unsigned address, input bit [35:0] word);
    if (stuck[address])
      for (int i = 0; i < stuck_count; i++)
        if (stuck_addr[i] == 20'(address))
          word = (word & ~stuck_mask[i]) | stuck_ones[i];
    return word;
  endfunction

  task automatic stick(input int unsigned address, input bit [35:0] mask, input bit value);
    int i;
    for (i = 0; i < stuck_count; i++)
      if (stuck_addr[i] == 20'(address)) break;
    if (i == STUCK_MAX) begin
      fail($sformatf("more than %0d words with stuck bits", STUCK_MAX));
      return;
    end
    if (i == stuck_count) begin
      stuck_addr[i] = 20'(address);
      stuck_mask[i] = '0;
      stuck_ones[i] = '0;
      stuck_count++;
    end
    stuck_mask[i] |= mask;
    stuck_ones[i] = value ? stuck_ones[i] | mask : stuck_ones[i] & ~mask;
    stuck[address] = 1'b1;
    mem[address] = hold(address, peek(address));
  endtask

  task automatic fail(input string message);
    errors++;
    $display("%0t ns: SRAM %0d: ERROR %s", $realtime / 1000.0, CHIP, message);
  endtask

  // ACCESS LOG QUEUE
  // Read by the pair model, which joins both halves into one line.
  localparam int LOG_DEPTH = 64;
  bit              log_write [0:LOG_DEPTH-1];
  bit [19:0]       log_addr  [0:LOG_DEPTH-1];
  bit [35:0]       log_data  [0:LOG_DEPTH-1];
  longint unsigned log_count [0:LOG_DEPTH-1];
  int log_put = 0;

  task automatic push_log(input bit write, input bit [19:0] address, input bit [35:0] data,
                          input longint unsigned count);
    log_write[log_put % LOG_DEPTH] = write;
    log_addr[log_put % LOG_DEPTH]  = address;
    log_data[log_put % LOG_DEPTH]  = data;
    log_count[log_put % LOG_DEPTH] = count;
    log_put++;
  endtask

  // PIPELINE
  // Stage 1 holds the access registered one edge ago, stage 2 the one
  // registered two edges ago. Write data is captured for stage 2 before the
  // read of stage 1 looks up memory, so a read right behind a write sees it.
  bit              s1_valid, s1_write, s2_valid, s2_write;
  bit [19:0]       s1_addr, s2_addr;
  bit [3:0]        s1_bw, s2_bw;
  longint unsigned s1_count, s2_count;
  bit              burst_valid, burst_write;
  bit [19:0]       burst_addr;
  bit [3:0]        burst_bw;

  logic        out_enable;          // pins driven
  logic [35:0] out_word;            // word on the pins while driven
  bit        out_read, out_read_prev;
  bit [35:0] out_data, out_data_prev;
  event      drive_event;

  realtime last_control_change = 0;
  realtime last_dq_change = 0;
  realtime control_hold_until = 0;
  realtime dq_hold_until = 0;

  always @(posedge clk) begin : pipeline
    bit [35:0] data, old;
    bit        take_valid, take_write;
    bit [19:0] take_addr;
    bit [3:0]  take_bw;

    edges++;

    // input timing and unknowns
    if (check_enable) begin
      if ($realtime - last_control_change < t_s)
        fail($sformatf("address/control setup %0.0f ps < %0.0f ps",
                       $realtime - last_control_change, t_s));
      // Icarus mis-evaluates $isunknown on concatenations, so the XOR form is used.
      if ((^{ce_n, adv}) === 1'bx || (!adv && !ce_n && we_n === 1'bx))
        fail("unknown control at clock edge");
    end
    control_hold_until = $realtime + t_h;

    // write data of the access two edges back
    if (s2_valid && s2_write) begin
      if (check_enable && $realtime - last_dq_change < t_s)
        fail($sformatf("write data setup %0.0f ps < %0.0f ps",
                       $realtime - last_dq_change, t_s));
      dq_hold_until = $realtime + t_h;
      for (int b = 0; b < 4; b++)
        if (!s2_bw[b] && (^dq[9*b +: 9]) === 1'bx)
          fail($sformatf("unknown write data %h at word %05x", dq, s2_addr));
      old  = peek(s2_addr);
      data = old;
      for (int b = 0; b < 4; b++)
        if (!s2_bw[b])
          data[9*b +: 9] = dq[9*b +: 9];
      mem[s2_addr]     = hold(s2_addr, data);
      written[s2_addr] = 1'b1;
      push_log(1'b1, s2_addr, data, s2_count);
    end

    // read data of the access one edge back
    out_read_prev = out_read;
    out_data_prev = out_data;
    out_read = s1_valid && !s1_write;
    if (out_read) begin
      out_data = peek(s1_addr);
      push_log(1'b0, s1_addr, out_data, s1_count);
    end
    -> drive_event;

    // new access (ADV high continues a linear burst of the last load)
    if (adv === 1'b1) begin
      take_valid = burst_valid;
      take_write = burst_write;
      take_addr  = {burst_addr[19:2], burst_addr[1:0] + 2'd1};
      take_bw    = bw_n;
      burst_addr = take_addr;
    end else begin
      take_valid  = (ce_n === 1'b0);
      take_write  = (we_n === 1'b0);
      take_addr   = a;
      take_bw     = bw_n;
      burst_valid = take_valid;
      burst_write = take_write;
      burst_addr  = take_addr;
    end
    if (adv === 1'b0 && take_valid && check_enable && (^a) === 1'bx)
      fail("unknown address on an access");
    if (take_valid && take_write && check_enable && (^bw_n) === 1'bx)
      fail("unknown byte write enables on a write");

    s2_valid = s1_valid;
    s2_write = s1_write;
    s2_addr  = s1_addr;
    s2_bw    = s1_bw;
    s2_count = s1_count;
    s1_valid = take_valid;
    s1_write = take_write;
    s1_addr  = take_addr;
    s1_bw    = take_bw;
    s1_count = edges;
  end

  // INPUT HOLD
  always @(a or bw_n or ce_n or we_n or adv) begin
    if (check_enable && $realtime < control_hold_until)
      fail($sformatf("address/control hold %0.0f ps < %0.0f ps",
                     $realtime - (control_hold_until - t_h), t_h));
    last_control_change = $realtime;
  end

  always @(dq) begin
    if (check_enable && $realtime < dq_hold_until && !out_enable)
      fail($sformatf("write data hold %0.0f ps < %0.0f ps",
                     $realtime - (dq_hold_until - t_h), t_h));
    last_dq_change = $realtime;
  end

  // OUTPUT DRIVER
  // The pins carry a word only while both the clock path and the OE path
  // have it valid. Between the hold of one word and tKQ of the next, or
  // before tOEQ after OE falls, the outputs are undefined. A four-state run
  // drives X there. Verilator drives the inverse word instead, so that a
  // sample in that window gives wrong data.
  bit        clock_on = 1'b0;
  bit        clock_valid = 1'b0;
  bit [35:0] clock_word;
  bit        oe_on = 1'b0;
  bit        oe_valid = 1'b0;
  int        oe_change = 0;

  assign out_enable = clock_on && oe_on;
`ifdef VERILATOR
  assign out_word = (clock_valid && oe_valid) ? clock_word : ~clock_word;
`else
  assign out_word = (clock_valid && oe_valid) ? clock_word : 36'bx;
`endif

  assign dq = out_enable ? out_word : 36'bz;

  always @(drive_event) begin : clock_path
    realtime   when [0:3];
    int        action [0:3];
    realtime   start, swap_time;
    int        swap_action;
    bit        now_read, prev_read;
    bit [35:0] now_data;

    start     = $realtime;
    now_read  = out_read;
    prev_read = out_read_prev;
    now_data  = out_data;

    // 0 old word ends, 1 output on, 2 output off, 3 new word valid
    when[0] = t_kqx;  action[0] = 0;
    when[1] = t_kqlz; action[1] = 1;
    when[2] = t_kqhz; action[2] = 2;
    when[3] = t_kq;   action[3] = 3;
    for (int i = 0; i < 4; i++)
      for (int j = 0; j < 3 - i; j++)
        if (when[j] > when[j+1]) begin
          swap_time = when[j]; when[j] = when[j+1]; when[j+1] = swap_time;
          swap_action = action[j]; action[j] = action[j+1]; action[j+1] = swap_action;
        end

    for (int i = 0; i < 4; i++) begin
      if (start + when[i] > $realtime)
        #(start + when[i] - $realtime);
      case (action[i])
        0: if (prev_read) clock_valid = 1'b0;
        1: if (now_read && !prev_read) begin
             clock_word  = now_data;
             clock_valid = 1'b0;
             clock_on    = 1'b1;
           end
        2: if (!now_read) clock_on = 1'b0;
        3: if (now_read) begin
             clock_word  = now_data;
             clock_valid = 1'b1;
           end
        default: ;
      endcase
    end
  end

  // OE is registered in the FPGA, so its edges are a clock period apart and
  // longer than any of these delays. The change count drops a pending step
  // that a later edge has overtaken.
  always @(negedge oe_n) begin : oe_fall
    int change;
    oe_change++;
    change = oe_change;
    if (t_oelz > 0) #(t_oelz);
    if (change == oe_change) oe_on = 1'b1;
    #(t_oeq - t_oelz);
    if (change == oe_change) oe_valid = 1'b1;
  end

  always @(posedge oe_n) begin : oe_rise
    int change;
    oe_change++;
    change = oe_change;
    oe_valid = 1'b0;
    #(t_oehz);
    if (change == oe_change) oe_on = 1'b0;
  end

endmodule

// Overlap of the FPGA and SRAM drivers on the DQ pins of one chip, at one end of the bus.
module swb_tb_sram_overlap #(
  parameter int    CHIP = 0,
  parameter string PINS = "SRAM"
) (
  input  logic ours,                // FPGA drives one or more of these pins
  input  logic theirs,              // the SRAM drives them
  input  logic check_enable
);

  int      errors = 0;
  int      overlaps = 0;
  realtime widest = 0.0;
  int      our_windows = 0;
  int      their_windows = 0;
  realtime to_theirs = 1.0e9;       // ours off to theirs on, smallest seen
  realtime to_ours = 1.0e9;         // theirs off to ours on, smallest seen

  realtime our_on_at = 0.0, our_off_at = 0.0;
  realtime their_on_at = 0.0, their_off_at = 0.0;
  realtime our_gap = -1.0, their_gap = -1.0;
  realtime both_since = 0.0;
  bit      our_on = 1'b0;
  bit      their_on = 1'b0;

  // EDGES
  // Every overlap of non-zero length counts, judged on the times of the
  // edges themselves. Two edges of one instant in either order overlap for
  // zero time and do not count. A window and its hand-over count when the
  // window ends, and only if it lasted, because a four-state run can show our
  // drive for zero time where the returned word arrives or leaves.
  always @(ours or theirs) begin : edges
    bit our_now, their_now;
    our_now   = (ours === 1'b1);
    their_now = (theirs === 1'b1);

    if (our_on && their_on && !(our_now && their_now))
      close_overlap();

    if (!their_now && their_on && $realtime > their_on_at) begin
      their_windows++;
      their_off_at = $realtime;
      if (their_gap >= 0.0 && their_gap < to_theirs)
        to_theirs = their_gap;
    end
    if (!our_now && our_on && $realtime > our_on_at) begin
      our_windows++;
      our_off_at = $realtime;
      if (our_gap >= 0.0 && our_gap < to_ours)
        to_ours = our_gap;
    end
    if (their_now && !their_on) begin
      their_on_at = $realtime;
      their_gap = (our_now || !check_enable) ? -1.0 : $realtime - our_off_at;
    end
    if (our_now && !our_on) begin
      our_on_at = $realtime;
      our_gap = (their_now || !check_enable) ? -1.0 : $realtime - their_off_at;
    end

    if (our_now && their_now && !(our_on && their_on))
      both_since = $realtime;
    our_on   = our_now;
    their_on = their_now;
  end

  task automatic close_overlap();
    realtime length;
    length = $realtime - both_since;
    if (length <= 0.0)
      return;
    overlaps++;
    errors++;
    if (length > widest)
      widest = length;
    $display("%0t ns: SRAM %0d: ERROR bus contention at the %s pins, SRAM and FPGA both drive DQ for %0.3f ns from %0.3f ns",
             $realtime / 1000.0, CHIP, PINS, length / 1000.0, both_since / 1000.0);
  endtask

  // An overlap still open at the end of the run counts as well
  task automatic finish();
    if (our_on && their_on)
      close_overlap();
  endtask

endmodule
