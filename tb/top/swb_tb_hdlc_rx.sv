`timescale 1ps/1ps

module swb_tb_hdlc_rx #(
  parameter int INDEX = 0              // downlink number, slot 6 + INDEX
) (
  input  logic line_d,
  input  logic line_clk,
  input  logic reset_n,                 // device reset, which may cut a phase short
  output logic stop,
  output int   errors,
  output bit   done,
  output int   rx_frames
);

  // LINE TIMING (ps)
  localparam real HALF_PERIOD = 50e3;
  localparam real TOLERANCE   = 100;
  localparam real SETUP       = 40e3;
  localparam real HOLD        = 10e3;
  localparam real STOPPED     = 1000e3;  // a longer phase is a stopped clock, not a bad one

  localparam int MAX_BITS = 8 * 2050 + 64;

  string   stim_dir, out_dir;
  int      rx_fd = 0;
  int      own_errors = 0;
  int      reports = 0;
  realtime last_rx_time = 0;

  assign errors = own_errors;

  function automatic longint unsigned now_ns();
    return longint'($realtime / 1000.0);
  endfunction

  task automatic fail(input string message);
    own_errors++;
    if (reports < 20) begin
      reports++;
      $display("%0t ns: DOWNLINK %0d: ERROR %s", now_ns(), INDEX, message);
    end
    if (rx_fd != 0)
      $fwrite(rx_fd, "# %0d error: %s\n", now_ns(), message);
  endtask

  // LINE CHECKS
  // Both lines are read 1 ps after they move, as the SpaceWire node does,
  // so that zero-time glitches of the register models are not taken as edges.
  // A data change in the same step as a rising edge is seen by whichever
  // process runs second, through the level it has not yet recorded.
  logic    clk_level = 1'b0;
  logic    d_level = 1'b0;
  realtime last_clock_edge = 0;
  realtime last_rise = 0;
  realtime last_data_change = 0;
  int      clock_edges = 0;
  realtime last_reset = 0;

  // A device reset stops the forwarded clock wherever it is, so the phase it
  // cuts, and the one across it, are not judged.
  always @(negedge reset_n)
    last_reset = $realtime;

  initial forever begin : clock
    realtime phase;
    @(line_clk);
    #1;
    if (line_clk === clk_level) continue;
    clk_level = line_clk;
    if (line_clk !== 1'b0 && line_clk !== 1'b1) begin
      fail("unknown level on the forwarded clock");
      continue;
    end
    phase = $realtime - last_clock_edge;
    if (clock_edges >= 2 && phase < STOPPED && reset_n === 1'b1 && last_reset <= last_clock_edge &&
        (phase < HALF_PERIOD - TOLERANCE || phase > HALF_PERIOD + TOLERANCE))
      fail($sformatf("forwarded clock phase of %0.1f ns, expected 50 ns", phase / 1000.0));
    last_clock_edge = $realtime;
    clock_edges++;
    if (line_clk === 1'b1) begin
      last_rise = $realtime;
      sample();
    end
  end

  initial forever begin : data
    @(line_d);
    #1;
    if (line_d === d_level) continue;
    d_level = line_d;
    if (clock_edges >= 2 && $realtime - last_rise < HOLD)
      fail($sformatf("data changed %0.1f ns after a rising clock edge",
                     ($realtime - last_rise) / 1000.0));
    last_data_change = $realtime;
  end

  // RECEIVER
  bit      buffer [0:MAX_BITS-1];
  int      length = 0;
  int      mark = 0;
  int      ones = 0;
  bit      hunting = 1'b1;
  longint  bit_index = 0;
  longint  opened_index = -1;
  longint  closed_index = -2;
  realtime opened_time = 0;

  task automatic sample();
    logic value;
    value = line_d;
    if (value !== d_level || $realtime - last_data_change < SETUP) begin
      if (clock_edges >= 2)
        fail($sformatf("data changed %0.1f ns before a rising clock edge",
                       value !== d_level ? 0.0 : ($realtime - last_data_change) / 1000.0));
    end
    if (value !== 1'b0 && value !== 1'b1) begin
      if (clock_edges >= 2) fail("unknown level on the data line");
      value = 1'b0;
    end
    receive_bit(value);
    bit_index++;
  endtask

  task automatic receive_bit(input bit value);
    if (value) begin
      ones++;
      if (!hunting) append(1'b1);
      if (ones == 7 && !hunting) begin
        write_frame("ABORT");
        hunting = 1'b1;
      end
      return;
    end

    if (ones == 6) begin
      if (!hunting && mark > 0)
        write_frame(mark % 8 == 0 ? "FLAG" : "ODD");
      hunting = 1'b0;
      opened_index = bit_index;
      opened_time = $realtime;
      length = 0;
      mark = 0;
    end else if (ones == 5 && !hunting) begin
      mark = length;
    end else if (ones < 5 && !hunting) begin
      mark = length;
      append(1'b0);
    end
    ones = 0;
  endtask

  task automatic append(input bit value);
    if (length == MAX_BITS) begin
      fail("frame longer than 2,050 bytes, receiver hunts for the next flag");
      hunting = 1'b1;
      return;
    end
    buffer[length] = value;
    length++;
    // flags between frames leave at most seven bits here
    if (length > 8)
      last_rx_time = $realtime;
  endtask

  task automatic write_frame(input string kind);
    int count;
    bit [7:0] value;
    if (opened_index == closed_index)
      fail("frame shares its opening flag with the closing flag of the frame before");
    count = mark / 8;
    $fwrite(rx_fd, "R %0d %0d %0d", longint'(opened_time / 1000.0), now_ns(), count);
    for (int i = 0; i < count; i++) begin
      for (int b = 0; b < 8; b++)
        value[b] = buffer[8 * i + b];
      $fwrite(rx_fd, " %02x", value);
    end
    $fwrite(rx_fd, " %s\n", kind);
    closed_index = bit_index;
    rx_frames++;
    last_rx_time = $realtime;
  endtask

  // GRANT STALL
  // G 1 in the script holds back the scheduler's grants to this downlink by
  // forcing its read skid FIFO to look empty. The force is let go while the
  // engine flushes, because the flush drops only the reads that it sees.
  bit stall_grants = 1'b0;

`ifdef SWB_SIM
`ifndef SWB_NETLIST
  initial forever begin
    @(stall_grants or swb_tb_top.dut.u_sched.rf_req);
    if (stall_grants && !swb_tb_top.dut.u_sched.rf_req[6 + INDEX])
      force swb_tb_top.dut.u_sched.g_channel[6 + INDEX].u_rq.nonempty = 1'b0;
    else
      release swb_tb_top.dut.u_sched.g_channel[6 + INDEX].u_rq.nonempty;
  end
`endif
`endif

  // INTERRUPT PIN
  // The first receiver logs every change of irq_n into irq.rx. The pin is
  // there in a netlist run too, whose checker reads the file as well.
  int irq_fd = 0;

`ifdef SWB_SIM
  if (INDEX == 0) begin : irq_monitor
    initial begin
      logic level;
      #1;
      irq_fd = $fopen($sformatf("%s/irq.rx", out_dir), "w");
      if (irq_fd == 0) script_error("cannot write irq.rx");
      level = swb_tb_top.irq_n;
      forever begin
        if (level === 1'b0 || level === 1'b1)
          $fwrite(irq_fd, "I %0d %0d\n", now_ns(), level);
        @(swb_tb_top.irq_n);
        #1;
        level = swb_tb_top.irq_n;
      end
    end
  end
