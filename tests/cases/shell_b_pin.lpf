# CLOCKS
FREQUENCY PORT "clk_osc" 25 MHZ;
FREQUENCY PORT "clk_osc_link" 25 MHZ;

# PINS
LOCATE COMP "clk_osc" SITE "A4";
IOBUF PORT "clk_osc" IO_TYPE=LVCMOS25;
LOCATE COMP "clk_osc_link" SITE "H2";
IOBUF PORT "clk_osc_link" IO_TYPE=LVCMOS25;
LOCATE COMP "rst_n" SITE "J20";
IOBUF PORT "rst_n" IO_TYPE=LVCMOS25;
LOCATE COMP "sram_a[0]" SITE "E17";
IOBUF PORT "sram_a[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "sram_a[1]" SITE "F18";
IOBUF PORT "sram_a[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "link_d_out[5]" SITE "N16";
IOBUF PORT "link_d_out[5]" IO_TYPE=LVDS;
LOCATE COMP "link_d_out[6]" SITE "N19";
IOBUF PORT "link_d_out[6]" IO_TYPE=LVDS;
