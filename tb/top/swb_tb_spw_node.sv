`timescale 1ps/1ps

module swb_tb_spw_node #(
  parameter int INDEX = 0,
  parameter bit LEAD  = 1'b0          // switch to 200 Mb/s on reaching Run
) (
  output logic        d_out,
  output logic        s_out,
  input  logic        d_in,
  input  logic        s_in,
  input  logic [31:0] seed,
  input  logic [255:0] all_replies,   // replies received so far on each link
  output int          errors,
  output bit          done,
  output int          rx_packets
);

  // LINK STATES AND TIMES (ps)
  localparam int ERROR_RESET = 0;
  localparam int ERROR_WAIT  = 1;
  localparam int READY       = 2;
  localparam int STARTED     = 3;
  localparam int CONNECTING  = 4;
  localparam int RUN         = 5;

  localparam real T_RESET      = 6400e3;
  localparam real T_WAIT       = 12800e3;
  localparam real T_TIMEOUT    = 12800e3;
  localparam real T_DISCONNECT = 850e3;
  localparam real BIT_SLOW     = 100e3;
  localparam real BIT_FAST     = 5e3;
  localparam real MIN_BIT_SLOW = 90e3;   // start rate may be at most 11 Mb/s
  localparam real MIN_BIT      = 2e3;    // narrower bits mean D and S moved together

  localparam int MAX_CREDIT = 56;

  // control codes in the order their two bits are sent
  localparam bit [1:0] FCT = 2'b00;
  localparam bit [1:0] EOP = 2'b01;
  localparam bit [1:0] EEP = 2'b10;
  localparam bit [1:0] ESC = 2'b11;

  int      state = ERROR_RESET;
  realtime state_since = 0;
  bit      tx_fast = 1'b0;
  bit      peer_fast = 1'b0;
  bit      credit_enabled = 1'b1;
  bit      credit_at_drop = 1'b0;      // C 2: credit withheld until the link leaves Run
  int      tx_credit = 0;              // characters the bridge lets us send
  int      rx_outstanding = 0;         // characters we have given credit for
  bit      null_sent = 1'b0;
  event    state_change;

  // receiver
  bit       rx_enabled = 1'b0;
  bit       synced = 1'b0;
  bit       got_null = 1'b0;
  bit       first_bit_seen = 1'b0;
  bit       glitch_pending = 1'b0;
  bit       parity_pending = 1'b0;     // parity error seen, waiting for the disconnect
  bit       esc_pending = 1'b0;
  logic     d_last = 1'b0;
  logic     s_last = 1'b0;
  realtime  last_edge = 0;
  bit [7:0] hunt = 8'h00;
  int       char_bits = 0;             // bits of the character so far
  bit       char_flag;
  bit       char_parity;
  bit [7:0] char_data;
  bit       rx_prev_parity = 1'b0;     // XOR of the last character's data or code bits
  int       y_remaining = -1;
  bit       held = 1'b0;               // N-Char whose parity has not arrived yet
  bit       held_control;
  bit [7:0] held_value;

  // monitor
  localparam int MAX_PACKET = 1 << 17;
  bit [7:0] packet [0:MAX_PACKET-1];
  int       packet_length = 0;
  realtime  last_rx_time = 0;

  // transmitter
  localparam int TX_DEPTH = 1024;
  bit [9:0] tx_queue [0:TX_DEPTH-1];
  int       tx_put = 0;
  int       tx_sent = 0;
  bit       tx_prev_parity = 1'b0;
  realtime  next_edge = 0;
  bit       tx_running = 1'b0;
  string    bad = "";                  // selftest fault in this node's transmitter

  // load figures, written to link<i>.tim
  localparam real GAP_LOG   = 1000e3;  // gaps and stalls shorter than this are only counted
  localparam real TICK      = 10000e3;
  int       tim_fd = 0;
  bit       stream = 1'b0;             // next packet follows at once, no drain after EOP
  int       packets_queued = 0;        // P records taken so far
  int       tx_packet [0:TX_DEPTH-1];  // P record of each queued end marker
  bit       ready_now = 1'b0;          // in Run with credit given to the bridge
  realtime  ready_total = 0;
  realtime  ready_since = 0;
  bit       demand_now = 1'b0;         // in Run with characters queued to send
  realtime  demand_total = 0;
  realtime  demand_since = 0;
  realtime  stall_from = -1;
  realtime  stall_longest = 0;
  realtime  gap_longest = 0;
  realtime  gap_raw_longest = 0;
  realtime  last_nchar = 0;
  realtime  ready_last_nchar = 0;
  bit       in_packet = 1'b0;
  longint   sent_data = 0, sent_end = 0, sent_fct = 0, sent_null = 0, sent_null_demand = 0;
  longint   rx_data = 0, rx_end = 0, rx_fct = 0, rx_null = 0;

  string   stim_dir, out_dir;
  int      rx_fd = 0;
  int      own_errors = 0;
  real     ppm_base, ppm_phase;

  assign errors = own_errors;

  function automatic string state_name(input int s);
    case (s)
      ERROR_RESET: return "ErrorReset";
      ERROR_WAIT:  return "ErrorWait";
      READY:       return "Ready";
      STARTED:     return "Started";
      CONNECTING:  return "Connecting";
      default:     return "Run";
    endcase
  endfunction

  function automatic longint unsigned now_ns();
    return longint'($realtime / 1000.0);
  endfunction

  // READY AND DEMAND CLOCKS
  // The ready clock runs only while the bridge may send to this node, so a
  // node that withholds credit never makes the bridge look slow.
  function automatic realtime ready_clock();
    return ready_now ? ready_total + ($realtime - ready_since) : ready_total;
  endfunction

  function automatic realtime demand_clock();
    return demand_now ? demand_total + ($realtime - demand_since) : demand_total;
  endfunction

  function automatic longint unsigned ready_ns();
    return longint'(ready_clock() / 1000.0);
  endfunction

  task automatic clocks_update();
    bit ready, demand;
    ready  = (state == RUN) && (rx_outstanding > 0);
    demand = (state == RUN) && (tx_put != tx_sent);
    if (ready != ready_now) begin
      if (ready_now) ready_total += $realtime - ready_since;
      else           ready_since = $realtime;
      ready_now = ready;
    end
    if (demand != demand_now) begin
      if (demand_now) demand_total += $realtime - demand_since;
      else            demand_since = $realtime;
      demand_now = demand;
    end
  endtask

  // A credit stall is time in Run with characters queued and no credit.
  task automatic stall_update();
    bit stalled;
    stalled = (state == RUN) && (tx_put != tx_sent) && (tx_credit == 0);
    if (stalled && stall_from < 0) begin
      stall_from = $realtime;
    end else if (!stalled && stall_from >= 0) begin
      if ($realtime - stall_from > stall_longest)
        stall_longest = $realtime - stall_from;
      if ($realtime - stall_from >= GAP_LOG && tim_fd != 0)
        $fwrite(tim_fd, "C %0d %0d\n", now_ns(), longint'(($realtime - stall_from) / 1000.0));
      stall_from = -1;
    end
  endtask

  initial forever begin
    #(TICK);
    if (tim_fd != 0)
      $fwrite(tim_fd, "Q %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d\n", now_ns(), ready_ns(),
              longint'(demand_clock() / 1000.0), sent_data, sent_end, sent_fct, sent_null,
              sent_null_demand, rx_data, rx_end, rx_fct, rx_null);
  end

  // The bridge broke the protocol. The node reports it and resets its link,
  // as a real partner would.
  task automatic violation(input string message);
    own_errors++;
    $display("%0t ns: LINK %0d: ERROR %s (node in %s)", now_ns(), INDEX, message, state_name(state));
    if (rx_fd != 0)
      $fwrite(rx_fd, "# %0d violation: %s\n", now_ns(), message);
    go(ERROR_RESET);
  endtask

  // STATE MACHINE
  task automatic go(input int next);
    if (next == state && next != ERROR_RESET)
      return;
    if (state == RUN && next != RUN) begin
      cut_packet();
      log_event("down");
      if (credit_at_drop) begin
        credit_enabled = 1'b1;
        credit_at_drop = 1'b0;
        if (rx_fd != 0)
          $fwrite(rx_fd, "# %0d credit back at the drop\n", now_ns());
      end
      // Nothing waits on the queue of a streaming node, so the tail of the
      // packet that the drop cut is dropped here.
      if (stream && tx_put != tx_sent) begin
        tx_sent = tx_put;
        if (rx_fd != 0)
          $fwrite(rx_fd, "# %0d link dropped while sending, rest of the packet abandoned\n", now_ns());
      end
    end
    state = next;
    state_since = $realtime;
    case (next)
      ERROR_RESET: begin
        rx_enabled     = 1'b0;
        synced         = 1'b0;
        got_null       = 1'b0;
        first_bit_seen = 1'b0;
        glitch_pending = 1'b0;
        parity_pending = 1'b0;
        held           = 1'b0;
        esc_pending    = 1'b0;
        hunt           = 8'h00;
        tx_credit      = 0;
        rx_outstanding = 0;
        tx_fast        = 1'b0;
        peer_fast      = 1'b0;
      end
      ERROR_WAIT: rx_enabled = 1'b1;
      STARTED:    null_sent = 1'b0;
      RUN: begin
        log_event("up");
        if (LEAD) tx_fast = 1'b1;
      end
      default: ;
    endcase
    clocks_update();
    stall_update();
    -> state_change;
  endtask

  // Timers run on a 100 ns tick, well inside the tolerances of the standard.
  initial forever begin
    #100000;
    case (state)
      ERROR_RESET:
        if ($realtime - state_since >= T_RESET) go(ERROR_WAIT);
      ERROR_WAIT:
        if ($realtime - state_since >= T_WAIT) begin
          go(READY);
          go(STARTED);
          if (got_null) go(CONNECTING);
        end
      STARTED, CONNECTING:
        if ($realtime - state_since >= T_TIMEOUT) go(ERROR_RESET);
      default: ;
    endcase
    if (rx_enabled && first_bit_seen && $realtime - last_edge >= T_DISCONNECT)
      disconnect_seen();
  end

  task automatic disconnect_seen();
    if (parity_pending && rx_fd != 0)
      $fwrite(rx_fd, "# %0d disconnect after the parity error, end of link\n", now_ns());
    else if (state == RUN && rx_fd != 0)
      $fwrite(rx_fd, "# %0d disconnect seen\n", now_ns());
    go(ERROR_RESET);
  endtask

  // RECEIVER
  // Every change of D or S is one bit, and its value is D after the change.
  // The lines are read 1 ps after they move, so that zero-time glitches of
  // the register models behind the pins are not taken as bits.
  initial forever begin : receive
    bit      d_changed, s_changed, value;
    realtime width;

    @(d_in or s_in);
    #1;
    d_changed = (d_in !== d_last);
    s_changed = (s_in !== s_last);
    d_last = d_in;
    s_last = s_in;

    if (rx_enabled && (d_changed || s_changed)) begin
      if ((^{d_in, s_in}) === 1'bx) begin
        violation("unknown level on D or S");
      end else begin
        width = $realtime - last_edge;
        if (d_changed && s_changed || first_bit_seen && width < MIN_BIT) begin
          // D and S moving together is legal only as the last act of a
          // transmitter going into reset, so it is held until more bits follow.
          glitch_pending = 1'b1;
          last_edge = $realtime;
        end else if (glitch_pending) begin
          violation("D and S changed together, then more bits followed");
        end else if (parity_pending) begin
          violation("parity error, then more bits followed");
        end else begin
          if (first_bit_seen && width < MIN_BIT_SLOW &&
              (state == ERROR_WAIT || state == READY || state == STARTED))
            violation($sformatf("%0.1f ns bit before the link reached Run", width / 1000.0));
          if (first_bit_seen && state == RUN && width < 20e3)
            peer_fast = 1'b1;
          first_bit_seen = 1'b1;
          last_edge = $realtime;
          value = d_in;
          if (rx_enabled)
            receive_bit(value);
        end
      end
    end
  end

  task automatic receive_bit(input bit value);
    if (!synced) begin
      // A NULL is ESC (P 1 1 1) then FCT (0 1 0 0); its parity bit after an
      // ESC is always zero, so the last seven bits identify it.
      hunt = {hunt[6:0], value};
      if (hunt[6:0] == 7'b1110100) begin
        synced         = 1'b1;
        char_bits      = 0;
        rx_prev_parity = 1'b0;
        got_null_seen();
      end
      return;
    end

    case (char_bits)
      0: char_parity = value;
      1: begin
        char_flag = value;
        // A transmitter reset mid-character clears D and S, and the one line
        // that falls is one more bit, which can break the parity. The error
        // is judged when the line either goes silent or carries on.
        if ((rx_prev_parity ^ char_parity ^ char_flag) != 1'b1) begin
          parity_pending = 1'b1;
          held = 1'b0;
          if (rx_fd != 0)
            $fwrite(rx_fd, "# %0d parity error\n", now_ns());
          return;
        end
        if (held) begin
          held = 1'b0;
          got_nchar(held_control, held_value);
          if (!synced)
            return;
        end
      end
      default: char_data[char_bits - 2] = value;
    endcase
    char_bits++;

    if (char_flag && char_bits == 4) begin
      rx_prev_parity = char_data[0] ^ char_data[1];
      char_bits = 0;
      control_received({char_data[0], char_data[1]});
    end else if (!char_flag && char_bits == 10) begin
      rx_prev_parity = ^char_data;
      char_bits = 0;
      data_received(char_data);
    end
  endtask

  task automatic control_received(input bit [1:0] code);
    if (esc_pending) begin
      esc_pending = 1'b0;
      if (code == FCT) begin
        if (state == RUN) rx_null++;
        got_null_seen();
      end
      else
        violation("escape error");
      return;
    end
    case (code)
      ESC: esc_pending = 1'b1;
      FCT: got_fct();
      EOP: hold_nchar(1'b1, 8'h00);
      EEP: hold_nchar(1'b1, 8'h01);
      default: ;
    endcase
  endtask

  task automatic data_received(input bit [7:0] data);
    if (esc_pending) begin
      esc_pending = 1'b0;
      violation("unexpected time-code");
      return;
    end
    hold_nchar(1'b0, data);
  endtask

  // An N-Char is passed on only once the parity bit of the next character
  // has matched. A character cut short by a transmitter reset is never
  // confirmed, so it cannot turn up as a spurious EOP or EEP.
  task automatic hold_nchar(input bit control, input bit [7:0] value);
    held         = 1'b1;
    held_control = control;
    held_value   = value;
  endtask

  task automatic got_null_seen();
    got_null = 1'b1;
    if (state == STARTED)
      go(CONNECTING);
  endtask

  task automatic got_fct();
    if (state == CONNECTING) begin
      tx_credit = 8;
      go(RUN);
    end else if (state == RUN) begin
      rx_fct++;
      if (tx_credit + 8 > MAX_CREDIT)
        violation($sformatf("credit error, FCT beyond %0d characters", MAX_CREDIT));
      else
        tx_credit += 8;
      stall_update();
      -> state_change;
    end else begin
      violation("FCT before Connecting");
    end
  endtask

  // MONITOR

  task automatic got_nchar(input bit control, input bit [7:0] value);
    realtime gap;
    if (state != RUN) begin
      violation("N-char before Run");
      return;
    end
    if (rx_outstanding == 0) begin
      violation("credit error, N-char without credit");
      return;
    end
    rx_outstanding--;
    if (control) rx_end++;
    else         rx_data++;
    if (!in_packet) begin
      in_packet = 1'b1;
      if (tim_fd != 0) $fwrite(tim_fd, "A %0d %0d\n", now_ns(), ready_ns());
    end else begin
      gap = ready_clock() - ready_last_nchar;
      if (gap > gap_longest) gap_longest = gap;
      if (gap >= GAP_LOG && tim_fd != 0)
        $fwrite(tim_fd, "G %0d %0d\n", now_ns(), longint'(gap / 1000.0));
      if ($realtime - last_nchar > gap_raw_longest)
        gap_raw_longest = $realtime - last_nchar;
    end
    last_nchar = $realtime;
    clocks_update();
    ready_last_nchar = ready_clock();
    -> state_change;
    last_rx_time = $realtime;

    if (control) begin
      write_packet(value == 8'h00 ? "EOP" : "EEP");
    end else begin
      if (packet_length < MAX_PACKET)
        packet[packet_length] = value;
      packet_length++;
    end

    if (y_remaining > 0) begin
      y_remaining--;
      if (y_remaining == 0) begin
        y_remaining = -1;
        if (rx_fd != 0)
          $fwrite(rx_fd, "# %0d disconnect after reply characters\n", now_ns());
        go(ERROR_RESET);
      end
    end
  endtask

  task automatic write_packet(input string ending);
    if (rx_fd != 0) begin
      $fwrite(rx_fd, "R %0d %0d", now_ns(), packet_length);
      for (int i = 0; i < packet_length && i < MAX_PACKET; i++)
        $fwrite(rx_fd, " %02x", packet[i]);
      $fwrite(rx_fd, " %s\n", ending);
    end
    if (packet_length > MAX_PACKET)
      violation($sformatf("packet of %0d bytes, longer than the monitor holds", packet_length));
    if (tim_fd != 0) $fwrite(tim_fd, "Z %0d %0d\n", now_ns(), ready_ns());
    in_packet = 1'b0;
    packet_length = 0;
    rx_packets++;
    -> state_change;
  endtask

  task automatic cut_packet();
    if (packet_length > 0)
      write_packet("CUT");
    in_packet = 1'b0;
  endtask

  task automatic log_event(input string kind);
    if (rx_fd != 0)
      $fwrite(rx_fd, "E %0d %s\n", now_ns(), kind);
  endtask

  // TRANSMITTER
  // Characters to send are queued as {bad parity, control, data}.

  function automatic bit tx_on();
    return state == STARTED || state == CONNECTING || state == RUN;
  endfunction

  function automatic real bit_period();
    real ppm;
    ppm = ppm_base + 20.0 * $sin(6.283185 * $realtime / 300e6 + ppm_phase);
    return (tx_fast ? BIT_FAST : BIT_SLOW) * (1.0 + ppm * 1e-6);
  endfunction

  // Returns 0 when the link left the sending states during the bit.
  task automatic send_bit(input bit value, output bit sent);
    next_edge = next_edge + bit_period();
    if (next_edge > $realtime)
      #(next_edge - $realtime);
    sent = tx_on();
    if (sent) begin
      if (value != d_out) d_out = ~d_out;
      else                s_out = ~s_out;
    end
  endtask

  task automatic send_char(input bit control, input bit [7:0] value, input bit bad_parity,
                           output bit sent);
    int count;
    bit parity;
    parity = ~(tx_prev_parity ^ control) ^ bad_parity;
    send_bit(parity, sent);
    if (sent) send_bit(control, sent);
    count = control ? 2 : 8;
    for (int i = 0; i < count && sent; i++)
      send_bit(value[i], sent);
    if (sent)
      tx_prev_parity = control ? (value[0] ^ value[1]) : ^value;
  endtask

  function automatic bit [7:0] code_bits(input bit [1:0] code);
    return {6'b0, code[0], code[1]};
  endfunction

  initial begin : transmit
    bit sent, demand;
    bit [9:0] item;
    d_out = 1'b0;
    s_out = 1'b0;
    forever begin
      if (!tx_on()) begin
        tx_running = 1'b0;
        @(state_change);
        continue;
      end
      if (!tx_running) begin
        tx_running = 1'b1;
        tx_prev_parity = 1'b0;
        next_edge = $realtime;
      end
      if (state == RUN && peer_fast && !tx_fast || bad == "fast")
        tx_fast = 1'b1;
      if (bad == "glitch" && state == RUN && $realtime - state_since > 2000e3) begin
        next_edge = next_edge + bit_period();
        #(next_edge - $realtime);
        d_out = ~d_out;
        s_out = ~s_out;
        bad = "";
      end

      if (state == STARTED || !null_sent) begin
        send_char(1'b1, code_bits(ESC), 1'b0, sent);
        if (sent) send_char(1'b1, code_bits(FCT), 1'b0, sent);
        if (sent) null_sent = 1'b1;
      end else if (credit_enabled && rx_outstanding + 8 <= MAX_CREDIT) begin
        rx_outstanding += 8;
        clocks_update();
        send_char(1'b1, code_bits(FCT), 1'b0, sent);
        if (sent && state == RUN) sent_fct++;
      end else if (state == RUN && tx_put != tx_sent && (tx_credit > 0 || bad == "credit")) begin
        item = tx_queue[tx_sent % TX_DEPTH];
        tx_credit--;
        stall_update();
        send_char(item[8], item[8] ? code_bits(item[1:0]) : item[7:0], item[9], sent);
        if (sent) begin
          if (item[8]) begin
            sent_end++;
            if (tim_fd != 0)
              $fwrite(tim_fd, "S %0d %0d %0d\n", now_ns(), ready_ns(), tx_packet[tx_sent % TX_DEPTH]);
          end else begin
            sent_data++;
          end
          tx_sent++;
          clocks_update();
          stall_update();
          -> state_change;
        end
      end else if (bad == "parity" && state == RUN && $realtime - state_since > 2000e3) begin
        send_char(1'b1, code_bits(ESC), 1'b1, sent);
        if (sent) send_char(1'b1, code_bits(FCT), 1'b0, sent);
        bad = "";
      end else begin
        stall_update();
        demand = (state == RUN) && (tx_put != tx_sent);
        send_char(1'b1, code_bits(ESC), 1'b0, sent);
        if (sent) send_char(1'b1, code_bits(FCT), 1'b0, sent);
        if (sent && state == RUN) begin
          sent_null++;
          if (demand) sent_null_demand++;
        end
      end
    end
  end

  // SCRIPT DRIVER

  task automatic queue_char(input bit [9:0] item);
    tx_queue[tx_put % TX_DEPTH] = item;
    tx_packet[tx_put % TX_DEPTH] = packets_queued - 1;
    tx_put++;
    clocks_update();
    stall_update();
    -> state_change;
  endtask

  // Waits until the queue has drained. Returns 0 if the link went down first,
  // in which case the rest of the packet is dropped.
  task automatic drain(output bit ok);
    while (tx_sent != tx_put && state == RUN)
      @(state_change);
    ok = (tx_sent == tx_put);
    if (!ok) begin
      tx_sent = tx_put;
      clocks_update();
      stall_update();
      if (rx_fd != 0)
        $fwrite(rx_fd, "# %0d link dropped while sending, rest of the packet abandoned\n", now_ns());
    end
  endtask

  // CREDIT BACK AFTER A STALL
  int   back_stall_ns, back_limit_ns;
  event back_start;

  initial forever begin : credit_back
    realtime deadline;
    @(back_start);
    deadline = $realtime + back_limit_ns * 1000.0;
    while (!(stall_from >= 0 && $realtime - stall_from >= back_stall_ns * 1000.0)
           && $realtime < deadline)
      #(100e3);
    credit_enabled = 1'b1;
    if (rx_fd != 0 && stall_from >= 0)
      $fwrite(rx_fd, "# %0d credit back after a credit stall of %0d ns\n", now_ns(),
              now_ns() - longint'(stall_from / 1000.0));
    else if (rx_fd != 0)
      $fwrite(rx_fd, "# %0d credit back with no credit stall\n", now_ns());
    -> state_change;
  end

  task automatic skip_line(input int fd);
    int c;
    c = $fgetc(fd);
    while (c != 10 && c != -1)
      c = $fgetc(fd);
  endtask

  task automatic script_error(input string message);
    own_errors++;
    $display("LINK %0d: ERROR in link%0d.stim: %s", INDEX, INDEX, message);
  endtask

  task automatic run_packet(input int fd);
    int count, code, value;
    string ending;
    bit ok;
    code = $fscanf(fd, "%d", count);
    if (code != 1 || count < 0) begin
      script_error("bad packet length");
      return;
    end
    packets_queued++;
    while (state != RUN)
      @(state_change);
    for (int i = 0; i < count; i++) begin
      code = $fscanf(fd, "%h", value);
      if (code != 1) begin
        script_error("short packet record");
        return;
      end
      // keep the queue short so that a drop abandons little
      while (tx_put - tx_sent >= 64 && state == RUN)
        @(state_change);
      if (state != RUN) begin
        drain(ok);
        skip_line(fd);
        return;
      end
      queue_char({2'b00, 8'(value)});
    end
    code = $fscanf(fd, "%s", ending);
    if (code != 1) begin
      script_error("packet without an end");
      return;
    end
    if (ending == "EOP" || ending == "EEP" || ending == "PERR") begin
      if (state == RUN)
        queue_char({ending == "PERR", 1'b1, 6'b0, ending == "EEP" ? EEP : EOP});
      // A streaming node leaves its queue to drain behind the next packet,
      // so that the line never carries a NULL between packets.
      if (stream && ending != "PERR" && state == RUN)
        ok = 1'b1;
      else
        drain(ok);
      // The node drops its own link after a parity error, so that the next
      // packet waits for the restart instead of vanishing into a dead link.
      if (ok && ending == "PERR") begin
        if (rx_fd != 0)
          $fwrite(rx_fd, "# %0d parity error injected\n", now_ns());
        go(ERROR_RESET);
      end
    end else if (ending == "HOLD") begin
      // The packet stays open, and the line carries NULLs until the next record.
      drain(ok);
      if (ok && rx_fd != 0)
        $fwrite(rx_fd, "# %0d packet held open\n", now_ns());
    end else if (ending == "DROP") begin
      drain(ok);
      if (ok) begin
        if (rx_fd != 0)
          $fwrite(rx_fd, "# %0d drop injected\n", now_ns());
        go(ERROR_RESET);
      end
    end else begin
      script_error($sformatf("unknown packet end '%s'", ending));
    end
  endtask

  initial begin : script
    bit ok;
    int fd, code, value, other;
    string kind, name;
    longint unsigned delay;

    if (!$value$plusargs("stim_dir=%s", stim_dir)) stim_dir = ".";
    if (!$value$plusargs("out_dir=%s", out_dir)) out_dir = ".";
    if (!$value$plusargs($sformatf("spw_bad%0d=%%s", INDEX), bad)) bad = "";
    if ($test$plusargs("stream")) stream = 1'b1;
    done = 1'b0;
    rx_packets = 0;
    #0;
    ppm_base  = (int'((seed * 32'd2654435761 + INDEX * 32'd40503) % 32'd161) - 80);
    ppm_phase = INDEX * 0.785;
    rx_fd = $fopen($sformatf("%s/link%0d.rx", out_dir, INDEX), "w");
    if (rx_fd == 0) script_error("cannot write the monitor file");
    $fwrite(rx_fd, "# node %0d clock offset %0.0f ppm\n", INDEX, ppm_base);
    tim_fd = $fopen($sformatf("%s/link%0d.tim", out_dir, INDEX), "w");
    if (tim_fd == 0) script_error("cannot write the timing file");

    fd = $fopen($sformatf("%s/link%0d.stim", stim_dir, INDEX), "r");
    if (fd != 0) begin
      while (!$feof(fd)) begin
        code = $fscanf(fd, "%s", kind);
        if (code != 1) break;
        if (kind.substr(0, 0) == "#") begin
          skip_line(fd);
        end else if (kind == "P") begin
          run_packet(fd);
        end else if (kind == "W") begin
          code = $fscanf(fd, "%d", value);
          while (rx_packets < value)
            @(state_change);
        end else if (kind == "L") begin
          code = $fscanf(fd, "%d %d", other, value);
          if (code != 2 || other < 0 || other > 7) begin
            script_error("bad L record");
          end else begin
            while (all_replies[32*other +: 32] < value)
              @(all_replies);
          end
        end else if (kind == "D") begin
          code = $fscanf(fd, "%d", delay);
          #(delay * 1000.0);
        end else if (kind == "C") begin
          code = $fscanf(fd, "%d", value);
          credit_enabled = (value == 1);
          credit_at_drop = (value == 2);
          -> state_change;
        end else if (kind == "B") begin
          code = $fscanf(fd, "%d %d", value, other);
          if (code != 2 || value <= 0 || other <= 0)
            script_error("bad B record");
          else
          begin
            back_stall_ns = value;
            back_limit_ns = other;
            -> back_start;
          end
        end else if (kind == "Y") begin
          code = $fscanf(fd, "%d", value);
          y_remaining = value;
        end else if (kind == "F") begin
          code = $fscanf(fd, "%s", name);
          if (stream) drain(ok);
          if (rx_fd != 0)
            $fwrite(rx_fd, "# %0d F %s\n", now_ns(), name);
        end else begin
          script_error($sformatf("unknown record '%s'", kind));
          skip_line(fd);
        end
      end
      $fclose(fd);
    end else begin
      script_error("no stimulus file");
    end
    done = 1'b1;
  end

  task automatic close_files();
    if (state == RUN)
      cut_packet();
    stall_update();
    if (tim_fd != 0) begin
      $fwrite(tim_fd, "Q %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d\n", now_ns(), ready_ns(),
              longint'(demand_clock() / 1000.0), sent_data, sent_end, sent_fct, sent_null,
              sent_null_demand, rx_data, rx_end, rx_fct, rx_null);
      $fwrite(tim_fd, "M %0d %0d %0d %0d\n", now_ns(), longint'(stall_longest / 1000.0),
              longint'(gap_longest / 1000.0), longint'(gap_raw_longest / 1000.0));
      $fclose(tim_fd);
    end
    tim_fd = 0;
    if (rx_fd != 0)
      $fclose(rx_fd);
    rx_fd = 0;
  endtask

endmodule
