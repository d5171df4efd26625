`timescale 1ps/1ps

module swb_tb_selftest_hdlc;

  localparam real HALF_PERIOD = 50e3;

  logic line_d = 1'b0;
  logic line_clk = 1'b0;
  logic stop;
  int   errors;
  bit   done;
  int   rx_frames;

  swb_tb_hdlc_rx #(.INDEX(0)) receiver (
    .line_d(line_d), .line_clk(line_clk), .reset_n(1'b1), .stop(stop),
    .errors(errors), .done(done), .rx_frames(rx_frames)
  );

  string stim_dir, bad;

  // LINE DRIVER
  // One bit a period, data moved on the falling edge. A fault named by +bad
  // is put on bit 200: a data change late in the low phase (setup), just
  // after the rising edge (hold) or a short high phase (period).
  initial begin : drive
    int fd, c, count;
    if (!$value$plusargs("stim_dir=%s", stim_dir)) stim_dir = ".";
    if (!$value$plusargs("bad=%s", bad)) bad = "";
    fd = $fopen({stim_dir, "/bits.txt"}, "r");
    if (fd == 0) begin
      $display("FAIL swb_tb_selftest_hdlc: no bits.txt");
      $fatal(1, "no stimulus");
    end
    count = 0;
    #(HALF_PERIOD);
    c = $fgetc(fd);
    while (c != -1) begin
      if (c == "0" || c == "1") begin
        if (bad == "setup" && count == 200) begin
          #(HALF_PERIOD - 10e3);
          line_d = (c == "1");
          #(10e3);
        end else begin
          line_d = (c == "1");
          #(HALF_PERIOD);
        end
        line_clk = 1'b1;
        if (bad == "hold" && count == 200) begin
          #(5e3);
          line_d = ~line_d;
          #(HALF_PERIOD - 5e3);
        end else if (bad == "period" && count == 200) begin
          #(HALF_PERIOD - 5e3);
        end else begin
          #(HALF_PERIOD);
        end
        line_clk = 1'b0;
        count++;
      end
      c = $fgetc(fd);
    end
    $fclose(fd);

    wait (done);
    #(1000e3);
    receiver.close_files();
    if (errors == 0) begin
      $display("PASS swb_tb_selftest_hdlc: %0d bits, %0d frames", count, rx_frames);
      $finish;
    end else begin
      $display("FAIL swb_tb_selftest_hdlc: %0d receiver errors", errors);
      $fatal(1, "receiver errors");
    end
  end

endmodule
