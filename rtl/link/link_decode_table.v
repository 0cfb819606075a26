// 8b/10b decode table for both lanes of one link in a dual-port block RAM.
`default_nettype none
module link_decode_table (
    input  wire        clk,
    input  wire [9:0]  address0,
    input  wire [9:0]  address1,
    output reg  [12:0] entry0,
    output reg  [12:0] entry1
);

    reg [12:0] decode_table [0:1023];

    initial begin
`include "decode_8b10b.vh"
    end

    reg [12:0] read0;
    reg [12:0] read1;

    // registered read, then the block RAM output register
    always @(posedge clk) begin
        read0  <= decode_table[address0];
        read1  <= decode_table[address1];
        entry0 <= read0;
        entry1 <= read1;
    end

endmodule
`default_nettype wire
