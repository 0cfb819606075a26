LOCATE COMP "flash_mosi" SITE "AB1";
