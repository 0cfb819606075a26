BANK 1 VCCIO 2.5 V;
