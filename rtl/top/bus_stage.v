// Registered copy of the element bus for one sector.
`default_nettype none
// Kept as its own module, so that the four sectors' copies are not merged
(* keep_hierarchy *)
module bus_stage (
    input  wire        clk,
    input  wire        rst,
    input  wire        in_valid,
    input  wire [5:0]  in_slot,
    input  wire [15:0] in_data0,
    input  wire [15:0] in_data1,
    input  wire [11:0] in_sample_mod,
    output reg         out_valid,
    output reg  [5:0]  out_slot,
    output reg  [15:0] out_data0,
    output reg  [15:0] out_data1,
    output reg  [11:0] out_sample_mod
);

    always @(posedge clk or posedge rst)
        if (rst)
            out_valid <= 1'b0;
        else
            out_valid <= in_valid;

    always @(posedge clk) begin
        out_slot       <= in_slot;
        out_data0      <= in_data0;
        out_data1      <= in_data1;
        out_sample_mod <= in_sample_mod;
    end

endmodule
`default_nettype wire
