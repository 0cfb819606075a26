LOCATE COMP "fe_b_clk" SITE "H2";
LOCATE COMP "fe_b_lane0" SITE "K3";
LOCATE COMP "fe_b_lane1" SITE "K1";
