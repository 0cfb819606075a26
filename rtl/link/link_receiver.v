// Link receiver of one front-end board in its own link clock domain.
`default_nettype none
module link_receiver (
    input  wire        clk,
    input  wire        rst,
    input  wire [7:0]  lane_bits,           // {lane 1, lane 0}, earliest bit in bit 0

    // alignment buffer write port
    output reg         buffer_write,
    output reg  [9:0]  buffer_address,
    output reg  [17:0] buffer_word,

    // CRC-good bits
    output wire        good_write0,
    output wire [4:0]  good_slot0,
    output wire        good_value0,
    output wire        good_write1,
    output wire [4:0]  good_slot1,
    output wire        good_value1,

    // slot index records
    output wire        record_write0,
    output wire [4:0]  record_slot0,
    output wire [8:0]  record_index0,
    output wire        record_write1,
    output wire [4:0]  record_slot1,
    output wire [8:0]  record_index1,

    // status, read in clk_dsp through synchronizers
    output wire        locked,
    output wire        activity,            // toggles every 4 clocks, reset or not
    output wire [23:0] error_counts,        // Gray-coded {index 1, index 0, crc 1, crc 0, code 1, code 0}
    output wire        flags_valid0,
    output wire [7:0]  flags0,
    output wire        flags_valid1,
    output wire [7:0]  flags1
);

    // LANES

    wire [9:0]  table_address0, table_address1;
    wire [12:0] table_entry0, table_entry1;

    wire        comma_error0, comma_error1;
    wire        frame_done0, frame_done1;
    wire        frame_clean0, frame_clean1;
    wire        frame_good0, frame_good1;
    wire [1:0]  frame_weight0, frame_weight1;
    wire        code_error0, code_error1;
    wire        crc_error0, crc_error1;
    wire        index_error0, index_error1;
    wire        sample_valid0, sample_valid1;
    wire [9:0]  sample_address0, sample_address1;
    wire [17:0] sample_word0, sample_word1;

    link_lane #(.LANE(1'b0)) lane0 (
        .clk               (clk),
        .rst               (rst),
        .bits              (lane_bits[3:0]),
        .tracking          (locked),
        .table_address     (table_address0),
        .table_entry       (table_entry0),
        .comma_error       (comma_error0),
        .frame_done        (frame_done0),
        .frame_clean       (frame_clean0),
        .frame_good        (frame_good0),
        .frame_weight      (frame_weight0),
        .code_error_event  (code_error0),
        .crc_error_event   (crc_error0),
        .index_error_event (index_error0),
        .sample_valid      (sample_valid0),
        .sample_address    (sample_address0),
        .sample_word       (sample_word0),
        .good_valid        (good_write0),
        .good_slot         (good_slot0),
        .good_value        (good_value0),
        .record_valid      (record_write0),
        .record_slot       (record_slot0),
        .record_index      (record_index0),
        .flags_valid       (flags_valid0),
        .flags             (flags0)
    );

    link_lane #(.LANE(1'b1)) lane1 (
        .clk               (clk),
        .rst               (rst),
        .bits              (lane_bits[7:4]),
        .tracking          (locked),
        .table_address     (table_address1),
        .table_entry       (table_entry1),
        .comma_error       (comma_error1),
        .frame_done        (frame_done1),
        .frame_clean       (frame_clean1),
        .frame_good        (frame_good1),
        .frame_weight      (frame_weight1),
        .code_error_event  (code_error1),
        .crc_error_event   (crc_error1),
        .index_error_event (index_error1),
        .sample_valid      (sample_valid1),
        .sample_address    (sample_address1),
        .sample_word       (sample_word1),
        .good_valid        (good_write1),
        .good_slot         (good_slot1),
        .good_value        (good_value1),
        .record_valid      (record_write1),
        .record_slot       (record_slot1),
        .record_index      (record_index1),
        .flags_valid       (flags_valid1),
        .flags             (flags1)
    );

    link_decode_table decoder (
        .clk      (clk),
        .address0 (table_address0),
        .address1 (table_address1),
        .entry0   (table_entry0),
        .entry1   (table_entry1)
    );

    // LOCK

    localparam [1:0] STATE_ACQUIRE = 2'd0,
                     STATE_LOCKED  = 2'd1,
                     STATE_LOST    = 2'd2;

    localparam [3:0] LOCK_FRAMES = 4'd8;

    reg [1:0] state;
    reg [3:0] good_run0;
    reg [3:0] good_run1;

    wire exceeded0, exceeded1;

    always @(posedge clk or posedge rst)
        if (rst) begin
            state     <= STATE_ACQUIRE;
            good_run0 <= 4'd0;
            good_run1 <= 4'd0;
        end else
            case (state)
                // A clean frame whose index does not follow the one before starts a new run.
                STATE_ACQUIRE: begin
                    if (comma_error0 || (frame_done0 && !frame_clean0))
                        good_run0 <= 4'd0;
                    else if (frame_done0 && !frame_good0)
                        good_run0 <= 4'd1;
                    else if (frame_done0 && good_run0 != LOCK_FRAMES)
                        good_run0 <= good_run0 + 4'd1;

                    if (comma_error1 || (frame_done1 && !frame_clean1))
                        good_run1 <= 4'd0;
                    else if (frame_done1 && !frame_good1)
                        good_run1 <= 4'd1;
                    else if (frame_done1 && good_run1 != LOCK_FRAMES)
                        good_run1 <= good_run1 + 4'd1;

                    if (good_run0 == LOCK_FRAMES && good_run1 == LOCK_FRAMES)
                        state <= STATE_LOCKED;
                end

                // A lost link stays lost until the clk_dsp side restarts it.
                STATE_LOCKED:
                    if (comma_error0 || comma_error1 || exceeded0 || exceeded1)
                        state <= STATE_LOST;

                default: ;
            endcase

    assign locked = state == STATE_LOCKED;

    link_error_window window0 (
        .clk          (clk),
        .rst          (rst),
        .enable       (locked),
        .frame_done   (frame_done0),
        .frame_weight (frame_weight0),
        .exceeded     (exceeded0)
    );

    link_error_window window1 (
        .clk          (clk),
        .rst          (rst),
        .enable       (locked),
        .frame_done   (frame_done1),
        .frame_weight (frame_weight1),
        .exceeded     (exceeded1)
    );

    // ERROR COUNTS

    // Errors count only while locked, so a hunting link does not flood the counters.
    link_event_count code_count0  (.clk(clk), .rst(rst), .event_pulse(locked && code_error0),  .gray(error_counts[3:0]));
    link_event_count code_count1  (.clk(clk), .rst(rst), .event_pulse(locked && code_error1),  .gray(error_counts[7:4]));
    link_event_count crc_count0   (.clk(clk), .rst(rst), .event_pulse(locked && crc_error0),   .gray(error_counts[11:8]));
    link_event_count crc_count1   (.clk(clk), .rst(rst), .event_pulse(locked && crc_error1),   .gray(error_counts[15:12]));
    link_event_count index_count0 (.clk(clk), .rst(rst), .event_pulse(locked && index_error0), .gray(error_counts[19:16]));
    link_event_count index_count1 (.clk(clk), .rst(rst), .event_pulse(locked && index_error1), .gray(error_counts[23:20]));

    // ALIGNMENT BUFFER WRITES

    // Lane 0 goes first, and a lane 1 sample waits one clock at most, because each lane
    // delivers a sample every five clocks.
    reg        pending0, pending1;
    reg [9:0]  pending_address0, pending_address1;
    reg [17:0] pending_word0, pending_word1;

    always @(posedge clk or posedge rst)
        if (rst) begin
            pending0     <= 1'b0;
            pending1     <= 1'b0;
            buffer_write <= 1'b0;
        end else begin
            buffer_write <= pending0 || pending1;
            pending0     <= sample_valid0;
            pending1     <= sample_valid1 || (pending1 && pending0);
        end

    always @(posedge clk) begin
        if (sample_valid0) begin
            pending_address0 <= sample_address0;
            pending_word0    <= sample_word0;
        end
        if (sample_valid1) begin
            pending_address1 <= sample_address1;
            pending_word1    <= sample_word1;
        end

        buffer_address <= pending0 ? pending_address0 : pending_address1;
        buffer_word    <= pending0 ? pending_word0 : pending_word1;
    end

    // CLOCK ACTIVITY

    // Free running on purpose: clk_dsp watches it to find a stopped link clock, also during reset.
    reg [2:0] activity_count;
    initial activity_count = 3'd0;

    always @(posedge clk)
        activity_count <= activity_count + 3'd1;

    assign activity = activity_count[2];

endmodule
`default_nettype wire
