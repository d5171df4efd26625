// Downlink unit bench: behavioural scheduler and memory, HDLC receiver on the pins.
`timescale 1ps/1ps
module tb_dl;

  // CLOCKS
  // clk_link is exact, so the forwarded clock can be checked to the picosecond.
  // clk_core drifts slowly to sweep its phase against clk_link.
  real  half_core = 5555.0;
  logic clk = 0;
  logic clk_link = 0;
  logic link_clock_on = 1;          // a stopped PLL 2 holds clk_link low

  always #(half_core) clk = ~clk;
  always #5000 if (link_clock_on || clk_link) clk_link = ~clk_link;

  initial begin : drift
    real step = 0.35;
    forever begin
      #1_000_000;
      half_core += step;
      if (half_core > 5575.0 || half_core < 5535.0) step = -step;
    end
  end

  // RANDOM NUMBERS
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // RESULT
  int errors = 0;

  task automatic fail(string text);
    errors++;
    $display("%0t ERROR %s", $time, text);
    if (errors >= 20) begin
      $display("FAIL tb_dl: stopped after %0d errors", errors);
      $fatal(1, "tb_dl failed");
    end
  endtask

  // DEVICE
  logic        rst = 1;
  logic        rst_link = 1;
  logic        init_done = 1;
  logic        start = 0;
  logic        stop = 0;
  logic        stop_enable = 0;
  logic [22:0] base = 0;
  logic [23:0] length = 0;
  logic        stop_in = 0;

  wire         rq_valid;
  wire  [19:0] rq_addr;
  wire         rf_req;
  logic        rq_credit;
  logic        rr_valid;
  logic [63:0] rr_data;
  logic        rr_err;
  logic        rf_ack;
  wire         busy, done, early, error, format_error, refused;
  wire  [31:0] frames;
  wire         evt_done, evt_early, evt_error;
  wire [2:0]   evt_buffer_corrected, evt_buffer_uncorrectable;
  wire  [1:0]  tx_d, tx_s;

  swb_dl dut (
    .clk (clk), .rst (rst), .init_done (init_done),
    .rq_valid (rq_valid), .rq_addr (rq_addr), .rq_credit (rq_credit),
    .rr_valid (rr_valid), .rr_data (rr_data), .rr_err (rr_err),
    .rf_req (rf_req), .rf_ack (rf_ack),
    .start (start), .stop (stop), .stop_enable (stop_enable),
    .base (base), .length (length),
    .busy (busy), .done (done), .early (early), .error (error),
    .format_error (format_error), .refused (refused), .frames (frames),
    .evt_done (evt_done), .evt_early (evt_early), .evt_error (evt_error),
    .evt_buffer_corrected (evt_buffer_corrected), .evt_buffer_uncorrectable (evt_buffer_uncorrectable),
    .clk_link (clk_link), .rst_link (rst_link),
    .tx_d (tx_d), .tx_s (tx_s), .stop_in (stop_in)
  );

  wire pin_d, pin_s;

  ODDRX1F u_oddr_d (.SCLK (clk_link), .RST (rst_link), .D0 (tx_d[0]), .D1 (tx_d[1]), .Q (pin_d));
  ODDRX1F u_oddr_s (.SCLK (clk_link), .RST (rst_link), .D0 (tx_s[0]), .D1 (tx_s[1]), .Q (pin_s));

  // MEMORY
  // Words never written read as a hash of their address.
  logic [63:0] memory [int unsigned];
  bit          bad_word [int unsigned];

  function automatic logic [63:0] read_word(int unsigned address);
    if (memory.exists(address))
      return memory[address];
    return {address * 32'h9E37_79B9, ~address * 32'h85EB_CA6B};
  endfunction

  // SLOT INTERFACE STAGES
  // Two register stages each way, as in the top level.
  logic        s_rq_valid [2];
  logic [19:0] s_rq_addr [2];
  logic        s_rf_req [2];
  logic        m_rq_credit, m_rr_valid, m_rr_err, m_rf_ack;
  logic [63:0] m_rr_data;
  logic        q_rq_credit [2], q_rr_valid [2], q_rr_err [2], q_rf_ack [2];
  logic [63:0] q_rr_data [2];

  always @(posedge clk) begin
    if (rst) begin
      s_rq_valid  <= '{0, 0};
      s_rf_req    <= '{0, 0};
      q_rq_credit <= '{0, 0};
      q_rr_valid  <= '{0, 0};
      q_rr_err    <= '{0, 0};
      q_rf_ack    <= '{0, 0};
    end else begin
      s_rq_valid[0]  <= rq_valid;      s_rq_valid[1]  <= s_rq_valid[0];
      s_rq_addr[0]   <= rq_addr;       s_rq_addr[1]   <= s_rq_addr[0];
      s_rf_req[0]    <= rf_req;        s_rf_req[1]    <= s_rf_req[0];
      q_rq_credit[0] <= m_rq_credit;   q_rq_credit[1] <= q_rq_credit[0];
      q_rr_valid[0]  <= m_rr_valid;    q_rr_valid[1]  <= q_rr_valid[0];
      q_rr_data[0]   <= m_rr_data;     q_rr_data[1]   <= q_rr_data[0];
      q_rr_err[0]    <= m_rr_err;      q_rr_err[1]    <= q_rr_err[0];
      q_rf_ack[0]    <= m_rf_ack;      q_rf_ack[1]    <= q_rf_ack[0];
    end
  end

  assign rq_credit = q_rq_credit[1];
  assign rr_valid  = q_rr_valid[1];
  assign rr_data   = q_rr_data[1];
  assign rr_err    = q_rr_err[1];
  assign rf_ack    = q_rf_ack[1];

  // SCHEDULER
  // Skid FIFO of eight, random grants, in-order returns after a random latency.
  int          grant_percent = 60;
  int          latency_low = 8, latency_high = 24;
  longint      stall_until = 0;
  longint      cycle = 0;
  int unsigned skid [$];
  longint      skid_age [$];
  int unsigned return_address [$];
  longint      return_due [$];
  longint      last_due = 0;
  int          ack_delay = 0;
  int          reads_issued = 0;
  int unsigned window_first = 0;    // words the engine may read
  int unsigned window_words = 0;

  always @(posedge clk) begin
    cycle++;
    m_rq_credit <= 1'b0;
    m_rr_valid  <= 1'b0;
    m_rr_err    <= 1'b0;
    if (rst) begin
      skid.delete();
      skid_age.delete();
      return_address.delete();
      return_due.delete();
      m_rf_ack <= 1'b0;
      ack_delay = 0;
    end else begin
      if (s_rq_valid[1]) begin
        if (skid.size() >= 8)
          fail("read request without a credit");
        if (((s_rq_addr[1] - window_first) & 20'hFFFFF) >= window_words)
          fail($sformatf("read of word %05x outside the block", s_rq_addr[1]));
        skid.push_back(s_rq_addr[1]);
        skid_age.push_back(cycle);
        reads_issued++;
      end

      if (s_rf_req[1]) begin
        if (skid.size() > 0) begin
          void'(skid.pop_front());
          void'(skid_age.pop_front());
          m_rq_credit <= 1'b1;
        end else if (return_due.size() == 0) begin
          if (ack_delay > 0)
            ack_delay--;
          else
            m_rf_ack <= 1'b1;
        end
      end else begin
        if (m_rf_ack)
          m_rf_ack <= 1'b0;
        ack_delay = pick(0, 6);
        if (skid.size() > 0 && skid_age[0] < cycle && cycle >= stall_until &&
            pick(0, 99) < grant_percent) begin
          longint due;
          due = cycle + pick(latency_low, latency_high);
          if (due <= last_due)
            due = last_due + 1;
          last_due = due;
          return_address.push_back(skid.pop_front());
          return_due.push_back(due);
          void'(skid_age.pop_front());
          m_rq_credit <= 1'b1;
        end
      end

      if (return_due.size() > 0 && return_due[0] <= cycle) begin
        int unsigned address;
        address = return_address.pop_front();
        void'(return_due.pop_front());
        m_rr_valid <= 1'b1;
        m_rr_data  <= read_word(address);
        m_rr_err   <= bad_word.exists(address);
      end
    end
  end

  // Interface rules seen at the engine
  logic rf_req_last = 0;

  always @(posedge clk) begin
    if (!rst && rq_valid && rf_req)
      fail("read request while rf_req is high");
    if (!rst && rf_req_last && !rf_req && !rf_ack)
      fail("rf_req fell before rf_ack");
    rf_req_last <= rst ? 1'b0 : rf_req;
  end

  // CROSSING RULES
  // The end cause is a held crossing: it must be stable for a symbol before
  // ended rises and while ended is high. Entries go into the FIFO only while
  // the framer has its read half open, except in the few cycles before the
  // engine sees a link-clock reset (the write half is cleared before the next
  // block), and the read reservation keeps the FIFO from ever filling.
  logic [1:0] cause_last = 0;
  int         cause_age = 0;
  logic       ended_last = 0;

  always @(posedge clk_link) begin
    if (dut.u_hdlc.end_cause != cause_last)
      cause_age = 0;
    else if (cause_age < 1000)
      cause_age++;
    if (dut.u_hdlc.ended && dut.u_hdlc.end_cause != cause_last && ended_last)
      fail("end cause changed while ended was high");
    if (dut.u_hdlc.ended && !ended_last && cause_age < 40)
      fail($sformatf("end cause stable for only %0d cycles when ended rose", cause_age));
    cause_last = dut.u_hdlc.end_cause;
    ended_last = dut.u_hdlc.ended;
  end

  always @(posedge clk) begin
    if (dut.fifo_write && !dut.u_hdlc.active && !dut.u_hdlc.link_down)
      fail("FIFO write while the framer's read half is held");
    if (!dut.fifo_hold && dut.fifo_full)
      fail("frame FIFO full");
  end

  // EVENT PULSES
  int pulses_done = 0, pulses_early = 0, pulses_error = 0;

  always @(posedge clk) begin
    if (evt_done)  pulses_done++;
    if (evt_early) pulses_early++;
    if (evt_error) pulses_error++;
  end

  // LINE CHECKS
  // The clock runs at 100 ns with 50 ns high except around a link-clock
  // reset. Data changes only with a falling edge, or while the clock is held
  // low after a reset, so it is stable for the whole low half before every
  // rising edge and never changes while the clock is high.
  realtime last_rise = 0, last_fall = 0, last_data_change = 0;
  bit      line_loose = 1;

  // Checked 1 ps after the change, when every edge of that instant is in.
  always @(pin_d) begin
    realtime changed;
    changed = $realtime;
    last_data_change = changed;
    #1;
    if (changed != 0 && (pin_s !== 1'b0 || (!line_loose && last_fall != changed)))
      fail("data changed other than at a falling edge of the forwarded clock");
  end

  always @(negedge pin_s) begin
    if (!line_loose && $realtime - last_rise != 50_000)
      fail($sformatf("forwarded clock high for %0t ps", $realtime - last_rise));
    if (last_data_change > last_rise && last_data_change != $realtime)
      fail("data changed while the forwarded clock was high");
    last_fall = $realtime;
  end

  always @(posedge pin_s) begin
    if (!line_loose && $realtime - last_rise != 100_000)
      fail($sformatf("forwarded clock period %0t ps", $realtime - last_rise));
    if (!line_loose && $realtime - last_fall != 50_000)
      fail($sformatf("forwarded clock low for %0t ps", $realtime - last_fall));
    if (!line_loose && $realtime - last_data_change < 50_000)
      fail($sformatf("data changed %0t ps before the rising edge", $realtime - last_data_change));
    last_rise = $realtime;
  end

  // HDLC RECEIVER
  // Data is sampled on the rising edge. A frame is closed by a flag and
  // checked against its FCS. Seven ones abort it, and are ignored when no
  // data has followed the last flag.
  localparam int RX_GOOD = 0, RX_BAD = 1, RX_ABORT = 2;

  class RxEvent;
    int          kind;
    byte unsigned payload [$];
    logic [15:0] fcs;               // as received, low byte first on the line
    realtime     time_seen;
  endclass

  RxEvent      rx_events [$];
  bit          verbose = 0;
  int          rx_ones = 0;
  bit          rx_hunting = 1;
  bit          rx_bits [$];
  bit          rx_opened = 0;       // a flag other than a closing flag came last

  function automatic logic [15:0] fcs_update(logic [15:0] crc, byte unsigned data);
    crc ^= 16'(data);
    for (int i = 0; i < 8; i++)
      crc = crc[0] ? ((crc >> 1) ^ 16'h8408) : (crc >> 1);
    return crc;
  endfunction

  task automatic rx_close();
    RxEvent event_seen = new;
    event_seen.time_seen = $realtime;
    if (rx_bits.size() % 8 != 0 || rx_bits.size() < 24) begin
      event_seen.kind = RX_BAD;
    end else begin
      logic [15:0] crc = 16'hFFFF;
      byte unsigned bytes [$];
      for (int i = 0; i < rx_bits.size(); i += 8) begin
        byte unsigned value = 0;
        for (int b = 0; b < 8; b++)
          value[b] = rx_bits[i + b];
        bytes.push_back(value);
      end
      for (int i = 0; i < bytes.size() - 2; i++)
        crc = fcs_update(crc, bytes[i]);
      crc = ~crc;
      if (bytes[bytes.size() - 2] == crc[7:0] && bytes[bytes.size() - 1] == crc[15:8]) begin
        event_seen.kind = RX_GOOD;
        event_seen.fcs  = {bytes[bytes.size() - 1], bytes[bytes.size() - 2]};
        for (int i = 0; i < bytes.size() - 2; i++)
          event_seen.payload.push_back(bytes[i]);
      end else begin
        event_seen.kind = RX_BAD;
      end
    end
    if (verbose)
      $display("%0t rx frame kind %0d, %0d bits", $time, event_seen.kind, rx_bits.size());
    rx_events.push_back(event_seen);
  endtask

  always @(posedge pin_s) begin
    if (pin_d) begin
      rx_ones++;
      if (rx_ones == 7) begin
        if (!rx_hunting && rx_bits.size() > 8) begin
          RxEvent event_seen;
          event_seen = new;
          event_seen.kind = RX_ABORT;
          event_seen.time_seen = $realtime;
          rx_events.push_back(event_seen);
        end
        rx_hunting = 1;
        rx_bits.delete();
      end else if (rx_ones <= 5 && !rx_hunting) begin
        rx_bits.push_back(1'b1);
      end
    end else begin
      if (rx_ones == 6) begin
        if (!rx_hunting) begin
          for (int i = 0; i < 6 && rx_bits.size() > 0; i++)
            void'(rx_bits.pop_back());
          if (rx_bits.size() > 0) begin
            rx_close();
            if (rx_events[$].kind == RX_GOOD && !rx_opened)
              fail("frame shares its opening flag with the previous frame");
            rx_opened = 0;
          end else begin
            rx_opened = 1;
          end
        end else begin
          rx_opened = 1;
        end
        rx_hunting = 0;
        rx_bits.delete();
      end else if (rx_ones != 5 && rx_ones < 7 && !rx_hunting) begin
        rx_bits.push_back(1'b0);
      end
      rx_ones = 0;
    end
  end

  function automatic int rx_whole(int from);
    int count = 0;
    for (int i = from; i < rx_events.size(); i++)
      if (rx_events[i].kind == RX_GOOD)
        count++;
    return count;
  endfunction

  // BLOCKS
  // A block is laid out from a list of frames and a terminator. The expected
  // outcome is found by walking the bytes by the rules of the interface note.
  localparam int END_EXACT = 0, END_ZERO = 1, END_LONG = 2, END_PAST = 3, END_CUT = 4;
  localparam int OUT_DONE = 0, OUT_EARLY = 1, OUT_ERROR = 2, OUT_FORMAT = 3;

  byte unsigned block_bytes [$];
  int unsigned  block_word;         // first word
  int           block_length;
  int           expect_frames;
  int           expect_outcome;
  bit           expect_abort;
  int           frame_start [$];    // offset of each frame's first payload byte
  int           frame_length [$];

  task automatic build_block(int count, int size_limit, int ending, int size_min = 1);
    int total = 0;
    block_bytes.delete();
    for (int f = 0; f < count; f++) begin
      int size;
      case (pick(0, 9))
        0, 1, 2, 3: size = pick(1, 16);
        4, 5, 6:    size = pick(17, 200);
        7, 8:       size = pick(201, 900);
        default:    size = pick(901, 2048);
      endcase
      if (size > size_limit)
        size = pick(1, size_limit);
      if (size < size_min)
        size = size_min;
      block_bytes.push_back(byte'(size >> 8));
      block_bytes.push_back(byte'(size));
      for (int i = 0; i < size; i++)
        block_bytes.push_back(byte'(next_random()));
    end
    case (ending)
      END_ZERO: begin
        block_bytes.push_back(8'h00);
        block_bytes.push_back(8'h00);
        repeat (pick(0, 40)) block_bytes.push_back(byte'(next_random()));
      end
      END_LONG: begin
        int size = pick(2049, 65535);
        block_bytes.push_back(byte'(size >> 8));
        block_bytes.push_back(byte'(size));
        repeat (pick(0, 40)) block_bytes.push_back(byte'(next_random()));
      end
      END_PAST: begin
        int size = pick(2, 300);
        int kept = pick(0, size - 1);
        block_bytes.push_back(byte'(size >> 8));
        block_bytes.push_back(byte'(size));
        repeat (kept) block_bytes.push_back(byte'(next_random()));
      end
      END_CUT:
        block_bytes.push_back(byte'(pick(0, 7)));
      default: ;
    endcase
    block_length = block_bytes.size();
  endtask

  // Expected outcome without stops, resets or underruns.
  task automatic walk_block();
    int position = 0;
    frame_start.delete();
    frame_length.delete();
    expect_frames = 0;
    expect_abort = 0;
    forever begin
      int size;
      if (position == block_length) begin
        expect_outcome = OUT_DONE;
        return;
      end
      if (position == block_length - 1) begin
        expect_outcome = OUT_FORMAT;
        return;
      end
      if (bad_word.exists((block_word + position / 8) & 20'hFFFFF) ||
          bad_word.exists((block_word + (position + 1) / 8) & 20'hFFFFF)) begin
        expect_outcome = OUT_ERROR;
        return;
      end
      size = {block_bytes[position], block_bytes[position + 1]};
      position += 2;
      if (size == 0) begin
        expect_outcome = OUT_DONE;
        return;
      end
      if (size > 2048 || size > block_length - position) begin
        expect_outcome = OUT_FORMAT;
        return;
      end
      for (int j = 0; j < size; j++)
        if (bad_word.exists((block_word + (position + j) / 8) & 20'hFFFFF)) begin
          expect_outcome = OUT_ERROR;
          expect_abort = (j > 0);
          return;
        end
      frame_start.push_back(position);
      frame_length.push_back(size);
      expect_frames++;
      position += size;
    end
  endtask

  task automatic load_block();
    int words = (block_length + 7) / 8;
    for (int w = 0; w < words; w++) begin
      logic [63:0] value = {next_random(), next_random()};
      for (int b = 0; b < 8; b++)
        if (8 * w + b < block_length)
          value[8*b +: 8] = block_bytes[8 * w + b];
      memory[(block_word + w) & 20'hFFFFF] = value;
    end
  endtask


  // ENGINE CONTROL
  int rx_mark;
  int pulse_mark [3];
  int blocks_run = 0;
  int frames_checked = 0;
  int outcome_count [4] = '{0, 0, 0, 0};

  task automatic set_window();
    window_first = block_word;
    window_words = (block_length + 7) / 8;
  endtask

  // A block must end at or below 0x7FF000, where the reserve starts.
  localparam int unsigned RESERVE_BYTE = 32'h7F_F000;

  function automatic int unsigned last_block_word();
    return (RESERVE_BYTE - block_length) / 8;
  endfunction

  function automatic int unsigned fit_block(int unsigned word);
    return word % (last_block_word() + 1);
  endfunction

  // Now and then a block ends within a few words of the reserve.
  task automatic place_block();
    block_word = fit_block(next_random());
    if (pick(0, 9) == 0)
      block_word = last_block_word() - pick(0, 3);
    bad_word.delete();
    set_window();
  endtask

  function automatic bit payload_equals(RxEvent seen, byte unsigned bytes [$],
                                        int first, int size);
    if (seen.kind != RX_GOOD || seen.payload.size() != size)
      return 0;
    for (int i = 0; i < size; i++)
      if (seen.payload[i] != bytes[first + i])
        return 0;
    return 1;
  endfunction

  // With after_reset set, the start is given in the first cycle after a core reset.
  task automatic start_block(bit after_reset = 0);
    base   = {block_word, 3'(pick(0, 7))};
    length = block_length;
    rx_mark = rx_events.size();
    pulse_mark = '{pulses_done, pulses_early, pulses_error};
    @(negedge clk);
    if (after_reset)
      rst <= 1'b0;
    start <= 1'b1;
    @(negedge clk);
    start <= 1'b0;
    // DL_BASE and DL_LENGTH are taken at the start, later writes apply to the next block
    base   <= 23'(next_random());
    length <= 24'(next_random());
    if (verbose)
      $display("%0t start block %0d: %0d bytes at word %05x", $time, blocks_run,
               block_length, block_word);
    blocks_run++;
  endtask

  // Line time of the block with a margin, plus the start-up and end handshakes.
  function automatic longint block_timeout();
    return longint'(block_length) * 1_000_000 + 200_000_000;
  endfunction

  task automatic wait_idle(string name);
    longint limit = block_timeout();
    longint waited = 0;
    while (busy !== 1'b0 || waited == 0) begin
      @(posedge clk);
      waited += 11_111;
      if (waited > limit) begin
        fail($sformatf("%s: block still busy after %0d us", name, waited / 1_000_000));
        return;
      end
    end
    repeat (20) @(posedge clk);
  endtask

  task automatic check_status(string name, int outcome);
    logic [3:0] seen = {format_error, error, early, done};
    logic [3:0] wanted = 4'b0001 << outcome;
    int got_done = pulses_done - pulse_mark[0];
    int got_early = pulses_early - pulse_mark[1];
    int got_error = pulses_error - pulse_mark[2];
    if (busy)
      fail($sformatf("%s: busy still set", name));
    if (seen !== wanted)
      fail($sformatf("%s: status %b, expected %b", name, seen, wanted));
    if (refused !== 1'b0)
      fail($sformatf("%s: refused set", name));
    if (got_done != (outcome == OUT_DONE) || got_early != (outcome == OUT_EARLY) ||
        got_error != (outcome == OUT_ERROR || outcome == OUT_FORMAT))
      fail($sformatf("%s: pulses done %0d early %0d error %0d for outcome %0d",
                     name, got_done, got_early, got_error, outcome));
    outcome_count[outcome]++;
  endtask

  // The frames seen whole must be the first frames of the block, in order,
  // and DL_FRAMES must count them. Only the last event may be an abort or a
  // cut frame, where allowed.
  task automatic check_line(string name, int from, int upto, bit abort_allowed, bit cut_allowed,
                            output int whole);
    whole = 0;
    for (int i = from; i < upto; i++) begin
      RxEvent seen = rx_events[i];
      if (seen.kind == RX_GOOD) begin
        if (whole >= frame_start.size() ||
            !payload_equals(seen, block_bytes, frame_start[whole], frame_length[whole]))
          fail($sformatf("%s: frame %0d on the line differs from memory (%0d bytes)",
                         name, whole, seen.payload.size()));
        whole++;
      end else if (i != upto - 1) begin
        fail($sformatf("%s: %s in the middle of the block", name,
                       seen.kind == RX_ABORT ? "abort" : "bad frame"));
      end else if (seen.kind == RX_ABORT && !abort_allowed) begin
        fail($sformatf("%s: unexpected abort after %0d frames", name, whole));
      end else if (seen.kind == RX_BAD && !cut_allowed) begin
        fail($sformatf("%s: bad frame after %0d frames", name, whole));
      end
    end
    frames_checked += whole;
  endtask

  // SCENARIOS
  task automatic normal_block(int ending, int count, int size_limit, int size_min = 1);
    string name = $sformatf("block %0d (end %0d)", blocks_run, ending);
    int whole;
    build_block(count, size_limit, ending, size_min);
    place_block();
    load_block();
    walk_block();
    start_block();
    if (pick(0, 2) == 0) begin
      // a second start while busy is ignored
      repeat (pick(1, 3000)) @(negedge clk);
      if (busy) begin
        start <= 1'b1;
        @(negedge clk);
        start <= 1'b0;
      end
    end
    wait_idle(name);
    check_status(name, expect_outcome);
    check_line(name, rx_mark, rx_events.size(), 0, 0, whole);
    if (whole != expect_frames)
      fail($sformatf("%s: %0d frames on the line, expected %0d", name, whole, expect_frames));
    if (frames != whole)
      fail($sformatf("%s: DL_FRAMES %0d, line %0d", name, frames, whole));
  endtask

  // Frames of known content: the FCS check string, and all ones, which
  // needs a stuffed zero after every five bits.
  task automatic directed_block();
    string name = $sformatf("block %0d (check value and stuffing)", blocks_run);
    string check = "123456789";
    int whole;
    block_bytes.delete();
    block_bytes.push_back(8'h00);
    block_bytes.push_back(8'd9);
    for (int i = 0; i < 9; i++)
      block_bytes.push_back(check[i]);
    block_bytes.push_back(8'h00);
    block_bytes.push_back(8'd200);
    repeat (200) block_bytes.push_back(8'hFF);
    block_bytes.push_back(8'h00);
    block_bytes.push_back(8'd1);
    block_bytes.push_back(8'h7E);
    block_length = block_bytes.size();
    place_block();
    load_block();
    walk_block();
    start_block();
    wait_idle(name);
    check_status(name, OUT_DONE);
    check_line(name, rx_mark, rx_events.size(), 0, 0, whole);
    if (whole != 3 || frames != 3)
      fail($sformatf("%s: %0d frames on the line, DL_FRAMES %0d, expected 3", name, whole, frames));
    else if (rx_events[rx_mark].fcs != 16'h906E)
      fail($sformatf("%s: FCS of the check string %04x, expected 906e", name, rx_events[rx_mark].fcs));
  endtask

  // An uncorrectable word that starts with the low byte of a frame length.
  // Nothing of that frame has gone out, so no abort follows.
  task automatic split_length_block();
    string name = $sformatf("block %0d (uncorrectable length)", blocks_run);
    int whole;
    block_bytes.delete();
    block_bytes.push_back(8'h00);
    block_bytes.push_back(8'd13);
    repeat (13) block_bytes.push_back(byte'(next_random()));
    block_bytes.push_back(8'h00);
    block_bytes.push_back(8'd20);
    repeat (20) block_bytes.push_back(byte'(next_random()));
    block_length = block_bytes.size();
    place_block();
    load_block();
    bad_word[(block_word + 2) & 20'hFFFFF] = 1;
    walk_block();
    start_block();
    if (verbose)
      $display("%0t split block at word %05x, expect %0d frames outcome %0d", $time, block_word, expect_frames, expect_outcome);
    wait_idle(name);
    check_status(name, OUT_ERROR);
    check_line(name, rx_mark, rx_events.size(), 0, 0, whole);
    if (whole != 1 || frames != 1)
      fail($sformatf("%s: %0d frames on the line, DL_FRAMES %0d, expected 1", name, whole, frames));
  endtask

  // A stop before any frame has started ends the block at once, with none sent.
  task automatic immediate_stop_block();
    string name = $sformatf("block %0d (stop at start)", blocks_run);
    int whole;
    realtime stopped;
    build_block(pick(1, 4), 300, END_EXACT);
    place_block();
    load_block();
    walk_block();
    start_block();
    stop <= 1'b1;
    @(negedge clk);
    stop <= 1'b0;
    stopped = $realtime;
    wait_idle(name);
    check_status(name, OUT_EARLY);
    check_line(name, rx_mark, rx_events.size(), 0, 0, whole);
    if (whole != 0 || frames != 0)
      fail($sformatf("%s: %0d frames on the line, DL_FRAMES %0d", name, whole, frames));
    if ($realtime - stopped > 10_000_000)
      fail($sformatf("%s: ended %0t ps after the stop", name, $realtime - stopped));
  endtask

  task automatic error_block();
    string name = $sformatf("block %0d (uncorrectable)", blocks_run);
    int whole;
    int offset;
    build_block(pick(1, 8), 600, END_EXACT);
    place_block();
    load_block();
    walk_block();
    offset = pick(0, block_length - 1);
    // now and then the word that starts with the low byte of a frame length
    if (pick(0, 1))
      for (int f = 1; f < frame_start.size(); f++)
        if ((frame_start[f] - 1) % 8 == 0)
          offset = frame_start[f] - 1;
    bad_word[(block_word + offset / 8) & 20'hFFFFF] = 1;
    walk_block();
    upset_mark = '{upsets_corrected, upsets_uncorrectable};
    start_block();
    wait_idle(name);
    check_status(name, expect_outcome);
    if (upsets_corrected != upset_mark[0] || upsets_uncorrectable != upset_mark[1])
      fail($sformatf("%s: a marked word gave a read buffer event", name));
    check_line(name, rx_mark, rx_events.size(), expect_abort, 0, whole);
    if (whole != expect_frames)
      fail($sformatf("%s: %0d frames on the line, expected %0d", name, whole, expect_frames));
    if (expect_abort != (rx_events.size() > rx_mark && rx_events[$].kind == RX_ABORT))
      fail($sformatf("%s: abort on the line %0d, expected %0d", name,
                     rx_events.size() > rx_mark && rx_events[$].kind == RX_ABORT, expect_abort));
    if (frames != whole)
      fail($sformatf("%s: DL_FRAMES %0d, line %0d", name, frames, whole));
  endtask

  // Host stop or stop pin at a random point. The frame on the line is
  // finished, so DL_FRAMES is the frames seen whole at the stop, plus the
  // one in progress, plus at most one that started while the stop crossed.
  task automatic stop_block(bit by_pin, bit enabled);
    string name = $sformatf("block %0d (stop %s%s)", blocks_run, by_pin ? "pin" : "host",
                            enabled ? "" : " disabled");
    int whole;
    int whole_at_stop;
    int target;
    bit stop_sent = 0;
    longint waited = 0;
    build_block(pick(2, 10), 400, END_EXACT);
    place_block();
    load_block();
    walk_block();
    stop_enable = enabled;
    start_block();
    target = pick(0, expect_frames);
    while (busy && rx_whole(rx_mark) < target)
      @(posedge clk);
    repeat (pick(0, 3000)) @(posedge clk);
    whole_at_stop = rx_whole(rx_mark);
    if (busy) begin
      stop_sent = 1;
      if (by_pin) begin
        stop_in <= 1'b1;
        repeat (pick(20, 400)) @(posedge clk);
        stop_in <= 1'b0;
      end else begin
        @(negedge clk);
        stop <= 1'b1;
        @(negedge clk);
        stop <= 1'b0;
      end
    end
    wait_idle(name);
    check_line(name, rx_mark, rx_events.size(), 0, 0, whole);
    if (frames != whole)
      fail($sformatf("%s: DL_FRAMES %0d, line %0d", name, frames, whole));
    // A stop that came three or more frames before the end must end the block early.
    if (!stop_sent || !enabled || (done && whole == expect_frames && whole_at_stop + 3 > expect_frames)) begin
      check_status(name, OUT_DONE);
      if (whole != expect_frames)
        fail($sformatf("%s: %0d frames on the line, expected %0d", name, whole, expect_frames));
    end else begin
      check_status(name, OUT_EARLY);
      if (whole < whole_at_stop || whole > whole_at_stop + 2)
        fail($sformatf("%s: %0d frames after a stop at %0d", name, whole, whole_at_stop));
    end
    stop_enable = 0;
  endtask

  // Core reset in mid-block, and a new block started in the first cycle after it.
  // With framer_state set, the reset comes while the framer is in that state.
  task automatic core_reset_block(int framer_state = -1);
    string name = $sformatf("block %0d (core reset)", blocks_run);
    int whole_first, whole_second;
    int first_count;
    byte unsigned first_bytes [$];
    int first_start [$], first_length [$];
    int split;

    build_block(pick(2, 8), 500, END_EXACT);
    place_block();
    load_block();
    walk_block();
    start_block();
    first_bytes = block_bytes;
    first_start = frame_start;
    first_length = frame_length;
    first_count = expect_frames;
    case (framer_state >= 0 ? 3 : pick(0, 2))
      3:
        while (busy && dut.u_hdlc.state != 3'(framer_state))
          @(posedge clk);
      0: repeat (pick(1, 200)) @(posedge clk);
      1: repeat (pick(200, 40000)) @(posedge clk);
      default:
        while (busy && !(rx_bits.size() > 16 && !rx_hunting))
          @(posedge clk);
    endcase

    // next block ready in memory before the reset, half the memory away
    build_block(pick(1, 4), 300, END_ZERO);
    block_word = fit_block(block_word + 20'h80000);
    load_block();
    walk_block();

    @(negedge clk);
    rst <= 1'b1;
    repeat (pick(1, 20)) @(negedge clk);
    if (busy || done || early || error || format_error || frames != 0)
      fail($sformatf("%s: status not cleared by the core reset", name));
    set_window();
    start_block(1);
    wait_idle(name);
    check_status(name, expect_outcome);

    // frames of the first block, then an abort if one was on the line
    split = rx_mark;
    whole_first = 0;
    while (split < rx_events.size() && whole_first < first_count &&
           payload_equals(rx_events[split], first_bytes, first_start[whole_first],
                          first_length[whole_first])) begin
      whole_first++;
      split++;
    end
    if (split < rx_events.size() && rx_events[split].kind == RX_ABORT)
      split++;
    check_line(name, split, rx_events.size(), 0, 0, whole_second);
    if (whole_second != expect_frames)
      fail($sformatf("%s: %0d frames after the reset, expected %0d", name, whole_second, expect_frames));
    if (frames != whole_second)
      fail($sformatf("%s: DL_FRAMES %0d, line %0d", name, frames, whole_second));
    frames_checked += whole_first;
  endtask

  // Link-clock reset in mid-frame, with clk_link running or stopped.
  task automatic link_reset_block(bit clock_stops);
    string name = $sformatf("block %0d (link reset%s)", blocks_run, clock_stops ? ", clock stopped" : "");
    int whole;
    int whole_at_reset;
    build_block(pick(2, 6), 800, END_EXACT, 100);
    place_block();
    load_block();
    walk_block();
    start_block();
    while (busy && !(rx_bits.size() > 40 && !rx_hunting))
      @(posedge clk);
    repeat (pick(0, 300)) @(posedge clk);
    @(negedge clk_link);
    whole_at_reset = rx_whole(rx_mark);
    line_loose = 1;
    rst_link <= 1'b1;
    if (verbose)
      $display("%0t rst_link asserted, DL_FRAMES %0d", $time, frames);
    if (clock_stops) begin
      #(pick(100, 3000) * 1000);
      link_clock_on = 0;
      #(pick(1000, 20000) * 1000);
      link_clock_on = 1;
    end
    repeat (pick(5, 200)) @(negedge clk_link);
    rst_link <= 1'b0;
    wait_idle(name);
    // a reset after the last frame has left may find the block already done
    check_status(name, (done && whole_at_reset == expect_frames) ? OUT_DONE : OUT_ERROR);
    check_line(name, rx_mark, rx_events.size(), 1, 1, whole);
    if (frames != whole)
      fail($sformatf("%s: DL_FRAMES %0d, line %0d", name, frames, whole));
    #(2_000_000);
    line_loose = 0;
  endtask

  // Reads stop for longer than the FIFO lasts, so the frame underruns.
  task automatic underrun_block();
    string name = $sformatf("block %0d (underrun)", blocks_run);
    int whole;
    build_block(4, 2048, END_EXACT, 2048);
    place_block();
    load_block();
    walk_block();
    start_block();
    while (busy && rx_whole(rx_mark) < 1)
      @(posedge clk);
    stall_until = cycle + 150_000;
    wait_idle(name);
    stall_until = 0;
    check_status(name, OUT_ERROR);
    check_line(name, rx_mark, rx_events.size(), 1, 0, whole);
    if (rx_events.size() == rx_mark || rx_events[$].kind != RX_ABORT)
      fail($sformatf("%s: no abort on the line", name));
    if (frames != whole)
      fail($sformatf("%s: DL_FRAMES %0d, line %0d", name, frames, whole));
  endtask

  // Nothing may happen on the line or at the engine while no block runs.
  task automatic idle_checks();
    int mark = rx_events.size();
    int issued = reads_issued;
    @(negedge clk);
    stop <= 1'b1;
    @(negedge clk);
    stop <= 1'b0;
    init_done <= 1'b0;
    start <= 1'b1;
    @(negedge clk);
    start <= 1'b0;
    init_done <= 1'b1;
    repeat (2000) @(posedge clk);
    if (busy)
      fail("start accepted while init_done was low");
    if (rx_events.size() != mark)
      fail("frames on the line while idle");
    if (reads_issued != issued)
      fail("reads while idle");

    // each reset alone while idle
    @(negedge clk);
    rst <= 1'b1;
    repeat (pick(1, 10)) @(negedge clk);
    rst <= 1'b0;
    @(negedge clk_link);
    line_loose = 1;
    rst_link <= 1'b1;
    repeat (pick(5, 50)) @(negedge clk_link);
    rst_link <= 1'b0;
    #(2_000_000);
    line_loose = 0;
    if (busy || done || early || error || format_error)
      fail("status after resets while idle");
    if (rx_events.size() != mark)
      fail("frames on the line after resets while idle");
  endtask

  // READ BUFFER UPSETS
  // One bit of the engine's read buffer entry that holds memory word
  // plant_address is flipped in the half cycle after the entry is written,
  // before the engine can read it. The entry is found by its data bits, so
  // the planting works for any width of the entry.
  int unsigned plant_address = 0;
  bit          plant_armed = 0;
  bit          plant_hit = 0;
  int          plant_bit = 0;
  logic [3:0]  plant_write_last = 0;
  int          upsets_corrected = 0, upsets_uncorrectable = 0;
  int          upset_mark [2];
  int          marked_event_misses = 0;

  always @(negedge clk) begin
    if (plant_armed && !rst && dut.u_dma.buffer_write == plant_write_last + 4'd1 &&
        dut.u_dma.buffer[plant_write_last][63:0] == read_word(plant_address)) begin
      dut.u_dma.buffer[plant_write_last][plant_bit] = ~dut.u_dma.buffer[plant_write_last][plant_bit];
      plant_armed = 0;
      plant_hit = 1;
    end
    plant_write_last = dut.u_dma.buffer_write;
  end

  always @(posedge clk) begin
    if (!rst) begin
      upsets_corrected     += int'(evt_buffer_corrected);
      upsets_uncorrectable += int'(evt_buffer_uncorrectable);
    end
  end

  // One upset in a clean word is corrected: the block goes out unchanged.
  task automatic upset_clean_block(int bit_index);
    string name = $sformatf("block %0d (upset of bit %0d in a clean word)", blocks_run, bit_index);
    int whole;
    build_block(pick(1, 3), 60, END_EXACT);
    place_block();
    load_block();
    walk_block();
    plant_address = (block_word + pick(0, (block_length - 1) / 8)) & 20'hFFFFF;
    plant_bit = bit_index;
    plant_hit = 0;
    plant_armed = 1;
    upset_mark = '{upsets_corrected, upsets_uncorrectable};
    start_block();
    wait_idle(name);
    plant_armed = 0;
    if (!plant_hit)
      fail($sformatf("%s: the upset was not planted", name));
    check_status(name, expect_outcome);
    check_line(name, rx_mark, rx_events.size(), 0, 0, whole);
    if (whole != expect_frames || frames != whole)
      fail($sformatf("%s: %0d frames on the line, DL_FRAMES %0d, expected %0d", name, whole,
                     frames, expect_frames));
    if (upsets_corrected - upset_mark[0] != 1 || upsets_uncorrectable != upset_mark[1])
      fail($sformatf("%s: %0d corrected and %0d uncorrectable events, expected 1 and 0", name,
                     upsets_corrected - upset_mark[0], upsets_uncorrectable - upset_mark[1]));
  endtask

  // One upset in a word returned with rr_err: the word stays an error and
  // its frame is aborted, never sent whole. Frame A (10 bytes) goes out,
  // word 3 holds payload bytes 10 to 17 of frame B (30 bytes).
  task automatic upset_marked_block(int bit_index);
    string name = $sformatf("block %0d (upset of bit %0d in a marked word)", blocks_run, bit_index);
    int whole;
    block_bytes.delete();
    block_bytes.push_back(8'h00);
    block_bytes.push_back(8'd10);
    repeat (10) block_bytes.push_back(byte'(next_random()));
    block_bytes.push_back(8'h00);
    block_bytes.push_back(8'd30);
    repeat (30) block_bytes.push_back(byte'(next_random()));
    block_length = block_bytes.size();
    place_block();
    load_block();
    bad_word[(block_word + 3) & 20'hFFFFF] = 1;
    walk_block();
    plant_address = (block_word + 3) & 20'hFFFFF;
    plant_bit = bit_index;
    plant_hit = 0;
    plant_armed = 1;
    upset_mark = '{upsets_corrected, upsets_uncorrectable};
    start_block();
    wait_idle(name);
    plant_armed = 0;
    if (!plant_hit)
      fail($sformatf("%s: the upset was not planted", name));
    check_status(name, OUT_ERROR);
    check_line(name, rx_mark, rx_events.size(), 1, 0, whole);
    if (whole != 1 || frames != 1)
      fail($sformatf("%s: %0d frames on the line, DL_FRAMES %0d, expected 1", name, whole, frames));
    if (rx_events.size() == rx_mark || rx_events[$].kind != RX_ABORT)
      fail($sformatf("%s: no abort on the line", name));
    // the engine's own events, reported once at the end
    if (upsets_corrected != upset_mark[0] || upsets_uncorrectable - upset_mark[1] != 1)
      marked_event_misses++;
  endtask

  // FRAME FIFO UPSETS
  // A Gray upset count may change in at most one bit per clk_link edge.
  logic [5:0] upset_gray_last = 6'd0;
  wire  [5:0] upset_gray_now = {dut.u_frame_upsets.corrected_gray, dut.u_frame_upsets.uncorrectable_gray};

  always @(posedge clk_link) begin
    if ($countones(upset_gray_now[5:3] ^ upset_gray_last[5:3]) > 1 ||
        $countones(upset_gray_now[2:0] ^ upset_gray_last[2:0]) > 1)
      fail("frame FIFO upset count moved more than one Gray step");
    upset_gray_last <= upset_gray_now;
  end

  // Characters waiting in the frame FIFO's RAM get one bit flipped each, or
  // two bits in one character. Every single upset is corrected and counted.
  // A double upset aborts the frame that holds the character, ends the block
  // with an error and is counted once.
  task automatic frame_fifo_upset_block(bit double_upset);
    string name = $sformatf("block %0d (frame FIFO %s upset)", blocks_run,
                            double_upset ? "double" : "single");
    int whole;
    int unsigned entry;
    int waited = 0;
    build_block(3, 200, END_EXACT, 100);
    place_block();
    load_block();
    walk_block();
    upset_mark = '{upsets_corrected, upsets_uncorrectable};
    start_block();
    while (11'(dut.u_fifo.wr_bin - dut.u_fifo.rd_bin) < 11'd8 && waited < 100_000) begin
      @(posedge clk);
      waited++;
    end
    if (waited == 100_000)
      fail($sformatf("%s: the frame FIFO never held eight characters", name));
    @(negedge clk_link);
    entry = dut.u_fifo.rd_bin + 2;
    if (double_upset) begin
      dut.u_fifo.mem[entry % 1024] = dut.u_fifo.mem[entry % 1024] ^ 14'h0003;
    end else begin
      for (int i = 0; i < 5; i++)
        dut.u_fifo.mem[(entry + i) % 1024] = dut.u_fifo.mem[(entry + i) % 1024] ^
                                              (14'd1 << ((entry + 3 * i) % 14));
    end
    wait_idle(name);
    if (double_upset) begin
      check_status(name, OUT_ERROR);
      check_line(name, rx_mark, rx_events.size(), 1, 0, whole);
      if (rx_events.size() == rx_mark || rx_events[$].kind != RX_ABORT)
        fail($sformatf("%s: no abort on the line", name));
    end else begin
      check_status(name, expect_outcome);
      check_line(name, rx_mark, rx_events.size(), 0, 0, whole);
      if (whole != expect_frames)
        fail($sformatf("%s: %0d frames on the line, expected %0d", name, whole, expect_frames));
    end
    if (frames != whole)
      fail($sformatf("%s: DL_FRAMES %0d, line %0d", name, frames, whole));
    $display("%s: %0d corrected and %0d uncorrectable upsets counted", name,
             upsets_corrected - upset_mark[0], upsets_uncorrectable - upset_mark[1]);
    if (upsets_corrected - upset_mark[0] != (double_upset ? 0 : 5) ||
        upsets_uncorrectable - upset_mark[1] != (double_upset ? 1 : 0))
      fail($sformatf("%s: %0d corrected and %0d uncorrectable upsets, expected %0d and %0d", name,
                     upsets_corrected - upset_mark[0], upsets_uncorrectable - upset_mark[1],
                     double_upset ? 0 : 5, double_upset ? 1 : 0));
  endtask

  // AN UNCORRECTABLE WORD WITH BYTES OF TWO FRAMES
  // The block is the frames of the given sizes, then the extra bytes. Word
  // bad is uncorrectable. The first frame in line order with a byte in it is
  // aborted if it has started, else not started, and nothing follows.
  task automatic straddle_block(string label, int sizes [$], byte unsigned extra [$], int bad,
                                int want_frames, bit want_abort);
    string name = $sformatf("block %0d (uncorrectable word, %s)", blocks_run, label);
    int whole;
    block_bytes.delete();
    foreach (sizes[f]) begin
      block_bytes.push_back(byte'(sizes[f] >> 8));
      block_bytes.push_back(byte'(sizes[f]));
      repeat (sizes[f]) block_bytes.push_back(byte'(next_random()));
    end
    foreach (extra[i])
      block_bytes.push_back(extra[i]);
    block_length = block_bytes.size();
    place_block();
    load_block();
    bad_word[(block_word + bad) & 20'hFFFFF] = 1;
    walk_block();
    if (expect_outcome != OUT_ERROR || expect_frames != want_frames || expect_abort != want_abort)
      fail($sformatf("%s: bench walk gives outcome %0d, %0d frames, abort %0d", name,
                     expect_outcome, expect_frames, expect_abort));
    start_block();
    wait_idle(name);
    check_status(name, OUT_ERROR);
    check_line(name, rx_mark, rx_events.size(), want_abort, 0, whole);
    if (whole != want_frames || frames != want_frames)
      fail($sformatf("%s: %0d frames on the line, DL_FRAMES %0d, expected %0d", name, whole,
                     frames, want_frames));
    if (want_abort != (rx_events.size() > rx_mark && rx_events[$].kind == RX_ABORT))
      fail($sformatf("%s: abort on the line %0d, expected %0d", name,
                     rx_events.size() > rx_mark && rx_events[$].kind == RX_ABORT, want_abort));
  endtask

  task automatic straddle_blocks();
    // tail of frame 0 (bytes 16 to 21) and the length of frame 1
    straddle_block("tail and next length", '{20, 30}, '{}, 2, 0, 1);
    // tail of frame 0, the length and the first two payload bytes of frame 1
    straddle_block("tail, next length and payload", '{16, 30}, '{}, 2, 0, 1);
    // only the last payload byte of frame 0, then frame 1's length and payload
    straddle_block("last payload byte first", '{15, 30}, '{}, 2, 0, 1);
    // length of frame 1 split, its high byte in the bad word after frame 0's tail
    straddle_block("tail and next length's high byte", '{21, 30}, '{}, 2, 0, 1);
    // length of frame 1 split, its low byte in the bad word with all of frame 1
    // and the length of frame 2: frame 0 goes out, frame 1 does not start
    straddle_block("next length's low byte", '{21, 3, 30}, '{}, 3, 1, 0);
    // all of frame 1 and the high byte of frame 2's length in the bad word
    straddle_block("whole frame and next length's high byte", '{6, 5, 30}, '{}, 1, 1, 0);
    // frame 0 ends with the word before, the bad word holds frames 1 and 2
    straddle_block("two frames after a whole word", '{14, 2, 30}, '{}, 2, 1, 0);
    // tail of frame 0 and a zero length
    straddle_block("tail and zero length", '{20}, '{8'h00, 8'h00, 8'h11, 8'h22}, 2, 0, 1);
    // tail of frame 0 and a length above 2,048: an error, not a format error
    straddle_block("tail and long length", '{20}, '{8'h09, 8'h00, 8'h11, 8'h22}, 2, 0, 1);
    // a long length split, its low byte bad: frame 0 goes out, then an error
    straddle_block("long length's low byte", '{21}, '{8'h09, 8'h00, 8'h11, 8'h22, 8'h33}, 3, 1, 0);
  endtask

  // STOP TIMING
  // The first time a stop reaches the framer's decision logic, its state
  // and the number of frames it has started decide the outcome: before the
  // framer has finished the block the stop ends it early after the frame on
  // the line, later it is ignored.
  int  framer_started = 0;
  bit  framer_finished = 0;
  bit  stop_watch = 0;
  bit  stop_seen = 0;
  int  stop_state = 0;
  int  stop_started = 0;

  always @(posedge clk_link) begin
    if (!rst_link && dut.u_hdlc.load && dut.u_hdlc.crc_start)
      framer_started++;
    if (!rst_link && dut.u_hdlc.load && dut.u_hdlc.finish)
      framer_finished = 1;
  end

  always @(negedge clk_link) begin
    if (stop_watch && !stop_seen && (dut.u_hdlc.stop_pending || dut.u_hdlc.stop_host)) begin
      stop_seen = 1;
      stop_state = dut.u_hdlc.state;
      stop_started = framer_started;
      if (framer_finished)
        stop_state = -1;
    end
  end

  localparam int AT_START = 0, AT_FRAME = 1, AT_GAP = 2, AT_LAST = 3, AT_END = 4;

  task automatic stop_at_block(int where, bit by_pin);
    string name = $sformatf("block %0d (stop %s at %0d)", blocks_run, by_pin ? "pin" : "host", where);
    int whole;
    int started_mark;
    int target;
    build_block(pick(2, 5), 60, pick(0, 1) ? END_EXACT : END_ZERO);
    place_block();
    load_block();
    walk_block();
    stop_enable = 1;
    repeat (10) @(negedge clk);
    started_mark = framer_started;
    framer_finished = 0;
    stop_seen = 0;
    stop_watch = 0;
    start_block();
    target = pick(1, expect_frames);
    case (where)
      AT_START:
        while (!(dut.u_hdlc.busy_line && dut.u_hdlc.parity_line == dut.u_hdlc.parity_last))
          @(posedge clk_link);
      AT_FRAME:
        while (busy && !(framer_started - started_mark == target && dut.u_hdlc.state == 3'd2))
          @(posedge clk_link);
      AT_GAP:
        while (busy && !(framer_started - started_mark == target && dut.u_hdlc.state == 3'd5))
          @(posedge clk_link);
      AT_LAST:
        while (busy && !(framer_started - started_mark == expect_frames && dut.u_hdlc.state == 3'd2))
          @(posedge clk_link);
      default:
        while (busy && !(framer_started - started_mark == expect_frames && dut.u_hdlc.state == 3'd5))
          @(posedge clk_link);
    endcase
    repeat (where == AT_END ? pick(0, 320) : pick(0, 60)) @(posedge clk_link);
    stop_watch = 1;
    if (by_pin) begin
      @(negedge clk);
      stop_in <= 1'b1;
      repeat (pick(20, 400)) @(posedge clk);
      stop_in <= 1'b0;
    end else begin
      @(negedge clk);
      stop <= 1'b1;
      @(negedge clk);
      stop <= 1'b0;
    end
    wait_idle(name);
    stop_watch = 0;
    check_line(name, rx_mark, rx_events.size(), 0, 0, whole);
    if (verbose)
      $display("%0t %s: stop seen %0d in state %0d after %0d started, %0d whole of %0d",
               $time, name, stop_seen, stop_state, stop_started - started_mark, whole, expect_frames);
    if (where != AT_END && (!stop_seen || stop_state < 0 || stop_state >= 6))
      fail($sformatf("%s: the stop came too late for the test", name));
    if (stop_seen && stop_state >= 0 && stop_state < 6) begin
      check_status(name, OUT_EARLY);
      if (whole != stop_started - started_mark)
        fail($sformatf("%s: %0d frames on the line, expected %0d", name, whole, stop_started - started_mark));
    end else begin
      check_status(name, expect_outcome);
      if (whole != expect_frames)
        fail($sformatf("%s: %0d frames on the line, expected %0d", name, whole, expect_frames));
    end
    if (frames != whole)
      fail($sformatf("%s: DL_FRAMES %0d, line %0d", name, frames, whole));
    stop_enable = 0;
  endtask

  // CONTROL CORNERS
  // A host stop and a stop edge while idle are ignored by the next block, and
  // a start and a stop in one write start the block and ignore the stop.
  task automatic control_corner_block(bit together);
    string name = $sformatf("block %0d (%s)", blocks_run,
                            together ? "start and stop together" : "stops while idle");
    int whole;
    build_block(pick(1, 4), 200, END_EXACT);
    place_block();
    load_block();
    walk_block();
    stop_enable = 1;
    if (!together) begin
      @(negedge clk);
      stop <= 1'b1;
      @(negedge clk);
      stop <= 1'b0;
      stop_in <= 1'b1;
      repeat (pick(20, 200)) @(negedge clk);
      stop_in <= 1'b0;
      repeat (pick(20, 200)) @(negedge clk);
      // a level already high at the start does not count
      stop_in <= pick(0, 1);
      repeat (pick(20, 200)) @(negedge clk);
      start_block();
    end else begin
      stop <= 1'b1;
      start_block();
      stop <= 1'b0;
    end
    wait_idle(name);
    stop_in <= 1'b0;
    stop_enable = 0;
    check_status(name, expect_outcome);
    check_line(name, rx_mark, rx_events.size(), 0, 0, whole);
    if (whole != expect_frames || frames != whole)
      fail($sformatf("%s: %0d frames on the line, DL_FRAMES %0d, expected %0d", name, whole,
                     frames, expect_frames));
  endtask

  // A start during a link-clock reset waits for the line and then runs the
  // block normally.
  task automatic start_in_link_reset_block();
    string name = $sformatf("block %0d (start during a link-clock reset)", blocks_run);
    int whole;
    build_block(pick(1, 3), 200, END_EXACT);
    place_block();
    load_block();
    walk_block();
    @(negedge clk_link);
    line_loose = 1;
    rst_link <= 1'b1;
    repeat (pick(2, 20)) @(negedge clk_link);
    start_block();
    repeat (pick(5, 300)) @(negedge clk_link);
    if (!busy)
      fail($sformatf("%s: not busy while the line is in reset", name));
    rst_link <= 1'b0;
    wait_idle(name);
    check_status(name, expect_outcome);
    check_line(name, rx_mark, rx_events.size(), 0, 0, whole);
    if (whole != expect_frames || frames != whole)
      fail($sformatf("%s: %0d frames on the line, DL_FRAMES %0d, expected %0d", name, whole,
                     frames, expect_frames));
    #(2_000_000);
    line_loose = 0;
  endtask

  // A start whose block reaches past 0x7FF000 is refused: no read, no line
  // activity, the refused bit and one error pulse.
  task automatic refused_block(string name, int unsigned byte_base, int unsigned bytes);
    int unsigned reads_before = reads_issued;
    int unsigned events_before = rx_events.size();
    int error_before = pulses_error;
    bit busy_seen = 0;
    base = 23'(byte_base);
    length = 24'(bytes);
    @(negedge clk);
    start <= 1'b1;
    @(negedge clk);
    start <= 1'b0;
    repeat (400) begin
      @(posedge clk);
      busy_seen |= busy;
    end
    if (busy_seen)
      fail($sformatf("%s: busy during a refused start", name));
    if ({refused, format_error, error, early, done} !== 5'b10000 || frames !== 0)
      fail($sformatf("%s: status refused %b format %b error %b early %b done %b frames %0d",
                     name, refused, format_error, error, early, done, frames));
    if (pulses_error != error_before + 1 || reads_issued != reads_before)
      fail($sformatf("%s: %0d error pulses and %0d reads", name, pulses_error - error_before,
                     reads_issued - reads_before));
    if (rx_events.size() != events_before)
      fail($sformatf("%s: line activity", name));
    blocks_run++;
  endtask

  task automatic refused_blocks();
    int unsigned words = pick(1, 100);
    refused_block("one byte into the reserve", 32'h7F_EFF8, 9);
    refused_block("first reserve byte", 32'h7F_F000, 1);
    refused_block("top of memory", 32'h7F_FFF8, 16);
    refused_block("whole memory", 0, 32'hFF_FFFF);
    refused_block("end beyond 24 bits", 32'h7F_FFF8, 32'hF0_0000);
    refused_block("end past the reserve by a random amount, base bits 2:0 set",
                  32'h7F_F000 - 8 * words + pick(1, 7), 8 * words + pick(1, 8));

    // an empty block at 0x7FF000 does not reach into the reserve
    block_length = 0;
    block_bytes.delete();
    block_word = RESERVE_BYTE / 8;
    bad_word.delete();
    set_window();
    walk_block();
    start_block();
    wait_idle("empty block at the reserve");
    check_status("empty block at the reserve", OUT_DONE);
  endtask

  // SEQUENCE
  int seed = 1;
  int rounds = 2;

  initial begin
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    void'($value$plusargs("rounds=%d", rounds));
    verbose = $test$plusargs("verbose");

    repeat (10) @(negedge clk);
    rst <= 1'b0;
    @(negedge clk_link);
    rst_link <= 1'b0;
    #(3_000_000);
    line_loose = 0;
    idle_checks();

    begin : check_value
      logic [15:0] crc = 16'hFFFF;
      string check = "123456789";
      for (int i = 0; i < 9; i++)
        crc = fcs_update(crc, check[i]);
      if (~crc != 16'h906E)
        fail($sformatf("bench FCS-16 check value %04x", ~crc));
    end

    // empty block
    block_length = 0;
    block_bytes.delete();
    place_block();
    walk_block();
    start_block();
    wait_idle("empty block");
    check_status("empty block", OUT_DONE);

    for (int round = 0; round < rounds; round++) begin
      grant_percent = pick(20, 100);
      latency_low = pick(6, 12);
      latency_high = latency_low + pick(0, 30);

      normal_block(END_EXACT, pick(1, 6), 2048);
      normal_block(END_ZERO, pick(1, 6), 700);
      normal_block(END_EXACT, pick(10, 30), 40);
      normal_block(END_LONG, pick(0, 3), 300);
      normal_block(END_PAST, pick(0, 3), 300);
      normal_block(END_CUT, pick(0, 3), 300);
      error_block();
      error_block();
      stop_block(0, 1);
      stop_block(1, 1);
      stop_block(1, 0);
      core_reset_block();
      link_reset_block(round % 2);
      core_reset_block();
      error_block();
      stop_block(pick(0, 1), 1);
      directed_block();
      split_length_block();
      core_reset_block(1);
      core_reset_block(3);
      core_reset_block(5);
      immediate_stop_block();
      idle_checks();
      control_corner_block(0);
      control_corner_block(1);
      for (int where = AT_START; where <= AT_END; where++)
        stop_at_block(where, pick(0, 1));
      stop_at_block(AT_END, pick(0, 1));
      stop_at_block(AT_END, pick(0, 1));
      start_in_link_reset_block();
    end
    underrun_block();
    refused_blocks();
    normal_block(END_EXACT, 2, 100);

    // an uncorrectable word with bytes of two frames, every layout
    straddle_blocks();

    // read buffer upsets: one in each of the 72 bits of a marked word and of a clean word
    for (int b = 0; b < 72; b++)
      upset_marked_block(b);
    if (marked_event_misses != 0)
      fail($sformatf("%0d upsets of a marked word did not give one uncorrectable event alone",
                     marked_event_misses));
    for (int b = 0; b < 72; b++)
      upset_clean_block(b);

    frame_fifo_upset_block(0);
    frame_fifo_upset_block(1);
    frame_fifo_upset_block(0);

    // Grants slower than the worst per-stream service of the scheduler
    // (one word in 43 cycles) must still keep the line busy without underrun.
    grant_percent = 2;
    latency_low = 40;
    latency_high = 120;
    normal_block(END_EXACT, 4, 2048, 1500);
    grant_percent = 60;
    latency_low = 8;
    latency_high = 24;
    normal_block(END_EXACT, 2, 100);

    if (errors == 0 && outcome_count[OUT_DONE] > 0 && outcome_count[OUT_EARLY] > 0 &&
        outcome_count[OUT_ERROR] > 0 && outcome_count[OUT_FORMAT] > 0) begin
      $display("PASS tb_dl seed %0d: %0d blocks, %0d frames checked, outcomes done %0d early %0d error %0d format %0d",
               seed, blocks_run, frames_checked, outcome_count[0], outcome_count[1],
               outcome_count[2], outcome_count[3]);
      $finish;
    end else begin
      $display("FAIL tb_dl seed %0d: %0d errors, outcomes done %0d early %0d error %0d format %0d",
               seed, errors, outcome_count[0], outcome_count[1], outcome_count[2], outcome_count[3]);
      $fatal(1, "tb_dl failed");
    end
  end

  // A hung bench fails instead of running on.
  initial begin
    #(64'd2_000_000_000_000);
    $display("FAIL tb_dl: time limit reached");
    $fatal(1, "tb_dl time limit");
  end

endmodule
