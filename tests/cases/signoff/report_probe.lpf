LOCATE COMP "clk" SITE "F2";
LOCATE COMP "d" SITE "G2";
LOCATE COMP "q" SITE "H2";
IOBUF PORT "clk" IO_TYPE=LVCMOS25;
IOBUF PORT "d" IO_TYPE=LVCMOS25;
IOBUF PORT "q" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk" 50 MHZ;
