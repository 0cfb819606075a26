// One lane of a front-end link: character alignment, 8b/10b decode and frame checks.
`default_nettype none
module link_lane #(
    parameter [0:0] LANE = 1'b0
) (
    input  wire        clk,
    input  wire        rst,
    input  wire [3:0]  bits,                // earliest bit in bit 0
    input  wire        tracking,            // the link is locked, indices are checked

    // decode table, entry two clocks after the address
    output reg  [9:0]  table_address,
    input  wire [12:0] table_entry,

    // lock state machine
    output reg         comma_error,
    output reg         frame_done,
    output reg         frame_clean,         // no code error and a good CRC
    output reg         frame_good,          // clean, with the index after the frame before
    output reg  [1:0]  frame_weight,        // bad frames for the lock rule

    // error events
    output reg         code_error_event,
    output reg         crc_error_event,
    output reg         index_error_event,

    // alignment buffer and CRC-good bits
    output reg         sample_valid,
    output reg  [9:0]  sample_address,      // {slot, element}
    output reg  [17:0] sample_word,         // {index[6:5], sample}
    output reg         good_valid,
    output reg  [4:0]  good_slot,
    output reg         good_value,
    output reg         record_valid,
    output reg  [4:0]  record_slot,
    output reg  [8:0]  record_index,        // index[15:7]

    // front-end flags
    output reg         flags_valid,
    output reg  [7:0]  flags
);

    localparam [9:0] COMMA_NEGATIVE = 10'h17c;  // K28.5 with bit a in bit 0
    localparam [9:0] COMMA_POSITIVE = 10'h283;

    // GEARBOX AND COMMA SEARCH

    reg  [3:0]  bits_in;
    reg  [8:0]  history;
    reg  [12:0] window;         // the last 13 bits, oldest in bit 0
    reg  [3:0]  comma_at;       // K28.5 found in candidate j of the window
    reg  [3:0]  fill;           // bits held after the last character boundary
    reg         aligned;
    reg  [4:0]  char_count;

    wire [12:0] arriving = {bits_in, history};

    always @(posedge clk or posedge rst)
        if (rst) begin
            bits_in  <= 4'd0;
            history  <= 9'd0;
            window   <= 13'd0;
            comma_at <= 4'd0;
        end else begin
            bits_in  <= bits;
            history  <= arriving[12:4];
            window   <= arriving;
            comma_at <= {is_comma(arriving[12:3]), is_comma(arriving[11:2]),
                         is_comma(arriving[10:1]), is_comma(arriving[9:0])};
        end

    // A character ends in this word when at least six bits are held.
    wire track_ready = fill >= 4'd6;

    reg [1:0] track_position;
    always @*
        case (fill)
            4'd6:    track_position = 2'd3;
            4'd7:    track_position = 2'd2;
            4'd8:    track_position = 2'd1;
            default: track_position = 2'd0;
        endcase

    reg [1:0] found_position;
    always @*
        casez (comma_at)
            4'b???1: found_position = 2'd0;
            4'b??10: found_position = 2'd1;
            4'b?100: found_position = 2'd2;
            default: found_position = 2'd3;
        endcase

    wire [1:0] char_position = aligned ? track_position : found_position;

    reg [9:0] char_code;
    always @*
        case (char_position)
            2'd0:    char_code = window[9:0];
            2'd1:    char_code = window[10:1];
            2'd2:    char_code = window[11:2];
            default: char_code = window[12:3];
        endcase

    wire [3:0] track_mask  = track_ready ? 4'b0001 << track_position : 4'b0000;
    wire       stray_comma = |(comma_at & ~track_mask);
    wire       comma_here  = |(comma_at & track_mask);
    wire       comma_wrong = aligned && (stray_comma ||
                                         (track_ready && ((char_count == 5'd0) != comma_here)));

    reg       char_valid;
    reg       char_first;       // first character after alignment
    reg [4:0] char_number;

    // A comma out of place drops the alignment one clock later, which keeps it off the
    // tracking path. The character taken in between is never part of a good frame.
    always @(posedge clk or posedge rst)
        if (rst) begin
            fill        <= 4'd0;
            aligned     <= 1'b0;
            char_count  <= 5'd0;
            char_valid  <= 1'b0;
            char_first  <= 1'b0;
            char_number <= 5'd0;
            comma_error <= 1'b0;
        end else begin
            char_valid  <= 1'b0;
            char_first  <= 1'b0;
            comma_error <= comma_wrong && !comma_error;

            if (!aligned) begin
                if (|comma_at) begin
                    aligned     <= 1'b1;
                    fill        <= 4'd3 - {2'd0, found_position};
                    char_count  <= 5'd1;
                    char_valid  <= 1'b1;
                    char_first  <= 1'b1;
                    char_number <= 5'd0;
                end
            end else if (comma_error) begin
                // hunt again, the next comma sets the alignment
                aligned <= 1'b0;
            end else if (track_ready) begin
                fill        <= fill - 4'd6;
                char_count  <= char_count + 5'd1;
                char_valid  <= 1'b1;
                char_number <= char_count;
            end else begin
                fill <= fill + 4'd4;
            end
        end

    always @(posedge clk)
        table_address <= char_code;

    // DECODE

    reg       valid1, valid2;
    reg       first1, first2;
    reg [4:0] number1, number2;

    always @(posedge clk or posedge rst)
        if (rst) begin
            valid1 <= 1'b0;
            valid2 <= 1'b0;
            first1 <= 1'b0;
            first2 <= 1'b0;
        end else begin
            valid1 <= char_valid;
            valid2 <= valid1;
            first1 <= char_first;
            first2 <= first1;
        end

    always @(posedge clk) begin
        number1 <= char_number;
        number2 <= number1;
    end

    wire [7:0] entry_byte     = table_entry[12:5];
    wire       entry_control  = table_entry[4];
    wire       error_negative = table_entry[3];
    wire       error_positive = table_entry[2];
    wire       after_negative = table_entry[1];
    wire       after_positive = table_entry[0];

    reg disparity;              // running disparity is positive

    // The first character after alignment is the comma, and it sets the running disparity.
    wire code_invalid = first2    ? error_negative & error_positive :
                        disparity ? error_positive : error_negative;

    // After a disparity error the disparity that the character was valid for is taken.
    wire disparity_next = first2    ? (error_negative ? after_positive : after_negative) :
                          disparity ? (error_positive && !error_negative ? after_negative : after_positive) :
                                      (error_negative && !error_positive ? after_positive : after_negative);

    reg       decoded_valid;
    reg       decoded_first;
    reg [4:0] decoded_number;
    reg [7:0] decoded_byte;
    reg       decoded_error;
    reg       decoded_sample;   // the character completes a sample
    reg [3:0] decoded_word;     // that sample's place in the lane frame

    always @(posedge clk or posedge rst)
        if (rst) begin
            disparity     <= 1'b0;
            decoded_valid <= 1'b0;
            decoded_first <= 1'b0;
        end else begin
            decoded_valid <= valid2;
            decoded_first <= first2;
            if (valid2)
                disparity <= disparity_next;
        end

    // A control character anywhere but in character 0 counts as a code error.
    always @(posedge clk) begin
        decoded_number <= number2;
        decoded_byte   <= entry_byte;
        decoded_error  <= code_invalid || (entry_control != (number2 == 5'd0));
        decoded_sample <= number2 >= 5'd5 && number2 <= 5'd27 && number2[0];
        decoded_word   <= number2[4:1] - 4'd2;
    end

    // FRAME CHECKS

    localparam [1:0] TAKEN_EXPECTED = 2'd0;
    localparam [1:0] TAKEN_OTHER    = 2'd1;
    localparam [1:0] TAKEN_SYNC     = 2'd2;

    reg [2:0]  code_errors;     // saturating count within the frame
    reg [15:0] crc;
    reg [7:0]  index_high;
    reg [15:0] expected_index;  // next index of the numbering in use
    reg        expected_known;
    reg        expected_synced; // that numbering began at a sync taken since lock
    reg [15:0] other_index;     // next index of the numbering held in reserve
    reg        other_known;
    reg        other_synced;
    reg        tentative;       // the numbering in use rests on one clean frame
    reg        other_tentative; // so does the other one, begun before the sync that replaced it
    reg        second_error;    // a second index error found at character 30, counted at 31
    reg [2:0]  run;             // frames since the last clean frame taken, saturating
    reg        zero_unresolved; // a bad frame was taken with the index of a possible sync
    reg [15:0] frame_index;
    reg        frame_accepted;
    reg [1:0]  frame_taken;
    reg        frame_follows;   // the index followed the frame before
    reg        frame_refutes;   // this frame showed an earlier clean frame to have a wrong index
    reg        frame_held;      // taken as a sync that only the other numbering allows
    reg        hold_pending;    // a clean held frame waits for the next clean frame
    reg [2:0]  hold_low;        // index of the held frame
    reg [4:0]  rest_slot;       // slot of the frame that a tentative numbering rests on
    reg [4:0]  other_rest_slot;
    reg        copy_active;
    reg        copy_done;
    reg [3:0]  copy_count;
    reg [15:0] hold_words [0:11];
    reg        crc_good;
    reg [7:0]  held_byte;
    reg [7:0]  frame_flags;

    // The high index byte and the possible sync indices are settled at character 1, so
    // character 2 compares only its own byte.
    reg        high_follows;
    reg        high_other;
    reg        high_zero;
    reg [7:0]  sync_own;        // low index bytes 0 to 7 that a sync may give under the numbering in use
    reg [7:0]  sync_other;      // those that only the other numbering allows

    wire [2:0]  errors_with_this = code_errors + {2'd0, decoded_error && code_errors != 3'd7};
    wire [15:0] index            = {index_high, decoded_byte};
    wire        index_clean      = errors_with_this == 3'd0;
    wire        follows          = high_follows && decoded_byte == expected_index[7:0];
    wire        follows_other    = high_other && decoded_byte == other_index[7:0];
    wire        sync_index       = index_clean && high_zero && decoded_byte[7:3] == 5'd0;
    wire        sync_own_here    = sync_index && sync_own[decoded_byte[2:0]];
    wire        sync_other_here  = sync_index && sync_other[decoded_byte[2:0]] && !hold_pending && !copy_active;
    wire        sample_here      = decoded_sample;
    wire        copy_emit        = copy_active && !sample_here;
    wire [4:0]  copy_element     = {1'b0, copy_count} + (LANE ? 5'd12 : 5'd0);
    wire        frame_trusted    = crc_good && code_errors == 3'd0;

    wire [15:0] crc_updated      = crc_next(crc, decoded_byte);
    wire [4:0]  element          = {1'b0, decoded_word} + (LANE ? 5'd12 : 5'd0);
    wire        crc_matches      = crc == {held_byte, decoded_byte};
    wire        frame_bad        = errors_with_this != 3'd0 || !crc_good || !frame_accepted;

    always @(posedge clk or posedge rst)
        if (rst) begin
            code_errors       <= 3'd0;
            expected_index    <= 16'd0;
            expected_known    <= 1'b0;
            expected_synced   <= 1'b0;
            other_index       <= 16'd0;
            other_known       <= 1'b0;
            other_synced      <= 1'b0;
            tentative         <= 1'b0;
            other_tentative   <= 1'b0;
            second_error      <= 1'b0;
            frame_held        <= 1'b0;
            hold_pending      <= 1'b0;
            copy_active       <= 1'b0;
            copy_done         <= 1'b0;
            copy_count        <= 4'd0;
            run               <= 3'd0;
            zero_unresolved   <= 1'b0;
            frame_accepted    <= 1'b0;
            frame_taken       <= TAKEN_EXPECTED;
            frame_follows     <= 1'b0;
            frame_refutes     <= 1'b0;
            crc_good          <= 1'b0;
            frame_done        <= 1'b0;
            frame_clean       <= 1'b0;
            frame_good        <= 1'b0;
            frame_weight      <= 2'd0;
            code_error_event  <= 1'b0;
            crc_error_event   <= 1'b0;
            index_error_event <= 1'b0;
            sample_valid      <= 1'b0;
            good_valid        <= 1'b0;
            good_value        <= 1'b0;
            record_valid      <= 1'b0;
            flags_valid       <= 1'b0;
            flags             <= 8'd0;
        end else begin
            frame_done        <= 1'b0;
            code_error_event  <= decoded_valid && decoded_error;
            crc_error_event   <= 1'b0;
            index_error_event <= 1'b0;
            sample_valid      <= 1'b0;
            good_valid        <= 1'b0;
            record_valid      <= 1'b0;
            flags_valid       <= 1'b0;

            if (decoded_valid) begin
                code_errors <= decoded_number == 5'd0 ? {2'd0, decoded_error} : errors_with_this;
                if (decoded_first)
                    expected_known <= 1'b0;

                case (decoded_number)
                    // index check, and the slot is marked bad before its first sample arrives
                    5'd2: begin
                        expected_known <= 1'b1;
                        frame_follows  <= follows;
                        frame_refutes  <= 1'b0;
                        good_valid     <= 1'b1;
                        good_value     <= 1'b0;
                        expected_index <= expected_index + 16'd1;
                        other_index    <= other_index + 16'd1;

                        // Before lock every frame sets the reference.
                        if (!tracking) begin
                            frame_accepted  <= 1'b1;
                            frame_taken     <= TAKEN_EXPECTED;
                            good_slot       <= index[4:0];
                            expected_index  <= index + 16'd1;
                            expected_synced <= 1'b0;
                            other_known     <= 1'b0;
                            tentative       <= 1'b0;
                            other_tentative <= 1'b0;
                            frame_held      <= 1'b0;
                            hold_pending    <= 1'b0;
                            copy_active     <= 1'b0;
                            copy_done       <= 1'b0;
                            run             <= 3'd0;
                            zero_unresolved <= 1'b0;
                        end else if (follows || follows_other || sync_own_here) begin
                            frame_accepted <= 1'b1;
                            frame_taken    <= follows ? TAKEN_EXPECTED : follows_other ? TAKEN_OTHER : TAKEN_SYNC;
                            frame_held     <= 1'b0;
                            good_slot      <= index[4:0];
                        end else if (sync_other_here) begin
                            // Held until a clean frame decides, because the frame that the numbering
                            // in use rests on may be the right one and still unread.
                            frame_accepted <= 1'b1;
                            frame_taken    <= TAKEN_SYNC;
                            frame_held     <= 1'b1;
                            hold_low       <= decoded_byte[2:0];
                            good_slot      <= expected_index[4:0];
                        end else begin
                            frame_accepted    <= 1'b0;
                            frame_held        <= 1'b0;
                            good_slot         <= expected_index[4:0];
                            index_error_event <= 1'b1;
                        end
                    end

                    // The record changes only while the slot's CRC-good bit is clear, at least two
                    // clocks after the clear, so clk_dsp never sees a set bit with a changing record.
                    5'd3:
                        record_valid <= frame_accepted && !frame_held;

                    5'd29: begin
                        crc_good        <= crc_matches;
                        crc_error_event <= !crc_matches;
                        if (frame_accepted && !frame_held) begin
                            good_valid <= 1'b1;
                            good_slot  <= frame_index[4:0];
                            good_value <= crc_matches && errors_with_this == 3'd0;
                        end
                        if (crc_matches && errors_with_this == 3'd0) begin
                            flags_valid <= 1'b1;
                            flags       <= frame_flags;
                        end
                    end

                    // Only a clean frame moves the numbering. The other one is kept until a clean
                    // frame follows the one in use, and a bad frame leaves both running. A numbering
                    // that rested on one clean frame and is dropped or left had a wrong index.
                    5'd30:
                        if (tracking) begin
                            if (frame_trusted && frame_accepted) begin
                                run             <= 3'd0;
                                zero_unresolved <= 1'b0;
                                other_tentative <= 1'b0;
                                case (frame_taken)
                                    TAKEN_EXPECTED: begin
                                        tentative         <= 1'b0;
                                        other_known       <= 1'b0;
                                        index_error_event <= zero_unresolved || other_tentative;
                                        second_error      <= zero_unresolved && other_tentative;
                                        frame_refutes     <= other_tentative;
                                        hold_pending      <= 1'b0;
                                        copy_active       <= hold_pending;
                                        copy_count        <= 4'd0;
                                    end

                                    // The frame that the other numbering rests on is good again.
                                    TAKEN_OTHER: begin
                                        expected_index    <= other_index;
                                        expected_synced   <= other_synced;
                                        other_index       <= expected_index;
                                        other_synced      <= expected_synced;
                                        tentative         <= !tentative;
                                        index_error_event <= tentative;
                                        frame_refutes     <= tentative;
                                        rest_slot         <= frame_index[4:0];
                                        other_rest_slot   <= rest_slot;
                                        hold_pending      <= 1'b0;
                                        if (hold_pending) begin
                                            good_valid <= 1'b1;
                                            good_slot  <= other_rest_slot;
                                            good_value <= 1'b1;
                                        end
                                    end

                                    // A clean held frame puts the frame of the numbering it leaves in
                                    // doubt too, so that frame reads as missing until one is chosen.
                                    default: begin
                                        expected_index    <= frame_index + 16'd1;
                                        expected_synced   <= 1'b1;
                                        other_index       <= expected_index;
                                        other_synced      <= expected_synced;
                                        other_known       <= 1'b1;
                                        tentative         <= 1'b1;
                                        other_tentative   <= tentative;
                                        index_error_event <= other_tentative;
                                        frame_refutes     <= other_tentative;
                                        rest_slot         <= frame_index[4:0];
                                        other_rest_slot   <= rest_slot;
                                        hold_pending      <= frame_held;
                                        if (frame_held) begin
                                            good_valid <= 1'b1;
                                            good_slot  <= rest_slot;
                                            good_value <= 1'b0;
                                        end
                                    end
                                endcase
                            end else begin
                                run <= run + {2'd0, run != 3'd7};
                                if (frame_accepted && frame_taken == TAKEN_SYNC)
                                    zero_unresolved <= 1'b1;
                            end
                        end

                    // Each frame weighs at most one for its own faults.
                    5'd31: begin
                        index_error_event <= second_error;
                        second_error      <= 1'b0;
                        if (frame_held && hold_pending) begin
                            good_valid <= 1'b1;
                            good_slot  <= {2'd0, hold_low};
                            good_value <= 1'b0;
                        end
                        frame_done   <= 1'b1;
                        frame_clean  <= errors_with_this == 3'd0 && crc_good;
                        frame_good   <= errors_with_this == 3'd0 && crc_good && frame_follows;
                        frame_weight <= {1'b0, frame_bad} + {1'b0, frame_refutes};
                    end

                    default: ;
                endcase

                if (sample_here && frame_accepted && !frame_held)
                    sample_valid <= 1'b1;

                // HELD FRAME COPY
                // One word in every character that carries no sample of the lane's own, so the
                // lane still writes at most once per character. The copy starts at character 31
                // and ends at character 16, and the CRC-good bit is set two characters later.
                if (decoded_first) begin
                    copy_active <= 1'b0;
                    copy_done   <= 1'b0;
                end else if (copy_emit) begin
                    sample_valid <= 1'b1;
                    copy_count   <= copy_count + 4'd1;
                    if (copy_count == 4'd0)
                        record_valid <= 1'b1;
                    if (copy_count == 4'd11) begin
                        copy_active <= 1'b0;
                        copy_done   <= 1'b1;
                    end
                end else if (copy_done && decoded_number == 5'd18) begin
                    copy_done  <= 1'b0;
                    good_valid <= 1'b1;
                    good_slot  <= {2'd0, hold_low};
                    good_value <= 1'b1;
                end
            end
        end

    // Once the numbering in use began at a sync, a sync falls only where that numbering reaches a
    // multiple of 32, because the ping period is one. Until then a sync may have come at any frame
    // since the last clean one. While the numbering in use rests on one clean frame, a sync that the
    // other numbering allows stays possible too, because that frame may be the wrong one.
    integer low;
    always @(posedge clk)
        if (decoded_valid) begin
            case (decoded_number)
                5'd1: begin
                    index_high   <= decoded_byte;
                    high_follows <= expected_known && decoded_byte == expected_index[15:8];
                    high_other   <= other_known && decoded_byte == other_index[15:8];
                    high_zero    <= decoded_byte == 8'd0;
                    for (low = 0; low < 8; low = low + 1) begin
                        sync_own[low]   <= low[2:0] <= run &&
                                           (!expected_synced || expected_index[4:0] == {2'b00, low[2:0]});
                        sync_other[low] <= low[2:0] <= run && tentative && other_known &&
                                           (!other_synced || other_index[4:0] == {2'b00, low[2:0]});
                    end
                end
                5'd2:  frame_index <= index;
                5'd3:  frame_flags <= decoded_byte;
                5'd28: held_byte <= decoded_byte;
                default:
                    if (!decoded_number[0])
                        held_byte <= decoded_byte;
            endcase

            if (decoded_number == 5'd1)
                crc <= crc_next(16'hffff, decoded_byte);
            else if (decoded_number <= 5'd27)
                crc <= crc_updated;

            if (frame_held && sample_here)
                hold_words[decoded_word] <= {held_byte, decoded_byte};

            if (copy_emit && copy_count == 4'd0) begin
                record_slot  <= {2'd0, hold_low};
                record_index <= 9'd0;
            end else begin
                record_slot  <= frame_index[4:0];
                record_index <= frame_index[15:7];
            end

            if (copy_emit) begin
                sample_address <= {2'd0, hold_low, copy_element};
                sample_word    <= {2'd0, hold_words[copy_count]};
            end else begin
                sample_address <= {frame_index[4:0], element};
                sample_word    <= {frame_index[6:5], held_byte, decoded_byte};
            end
        end

    function is_comma;
        input [9:0] code;
        begin
            is_comma = code == COMMA_NEGATIVE || code == COMMA_POSITIVE;
        end
    endfunction

    // CRC-16/CCITT-FALSE, one byte, most significant bit first
    function [15:0] crc_next;
        input [15:0] value;
        input [7:0]  data;
        integer bit_index;
        reg [15:0] state;
        begin
            state = value ^ {data, 8'd0};
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                state = state[15] ? {state[14:0], 1'b0} ^ 16'h1021 : {state[14:0], 1'b0};
            crc_next = state;
        end
    endfunction

endmodule
`default_nettype wire
