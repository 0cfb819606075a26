// Pad-cell test top: every top-level port on its real cell, with just enough logic to keep each one.
`default_nettype none
module io_only_top (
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

    input  wire        ref_clk_24m,
    input  wire        eth_clk_25m,

    input  wire        rgmii_rxc,
    input  wire        rgmii_rx_ctl,
    input  wire [3:0]  rgmii_rxd,
    output wire        rgmii_txc,
    output wire        rgmii_tx_ctl,
    output wire [3:0]  rgmii_txd,
    output wire        mdc,
    inout  wire        mdio,
    output wire        phy_reset_n,

    output wire        sdram_clk,
    output wire        sdram_cke,
    output wire        sdram_cs_n,
    output wire        sdram_ras_n,
    output wire        sdram_cas_n,
    output wire        sdram_we_n,
    output wire [1:0]  sdram_ba,
    output wire [12:0] sdram_a,
    output wire [1:0]  sdram_dqm,
    inout  wire [15:0] sdram_dq,

    input  wire        pps_in,
    input  wire        reset_n,
    output wire [3:0]  led,
    output wire        programn_out,
    inout  wire [3:0]  spare,

    output wire        flash_cs_n,
    inout  wire        flash_mosi,
    inout  wire        flash_miso,
    inout  wire        flash_wp_n,
    inout  wire        flash_hold_n
);

    // CLOCKS AND RESETS

    wire clk_dsp;
    wire sdram_clk_shifted;
    wire dsp_locked;
    wire eth_tx_clk;
    wire eth_txc_clk;
    wire eth_locked;

    mbes_clocks clocks (
        .ref_clk_24m      (ref_clk_24m),
        .eth_clk_25m      (eth_clk_25m),
        .clk_dsp          (clk_dsp),
        .sdram_clk_shifted(sdram_clk_shifted),
        .dsp_locked       (dsp_locked),
        .eth_tx_clk       (eth_tx_clk),
        .eth_txc_clk      (eth_txc_clk),
        .eth_locked       (eth_locked)
    );

    wire dsp_reset;
    wire eth_tx_reset;
    wire eth_rx_reset;

    reset_sync dsp_reset_sync (
        .clk    (clk_dsp),
        .rst_in (!reset_n || !dsp_locked),
        .rst_out(dsp_reset)
    );

    reset_sync eth_tx_reset_sync (
        .clk    (eth_tx_clk),
        .rst_in (dsp_reset || !eth_locked),
        .rst_out(eth_tx_reset)
    );

    wire eth_rx_clk;

    reset_sync eth_rx_reset_sync (
        .clk    (eth_rx_clk),
        .rst_in (dsp_reset),
        .rst_out(eth_rx_reset)
    );

    // SAMPLE TIMING

    reg [6:0]  phase;
    reg [15:0] count;

    always @(posedge clk_dsp or posedge dsp_reset)
        if (dsp_reset) begin
            phase <= 7'd0;
            count <= 16'd0;
        end else begin
            phase <= (phase == 7'd79) ? 7'd0 : phase + 7'd1;
            count <= count + 16'd1;
        end

    wire sample_clock = phase < 7'd40;
    wire ping_sync    = count[15] ^ sample_clock;

    // FRONT-END LINKS

    wire [3:0] link_pad_clk   = {fe_d_clk, fe_c_clk, fe_b_clk, fe_a_clk};
    wire [3:0] link_pad_lane0 = {fe_d_lane0, fe_c_lane0, fe_b_lane0, fe_a_lane0};
    wire [3:0] link_pad_lane1 = {fe_d_lane1, fe_c_lane1, fe_b_lane1, fe_a_lane1};
    wire [3:0] link_pad_sclk;
    wire [3:0] link_pad_sync;
    wire [3:0] link_ready;
    reg  [3:0] link_parity;

    assign {fe_d_sclk, fe_c_sclk, fe_b_sclk, fe_a_sclk} = link_pad_sclk;
    assign {fe_d_sync, fe_c_sync, fe_b_sync, fe_a_sync} = link_pad_sync;

    genvar board;
    generate
        for (board = 0; board < 4; board = board + 1) begin : link
            wire       link_clk;
            wire       link_reset;
            wire [3:0] lane0_data;
            wire [3:0] lane1_data;

            link_io cells (
                .control_clk  (clk_dsp),
                .control_reset(dsp_reset),
                .restart      (count[15:14] == 2'd3 && phase == 7'd0 && board == 0),
                .lane0_delay  (count[6:0]),
                .lane1_delay  (count[13:7]),
                .ready        (link_ready[board]),
                .sample_clock (sample_clock),
                .ping_sync    (ping_sync),
                .pad_clk      (link_pad_clk[board]),
                .pad_lane0    (link_pad_lane0[board]),
                .pad_lane1    (link_pad_lane1[board]),
                .pad_sclk     (link_pad_sclk[board]),
                .pad_sync     (link_pad_sync[board]),
                .link_clk     (link_clk),
                .link_reset   (link_reset),
                .lane0_data   (lane0_data),
                .lane1_data   (lane1_data)
            );

            always @(posedge link_clk or posedge link_reset)
                if (link_reset)
                    link_parity[board] <= 1'b0;
                else
                    link_parity[board] <= link_parity[board] ^ (^lane0_data) ^ (^lane1_data);
        end
    endgenerate

    assign led = link_parity ^ link_ready;

    // RGMII

    wire [7:0] rx_data;
    wire       rx_dv;
    wire       rx_er;
    reg        rx_parity;
    reg  [7:0] tx_count;

    rgmii_io ethernet (
        .pad_rxc   (rgmii_rxc),
        .pad_rx_ctl(rgmii_rx_ctl),
        .pad_rxd   (rgmii_rxd),
        .pad_txc   (rgmii_txc),
        .pad_tx_ctl(rgmii_tx_ctl),
        .pad_txd   (rgmii_txd),
        .rx_clk    (eth_rx_clk),
        .rx_reset  (eth_rx_reset),
        .rx_data   (rx_data),
        .rx_dv     (rx_dv),
        .rx_er     (rx_er),
        .tx_clk    (eth_tx_clk),
        .txc_clk   (eth_txc_clk),
        .tx_reset  (eth_tx_reset),
        .tx_data   (tx_count),
        .tx_en     (tx_count[7]),
        .tx_er     (1'b0)
    );

    always @(posedge eth_rx_clk or posedge eth_rx_reset)
        if (eth_rx_reset)
            rx_parity <= 1'b0;
        else
            rx_parity <= rx_parity ^ (^rx_data) ^ rx_dv ^ rx_er;

    always @(posedge eth_tx_clk or posedge eth_tx_reset)
        if (eth_tx_reset)
            tx_count <= 8'd0;
        else
            tx_count <= tx_count + 8'd1;

    assign mdc         = rx_parity;
    assign mdio        = count[3] ? count[2] : 1'bz;
    assign phy_reset_n = !dsp_reset;

    // SDRAM

    reg sdram_parity;

    ddr_clock_out sdram_clock (
        .clk  (sdram_clk_shifted),
        .reset(dsp_reset),
        .pad  (sdram_clk)
    );

    assign {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} = count[4:0];
    assign sdram_ba  = count[6:5];
    assign sdram_a   = count[12:0];
    assign sdram_dqm = count[1:0];
    assign sdram_dq  = count[15] ? count : 16'bz;

    always @(posedge clk_dsp or posedge dsp_reset)
        if (dsp_reset)
            sdram_parity <= 1'b0;
        else
            sdram_parity <= sdram_parity ^ (^sdram_dq) ^ pps_in ^ mdio;

    // STATUS, SPARES AND FLASH

    assign programn_out = !(sdram_parity && count == 16'hffff);
    assign spare        = count[14] ? {count[3:1], sdram_parity} : 4'bz;

    USRMCLK flash_clock (
        .USRMCLKI (count[1]),
        .USRMCLKTS(1'b0)
    );

    assign flash_cs_n   = count[5];
    assign flash_mosi   = count[6] ? count[2] : 1'bz;
    assign flash_miso   = count[7] ? count[3] : 1'bz;
    assign flash_wp_n   = count[8] ? ^spare : 1'bz;
    assign flash_hold_n = count[9] ? ^{flash_mosi, flash_miso} : 1'bz;

endmodule
`default_nettype wire
