// Sliding count of bad frames over the last 64 frames of one lane.
`default_nettype none
module link_error_window (
    input  wire       clk,
    input  wire       rst,
    input  wire       enable,
    input  wire       frame_done,
    input  wire [1:0] frame_weight,
    output reg        exceeded
);

    localparam [3:0] LIMIT = 4'd4;

    reg [1:0] history [0:63];
    reg [5:0] pointer;
    reg       full;
    reg [3:0] total;            // at most LIMIT + 2 before the window is cleared

    wire [1:0] oldest  = full ? history[pointer] : 2'd0;
    wire [3:0] updated = total + {2'b0, frame_weight} - {2'b0, oldest};

    always @(posedge clk)
        if (enable && frame_done)
            history[pointer] <= frame_weight;

    always @(posedge clk or posedge rst)
        if (rst) begin
            pointer  <= 6'd0;
            full     <= 1'b0;
            total    <= 4'd0;
            exceeded <= 1'b0;
        end else if (!enable) begin
            pointer  <= 6'd0;
            full     <= 1'b0;
            total    <= 4'd0;
            exceeded <= 1'b0;
        end else if (frame_done) begin
            pointer  <= pointer + 6'd1;
            total    <= updated;
            exceeded <= updated > LIMIT;
            if (pointer == 6'd63)
                full <= 1'b1;
        end

endmodule
`default_nettype wire
