`timescale 1ps/1ps

// Four-state start without any edge on rst_n or spi_cs_n, as after configuration.
module tb_host_x;

  reg clk_osc = 1'b0;
  always #20000 clk_osc = !clk_osc;

  wire clk_core;
  wire clk_sram_out;
  wire clk_link;
  wire pll1_lock;
  wire pll2_lock;
  wire rst_dev;
  wire rst_core;
  wire rst_link;
  wire soft_reset;
  wire sched_quiesce;
  wire       trim_phase_write;
  wire [5:0] trim_phase_value;
  wire [5:0] trim_phase;
  wire       trim_phase_busy;
  wire       test_start;
  wire       test_pattern;
  wire [19:0] test_first;
  wire [19:0] test_last;
  wire [31:0] test_seed;
  wire       reinit_start;
  wire       trim_delay_write;
  wire [6:0] trim_delay_value;

  swb_clkrst u_clkrst (
    .clk_osc       (clk_osc),
    .clk_osc_link  (clk_osc),
    .rst_n         (1'b1),
    .clk_core      (clk_core),
    .clk_sram_out  (clk_sram_out),
    .clk_link      (clk_link),
    .pll1_lock     (pll1_lock),
    .pll2_lock     (pll2_lock),
    .rst_dev       (rst_dev),
    .rst_core      (rst_core),
    .rst_link      (rst_link),
    .soft_reset    (soft_reset),
    .sched_idle    (1'b1),
    .sched_quiesce (sched_quiesce),
    .trim_phase_write (trim_phase_write),
    .trim_phase_value (trim_phase_value),
    .trim_phase       (trim_phase),
    .trim_phase_busy  (trim_phase_busy)
  );

  wire         spi_miso;
  wire         irq_n;
  wire         scrub_disable;
  wire [7:0]   link_enable;
  wire [7:0]   slot_reset;
  wire [63:0]  port_address;
  wire [191:0] window_base;
  wire [191:0] window_limit;
  wire         mb_valid;
  wire         mb_write;
  wire [19:0]  mb_addr;
  wire [7:0]   mb_mask;
  wire [63:0]  mb_data;
  wire         links_released;
  wire         remap_enable;
  wire [19:0]  remap_policy;
  wire         remap_clear;
  wire         remap_load;
  wire [3:0]   remap_load_index;
  wire [1:0]   remap_load_state;
  wire [19:0]  remap_load_addr;

  swb_host u_host (
    .clk                (clk_core),
    .rst                (rst_core),
    .rst_dev            (rst_dev),
    .core_ready         (!rst_core),
    .spi_sck            (1'b0),
    .spi_cs_n           (1'b1),
    .spi_mosi           (1'b0),
    .spi_miso           (spi_miso),
    .irq_n              (irq_n),
    .soft_reset         (soft_reset),
    .scrub_disable      (scrub_disable),
    .link_enable        (link_enable),
    .slot_reset         (slot_reset),
    .port_address       (port_address),
    .window_base        (window_base),
    .window_limit       (window_limit),
    .link_state         (32'd0),
    .link_fast          (8'd0),
    .link_error         (32'd0),
    .link_lost          (8'd0),
    .evt_packet         (8'd0),
    .evt_header_discard (8'd0),
    .evt_crc_error      (8'd0),
    .evt_length_error   (8'd0),
    .evt_drop           (8'd0),
    .evt_buffer_corrected     (32'd0),
    .evt_buffer_uncorrectable (32'd0),
    .fix_dropped        (16'd0),
    .dl_start           (),
    .dl_stop            (),
    .dl_stop_enable     (),
    .dl_base            (),
    .dl_length          (),
    .dl_busy            (2'd0),
    .dl_done            (2'd0),
    .dl_early           (2'd0),
    .dl_error           (2'd0),
    .dl_format_error    (2'd0),
    .dl_refused         (2'd0),
    .dl_frames          (64'd0),
    .dl_evt_done        (2'd0),
    .dl_evt_early       (2'd0),
    .dl_evt_error       (2'd0),
    .evt_valid          (1'b0),
    .evt_addr           (20'd0),
    .evt_status         (2'd0),
    .evt_syndrome       (8'd0),
    .evt_requester      (5'd0),
    .evt_slots          (8'd0),
    .evt_copy           (1'b0),
    .evt_spare          (4'd0),
    .evt_retire         (5'd0),
    .init_done          (1'b1),
    .scrub_passes       (32'd0),
    .scrub_position     (20'd0),
    .pll1_lock          (pll1_lock),
    .pll2_lock          (pll2_lock),
    .mb_valid           (mb_valid),
    .mb_write           (mb_write),
    .mb_addr            (mb_addr),
    .mb_mask            (mb_mask),
    .mb_data            (mb_data),
    .mb_ready           (1'b0),
    .mb_done            (1'b0),
    .mb_rdata           (64'd0),
    .mb_err             (1'b0),
    .links_released     (links_released),
    .remap_enable       (remap_enable),
    .remap_policy       (remap_policy),
    .remap_clear        (remap_clear),
    .remap_load         (remap_load),
    .remap_load_index   (remap_load_index),
    .remap_load_state   (remap_load_state),
    .remap_load_addr    (remap_load_addr),
    .remap_table        (352'd0),
    .remap_pending      (1'b0),
    .copy_active        (1'b0),
    .copy_commit        (1'b0),
    .remap_refused      (1'b0),
    .remap_refused_addr (20'd0),
    .remap_refused_requester (5'd0),
    .test_start         (test_start),
    .test_pattern       (test_pattern),
    .test_first         (test_first),
    .test_last          (test_last),
    .test_seed          (test_seed),
    .reinit_start       (reinit_start),
    .memory_valid       (1'b1),
    .init_running       (1'b0),
    .test_busy          (1'b0),
    .test_line_done     (1'b0),
    .test_pattern_done  (1'b0),
    .test_fail_dq       (72'd0),
    .test_fail_addr     (20'd0),
    .test_fail_control  (11'd0),
    .test_mismatch      (32'd0),
    .trim_delay_write   (trim_delay_write),
    .trim_delay_value   (trim_delay_value),
    .trim_delay         (7'd127),
    .trim_delay_busy    (1'b0),
    .trim_phase_write   (trim_phase_write),
    .trim_phase_value   (trim_phase_value),
    .trim_phase         (trim_phase),
    .trim_phase_busy    (trim_phase_busy)
  );

  wire [3:0]   resets   = {rst_dev, rst_core, rst_link, sched_quiesce};
  wire [570:0] controls = {spi_miso, irq_n, soft_reset, scrub_disable, link_enable, slot_reset,
                           port_address, window_base, window_limit, mb_valid, mb_write,
                           mb_addr, mb_mask, mb_data, links_released, remap_enable, remap_policy,
                           remap_clear, remap_load, remap_load_index, remap_load_state,
                           remap_load_addr, test_start, test_pattern, test_first, test_last,
                           test_seed, reinit_start, trim_delay_write, trim_delay_value,
                           trim_phase_write, trim_phase_value, trim_phase, trim_phase_busy,
                           u_clkrst.u_pll_core.PHASESTEP, u_clkrst.u_pll_core.PHASEDIR};

  integer errors = 0;

  initial begin
    #1;
    if (resets !== 4'b1111 || spi_miso !== 1'b1 || irq_n !== 1'b1) begin
      $display("ERROR at start: resets %b, spi_miso %b, irq_n %b", resets, spi_miso, irq_n);
      errors = errors + 1;
    end

    #5000000;
    if (resets !== 4'b0000) begin
      $display("ERROR after 5 us: resets %b", resets);
      errors = errors + 1;
    end
    if (^controls === 1'bx) begin
      $display("ERROR after 5 us: unknown control output %b", controls);
      errors = errors + 1;
    end

    if (errors == 0)
      $display("PASS tb_host_x");
    else begin
      $display("FAIL tb_host_x");
      $fatal(1, "tb_host_x: %0d errors", errors);
    end
    $finish;
  end

endmodule
