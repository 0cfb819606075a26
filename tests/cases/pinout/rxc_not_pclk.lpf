LOCATE COMP "rgmii_rxc" SITE "B4";
