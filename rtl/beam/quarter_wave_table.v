// Sine quarter table with two registered read ports.
`default_nettype none
module quarter_wave_table (
    input  wire        clk,
    input  wire [9:0]  address_a,
    input  wire [9:0]  address_b,
    output reg  [17:0] data_a,      // two clocks after the address
    output reg  [17:0] data_b
);

    reg [17:0] sine_quarter [0:1023];

    initial begin
`include "quarter_wave.vh"
    end

    // EBR read then output register
    reg [17:0] read_a;
    reg [17:0] read_b;
    always @(posedge clk) begin
        read_a <= sine_quarter[address_a];
        read_b <= sine_quarter[address_b];
        data_a <= read_a;
        data_b <= read_b;
    end

endmodule
`default_nettype wire
