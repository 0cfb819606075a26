LOCATE COMP "fe_a_clk" AT "N6";
