// Sector ring and beamformer with two lanes of 48 elements.
`default_nettype none
module sector_beamformer #(
    parameter integer CENTER = 17       // 17, 19, 21 or 23 for sectors 0 to 3
) (
    input  wire        clk,
    input  wire        rst,

    // RING WRITE
    input  wire        ring_we,
    input  wire [5:0]  ring_element,
    input  wire [5:0]  ring_slot,
    input  wire [35:0] ring_data0,
    input  wire [35:0] ring_data1,

    // BEAM SCHEDULE
    input  wire        beam_start,
    input  wire [5:0]  beam_start_index,
    input  wire [31:0] step,
    input  wire [35:0] step_change,
    input  wire [7:0]  lag_base,
    input  wire [5:0]  slot_base,

    output reg         beam_valid,
    output reg  [5:0]  beam_index,
    output reg  [42:0] beam_i,
    output reg  [42:0] beam_q,
    output reg         lag_clamp_event,
    output reg  [31:0] lag_clamp_count
);

    // LANES
    wire [2:0]  ring_block [0:1];
    wire [8:0]  ring_address [0:1];
    wire [35:0] ring_word [0:1];
    wire        clamped [0:1];
    wire        sum_valid [0:1];
    wire [5:0]  sum_tag [0:1];
    wire [42:0] sum_i [0:1];
    wire [42:0] sum_q [0:1];
    wire [35:0] ring_data [0:1];

    assign ring_data[0] = ring_data0;
    assign ring_data[1] = ring_data1;

    genvar lane;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : lanes
            // SCHEDULE COPIES
            // Every lane takes the steering and ping timing outputs through flops of its own
            // inside the sector's columns, so the routes from those units end at a flop.
            // Kept apart so that synthesis does not merge the copies.
            (* keep *) reg        start_copy;
            (* keep *) reg [5:0]  tag_copy;
            (* keep *) reg [31:0] step_copy;
            (* keep *) reg [7:0]  lag_base_copy;
            (* keep *) reg [5:0]  slot_base_copy;

            (* keep *) always @(posedge clk or posedge rst)
                if (rst)
                    start_copy <= 1'b0;
                else
                    start_copy <= beam_start;

            (* keep *) always @(posedge clk) begin
                tag_copy       <= beam_start_index;
                step_copy      <= step;
                lag_base_copy  <= lag_base;
                slot_base_copy <= slot_base;
            end

            ring_bank ring (
                .clk           (clk),
                .rst           (rst),
                .write_enable  (ring_we),
                .write_element (ring_element),
                .write_slot    (ring_slot),
                .write_data    (ring_data[lane]),
                .read_block    (ring_block[lane]),
                .read_address  (ring_address[lane]),
                .read_data     (ring_word[lane])
            );

            beam_lane #(
                .CENTER (CENTER),
                .LANE   (lane)
            ) datapath (
                .clk          (clk),
                .rst          (rst),
                .beam_start   (start_copy),
                .beam_tag     (tag_copy),
                .step         (step_copy),
                .step_change  (step_change),
                .lag_base     (lag_base_copy),
                .slot_base    (slot_base_copy),
                .ring_block   (ring_block[lane]),
                .ring_address (ring_address[lane]),
                .ring_word    (ring_word[lane]),
                .lag_clamped  (clamped[lane]),
                .sum_valid    (sum_valid[lane]),
                .sum_tag      (sum_tag[lane]),
                .sum_i        (sum_i[lane]),
                .sum_q        (sum_q[lane])
            );
        end
    endgenerate

    // LANE SUM
    // Held until the next beam, because the requantizer reads the words one at a time
    always @(posedge clk)
        if (sum_valid[0]) begin
            beam_i <= sum_i[0] + sum_i[1];
            beam_q <= sum_q[0] + sum_q[1];
        end

    always @(posedge clk or posedge rst)
        if (rst) begin
            beam_valid <= 1'b0;
            beam_index <= 6'd0;
        end else begin
            beam_valid <= sum_valid[0];
            if (sum_valid[0])
                beam_index <= sum_tag[0];
        end

    // CLAMP COUNT
    // Sticks at 2^32 - 1 like the other health counters
    wire [32:0] clamp_sum = {1'b0, lag_clamp_count} + {32'd0, clamped[0]} + {32'd0, clamped[1]};

    always @(posedge clk or posedge rst)
        if (rst) begin
            lag_clamp_event <= 1'b0;
            lag_clamp_count <= 32'd0;
        end else begin
            lag_clamp_event <= clamped[0] || clamped[1];
            lag_clamp_count <= clamp_sum[32] ? 32'hFFFF_FFFF : clamp_sum[31:0];
        end

endmodule
`default_nettype wire
