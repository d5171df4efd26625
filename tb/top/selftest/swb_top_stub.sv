`timescale 1ps/1ps

// Quiet stand-in for the bridge, to test the unknown-output check.
module swb_top #(
  parameter VARIANT        = "A",
  parameter INIT_WORDS     = 1024,
  parameter SCRUB_INTERVAL = 256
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

  assign link_d_out = 8'h00;
  assign link_s_out = 8'h00;
  assign sram_clk   = 2'b00;
  assign sram_a     = 20'h0;
  assign sram_bw_n  = 8'hFF;
  assign sram_ce_n  = 1'b1;
  assign sram_we_n  = 1'b1;
  assign sram_adv   = 1'b0;
  assign sram_oe_n  = 1'b1;
  assign spi_miso   = 1'b0;
`ifdef STUB_UNKNOWN
  assign irq_n      = 1'bx;
`else
  assign irq_n      = 1'b1;
`endif

endmodule
