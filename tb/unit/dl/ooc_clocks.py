ctx.addClock("clk", 120)
ctx.addClock("clk_link", 133)
