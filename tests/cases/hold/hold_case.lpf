LOCATE COMP "clk" SITE "A2";
IOBUF PORT "clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk" 50 MHZ;

LOCATE COMP "d" SITE "E13";
IOBUF PORT "d" IO_TYPE=LVCMOS33;
LOCATE COMP "q" SITE "E14";
IOBUF PORT "q" IO_TYPE=LVCMOS33;
