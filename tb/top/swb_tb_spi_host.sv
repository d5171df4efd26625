`timescale 1ps/1ps

module swb_tb_spi_host (
  output logic        spi_sck,
  output logic        spi_cs_n,
  output logic        spi_mosi,
  input  logic        spi_miso,
  input  logic [31:0] seed,
  output int          errors,
  output bit          done,
  output int          frames,
  output bit          holding,         // an H frame waits before its last rising edge
  input  bit          hold_release
);

  // TIMING (ps)
  // Half period of 20 MHz SCK, and the assumed host figures of the SPI
  // timing table. The gap is stretched by a random part of a core period so
  // that rising edge 1 meets clk_core at every phase.
  localparam real HALF_PERIOD = 25e3;
  localparam real CORE_PERIOD = 11111.0;

  real css_ps = 25e3;                  // chip-select setup
  real csh_ps = 25e3;                  // chip-select hold
  real gap_ps = 200e3;                 // last rising edge to the next rising edge 1

  string   stim_dir, out_dir;
  int      rx_fd = 0;
  int      own_errors = 0;
  bit [31:0] rng;
  realtime last_rise = 0;
  realtime last_activity = 0;

  // read awaiting the next status byte, which tells whether it was done
  bit        check_pending = 1'b0;
  bit [15:0] check_addr;
  bit [31:0] check_expected, check_got;
  bit        check_valid;

  bit [31:0] kept [0:15];              // values of K records, written back by U records

  assign errors = own_errors;

  function automatic bit [31:0] next_random();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  task automatic fail(input string message);
    own_errors++;
    $display("%0t ns: SPI: ERROR %s", longint'($realtime / 1000.0), message);
  endtask

  // FRAME
  task automatic frame(input bit [7:0] command, input bit [15:0] address, input bit [31:0] data,
                       output bit [7:0] status, output bit [31:0] read_data,
                       input bit hold = 1'b0);
    bit [63:0] out_bits, in_bits;
    int        count;
    realtime   start;
    bit        is_read;

    is_read  = (command == 8'h02);
    count    = is_read ? 64 : 56;
    out_bits = is_read ? {command, address, 8'h00, 32'h0} : {command, address, data, 8'h00};
    in_bits  = '0;

    // first rising edge no earlier than the gap after the last one
    start = last_rise + gap_ps - css_ps + (next_random() % 1000) * CORE_PERIOD / 1000.0;
    if (start > $realtime)
      #(start - $realtime);

    spi_mosi = out_bits[63];
    spi_cs_n = 1'b0;
    #(css_ps);
    for (int i = 0; i < count; i++) begin
      if (hold && i == count - 1) begin
        holding = 1'b1;
        wait (hold_release);
        holding = 1'b0;
      end
      spi_sck = 1'b1;
      in_bits[63 - i] = spi_miso;
      if (spi_miso !== 1'b0 && spi_miso !== 1'b1)
        fail($sformatf("MISO unknown at bit %0d of a frame", i));
      last_rise = $realtime;
      #(HALF_PERIOD);
      spi_sck = 1'b0;
      if (i + 1 < count)
        spi_mosi = out_bits[62 - i];
      #(HALF_PERIOD);
    end
    #(csh_ps - HALF_PERIOD > 0 ? csh_ps - HALF_PERIOD : 0);
    spi_cs_n = 1'b1;
    frames++;
    last_activity = $realtime;

    status    = in_bits[63:56];
    read_data = in_bits[31:0];
  endtask

  // The status of the next frame tells whether a read was done, so its check
  // waits for that frame.
  task automatic settle_check(input bit [7:0] status, input bit known);
    if (!check_pending) return;
    check_pending = 1'b0;
    if (!check_valid) return;
    if (known && (status[4] || status[3])) begin
      $fwrite(rx_fd, "# read of %04x not done, status %02x in the next frame\n", check_addr, status);
      return;
    end
    if (check_got !== check_expected)
      fail($sformatf("register %04x read %08x, expected %08x", check_addr, check_got,
                     check_expected));
  endtask

  // TRIM SCAN
  // The scan of the host guide, frame for frame. Every count goes to spi.rx
  // as M lines and the pair applied as a C line, and the checker recomputes
  // the choice from the counts. Its frames have no S lines, and the record
  // ends with a P line for the timing.
  localparam int SCAN_TAPS = 8;
  localparam int PHASE_STEP_PS = 231;
  localparam int ROOM_PS = 500;
  localparam int NO_EDGE = 1 << 16;

  int scan_frames;
  int scan_tap = -1, scan_phase = -1;   // pair of the last scan
  int scan_taps   [0:SCAN_TAPS-1];
  int scan_counts [0:SCAN_TAPS*48-1];

  task automatic scan_frame(input bit [7:0] command, input bit [15:0] address,
                            input bit [31:0] data, output bit [31:0] read_data);
    bit [7:0] status;
    frame(command, address, data, status, read_data);
    scan_frames++;
    if (status[5] || status[4] || status[3])
      fail($sformatf("status %02x in the trim scan, frame of %04x", status, address));
  endtask

  task automatic scan_poll(input bit [15:0] address, input bit [31:0] mask,
                           input bit [31:0] value, output bit [31:0] read_data);
    do scan_frame(8'h02, address, 32'h0, read_data);
    while ((read_data & mask) !== value);
  endtask

  task automatic set_trims(input int tap, input int phase);
    bit [31:0] read_data;
    scan_frame(8'h01, 16'h0051, 32'(tap), read_data);
    scan_poll(16'h0051, 32'h8000007F, 32'(tap), read_data);
    scan_frame(8'h01, 16'h0050, 32'(phase), read_data);
    scan_poll(16'h0050, 32'h8000003F, 32'(phase), read_data);
  endtask

  task automatic trim_scan(input int low, input int high, input int tap_count);
    bit [31:0] read_data;
    int        best_tap, best_phase, best_room, best_bounds, room, bounds, distance;

    settle_check(8'h00, 1'b0);
    scan_frames = 0;

    // Measure
    for (int t = 0; t < tap_count; t++) begin
      scan_frame(8'h01, 16'h0051, 32'(scan_taps[t]), read_data);
      scan_poll(16'h0051, 32'h8000007F, 32'(scan_taps[t]), read_data);
      for (int p = low; p <= high; p++) begin
        scan_frame(8'h01, 16'h0050, 32'(p), read_data);
        scan_poll(16'h0050, 32'h8000003F, 32'(p), read_data);
        scan_frame(8'h01, 16'h0052, 32'h2, read_data);
        scan_poll(16'h0052, 32'h00000102, 32'h2, read_data);
        scan_frame(8'h02, 16'h0056, 32'h0, read_data);
        scan_counts[48 * t + p] = int'(read_data);
        $fwrite(rx_fd, "M %0d %0d %0d\n", scan_taps[t], p, read_data);
      end
    end

    // Choose, the rule of model/swbmodel/bringup.py
    best_tap = -1;
    best_phase = -1;
    best_room = -1;
    best_bounds = -1;
    for (int t = 0; t < tap_count; t++)
      for (int p = low; p <= high; p++) begin
        if (scan_counts[48 * t + p] != 0) continue;
        room = NO_EDGE;
        for (int e = low; e < high; e++) begin
          if ((scan_counts[48 * t + e] == 0) == (scan_counts[48 * t + e + 1] == 0)) continue;
          distance = 2 * p - 2 * e - 1;
          if (distance < 0) distance = -distance;
          if (distance < room) room = distance;
        end
        if (room * PHASE_STEP_PS < 2 * ROOM_PS) continue;
        bounds = p - low < high - p ? p - low : high - p;
        if (2 * bounds < room) room = 2 * bounds;
        if (room > best_room || (room == best_room && bounds > best_bounds)) begin
          best_tap = scan_taps[t];
          best_phase = p;
          best_room = room;
          best_bounds = bounds;
        end
      end

    // Apply, or return to the defaults and report
    if (best_tap >= 0) begin
      set_trims(best_tap, best_phase);
      scan_tap = best_tap;
      scan_phase = best_phase;
      $fwrite(rx_fd, "C %0d %0d\n", best_tap, best_phase);
    end else begin
      set_trims(127, 23);
      scan_tap = 127;
      scan_phase = 23;
      $fwrite(rx_fd, "C none\n");
      $display("%0t ns: SPI: trim scan found no setting with %0d ps to every edge",
               longint'($realtime / 1000.0), ROOM_PS);
    end
    $fwrite(rx_fd, "P 0050 %0d %0d\n", scan_frames, longint'($realtime / 1000.0));
  endtask

  task automatic skip_line(input int fd);
    int c;
    c = $fgetc(fd);
    while (c != 10 && c != -1)
      c = $fgetc(fd);
  endtask

  initial begin : script
    int fd, code;
    string kind, expect_text;
    bit [15:0] address;
    bit [31:0] data, read_data, mask;
    bit [7:0]  status;
    int        reads;
    int        slot;
    longint unsigned delay;
    real value;

    spi_sck  = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    done     = 1'b0;
    frames   = 0;
    holding  = 1'b0;
    if (!$value$plusargs("stim_dir=%s", stim_dir)) stim_dir = ".";
    if (!$value$plusargs("out_dir=%s", out_dir)) out_dir = ".";
    if ($value$plusargs("spi_css_ns=%f", value)) css_ps = value * 1000.0;
    if ($value$plusargs("spi_gap_ns=%f", value)) gap_ps = value * 1000.0;
    #0;
    rng = seed ^ 32'h5A5A0001;
    if (rng == 0) rng = 1;
    last_rise = -gap_ps;

    rx_fd = $fopen({out_dir, "/spi.rx"}, "w");
    if (rx_fd == 0) fail("cannot write spi.rx");
    fd = $fopen({stim_dir, "/spi.stim"}, "r");
    if (fd != 0) begin
      while (!$feof(fd)) begin
        code = $fscanf(fd, "%s", kind);
        if (code != 1) break;
        if (kind.substr(0, 0) == "#") begin
          skip_line(fd);
        end else if (kind == "W") begin
          code = $fscanf(fd, "%h %h", address, data);
          if (code != 2) begin
            fail("bad W record in spi.stim");
            break;
          end
          frame(8'h01, address, data, status, read_data);
          $fwrite(rx_fd, "S %02x\n", status);
          settle_check(status, 1'b1);
        end else if (kind == "H") begin
          // Write whose last rising edge waits for the bench, logged with
          // the time of that edge
          code = $fscanf(fd, "%h %h", address, data);
          if (code != 2) begin
            fail("bad H record in spi.stim");
            break;
          end
          frame(8'h01, address, data, status, read_data, 1'b1);
          $fwrite(rx_fd, "H %04x %0d\n", address, longint'(last_rise / 1000.0));
          $fwrite(rx_fd, "S %02x\n", status);
          settle_check(status, 1'b1);
        end else if (kind == "R") begin
          code = $fscanf(fd, "%h %s", address, expect_text);
          if (code != 2) begin
            fail("bad R record in spi.stim");
            break;
          end
          frame(8'h02, address, 32'h0, status, read_data);
          $fwrite(rx_fd, "S %02x\n", status);
          $fwrite(rx_fd, "R %04x %08x\n", address, read_data);
          settle_check(status, 1'b1);
          check_pending  = 1'b1;
          check_addr     = address;
          check_got      = read_data;
          check_valid    = (expect_text != "-") && !status[5];
          code = $sscanf(expect_text, "%h", check_expected);
        end else if (kind == "K") begin
          // Read kept for a later U record, as software keeps a value to
          // write back. Its value is logged as that of a plain read.
          code = $fscanf(fd, "%h %d", address, slot);
          if (code != 2 || slot < 0 || slot > 15) begin
            fail("bad K record in spi.stim");
            break;
          end
          frame(8'h02, address, 32'h0, status, read_data);
          $fwrite(rx_fd, "S %02x\n", status);
          $fwrite(rx_fd, "R %04x %08x\n", address, read_data);
          settle_check(status, 1'b1);
          kept[slot] = read_data;
        end else if (kind == "U") begin
          code = $fscanf(fd, "%h %d", address, slot);
          if (code != 2 || slot < 0 || slot > 15) begin
            fail("bad U record in spi.stim");
            break;
          end
          frame(8'h01, address, kept[slot], status, read_data);
          $fwrite(rx_fd, "S %02x\n", status);
          settle_check(status, 1'b1);
        end else if (kind == "P") begin
          // Poll: read until a ready frame returns the value under the mask.
          // A poll that never ends is caught by the time-out.
          code = $fscanf(fd, "%h %h %h", address, mask, data);
          if (code != 3) begin
            fail("bad P record in spi.stim");
            break;
          end
          reads = 0;
          do begin
            frame(8'h02, address, 32'h0, status, read_data);
            settle_check(status, 1'b1);
            reads++;
          end while (status[5] || (read_data & mask) !== data);
          $fwrite(rx_fd, "P %04x %0d %0d\n", address, reads, longint'($realtime / 1000.0));
        end else if (kind == "T") begin
          int low, high, tap_count;
          code = $fscanf(fd, "%d %d %d", low, high, tap_count);
          if (code != 3 || tap_count < 1 || tap_count > SCAN_TAPS || low < 0 || high > 47 ||
              low > high) begin
            fail("bad T record in spi.stim");
            break;
          end
          for (int t = 0; t < tap_count; t++)
            if ($fscanf(fd, "%d", scan_taps[t]) != 1) fail("bad tap list in a T record");
          trim_scan(low, high, tap_count);
        end else if (kind == "A") begin
          // the pair of the last scan again, as a host restores it
          if (scan_tap < 0) begin
            fail("A record before any trim scan");
          end else begin
            settle_check(8'h00, 1'b0);
            scan_frames = 0;
            set_trims(scan_tap, scan_phase);
            $fwrite(rx_fd, "A %0d %0d\n", scan_tap, scan_phase);
            $fwrite(rx_fd, "P 0050 %0d %0d\n", scan_frames, longint'($realtime / 1000.0));
          end
        end else if (kind == "D") begin
          code = $fscanf(fd, "%d", delay);
          #(delay * 1000.0);
        end else begin
          fail($sformatf("unknown record '%s' in spi.stim", kind));
          skip_line(fd);
        end
      end
      $fclose(fd);
    end else begin
      fail($sformatf("cannot read %s/spi.stim", stim_dir));
    end
    settle_check(8'h00, 1'b0);
    done = 1'b1;
  end

  task automatic close_files();
    if (rx_fd != 0) $fclose(rx_fd);
    rx_fd = 0;
  endtask

endmodule
