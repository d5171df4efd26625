// Two SpaceWire link interfaces back to back on separate drifting clocks.
`timescale 1ps/1ps
module tb_link #(
  parameter RX_CLOCK_DELAY = 0      // ps from clk_rx of swb_link_io to the receiver
);

  // CLOCKS
  // Each side has its own clk_link and clk_core. The half periods drift along
  // triangles of different rates so that the phase relations sweep through.
  real half_link [2];
  real half_core [2];
  logic clk_link [2];
  logic clk_core [2];

  initial begin
    half_link[0] = 5000.0;  half_link[1] = 4991.0;
    half_core[0] = 5555.0;  half_core[1] = 5569.0;
    clk_link[0] = 0; clk_link[1] = 0; clk_core[0] = 0; clk_core[1] = 0;
  end

  // A stopped PLL 2 is modelled by holding clk_link low after its high phase.
  logic link_clock_on [2] = '{1, 1};

  always #(half_link[0]) if (link_clock_on[0] || clk_link[0]) clk_link[0] = ~clk_link[0];
  always #(half_link[1]) if (link_clock_on[1] || clk_link[1]) clk_link[1] = ~clk_link[1];
  always #(half_core[0]) clk_core[0] = ~clk_core[0];
  always #(half_core[1]) clk_core[1] = ~clk_core[1];

  initial begin : drift
    real step [4];
    step[0] = 0.5; step[1] = -0.3; step[2] = 0.4; step[3] = -0.7;
    forever begin
      #1_000_000;
      half_link[0] += step[0];  half_link[1] += step[1];
      half_core[0] += step[2];  half_core[1] += step[3];
      if (half_link[0] > 5010.0 || half_link[0] < 4990.0) step[0] = -step[0];
      if (half_link[1] > 5004.0 || half_link[1] < 4980.0) step[1] = -step[1];
      if (half_core[0] > 5566.0 || half_core[0] < 5544.0) step[2] = -step[2];
      if (half_core[1] > 5580.0 || half_core[1] < 5550.0) step[3] = -step[3];
    end
  end

  // RESETS AND CONTROLS
  logic rst_link [2];
  logic rst_core [2];
  logic link_enable [2];
  logic link_hold [2];

  // LINES
  // A cut drives both wires of a direction low, like an unplugged failsafe
  // receiver. A flip inverts D and S together for one bit, which keeps the
  // recovered clock and corrupts exactly one data bit.
  logic cut [2];
  logic flip [2];
  wire  pin_d_out [2];
  wire  pin_s_out [2];
  wire  line_d [2];
  wire  line_s [2];

  assign line_d[0] = cut[0] ? 1'b0 : pin_d_out[0] ^ flip[0];
  assign line_s[0] = cut[0] ? 1'b0 : pin_s_out[0] ^ flip[0];
  assign line_d[1] = cut[1] ? 1'b0 : pin_d_out[1] ^ flip[1];
  assign line_s[1] = cut[1] ? 1'b0 : pin_s_out[1] ^ flip[1];

  // cable delay, direction 0 is A to B
  wire pin_d_in [2];
  wire pin_s_in [2];

  assign #1500 pin_d_in[1] = line_d[0];
  assign #1500 pin_s_in[1] = line_s[0];
  assign #1700 pin_d_in[0] = line_d[1];
  assign #1700 pin_s_in[0] = line_s[1];

  // DEVICES
  wire [1:0] tx_d [2];
  wire [1:0] tx_s [2];
  wire       rx_d [2];
  wire       rx_s [2];
  wire       clk_rx_io [2];
  wire       clk_rx [2];

  // The take stage of swb_link_io runs on its own copy of clk_rx, so a delay
  // here would give the receiver each sample one edge early. It is zero to
  // keep the three edges of latency that the hardware has.
  if (RX_CLOCK_DELAY == 0) begin : g_rx_clock
    assign clk_rx[0] = clk_rx_io[0];
    assign clk_rx[1] = clk_rx_io[1];
  end else begin : g_rx_clock_delay
    assign #(RX_CLOCK_DELAY) clk_rx[0] = clk_rx_io[0];
    assign #(RX_CLOCK_DELAY) clk_rx[1] = clk_rx_io[1];
  end

  logic       rx_valid [2];
  logic [8:0] rx_char [2];
  logic       rx_ready [2];
  logic       tx_valid [2];
  logic [8:0] tx_char [2];
  logic       tx_ready [2];
  logic [2:0] link_state [2];
  logic       link_fast [2];
  logic       link_running [2];
  logic       link_lost [2];
  logic [3:0] link_error [2];
  logic [2:0] buffer_corrected [2];
  logic [2:0] buffer_uncorrectable [2];

  swb_link_io u_io_a (
    .clk_link (clk_link[0]), .rst_link (rst_link[0]),
    .pin_d_in (pin_d_in[0]), .pin_s_in (pin_s_in[0]),
    .pin_d_out(pin_d_out[0]), .pin_s_out(pin_s_out[0]),
    .tx_d (tx_d[0]), .tx_s (tx_s[0]), .rx_d (rx_d[0]), .rx_s (rx_s[0]),
    .clk_rx (clk_rx_io[0])
  );

  swb_link_io u_io_b (
    .clk_link (clk_link[1]), .rst_link (rst_link[1]),
    .pin_d_in (pin_d_in[1]), .pin_s_in (pin_s_in[1]),
    .pin_d_out(pin_d_out[1]), .pin_s_out(pin_s_out[1]),
    .tx_d (tx_d[1]), .tx_s (tx_s[1]), .rx_d (rx_d[1]), .rx_s (rx_s[1]),
    .clk_rx (clk_rx_io[1])
  );

  swb_link u_link_a (
    .clk_link (clk_link[0]), .rst_link (rst_link[0]),
    .clk_rx (clk_rx[0]), .rx_d (rx_d[0]), .rx_s (rx_s[0]),
    .tx_d (tx_d[0]), .tx_s (tx_s[0]),
    .clk_core (clk_core[0]), .rst_core (rst_core[0]),
    .rx_valid (rx_valid[0]), .rx_char (rx_char[0]), .rx_ready (rx_ready[0]),
    .tx_valid (tx_valid[0]), .tx_char (tx_char[0]), .tx_ready (tx_ready[0]),
    .link_enable (link_enable[0]), .link_hold (link_hold[0]),
    .link_state (link_state[0]), .link_fast (link_fast[0]),
    .link_running (link_running[0]), .link_lost (link_lost[0]),
    .link_error (link_error[0]),
    .buffer_corrected (buffer_corrected[0]), .buffer_uncorrectable (buffer_uncorrectable[0])
  );

  swb_link u_link_b (
    .clk_link (clk_link[1]), .rst_link (rst_link[1]),
    .clk_rx (clk_rx[1]), .rx_d (rx_d[1]), .rx_s (rx_s[1]),
    .tx_d (tx_d[1]), .tx_s (tx_s[1]),
    .clk_core (clk_core[1]), .rst_core (rst_core[1]),
    .rx_valid (rx_valid[1]), .rx_char (rx_char[1]), .rx_ready (rx_ready[1]),
    .tx_valid (tx_valid[1]), .tx_char (tx_char[1]), .tx_ready (tx_ready[1]),
    .link_enable (link_enable[1]), .link_hold (link_hold[1]),
    .link_state (link_state[1]), .link_fast (link_fast[1]),
    .link_running (link_running[1]), .link_lost (link_lost[1]),
    .link_error (link_error[1]),
    .buffer_corrected (buffer_corrected[1]), .buffer_uncorrectable (buffer_uncorrectable[1])
  );

  // FIFO UPSET COUNTS
  int upsets_corrected [2] = '{0, 0};
  int upsets_uncorrectable [2] = '{0, 0};

  always @(posedge clk_core[0]) begin
    upsets_corrected[0]     += int'(buffer_corrected[0]);
    upsets_uncorrectable[0] += int'(buffer_uncorrectable[0]);
  end

  always @(posedge clk_core[1]) begin
    upsets_corrected[1]     += int'(buffer_corrected[1]);
    upsets_uncorrectable[1] += int'(buffer_uncorrectable[1]);
  end

  task automatic check_upsets(string name, int a_corrected, int a_uncorrectable,
                              int b_corrected, int b_uncorrectable);
    if (upsets_corrected[0] != a_corrected || upsets_uncorrectable[0] != a_uncorrectable ||
        upsets_corrected[1] != b_corrected || upsets_uncorrectable[1] != b_uncorrectable)
      fail($sformatf("%s: FIFO upsets A %0d/%0d, B %0d/%0d, expected %0d/%0d and %0d/%0d",
                     name, upsets_corrected[0], upsets_uncorrectable[0],
                     upsets_corrected[1], upsets_uncorrectable[1],
                     a_corrected, a_uncorrectable, b_corrected, b_uncorrectable));
  endtask

  // PACKETS
  // Packet s carries its number, its payload length and a payload derived
  // from both, so a receiver can check any packet on its own.
  function automatic int payload_length(int seq);
    return 1 + ((seq * 37 + 11) % 97) + ((seq % 4 == 1) ? 150 : 0);
  endfunction

  function automatic logic [8:0] packet_char(int seq, int index);
    int length = payload_length(seq);
    if (index == 0) return 9'((seq >> 0) & 255);
    if (index == 1) return 9'((seq >> 8) & 255);
    if (index == 2) return 9'(length);
    if (index < 3 + length) return 9'((seq * 31 + index * 7 + (index >> 2)) & 255);
    return 9'h100;
  endfunction

  int  errors = 0;

  // one xorshift generator for every process, so that +seed=N changes them all
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned percent();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % 100;
  endfunction

  task automatic fail(string text);
    errors++;
    $display("%0t ERROR %s", $time, text);
  endtask

  // SENDERS
  logic send_on [2];
  int   send_seq [2] = '{0, 0};
  int   send_index [2] = '{0, 0};
  int   send_done [2] = '{-1, -1};    // last packet whose EOP was accepted
  int   first_after_reset [2] = '{0, 0};
  int   next_index [2];
  logic eager [2] = '{0, 0};          // offer a character in every cycle

  assign tx_char[0] = packet_char(send_seq[0], send_index[0]);
  assign tx_char[1] = packet_char(send_seq[1], send_index[1]);

  // RECEIVERS
  logic stall [2];
  logic [7:0] packet [2][$];
  int   expect_seq [2] = '{0, 0};
  int   received [2] = '{0, 0};
  int   eeps [2] = '{0, 0};
  logic lenient [2];                  // losses allowed after a disturbance
  logic eep_allowed [2];
  logic close_request [2];
  logic last_byte_free [2];
  logic after_lost [2] = '{0, 0};     // only the closing EEP may follow link_lost
  logic stop_at_eop [2] = '{0, 0};    // stall after the next end of packet
  int   lone_eeps [2] = '{0, 0};      // EEPs that closed a packet the receiver had not begun
  int   lost_marks [2] = '{0, 0};     // whole packets reported lost at a drop (0x103)
  int   closed_seq [2];

  task automatic check_end(int side, logic [8:0] marker);
    int size = packet[side].size();
    int seq;
    int length;
    string who = side ? "B" : "A";

    if (marker == 9'h101) begin
      eeps[side]++;
      if (size == 0)
        lone_eeps[side]++;
      if (!eep_allowed[side])
        fail($sformatf("%s: unexpected EEP after %0d bytes", who, size));
      if (size >= 2) begin
        seq = packet[side][0] | (packet[side][1] << 8);
        for (int i = 2; i < size; i++)
          if (9'(packet[side][i]) != packet_char(seq, i) &&
              !(last_byte_free[side] && i == size - 1))
            fail($sformatf("%s: cut packet %0d differs at byte %0d", who, seq, i));
        if (seq + 1 > expect_seq[side])
          expect_seq[side] = seq + 1;
      end
      packet[side].delete();
      return;
    end

    if (size < 3) begin
      fail($sformatf("%s: packet of %0d bytes", who, size));
      packet[side].delete();
      return;
    end
    seq = packet[side][0] | (packet[side][1] << 8);
    length = payload_length(seq);
    if (size != 3 + length)
      fail($sformatf("%s: packet %0d has %0d bytes, expected %0d", who, seq, size, 3 + length));
    else
      for (int i = 2; i < size; i++)
        if (9'(packet[side][i]) != packet_char(seq, i)) begin
          fail($sformatf("%s: packet %0d differs at byte %0d", who, seq, i));
          break;
        end
    if (seq < expect_seq[side])
      fail($sformatf("%s: packet %0d repeated or out of order, expected %0d", who, seq, expect_seq[side]));
    else if (seq != expect_seq[side] && !lenient[side])
      fail($sformatf("%s: packets %0d to %0d lost", who, expect_seq[side], seq - 1));
    expect_seq[side] = seq + 1;
    received[side]++;
    if (close_request[side] && lenient[side]) begin
      closed_seq[side]    = seq;
      lenient[side]       = 0;
      eep_allowed[side]   = 0;
      close_request[side] = 0;
    end
    packet[side].delete();
  endtask

  for (genvar side = 0; side < 2; side++) begin : g_end
    // sender
    always @(posedge clk_core[side]) begin
      if (rst_core[side] || link_lost[side]) begin
        // Like the port, the sender cuts its packet at a core reset or a
        // link loss. After a reset it offers the next packet in the first
        // cycle.
        if (send_index[side] != 0) begin
          send_seq[side]   <= send_seq[side] + 1;
          send_index[side] <= 0;
          first_after_reset[side] <= send_seq[side] + 1;
        end else begin
          first_after_reset[side] <= send_seq[side];
        end
        tx_valid[side] <= send_on[side];
      end else begin
        next_index[side] = send_index[side];
        if (tx_valid[side] && tx_ready[side]) begin
          if (tx_char[side][8]) begin
            send_done[side] <= send_seq[side];
            send_seq[side]  <= send_seq[side] + 1;
            next_index[side] = 0;
          end else begin
            next_index[side] = send_index[side] + 1;
          end
          send_index[side] <= next_index[side];
        end
        tx_valid[side] <= (next_index[side] != 0 || send_on[side]) && (eager[side] || percent() < 85);
      end
    end

    // receiver
    always @(posedge clk_core[side]) begin
      if (rst_core[side]) begin
        rx_ready[side] <= 1'b0;
        packet[side].delete();
      end else begin
        if (link_lost[side])
          after_lost[side] <= 1'b1;
        else if (link_running[side])
          after_lost[side] <= 1'b0;
        if (rx_valid[side] && rx_ready[side]) begin
          if (after_lost[side] && rx_char[side] != 9'h101 && rx_char[side] != 9'h103)
            fail($sformatf("side %0d: character %h delivered after link_lost", side, rx_char[side]));
          if (!after_lost[side] && !link_running[side])
            fail($sformatf("side %0d: character %h delivered while down, before link_lost", side, rx_char[side]));
          if (!rx_char[side][8])
            packet[side].push_back(rx_char[side][7:0]);
          else if (rx_char[side] == 9'h100 || rx_char[side] == 9'h101)
            check_end(side, rx_char[side]);
          else if (rx_char[side] == 9'h103 && after_lost[side] && packet[side].size() == 0)
            lost_marks[side]++;
          else
            fail($sformatf("side %0d: control character %h", side, rx_char[side]));
          if (stop_at_eop[side] && rx_char[side] == 9'h100)
            stall[side] = 1;
        end
        rx_ready[side] <= !stall[side] && (percent() < 70);
      end
    end
  end

  // Whole packets among the characters that B discards when its link drops
  // now: the character in its output register and the FIFO contents. The
  // first end marker closes the packet the receiver had begun, if any.
  function automatic int whole_packets_queued();
    logic       tail, open;
    logic [8:0] c;
    int         whole;
    int         queued;
    tail   = packet[1].size() != 0;
    open   = 1'b0;
    whole  = 0;
    queued = int'(11'(u_link_b.u_rx_fifo.wr_bin - u_link_b.u_rx_fifo.rd_bin));
    for (int n = -1; n < queued; n++) begin
      if (n < 0) begin
        if (!u_link_b.out_valid) continue;
        c = u_link_b.out_char;
      end else begin
        c = u_link_b.u_rx_fifo.mem[(u_link_b.u_rx_fifo.rd_bin + n) % 1024][8:0];
      end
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

  // SLOT POINTERS
  // The take side of swb_link_io reads the slot written one period earlier,
  // and the slot written at the same edge is the other one. A zero-delay run
  // therefore gives the hardware's result whichever copy of the clock
  // switches first, and a pointer one slot off still carries the data here,
  // two bits late. In hardware the take would then meet the sample being
  // written, so the pointers are compared directly. After a rising edge both
  // hold the same value.
  logic slot_check [2] = '{1, 1};

  always @(negedge clk_rx_io[0])
    if (slot_check[0] && link_state[0] == 3'd5 &&
        u_io_a.g_sample.g_double.slot_take != u_io_a.g_sample.g_double.slot_rise)
      fail("A: slot pointers of the two clock copies differ in Run");

  always @(negedge clk_rx_io[1])
    if (slot_check[1] && link_state[1] == 3'd5 &&
        u_io_b.g_sample.g_double.slot_take != u_io_b.g_sample.g_double.slot_rise)
      fail("B: slot pointers of the two clock copies differ in Run");

  // EVENT COUNTS
  int lost_count [2] = '{0, 0};
  int error_count [2][4] = '{'{0, 0, 0, 0}, '{0, 0, 0, 0}};

  for (genvar side = 0; side < 2; side++) begin : g_events
    always @(posedge clk_core[side]) begin
      if (rst_core[side] && (tx_ready[side] || rx_valid[side]))
        fail($sformatf("link %0d: transfer offered during the core reset", side));
      if (link_lost[side]) lost_count[side]++;
      for (int k = 0; k < 4; k++)
        if (link_error[side][k]) error_count[side][k]++;
    end
  end

  // LINK CLOCK RESET BOUNDS
  // The core sees rst_link through two flops, so a transfer may still be taken
  // at the first two clk_core edges after it rises and never later, until the
  // link runs again. The closing EEP is the one character allowed meanwhile.
  // The core FIFO halves may change only at a clk_core edge.
  int   reset_edges [2] = '{-1, -1};
  int   reset_edges_max [2] = '{0, 0};
  logic running_seen [2] = '{0, 0};
  time  core_edge [2] = '{0, 0};

  always @(posedge rst_link[0]) reset_edges[0] = 0;
  always @(posedge rst_link[1]) reset_edges[1] = 0;
  always @(posedge clk_core[0]) core_edge[0] = $time;
  always @(posedge clk_core[1]) core_edge[1] = $time;

  for (genvar side = 0; side < 2; side++) begin : g_reset_bounds
    always @(posedge clk_core[side]) begin
      if (reset_edges[side] >= 0) begin
        reset_edges[side]++;
        if (tx_valid[side] && tx_ready[side] && !rst_core[side]) begin
          if (reset_edges[side] > reset_edges_max[side])
            reset_edges_max[side] = reset_edges[side];
          if (reset_edges[side] >= 3)
            fail($sformatf("link %0d: character taken %0d clk_core edges after rst_link rose",
                           side, reset_edges[side]));
        end
        if (rx_valid[side] && rx_ready[side] && rx_char[side] != 9'h101 && reset_edges[side] >= 3)
          fail($sformatf("link %0d: character delivered %0d clk_core edges after rst_link rose",
                         side, reset_edges[side]));
        if (link_running[side] && !running_seen[side] && reset_edges[side] >= 3)
          reset_edges[side] = -1;
      end
      running_seen[side] <= link_running[side];
    end
  end

  // A start that falls back to ErrorReset from Started or Connecting while
  // the link is not held
  int failed_starts [2] = '{0, 0};

  always @(posedge clk_link[0])
    if (!rst_link[0] && !u_link_a.held && u_link_a.state_next == 3'd0 &&
        (u_link_a.state == 3'd3 || u_link_a.state == 3'd4))
      failed_starts[0]++;

  always @(posedge clk_link[1])
    if (!rst_link[1] && !u_link_b.held && u_link_b.state_next == 3'd0 &&
        (u_link_b.state == 3'd3 || u_link_b.state == 3'd4))
      failed_starts[1]++;

  always @(u_link_a.u_tx_fifo.wr_gray or u_link_a.u_tx_fifo.full_q or u_link_a.u_tx_fifo.rd_gray_sync or
           u_link_a.u_rx_fifo.rd_gray or u_link_a.u_rx_fifo.rd_valid or u_link_a.u_rx_fifo.wr_gray_sync)
    if ($time != core_edge[0] && $time != 0)
      fail("A: core FIFO half changed between clk_core edges");

  always @(u_link_b.u_tx_fifo.wr_gray or u_link_b.u_tx_fifo.full_q or u_link_b.u_tx_fifo.rd_gray_sync or
           u_link_b.u_rx_fifo.rd_gray or u_link_b.u_rx_fifo.rd_valid or u_link_b.u_rx_fifo.wr_gray_sync)
    if ($time != core_edge[1] && $time != 0)
      fail("B: core FIFO half changed between clk_core edges");

  // CROSSING ASSERTIONS
  // 1. When the core side seals the receive FIFO, its copy of the write
  //    pointer must already equal the write pointer, and nothing may be
  //    written while it stays sealed.
  // 2. The receiver reset must never meet an open FIFO write on a running clock.
  // 3. The transmit FIFO must be empty when the link enters Run.
  // 4. A Gray upset count changes in at most one bit per clk_link edge, and
  //    clk_core never sees more than three steps between two samples.
  logic sealed_last [2] = '{0, 0};
  time  rx_edge_time [2] = '{0, 0};
  logic rx_reset_last [2] = '{0, 0};
  logic run_last [2] = '{0, 0};

  always @(posedge clk_core[0]) begin
    if (u_link_a.core_sealed && !sealed_last[0] &&
        u_link_a.u_rx_fifo.wr_gray != u_link_a.u_rx_fifo.wr_gray_sync)
      fail("A: receive FIFO sealed before its last write was seen");
    sealed_last[0] <= u_link_a.core_sealed;
  end

  always @(posedge clk_core[1]) begin
    if (u_link_b.core_sealed && !sealed_last[1] &&
        u_link_b.u_rx_fifo.wr_gray != u_link_b.u_rx_fifo.wr_gray_sync)
      fail("B: receive FIFO sealed before its last write was seen");
    sealed_last[1] <= u_link_b.core_sealed;
  end

  logic [5:0] upset_gray_last [2] = '{6'd0, 6'd0};
  logic [5:0] upset_gray_now [2];

  assign upset_gray_now[0] = {u_link_a.u_tx_upsets.corrected_gray, u_link_a.u_tx_upsets.uncorrectable_gray};
  assign upset_gray_now[1] = {u_link_b.u_tx_upsets.corrected_gray, u_link_b.u_tx_upsets.uncorrectable_gray};

  always @(posedge clk_link[0]) begin
    if ($countones(upset_gray_now[0][5:3] ^ upset_gray_last[0][5:3]) > 1 ||
        $countones(upset_gray_now[0][2:0] ^ upset_gray_last[0][2:0]) > 1)
      fail("A: transmit FIFO upset count moved more than one Gray step");
    upset_gray_last[0] <= upset_gray_now[0];
  end

  always @(posedge clk_link[1]) begin
    if ($countones(upset_gray_now[1][5:3] ^ upset_gray_last[1][5:3]) > 1 ||
        $countones(upset_gray_now[1][2:0] ^ upset_gray_last[1][2:0]) > 1)
      fail("B: transmit FIFO upset count moved more than one Gray step");
    upset_gray_last[1] <= upset_gray_now[1];
  end

  always @(posedge clk_core[0])
    if (u_link_a.u_tx_upsets.corrected_delta[2] || u_link_a.u_tx_upsets.uncorrectable_delta[2])
      fail("A: more than three transmit FIFO upsets between two clk_core samples");

  always @(posedge clk_core[1])
    if (u_link_b.u_tx_upsets.corrected_delta[2] || u_link_b.u_tx_upsets.uncorrectable_delta[2])
      fail("B: more than three transmit FIFO upsets between two clk_core samples");

  always @(posedge clk_rx[0]) begin
    if (u_link_a.rx_fifo_write && u_link_a.core_sealed)
      fail("A: receive FIFO written while sealed");
  end

  always @(posedge clk_rx[1]) begin
    if (u_link_b.rx_fifo_write && u_link_b.core_sealed)
      fail("B: receive FIFO written while sealed");
  end

  always @(clk_rx[0]) rx_edge_time[0] = $time;
  always @(clk_rx[1]) rx_edge_time[1] = $time;

  always @(posedge clk_link[0]) begin
    if (u_link_a.rx_reset && !rx_reset_last[0] && !rst_link[0] &&
        !u_link_a.rx_stop_sync && $time - rx_edge_time[0] < 1_000_000)
      fail("A: receiver reset while the FIFO write was open");
    rx_reset_last[0] <= u_link_a.rx_reset;
    if (u_link_a.state == 3'd5 && !run_last[0] &&
        !(u_link_a.u_tx_fifo.rd_empty && !u_link_a.u_tx_fifo.rd_valid))
      fail("A: transmit FIFO not empty at Run");
    run_last[0] <= (u_link_a.state == 3'd5);
  end

  always @(posedge clk_link[1]) begin
    if (u_link_b.rx_reset && !rx_reset_last[1] && !rst_link[1] &&
        !u_link_b.rx_stop_sync && $time - rx_edge_time[1] < 1_000_000)
      fail("B: receiver reset while the FIFO write was open");
    rx_reset_last[1] <= u_link_b.rx_reset;
    if (u_link_b.state == 3'd5 && !run_last[1] &&
        !(u_link_b.u_tx_fifo.rd_empty && !u_link_b.u_tx_fifo.rd_valid))
      fail("B: transmit FIFO not empty at Run");
    run_last[1] <= (u_link_b.state == 3'd5);
  end

  // LINE RATE AND STATE TIMERS
  // Every bit makes one edge of D xor S, so edges of A's output are 100 ns
  // apart at the start-up rate and 5 ns apart in Run. Edges close to a rate
  // change or to the transmitter being enabled are skipped.
  time  line_edge_last = 0;
  time  mode_change = 0;
  logic [1:0] mode_last = 0;
  int   slow_edges = 0;
  int   fast_edges = 0;
  time  spent;
  wire  line_clock_a = pin_d_out[0] ^ pin_s_out[0];
  logic [4:0] line_bits_a = 0;        // bit 0 is the newest bit on A's line

  always @(posedge line_clock_a or negedge line_clock_a)
    line_bits_a = {line_bits_a[3:0], pin_d_out[0]};

  always @(posedge clk_link[0]) begin
    if ({u_link_a.u_tx.fast, u_link_a.tx_enable} != mode_last || rst_link[0])
      mode_change = $time;
    mode_last = {u_link_a.u_tx.fast, u_link_a.tx_enable};
  end

  always @(posedge line_clock_a or negedge line_clock_a) begin
    if (line_edge_last > mode_change + 120_000 && mode_last[0] && !rst_link[0]) begin
      if (!mode_last[1]) begin
        slow_edges++;
        if ($time - line_edge_last < 99_000 || $time - line_edge_last > 101_000)
          fail($sformatf("A: start-up bit of %0d ps", $time - line_edge_last));
      end else begin
        fast_edges++;
        if ($time - line_edge_last < 4_900 || $time - line_edge_last > 5_100)
          fail($sformatf("A: fast bit of %0d ps", $time - line_edge_last));
      end
    end
    line_edge_last = $time;
  end

  time state_entry [2] = '{0, 0};
  logic [2:0] state_seen [2] = '{0, 0};
  int  waits_checked = 0;
  int  resets_checked = 0;

  task automatic check_state_time(int side, logic [2:0] state_now);
    time spent = $time - state_entry[side];
    // Timers count clk_link cycles, which drift by up to 0.3 %, and the
    // registered timer compares add two cycles.
    if (state_seen[side] == 3'd0 && spent < 6_380_000)
      fail($sformatf("link %0d: ErrorReset lasted %0d ns", side, spent / 1000));
    if (state_seen[side] == 3'd0)
      resets_checked++;
    if (state_seen[side] == 3'd1 && state_now == 3'd2) begin
      waits_checked++;
      if (spent < 12_740_000 || spent > 12_870_000)
        fail($sformatf("link %0d: ErrorWait lasted %0d ns", side, spent / 1000));
    end
    if ((state_seen[side] == 3'd3 || state_seen[side] == 3'd4) && spent > 12_870_000)
      fail($sformatf("link %0d: state %0d lasted %0d ns", side, state_seen[side], spent / 1000));
  endtask

  always @(posedge clk_link[0]) begin
    if (u_link_a.state != state_seen[0]) begin
      if (!rst_link[0]) check_state_time(0, u_link_a.state);
      state_entry[0] = $time;
      state_seen[0] = u_link_a.state;
    end
  end

  always @(posedge clk_link[1]) begin
    if (u_link_b.state != state_seen[1]) begin
      if (!rst_link[1]) check_state_time(1, u_link_b.state);
      state_entry[1] = $time;
      state_seen[1] = u_link_b.state;
    end
  end

  // PHASE HELPERS
  task automatic wait_running(string phase);
    time start = $time;
    while (!(link_running[0] && link_running[1] && link_fast[0] && link_fast[1])) begin
      #10_000;
      if ($time - start > 200_000_000) begin
        fail($sformatf("%s: links not running after 200 us (states %0d %0d)",
                       phase, link_state[0], link_state[1]));
        finish_run();
      end
    end
  endtask

  task automatic open_losses(logic eep_a, logic eep_b);
    lenient[0] = 1; lenient[1] = 1;
    eep_allowed[0] = eep_a; eep_allowed[1] = eep_b;
    close_request[0] = 0; close_request[1] = 0;
  endtask

  // Close the loss windows at the first whole packet after the restart.
  task automatic close_losses(string phase);
    time start = $time;
    close_request[0] = 1; close_request[1] = 1;
    while (lenient[0] || lenient[1]) begin
      #10_000;
      if ($time - start > 200_000_000) begin
        fail($sformatf("%s: no traffic after the restart", phase));
        finish_run();
      end
    end
  endtask

  task automatic wait_mid_packet(int side, int bytes);
    time start = $time;
    while (packet[side].size() < bytes) begin
      #1_000;
      if ($time - start > 100_000_000) begin
        fail("no packet in flight");
        finish_run();
      end
    end
  endtask

  int lost_before [2];
  int error_before [2][4];

  task automatic snapshot();
    for (int side = 0; side < 2; side++) begin
      lost_before[side] = lost_count[side];
      for (int k = 0; k < 4; k++) error_before[side][k] = error_count[side][k];
    end
  endtask

  function automatic int new_errors(int side, int kind);
    return error_count[side][kind] - error_before[side][kind];
  endfunction

  task automatic expect_quiet(string phase);
    for (int side = 0; side < 2; side++) begin
      if (lost_count[side] != lost_before[side])
        fail($sformatf("%s: link %0d lost", phase, side));
      for (int k = 0; k < 4; k++)
        if (new_errors(side, k) != 0)
          fail($sformatf("%s: link %0d error kind %0d", phase, side, k));
    end
  endtask

  task automatic report_phase(string phase);
    $display("%0t %-22s A sent %0d recv %0d eep %0d | B sent %0d recv %0d eep %0d | errors %0d",
             $time, phase, send_done[0], received[0], eeps[0], send_done[1], received[1], eeps[1], errors);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("PASS tb_link: %0d and %0d packets, %0d errors", received[0], received[1], errors);
      $finish;
    end else begin
      $display("FAIL tb_link: %0d errors", errors);
      $fatal(1, "tb_link failed");
    end
  endtask

  // SCENARIO
  int  eep_before;
  int  marks_before;
  int  whole_expected;
  int  stall_longest;
  int  fill;
  int  fill_transmit;
  int  fill_receive;
  int  upset_entry;
  int  entry;
  time cut_time;
  time stall_start;

  int seed;

  initial begin
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    for (int side = 0; side < 2; side++) begin
      rst_link[side] = 1; rst_core[side] = 1; link_enable[side] = 1; link_hold[side] = 0;
      cut[side] = 0; flip[side] = 0; send_on[side] = 0; stall[side] = 0;
      lenient[side] = 0; eep_allowed[side] = 0; close_request[side] = 0;
      last_byte_free[side] = 0;
    end

    // power-up: the senders offer their first character in the first
    // cycle after the core reset ends
    send_on[0] = 1; send_on[1] = 1;
    #200_000;
    rst_link[0] = 0; rst_link[1] = 0;
    #100_000;
    rst_core[1] = 0;
    @(posedge clk_core[0]); #100; rst_core[0] = 0;

    wait_running("start");
    if (link_state[0] != 3'd5 || link_state[1] != 3'd5)
      fail("start: LINK_STATE is not Run");
    snapshot();
    #150_000_000;
    expect_quiet("traffic");
    report_phase("traffic");

    // CREDIT STOP
    // B stops reading until both FIFOs are full, then resumes. A must stop
    // sending, nothing may overflow and the link must stay in Run.
    snapshot();
    stall[1] = 1;
    stall_longest = 0;
    stall_start = 0;
    for (int t = 0; t < 2500; t++) begin
      #100_000;
      if (tx_ready[0]) stall_start = $time;
      else if ($time - stall_start > stall_longest) stall_longest = $time - stall_start;
    end
    if (stall_longest < 50_000_000)
      fail($sformatf("credit stop: A kept sending (longest stall %0d ns)", stall_longest / 1000));
    fill = 11'(u_link_b.u_rx_fifo.wr_bin - u_link_b.u_rx_fifo.rd_bin);
    if (fill < 1016 || fill > 1024)
      fail($sformatf("credit stop: B receive FIFO holds %0d characters", fill));

    // FIFO upsets while both FIFOs are full: one bit in every entry must be
    // corrected, and two bits in an EOP must turn it into an EEP. Every
    // queued entry is counted once, those outside the RAM are not flipped.
    check_upsets("before the FIFO upsets", 0, 0, 0, 0);
    fill_transmit = 11'(u_link_a.u_tx_fifo.wr_bin - u_link_a.u_tx_fifo.rd_bin);
    fill_receive = fill;
    for (int i = 0; i < 1024; i++) begin
      u_link_b.u_rx_fifo.mem[i] = u_link_b.u_rx_fifo.mem[i] ^ (14'd1 << (i % 14));
      u_link_a.u_tx_fifo.mem[i] = u_link_a.u_tx_fifo.mem[i] ^ (14'd1 << ((i + 5) % 14));
    end
    upset_entry = -1;

    for (int i = 0; i < 1000 && upset_entry < 0; i++) begin
      entry = (u_link_b.u_rx_fifo.rd_bin + 10 + i) % 1024;
      if (((u_link_b.u_rx_fifo.mem[entry] ^ (14'd1 << (entry % 14))) & 14'h1FF) == 14'h100)
        upset_entry = entry;
    end
    if (upset_entry < 0)
      fail("credit stop: no EOP queued in B's receive FIFO");
    else
      u_link_b.u_rx_fifo.mem[upset_entry] = u_link_b.u_rx_fifo.mem[upset_entry] ^
                                            (14'd1 << (upset_entry % 14)) ^ 14'h003;
    eep_before = eeps[1];
    eep_allowed[1] = 1;

    stall[1] = 0;
    #150_000_000;
    expect_quiet("credit stop");
    if (eeps[1] != eep_before + 1)
      fail($sformatf("FIFO upset: B saw %0d EEPs, expected one", eeps[1] - eep_before));
    check_upsets("FIFO upset", fill_transmit, 0, fill_receive - 1, 1);
    $display("FIFO upsets: A counted %0d/%0d for %0d transmit entries, B %0d/%0d for %0d receive entries",
             upsets_corrected[0], upsets_uncorrectable[0], fill_transmit,
             upsets_corrected[1], upsets_uncorrectable[1], fill_receive);
    eep_allowed[1] = 0;
    report_phase("credit stop");

    // DISCONNECT MID-PACKET
    snapshot();
    eep_before = eeps[1];
    open_losses(1, 1);
    wait_mid_packet(1, 20);
    cut[0] = 1;
    cut_time = $time;
    while (u_link_b.state != 3'd0) #1_000;
    if ($time - cut_time < 727_000 || $time - cut_time > 1_000_000)
      fail($sformatf("disconnect: detected after %0d ns", ($time - cut_time) / 1000));
    $display("%0t disconnect detected %0d ns after the cut", $time, ($time - cut_time) / 1000);
    #3_000_000;
    cut[0] = 0;
    wait_running("disconnect");
    if (new_errors(1, 0) == 0) fail("disconnect: B reported no disconnect");
    if (eeps[1] == eep_before) fail("disconnect: B's cut packet did not end with EEP");
    close_losses("disconnect");
    snapshot();
    #60_000_000;
    expect_quiet("after disconnect");
    report_phase("disconnect");

    // STALE NULL
    // A's line is cut right after the bits 1 1 1 0 1 with D xor S high, so the
    // cut adds a 0. With the first new bit, also a 0, B's history and sampling
    // stages then hold a NULL that ends one bit before A's first character.
    // B must not lock on it when A starts again.
    snapshot();
    open_losses(1, 1);
    wait_mid_packet(1, 20);
    stall_start = $time;
    forever begin
      @(posedge line_clock_a);
      #2_500;                         // past the inertial cable delay, before the next bit
      if (line_bits_a == 5'b11101)
        break;
      if ($time - stall_start > 100_000_000) begin
        fail("stale NULL: A never sent 1 1 1 0 1");
        finish_run();
      end
    end
    entry = failed_starts[0] + failed_starts[1];
    cut[0] = 1;
    #3_000_000;
    cut[0] = 0;
    wait_running("stale NULL");
    if (new_errors(1, 0) == 0) fail("stale NULL: B reported no disconnect");
    if (new_errors(1, 1) != 0) fail("stale NULL: B reported a parity error after the restart");
    if (failed_starts[0] + failed_starts[1] != entry)
      fail($sformatf("stale NULL: %0d failed starts before Run", failed_starts[0] + failed_starts[1] - entry));
    close_losses("stale NULL");
    snapshot();
    #60_000_000;
    expect_quiet("after stale NULL");
    report_phase("stale NULL");

    // RUNT ON ONE CLOCK COPY
    // A's line is cut and a short pulse reaches B's sampling copy of the
    // clock alone, as a cable may give while it is pulled. The copy's slot
    // pointer steps once more than the take pointer, and the clear in the
    // silence must put them back in step before the restart.
    snapshot();
    open_losses(1, 1);
    wait_mid_packet(1, 20);
    slot_check[1] = 0;
    cut[0] = 1;
    #200_000;
    force u_io_b.g_sample.clk_rx_sample = 1'b1;
    #300;
    release u_io_b.g_sample.clk_rx_sample;
    #1_000;
    if (u_io_b.g_sample.g_double.slot_take == u_io_b.g_sample.g_double.slot_rise)
      fail("runt: the pulse did not step B's copy pointer");
    #2_800_000;
    cut[0] = 0;
    wait_running("runt");
    slot_check[1] = 1;
    if (new_errors(1, 0) == 0) fail("runt: B reported no disconnect");
    close_losses("runt");
    snapshot();
    #60_000_000;
    expect_quiet("after runt");
    report_phase("runt");

    // FLIPPED SLOT POINTER
    // An upset of B's take pointer while A's line is cut. The link must come
    // back with the pointers in step.
    snapshot();
    open_losses(1, 1);
    wait_mid_packet(1, 20);
    slot_check[1] = 0;
    cut[0] = 1;
    #1_000_000;
    u_io_b.g_sample.g_double.slot_take = ~u_io_b.g_sample.g_double.slot_take;
    #2_000_000;
    cut[0] = 0;
    wait_running("flipped pointer");
    slot_check[1] = 1;
    close_losses("flipped pointer");
    snapshot();
    #60_000_000;
    expect_quiet("after flipped pointer");
    report_phase("flipped pointer");

    // DISCONNECT WITH A FULL RECEIVE FIFO
    // B stops reading in mid-packet and the line is cut once its FIFO is
    // full. The queued characters must be dropped, the packet B had begun
    // closed by one EEP, and a packet cut among the queued characters by a
    // second, lone EEP.
    snapshot();
    eep_before = eeps[1];
    entry = lone_eeps[1];
    open_losses(1, 1);
    wait_mid_packet(1, 5);
    stall[1] = 1;
    #120_000_000;
    fill = 11'(u_link_b.u_rx_fifo.wr_bin - u_link_b.u_rx_fifo.rd_bin);
    if (fill < 1000)
      fail($sformatf("full disconnect: B receive FIFO holds only %0d characters", fill));
    // B reads nothing and the far end has no credit left, so the FIFO is still
    marks_before   = lost_marks[1];
    whole_expected = whole_packets_queued();
    cut[0] = 1;
    #3_000_000;
    upset_entry = (u_link_b.u_rx_fifo.wr_bin - 1) % 1024;
    fill = u_link_b.u_rx_fifo.mem[upset_entry][8] ? 0 : 1;
    cut[0] = 0;
    stall[1] = 0;
    wait_running("full disconnect");
    if (whole_expected == 0 || lost_marks[1] != marks_before + whole_expected)
      fail($sformatf("full disconnect: B reported %0d whole packets lost, %0d were queued",
                     lost_marks[1] - marks_before, whole_expected));
    $display("full disconnect: %0d whole packets reported lost", lost_marks[1] - marks_before);
    if (eeps[1] != eep_before + 1 + fill || lone_eeps[1] != entry + fill)
      fail($sformatf("full disconnect: B saw %0d EEPs, %0d of them alone, expected %0d",
                     eeps[1] - eep_before, lone_eeps[1] - entry, 1 + fill));
    close_losses("full disconnect");
    snapshot();
    #60_000_000;
    expect_quiet("after full disconnect");
    report_phase("full disconnect");

    // PARITY ERROR
    snapshot();
    eep_before = eeps[1];
    open_losses(1, 1);
    wait_mid_packet(1, 20);
    last_byte_free[1] = 1;
    @(posedge clk_link[0]); #100; flip[0] = 1;
    @(negedge clk_link[0]); #100; flip[0] = 0;
    #3_000_000;
    if (new_errors(1, 1) == 0) fail("parity: B reported no parity error");
    wait_running("parity");
    if (eeps[1] == eep_before) fail("parity: B's packet did not end with EEP");
    close_losses("parity");
    last_byte_free[1] = 0;
    snapshot();
    #60_000_000;
    expect_quiet("after parity");
    report_phase("parity");

    // CORE RESET
    // A's port is reset with the link. A must deliver no fragment after
    // the reset, and the packet it offers in the first cycle after the reset
    // must arrive whole at B.
    for (int side = 0; side < 2; side++) begin
      snapshot();
      open_losses(side == 1, side == 0);
      wait_mid_packet(1 - side, 20);
      @(posedge clk_core[side]); #100; rst_core[side] = 1;
      repeat (20) @(posedge clk_core[side]);
      #100; rst_core[side] = 0;
      #1_000_000;
      wait_running("core reset");
      close_losses("core reset");
      if (closed_seq[1 - side] != first_after_reset[side])
        fail($sformatf("core reset %0d: first packet after the reset was %0d, expected %0d",
                       side, closed_seq[1 - side], first_after_reset[side]));
      if (new_errors(1 - side, 0) == 0)
        fail("core reset: far end reported no disconnect");
      snapshot();
      #60_000_000;
      expect_quiet("after core reset");
      report_phase(side ? "core reset B" : "core reset A");
    end

    // LINK CLOCK RESET
    // Once with clk_link running and once with it stopped for 2 us, as a lost
    // PLL 2 lock may leave it. Both directions are in mid-packet when the
    // reset rises. A's sender offers a character in every cycle, so its first
    // packet after the restart is taken in the first cycle that tx_ready is high.
    for (int stopped = 0; stopped < 2; stopped++) begin
      snapshot();
      open_losses(1, 1);
      eager[0] = 1;
      entry = failed_starts[0] + failed_starts[1];
      wait_mid_packet(0, 20);
      stall_start = $time;
      while (send_index[0] < 10) begin
        #1_000;
        if ($time - stall_start > 100_000_000) begin
          fail("link reset: A's sender not in mid-packet");
          finish_run();
        end
      end
      @(posedge clk_link[0]); #100; rst_link[0] = 1;
      if (stopped) begin
        link_clock_on[0] = 0;
        #2_000_000;
        if (link_running[0]) fail("link reset: A still running with clk_link stopped");
        link_clock_on[0] = 1;
      end
      repeat (10) @(posedge clk_link[0]);
      #100; rst_link[0] = 0;
      #1_000_000;
      wait_running("link reset");
      close_losses("link reset");
      eager[0] = 0;
      if (closed_seq[1] != first_after_reset[0])
        fail($sformatf("link reset: first packet at B after the restart was %0d, expected %0d",
                       closed_seq[1], first_after_reset[0]));
      if (closed_seq[0] != first_after_reset[1])
        fail($sformatf("link reset: first packet at A after the restart was %0d, expected %0d",
                       closed_seq[0], first_after_reset[1]));
      if (new_errors(1, 0) == 0)
        fail("link reset: B reported no disconnect");
      for (int k = 0; k < 4; k++)
        if (new_errors(0, k) != 0)
          fail($sformatf("link reset: A reported error kind %0d for its own reset", k));
      if (failed_starts[0] + failed_starts[1] != entry)
        fail($sformatf("link reset: %0d failed starts before Run", failed_starts[0] + failed_starts[1] - entry));
      if (lost_count[0] != lost_before[0] + 1)
        fail($sformatf("link reset: A gave %0d link_lost pulses", lost_count[0] - lost_before[0]));
      $display("%0t link reset: last character taken %0d clk_core edges after rst_link rose",
               $time, reset_edges_max[0]);
      snapshot();
      #60_000_000;
      expect_quiet("after link reset");
      report_phase(stopped ? "link reset, clk off" : "link reset");
    end

    // DISCONNECT WITH A PACKET WHOLLY QUEUED
    // B stops reading right after an EOP, so the next packet waits in its
    // FIFO and the receiver has begun none of it. The cut must still close
    // that packet with one EEP, after link_lost.
    snapshot();
    eep_before = eeps[1];
    entry = lone_eeps[1];
    open_losses(1, 1);
    stop_at_eop[1] = 1;
    stall_start = $time;
    while (!stall[1]) begin
      #1_000;
      if ($time - stall_start > 100_000_000) begin
        fail("queued disconnect: B saw no EOP");
        finish_run();
      end
    end
    stop_at_eop[1] = 0;
    #20_000_000;
    fill = 11'(u_link_b.u_rx_fifo.wr_bin - u_link_b.u_rx_fifo.rd_bin);
    if (fill < 20 || packet[1].size() != 0)
      fail($sformatf("queued disconnect: B holds %0d characters, %0d taken", fill, packet[1].size()));
    // B reads nothing and the far end has no credit left, so the FIFO is still
    marks_before   = lost_marks[1];
    whole_expected = whole_packets_queued();
    cut[0] = 1;
    #3_000_000;
    upset_entry = (u_link_b.u_rx_fifo.wr_bin - 1) % 1024;
    fill = u_link_b.u_rx_fifo.mem[upset_entry][8] ? 0 : 1;
    cut[0] = 0;
    stall[1] = 0;
    wait_running("queued disconnect");
    if (lost_marks[1] != marks_before + whole_expected)
      fail($sformatf("queued disconnect: B reported %0d whole packets lost, %0d were queued",
                     lost_marks[1] - marks_before, whole_expected));
    $display("queued disconnect: %0d whole packets reported lost", lost_marks[1] - marks_before);
    if (eeps[1] != eep_before + fill || lone_eeps[1] != entry + fill)
      fail($sformatf("queued disconnect: B saw %0d EEPs, %0d of them alone, expected %0d",
                     eeps[1] - eep_before, lone_eeps[1] - entry, fill));
    close_losses("queued disconnect");
    snapshot();
    #60_000_000;
    expect_quiet("after queued disconnect");
    report_phase("queued disconnect");

    // HOLD AND DISABLE
    snapshot();
    open_losses(1, 1);
    wait_mid_packet(1, 20);
    link_hold[0] = 1;
    #30_000_000;
    if (link_state[0] != 3'd0) fail("hold: A left ErrorReset");
    link_hold[0] = 0;
    wait_running("hold");
    close_losses("hold");
    report_phase("hold");

    snapshot();
    open_losses(1, 1);
    wait_mid_packet(0, 20);
    link_enable[1] = 0;
    #30_000_000;
    if (link_running[1]) fail("disable: B still running");
    link_enable[1] = 1;
    wait_running("disable");
    close_losses("disable");
    snapshot();
    #60_000_000;
    expect_quiet("after disable");
    report_phase("disable");

    // DRAIN
    send_on[0] = 0; send_on[1] = 0;
    #100_000_000;
    if (expect_seq[1] != send_done[0] + 1)
      fail($sformatf("drain: B received up to %0d, A completed %0d", expect_seq[1] - 1, send_done[0]));
    if (expect_seq[0] != send_done[1] + 1)
      fail($sformatf("drain: A received up to %0d, B completed %0d", expect_seq[0] - 1, send_done[1]));
    report_phase("drain");
    $display("checked %0d start-up and %0d fast bit edges, %0d ErrorWait and %0d ErrorReset periods",
             slow_edges, fast_edges, waits_checked, resets_checked);
    if (slow_edges < 100 || fast_edges < 10000 || waits_checked < 10 || resets_checked < 10)
      fail("too few rate or timer checks ran");
    check_upsets("end", fill_transmit, 0, fill_receive - 1, 1);
    finish_run();
  end

endmodule
