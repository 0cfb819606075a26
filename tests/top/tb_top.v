// Top-level testbench wrapper with the board's SDRAM and flash pins closed inside.
`default_nettype none
module tb_top (
    // FRONT-END BOARDS
    input  wire        fe_a_clk,
    input  wire        fe_a_lane0,
    input  wire        fe_a_lane1,
    output wire        fe_a_sclk,
    output wire        fe_a_sync,
    input  wire        fe_b_clk,
    input  wire        fe_b_lane0,
    input  wire        fe_b_lane1,
    output wire        fe_b_sclk,
    output wire        fe_b_sync,
    input  wire        fe_c_clk,
    input  wire        fe_c_lane0,
    input  wire        fe_c_lane1,
    output wire        fe_c_sclk,
    output wire        fe_c_sync,
    input  wire        fe_d_clk,
    input  wire        fe_d_lane0,
    input  wire        fe_d_lane1,
    output wire        fe_d_sclk,
    output wire        fe_d_sync,

    // REFERENCES
    input  wire        ref_clk_24m,
    input  wire        eth_clk_25m,

    // RGMII PHY
    input  wire        rgmii_rxc,
    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,
    output wire        rgmii_txc,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,
    output wire        mdc,
    inout  wire        mdio,
    output wire        phy_reset_n,

    // BOARD
    input  wire        pps_in,
    input  wire        reset_n,
    output wire [3:0]  led,
    output wire        programn_out,
    inout  wire [3:0]  spare,

    // SIMULATION CLOCKS
    input  wire        sim_clk_dsp,
    input  wire        sim_sdram_clk_shifted,
    input  wire        sim_eth_tx_clk,
    input  wire        sim_eth_txc_clk,
    input  wire        sim_pll_a_locked,
    input  wire        sim_pll_b_locked
);

    // SDRAM PINS
    wire        sdram_clk;
    wire        sdram_cke;
    wire        sdram_cs_n;
    wire        sdram_ras_n;
    wire        sdram_cas_n;
    wire        sdram_we_n;
    wire [1:0]  sdram_ba;
    wire [12:0] sdram_a;
    wire [1:0]  sdram_dqm;
    wire [15:0] sdram_dq;

    // FLASH PINS
    wire flash_cs_n;
    wire flash_mosi;
    wire flash_miso;
    wire flash_wp_n;
    wire flash_hold_n;
    wire flash_sck;                 // CCLK, driven through USRMCLK

    mbes_top dut (
        .fe_a_clk             (fe_a_clk),
        .fe_a_lane0           (fe_a_lane0),
        .fe_a_lane1           (fe_a_lane1),
        .fe_a_sclk            (fe_a_sclk),
        .fe_a_sync            (fe_a_sync),
        .fe_b_clk             (fe_b_clk),
        .fe_b_lane0           (fe_b_lane0),
        .fe_b_lane1           (fe_b_lane1),
        .fe_b_sclk            (fe_b_sclk),
        .fe_b_sync            (fe_b_sync),
        .fe_c_clk             (fe_c_clk),
        .fe_c_lane0           (fe_c_lane0),
        .fe_c_lane1           (fe_c_lane1),
        .fe_c_sclk            (fe_c_sclk),
        .fe_c_sync            (fe_c_sync),
        .fe_d_clk             (fe_d_clk),
        .fe_d_lane0           (fe_d_lane0),
        .fe_d_lane1           (fe_d_lane1),
        .fe_d_sclk            (fe_d_sclk),
        .fe_d_sync            (fe_d_sync),
        .ref_clk_24m          (ref_clk_24m),
        .eth_clk_25m          (eth_clk_25m),
        .rgmii_rxc            (rgmii_rxc),
        .rgmii_rx_ctl         (rgmii_rx_ctl),
        .rgmii_rxd            (rgmii_rxd),
        .rgmii_txc            (rgmii_txc),
        .rgmii_tx_ctl         (rgmii_tx_ctl),
        .rgmii_txd            (rgmii_txd),
        .mdc                  (mdc),
        .mdio                 (mdio),
        .phy_reset_n          (phy_reset_n),
        .sdram_clk            (sdram_clk),
        .sdram_cke            (sdram_cke),
        .sdram_cs_n           (sdram_cs_n),
        .sdram_ras_n          (sdram_ras_n),
        .sdram_cas_n          (sdram_cas_n),
        .sdram_we_n           (sdram_we_n),
        .sdram_ba             (sdram_ba),
        .sdram_a              (sdram_a),
        .sdram_dqm            (sdram_dqm),
        .sdram_dq             (sdram_dq),
        .pps_in               (pps_in),
        .reset_n              (reset_n),
        .led                  (led),
        .programn_out         (programn_out),
        .spare                (spare),
        .flash_cs_n           (flash_cs_n),
        .flash_mosi           (flash_mosi),
        .flash_miso           (flash_miso),
        .flash_wp_n           (flash_wp_n),
        .flash_hold_n         (flash_hold_n)
`ifndef NETLIST
        ,
        .sim_clk_dsp          (sim_clk_dsp),
        .sim_sdram_clk_shifted(sim_sdram_clk_shifted),
        .sim_eth_tx_clk       (sim_eth_tx_clk),
        .sim_eth_txc_clk      (sim_eth_txc_clk),
        .sim_pll_a_locked     (sim_pll_a_locked),
        .sim_pll_b_locked     (sim_pll_b_locked),
        .sim_flash_sck        (flash_sck)
`endif
    );

`ifdef NETLIST
    // The netlist has no simulation ports. Its PLL stand-ins read the sim_ clocks by name, and the
    // flash clock comes from the USRMCLK model.
    assign flash_sck = dut.flash_clock.cclk;
`endif

    // SDRAM
    sdram_model memory (
        .clk  (sdram_clk),
        .cke  (sdram_cke),
        .cs_n (sdram_cs_n),
        .ras_n(sdram_ras_n),
        .cas_n(sdram_cas_n),
        .we_n (sdram_we_n),
        .ba   (sdram_ba),
        .a    (sdram_a),
        .dqm  (sdram_dqm),
        .dq   (sdram_dq)
    );

    // CONFIGURATION FLASH
    // The golden region starts with a known pattern, so a read-back shows it untouched.
    spi_flash_model #(
        .GOLDEN_PATTERN(1)
    ) flash (
        .sck   (flash_sck),
        .cs_n  (flash_cs_n),
        .mosi  (flash_mosi),
        .miso  (flash_miso),
        .wp_n  (flash_wp_n),
        .hold_n(flash_hold_n)
    );

endmodule
`default_nettype wire
