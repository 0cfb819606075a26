LOCATE COMP "fe_a_sclk" SITE "H5";
