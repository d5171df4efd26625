`timescale 1ps/1ps

module swb_tb_top #(
  parameter        VARIANT        = "A",
  parameter int    INIT_WORDS     = 1024,
  parameter int    SCRUB_INTERVAL = 256
);

  localparam int LINKS = 8;

  // PINS
  logic        clk_osc = 1'b0;
  logic        rst_n = 1'b0;
  logic [7:0]  link_d_in, link_s_in;
  wire  [7:0]  link_d_out, link_s_out;
  wire  [1:0]  sram_clk;
  wire  [19:0] sram_a;
  wire  [71:0] sram_dq;
  wire  [7:0]  sram_bw_n;
  wire         sram_ce_n, sram_we_n, sram_adv, sram_oe_n;
  logic        spi_sck, spi_cs_n, spi_mosi;
  wire         spi_miso, irq_n;

  swb_top #(
    .VARIANT(VARIANT), .INIT_WORDS(INIT_WORDS), .SCRUB_INTERVAL(SCRUB_INTERVAL)
  ) dut (
    .clk_osc(clk_osc), .clk_osc_link(clk_osc), .rst_n(rst_n),
    .link_d_in(link_d_in), .link_s_in(link_s_in),
    .link_d_out(link_d_out), .link_s_out(link_s_out),
    .sram_clk(sram_clk), .sram_a(sram_a), .sram_dq(sram_dq), .sram_bw_n(sram_bw_n),
    .sram_ce_n(sram_ce_n), .sram_we_n(sram_we_n), .sram_adv(sram_adv), .sram_oe_n(sram_oe_n),
    .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .irq_n(irq_n)
  );

  // RUN SETTINGS
  int        seed_value = 1;
  bit [31:0] seed;
  real       run_ns = 0;
  real       timeout_ns = 5e6;
  real       quiet_ns = 20e3;
  real       reset_ns = 1000;
  real       xcheck_from_ns = 0;       // 0 leaves the unknown-output check off
  bit        sram_check_enable = 1'b0;

  initial begin
    if (!$value$plusargs("seed=%d", seed_value)) seed_value = 1;
    seed = 32'(seed_value);
    void'($value$plusargs("run_ns=%f", run_ns));
    void'($value$plusargs("timeout_ns=%f", timeout_ns));
    void'($value$plusargs("quiet_ns=%f", quiet_ns));
    void'($value$plusargs("reset_ns=%f", reset_ns));
    void'($value$plusargs("xcheck_from_ns=%f", xcheck_from_ns));
  end

  // CLOCK AND RESET
  // 25 MHz oscillator; the device reset is released once after reset_ns.
  initial forever #20000 clk_osc = ~clk_osc;

  initial begin
    #1;
    #(reset_ns * 1000.0);
    rst_n = 1'b1;
  end

  // RESET INJECTION
  // One device reset pulse on rst_n and one lock loss of either PLL, each at
  // a given time. A lock loss forces LOCK of the PLL model low, which is the
  // model's own lock-loss input. That reaches inside swb_top, so a netlist
  // run (SWB_NETLIST) leaves it out.
  real pulse_at_ns = 0, pulse_ns = 2000;
  real pll1_loss_at_ns = 0, pll2_loss_at_ns = 0, loss_ns = 2000;

  initial begin
    void'($value$plusargs("rst_pulse_at_ns=%f", pulse_at_ns));
    void'($value$plusargs("rst_pulse_ns=%f", pulse_ns));
    void'($value$plusargs("pll1_loss_at_ns=%f", pll1_loss_at_ns));
    void'($value$plusargs("pll2_loss_at_ns=%f", pll2_loss_at_ns));
    void'($value$plusargs("pll_loss_ns=%f", loss_ns));
    if (pulse_at_ns > 0) begin
      #(pulse_at_ns * 1000.0);
      rst_n = 1'b0;
      #(pulse_ns * 1000.0);
      rst_n = 1'b1;
    end
  end

`ifndef SWB_NETLIST
  initial begin
    #1;
    if (pll1_loss_at_ns > 0) begin
      #(pll1_loss_at_ns * 1000.0 - 1);
      force dut.u_clkrst.u_pll_core.LOCK = 1'b0;
      #(loss_ns * 1000.0);
      release dut.u_clkrst.u_pll_core.LOCK;
    end
  end

  initial begin
    #1;
    if (pll2_loss_at_ns > 0) begin
      #(pll2_loss_at_ns * 1000.0 - 1);
      force dut.u_clkrst.u_pll_link.LOCK = 1'b0;
      #(loss_ns * 1000.0);
      release dut.u_clkrst.u_pll_link.LOCK;
    end
  end
