LOCATE COMP "fe_a_lane0" SITE "B4";
