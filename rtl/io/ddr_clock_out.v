// Clock forwarded to a pin through an output DDR register.
`default_nettype none
module ddr_clock_out (
    input  wire clk,
    input  wire reset,      // asynchronous, holds the pin low
    output wire pad
);

`ifdef SYNTHESIS

    ODDRX1F forward (
        .SCLK(clk),
        .RST (reset),
        .D0  (1'b1),
        .D1  (1'b0),
        .Q   (pad)
    );

`else

    reg running;

    always @(posedge clk or posedge reset)
        if (reset)
            running <= 1'b0;
        else
            running <= 1'b1;

    assign pad = running & clk;

`endif

endmodule
`default_nettype wire
