// Reset synchronizer: asserts at once, releases on the third clock edge.
`default_nettype none
// Kept as its own module, so that the copies of a reset tree are not merged
(* keep_hierarchy *)
module reset_sync (
    input  wire clk,
    input  wire rst_in,     // asynchronous, active high
    output wire rst_out
);

    (* async_reg = "true" *) reg [2:0] stages;

    always @(posedge clk or posedge rst_in)
        if (rst_in)
            stages <= 3'b111;
        else
            stages <= {stages[1:0], 1'b0};

    assign rst_out = stages[2];

endmodule
`default_nettype wire
