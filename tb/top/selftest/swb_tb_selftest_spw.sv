`timescale 1ps/1ps

module swb_tb_selftest_spw;

  logic d01, s01, d10, s10;
  int   errors [0:1];
  bit   done [0:1];
  int   packets [0:1];
  int   seed_value = 1;
  int   timeouts = 0;
  realtime quiet_ps, limit_ps;

  swb_tb_spw_node #(.INDEX(0), .LEAD(1'b1)) node0 (
    .d_out(d01), .s_out(s01), .d_in(d10), .s_in(s10), .seed(32'(seed_value)),
    .all_replies({192'h0, 32'(packets[1]), 32'(packets[0])}), .errors(errors[0]), .done(done[0]), .rx_packets(packets[0])
  );

  swb_tb_spw_node #(.INDEX(1)) node1 (
    .d_out(d10), .s_out(s10), .d_in(d01), .s_in(s01), .seed(32'(seed_value)),
    .all_replies({192'h0, 32'(packets[1]), 32'(packets[0])}), .errors(errors[1]), .done(done[1]), .rx_packets(packets[1])
  );

  // Both scripts done and nothing received for the quiet time ends the run.
  initial begin : control
    realtime last;
    if (!$value$plusargs("seed=%d", seed_value)) seed_value = 1;
    quiet_ps = 50e6;
    limit_ps = 5e9;
    last = 0;
    forever begin
      #1e6;
      if (node0.last_rx_time > last) last = node0.last_rx_time;
      if (node1.last_rx_time > last) last = node1.last_rx_time;
      if (done[0] && done[1] && $realtime - last > quiet_ps) break;
      if ($realtime > limit_ps) begin
        $display("selftest spw: ERROR time-out");
        timeouts++;
        break;
      end
    end
    node0.close_files();
    node1.close_files();
    $display("selftest spw: node 0 got %0d packets, node 1 got %0d, %0d protocol errors",
             packets[0], packets[1], errors[0] + errors[1]);
    if (errors[0] + errors[1] + timeouts == 0) begin
      $display("PASS swb_tb_selftest_spw");
      $finish;
    end else begin
      $display("FAIL swb_tb_selftest_spw");
      $fatal(1, "selftest failed");
    end
  end

endmodule
