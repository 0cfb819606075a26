// Link clock with a slow triangular phase wander, a stop control and a hold that leaves out edges.
`timescale 1ps / 1ps
`default_nettype none
module drift_clock #(
    parameter integer HALF_PERIOD = 5208
) (
    input  wire        stop,
    input  wire        hold,            // rising edges left out at the receiver, phase kept
    input  wire [31:0] start_delay,     // ps before the first edge
    input  wire [31:0] drift_step,      // ps of phase change per cycle
    input  wire [31:0] drift_limit,     // ps of phase excursion either way
    output reg         clk,             // front-end side, runs through a hold
    output reg         forwarded,       // receiver side
    output reg  [31:0] edges_sent,
    output reg  [31:0] edges_held
);

    integer offset;
    integer direction;
    integer adjust;

    initial begin
        clk        = 1'b0;
        forwarded  = 1'b0;
        edges_sent = 32'd0;
        edges_held = 32'd0;
        offset     = 0;
        direction  = 1;
        #(start_delay);
        forever begin
            if (stop) begin
                wait (!stop);
                #(HALF_PERIOD / 3);
            end

            // wander: the period changes by drift_step so the phase moves, then turns back
            adjust = 0;
            if (drift_step != 0) begin
                if (direction > 0 && offset + $signed(drift_step) > $signed(drift_limit))
                    direction = -1;
                else if (direction < 0 && offset - $signed(drift_step) < -$signed(drift_limit))
                    direction = 1;
                adjust = direction * $signed(drift_step);
                offset = offset + adjust;
            end

            // both outputs change in one step, so the two sides see the same edge
            #(HALF_PERIOD);
            clk = 1'b1;
            if (hold)
                edges_held = edges_held + 32'd1;
            else begin
                forwarded  = 1'b1;
                edges_sent = edges_sent + 32'd1;
            end

            #(HALF_PERIOD + adjust);
            clk       = 1'b0;
            forwarded = 1'b0;
        end
    end

endmodule
`default_nettype wire
