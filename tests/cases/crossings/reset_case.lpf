FREQUENCY PORT "clk_a" 100 MHZ;
FREQUENCY PORT "clk_b" 62.5 MHZ;

LOCATE COMP "clk_a" SITE "A2";
IOBUF PORT "clk_a" IO_TYPE=LVCMOS33;
LOCATE COMP "clk_b" SITE "B4";
IOBUF PORT "clk_b" IO_TYPE=LVCMOS33;
LOCATE COMP "rst_a_in" SITE "E13";
IOBUF PORT "rst_a_in" IO_TYPE=LVCMOS33;
LOCATE COMP "rst_b_in" SITE "E14";
IOBUF PORT "rst_b_in" IO_TYPE=LVCMOS33;
LOCATE COMP "data_in[0]" SITE "D13";
IOBUF PORT "data_in[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "data_in[1]" SITE "D14";
IOBUF PORT "data_in[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "data_in[2]" SITE "C13";
IOBUF PORT "data_in[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "data_in[3]" SITE "C14";
IOBUF PORT "data_in[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "data_in[4]" SITE "B13";
IOBUF PORT "data_in[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "data_in[5]" SITE "B14";
IOBUF PORT "data_in[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "data_in[6]" SITE "A14";
IOBUF PORT "data_in[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "data_in[7]" SITE "A15";
IOBUF PORT "data_in[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "data_out[0]" SITE "D16";
IOBUF PORT "data_out[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "data_out[1]" SITE "E16";
IOBUF PORT "data_out[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "data_out[2]" SITE "B16";
IOBUF PORT "data_out[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "data_out[3]" SITE "C16";
IOBUF PORT "data_out[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "data_out[4]" SITE "A16";
IOBUF PORT "data_out[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "data_out[5]" SITE "A17";
IOBUF PORT "data_out[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "data_out[6]" SITE "B17";
IOBUF PORT "data_out[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "data_out[7]" SITE "C17";
IOBUF PORT "data_out[7]" IO_TYPE=LVCMOS33;
