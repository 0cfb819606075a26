# DEVICE CONFIGURATION

SYSCONFIG CONFIG_IOVOLTAGE=3.3;

# BANK VOLTAGES

BANK 0 VCCIO 2.5 V;
BANK 1 VCCIO 3.3 V;
BANK 2 VCCIO 2.5 V;
BANK 3 VCCIO 2.5 V;
BANK 4 VCCIO 3.3 V;
BANK 6 VCCIO 2.5 V;
BANK 7 VCCIO 2.5 V;
BANK 8 VCCIO 3.3 V;

# FRONT-END LINKS, LEFT SIDE

# Boards A and B both receive in bank 7, so their edge clocks take the bank's ECLK0 and ECLK1 and
# their dividers take CLKDIV L0 and L1. In separate banks nextpnr puts both on ECLK0 and fails.
LOCATE COMP "fe_a_clk" SITE "N6";
IOBUF PORT "fe_a_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "fe_a_clk" 192 MHZ;
LOCATE COMP "fe_a_lane0" SITE "M6";
IOBUF PORT "fe_a_lane0" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_a_lane1" SITE "H4";
IOBUF PORT "fe_a_lane1" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_a_sclk" SITE "F5";
IOBUF PORT "fe_a_sclk" IO_TYPE=LVDS;
LOCATE COMP "fe_a_sync" SITE "F2";
IOBUF PORT "fe_a_sync" IO_TYPE=LVDS;

LOCATE COMP "fe_b_clk" SITE "K4";
IOBUF PORT "fe_b_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "fe_b_clk" 192 MHZ;
LOCATE COMP "fe_b_lane0" SITE "K5";
IOBUF PORT "fe_b_lane0" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_b_lane1" SITE "J6";
IOBUF PORT "fe_b_lane1" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_b_sclk" SITE "L2";
IOBUF PORT "fe_b_sclk" IO_TYPE=LVDS;
LOCATE COMP "fe_b_sync" SITE "N1";
IOBUF PORT "fe_b_sync" IO_TYPE=LVDS;

# FRONT-END LINKS, RIGHT SIDE

# Boards C and D both receive in bank 2, for the same reason as A and B.
LOCATE COMP "fe_c_clk" SITE "N21";
IOBUF PORT "fe_c_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "fe_c_clk" 192 MHZ;
LOCATE COMP "fe_c_lane0" SITE "M21";
IOBUF PORT "fe_c_lane0" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_c_lane1" SITE "H23";
IOBUF PORT "fe_c_lane1" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_c_sclk" SITE "F22";
IOBUF PORT "fe_c_sclk" IO_TYPE=LVDS;
LOCATE COMP "fe_c_sync" SITE "F25";
IOBUF PORT "fe_c_sync" IO_TYPE=LVDS;

LOCATE COMP "fe_d_clk" SITE "K23";
IOBUF PORT "fe_d_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "fe_d_clk" 192 MHZ;
LOCATE COMP "fe_d_lane0" SITE "K22";
IOBUF PORT "fe_d_lane0" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_d_lane1" SITE "J21";
IOBUF PORT "fe_d_lane1" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "fe_d_sclk" SITE "L25";
IOBUF PORT "fe_d_sclk" IO_TYPE=LVDS;
LOCATE COMP "fe_d_sync" SITE "N26";
IOBUF PORT "fe_d_sync" IO_TYPE=LVDS;

# REFERENCE CLOCKS

LOCATE COMP "ref_clk_24m" SITE "W2";
IOBUF PORT "ref_clk_24m" IO_TYPE=LVCMOS25;
FREQUENCY PORT "ref_clk_24m" 24 MHZ;

LOCATE COMP "eth_clk_25m" SITE "A2";
IOBUF PORT "eth_clk_25m" IO_TYPE=LVCMOS25;
FREQUENCY PORT "eth_clk_25m" 25 MHZ;

# RGMII RECEIVE

LOCATE COMP "rgmii_rxc" SITE "A12";
IOBUF PORT "rgmii_rxc" IO_TYPE=LVCMOS25;
FREQUENCY PORT "rgmii_rxc" 125 MHZ;
LOCATE COMP "rgmii_rx_ctl" SITE "A13";
IOBUF PORT "rgmii_rx_ctl" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[0]" SITE "D11";
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[1]" SITE "A11";
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[2]" SITE "A10";
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_rxd[3]" SITE "B10";
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS25;

# RGMII TRANSMIT AND MANAGEMENT

LOCATE COMP "rgmii_txc" SITE "C10";
IOBUF PORT "rgmii_txc" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl" SITE "D10";
IOBUF PORT "rgmii_tx_ctl" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[0]" SITE "E10";
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[1]" SITE "C9";
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[2]" SITE "D9";
IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[3]" SITE "D8";
IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

