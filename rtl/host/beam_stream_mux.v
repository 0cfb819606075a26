// Merges live beam packets and the ping store's records into the MAC's beam queue.
`default_nettype none
module beam_stream_mux (
    input  wire          clk,
    input  wire          rst,

    input  wire          live_valid,
    input  wire [7:0]    live_data,
    input  wire          live_last,
    input  wire          live_abort,
    output wire          live_ready,

    input  wire          store_valid,
    input  wire [7:0]    store_data,
    input  wire          store_last,
    output wire          store_ready,

    output wire          out_valid,
    output wire [7:0]    out_data,
    output wire          out_last,
    output wire          out_abort,
    input  wire          out_ready
);

    // RECORD OWNER
    // Between records the live stream wins. Once a record's first byte has
    // gone, its source keeps the queue until its last byte.

    reg in_record;
    reg owner_live;

    wire pick_live  = in_record ? owner_live : live_valid;
    wire pick_store = in_record ? !owner_live : (!live_valid && store_valid);

    wire       merged_valid = pick_live ? live_valid : (pick_store && store_valid);
    wire [9:0] merged       = pick_live ? {live_abort, live_last, live_data} : {1'b0, store_last, store_data};

    // OUTPUT FIFO
    // Sixteen bytes in LUT RAM, so the MAC side sees storage outputs only.

    reg  [9:0] slots [0:15];
    reg  [3:0] write_pointer;
    reg  [3:0] read_pointer;
    reg  [4:0] count;

    // Space follows the reset itself, so neither ready is high in reset and a
    // byte offered in the first clock after it is taken.
    wire space = !rst && !count[4];
    wire push  = merged_valid && space;
    wire pop   = out_valid && out_ready;

    assign live_ready  = pick_live && space;
    assign store_ready = pick_store && space;

    always @(posedge clk)
        if (push)
            slots[write_pointer] <= merged;

    always @(posedge clk or posedge rst)
        if (rst) begin
            in_record     <= 1'b0;
            owner_live    <= 1'b0;
            write_pointer <= 4'd0;
            read_pointer  <= 4'd0;
            count         <= 5'd0;
        end else begin
            if (push) begin
                in_record     <= !merged[8];
                owner_live    <= pick_live;
                write_pointer <= write_pointer + 1'b1;
            end
            if (pop)
                read_pointer <= read_pointer + 1'b1;
            count <= count + {4'd0, push} - {4'd0, pop};
        end

    assign out_valid = (count != 5'd0);
    assign {out_abort, out_last, out_data} = slots[read_pointer];

endmodule
`default_nettype wire
