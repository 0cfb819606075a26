// Small synchronous FIFO that decouples a fixed-latency byte pipeline from a ready handshake.
`default_nettype none
module stream_fifo #(
    parameter integer WIDTH = 9,
    parameter integer DEPTH_BITS = 3
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire                  write_valid,
    input  wire [WIDTH-1:0]      write_data,
    output wire                  read_valid,
    output wire [WIDTH-1:0]      read_data,
    input  wire                  read_ready
);

    localparam integer DEPTH = 1 << DEPTH_BITS;

    reg [WIDTH-1:0]      slots [0:DEPTH-1];
    reg [DEPTH_BITS-1:0] write_pointer;
    reg [DEPTH_BITS-1:0] read_pointer;
    reg [DEPTH_BITS:0]   count;

    wire push = write_valid;
    wire pop  = read_valid && read_ready;

    // Storage
    always @(posedge clk)
        if (push)
            slots[write_pointer] <= write_data;

    // Pointers and fill level
    always @(posedge clk or posedge rst)
        if (rst) begin
            write_pointer <= {DEPTH_BITS{1'b0}};
            read_pointer  <= {DEPTH_BITS{1'b0}};
            count         <= {(DEPTH_BITS+1){1'b0}};
        end else begin
            if (push)
                write_pointer <= write_pointer + 1'b1;
            if (pop)
                read_pointer <= read_pointer + 1'b1;
            case ({push, pop})
                2'b10:   count <= count + 1'b1;
                2'b01:   count <= count - 1'b1;
                default: count <= count;
            endcase
        end

    assign read_valid = (count != {(DEPTH_BITS+1){1'b0}});
    assign read_data  = slots[read_pointer];

endmodule
`default_nettype wire