LOCATE COMP "mdc" SITE "E8";
IOBUF PORT "mdc" IO_TYPE=LVCMOS25;
LOCATE COMP "mdio" SITE "C8";
IOBUF PORT "mdio" IO_TYPE=LVCMOS25 PULLMODE=UP;
LOCATE COMP "phy_reset_n" SITE "B8";
IOBUF PORT "phy_reset_n" IO_TYPE=LVCMOS25;

# SDRAM

LOCATE COMP "sdram_dq[0]" SITE "E13";
LOCATE COMP "sdram_dq[1]" SITE "E14";
LOCATE COMP "sdram_dq[2]" SITE "D13";
LOCATE COMP "sdram_dq[3]" SITE "D14";
LOCATE COMP "sdram_dq[4]" SITE "C13";
LOCATE COMP "sdram_dq[5]" SITE "C14";
LOCATE COMP "sdram_dq[6]" SITE "B13";
LOCATE COMP "sdram_dq[7]" SITE "B14";
LOCATE COMP "sdram_dq[8]" SITE "A14";
LOCATE COMP "sdram_dq[9]" SITE "A15";
LOCATE COMP "sdram_dq[10]" SITE "D16";
LOCATE COMP "sdram_dq[11]" SITE "E16";
LOCATE COMP "sdram_dq[12]" SITE "B16";
LOCATE COMP "sdram_dq[13]" SITE "C16";
LOCATE COMP "sdram_dq[14]" SITE "A16";
LOCATE COMP "sdram_dq[15]" SITE "A17";
LOCATE COMP "sdram_dqm[0]" SITE "B17";
LOCATE COMP "sdram_dqm[1]" SITE "C17";
LOCATE COMP "sdram_clk" SITE "D17";
LOCATE COMP "sdram_cke" SITE "E17";
LOCATE COMP "sdram_cs_n" SITE "C18";
LOCATE COMP "sdram_ras_n" SITE "D18";
LOCATE COMP "sdram_cas_n" SITE "E19";
LOCATE COMP "sdram_we_n" SITE "D19";
LOCATE COMP "sdram_ba[0]" SITE "C19";
LOCATE COMP "sdram_ba[1]" SITE "B19";
LOCATE COMP "sdram_a[0]" SITE "A18";
LOCATE COMP "sdram_a[1]" SITE "A19";
LOCATE COMP "sdram_a[2]" SITE "A21";
LOCATE COMP "sdram_a[3]" SITE "A22";
LOCATE COMP "sdram_a[4]" SITE "B21";
LOCATE COMP "sdram_a[5]" SITE "C21";
LOCATE COMP "sdram_a[6]" SITE "D21";
LOCATE COMP "sdram_a[7]" SITE "E21";
LOCATE COMP "sdram_a[8]" SITE "C22";
LOCATE COMP "sdram_a[9]" SITE "D22";
LOCATE COMP "sdram_a[10]" SITE "A23";
LOCATE COMP "sdram_a[11]" SITE "B23";
LOCATE COMP "sdram_a[12]" SITE "A25";

IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dqm[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dqm[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_ba[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_ba[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# TIMING, STATUS AND CONTROL

LOCATE COMP "pps_in" SITE "AA22";
IOBUF PORT "pps_in" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "reset_n" SITE "AA23";
IOBUF PORT "reset_n" IO_TYPE=LVCMOS33 PULLMODE=UP;

# Open drain, so the pin never fights the board's pull-up on PROGRAMN.
LOCATE COMP "programn_out" SITE "AB24";
IOBUF PORT "programn_out" IO_TYPE=LVCMOS33 OPENDRAIN=ON;

LOCATE COMP "led[0]" SITE "AA24";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[1]" SITE "AB25";
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[2]" SITE "AA25";
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[3]" SITE "AE25";
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33;

LOCATE COMP "spare[0]" SITE "AD25";
IOBUF PORT "spare[0]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "spare[1]" SITE "AF25";
IOBUF PORT "spare[1]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "spare[2]" SITE "AE26";
IOBUF PORT "spare[2]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "spare[3]" SITE "AD26";
IOBUF PORT "spare[3]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;

# CONFIGURATION FLASH

# The flash clock is driven through USRMCLK and has no pin here.
LOCATE COMP "flash_cs_n" SITE "AB2";
IOBUF PORT "flash_cs_n" IO_TYPE=LVCMOS33;
LOCATE COMP "flash_mosi" SITE "AE2";
IOBUF PORT "flash_mosi" IO_TYPE=LVCMOS33;
LOCATE COMP "flash_miso" SITE "AD2";
IOBUF PORT "flash_miso" IO_TYPE=LVCMOS33;
LOCATE COMP "flash_wp_n" SITE "AF2";
IOBUF PORT "flash_wp_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "flash_hold_n" SITE "AE1";
IOBUF PORT "flash_hold_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
