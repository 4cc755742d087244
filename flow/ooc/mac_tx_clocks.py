ctx.addClock("tx_clk", 167)
ctx.addClock("tx_clk90", 167)
ctx.addClock("sys_clk", 67)
