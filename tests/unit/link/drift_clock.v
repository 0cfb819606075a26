// Link clock with a slow triangular phase wander and a stop control.
`timescale 1ps / 1ps
`default_nettype none
module drift_clock #(
    parameter integer HALF_PERIOD = 5208
) (
    input  wire        stop,
    input  wire [31:0] start_delay,     // ps before the first edge
    input  wire [31:0] drift_step,      // ps of phase change per cycle
    input  wire [31:0] drift_limit,     // ps of phase excursion either way
    output reg         clk
);

    integer offset;
    integer direction;
    integer adjust;

    initial begin
        clk       = 1'b0;
        offset    = 0;
        direction = 1;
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

            #(HALF_PERIOD) clk = 1'b1;
            #(HALF_PERIOD + adjust) clk = 1'b0;
        end
    end

endmodule
`default_nettype wire
