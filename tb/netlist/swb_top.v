// Parameter shell that puts the synthesized gates of swb_top under the testbench.
module swb_top #(
  parameter VARIANT         = "A",
  parameter INIT_WORDS      = 1 << 20,
  parameter SCRUB_INTERVAL  = 256,
  parameter SRAM_RD_LATENCY = 6,
  parameter SLOT_STAGES     = 2
) (
  input  wire        clk_osc,
  input  wire        clk_osc_link,
  input  wire        rst_n,

  input  wire [7:0]  link_d_in,
  input  wire [7:0]  link_s_in,
  output wire [7:0]  link_d_out,
  output wire [7:0]  link_s_out,

  output wire [1:0]  sram_clk,
  output wire [19:0] sram_a,
  inout  wire [71:0] sram_dq,
  output wire [7:0]  sram_bw_n,
  output wire        sram_ce_n,
  output wire        sram_we_n,
  output wire        sram_adv,
  output wire        sram_oe_n,

  input  wire        spi_sck,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  output wire        irq_n
);

  // The gates were built with fixed parameters, so the testbench must ask for
  // exactly those. NETLIST_VARIANT, NETLIST_INIT_WORDS and
  // NETLIST_SCRUB_INTERVAL come from the synthesis run.
  initial begin
    if (VARIANT != `NETLIST_VARIANT || INIT_WORDS != `NETLIST_INIT_WORDS || SCRUB_INTERVAL != `NETLIST_SCRUB_INTERVAL ||
        SRAM_RD_LATENCY != 6 || SLOT_STAGES != 2) begin
      $display("FAIL swb_top netlist: built for INIT_WORDS %0d, SCRUB_INTERVAL %0d, asked for %0d, %0d",
               `NETLIST_INIT_WORDS, `NETLIST_SCRUB_INTERVAL, INIT_WORDS, SCRUB_INTERVAL);
      $fatal(1);
    end
  end

  swb_top_gates u_gates (
    .clk_osc    (clk_osc),
    .clk_osc_link (clk_osc_link),
    .rst_n      (rst_n),
    .link_d_in  (link_d_in),
    .link_s_in  (link_s_in),
    .link_d_out (link_d_out),
    .link_s_out (link_s_out),
    .sram_clk   (sram_clk),
    .sram_a     (sram_a),
    .sram_dq    (sram_dq),
    .sram_bw_n  (sram_bw_n),
    .sram_ce_n  (sram_ce_n),
    .sram_we_n  (sram_we_n),
    .sram_adv   (sram_adv),
    .sram_oe_n  (sram_oe_n),
    .spi_sck    (spi_sck),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .irq_n      (irq_n)
  );

endmodule
