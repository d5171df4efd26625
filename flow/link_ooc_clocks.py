ctx.addClock("clk_link", 133)
ctx.addClock("clk_rx", 133)
ctx.addClock("clk_core", 120)
