// PPS seconds count, ticks since the last PPS edge and the time stamp of each ping sync.
`default_nettype none
module pps_timer (
    input  wire        clk,
    input  wire        rst,
    input  wire        pps,                 // already synchronized
    input  wire        sync_strobe,
    input  wire        seconds_write,
    input  wire [31:0] seconds_value,
    output reg  [31:0] seconds,
    output reg  [31:0] stamp_seconds,
    output reg  [31:0] stamp_ticks
);

    // Edge detection
    // The synchronizer sits at the PPS pin, so the level is registered here
    // once more before the edge logic. Both levels reset high, so a PPS that
    // is already high when the reset ends is not taken as an edge.
    reg pps_level;
    reg pps_previous;
    always @(posedge clk or posedge rst)
        if (rst) begin
            pps_level    <= 1'b1;
            pps_previous <= 1'b1;
        end else begin
            pps_level    <= pps;
            pps_previous <= pps_level;
        end

    wire pps_edge = pps_level && !pps_previous;

    // Seconds and ticks
    // A host write in the clock of an edge counts as made just before the edge.
    reg  [31:0] ticks;
    wire [31:0] seconds_base = seconds_write ? seconds_value : seconds;
    wire [31:0] seconds_next = pps_edge ? seconds_base + 1'b1 : seconds_base;

    always @(posedge clk or posedge rst)
        if (rst) begin
            seconds <= 32'd0;
            ticks   <= 32'd0;
        end else begin
            seconds <= seconds_next;
            ticks   <= pps_edge ? 32'd1 : ticks + 1'b1;
        end

    // Sync time stamp
    // A sync in the clock of a PPS edge is stamped as tick 0 of the new second.
    always @(posedge clk or posedge rst)
        if (rst) begin
            stamp_seconds <= 32'd0;
            stamp_ticks   <= 32'd0;
        end else if (sync_strobe) begin
            stamp_seconds <= seconds_next;
            stamp_ticks   <= pps_edge ? 32'd0 : ticks;
        end

endmodule
`default_nettype wire
