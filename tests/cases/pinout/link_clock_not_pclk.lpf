LOCATE COMP "fe_c_clk" SITE "E23";