`endif

  // STOP SCRIPT
  task automatic skip_line(input int fd);
    int c;
    c = $fgetc(fd);
    while (c != 10 && c != -1)
      c = $fgetc(fd);
  endtask

  task automatic script_error(input string message);
    own_errors++;
    $display("DOWNLINK %0d: ERROR in dl%0d.stim: %s", INDEX, INDEX, message);
  endtask

  initial begin : script
    int fd, code, value;
    string kind;
    longint unsigned delay;

    stop = 1'b0;
    done = 1'b0;
    rx_frames = 0;
    if (!$value$plusargs("stim_dir=%s", stim_dir)) stim_dir = ".";
    if (!$value$plusargs("out_dir=%s", out_dir)) out_dir = ".";
    rx_fd = $fopen($sformatf("%s/dl%0d.rx", out_dir, INDEX), "w");
    if (rx_fd == 0) script_error("cannot write the monitor file");

    fd = $fopen($sformatf("%s/dl%0d.stim", stim_dir, INDEX), "r");
    if (fd != 0) begin
      while (!$feof(fd)) begin
        code = $fscanf(fd, "%s", kind);
        if (code != 1) break;
        if (kind.substr(0, 0) == "#") begin
          skip_line(fd);
        end else if (kind == "W") begin
          code = $fscanf(fd, "%d", value);
          if (code != 1) script_error("bad W record");
          while (rx_frames < value)
            @(rx_frames);
        end else if (kind == "D") begin
          code = $fscanf(fd, "%d", delay);
          if (code != 1) script_error("bad D record");
          #(delay * 1000.0);
        end else if (kind == "G") begin
          code = $fscanf(fd, "%d", value);
          if (code != 1 || value < 0 || value > 1) begin
            script_error("bad G record");
          end else begin
            stall_grants = value[0];
            $fwrite(rx_fd, "# %0d G %0d\n", now_ns(), value);
          end
        end else if (kind == "S") begin
          code = $fscanf(fd, "%d", value);
          if (code != 1 || value < 0 || value > 1) begin
            script_error("bad S record");
          end else begin
            stop = value[0];
            $fwrite(rx_fd, "S %0d %0d\n", now_ns(), value);
          end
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
    if (!hunting && length > 8 && rx_fd != 0)
      $fwrite(rx_fd, "# %0d frame in progress at the end of the run\n", now_ns());
    if (rx_fd != 0)
      $fclose(rx_fd);
    rx_fd = 0;
    if (irq_fd != 0)
      $fclose(irq_fd);
    irq_fd = 0;
  endtask

endmodule
