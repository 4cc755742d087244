FREQUENCY PORT "clk" 50 MHZ;

LOCATE COMP "clk" SITE "A2";
IOBUF PORT "clk" IO_TYPE=LVCMOS33;
LOCATE COMP "data_in" SITE "D13";
IOBUF PORT "data_in" IO_TYPE=LVCMOS33;
LOCATE COMP "data_out" SITE "D14";
IOBUF PORT "data_out" IO_TYPE=LVCMOS33;
