LOCATE COMP "clk_a" SITE "A12";
IOBUF PORT "clk_a" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk_a" 125 MHZ;
LOCATE COMP "clk_b" SITE "W2";
IOBUF PORT "clk_b" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clk_b" 96 MHZ;
LOCATE COMP "reset_n" SITE "AA23";
IOBUF PORT "reset_n" IO_TYPE=LVCMOS33;
LOCATE COMP "pps_in" SITE "AA22";
IOBUF PORT "pps_in" IO_TYPE=LVCMOS33;
LOCATE COMP "spare[0]" SITE "AD25";
LOCATE COMP "spare[1]" SITE "AF25";
LOCATE COMP "spare[2]" SITE "AE26";
LOCATE COMP "spare[3]" SITE "AD26";
IOBUF PORT "spare[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "spare[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "spare[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "spare[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[0]" SITE "AA24";
LOCATE COMP "led[1]" SITE "AB25";
LOCATE COMP "led[2]" SITE "AA25";
LOCATE COMP "led[3]" SITE "AE25";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33;
