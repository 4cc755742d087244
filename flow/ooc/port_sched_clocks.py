ctx.addClock("sys_clk", 67)
ctx.addClock("res_clk", 67)
