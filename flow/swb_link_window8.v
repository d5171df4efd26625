// Eight copies of flow/swb_link_window.v, one on each link's pins, for timing
// the receive windows and fixing the receive routes of all links together
// (make link-window-all). Each copy sends its received characters back.
module swb_link_window8 (
  input  wire       clk_link,
  input  wire       clk_core,
  input  wire       rst_link,
  input  wire       rst_core,
  input  wire [7:0] link_d_in,
  input  wire [7:0] link_s_in,
  output wire [7:0] link_d_out,
  output wire [7:0] link_s_out
);

  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_link
      swb_link_window u_window (
        .clk_link   (clk_link),
        .clk_core   (clk_core),
        .rst_link   (rst_link),
        .rst_core   (rst_core),
        .link_d_in  (link_d_in[i]),
        .link_s_in  (link_s_in[i]),
        .link_d_out (link_d_out[i]),
        .link_s_out (link_s_out[i])
      );
    end
  endgenerate

endmodule
