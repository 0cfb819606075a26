// Processing, SDRAM and Ethernet transmit clocks from the two PLLs.
`default_nettype none
module mbes_clocks #(
    parameter integer SDRAM_CLOCK_PHASE = 210   // degrees after clk_dsp, in steps of 7.5
) (
    input  wire ref_clk_24m,
    input  wire eth_clk_25m,

    output wire clk_dsp,
    output wire sdram_clk_shifted,
    output wire dsp_locked,

    output wire eth_tx_clk,
    output wire eth_txc_clk,
    output wire eth_locked
);

    // DIVIDER SETTINGS

    // PLL A: 24 MHz x 4 x 6 = 576 MHz VCO, 96 MHz out. PLL B: 25 MHz x 5 x 5 = 625 MHz VCO, 125 MHz out.
    localparam integer A_FEEDBACK_DIVIDER = 4;
    localparam integer A_OUTPUT_DIVIDER   = 6;
    localparam integer B_FEEDBACK_DIVIDER = 5;
    localparam integer B_OUTPUT_DIVIDER   = 5;
    localparam integer ETH_TXC_PHASE      = 90;

    // phase steps of an eighth of a VCO period
    localparam integer A_SHIFT_STEPS = (SDRAM_CLOCK_PHASE * A_OUTPUT_DIVIDER * 8 + 180) / 360;
    localparam integer B_SHIFT_STEPS = (ETH_TXC_PHASE * B_OUTPUT_DIVIDER * 8 + 180) / 360;

`ifdef SYNTHESIS

    // CLKOP is the feedback path, so its own phase setting cancels and CLKOS only has to count from
    // it. The CLKOP values are the ones ecppll writes.
    localparam integer A_PRIMARY_CPHASE = 2;
    localparam integer B_PRIMARY_CPHASE = 2;

    wire sdram_clk_pll;
    wire eth_txc_pll;

    // CLOCK BUFFERS
    // The two clocks that reach only I/O registers get their buffers here. nextpnr 0.11 routes the
    // buffers it inserts itself first, and gave these two globals that clk_dsp then lacked, which left
    // clk_dsp with no global network in the bitstream while timing still passed.
    DCCA sdram_clock_buffer (.CLKI(sdram_clk_pll), .CE(1'b1), .CLKO(sdram_clk_shifted));
    DCCA txc_clock_buffer (.CLKI(eth_txc_pll), .CE(1'b1), .CLKO(eth_txc_clk));

    // PLL A

    (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA      ("DISABLED"),
        .INTFB_WAKE      ("DISABLED"),
        .STDBY_ENABLE    ("DISABLED"),
        .DPHASE_SOURCE   ("DISABLED"),
        .OUTDIVIDER_MUXA ("DIVA"),
        .OUTDIVIDER_MUXB ("DIVB"),
        .OUTDIVIDER_MUXC ("DIVC"),
        .OUTDIVIDER_MUXD ("DIVD"),
        .CLKI_DIV        (1),
        .CLKFB_DIV       (A_FEEDBACK_DIVIDER),
        .FEEDBK_PATH     ("CLKOP"),
        .CLKOP_ENABLE    ("ENABLED"),
        .CLKOP_DIV       (A_OUTPUT_DIVIDER),
        .CLKOP_CPHASE    (A_PRIMARY_CPHASE),
        .CLKOP_FPHASE    (0),
        .CLKOS_ENABLE    ("ENABLED"),
        .CLKOS_DIV       (A_OUTPUT_DIVIDER),
        .CLKOS_CPHASE    (A_PRIMARY_CPHASE + A_SHIFT_STEPS / 8),
        .CLKOS_FPHASE    (A_SHIFT_STEPS % 8)
    ) pll_a (
        .CLKI        (ref_clk_24m),
        .CLKFB       (clk_dsp),
        .RST         (1'b0),
        .STDBY       (1'b0),
        .PHASESEL0   (1'b0),
        .PHASESEL1   (1'b0),
        .PHASEDIR    (1'b1),
        .PHASESTEP   (1'b1),
        .PHASELOADREG(1'b1),
        .PLLWAKESYNC (1'b0),
        .ENCLKOP     (1'b0),
        .ENCLKOS     (1'b0),
        .ENCLKOS2    (1'b0),
        .ENCLKOS3    (1'b0),
        .CLKOP       (clk_dsp),
        .CLKOS       (sdram_clk_pll),
        .CLKOS2      (),
        .CLKOS3      (),
        .LOCK        (dsp_locked),
        .INTLOCK     (),
        .REFCLK      (),
        .CLKINTFB    ()
    );

    // PLL B

    (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA      ("DISABLED"),
        .INTFB_WAKE      ("DISABLED"),
        .STDBY_ENABLE    ("DISABLED"),
        .DPHASE_SOURCE   ("DISABLED"),
        .OUTDIVIDER_MUXA ("DIVA"),
        .OUTDIVIDER_MUXB ("DIVB"),
        .OUTDIVIDER_MUXC ("DIVC"),
        .OUTDIVIDER_MUXD ("DIVD"),
        .CLKI_DIV        (1),
        .CLKFB_DIV       (B_FEEDBACK_DIVIDER),
        .FEEDBK_PATH     ("CLKOP"),
        .CLKOP_ENABLE    ("ENABLED"),
        .CLKOP_DIV       (B_OUTPUT_DIVIDER),
        .CLKOP_CPHASE    (B_PRIMARY_CPHASE),
        .CLKOP_FPHASE    (0),
        .CLKOS_ENABLE    ("ENABLED"),
        .CLKOS_DIV       (B_OUTPUT_DIVIDER),
        .CLKOS_CPHASE    (B_PRIMARY_CPHASE + B_SHIFT_STEPS / 8),
        .CLKOS_FPHASE    (B_SHIFT_STEPS % 8)
    ) pll_b (
        .CLKI        (eth_clk_25m),
        .CLKFB       (eth_tx_clk),
        .RST         (1'b0),
        .STDBY       (1'b0),
        .PHASESEL0   (1'b0),
        .PHASESEL1   (1'b0),
        .PHASEDIR    (1'b1),
        .PHASESTEP   (1'b1),
        .PHASELOADREG(1'b1),
        .PLLWAKESYNC (1'b0),
        .ENCLKOP     (1'b0),
        .ENCLKOS     (1'b0),
        .ENCLKOS2    (1'b0),
        .ENCLKOS3    (1'b0),
        .CLKOP       (eth_tx_clk),
        .CLKOS       (eth_txc_pll),
        .CLKOS2      (),
        .CLKOS3      (),
        .LOCK        (eth_locked),
        .INTLOCK     (),
        .REFCLK      (),
        .CLKINTFB    ()
    );

`else

    // PLL MODELS

    mbes_pll_model #(
        .MULTIPLY      (A_FEEDBACK_DIVIDER),
        .SHIFT_EIGHTHS (A_SHIFT_STEPS),
        .OUTPUT_DIVIDER(A_OUTPUT_DIVIDER)
    ) pll_a (
        .reference(ref_clk_24m),
        .primary  (clk_dsp),
        .shifted  (sdram_clk_shifted),
        .locked   (dsp_locked)
    );

    mbes_pll_model #(
        .MULTIPLY      (B_FEEDBACK_DIVIDER),
        .SHIFT_EIGHTHS (B_SHIFT_STEPS),
        .OUTPUT_DIVIDER(B_OUTPUT_DIVIDER)
    ) pll_b (
        .reference(eth_clk_25m),
        .primary  (eth_tx_clk),
        .shifted  (eth_txc_clk),
        .locked   (eth_locked)
    );

`endif

endmodule
`default_nettype wire