`endif

  // RESETS AT A COPY
  // With +device_copy_after_ns=T the device reset waits from T for the Nth
  // copy grant (+device_copy_count, default 1) and starts D ns after it
  // (+device_copy_delay_ns), and +pll1_copy_* places the PLL 1 lock loss the
  // same way. The soft reset comes from an H frame of the SPI script, whose
  // last rising edge waits for the grant (+soft_copy_*), and its time is
  // that of the request from the host. A grant is a rise of the scheduler's
  // copy_active, which stays high until the commit. With
  // +*_copy_at_commit=1 the delay runs from the commit instead, which misses
  // the copy on purpose. No grant within +*_copy_within_ns of T fails the
  // run. The times go to copy_resets.rx for the checker.
  int copy_reset_errors = 0;
  int copy_resets_due = 0;
  int copy_fd = 0;
  bit spi_holding;
  bit spi_hold_release = 1'b0;

`ifndef SWB_NETLIST
  task automatic copy_wait(input string kind, input real after_ns, input real within_ns,
                           input int count, input real delay_ns, input bit at_commit,
                           output bit found, output real grant_ns);
    int  seen;
    bit  was_active;
    seen       = 0;
    found      = 1'b0;
    grant_ns   = 0;
    was_active = 1'b1;
    if (after_ns * 1000.0 > $realtime)
      #(after_ns * 1000.0 - $realtime);
    while ($realtime < (after_ns + within_ns) * 1000.0) begin
      @(negedge dut.clk_core);
      if (dut.copy_active === 1'b1 && !was_active) begin
        seen++;
        if (seen == count) begin
          found    = 1'b1;
          grant_ns = $realtime / 1000.0;
          break;
        end
      end
      was_active = dut.copy_active === 1'b1;
    end
    if (!found) begin
      copy_reset_errors++;
      $display("%0t ns: TOP: ERROR %s: %0d of %0d copy grants seen from %0.0f ns within %0.0f ns",
               longint'($realtime / 1000.0), kind, seen, count, after_ns, within_ns);
      return;
    end
    if (at_commit)
      do @(negedge dut.clk_core); while (dut.copy_active === 1'b1);
    #(delay_ns * 1000.0);
  endtask

  task automatic copy_note(input string kind, input real grant_ns);
    $fwrite(copy_fd, "%s %0.1f %0.1f %0d\n", kind, grant_ns, $realtime / 1000.0,
            dut.copy_active === 1'b1);
    $display("%0t ns: TOP: %s %0.0f ns after the copy grant at %0.1f ns, copy in flight %0d",
             longint'($realtime / 1000.0), kind, $realtime / 1000.0 - grant_ns, grant_ns,
             dut.copy_active === 1'b1);
  endtask
`else
  // The gates have no copy_active to watch, so a reset placed at a copy
  // fails in a netlist run instead of firing at the wrong time.
  task automatic copy_wait(input string kind, input real after_ns, input real within_ns,
                           input int count, input real delay_ns, input bit at_commit,
                           output bit found, output real grant_ns);
    found    = 1'b0;
    grant_ns = 0;
    copy_reset_errors++;
    $display("%0t ns: TOP: ERROR %s: resets placed at a copy need the RTL", longint'($realtime / 1000.0),
             kind);
  endtask

  task automatic copy_note(input string kind, input real grant_ns);
  endtask
`endif

  real device_copy_after_ns = 0, device_copy_within_ns = 20000, device_copy_delay_ns = 20;
  real pll1_copy_after_ns = 0, pll1_copy_within_ns = 20000, pll1_copy_delay_ns = 20;
  real soft_copy_after_ns = 0, soft_copy_within_ns = 20000, soft_copy_delay_ns = 0;
  int  device_copy_count = 1, pll1_copy_count = 1, soft_copy_count = 1;
  bit  device_copy_at_commit = 1'b0, pll1_copy_at_commit = 1'b0, soft_copy_at_commit = 1'b0;

  initial begin
    string copy_dir;
    void'($value$plusargs("device_copy_after_ns=%f", device_copy_after_ns));
    void'($value$plusargs("device_copy_within_ns=%f", device_copy_within_ns));
    void'($value$plusargs("device_copy_delay_ns=%f", device_copy_delay_ns));
    void'($value$plusargs("device_copy_count=%d", device_copy_count));
    void'($value$plusargs("device_copy_at_commit=%d", device_copy_at_commit));
    void'($value$plusargs("pll1_copy_after_ns=%f", pll1_copy_after_ns));
    void'($value$plusargs("pll1_copy_within_ns=%f", pll1_copy_within_ns));
    void'($value$plusargs("pll1_copy_delay_ns=%f", pll1_copy_delay_ns));
    void'($value$plusargs("pll1_copy_count=%d", pll1_copy_count));
    void'($value$plusargs("pll1_copy_at_commit=%d", pll1_copy_at_commit));
    void'($value$plusargs("soft_copy_after_ns=%f", soft_copy_after_ns));
    void'($value$plusargs("soft_copy_within_ns=%f", soft_copy_within_ns));
    void'($value$plusargs("soft_copy_delay_ns=%f", soft_copy_delay_ns));
    void'($value$plusargs("soft_copy_count=%d", soft_copy_count));
    void'($value$plusargs("soft_copy_at_commit=%d", soft_copy_at_commit));
    copy_resets_due = (device_copy_after_ns > 0) + (pll1_copy_after_ns > 0)
                      + (soft_copy_after_ns > 0);
    if (copy_resets_due > 0) begin
      if (!$value$plusargs("out_dir=%s", copy_dir)) copy_dir = ".";
      copy_fd = $fopen({copy_dir, "/copy_resets.rx"}, "w");
      if (copy_fd == 0) begin
        copy_reset_errors++;
        $display("TOP: ERROR cannot write copy_resets.rx");
      end
    end
  end

`ifdef SWB_NETLIST
  initial begin
    #1;
    if (copy_resets_due > 0) begin
      copy_reset_errors++;
      $display("TOP: ERROR resets at a copy need the scheduler's copy_active, not in a netlist");
    end
  end
`else
  initial begin
    bit  found;
    real grant_ns;
    #1;
    if (device_copy_after_ns > 0) begin
      copy_wait("device reset", device_copy_after_ns, device_copy_within_ns, device_copy_count,
                device_copy_delay_ns, device_copy_at_commit, found, grant_ns);
      if (found) begin
        copy_note("device", grant_ns);
        rst_n = 1'b0;
        #(pulse_ns * 1000.0);
        rst_n = 1'b1;
      end
    end
  end

  initial begin
    bit  found;
    real grant_ns;
    #1;
    if (pll1_copy_after_ns > 0) begin
      copy_wait("PLL 1 lock loss", pll1_copy_after_ns, pll1_copy_within_ns, pll1_copy_count,
                pll1_copy_delay_ns, pll1_copy_at_commit, found, grant_ns);
      if (found) begin
        copy_note("pll1", grant_ns);
        force dut.u_clkrst.u_pll_core.LOCK = 1'b0;
        #(loss_ns * 1000.0);
        release dut.u_clkrst.u_pll_core.LOCK;
      end
    end
  end

  // The H frame is released even without a grant, so that the script goes
  // on and the run ends with its error.
  initial begin
    bit  found;
    real grant_ns;
    #1;
    if (soft_copy_after_ns > 0) begin
      wait (spi_holding);
      copy_wait("soft reset", soft_copy_after_ns * 1000.0 > $realtime ? soft_copy_after_ns
                : $realtime / 1000.0, soft_copy_within_ns, soft_copy_count, soft_copy_delay_ns,
                soft_copy_at_commit, found, grant_ns);
      spi_hold_release = 1'b1;
      wait (!spi_holding);
      spi_hold_release = 1'b0;
      if (found) begin
        for (int n = 0; n < 200 && dut.soft_reset !== 1'b1; n++)
          @(negedge dut.clk_core);
        if (dut.soft_reset === 1'b1) begin
          copy_note("soft", grant_ns);
        end else begin
          copy_reset_errors++;
          $display("%0t ns: TOP: ERROR no soft reset request after the H frame",
                   longint'($realtime / 1000.0));
        end
      end
    end
  end
`endif

  // BUFFER UPSETS
  // With +upset_slot=N the first write-buffer entry of slot N gets one
  // flipped bit in its data word and one in its mask word, and in variant B
  // the first word in each downlink's read buffer gets one. Each flip is made
  // between the write of the entry and its first read.
  //
  // With +upset_fifo_slot=N the first character of link N's receive FIFO and
  // of its transmit FIFO get one flipped bit each, and in variant B so does
  // the first character of each downlink's frame FIFO. With
  // +upset_double_slot=M the first write-buffer entry of slot M gets two
  // flipped bits in its data word and two in its mask word, so both decode
  // as uncorrectable in one cycle and the word is not written.
  int upset_slot = -1;
  int upset_fifo_slot = -1;
  int upset_double_slot = -1;
  int upsets_planted = 0;
  int upsets_due = 0;
  int upset_errors = 0;

  initial begin
    void'($value$plusargs("upset_slot=%d", upset_slot));
    void'($value$plusargs("upset_fifo_slot=%d", upset_fifo_slot));
    void'($value$plusargs("upset_double_slot=%d", upset_double_slot));
    if (upset_slot >= 0)
      upsets_due += VARIANT == "B" ? 3 : 1;
    if (upset_fifo_slot >= 0)
      upsets_due += VARIANT == "B" ? 4 : 2;
    if (upset_double_slot >= 0)
      upsets_due += 1;
  end

`ifdef SWB_NETLIST
  initial begin
    #1;
    if (upset_slot >= 0 || upset_fifo_slot >= 0 || upset_double_slot >= 0) begin
      upset_errors++;
      $display("TOP: ERROR buffer upsets cannot be planted in a netlist");
    end
  end
`else
  for (genvar i = 0; i < LINKS; i++) begin : upset
    if (!(VARIANT == "B" && i >= 6)) begin : queue
      initial begin
        logic [9:0] entry;
        #1;
        if (upset_slot == i) begin
          do @(negedge dut.clk_core); while (dut.g_slot[i].g_link.u_slot.u_oq.wb_push !== 1'b1);
          entry = dut.g_slot[i].g_link.u_slot.u_oq.wb_tent[9:0];
          @(negedge dut.clk_core);
          dut.g_slot[i].g_link.u_slot.u_oq.u_write_buffer.memory[entry][5] =
            ~dut.g_slot[i].g_link.u_slot.u_oq.u_write_buffer.memory[entry][5];
          dut.g_slot[i].g_link.u_slot.u_oq.u_mask_ram.memory[entry][2] =
            ~dut.g_slot[i].g_link.u_slot.u_oq.u_mask_ram.memory[entry][2];
          upsets_planted++;
          $display("%0t ns: TOP: upsets planted in data and mask of write-buffer entry %0d of slot %0d",
                   longint'($realtime / 1000.0), entry, i);
        end
      end

      initial begin
        logic [9:0] entry;
        #1;
        if (upset_double_slot == i) begin
          do @(negedge dut.clk_core); while (dut.g_slot[i].g_link.u_slot.u_oq.wb_push !== 1'b1);
          entry = dut.g_slot[i].g_link.u_slot.u_oq.wb_tent[9:0];
          @(negedge dut.clk_core);
          dut.g_slot[i].g_link.u_slot.u_oq.u_write_buffer.memory[entry][6:5] =
            ~dut.g_slot[i].g_link.u_slot.u_oq.u_write_buffer.memory[entry][6:5];
          dut.g_slot[i].g_link.u_slot.u_oq.u_mask_ram.memory[entry][3:2] =
            ~dut.g_slot[i].g_link.u_slot.u_oq.u_mask_ram.memory[entry][3:2];
          upsets_planted++;
          $display("%0t ns: TOP: double upsets planted in data and mask of write-buffer entry %0d of slot %0d",
                   longint'($realtime / 1000.0), entry, i);
        end
      end

      // The entry is flipped half a write clock after the edge that moves the
      // pointer past it. The reader sees that pointer only two of its own
      // edges later, so it has not fetched the entry yet.
      initial begin
        logic [9:0] entry;
        #1;
        if (upset_fifo_slot == i) begin
          do @(negedge dut.g_slot[i].g_link.u_link.u_rx_fifo.wr_clk);
          while (dut.g_slot[i].g_link.u_link.u_rx_fifo.wr_push !== 1'b1);
          entry = dut.g_slot[i].g_link.u_link.u_rx_fifo.wr_bin[9:0];
          @(posedge dut.g_slot[i].g_link.u_link.u_rx_fifo.wr_clk);
          @(negedge dut.g_slot[i].g_link.u_link.u_rx_fifo.wr_clk);
          dut.g_slot[i].g_link.u_link.u_rx_fifo.mem[entry][4] =
            ~dut.g_slot[i].g_link.u_link.u_rx_fifo.mem[entry][4];
          upsets_planted++;
          $display("%0t ns: TOP: upset planted in receive FIFO entry %0d of link %0d",
                   longint'($realtime / 1000.0), entry, i);
        end
      end

      initial begin
        logic [9:0] entry;
        #1;
        if (upset_fifo_slot == i) begin
          do @(negedge dut.g_slot[i].g_link.u_link.u_tx_fifo.wr_clk);
          while (dut.g_slot[i].g_link.u_link.u_tx_fifo.wr_push !== 1'b1);
          entry = dut.g_slot[i].g_link.u_link.u_tx_fifo.wr_bin[9:0];
          @(posedge dut.g_slot[i].g_link.u_link.u_tx_fifo.wr_clk);
          @(negedge dut.g_slot[i].g_link.u_link.u_tx_fifo.wr_clk);
          dut.g_slot[i].g_link.u_link.u_tx_fifo.mem[entry][11] =
            ~dut.g_slot[i].g_link.u_link.u_tx_fifo.mem[entry][11];
          upsets_planted++;
          $display("%0t ns: TOP: upset planted in transmit FIFO entry %0d of link %0d",
                   longint'($realtime / 1000.0), entry, i);
        end
      end
    end else begin : read_buffer
      initial begin
        logic [3:0] entry;
        #1;
        if (upset_slot >= 0) begin
          do @(negedge dut.clk_core); while (dut.g_slot[i].g_downlink.u_dl.u_dma.rr_hold_valid !== 1'b1);
          entry = dut.g_slot[i].g_downlink.u_dl.u_dma.buffer_write;
          @(negedge dut.clk_core);
          dut.g_slot[i].g_downlink.u_dl.u_dma.buffer[entry][17] =
            ~dut.g_slot[i].g_downlink.u_dl.u_dma.buffer[entry][17];
          upsets_planted++;
          $display("%0t ns: TOP: upset planted in read-buffer entry %0d of downlink %0d",
                   longint'($realtime / 1000.0), entry, i - 6);
        end
      end

      initial begin
        logic [9:0] entry;
        #1;
        if (upset_fifo_slot >= 0) begin
          do @(negedge dut.g_slot[i].g_downlink.u_dl.u_fifo.wr_clk);
          while (dut.g_slot[i].g_downlink.u_dl.u_fifo.wr_push !== 1'b1);
          entry = dut.g_slot[i].g_downlink.u_dl.u_fifo.wr_bin[9:0];
          @(posedge dut.g_slot[i].g_downlink.u_dl.u_fifo.wr_clk);
          @(negedge dut.g_slot[i].g_downlink.u_dl.u_fifo.wr_clk);
          dut.g_slot[i].g_downlink.u_dl.u_fifo.mem[entry][2] =
            ~dut.g_slot[i].g_downlink.u_dl.u_fifo.mem[entry][2];
          upsets_planted++;
          $display("%0t ns: TOP: upset planted in frame FIFO entry %0d of downlink %0d",
                   longint'($realtime / 1000.0), entry, i - 6);
        end
      end
    end
  end
`endif

  // UPSETS PER SLOT
  // Every upset that a slot reports is added up here, and the sums must equal
  // the sites planted in that slot. The host adds the same reports, so the
  // two registers check the sum across slots.
  int slot_corrected     [0:LINKS-1];
  int slot_uncorrectable [0:LINKS-1];
  int most_in_one_cycle = 0;

  initial
    for (int s = 0; s < LINKS; s++) begin
      slot_corrected[s]     = 0;
      slot_uncorrectable[s] = 0;
    end

`ifndef SWB_NETLIST
  always @(negedge dut.clk_core) begin : upset_sum
    int cycle_total;
    cycle_total = 0;
    for (int s = 0; s < LINKS; s++) begin
      slot_corrected[s]     += int'(dut.slot_buffer_corrected[4*s +: 4]);
      slot_uncorrectable[s] += int'(dut.slot_buffer_uncorrectable[4*s +: 4]);
      cycle_total           += int'(dut.slot_buffer_uncorrectable[4*s +: 4]);
    end
    if (cycle_total > most_in_one_cycle) most_in_one_cycle = cycle_total;
  end
`endif

  function automatic int slot_errors();
    int errors, corrected, uncorrectable;
    errors = 0;
    if (upset_slot < 0 && upset_fifo_slot < 0 && upset_double_slot < 0) return 0;
    for (int s = 0; s < LINKS; s++) begin
      corrected     = 0;
      uncorrectable = 0;
      if (VARIANT == "B" && s >= 6) begin
        corrected += upset_slot >= 0 ? 1 : 0;
        corrected += upset_fifo_slot >= 0 ? 1 : 0;
      end else begin
        corrected     += upset_slot == s ? 2 : 0;
        corrected     += upset_fifo_slot == s ? 2 : 0;
        uncorrectable += upset_double_slot == s ? 2 : 0;
      end
      if (slot_corrected[s] != corrected || slot_uncorrectable[s] != uncorrectable) begin
        errors++;
        $display("TOP: ERROR slot %0d reported %0d corrected and %0d uncorrectable upsets, %0d and %0d planted",
                 s, slot_corrected[s], slot_uncorrectable[s], corrected, uncorrectable);
      end
    end
    $display("TOP: upsets reported per slot, corrected %0d %0d %0d %0d %0d %0d %0d %0d, uncorrectable %0d %0d %0d %0d %0d %0d %0d %0d, at most %0d uncorrectable in one cycle",
             slot_corrected[0], slot_corrected[1], slot_corrected[2], slot_corrected[3],
             slot_corrected[4], slot_corrected[5], slot_corrected[6], slot_corrected[7],
             slot_uncorrectable[0], slot_uncorrectable[1], slot_uncorrectable[2],
             slot_uncorrectable[3], slot_uncorrectable[4], slot_uncorrectable[5],
             slot_uncorrectable[6], slot_uncorrectable[7], most_in_one_cycle);
    if (upset_double_slot >= 0 && most_in_one_cycle < 2) begin
      errors++;
      $display("TOP: ERROR the double upsets were not reported in one cycle");
    end
    return errors;
  endfunction

  // SPACEWIRE NODES AND DOWNLINK RECEIVERS
  // In variant B slots 6 and 7 carry downlinks, so their pins go to an HDLC
  // receiver that also drives the stop request on link_d_in.
  int      node_errors  [0:LINKS-1];
  bit      node_done    [0:LINKS-1];
  int      node_packets [0:LINKS-1];
  realtime node_last_rx [0:LINKS-1];
  bit      close_request = 1'b0;
  logic [LINKS*32-1:0] all_replies;

  for (genvar i = 0; i < LINKS; i++) begin : link
    if (VARIANT == "B" && i >= 6) begin : downlink
      swb_tb_hdlc_rx #(.INDEX(i - 6)) receiver (
        .line_d(link_d_out[i]), .line_clk(link_s_out[i]), .reset_n(rst_n), .stop(link_d_in[i]),
        .errors(node_errors[i]), .done(node_done[i]), .rx_frames(node_packets[i])
      );
      assign link_s_in[i] = 1'b0;
      always @(receiver.last_rx_time) node_last_rx[i] = receiver.last_rx_time;
      initial begin
        wait (close_request);
        receiver.close_files();
      end
    end else begin : spacewire
      swb_tb_spw_node #(.INDEX(i)) node (
        .d_out(link_d_in[i]), .s_out(link_s_in[i]),
        .d_in(link_d_out[i]), .s_in(link_s_out[i]),
        .seed(seed), .all_replies(all_replies),
        .errors(node_errors[i]), .done(node_done[i]), .rx_packets(node_packets[i])
      );
      always @(node.last_rx_time) node_last_rx[i] = node.last_rx_time;
      initial begin
        wait (close_request);
        node.close_files();
      end
    end
    assign all_replies[32*i +: 32] = node_packets[i];
  end

  // SPI HOST
  int spi_errors;
  bit spi_done;
  int spi_frames;

  swb_tb_spi_host spi (
    .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .seed(seed), .errors(spi_errors), .done(spi_done), .frames(spi_frames),
    .holding(spi_holding), .hold_release(spi_hold_release)
  );

  // SRAMS
  int sram_errors;
  bit flips_done;

  swb_tb_sram sram (
    .sram_clk(sram_clk), .sram_a(sram_a), .sram_dq(sram_dq), .sram_bw_n(sram_bw_n),
    .sram_ce_n(sram_ce_n), .sram_we_n(sram_we_n), .sram_adv(sram_adv), .sram_oe_n(sram_oe_n),
    .check_enable(sram_check_enable), .seed(seed), .errors(sram_errors), .flips_done(flips_done)
  );

  // Timing checks start once the device is out of reset and its clocks run.
  initial begin
    wait (rst_n === 1'b1);
    repeat (64) @(posedge clk_osc);
    sram_check_enable = 1'b1;
  end

  // UNKNOWN OUTPUTS
  // Only a four-state simulator can see X or Z, so this is for Icarus runs.
  int  x_errors = 0;
  bit  x_armed = 1'b0;
  int  x_reports = 0;

  task automatic x_fail(input string what);
    x_errors++;
    if (x_reports < 20) begin
      x_reports++;
      $display("%0t ns: TOP: ERROR %s is unknown after reset", longint'($realtime / 1000.0), what);
    end
  endtask

  task automatic x_check();
    if (!x_armed) return;
    if ((^{sram_clk, sram_ce_n, sram_we_n, sram_adv, sram_oe_n, sram_bw_n}) === 1'bx)
      x_fail("an SRAM control output");
    if ((^{link_d_out, link_s_out}) === 1'bx)
      x_fail("a link output");
    if ((^irq_n) === 1'bx)
      x_fail("irq_n");
    if (spi_cs_n === 1'b0 && (^spi_miso) === 1'bx)
      x_fail("spi_miso while selected");
  endtask

  initial begin
    if (xcheck_from_ns > 0) begin
      #(xcheck_from_ns * 1000.0);
      x_armed = 1'b1;
      x_check();
    end
  end

  always @(sram_clk or sram_ce_n or sram_we_n or sram_adv or sram_oe_n or sram_bw_n or
           link_d_out or link_s_out or irq_n or spi_miso or spi_cs_n)
    x_check();

  // END OF RUN
  // The run ends once every script has finished, run_ns has passed and no
  // link has received anything for quiet_ns. Scripts still running at
  // timeout_ns fail the run.
  int timeouts = 0;

  function automatic bit scripts_done();
    for (int i = 0; i < LINKS; i++)
      if (!node_done[i]) return 1'b0;
    return spi_done && flips_done;
  endfunction

  function automatic realtime last_traffic();
    realtime last;
    last = spi.last_activity;
    for (int i = 0; i < LINKS; i++)
      if (node_last_rx[i] > last) last = node_last_rx[i];
    return last;
  endfunction

  int turnaround_reads = 0;

  initial begin : finish
    int total;
    #1;
    forever begin
      #1e6;
      if (scripts_done() && $realtime >= run_ns * 1000.0 &&
          $realtime - last_traffic() >= quiet_ns * 1000.0)
        break;
      if ($realtime >= timeout_ns * 1000.0) begin
        timeouts++;
        $display("%0t ns: TOP: ERROR time-out, scripts still running:%s",
                 longint'($realtime / 1000.0), pending_scripts());
        break;
      end
    end

    close_request = 1'b1;
    #1;
    spi.close_files();
    sram.finish_files();
    if (copy_fd != 0) $fclose(copy_fd);

`ifndef SWB_NETLIST
    // the controller's own turnaround check, on with +sram_turnaround_check
    turnaround_reads = dut.u_sram.turnaround_reads;
`endif
    if (upsets_planted != upsets_due) begin
      upset_errors++;
      $display("TOP: ERROR %0d of %0d buffer upset sites planted", upsets_planted, upsets_due);
    end
`ifndef SWB_NETLIST
    upset_errors += slot_errors();
`endif
    total = timeouts + spi_errors + sram_errors + x_errors + turnaround_reads + upset_errors
            + copy_reset_errors;
    for (int i = 0; i < LINKS; i++) total += node_errors[i];
    $display("TOP: %0.0f us simulated, %0d SPI frames, packets (downlinks: frames) received per link %0d %0d %0d %0d %0d %0d %0d %0d",
             $realtime / 1e6, spi_frames, node_packets[0], node_packets[1], node_packets[2],
             node_packets[3], node_packets[4], node_packets[5], node_packets[6], node_packets[7]);
    $display("TOP: errors: links %0d %0d %0d %0d %0d %0d %0d %0d, SPI %0d, SRAM %0d, unknown outputs %0d, time-out %0d, reads after a write %0d",
             node_errors[0], node_errors[1], node_errors[2], node_errors[3], node_errors[4],
             node_errors[5], node_errors[6], node_errors[7], spi_errors, sram_errors, x_errors,
             timeouts, turnaround_reads);
    if (total == 0) begin
      $display("PASS swb_tb_top");
      $finish;
    end else begin
      $display("FAIL swb_tb_top: %0d testbench errors", total);
      $fatal(1, "testbench errors");
    end
  end

  function automatic string pending_scripts();
    string text;
    text = "";
    for (int i = 0; i < LINKS; i++)
      if (!node_done[i])
        text = {text, VARIANT == "B" && i >= 6 ? $sformatf(" dl%0d", i - 6) : $sformatf(" link%0d", i)};
    if (!spi_done) text = {text, " spi"};
    if (!flips_done) text = {text, " flips"};
    return text;
  endfunction

endmodule
