// Four-state run of the whole image that flags an unknown value on a control output after reset.
`timescale 1ns / 1ps
`default_nettype none
module fourstate_tb;

    parameter REQUEST_FILE = "request.hex";
    parameter integer REQUEST_BYTES = 0;
    parameter real RUN_US = 300.0;

    // CLOCKS AND BOARD INPUTS

    reg ref_clk_24m = 1'b0;
    reg eth_clk_25m = 1'b0;
    reg rgmii_rxc   = 1'b0;
    reg fe_clk      = 1'b0;
    reg reset_n     = 1'b0;
    reg pps_in      = 1'b0;

    always #20.833 ref_clk_24m = ~ref_clk_24m;
    always #20.002 eth_clk_25m = ~eth_clk_25m;     // 50 ppm slow
    always #3.9997 rgmii_rxc   = ~rgmii_rxc;        // 75 ppm fast
    always #2.604  fe_clk      = ~fe_clk;

    initial begin
        #2000 reset_n = 1'b1;
        #20000 pps_in = 1'b1;
        #20000 pps_in = 1'b0;
    end

    // RGMII RECEIVE
    // Each nibble is set a quarter period before the edge that takes it, as in delay mode.

    reg [7:0] request [0:2047];
    reg       rx_ctl = 1'b0;
    reg [3:0] rxd    = 4'd0;
    integer   rx_index = -1;

    initial begin
        if (REQUEST_BYTES > 0)
            $readmemh(REQUEST_FILE, request, 0, REQUEST_BYTES - 1);
        #10000 @(posedge rgmii_rxc);
        #3 rx_index = 0;
    end

    always @(negedge rgmii_rxc) begin
        #2;
        if (rx_index >= 0 && rx_index < REQUEST_BYTES) begin
            rx_ctl <= 1'b1;
            rxd    <= request[rx_index][3:0];
        end else begin
            rx_ctl <= 1'b0;
            rxd    <= 4'd0;
        end
    end

    always @(posedge rgmii_rxc) begin
        #2;
        if (rx_index >= 0 && rx_index < REQUEST_BYTES) begin
            rxd      <= request[rx_index][7:4];
            rx_index <= rx_index + 1;
        end
    end

    // IMAGE AND BOARD

    wire       fe_a_sclk, fe_a_sync, fe_b_sclk, fe_b_sync, fe_c_sclk, fe_c_sync, fe_d_sclk, fe_d_sync;
    wire       rgmii_txc, rgmii_tx_ctl, mdc, phy_reset_n, programn_out;
    wire [3:0] rgmii_txd;
    wire [3:0] led;
    wire       mdio;
    wire [3:0] spare;

    wire        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    wire [1:0]  sdram_ba;
    wire [12:0] sdram_a;
    wire [1:0]  sdram_dqm;
    wire [15:0] sdram_dq;

    wire flash_cs_n, flash_mosi, flash_miso, flash_wp_n, flash_hold_n;

    pullup (mdio);

    mbes_top dut (
        .fe_a_clk    (fe_clk),
        .fe_a_lane0  (1'b0),
        .fe_a_lane1  (1'b0),
        .fe_a_sclk   (fe_a_sclk),
        .fe_a_sync   (fe_a_sync),
        .fe_b_clk    (fe_clk),
        .fe_b_lane0  (1'b0),
        .fe_b_lane1  (1'b0),
        .fe_b_sclk   (fe_b_sclk),
        .fe_b_sync   (fe_b_sync),
        .fe_c_clk    (fe_clk),
        .fe_c_lane0  (1'b0),
        .fe_c_lane1  (1'b0),
        .fe_c_sclk   (fe_c_sclk),
        .fe_c_sync   (fe_c_sync),
        .fe_d_clk    (fe_clk),
        .fe_d_lane0  (1'b0),
        .fe_d_lane1  (1'b0),
        .fe_d_sclk   (fe_d_sclk),
        .fe_d_sync   (fe_d_sync),
        .ref_clk_24m (ref_clk_24m),
        .eth_clk_25m (eth_clk_25m),
        .rgmii_rxc   (rgmii_rxc),
        .rgmii_rx_ctl(rx_ctl),
        .rgmii_rxd   (rxd),
        .rgmii_txc   (rgmii_txc),
        .rgmii_tx_ctl(rgmii_tx_ctl),
        .rgmii_txd   (rgmii_txd),
        .mdc         (mdc),
        .mdio        (mdio),
        .phy_reset_n (phy_reset_n),
        .sdram_clk   (sdram_clk),
        .sdram_cke   (sdram_cke),
        .sdram_cs_n  (sdram_cs_n),
        .sdram_ras_n (sdram_ras_n),
        .sdram_cas_n (sdram_cas_n),
        .sdram_we_n  (sdram_we_n),
        .sdram_ba    (sdram_ba),
        .sdram_a     (sdram_a),
        .sdram_dqm   (sdram_dqm),
        .sdram_dq    (sdram_dq),
        .pps_in      (pps_in),
        .reset_n     (reset_n),
        .led         (led),
        .programn_out(programn_out),
        .spare       (spare),
        .flash_cs_n  (flash_cs_n),
        .flash_mosi  (flash_mosi),
        .flash_miso  (flash_miso),
        .flash_wp_n  (flash_wp_n),
        .flash_hold_n(flash_hold_n)
    );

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

    wire flash_sck = dut.flash_clock.cclk;

    spi_flash_model flash (
        .sck   (flash_sck),
        .cs_n  (flash_cs_n),
        .mosi  (flash_mosi),
        .miso  (flash_miso),
        .wp_n  (flash_wp_n),
        .hold_n(flash_hold_n)
    );

    // DOMAIN RESETS
    // A domain is checked from the first edge of its clock after its root reset has ended.

    wire clk_dsp    = dut.clk_dsp;
    wire eth_tx_clk = dut.eth_tx_clk;
    wire txc_clk    = dut.eth_txc_clk;

    reg dsp_running = 1'b0;
    reg tx_running  = 1'b0;

    always @(posedge clk_dsp)
        if (reset_n === 1'b1 && dut.rst_dsp === 1'b0)
            dsp_running <= 1'b1;

    always @(posedge eth_tx_clk)
        if (reset_n === 1'b1 && dut.rst_eth_tx === 1'b0)
            tx_running <= 1'b1;

    // CHECKS

    integer checks   = 0;
    integer unknowns = 0;
    integer tx_bytes = 0;
    integer replies  = 0;

    task check(input [8*24-1:0] name, input value_known);
        begin
            checks = checks + 1;
            if (!value_known) begin
                unknowns = unknowns + 1;
                if (unknowns <= 20)
                    $display("UNKNOWN %0s at %0t ps", name, $time);
            end
        end
    endtask

    // clk_dsp outputs at mid-cycle, after the registers at the pins have moved
    always @(negedge clk_dsp)
        if (dsp_running) begin
            check("fe_sclk", ^{fe_a_sclk, fe_b_sclk, fe_c_sclk, fe_d_sclk} !== 1'bx);
            check("fe_sync", ^{fe_a_sync, fe_b_sync, fe_c_sync, fe_d_sync} !== 1'bx);
            check("sdram_command", ^{sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} !== 1'bx);
            check("sdram_address", ^{sdram_ba, sdram_a} !== 1'bx);
            check("flash_cs_n", ^flash_cs_n !== 1'bx);
            check("flash_sck", ^flash_sck !== 1'bx);
            check("programn_out", ^programn_out !== 1'bx);
            check("phy_reset_n", ^phy_reset_n !== 1'bx);
            check("led", ^led !== 1'bx);
            check("reply_valid", ^dut.reply_valid !== 1'bx);
            if (dut.reply_valid === 1'b1) begin
                check("reply_data", ^{dut.reply_data, dut.reply_last} !== 1'bx);
                replies = replies + 1;
            end
        end

    // The SDRAM clock is shifted, so it is checked at both clk_dsp edges
    always @(clk_dsp)
        if (dsp_running)
            check("sdram_clk", ^sdram_clk !== 1'bx);

    // RGMII transmit pins between their edges, on the 90-degree clock
    always @(txc_clk)
        if (tx_running) begin
            check("rgmii_txc", ^rgmii_txc !== 1'bx);
            check("rgmii_tx_ctl", ^rgmii_tx_ctl !== 1'bx);
            if (rgmii_tx_ctl === 1'b1) begin
                check("rgmii_txd", ^rgmii_txd !== 1'bx);
                tx_bytes = tx_bytes + 1;
            end
        end

    // RESULT
    // A run that never saw a reply or never left reset fails, because it checked nothing useful.

    initial begin
        #(RUN_US * 1000.0);
        $display("fourstate: %0d checks, %0d unknown, %0d reply bytes at the register port, %0d TX nibbles",
                 checks, unknowns, replies, tx_bytes);
        if (!dsp_running || !tx_running)
            $display("FAIL: a domain never left reset");
        else if (replies == 0 || tx_bytes == 0)
            $display("FAIL: no reply to the register read");
        else if (unknowns != 0)
            $display("FAIL: %0d unknown output values", unknowns);
        else
            $display("PASS");
        $finish;
    end

endmodule
`default_nettype wire
