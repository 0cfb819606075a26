LOCATE COMP "led[0]" SITE "Z99";
