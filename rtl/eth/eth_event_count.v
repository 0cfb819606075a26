// Counter in clk_dsp for events of another clock, crossed as a Gray-coded count.
`default_nettype none
module eth_event_count (
    input  wire        source_clk,
    input  wire        source_rst,
    input  wire        event_pulse,

    input  wire        clk,                 // clk_dsp
    input  wire        rst,
    output reg  [31:0] count,
    output wire [3:0]  added                // events added to count at the next edge
);

    // SOURCE

    // Only the Gray register is kept, stepped through its binary value, because a binary count
    // beside it shares the top bit and synthesis merges the two flops, which moves the crossing.
    reg [3:0] source_gray;

    wire [3:0] source_binary = {source_gray[3], ^source_gray[3:2], ^source_gray[3:1], ^source_gray[3:0]};
    wire [3:0] source_next   = source_binary + 4'd1;

    always @(posedge source_clk or posedge source_rst)
        if (source_rst)
            source_gray <= 4'd0;
        else if (event_pulse)
            source_gray <= source_next ^ (source_next >> 1);

    // DESTINATION

    // The synchronizer and the previous count have no reset, so a clk_dsp reset alone adds no
    // false events. A source reset returns the Gray count to zero in one jump, so the difference
    // is ignored until that reset has passed through the destination's own reset synchronizer.
    wire source_in_reset;

    reset_sync source_reset_sync (
        .clk    (clk),
        .rst_in (source_rst),
        .rst_out(source_in_reset)
    );

    (* async_reg = "true" *) reg [3:0] gray_meta;
    (* async_reg = "true" *) reg [3:0] gray_stable;
    reg [3:0] previous;
    reg [3:0] delta;

    wire [3:0] binary_now = {gray_stable[3],
                             ^gray_stable[3:2],
                             ^gray_stable[3:1],
                             ^gray_stable[3:0]};
    always @(posedge clk) begin
        gray_meta   <= source_gray;
        gray_stable <= gray_meta;
        previous    <= binary_now;
        delta       <= binary_now - previous;
    end

    // Two more clocks cover the synchronizer and the difference register after a short reset
    reg [1:0] settling;

    always @(posedge clk or posedge source_in_reset)
        if (source_in_reset)
            settling <= 2'b11;
        else
            settling <= {settling[0], 1'b0};

    assign added = settling[1] ? 4'd0 : delta;

    always @(posedge clk or posedge rst)
        if (rst)
            count <= 32'd0;
        else
            count <= count + {28'd0, added};

endmodule
`default_nettype wire
