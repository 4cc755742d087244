ctx.addClock("sdram_clk", 133)
ctx.addClock("sys_clk", 67)
ctx.addClock("res_clk", 67)
ctx.addClock("usb_clk", 80)
