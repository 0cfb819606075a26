LOCATE COMP "ref_clk_24m" SITE "M1";
