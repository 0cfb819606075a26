BANK 7 VCCIO 2.5 V;
LOCATE COMP "fe_a_clk" SITE "N6";
IOBUF PORT "fe_a_clk" IO_TYPE=LVDS;
FREQUENCY PORT "fe_a_clk" 192 MHZ;
