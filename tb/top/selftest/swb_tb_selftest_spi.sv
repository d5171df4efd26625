`timescale 1ps/1ps

module swb_tb_selftest_spi;

  logic spi_sck, spi_cs_n, spi_mosi;
  logic spi_miso = 1'b0;
  int   host_errors;
  bit   host_done;
  int   host_frames;
  int   slave_errors = 0;
  int   seed_value = 1;
  string bad;

  swb_tb_spi_host host (
    .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .seed(32'(seed_value)), .errors(host_errors), .done(host_done), .frames(host_frames)
  );

  task automatic fail(input string message);
    slave_errors++;
    $display("%0t ns: SLAVE: ERROR %s", longint'($realtime / 1000.0), message);
  endtask

  // BEHAVIOURAL SLAVE
  // Frame format and status byte of the bridge, with 256 plain registers.
  // It also checks the host against the SPI timing figures.
  bit [31:0] registers [0:255];
  bit [63:0] shift_in;
  bit [63:0] shift_out;
  int        bit_count;
  realtime   cs_fall = 0, last_rise = 0, last_fall = 0, previous_frame_rise = -1e9;
  int        reads = 0;

  bit        in_frame = 1'b0;

  always @(negedge spi_cs_n) begin
    in_frame  = 1'b1;
    cs_fall   = $realtime;
    bit_count = 0;
    shift_out = {8'h80, 56'h0};
    spi_miso  = shift_out[63];
  end

  always @(posedge spi_cs_n) if (in_frame) begin
    in_frame = 1'b0;
    if ($realtime - last_fall < 25e3)
      fail("chip-select hold below 25 ns");
    if (bit_count != 56 && bit_count != 64)
      fail($sformatf("frame of %0d bits", bit_count));
    else if (bit_count == 56 && shift_in[55:48] == 8'h01)
      registers[shift_in[39:32]] = shift_in[31:0];
    previous_frame_rise = last_rise;
  end

  always @(posedge spi_sck) begin
    if (spi_cs_n === 1'b0) begin
      if (bit_count == 0 && $realtime - cs_fall < 25e3)
        fail($sformatf("chip-select setup %0.1f ns", ($realtime - cs_fall) / 1000.0));
      if (bit_count == 0 && $realtime - previous_frame_rise < 200e3)
        fail("less than 200 ns between frames");
      if (bit_count > 0 && $realtime - last_rise < 50e3)
        fail("SCK period below 50 ns");
      shift_in = {shift_in[62:0], spi_mosi};
      bit_count++;
      last_rise = $realtime;
      if (bit_count == 24 && shift_in[23:16] == 8'h02) begin
        reads++;
        shift_out[31:0] = registers[shift_in[7:0]] ^ ((bad == "data" && reads == 3) ? 32'h100 : 32'h0);
      end
    end
  end

  always @(negedge spi_sck) begin
    last_fall = $realtime;
    if (spi_cs_n === 1'b0 && bit_count < 64)
      spi_miso = shift_out[63 - bit_count];
  end

  initial begin
    if (!$value$plusargs("bad=%s", bad)) bad = "";
    if (!$value$plusargs("seed=%d", seed_value)) seed_value = 1;
    for (int i = 0; i < 256; i++) registers[i] = 32'h0;
    wait (host_done);
    #1e6;
    host.close_files();
    $display("selftest spi: %0d frames, %0d host errors, %0d slave errors",
             host_frames, host_errors, slave_errors);
    if (host_errors + slave_errors == 0) begin
      $display("PASS swb_tb_selftest_spi");
      $finish;
    end else begin
      $display("FAIL swb_tb_selftest_spi");
      $fatal(1, "selftest failed");
    end
  end

endmodule
