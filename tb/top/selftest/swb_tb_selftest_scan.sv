`timescale 1ps/1ps

module swb_tb_selftest_scan;

  logic spi_sck, spi_cs_n, spi_mosi;
  logic spi_miso = 1'b0;
  int   host_errors;
  bit   host_done;
  int   host_frames;
  int   slave_errors = 0;
  string stim_dir, bad;

  swb_tb_spi_host host (
    .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .seed(32'd1), .errors(host_errors), .done(host_done), .frames(host_frames)
  );

  task automatic fail(input string message);
    slave_errors++;
    $display("%0t ns: SLAVE: ERROR %s", longint'($realtime / 1000.0), message);
  endtask

  // TRIMS AND ENGINE
  // Mismatch counts come from scan.tab (table, tap, phase, count) and
  // register 0x00ff selects the table. A trim reads busy once after its
  // write, so the host's polls are exercised.
  localparam int TABLES = 64;
  int        counts [0:TABLES*128*48-1];
  bit [31:0] registers [0:255];
  bit        trim_busy [0:1];

  function automatic int key(input int table_number, input int tap, input int phase);
    return (table_number * 128 + tap) * 48 + phase;
  endfunction

  initial begin : load
    int fd, table_number, tap, phase, count;
    if (!$value$plusargs("stim_dir=%s", stim_dir)) stim_dir = ".";
    if (!$value$plusargs("bad=%s", bad)) bad = "";
    fd = $fopen({stim_dir, "/scan.tab"}, "r");
    for (int i = 0; i < TABLES * 128 * 48; i++) counts[i] = -1;
    if (fd == 0) fail("cannot read scan.tab");
    else begin
      while ($fscanf(fd, "%d %d %d %d", table_number, tap, phase, count) == 4)
        if (table_number < TABLES && tap < 128 && phase < 48)
          counts[key(table_number, tap, phase)] = count;
        else
          fail("scan.tab entry out of range");
      $fclose(fd);
    end
  end

  function automatic bit [31:0] read_register(input bit [7:0] address);
    int k;
    case (address)
      8'h50, 8'h51: begin
        read_register = registers[address] | (trim_busy[address - 8'h50] ? 32'h80000000 : 0);
        trim_busy[address - 8'h50] = 1'b0;
      end
      8'h56: begin
        k = key(registers[8'hff], registers[8'h51], registers[8'h50]);
        read_register = registers[8'hff] < TABLES && counts[k] >= 0 ? counts[k] : 32'hFFFF;
        if (bad == "count" && registers[8'h50] == 8) read_register ^= 1;
      end
      default: read_register = registers[address];
    endcase
  endfunction

  task automatic write_register(input bit [7:0] address, input bit [31:0] data);
    case (address)
      8'h50: begin registers[address] = data & 32'h3F; trim_busy[0] = 1'b1; end
      8'h51: begin registers[address] = data & 32'h7F; trim_busy[1] = 1'b1; end
      8'h52: registers[address] = data & 32'h3;
      default: registers[address] = data;
    endcase
  endtask

  // SLAVE
  bit [63:0] shift_in, shift_out;
  int        bit_count;
  bit        in_frame = 1'b0;

  always @(negedge spi_cs_n) begin
    in_frame  = 1'b1;
    bit_count = 0;
    shift_out = {8'h80, 56'h0};
    spi_miso  = shift_out[63];
  end

  always @(posedge spi_cs_n) if (in_frame) begin
    in_frame = 1'b0;
    if (bit_count != 56 && bit_count != 64)
      fail($sformatf("frame of %0d bits", bit_count));
    else if (bit_count == 56 && shift_in[55:48] == 8'h01)
      write_register(shift_in[39:32], shift_in[31:0]);
  end

  always @(posedge spi_sck) begin
    if (spi_cs_n === 1'b0) begin
      shift_in = {shift_in[62:0], spi_mosi};
      bit_count++;
      if (bit_count == 24 && shift_in[23:16] == 8'h02)
        shift_out[31:0] = read_register(shift_in[7:0]);
    end
  end

  always @(negedge spi_sck)
    if (spi_cs_n === 1'b0 && bit_count < 64)
      spi_miso = shift_out[63 - bit_count];

  initial begin
    registers[8'h50] = 23;
    registers[8'h51] = 127;
    wait (host_done);
    #1e6;
    host.close_files();
    $display("selftest scan: %0d frames, %0d host errors, %0d slave errors",
             host_frames, host_errors, slave_errors);
    if (host_errors + slave_errors == 0) begin
      $display("PASS swb_tb_selftest_scan");
      $finish;
    end else begin
      $display("FAIL swb_tb_selftest_scan");
      $fatal(1, "selftest failed");
    end
  end

endmodule
