LOCATE COMP "fe_e_clk" SITE "AC26";
