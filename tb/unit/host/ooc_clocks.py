ctx.addClock("clk", 120)
ctx.addClock("spi_sck", 27)
