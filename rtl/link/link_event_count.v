// Event counter with a Gray-coded output for a two-flop crossing.
`default_nettype none
module link_event_count (
    input  wire       clk,
    input  wire       rst,
    input  wire       event_pulse,
    output reg  [3:0] gray
);

    reg [3:0] count;

    wire [3:0] count_next = count + 4'd1;

    always @(posedge clk or posedge rst)
        if (rst) begin
            count <= 4'd0;
            gray  <= 4'd0;
        end else if (event_pulse) begin
            count <= count_next;
            gray  <= count_next ^ (count_next >> 1);
        end

endmodule
`default_nettype wire
