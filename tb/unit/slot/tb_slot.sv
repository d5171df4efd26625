`timescale 1ns / 1ps

module tb_slot;

  localparam int MEM_WORDS = 16384;     // 128 KB model memory
  localparam int SKID      = 8;
  localparam int READ_LAT  = 8;
  localparam [7:0] LA      = 8'h42;
  localparam [8:0] EOP     = 9'h100;
  localparam [8:0] EEP     = 9'h101;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // DUT
  logic        slot_reset = 1'b0;
  logic        init_done  = 1'b0;
  logic        rx_valid   = 1'b0;
  logic [8:0]  rx_char    = 9'd0;
  wire         rx_ready;
  wire         tx_valid;
  wire  [8:0]  tx_char;
  logic        tx_ready   = 1'b0;
  logic        link_running = 1'b0;
  logic        link_lost  = 1'b0;
  wire         link_hold;
  wire         wq_valid;
  wire  [19:0] wq_addr;
  wire  [7:0]  wq_mask;
  wire  [63:0] wq_data;
  wire  [3:0]  wq_tag;
  logic        wq_credit = 1'b0;
  logic        wc_valid  = 1'b0;
  logic [3:0]  wc_tag    = 4'd0;
  logic        wc_err    = 1'b0;
  wire         rq_valid;
  wire  [19:0] rq_addr;
  logic        rq_credit = 1'b0;
  logic        rr_valid  = 1'b0;
  logic [63:0] rr_data   = 64'd0;
  logic        rr_err    = 1'b0;
  wire         rf_req;
  logic        rf_ack    = 1'b0;
  logic [23:0] window_base  = 24'h000000;
  logic [23:0] window_limit = 24'h020000;
  wire evt_packet, evt_header_discard, evt_crc_error, evt_length_error, evt_drop;
  wire [2:0] evt_buffer_corrected, evt_buffer_uncorrectable;

  swb_slot #(.SKID_DEPTH(SKID)) dut (
    .clk(clk), .rst(rst), .slot_reset(slot_reset), .init_done(init_done),
    .rx_valid(rx_valid), .rx_char(rx_char), .rx_ready(rx_ready),
    .tx_valid(tx_valid), .tx_char(tx_char), .tx_ready(tx_ready),
    .link_running(link_running), .link_lost(link_lost), .link_hold(link_hold),
    .wq_valid(wq_valid), .wq_addr(wq_addr), .wq_mask(wq_mask), .wq_data(wq_data),
    .wq_tag(wq_tag), .wq_credit(wq_credit),
    .wc_valid(wc_valid), .wc_tag(wc_tag), .wc_err(wc_err),
    .rq_valid(rq_valid), .rq_addr(rq_addr), .rq_credit(rq_credit),
    .rr_valid(rr_valid), .rr_data(rr_data), .rr_err(rr_err),
    .rf_req(rf_req), .rf_ack(rf_ack),
    .port_address(LA), .window_base(window_base), .window_limit(window_limit),
    .evt_packet(evt_packet), .evt_header_discard(evt_header_discard),
    .evt_crc_error(evt_crc_error), .evt_length_error(evt_length_error),
    .evt_drop(evt_drop), .evt_buffer_corrected(evt_buffer_corrected),
    .evt_buffer_uncorrectable(evt_buffer_uncorrectable)
  );

  // ERRORS
  int errors = 0;

  task automatic fail(input string what);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, what);
    if (errors > 20) begin
      $fatal(1, "FAIL tb_slot: too many errors");
    end
  endtask

  // CRC-16/PKT
  function automatic [15:0] crc_step(input [15:0] c, input [7:0] b);
    logic fb;
    crc_step = c;
    for (int n = 7; n >= 0; n--) begin
      fb = crc_step[15] ^ b[n];
      crc_step = {crc_step[14:0], 1'b0} ^ (fb ? 16'h1021 : 16'h0000);
    end
  endfunction

  // MEMORIES
  // sched_mem is written in grant order by the scheduler model. model_mem is
  // written in command order when a packet is queued, which is what the
  // ordering rules promise for the bytes that one slot can see.
  logic [63:0] sched_mem [0:MEM_WORDS-1];
  logic        sched_bad [0:MEM_WORDS-1];
  logic [63:0] model_mem [0:MEM_WORDS-1];
  logic        model_bad [0:MEM_WORDS-1];

  task automatic mark_bad(input int word);
    sched_bad[word] = 1'b1;
    model_bad[word] = 1'b1;
  endtask

  // SCHEDULER MODEL
  logic [19:0] w_addr_q [$];
  logic [7:0]  w_mask_q [$];
  logic [63:0] w_data_q [$];
  logic [3:0]  w_tag_q  [$];
  logic [19:0] r_addr_q [$];
  logic [3:0]  c_tag_q  [$];
  logic        c_err_q  [$];
  longint      c_due_q  [$];
  logic [63:0] rr_data_q[$];
  logic        rr_err_q [$];
  longint      rr_due_q [$];
  longint      wcredit_due_q [$];   // credits pass register stages on the way back
  longint      rcredit_due_q [$];
  int          tag_pending [0:15];
  int          grant_mode  = 0;     // 0 even, 1 writes first, 2 reads first
  logic        pause_writes = 1'b0;
  logic        pause_reads  = 1'b0;
  int          read_grants  = 0;
  int          write_grants = 0;
  int          force_write_grants = 0;  // grants the message replay asks for
  int          force_read_grants  = 0;
  int          write_requests [0:MEM_WORDS-1];   // requests seen per word
  int          read_requests  [0:MEM_WORDS-1];

  task automatic sched_clear();
    w_addr_q.delete(); w_mask_q.delete(); w_data_q.delete(); w_tag_q.delete();
    r_addr_q.delete(); c_tag_q.delete(); c_err_q.delete(); c_due_q.delete();
    rr_data_q.delete(); rr_err_q.delete(); rr_due_q.delete();
    wcredit_due_q.delete(); rcredit_due_q.delete();
    for (int t = 0; t < 16; t++) tag_pending[t] = 0;
  endtask

  initial sched_clear();

  always @(posedge clk) begin
    logic grant_w, grant_r;
    int   pick;
    wq_credit <= 1'b0;
    rq_credit <= 1'b0;
    wc_valid  <= 1'b0;
    rr_valid  <= 1'b0;
    if (rst) begin
      sched_clear();
      rf_ack <= 1'b0;
    end else begin
      // requests
      if (wq_valid) begin
        if (wq_mask == 8'd0) fail("write request with an empty mask");
        if (wq_addr >= MEM_WORDS) fail("write request outside the model memory");
        if (wq_addr < MEM_WORDS) write_requests[wq_addr]++;
        w_addr_q.push_back(wq_addr); w_mask_q.push_back(wq_mask);
        w_data_q.push_back(wq_data); w_tag_q.push_back(wq_tag);
        tag_pending[wq_tag]++;
        if (w_addr_q.size() > SKID) fail("write skid FIFO overflow");
      end
      if (rq_valid) begin
        if (rf_req) fail("read request while rf_req is high");
        if (rq_addr >= MEM_WORDS) fail("read request outside the model memory");
        if (rq_addr < MEM_WORDS) read_requests[rq_addr]++;
        r_addr_q.push_back(rq_addr);
        if (r_addr_q.size() > SKID) fail("read skid FIFO overflow");
      end

      // one grant per cycle
      grant_w = 1'b0;
      grant_r = 1'b0;
      pick = $urandom % 100;
      if (force_write_grants != 0 && w_addr_q.size() != 0) begin
        grant_w = 1'b1;
        force_write_grants--;
      end else if (force_read_grants != 0 && r_addr_q.size() != 0 && !rf_req) begin
        grant_r = 1'b1;
        force_read_grants--;
      end else if (w_addr_q.size() != 0 && !pause_writes &&
          (grant_mode == 1 ? pick < 90 : grant_mode == 2 ? pick < 5 : pick < 45))
        grant_w = 1'b1;
      else if (r_addr_q.size() != 0 && !pause_reads && !rf_req &&
               (grant_mode == 2 ? pick < 95 : grant_mode == 1 ? pick >= 97 : pick >= 50))
        grant_r = 1'b1;

      if (grant_w) begin : do_write
        logic [19:0] a; logic [7:0] m; logic [63:0] d; logic [3:0] t; logic e;
        a = w_addr_q.pop_front(); m = w_mask_q.pop_front();
        d = w_data_q.pop_front(); t = w_tag_q.pop_front();
        e = 1'b0;
        if (m == 8'hFF) begin
          sched_mem[a] = d;
          sched_bad[a] = 1'b0;
        end else if (sched_bad[a]) begin
          e = 1'b1;
        end else begin
          for (int l = 0; l < 8; l++)
            if (m[l]) sched_mem[a][8*l +: 8] = d[8*l +: 8];
        end
        c_tag_q.push_back(t); c_err_q.push_back(e);
        c_due_q.push_back(cycle + 3 + ($urandom % 16));
        wcredit_due_q.push_back(cycle + 1 + $urandom % 6);
        write_grants++;
      end
      if (grant_r) begin : do_read
        logic [19:0] a;
        a = r_addr_q.pop_front();
        rr_data_q.push_back(sched_mem[a]);
        rr_err_q.push_back(sched_bad[a]);
        rr_due_q.push_back(cycle + READ_LAT);
        rcredit_due_q.push_back(cycle + 1 + $urandom % 6);
        read_grants++;
      end

      // flush drops queued reads one credit at a time
      if (rf_req && !grant_r && r_addr_q.size() != 0) begin
        void'(r_addr_q.pop_front());
        rcredit_due_q.push_back(cycle + 1 + $urandom % 6);
      end

      // one credit a cycle per channel, in grant order
      if (wcredit_due_q.size() != 0 && wcredit_due_q[0] <= cycle) begin
        void'(wcredit_due_q.pop_front());
        wq_credit <= 1'b1;
      end
      if (rcredit_due_q.size() != 0 && rcredit_due_q[0] <= cycle) begin
        void'(rcredit_due_q.pop_front());
        rq_credit <= 1'b1;
      end
      if (!rf_req)
        rf_ack <= 1'b0;
      else if (r_addr_q.size() == 0 && rr_due_q.size() == 0)
        rf_ack <= 1'b1;

      // completions in any order, one a cycle
      for (int n = 0; n < c_due_q.size(); n++) begin
        if (c_due_q[n] <= cycle) begin
          wc_valid <= 1'b1;
          wc_tag   <= c_tag_q[n];
          wc_err   <= c_err_q[n];
          tag_pending[c_tag_q[n]]--;
          c_tag_q.delete(n); c_err_q.delete(n); c_due_q.delete(n);
          break;
        end
      end

      // read data in issue order
      if (rr_due_q.size() != 0 && rr_due_q[0] <= cycle) begin
        rr_valid <= 1'b1;
        rr_data  <= rr_data_q.pop_front();
        rr_err   <= rr_err_q.pop_front();
        void'(rr_due_q.pop_front());
      end
    end
  end

  // LINK MODEL
  logic [8:0] rx_queue [$];
  logic [8:0] expect_q [$];
  int         reply_tag_q [$];     // per expected reply: tag of an accepted write, or -1
  int         restart_delay = 20;
  int         min_down      = 0;
  int         down_count    = 0;
  int         tx_ready_pct  = 80;
  logic       tx_stall      = 1'b0;
  logic       drop_request  = 1'b0;
  logic       eep_pending   = 1'b0;
  int         lost_pending  = 0;      // whole packets discarded, each reported with 0x103
  int         n_lost = 0, e_lost = 0;
  logic       mid_packet    = 1'b0;
  int         lost_delay    = 0;
  int         reply_chars   = 0;
  int         replies_seen  = 0;
  int         ignored_chars = 0;
  int         rx_gap_pct    = 40;

  // whole packets among the characters that a drop discards
  function automatic int whole_packets(input logic held);
    logic tail, open;
    int   whole;
    tail  = mid_packet;
    open  = 1'b0;
    whole = 0;
    for (int n = held ? -1 : 0; n < rx_queue.size(); n++) begin
      logic [8:0] c;
      c = n < 0 ? rx_char : rx_queue[n];
      if (c[8]) begin
        if (open && !tail) whole++;
        open = 1'b0;
        tail = 1'b0;
      end else if (!tail) begin
        open = 1'b1;
      end
    end
    return whole;
  endfunction

  always @(posedge clk) begin
    logic up;
    logic held;
    up = link_running;
    link_lost <= 1'b0;
    held = rx_valid && !rx_ready;

    if (rx_valid && rx_ready) begin
      mid_packet = !rx_char[8];
      rx_valid <= 1'b0;
    end

    if (rst) begin
      up = 1'b0;
      down_count = 0;
      min_down = 0;
      mid_packet = 1'b0;
      rx_valid <= 1'b0;
    end else if (drop_request) begin
      // remote drop: the link inserts EEP and reports the loss a little later
      drop_request = 1'b0;
      up = 1'b0;
      lost_pending = whole_packets(held);
      e_lost += lost_pending;
      rx_queue.delete();
      rx_valid <= 1'b0;
      eep_pending = mid_packet;
      mid_packet = 1'b0;
      lost_delay = 3;
      down_count = 0;
      min_down = 10;
    end else if (link_running && link_hold) begin
      up = 1'b0;
      lost_pending = whole_packets(held);
      e_lost += lost_pending;
      rx_queue.delete();
      rx_valid <= 1'b0;
      eep_pending = mid_packet;
      mid_packet = 1'b0;
      link_lost <= 1'b1;
      down_count = 0;
      min_down = 10;
    end else if (!link_running) begin
      down_count++;
      if (!link_hold && !eep_pending && lost_pending == 0 && lost_delay == 0 &&
          down_count > min_down &&
          down_count > restart_delay)
        up = 1'b1;
    end
    if (lost_delay != 0) begin
      lost_delay--;
      if (lost_delay == 0) link_lost <= 1'b1;
    end
    link_running <= up;

    // receive characters
    if (!(rx_valid && !rx_ready) && !rst) begin
      // The link closes a cut packet only once the port has left its hold,
      // because the port takes and drops every character under the hold.
      if (eep_pending && !link_hold) begin
        rx_valid    <= 1'b1;
        rx_char     <= EEP;
        eep_pending = 1'b0;
      end else if (lost_pending != 0 && !link_running && !link_hold && lost_delay == 0 &&
                   down_count > 8) begin
        // like the link, only once the slot has seen the loss and left its hold
        rx_valid     <= 1'b1;
        rx_char      <= 9'h103;
        lost_pending = lost_pending - 1;
      end else if (up && rx_queue.size() != 0 && ($urandom % 100) >= rx_gap_pct) begin
        rx_valid <= 1'b1;
        rx_char  <= rx_queue.pop_front();
      end
    end

    // transmit characters
    tx_ready <= link_running ? (!tx_stall && ($urandom % 100) < tx_ready_pct) : 1'b1;
    if (tx_valid && tx_ready) begin
      if (!link_running) begin
        ignored_chars++;
      end else if (expect_q.size() == 0) begin
        fail($sformatf("unexpected reply character %03h", tx_char));
      end else begin
        logic [8:0] want;
        want = expect_q.pop_front();
        reply_chars++;
        if (want !== tx_char)
          fail($sformatf("reply character %03h, expected %03h (reply %0d)", tx_char, want,
                         replies_seen));
        if (tx_char[8]) begin
          int t;
          replies_seen++;
          t = reply_tag_q.pop_front();
          if (t >= 0 && tag_pending[t] != 0)
            fail($sformatf("write reply sent with %0d words of tag %0d not complete",
                           tag_pending[t], t));
        end
      end
    end
  end

  // replies still expected when the link goes down are lost
  task automatic forget_replies();
    while (link_running) @(posedge clk);
    expect_q.delete();
    reply_tag_q.delete();
  endtask

  task automatic link_drop();
    drop_request = 1'b1;
    @(posedge clk);
    forget_replies();
  endtask

  // EVENTS
  int n_packet = 0, n_hdr = 0, n_crc = 0, n_len = 0, n_drop = 0, n_bcorr = 0, n_bunc = 0;
  int e_packet = 0, e_hdr = 0, e_crc = 0, e_len = 0, e_drop = 0, e_bcorr = 0, e_bunc = 0;
  int n_bcorr_shared = 0, n_bunc_shared = 0;   // cycles with more than one upset


  always @(posedge clk) begin
    if (!rst) begin
      n_packet += evt_packet;
      n_hdr    += evt_header_discard && !evt_drop;
      n_lost   += evt_header_discard && evt_drop;
      n_crc    += evt_crc_error;
      n_len    += evt_length_error;
      n_drop   += evt_drop && !evt_header_discard;
      n_bcorr  += evt_buffer_corrected;
      n_bunc   += evt_buffer_uncorrectable;
      n_bcorr_shared += (evt_buffer_corrected > 3'd1);
      n_bunc_shared  += (evt_buffer_uncorrectable > 3'd1);
    end
  end

  // no unknown control outputs once out of reset
  always @(posedge clk) begin
    if (!rst && ((^{rx_ready, tx_valid, link_hold, wq_valid, rq_valid, rf_req,
                            evt_packet, evt_header_discard, evt_crc_error,
                            evt_length_error, evt_drop}) === 1'bx))
      fail($sformatf("unknown value on a control output %b", {rx_ready, tx_valid, link_hold, wq_valid, rq_valid, rf_req, evt_packet, evt_header_discard, evt_crc_error, evt_length_error, evt_drop}));
  end

  // PACKET BUILDING
  logic [8:0] packet [$];
  int         next_tid = 1;
  int         accepted_writes = 0;

  task automatic put_byte(input [7:0] b);
    packet.push_back({1'b0, b});
  endtask

  task automatic put_header(input [7:0] la, input [7:0] pid, input [7:0] cmd,
                            input [15:0] tid, input [23:0] addr, input [15:0] len,
                            input logic bad_crc);
    logic [7:0]  h [0:10];
    logic [15:0] c;
    h[0] = la; h[1] = pid; h[2] = cmd; h[3] = 8'hA0 ^ tid[7:0];
    h[4] = tid[15:8]; h[5] = tid[7:0];
    h[6] = addr[23:16]; h[7] = addr[15:8]; h[8] = addr[7:0];
    h[9] = len[15:8]; h[10] = len[7:0];
    c = 16'hFFFF;
    for (int n = 0; n < 11; n++) begin
      put_byte(h[n]);
      c = crc_step(c, h[n]);
    end
    if (bad_crc) c = c ^ 16'h0100;
    put_byte(c[15:8]);
    put_byte(c[7:0]);
  endtask

  // expected reply header, and the data CRC state for what follows
  task automatic expect_header(input [7:0] cmd, input [7:0] status, input [15:0] tid,
                               input [15:0] len);
    logic [7:0]  h [0:7];
    logic [15:0] c;
    h[0] = 8'hA0 ^ tid[7:0]; h[1] = 8'hF5; h[2] = cmd | 8'h80; h[3] = status;
    h[4] = tid[15:8]; h[5] = tid[7:0]; h[6] = len[15:8]; h[7] = len[7:0];
    c = 16'hFFFF;
    for (int n = 0; n < 8; n++) begin
      expect_q.push_back({1'b0, h[n]});
      c = crc_step(c, h[n]);
    end
    expect_q.push_back({1'b0, c[15:8]});
    expect_q.push_back({1'b0, c[7:0]});
  endtask

  task automatic expect_short_reply(input [7:0] cmd, input [7:0] status, input [15:0] tid,
                                    input int tag);
    expect_header(cmd, status, tid, 16'd0);
    expect_q.push_back(EOP);
    reply_tag_q.push_back(tag);
  endtask

  task automatic send_packet(input logic [8:0] end_char);
    packet.push_back(end_char);
    while (packet.size() != 0)
      rx_queue.push_back(packet.pop_front());
  endtask

  // COMMANDS WITH THEIR EXPECTED REPLIES
  task automatic cmd_plain_write(input int addr, input int len, input int seed);
    logic [7:0]  b;
    logic [15:0] c;
    logic        status_err;
    int          tid;
    tid = next_tid++;
    put_header(LA, 8'hF5, 8'h01, tid[15:0], addr[23:0], len[15:0], 1'b0);
    c = 16'hFFFF;
    status_err = 1'b0;
    for (int n = 0; n < len; n++) begin
      b = (seed * 37 + n * 11 + (n >> 5)) & 8'hFF;
      put_byte(b);
      c = crc_step(c, b);
    end
    put_byte(c[15:8]);
    put_byte(c[7:0]);
    // apply word by word as the scheduler would
    for (int w = addr >> 3; w <= (addr + len - 1) >> 3; w++) begin
      logic [7:0] m;
      logic [63:0] d;
      m = 8'd0;
      d = 64'd0;
      for (int l = 0; l < 8; l++) begin
        int ba;
        ba = 8 * w + l;
        if (ba >= addr && ba < addr + len) begin
          m[l] = 1'b1;
          d[8*l +: 8] = (seed * 37 + (ba - addr) * 11 + ((ba - addr) >> 5)) & 8'hFF;
        end
      end
      if (m == 8'hFF) begin
        model_mem[w] = d;
        model_bad[w] = 1'b0;
      end else if (model_bad[w]) begin
        status_err = 1'b1;
      end else begin
        for (int l = 0; l < 8; l++)
          if (m[l]) model_mem[w][8*l +: 8] = d[8*l +: 8];
      end
    end
    send_packet(EOP);
    expect_short_reply(8'h01, status_err ? 8'h10 : 8'h00, tid[15:0], accepted_writes % 16);
    accepted_writes++;
    e_packet++;
  endtask

  task automatic cmd_masked_write(input int addr, input int groups, input int seed,
                                  input int zero_every);
    logic [7:0]  b, m;
    logic [63:0] d;
    logic [15:0] c;
    logic        status_err;
    logic [15:0] len;
    int          tid;
    tid = next_tid++;
    len = groups * 8;
    put_header(LA, 8'hF5, 8'h02, tid[15:0], addr[23:0], len, 1'b0);
    c = 16'hFFFF;
    status_err = 1'b0;
    for (int g = 0; g < groups; g++) begin
      m = (zero_every != 0 && g % zero_every == 0) ? 8'h00 : ((seed * 29 + g * 7) & 8'hFF) | 8'h01;
      if (g % 5 == 3) m = 8'hFF;
      put_byte(m);
      c = crc_step(c, m);
      for (int l = 0; l < 8; l++) begin
        b = (seed * 13 + g * 17 + l * 3) & 8'hFF;
        d[8*l +: 8] = b;
        put_byte(b);
        c = crc_step(c, b);
      end
      if (m == 8'hFF) begin
        model_mem[(addr >> 3) + g] = d;
        model_bad[(addr >> 3) + g] = 1'b0;
      end else if (m != 8'h00) begin
        if (model_bad[(addr >> 3) + g])
          status_err = 1'b1;
        else
          for (int l = 0; l < 8; l++)
            if (m[l]) model_mem[(addr >> 3) + g][8*l +: 8] = d[8*l +: 8];
      end
    end
    put_byte(c[15:8]);
    put_byte(c[7:0]);
    send_packet(EOP);
    expect_short_reply(8'h02, status_err ? 8'h10 : 8'h00, tid[15:0], accepted_writes % 16);
    accepted_writes++;
    e_packet++;
  endtask

  // one masked word with the given mask, for the message replay
  task automatic cmd_masked_word(input int addr, input [7:0] m, input int seed);
    logic [7:0]  b;
    logic [15:0] c;
    logic        status_err;
    int          tid;
    tid = next_tid++;
    put_header(LA, 8'hF5, 8'h02, tid[15:0], addr[23:0], 16'd8, 1'b0);
    c = 16'hFFFF;
    put_byte(m);
    c = crc_step(c, m);
    status_err = model_bad[addr >> 3] && m != 8'hFF && m != 8'h00;
    for (int l = 0; l < 8; l++) begin
      b = (seed * 19 + l * 5) & 8'hFF;
      put_byte(b);
      c = crc_step(c, b);
      if (m[l] && !status_err) model_mem[addr >> 3][8*l +: 8] = b;
    end
    if (m == 8'hFF) model_bad[addr >> 3] = 1'b0;
    put_byte(c[15:8]);
    put_byte(c[7:0]);
    send_packet(EOP);
    expect_short_reply(8'h02, status_err ? 8'h10 : 8'h00, tid[15:0], accepted_writes % 16);
    accepted_writes++;
    e_packet++;
  endtask

  task automatic cmd_read(input int addr, input int len);
    logic [7:0]  b;
    logic [15:0] c;
    logic        bad;
    int          tid;
    tid = next_tid++;
    put_header(LA, 8'hF5, 8'h03, tid[15:0], addr[23:0], len[15:0], 1'b0);
    send_packet(EOP);
    expect_header(8'h03, 8'h00, tid[15:0], len[15:0]);
    c = 16'hFFFF;
    bad = 1'b0;
    for (int n = 0; n < len; n++) begin
      b = model_mem[(addr + n) >> 3][8 * ((addr + n) & 7) +: 8];
      if (model_bad[(addr + n) >> 3]) bad = 1'b1;
      expect_q.push_back({1'b0, b});
      c = crc_step(c, b);
    end
    b = bad ? 8'h10 : 8'h00;
    expect_q.push_back({1'b0, b});
    c = crc_step(c, b);
    expect_q.push_back({1'b0, c[15:8]});
    expect_q.push_back({1'b0, c[7:0]});
    expect_q.push_back(bad ? EEP : EOP);
    reply_tag_q.push_back(-1);
    e_packet++;
  endtask

  // a rejected command: header, optional body bytes, end marker, status
  task automatic cmd_rejected(input [7:0] cmd, input int addr, input int len,
                              input int body, input logic [8:0] end_char,
                              input [7:0] status);
    int tid;
    tid = next_tid++;
    put_header(LA, 8'hF5, cmd, tid[15:0], addr[23:0], len[15:0], 1'b0);
    for (int n = 0; n < body; n++) put_byte(n[7:0]);
    send_packet(end_char);
    expect_short_reply(cmd, status, tid[15:0], -1);
    if (status == 8'h04 || status == 8'h06) e_len++;
    if (status == 8'h05) e_crc++;
  endtask

  // WAITS
  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_replies(input int limit);
    longint start;
    start = cycle;
    while (expect_q.size() != 0 || rx_queue.size() != 0 || rx_valid) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("time-out with %0d reply characters and %0d command characters left",
                       expect_q.size(), rx_queue.size()));
        expect_q.delete();
        reply_tag_q.delete();
        rx_queue.delete();
        return;
      end
    end
  endtask

  task automatic wait_sent();
    while (rx_queue.size() != 0 || rx_valid) @(posedge clk);
  endtask

  task automatic wait_link_up();
    while (!link_running) @(posedge clk);
  endtask

  // Replies held by tx_stall go out once every write sent has been released.
  // The order numbers of the port and of the testbench must agree, or the
  // tests that place a read length against them prove nothing.
  task automatic release_held_replies();
    longint start;
    wait_sent();
    start = cycle;
    while ((dut.u_port.write_order != accepted_writes % 512 ||
            dut.u_oq.w_released != dut.u_oq.w_accepted) && cycle - start < 20000)
      @(posedge clk);
    if (dut.u_port.write_order != accepted_writes % 512)
      fail($sformatf("port write order %0d, expected %0d", dut.u_port.write_order,
                     accepted_writes % 512));
    if (dut.u_oq.w_released != dut.u_oq.w_accepted)
      fail("writes not released while their replies were held");
    wait_cycles(20);
    tx_stall = 1'b0;
    wait_replies(100000);
  endtask

  task automatic check_memory(input int first_word, input int words);
    for (int w = first_word; w < first_word + words; w++) begin
      if (sched_mem[w] !== model_mem[w])
        fail($sformatf("memory word %05h is %016h, expected %016h", w, sched_mem[w],
                       model_mem[w]));
    end
  endtask

  // MESSAGE MODEL REPLAY
  // A counterexample of the slot-message model is replayed against the RTL.
  // Its slot is this slot, Addr_n is byte address 0x00D000 + 8n, and mask bit
  // n of the model covers bytes 4n to 4n+3. Grants happen only where the file
  // has them. A request that the ordering rules forbid at its place in the
  // file must not reach the scheduler, and at least one step of the
  // counterexample must be refused in this way. The replies are then checked
  // as in every other test.
  int rc_write [$];
  int rc_word  [$];
  int rc_nth   [$];
  int rc_state [$];               // 0 unsent, 1 sent, 2 granted, 3 refused

  function automatic int find_text(input string line, input string text);
    for (int i = 0; i + text.len() <= line.len(); i++)
      if (line.substr(i, i + text.len() - 1) == text) return i;
    return -1;
  endfunction

  // the value after "key: " up to the next comma or blank
  function automatic string rule_field(input string line, input string key);
    int    at;
    string value;
    at = find_text(line, {" ", key, ": "});
    if (at < 0) return "";
    at = at + key.len() + 3;
    value = "";
    while (at < line.len() && line.substr(at, at) != "," && line.substr(at, at) != " ") begin
      value = {value, line.substr(at, at)};
      at++;
    end
    return value;
  endfunction

  function automatic logic request_seen(input int index);
    int count;
    if (rc_write[index])
      count = write_requests[rc_word[index]];
    else
      count = read_requests[rc_word[index]];
    return count >= rc_nth[index];
  endfunction

  task automatic replay_messages(input string path);
    int    fd, line_number, rules, refused, skipped, slot_seen, index, found;
    string line, name, value;
    logic  allowed;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"replay: cannot open ", path});
      return;
    end
    rc_write.delete(); rc_word.delete(); rc_nth.delete(); rc_state.delete();
    for (int w = 0; w < MEM_WORDS; w++) begin
      write_requests[w] = 0;
      read_requests[w]  = 0;
    end
    pause_writes = 1'b1;
    pause_reads  = 1'b1;
    slot_seen = -1;
    rules = 0;
    refused = 0;
    skipped = 0;
    line_number = 0;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      line_number++;
      if (line.len() != 0 && line.substr(line.len() - 1, line.len() - 1) == "\n")
        line = line.substr(0, line.len() - 2);
      if (line.len() == 0 || line.substr(0, 0) == "#" || line.substr(0, 0) == "-") continue;
      if (find_text(line, "Rule \"") != 0) begin
        // state lines of the model are not compared with the RTL
        if (find_text(line, ":") < 0 || find_text(line, " ") >= 0)
          fail($sformatf("replay: line %0d not understood: %s", line_number, line));
        continue;
      end
      rules++;
      name = line.substr(6, line.len() - 1);
      name = name.substr(0, find_text(name, "\"") - 1);
      value = rule_field(line, "s");
      if (value == "") begin
        fail($sformatf("replay: line %0d has no slot", line_number));
        continue;
      end
      if (slot_seen < 0) slot_seen = value.atoi();
      if (value.atoi() != slot_seen) begin
        fail($sformatf("replay: line %0d is for slot %s, the testbench has slot %0d only",
                       line_number, value, slot_seen));
        continue;
      end

      if (name == "packet accepted") begin
        int word, mask, nth;
        value = rule_field(line, "a");
        if (find_text(value, "Addr_") != 0 || rule_field(line, "m") == "" ||
            rule_field(line, "write") == "") begin
          fail($sformatf("replay: line %0d not understood: %s", line_number, line));
          continue;
        end
        value = value.substr(5, value.len() - 1);
        word = (24'h00D000 >> 3) + value.atoi();
        value = rule_field(line, "m");
        mask = value.atoi();
        nth = 1;
        for (int n = 0; n < rc_word.size(); n++)
          if (rc_word[n] == word && rc_write[n] == (rule_field(line, "write") == "true")) nth++;
        rc_write.push_back(rule_field(line, "write") == "true");
        rc_word.push_back(word);
        rc_nth.push_back(nth);
        rc_state.push_back(0);
        if (rule_field(line, "write") == "true")
          cmd_masked_word(8 * word, {mask[1] ? 4'hF : 4'h0, mask[0] ? 4'hF : 4'h0}, 300 + rules);
        else
          cmd_read(8 * word, 8);
        wait_sent();
        wait_cycles(40);
      end else if (name == "write request" || name == "read request") begin
        found = -1;
        for (int n = 0; n < rc_word.size(); n++)
          if (found < 0 && rc_state[n] == 0 && rc_write[n] == (name == "write request")) found = n;
        if (found < 0) begin
          fail($sformatf("replay: line %0d: no unsent command for %s", line_number, name));
          continue;
        end
        allowed = 1'b1;
        for (int n = 0; n < found; n++)
          if (rc_word[n] == rc_word[found] && rc_write[n] != rc_write[found] && rc_state[n] != 2)
            allowed = 1'b0;
        wait_cycles(300);
        if (allowed) begin
          if (!request_seen(found))
            fail($sformatf("replay: line %0d: the queue holds a %s that the rules allow",
                           line_number, name));
          rc_state[found] = 1;
        end else if (request_seen(found)) begin
          if (rc_write[found])
            fail($sformatf("replay: line %0d: write of word %05x sent ahead of an earlier overlapping read (R3)",
                           line_number, rc_word[found]));
          else
            fail($sformatf("replay: line %0d: read of word %05x sent ahead of an earlier overlapping write",
                           line_number, rc_word[found]));
          rc_state[found] = 1;
        end else begin
          rc_state[found] = 3;
          refused++;
        end
      end else if (name == "write granted" || name == "read granted") begin
        found = -1;
        for (int n = 0; n < rc_word.size(); n++)
          if (found < 0 && rc_state[n] == 1 && rc_write[n] == (name == "write granted")) found = n;
        if (found < 0) begin
          // its request was refused, so the grant cannot happen
          skipped++;
          continue;
        end
        if (name == "write granted") force_write_grants++;
        else force_read_grants++;
        begin
          longint start;
          start = cycle;
          while ((force_write_grants != 0 || force_read_grants != 0) && cycle - start < 1000)
            @(posedge clk);
          if (force_write_grants != 0 || force_read_grants != 0)
            fail($sformatf("replay: line %0d: nothing to grant", line_number));
        end
        rc_state[found] = 2;
        wait_cycles(20);
      end else begin
        fail($sformatf("replay: line %0d: unknown rule \"%s\"", line_number, name));
      end
    end
    $fclose(fd);
    if (rules == 0) fail({"replay: no rule in ", path});
    if (refused == 0) fail("replay: no step of the counterexample was refused");
    $display("replay of %s: %0d rules, %0d requests refused, %0d grants left out",
             path, rules, refused, skipped);
    force_write_grants = 0;
    force_read_grants  = 0;
    pause_writes = 1'b0;
    pause_reads  = 1'b0;
    wait_replies(200000);
  endtask

  // TESTS
  int seed_value;

  initial begin
    if (!$value$plusargs("seed=%d", seed_value)) seed_value = 1;
    begin
      int state;
      state = seed_value;
      void'($urandom(state));
    end
    for (int w = 0; w < MEM_WORDS; w++) begin
      sched_mem[w] = {16'hDEAD, w[15:0], 16'hBEEF, ~w[15:0]};
      model_mem[w] = sched_mem[w];
      sched_bad[w] = 1'b0;
      model_bad[w] = 1'b0;
    end

    // the check value of CRC-16/PKT
    begin
      logic [15:0] c;
      c = 16'hFFFF;
      for (int n = 0; n < 9; n++) c = crc_step(c, 8'h31 + n);
      if (c != 16'h29B1) fail($sformatf("testbench CRC check value %04h", c));
    end

    wait_cycles(5);
    rst = 1'b0;
    wait_cycles(5);
    if (!link_hold) fail("link_hold low before init_done");
    init_done = 1'b1;
    wait_link_up();

    // +replay_only runs the message replay alone, as a planted bug is checked
    if ($test$plusargs("replay_only")) begin
      string path;
      if (!$value$plusargs("messages=%s", path))
        path = "tests/cases/slot_messages_write_passes_read.txt";
      $display("test: slot-message counterexample");
      replay_messages(path);
      wait_cycles(200);
      check_memory(0, MEM_WORDS);
      if (errors == 0) begin
        $display("PASS tb_slot replay (seed %0d)", seed_value);
        $finish;
      end
      $fatal(1, "FAIL tb_slot replay: %0d errors (seed %0d)", errors, seed_value);
    end

    // plain writes and reads, aligned and unaligned
    $display("test: plain writes and reads");
    cmd_plain_write(24'h000100, 64, 1);
    cmd_read(24'h000100, 64);
    cmd_plain_write(24'h000203, 1, 2);
    cmd_plain_write(24'h000209, 7, 3);
    cmd_plain_write(24'h000301, 512, 4);
    cmd_plain_write(24'h000600, 512, 5);
    cmd_plain_write(24'h00080F, 300, 6);
    cmd_read(24'h000200, 32);
    cmd_read(24'h000301, 512);
    cmd_read(24'h000300, 1);
    cmd_read(24'h0004FF, 3);
    cmd_read(24'h000805, 320);
    wait_replies(200000);

    // masked writes with empty and full masks
    $display("test: masked writes");
    cmd_masked_write(24'h001000, 64, 7, 4);
    cmd_masked_write(24'h001200, 1, 8, 0);
    cmd_masked_write(24'h001208, 3, 9, 1);
    cmd_read(24'h001000, 520);
    wait_replies(200000);

    // header discards: no reply
    $display("test: discarded packets");
    put_header(LA, 8'hF5, 8'h03, 16'h0001, 24'h000100, 16'd8, 1'b1);
    send_packet(EOP);
    put_header(LA ^ 8'h01, 8'hF5, 8'h03, 16'h0002, 24'h000100, 16'd8, 1'b0);
    send_packet(EOP);
    put_header(LA, 8'hF4, 8'h03, 16'h0003, 24'h000100, 16'd8, 1'b0);
    send_packet(EOP);
    put_header(LA, 8'hF5, 8'h01, 16'h0004, 24'h000100, 16'd8, 1'b1);
    for (int n = 0; n < 10; n++) put_byte(8'h55);
    send_packet(EOP);
    for (int n = 0; n < 5; n++) put_byte(n[7:0]);
    send_packet(EOP);
    send_packet(EEP);
    e_hdr += 6;
    cmd_read(24'h000100, 16);
    wait_replies(100000);

    // rejected commands with a status reply
    $display("test: rejected commands");
    cmd_rejected(8'h07, 24'h000100, 8, 0, EOP, 8'h02);
    cmd_rejected(8'h01, 24'h000100, 0, 2, EOP, 8'h04);
    cmd_rejected(8'h01, 24'h000100, 513, 0, EOP, 8'h04);
    cmd_rejected(8'h02, 24'h000104, 8, 11, EOP, 8'h04);
    cmd_rejected(8'h02, 24'h000100, 12, 0, EOP, 8'h04);
    cmd_rejected(8'h03, 24'h000100, 0, 0, EOP, 8'h04);
    cmd_rejected(8'h03, 24'h01FFF8, 16, 0, EOP, 8'h03);
    cmd_rejected(8'h03, 24'h800000, 16, 0, EOP, 8'h03);
    cmd_rejected(8'h01, 24'h01FFFF, 2, 4, EOP, 8'h03);
    cmd_rejected(8'h01, 24'h000100, 16, 18, EOP, 8'h05);
    cmd_rejected(8'h01, 24'h000100, 16, 10, EOP, 8'h06);
    cmd_rejected(8'h01, 24'h000100, 16, 19, EOP, 8'h06);
    cmd_rejected(8'h01, 24'h000100, 16, 5, EEP, 8'h06);
    cmd_rejected(8'h01, 24'h000100, 16, 18, EEP, 8'h06);
    cmd_rejected(8'h03, 24'h000100, 16, 1, EOP, 8'h06);
    cmd_rejected(8'h03, 24'h000100, 16, 0, EEP, 8'h06);
    cmd_read(24'h000100, 16);
    wait_replies(100000);
    window_base  = 24'h001000;
    cmd_rejected(8'h03, 24'h000FFF, 2, 0, EOP, 8'h03);
    cmd_read(24'h001000, 8);
    wait_replies(100000);
    window_base  = 24'h000000;

    // uncorrectable memory words
    $display("test: uncorrectable words");
    mark_bad(24'h002008 >> 3);
    mark_bad(24'h002010 >> 3);
    mark_bad(24'h002040 >> 3);
    cmd_plain_write(24'h002001, 22, 10);
    cmd_plain_write(24'h002040, 8, 11);
    cmd_read(24'h002000, 24);
    cmd_read(24'h002040, 8);
    cmd_read(24'h002003, 2);
    wait_replies(100000);

    // Partial writes into uncorrectable words, held behind a read reply and
    // then behind a status reply until every write has been released. The
    // read length lies just past the order numbers of the failed writes, and
    // the status reply comes once the order numbers are past 256, so a query
    // taken from either reply would drop the failures.
    $display("test: write failures behind other replies");
    for (int k = 0; k < 8; k++) mark_bad((24'h002800 >> 3) + 2 * k);
    begin
      int first, length;
      first  = accepted_writes % 512;
      length = (first + 8) % 512;
      tx_stall = 1'b1;
      cmd_read(24'h000100, length == 0 ? 512 : length);
      cmd_plain_write(24'h002801, 3, 120);
      cmd_plain_write(24'h002808, 8, 121);
      cmd_masked_word(24'h002810, 8'h0F, 122);
      cmd_masked_word(24'h002820, 8'hFF, 123);
      cmd_plain_write(24'h002820, 2, 124);
      cmd_plain_write(24'h00283C, 8, 125);
      cmd_masked_word(24'h002818, 8'h81, 126);
      cmd_masked_word(24'h002840, 8'h10, 127);
      release_held_replies();
    end
    // order numbers past 256
    while (accepted_writes % 512 < 270 || accepted_writes % 512 > 500) begin
      cmd_plain_write(24'h002C00 + 8 * (accepted_writes % 64), 8, accepted_writes);
      if (accepted_writes % 32 == 0) wait_replies(100000);
    end
    wait_replies(100000);
    tx_stall = 1'b1;
    cmd_rejected(8'h07, 24'h000100, 8, 0, EOP, 8'h02);
    cmd_masked_word(24'h002850, 8'h3C, 128);
    cmd_plain_write(24'h002858, 8, 129);
    cmd_plain_write(24'h002863, 4, 130);
    cmd_masked_word(24'h002868, 8'hC0, 131);
    release_held_replies();

    // random traffic over a small region with overlaps in both directions
    $display("test: random overlapping traffic");
    for (int round = 0; round < 3; round++) begin
      grant_mode = round;
      for (int n = 0; n < 120; n++) begin
        int kind, addr, len;
        kind = $urandom % 10;
        addr = 24'h004000 + ($urandom % 4096);
        if (kind < 4) begin
          len = 1 + $urandom % 200;
          cmd_read(addr, len);
        end else if (kind < 8) begin
          len = 1 + $urandom % 512;
          cmd_plain_write(addr, len, n + 100 * round);
        end else begin
          cmd_masked_write(addr & ~7, 1 + $urandom % 40, n, 3);
        end
        if ($urandom % 8 == 0) wait_cycles($urandom % 2000);
      end
      wait_replies(2000000);
    end
    grant_mode = 0;

    // read-then-clear and read-then-release (a write must not pass an
    // earlier overlapping read)
    $display("test: read-then-clear and read-then-release");
    grant_mode = 1;
    cmd_plain_write(24'h006000, 8, 50);
    cmd_read(24'h008000, 8192);
    cmd_read(24'h006000, 8);
    cmd_masked_write(24'h006000, 1, 51, 0);
    cmd_read(24'h00A000, 4096);
    cmd_plain_write(24'h006100, 4, 52);
    cmd_plain_write(24'h00A000, 256, 53);
    wait_replies(1000000);
    grant_mode = 0;

    // counterexample of the slot-message model (R3)
    $display("test: slot-message counterexample");
    begin
      string path;
      if (!$value$plusargs("messages=%s", path))
        path = "tests/cases/slot_messages_write_passes_read.txt";
      replay_messages(path);
    end

    // flag after data: the flag reply waits for every data word
    $display("test: flag after data");
    grant_mode = 2;
    cmd_plain_write(24'h00C000, 512, 60);
    cmd_plain_write(24'h00C400, 1, 61);
    cmd_read(24'h00C400, 1);
    cmd_read(24'h00C000, 512);
    wait_replies(200000);
    grant_mode = 0;

    // a long read through the whole read buffer
    $display("test: long read");
    cmd_read(24'h000001, 20000);
    wait_replies(2000000);

    // every tag, the write buffer and the reply queue full at once
    $display("test: queue limits");
    pause_writes = 1'b1;
    tx_stall = 1'b1;
    for (int n = 0; n < 17; n++)
      cmd_plain_write(24'h007001 + 512 * n, 512, 200 + n);
    for (int n = 0; n < 20; n++)
      cmd_read(24'h007000 + 8 * n, 1 + n);
    wait_cycles(20000);
    if (rx_queue.size() == 0) fail("the port took every command while the queue was full");
    pause_writes = 1'b0;
    tx_stall = 1'b0;
    wait_replies(1000000);

    // link drop inside a command
    $display("test: link drop inside a write");
    cmd_plain_write(24'h004000, 64, 70);
    wait_replies(100000);
    begin
      put_header(LA, 8'hF5, 8'h01, 16'h0101, 24'h004100, 16'd64, 1'b0);
      for (int n = 0; n < 20; n++) put_byte(8'hEE);
      while (packet.size() != 0) rx_queue.push_back(packet.pop_front());
    end
    wait_sent();
    link_drop();
    e_drop++;
    wait_link_up();
    cmd_read(24'h004100, 64);
    wait_replies(100000);

    // link drop with whole commands still queued in the link: each is
    // reported as lost and none reaches the port
    $display("test: link drop with whole commands queued");
    rx_gap_pct = 100;
    for (int n = 0; n < 3; n++) begin
      put_header(LA, 8'hF5, 8'h03, 16'h0200 + n[15:0], 24'h004100, 16'd8, 1'b0);
      send_packet(EOP);
    end
    wait_cycles(5);
    link_drop();
    rx_gap_pct = 40;
    wait_link_up();
    if (lost_pending != 0) fail("link up again before every lost packet was reported");
    cmd_read(24'h004100, 64);
    wait_replies(100000);

    // link drop in mid-reply, then a read in the first cycle after the hold
    $display("test: link drop in mid-reply");
    cmd_plain_write(24'h00E000, 256, 80);
    cmd_read(24'h000000, 65535);
    wait_sent();
    begin
      int char_mark;
      char_mark = reply_chars;
      while (reply_chars < char_mark + 3000) @(posedge clk);
    end
    link_drop();
    restart_delay = 0;
    cmd_read(24'h00E000, 256);
    wait_replies(100000);
    restart_delay = 20;

    // slot reset with writes and reads queued
    $display("test: slot reset");
    pause_writes = 1'b1;
    pause_reads  = 1'b1;
    cmd_plain_write(24'h00F000, 512, 90);
    cmd_masked_write(24'h00F200, 20, 91, 0);
    cmd_read(24'h00F000, 600);
    cmd_read(24'h000000, 8000);
    wait_sent();
    wait_cycles(50);
    slot_reset = 1'b1;
    forget_replies();
    accepted_writes = 0;
    wait_cycles(20);
    pause_writes = 1'b0;
    pause_reads  = 1'b0;
    begin
      int waited;
      waited = 0;
      while (dut.slot_state != 2 && waited < 5000) begin
        @(posedge clk);
        waited++;
        if (!link_hold) fail("link_hold low during slot reset");
      end
      if (dut.slot_state != 2) fail("slot reset did not reach its clear state");
    end
    wait_cycles(50);
    if (!link_hold) fail("link_hold low during slot reset");
    restart_delay = 0;
    slot_reset = 1'b0;
    cmd_read(24'h00F000, 672);
    wait_replies(100000);
    restart_delay = 20;

    // buffer ECC: flips in the write buffer and in the read buffer
    $display("test: buffer errors");
    pause_writes = 1'b1;
    cmd_plain_write(24'h003000, 256, 100);
    wait_sent();
    wait_cycles(200);
    begin
      int last;
      last = dut.u_oq.wb_commit - 1;
      dut.u_oq.u_write_buffer.memory[last[9:0]] = dut.u_oq.u_write_buffer.memory[last[9:0]] ^ 72'h1;
      dut.u_oq.u_write_buffer.memory[last[9:0] - 1] = dut.u_oq.u_write_buffer.memory[last[9:0] - 1] ^ 72'h3;
    end
    e_bcorr++;
    e_bunc++;
    // the double flip drops one whole word of the packet
    for (int l = 0; l < 8; l++) model_mem[(24'h003000 >> 3) + 30][8*l +: 8] = sched_mem[(24'h003000 >> 3) + 30][8*l +: 8];
    expect_q.delete();
    reply_tag_q.delete();
    expect_short_reply(8'h01, 8'h10, 16'(next_tid - 1), (accepted_writes - 1) % 16);
    pause_writes = 1'b0;
    wait_replies(100000);
    cmd_read(24'h003000, 256);
    wait_replies(100000);

    tx_stall = 1'b1;
    cmd_read(24'h004000, 4096);
    wait_sent();
    wait_cycles(3000);
    begin
      int slot;
      slot = dut.u_oq.rb_rptr + 100;
      dut.u_oq.u_read_buffer.memory[slot[9:0]] = dut.u_oq.u_read_buffer.memory[slot[9:0]] ^ 72'h10;
      slot = dut.u_oq.rb_rptr + 200;
      dut.u_oq.u_read_buffer.memory[slot[9:0]] = dut.u_oq.u_read_buffer.memory[slot[9:0]] ^ (72'h1 << 70);
    end
    e_bcorr += 2;
    tx_stall = 1'b0;
    wait_replies(200000);
    tx_stall = 1'b1;
    cmd_read(24'h004000, 4096);
    wait_sent();
    wait_cycles(3000);
    begin
      int slot;
      slot = dut.u_oq.rb_rptr + 300;
      dut.u_oq.u_read_buffer.memory[slot[9:0]] = dut.u_oq.u_read_buffer.memory[slot[9:0]] ^ (72'h3 << 64);
    end
    e_bunc++;
    // the reply keeps its data but ends with trailer 0x10 and EEP
    begin
      logic [15:0] c;
      int first;
      first = expect_q.size() - 4 - 4096;
      c = 16'hFFFF;
      for (int n = 0; n < 4096; n++) begin
        logic [8:0] x;
        x = expect_q[first + n];
        c = crc_step(c, x[7:0]);
      end
      c = crc_step(c, 8'h10);
      expect_q[first + 4096] = 9'h010;
      expect_q[first + 4097] = {1'b0, c[15:8]};
      expect_q[first + 4098] = {1'b0, c[7:0]};
      expect_q[first + 4099] = EEP;
    end
    tx_stall = 1'b0;
    wait_replies(200000);

    // rr_err words with one buffer upset each, of data bits 48 to 63 and of
    // each check bit: every word must still leave as uncorrectable, and each
    // upset is counted
    $display("test: marked words under buffer upsets");
    // an uncorrectable word leaves as read from the buffer, upset included
    for (int k = 0; k < 24; k++) begin
      mark_bad((24'h003800 >> 3) + k);
      if (k < 16) model_mem[(24'h003800 >> 3) + k][48 + k] = ~model_mem[(24'h003800 >> 3) + k][48 + k];
    end
    tx_stall = 1'b1;
    for (int k = 0; k < 24; k++) cmd_read(24'h003800 + 8 * k, 8);
    for (int k = 0; k < 16; k++) model_mem[(24'h003800 >> 3) + k] = sched_mem[(24'h003800 >> 3) + k];
    wait_sent();
    begin
      longint start;
      start = cycle;
      while (dut.u_oq.rb_count != 11'd24 && cycle - start < 20000) @(posedge clk);
      if (dut.u_oq.rb_count != 11'd24)
        fail($sformatf("read buffer holds %0d words, expected 24", dut.u_oq.rb_count));
    end
    for (int k = 0; k < 24; k++) begin
      int slot;
      slot = dut.u_oq.rb_rptr + k;
      dut.u_oq.u_read_buffer.memory[slot[9:0]] = dut.u_oq.u_read_buffer.memory[slot[9:0]] ^
                                                 (72'h1 << (48 + k));
    end
    e_bunc += 24;
    tx_stall = 1'b0;
    wait_replies(100000);

    // reply queue entries: a single upset is corrected and counted, a double
    // upset drops the link after the replies before it
    $display("test: reply queue upsets");
    tx_stall = 1'b1;
    cmd_read(24'h000400, 40);
    cmd_read(24'h000500, 24);
    wait_sent();
    wait_cycles(500);
    begin
      int row;
      row = 2 * ((dut.u_port.reply_head + 1) % 256) + 1;
      dut.u_port.reply_mem[row] = dut.u_port.reply_mem[row] ^ 36'h20;
    end
    e_bcorr++;
    tx_stall = 1'b0;
    wait_replies(100000);

    tx_stall = 1'b1;
    cmd_read(24'h000400, 40);
    cmd_read(24'h000500, 24);
    wait_sent();
    wait_cycles(500);
    begin
      int row;
      row = 2 * ((dut.u_port.reply_head + 1) % 256);
      dut.u_port.reply_mem[row] = dut.u_port.reply_mem[row] ^ 36'h3;
      // the second reply never leaves: 10 header, 24 data, trailer, CRC, EOP
      repeat (38) void'(expect_q.pop_back());
      void'(reply_tag_q.pop_back());
    end
    e_bunc++;
    restart_delay = 0;
    tx_stall = 1'b0;
    begin
      longint start;
      start = cycle;
      while (link_running && cycle - start < 100000) @(posedge clk);
      if (link_running) fail("no link drop after an uncorrectable reply entry");
      if (expect_q.size() != 0)
        fail($sformatf("%0d characters of the first reply missing at the drop", expect_q.size()));
    end
    expect_q.delete();
    reply_tag_q.delete();
    wait_link_up();
    cmd_read(24'h000500, 24);
    wait_replies(100000);
    restart_delay = 20;

    // A lost reply entry aborts the port while a write is part way in. The
    // link closes the write with an EEP after the abort, and the write must
    // be counted once, as any packet cut by a link drop.
    $display("test: lost reply entry inside a write");
    begin
      int drops, lost, discards, lengths;
      longint start;
      drops    = n_drop;
      lost     = n_lost;
      discards = n_hdr;
      lengths  = n_len;

      // two read replies held, then a write begun
      tx_stall = 1'b1;
      cmd_read(24'h000400, 40);
      cmd_read(24'h000500, 24);
      put_header(LA, 8'hF5, 8'h01, 16'h0301, 24'h004200, 16'd64, 1'b0);
      for (int n = 0; n < 20; n++) put_byte(8'hEE);
      while (packet.size() != 0) rx_queue.push_back(packet.pop_front());
      wait_sent();
      wait_cycles(500);
      if (dut.u_port.rx_state != 4'd4 || dut.u_port.data_left != 10'd44)
        fail($sformatf("port not inside the write (state %0d, %0d bytes left)",
                       dut.u_port.rx_state, dut.u_port.data_left));

      // double upset in the entry of the second reply
      begin
        int row;
        row = 2 * ((dut.u_port.reply_head + 1) % 256);
        dut.u_port.reply_mem[row] = dut.u_port.reply_mem[row] ^ 36'h3;
        repeat (38) void'(expect_q.pop_back());
        void'(reply_tag_q.pop_back());
      end
      e_bunc++;
      e_drop++;
      tx_stall = 1'b0;

      // link drop after the first reply
      start = cycle;
      while (link_running && cycle - start < 100000) @(posedge clk);
      if (link_running) fail("no link drop after an uncorrectable reply entry");
      if (expect_q.size() != 0)
        fail($sformatf("%0d characters of the first reply missing at the drop", expect_q.size()));
      expect_q.delete();
      reply_tag_q.delete();

      // restart, then the counts once the closing EEP has been taken
      start = cycle;
      while (!link_running && cycle - start < 100000) @(posedge clk);
      if (!link_running) fail("link not back after the lost reply entry");
      wait_cycles(50);
      if (n_drop - drops != 1)
        fail($sformatf("cut write counted %0d times at the lost reply entry, expected once",
                       n_drop - drops));
      if (n_lost - lost != 0)
        fail($sformatf("%0d whole packets lost at the lost reply entry, expected none",
                       n_lost - lost));
      if (n_hdr - discards != 0 || n_len - lengths != 0)
        fail("the cut write was counted as a discard or a length error");

      // slot serves again, and the cut write left no byte
      cmd_read(24'h004200, 64);
      wait_replies(100000);
    end

    // data and mask words of one write entry are decoded in the same cycle
    $display("test: two buffer upsets in one cycle");
    begin
      int corrected_shared, uncorrectable_shared;
      corrected_shared = n_bcorr_shared;
      uncorrectable_shared = n_bunc_shared;
      pause_writes = 1'b1;
      cmd_plain_write(24'h003400, 256, 112);
      wait_sent();
      wait_cycles(200);
      begin
        int last;
        last = dut.u_oq.wb_commit - 1;
        dut.u_oq.u_write_buffer.memory[last[9:0]] = dut.u_oq.u_write_buffer.memory[last[9:0]] ^ (72'h1 << 40);
        dut.u_oq.u_mask_ram.memory[last[9:0]] = dut.u_oq.u_mask_ram.memory[last[9:0]] ^ 13'h4;
        dut.u_oq.u_write_buffer.memory[last[9:0] - 1] = dut.u_oq.u_write_buffer.memory[last[9:0] - 1] ^ 72'h6;
        dut.u_oq.u_mask_ram.memory[last[9:0] - 1] = dut.u_oq.u_mask_ram.memory[last[9:0] - 1] ^ 13'h3;
      end
      e_bcorr += 2;
      e_bunc  += 2;
      for (int l = 0; l < 8; l++) model_mem[(24'h003400 >> 3) + 30][8*l +: 8] = sched_mem[(24'h003400 >> 3) + 30][8*l +: 8];
      expect_q.delete();
      reply_tag_q.delete();
      expect_short_reply(8'h01, 8'h10, 16'(next_tid - 1), (accepted_writes - 1) % 16);
      pause_writes = 1'b0;
      wait_replies(100000);
      if (n_bcorr_shared - corrected_shared != 1)
        fail($sformatf("%0d cycles with two corrected upsets, expected 1", n_bcorr_shared - corrected_shared));
      if (n_bunc_shared - uncorrectable_shared != 1)
        fail($sformatf("%0d cycles with two uncorrectable upsets, expected 1", n_bunc_shared - uncorrectable_shared));
      cmd_read(24'h003400, 256);
      wait_replies(100000);
    end

    // read buffer and write stream drain together, one upset in every word
    $display("test: read and write buffer upsets together");
    begin
      int corrected_shared, planted;
      corrected_shared = n_bcorr_shared;
      planted = 0;
      tx_stall = 1'b1;
      cmd_read(24'h004000, 4096);
      wait_sent();
      begin
        longint start;
        start = cycle;
        while (dut.u_oq.rb_count != 11'd512 && cycle - start < 20000) @(posedge clk);
        if (dut.u_oq.rb_count != 11'd512)
          fail($sformatf("read buffer holds %0d words, expected 512", dut.u_oq.rb_count));
      end
      pause_writes = 1'b1;
      cmd_plain_write(24'h006000, 512, 113);
      wait_sent();
      wait_cycles(200);
      for (int k = 2; k < 512; k++) begin
        int slot;
        slot = dut.u_oq.rb_rptr + k;
        dut.u_oq.u_read_buffer.memory[slot[9:0]] = dut.u_oq.u_read_buffer.memory[slot[9:0]] ^
                                                   (72'h1 << (k % 72));
        planted++;
      end
      for (int slot = dut.u_oq.wb_head + 2; slot < dut.u_oq.wb_commit; slot++) begin
        dut.u_oq.u_write_buffer.memory[slot[9:0]] = dut.u_oq.u_write_buffer.memory[slot[9:0]] ^
                                                    (72'h1 << (slot % 72));
        planted++;
      end
      if (planted < 550) fail($sformatf("only %0d buffer words planted", planted));
      e_bcorr += planted;
      tx_stall = 1'b0;
      pause_writes = 1'b0;
      wait_replies(200000);
      if (n_bcorr_shared == corrected_shared)
        fail("no cycle with a read-buffer and a write-buffer upset together");
      $display("tb_slot: %0d upsets planted, %0d cycles with two or more", planted,
               n_bcorr_shared - corrected_shared);
    end

    // core reset in mid-traffic, then an access in the first cycle after
    $display("test: core reset");
    cmd_plain_write(24'h005000, 512, 110);
    cmd_read(24'h005000, 512);
    cmd_read(24'h000000, 8000);
    begin
      int char_mark;
      char_mark = reply_chars;
      while (reply_chars < char_mark + 600) @(posedge clk);
    end
    // the slot registers its reset once, so a character can still leave at
    // the first edge
    @(negedge clk);
    rst = 1'b1;
    @(posedge clk);
    @(posedge clk);
    expect_q.delete();
    reply_tag_q.delete();
    rx_queue.delete();
    wait_cycles(3);
    for (int w = 0; w < MEM_WORDS; w++) begin
      model_mem[w] = sched_mem[w];
      model_bad[w] = sched_bad[w];
    end
    accepted_writes = 0;
    restart_delay = 0;
    cmd_read(24'h005000, 512);
    rst = 1'b0;
    wait_replies(100000);
    restart_delay = 20;
    cmd_plain_write(24'h005000, 100, 111);
    cmd_read(24'h005000, 104);
    wait_replies(100000);

    // FINAL CHECKS
    wait_cycles(200);
    check_memory(0, MEM_WORDS);
    if (w_addr_q.size() != 0 || r_addr_q.size() != 0 || c_due_q.size() != 0)
      fail("scheduler model still holds requests at the end");
    if (n_packet != e_packet) fail($sformatf("evt_packet %0d, expected %0d", n_packet, e_packet));
    if (n_hdr != e_hdr)       fail($sformatf("evt_header_discard %0d, expected %0d", n_hdr, e_hdr));
    if (n_crc != e_crc)       fail($sformatf("evt_crc_error %0d, expected %0d", n_crc, e_crc));
    if (n_len != e_len)       fail($sformatf("evt_length_error %0d, expected %0d", n_len, e_len));
    if (n_drop != e_drop)     fail($sformatf("evt_drop %0d, expected %0d", n_drop, e_drop));
    if (n_lost != e_lost)     fail($sformatf("whole packets lost %0d, expected %0d", n_lost, e_lost));
    if (e_lost == 0)          fail("no whole packet was discarded at a drop");
    if (n_bcorr != e_bcorr)   fail($sformatf("evt_buffer_corrected %0d, expected %0d", n_bcorr, e_bcorr));
    if (n_bunc != e_bunc)     fail($sformatf("evt_buffer_uncorrectable %0d, expected %0d", n_bunc, e_bunc));

    $display("tb_slot: %0d cycles, %0d replies, %0d reply characters, %0d write and %0d read grants",
             cycle, replies_seen, reply_chars, write_grants, read_grants);
    if (errors == 0) begin
      $display("PASS tb_slot (seed %0d)", seed_value);
      $finish;
    end else begin
      $fatal(1, "FAIL tb_slot: %0d errors (seed %0d)", errors, seed_value);
    end
  end

  // WATCHDOG
  initial begin
    #(400_000_000);
    $fatal(1, "FAIL tb_slot: watchdog time-out at cycle %0d", cycle);
  end

endmodule
