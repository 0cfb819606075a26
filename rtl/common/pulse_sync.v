// Single-cycle pulse crossing through a toggle and a two-flop synchronizer.
`default_nettype none
module pulse_sync (
    input  wire source_clk,
    input  wire source_rst,
    input  wire source_pulse,
    input  wire dest_clk,
    input  wire dest_rst,
    output wire dest_pulse
);

    // Pulses closer than three destination clocks apart merge
    reg toggle;
    always @(posedge source_clk or posedge source_rst)
        if (source_rst)
            toggle <= 1'b0;
        else if (source_pulse)
            toggle <= ~toggle;

    wire toggle_synced;
    sync_bit sync (
        .clk (dest_clk),
        .rst (dest_rst),
        .in  (toggle),
        .out (toggle_synced)
    );

    reg toggle_seen;
    always @(posedge dest_clk or posedge dest_rst)
        if (dest_rst)
            toggle_seen <= 1'b0;
        else
            toggle_seen <= toggle_synced;

    assign dest_pulse = toggle_synced ^ toggle_seen;

endmodule
`default_nettype wire
