// Receive queue from eth_rx_clk into clk_dsp that hands over whole datagrams only.
`default_nettype none
module eth_rx_queue (
    input  wire       in_clk,               // eth_rx_clk
    input  wire       in_rst,
    input  wire       in_valid,
    input  wire [7:0] in_data,
    output wire       in_ready,
    input  wire       in_commit,
    input  wire       in_rollback,
    output wire       in_reset,

    input  wire       clk,                  // clk_dsp
    input  wire       rst,
    output wire       out_valid,
    output wire [7:0] out_data,
    output wire       out_last,
    input  wire       out_ready
);

    // CROSSING

    wire        crossing_valid;
    wire [7:0]  crossing_data;
    wire        crossing_last;
    wire        crossing_reset;
    wire        buffer_ready;
    reg         cut;                        // crossing cleared since the last datagram began
    reg         open;                       // a datagram is being copied

    async_fifo #(
        .WIDTH            (8),
        .ADDR_WIDTH       (11),
        .PACKET           (1),
        .PACKET_ADDR_WIDTH(4)
    ) crossing (
        .wr_clk     (in_clk),
        .wr_rst     (in_rst),
        .wr_valid   (in_valid),
        .wr_data    (in_data),
        .wr_ready   (in_ready),
        .wr_commit  (in_commit),
        .wr_rollback(in_rollback),
        .wr_free    (),
        .wr_reset   (in_reset),
        .rd_clk     (clk),
        .rd_rst     (rst),
        .rd_valid   (crossing_valid),
        .rd_data    (crossing_data),
        .rd_last    (crossing_last),
        .rd_length  (),
        .rd_ready   (buffer_ready && !cut),
        .rd_reset   (crossing_reset)
    );

    // DATAGRAM BUFFER

    // A reset of eth_rx_clk clears the crossing, possibly in the middle of the datagram that the
    // reader has started. The datagram is therefore copied into a buffer in clk_dsp and handed
    // over only once it is whole, and a copy cut short is rolled back.
    wire move = crossing_valid && buffer_ready && !cut;

    always @(posedge clk or posedge crossing_reset)
        if (crossing_reset)
            cut <= 1'b1;
        else if (!open)
            cut <= 1'b0;

    always @(posedge clk or posedge rst)
        if (rst)
            open <= 1'b0;
        else if (cut)
            open <= 1'b0;
        else if (move)
            open <= !crossing_last;

    async_fifo #(
        .WIDTH            (8),
        .ADDR_WIDTH       (11),
        .PACKET           (1),
        .PACKET_ADDR_WIDTH(4)
    ) buffer (
        .wr_clk     (clk),
        .wr_rst     (rst),
        .wr_valid   (crossing_valid && !cut),
        .wr_data    (crossing_data),
        .wr_ready   (buffer_ready),
        .wr_commit  (move && crossing_last),
        .wr_rollback(cut && open),
        .wr_free    (),
        .wr_reset   (),
        .rd_clk     (clk),
        .rd_rst     (rst),
        .rd_valid   (out_valid),
        .rd_data    (out_data),
        .rd_last    (out_last),
        .rd_length  (),
        .rd_ready   (out_ready),
        .rd_reset   ()
    );

endmodule
`default_nettype wire
