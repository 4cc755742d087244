ctx.addClock("rx_clk", 167)
ctx.addClock("sys_clk", 67)
