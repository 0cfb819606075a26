LOCATE COMP "ref_clk_24m" SITE "W3";
