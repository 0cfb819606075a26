// Unit testbench of the link path against a bit-level front-end model.
`timescale 1ps / 1ps
`default_nettype none
module link_tb;

    localparam integer HALF_PERIOD = 5208;      // 96 MHz, as 10,416 ps on every clock
    localparam integer MAX_SYNCS   = 64;

`include "frame_functions.vh"

    // SCENARIO SETTINGS

    reg [8*24-1:0] scenario;
    integer        seed;
    integer        latency;
    integer        failures;

    // CLOCKS

    reg clk_dsp = 1'b0;
    always #(HALF_PERIOD) clk_dsp = ~clk_dsp;

    reg  [3:0]   clock_stop;
    reg  [3:0]   clock_hold;
    reg  [31:0]  clock_start [0:3];
    reg  [31:0]  drift_step  [0:3];
    reg  [31:0]  drift_limit [0:3];
    wire [3:0]   fe_clk;            // front-end serializer clock, runs through a hold
    wire [3:0]   link_clk;
    wire [127:0] edges_sent;
    wire [127:0] edges_held;

    genvar board_index;
    generate
        for (board_index = 0; board_index < 4; board_index = board_index + 1) begin : clock
            drift_clock generator (
                .stop        (clock_stop[board_index]),
                .hold        (clock_hold[board_index]),
                .start_delay (clock_start[board_index]),
                .drift_step  (drift_step[board_index]),
                .drift_limit (drift_limit[board_index]),
                .clk         (fe_clk[board_index]),
                .forwarded   (link_clk[board_index]),
                .edges_sent  (edges_sent[32 * board_index +: 32]),
                .edges_held  (edges_held[32 * board_index +: 32])
            );
        end
    endgenerate

    // DEVICE UNDER TEST

    reg          rst_dsp;
    reg  [7:0]   lane_bits0 = 8'd0, lane_bits1 = 8'd0, lane_bits2 = 8'd0, lane_bits3 = 8'd0;
    reg          sample_strobe;
    reg  [6:0]   phase;
    reg  [11:0]  sample_mod;
    reg          sync_strobe;
    reg  [4:0]   align_latency;
    reg  [3:0]   restart_request;

    wire [3:0]   link_rst;
    wire [3:0]   link_restart;
    wire         bus_valid;
    wire [5:0]   bus_slot;
    wire [15:0]  bus_data0;
    wire [15:0]  bus_data1;
    wire [11:0]  bus_sample_mod;
    wire [3:0]   link_locked;
    wire [3:0]   link_in_use;
    wire         missing_event;
    wire [127:0] crc_errors;
    wire [127:0] code_errors;
    wire [127:0] index_errors;
    wire [127:0] missing_samples;
    wire [127:0] restarts;
    wire [63:0]  fe_status;

    link_path dut (
        .clk_dsp         (clk_dsp),
        .rst_dsp         (rst_dsp),
        .link_clk        (link_clk),
        .link_rst        (link_rst),
        .link_restart    (link_restart),
        .lane_bits       ({lane_bits3, lane_bits2, lane_bits1, lane_bits0}),
        .sample_strobe   (sample_strobe),
        .phase           (phase),
        .sample_mod      (sample_mod),
        .sync_strobe     (sync_strobe),
        .align_latency   (align_latency),
        .restart_request (restart_request),
        .bus_valid       (bus_valid),
        .bus_slot        (bus_slot),
        .bus_data0       (bus_data0),
        .bus_data1       (bus_data1),
        .bus_sample_mod  (bus_sample_mod),
        .link_locked     (link_locked),
        .link_in_use     (link_in_use),
        .missing_event   (missing_event),
        .crc_errors      (crc_errors),
        .code_errors     (code_errors),
        .index_errors    (index_errors),
        .missing_samples (missing_samples),
        .restarts        (restarts),
        .fe_status       (fe_status)
    );

    // PING TIMING

    integer clock_count;        // clk_dsp cycles since the start
    integer abs_period;         // sample period of the current cycle, never restarts
    integer abs_phase;
    integer base_period;        // period in which the DUT counter n is 0
    reg     timing_run;
    reg     release_next;           // start the timing one cycle before the reset ends
    integer sync_at [0:MAX_SYNCS-1];
    integer sync_total;

    function is_sync;
        input integer period;
        integer entry;
        begin
            is_sync = 1'b0;
            for (entry = 0; entry < sync_total; entry = entry + 1)
                if (sync_at[entry] == period)
                    is_sync = 1'b1;
        end
    endfunction

    function integer last_sync;     // -1 before the first
        input integer period;
        integer entry;
        begin
            last_sync = -1;
            for (entry = 0; entry < sync_total; entry = entry + 1)
                if (sync_at[entry] <= period)
                    last_sync = sync_at[entry];
        end
    endfunction

    initial begin
        clock_count = -1;
        abs_period  = 0;
        abs_phase   = 0;
        base_period = 0;
        timing_run  = 1'b0;
    end

    always @(posedge clk_dsp) begin
        clock_count = clock_count + 1;
        abs_period  = clock_count / 80;
        abs_phase   = clock_count % 80;
        if (rst_dsp && !release_next)
            timing_run = 1'b0;
        else if (!timing_run && abs_phase == 0) begin
            timing_run  = 1'b1;
            base_period = abs_period;
        end

        sample_strobe <= timing_run && abs_phase == 0;
        sync_strobe   <= timing_run && abs_phase == 0 && is_sync(abs_period);
        phase         <= abs_phase[6:0];
        sample_mod    <= ((abs_period - base_period) % 2560);
    end

    // FRONT-END MODEL

    // Frame k after a (re)start carries the sample of the period before the one in which it starts.
    reg [2047:0] stream [0:7];
    reg          fe_disparity [0:7];
    integer      lane_delay [0:7];          // bits
    integer      fe_count [0:3];            // link clocks since the (re)start
    integer      fe_first_period [0:3];
    integer      fe_extra [0:3];            // added latency in periods
    integer      fe_missed_sync [0:3];      // sync period whose marker the board does not see
    reg  [3:0]   fe_resync;
    reg  [3:0]   fe_garbage;
    integer      crc_error_board [0:15];
    integer      crc_error_lane [0:15];
    integer      crc_error_period [0:15];
    integer      crc_error_total;
    integer      index_error_at [0:3];
    integer      index_error_lane [0:3];
    integer      code_error_at [0:3];
    integer      code_error_lane [0:3];
    integer      fe_jump_at [0:3];          // period from which the count runs ahead until the next sync
    integer      fe_jump [0:3];
    integer      random_state;

    // Faults of one lane frame. An index fault sends the given index under a matching CRC,
    // a flip changes a character after the CRC, and the code faults replace one character.
    localparam integer FAULT_INDEX   = 0;
    localparam integer FAULT_FLIP    = 1;
    localparam integer FAULT_INVALID = 2;
    localparam integer FAULT_K28_0   = 3;

    integer      fault_board [0:31];
    integer      fault_lane [0:31];
    integer      fault_period [0:31];
    integer      fault_kind [0:31];
    integer      fault_character [0:31];
    integer      fault_value [0:31];
    integer      fault_total;

    reg [7:0]  frame_bytes [0:31];
    reg [10:0] encoded;

    function [15:0] sample_value;
        input integer element;
        input integer period;
        reg [31:0] hash;
        begin
            hash = period * 32'd2654435761 + element * 32'd40503 + 32'h9e37;
            hash = hash ^ (hash >> 15);
            hash = hash * 32'd2246822519;
            hash = hash ^ (hash >> 13);
            sample_value = hash[15:0] == 16'd0 ? 16'd1 : hash[15:0];
        end
    endfunction

    function [7:0] status_flags;
        input integer board;
        input integer lane;
        begin
            status_flags = {board[2:0], lane[0], 3'b101, 1'b0};
        end
    endfunction

    function next_random;
        input integer unused;
        begin
            random_state = random_state * 1103515245 + 12345;
            next_random  = random_state[16];
        end
    endfunction

    function integer front_end_sync;
        input integer board;
        input integer period;
        begin
            front_end_sync = last_sync(period);
            // a board that missed a marker keeps counting from the sync before it
            if (front_end_sync >= 0 && front_end_sync == fe_missed_sync[board])
                front_end_sync = last_sync(front_end_sync - 1);
        end
    endfunction

    function integer frame_index;
        input integer board;
        input integer period;
        integer sync;
        begin
            sync = front_end_sync(board, period);
            // before the first sync the index runs from an arbitrary origin and soon wraps
            frame_index = sync >= 0 ? (period - sync) % 65536 : (period + 65336 + 13 * board) % 65536;
            if (fe_jump_at[board] > sync && fe_jump_at[board] <= period)
                frame_index = (frame_index + fe_jump[board]) % 65536;
        end
    endfunction

    // byte sent in character 1 to 27 of a clean frame
    function [7:0] sent_byte;
        input integer board;
        input integer lane;
        input integer period;
        input integer character;
        reg [15:0] value;
        begin
            value = frame_index(board, period);
            if (character == 1)
                sent_byte = value[15:8];
            else if (character == 2)
                sent_byte = value[7:0];
            else if (character == 3)
                sent_byte = status_flags(board, lane) | (front_end_sync(board, period) >= 0 ? 8'd1 : 8'd0);
            else begin
                value     = sample_value(24 * board + 12 * lane + (character - 4) / 2, period);
                sent_byte = character % 2 == 0 ? value[15:8] : value[7:0];
            end
        end
    endfunction

    function integer fault_of;      // -1 when the frame has no fault of this kind
        input integer board;
        input integer lane;
        input integer period;
        input integer kind;
        integer entry;
        begin
            fault_of = -1;
            for (entry = 0; entry < fault_total; entry = entry + 1)
                if (fault_board[entry] == board && fault_lane[entry] == lane &&
                    fault_period[entry] == period && fault_kind[entry] == kind)
                    fault_of = entry;
        end
    endfunction

    task build_frame;
        input integer lane_id;
        input integer period;
        input integer frame;
        integer board, lane, index, sync, character, position, element, invalid, control;
        reg [15:0] crc;
        reg [15:0] value;
        begin
            board = lane_id / 2;
            lane  = lane_id % 2;
            sync  = front_end_sync(board, period);
            index = frame_index(board, period);
            if (index_error_at[board] == period && index_error_lane[board] == lane)
                index = (index + 3) % 65536;
            if (fault_of(board, lane, period, FAULT_INDEX) >= 0)
                index = fault_value[fault_of(board, lane, period, FAULT_INDEX)];

            frame_bytes[0] = 8'hbc;
            frame_bytes[1] = index[15:8];
            frame_bytes[2] = index[7:0];
            frame_bytes[3] = status_flags(board, lane) | (sync >= 0 ? 8'd1 : 8'd0);
            for (element = 0; element < 12; element = element + 1) begin
                value = sample_value(24 * board + 12 * lane + element, period);
                frame_bytes[4 + 2 * element] = value[15:8];
                frame_bytes[5 + 2 * element] = value[7:0];
            end
            crc = 16'hffff;
            for (character = 1; character < 28; character = character + 1)
                crc = crc_byte(crc, frame_bytes[character]);
            frame_bytes[28] = crc[15:8];
            frame_bytes[29] = crc[7:0];
            frame_bytes[30] = 8'h00;
            frame_bytes[31] = 8'h00;

            for (character = 0; character < crc_error_total; character = character + 1)
                if (crc_error_board[character] == board && crc_error_lane[character] == lane &&
                    crc_error_period[character] == period)
                    frame_bytes[10] = frame_bytes[10] ^ 8'h24;
            if (fault_of(board, lane, period, FAULT_FLIP) >= 0)
                frame_bytes[fault_character[fault_of(board, lane, period, FAULT_FLIP)]] =
                    frame_bytes[fault_character[fault_of(board, lane, period, FAULT_FLIP)]] ^
                    fault_value[fault_of(board, lane, period, FAULT_FLIP)];

            invalid = fault_of(board, lane, period, FAULT_INVALID);
            control = fault_of(board, lane, period, FAULT_K28_0);
            for (character = 0; character < 32; character = character + 1) begin
                if (control >= 0 && fault_character[control] == character)
                    encoded = encode_char(8'h1c, 1'b1, fe_disparity[lane_id]);
                else
                    encoded = encode_char(frame_bytes[character], character == 0, fe_disparity[lane_id]);
                if (invalid >= 0 && fault_character[invalid] == character)
                    encoded[9:0] = encoded[10] ? INVALID_TO_POSITIVE : INVALID_TO_NEGATIVE;
                fe_disparity[lane_id] = encoded[10];
                if (code_error_at[board] == period && code_error_lane[board] == lane && character == 12)
                    encoded[3] = !encoded[3];
                for (position = 0; position < 10; position = position + 1)
                    stream[lane_id][(frame * 320 + character * 10 + position) % 2048] = encoded[position];
            end
        end
    endtask

    task front_end_step;
        input  integer board;
        output [7:0]   word;
        integer lane, bit_number, position;
        begin
            if (fe_resync[board]) begin
                fe_resync[board]       = 1'b0;
                fe_count[board]        = 0;
                fe_first_period[board] = abs_period - 1 - fe_extra[board];
            end
            if (fe_count[board] % 80 == 0) begin
                build_frame(2 * board, fe_first_period[board] + fe_count[board] / 80, fe_count[board] / 80);
                build_frame(2 * board + 1, fe_first_period[board] + fe_count[board] / 80, fe_count[board] / 80);
            end
            for (lane = 0; lane < 2; lane = lane + 1)
                for (bit_number = 0; bit_number < 4; bit_number = bit_number + 1) begin
                    position = 4 * fe_count[board] + bit_number - lane_delay[2 * board + lane];
                    if (position < 0 || fe_garbage[board])
                        word[4 * lane + bit_number] = next_random(0);
                    else
                        word[4 * lane + bit_number] = stream[2 * board + lane][position % 2048];
                end
            fe_count[board] = fe_count[board] + 1;
        end
    endtask

    reg [7:0] word0, word1, word2, word3;

    always @(posedge fe_clk[0]) begin front_end_step(0, word0); lane_bits0 <= word0; end
    always @(posedge fe_clk[1]) begin front_end_step(1, word1); lane_bits1 <= word1; end
    always @(posedge fe_clk[2]) begin front_end_step(2, word2); lane_bits2 <= word2; end
    always @(posedge fe_clk[3]) begin front_end_step(3, word3); lane_bits3 <= word3; end


    // BUS CHECKER

    integer beats_correct [0:3];
    integer zeros_in_use [0:3];     // zero reads of a link that was in use
    integer zeros_idle [0:3];
    integer beats_wrong = 0;
    integer beats_total = 0;
    integer slot_expected = 48;
    integer last_bus_period = -1;
    integer periods_short = 0;          // periods with other than 48 beats
    integer zero_log_total = 0;
    integer zero_log_board [0:1023];
    integer zero_log_element [0:1023];
    integer zero_log_period [0:1023];
    reg     check_x;
    integer x_seen = 0;
    reg [3:0] in_use_before;

    task check_element;
        input integer element;
        input integer read_period;
        input [15:0] data;
        input        in_use;
        integer board;
        reg [15:0] expected;
        begin
            board    = element / 24;
            expected = sample_value(element, read_period - latency);
            if (data == expected)
                beats_correct[board] = beats_correct[board] + 1;
            else if (data == 16'd0) begin
                if (in_use) begin
                    zeros_in_use[board] = zeros_in_use[board] + 1;
                    if (zero_log_total < 1024) begin
                        zero_log_board[zero_log_total]   = board;
                        zero_log_element[zero_log_total] = element;
                        zero_log_period[zero_log_total]  = read_period - latency;
                    end
                    zero_log_total = zero_log_total + 1;
                end else
                    zeros_idle[board] = zeros_idle[board] + 1;
            end else begin
                beats_wrong = beats_wrong + 1;
                if (beats_wrong <= 5)
                    $display("wrong sample: element %0d read in period %0d is %h, expected %h",
                             element, read_period, data, expected);
            end
        end
    endtask

    integer read_period;
    integer bus_mod;

    always @(negedge clk_dsp) begin
        if (check_x && !rst_dsp && timing_run &&
            ((^{bus_valid, link_locked, link_in_use, missing_event, link_rst, link_restart}) === 1'bx ||
             (bus_valid && (^{bus_slot, bus_data0, bus_data1, bus_sample_mod}) === 1'bx))) begin
            x_seen = x_seen + 1;
            if (x_seen <= 3)
                $display("unknown output at period %0d phase %0d", abs_period, abs_phase);
        end

        if (bus_valid && !rst_dsp) begin
            beats_total = beats_total + 1;
            bus_mod     = bus_sample_mod;
            read_period = abs_period - ((abs_period - base_period - bus_mod) % 2560 + 2560) % 2560;
            if (read_period != last_bus_period) begin
                if (slot_expected != 48 && last_bus_period >= 0)
                    periods_short = periods_short + 1;
                slot_expected   = 0;
                last_bus_period = read_period;
            end
            if (bus_slot != slot_expected)
                periods_short = periods_short + 1;
            slot_expected = slot_expected + 1;
            check_element(bus_slot, read_period, bus_data0, bus_slot < 24 ? in_use_before[0] : in_use_before[1]);
            check_element(48 + bus_slot, read_period, bus_data1, bus_slot < 24 ? in_use_before[2] : in_use_before[3]);
        end
        in_use_before = link_in_use;
    end

    // LINK EVENTS

    integer board_index_loop;
    integer lock_rise [0:3];            // clock count of the last rise of link_locked
    integer use_rise_period [0:3];      // period of the last rise of link_in_use
    integer use_rise_count [0:3];
    integer use_fall_clock [0:3];       // clock count of the last fall of link_in_use
    integer use_fall_count [0:3];
    integer join_wrong = 0;
    integer domain_restarts [0:3];      // rises of link_restart after rst_dsp
    reg [3:0] locked_before, use_before, restart_before;
    integer board_number, candidate;

    // A link rejoins at period n_s + L of the first sync whose strobe follows its lock.
    always @(negedge clk_dsp) begin
        for (board_number = 0; board_number < 4; board_number = board_number + 1) begin
            if (link_locked[board_number] && !locked_before[board_number])
                lock_rise[board_number] = clock_count;
            if (link_in_use[board_number] && !use_before[board_number]) begin
                use_rise_period[board_number] = abs_period;
                use_rise_count[board_number]  = use_rise_count[board_number] + 1;
                candidate = -1;
                for (board_index_loop = 0; board_index_loop < sync_total; board_index_loop = board_index_loop + 1)
                    if (candidate < 0 && 80 * sync_at[board_index_loop] + 2 > lock_rise[board_number])
                        candidate = sync_at[board_index_loop];
                if (abs_period != candidate + latency) begin
                    join_wrong = join_wrong + 1;
                    $display("board %0d joined in period %0d, first sync after its lock %0d, L %0d",
                             board_number, abs_period, candidate, latency);
                end
            end
            if (!link_in_use[board_number] && use_before[board_number]) begin
                use_fall_clock[board_number] = clock_count;
                use_fall_count[board_number] = use_fall_count[board_number] + 1;
            end
            if (link_restart[board_number] && !restart_before[board_number])
                domain_restarts[board_number] = domain_restarts[board_number] + 1;
        end
        locked_before  = link_locked;
        use_before     = link_in_use;
        restart_before = link_restart;
    end

    // HELPERS

    task wait_until;
        input integer period;
        input integer phase_wanted;
        begin
            // the step after the edge lets the timing generator update first
            while (abs_period < period || (abs_period == period && abs_phase < phase_wanted)) begin
                @(posedge clk_dsp);
                #1;
            end
        end
    endtask

    // Inputs change one step after a clock edge, never on it, so a request lasts exactly one clock.
    task pulse_end;
        begin
            @(posedge clk_dsp);
            #1 restart_request = 4'd0;
        end
    endtask

    task expect_equal;
        input [8*48-1:0] what;
        input integer    board;
        input integer    actual;
        input integer    wanted;
        begin
            if (actual != wanted) begin
                failures = failures + 1;
                $display("check failed: %0s board %0d is %0d, expected %0d", what, board, actual, wanted);
            end
        end
    endtask

    task expect_true;
        input [8*96-1:0] what;
        input            condition;
        begin
            if (!condition) begin
                failures = failures + 1;
                $display("check failed: %0s", what);
            end
        end
    endtask

    task add_crc_error;
        input integer board;
        input integer lane;
        input integer period;
        begin
            crc_error_board[crc_error_total]  = board;
            crc_error_lane[crc_error_total]   = lane;
            crc_error_period[crc_error_total] = period;
            crc_error_total = crc_error_total + 1;
        end
    endtask

    task add_fault;
        input integer board;
        input integer lane;
        input integer period;
        input integer kind;
        input integer character;
        input integer value;
        begin
            fault_board[fault_total]     = board;
            fault_lane[fault_total]      = lane;
            fault_period[fault_total]    = period;
            fault_kind[fault_total]      = kind;
            fault_character[fault_total] = character;
            fault_value[fault_total]     = value;
            fault_total = fault_total + 1;
        end
    endtask

    task add_pings;
        input integer first;
        input integer length;
        input integer count;
        integer ping;
        begin
            for (ping = 0; ping < count; ping = ping + 1) begin
                sync_at[sync_total] = first + ping * length;
                sync_total = sync_total + 1;
            end
        end
    endtask

    function integer counter;
        input [127:0] counters;
        input integer board;
        begin
            counter = counters[32 * board +: 32];
        end
    endfunction

    task expect_counters;
        input integer board;
        input integer crc_wanted;
        input integer code_wanted;
        input integer index_wanted;
        input integer restarts_wanted;
        begin
            if (crc_wanted >= 0)
                expect_equal("crc_errors", board, counter(crc_errors, board), crc_wanted);
            if (code_wanted >= 0)
                expect_equal("code_errors", board, counter(code_errors, board), code_wanted);
            expect_equal("index_errors", board, counter(index_errors, board), index_wanted);
            expect_equal("restarts", board, counter(restarts, board), restarts_wanted);
            expect_equal("missing_samples against zero reads in use", board,
                         counter(missing_samples, board), zeros_in_use[board]);
        end
    endtask

    function integer zero_reads;     // zero reads in use of one lane frame
        input integer board;
        input integer lane;
        input integer period;
        integer entry;
        begin
            zero_reads = 0;
            for (entry = 0; entry < zero_log_total && entry < 1024; entry = entry + 1)
                if (zero_log_board[entry] == board && zero_log_period[entry] == period &&
                    zero_log_element[entry] / 12 == 2 * board + lane)
                    zero_reads = zero_reads + 1;
        end
    endfunction

    // CLOCK HOLDS

    integer return_clock [0:3];         // clock count at the end of the last hold

    // The front end runs on through a hold, so a hold of whole periods keeps every alignment.
    task hold_clock;
        input integer board;
        input integer edges;
        integer target;
        begin
            target = edges_held[32 * board +: 32] + edges;
            clock_hold[board] = 1'b1;
            wait (edges_held[32 * board +: 32] == target);
            clock_hold[board] = 1'b0;
            return_clock[board] = clock_count;
        end
    endtask

    task run_clock;
        input integer board;
        input integer edges;
        integer target;
        begin
            target = edges_sent[32 * board +: 32] + edges;
            wait (edges_sent[32 * board +: 32] == target);
        end
    endtask

    // The hold ends about 24 link clocks before the comma of lane 0's frame of this period,
    // so that frame is the first one that the receiver sees after its reset.
    task stop_before_frame;
        input integer board;
        input integer period;
        input integer edges;
        integer comma_word;
        begin
            comma_word = ((period - fe_first_period[board]) * 320 + lane_delay[2 * board]) / 4;
            while (fe_count[board] < comma_word - 24 - edges)
                @(posedge clk_dsp);
            hold_clock(board, edges);
        end
    endtask

    // locked within 12 periods of the last return, not before the given number, and in use
    // from the given period
    task expect_rejoin;
        input integer board;
        input integer join_period;
        input integer earliest;
        input integer run;              // clocks between the two holds, for the message
        begin
            if (lock_rise[board] < return_clock[board] + 80 * earliest ||
                lock_rise[board] > return_clock[board] + 80 * 12 ||
                use_rise_period[board] != join_period) begin
                failures = failures + 1;
                if (run >= 0)
                    $display("check failed: board %0d, run of %0d clocks: last lock %0d clocks from its return, last join in period %0d, expected %0d to %0d clocks and period %0d",
                             board, run, lock_rise[board] - return_clock[board], use_rise_period[board],
                             80 * earliest, 80 * 12, join_period);
                else
                    $display("check failed: board %0d: last lock %0d clocks from its return, last join in period %0d, expected %0d to %0d clocks and period %0d",
                             board, lock_rise[board] - return_clock[board], use_rise_period[board],
                             80 * earliest, 80 * 12, join_period);
            end
        end
    endtask

    task expect_clean_run;
        integer board;
        begin
            for (board = 0; board < 4; board = board + 1) begin
                expect_counters(board, 0, 0, 0, 0);
                expect_equal("zero reads in use", board, zeros_in_use[board], 0);
                expect_equal("fe_status", board, fe_status[16 * board +: 16],
                             {status_flags(board, 1) | 8'd1, status_flags(board, 0) | 8'd1});
            end
        end
    endtask

    // SCENARIOS

    integer board, lane, expected_zeros, entry, fault_clock;
    integer ping, expected_crc;
    integer run_length [0:3];

    initial begin
        if (!$value$plusargs("scenario=%s", scenario))
            scenario = "lock";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("latency=%d", latency))
            latency = 8;
        random_state = seed;
        failures     = 0;
        check_x      = 1'b0;
        sync_total   = 0;
        crc_error_total = 0;
        fault_total  = 0;
        release_next = 1'b0;

        rst_dsp         = 1'b1;
        restart_request = 4'd0;
        align_latency   = latency[4:0];
        sample_strobe   = 1'b0;
        sync_strobe     = 1'b0;
        phase           = 7'd0;
        sample_mod      = 12'd0;
        clock_stop      = 4'd0;
        clock_hold      = 4'd0;
        fe_resync       = 4'b1111;
        fe_garbage      = 4'd0;
        locked_before   = 4'd0;
        use_before      = 4'd0;
        restart_before  = 4'b1111;
        in_use_before   = 4'd0;

        for (board = 0; board < 4; board = board + 1) begin
            clock_start[board]      = 1 + (seed * 7919 + board * 3571) % 10416;
            drift_step[board]       = 0;
            drift_limit[board]      = 0;
            fe_count[board]         = 0;
            fe_extra[board]         = 0;
            fe_missed_sync[board]   = -1;
            fe_first_period[board]  = -1;
            index_error_at[board]   = -1000000;  // never a period, also for a front end late from the start
            index_error_lane[board] = 0;
            code_error_at[board]    = -1000000;
            code_error_lane[board]  = 0;
            fe_jump_at[board]       = -1000000;
            fe_jump[board]          = 0;
            return_clock[board]     = 0;
            run_length[board]       = 0;
            beats_correct[board]    = 0;
            zeros_in_use[board]     = 0;
            zeros_idle[board]       = 0;
            lock_rise[board]        = 0;
            use_rise_period[board]  = -1;
            use_rise_count[board]   = 0;
            use_fall_clock[board]   = -1;
            use_fall_count[board]   = 0;
            domain_restarts[board]  = 0;
            for (lane = 0; lane < 2; lane = lane + 1) begin
                lane_delay[2 * board + lane]   = (seed * 104729 + (2 * board + lane) * 7727) % 200;
                fe_disparity[2 * board + lane] = 1'b0;
            end
        end

        // LOCK FROM A RANDOM BIT OFFSET, ALL LINKS IN USE FROM THE FIRST SYNC
        if (scenario == "lock" || scenario == "reset_x") begin
            check_x = scenario == "reset_x";
            add_pings(160, 480, 6);
            #(40 * 2 * HALF_PERIOD) rst_dsp = 1'b0;
            wait_until(scenario == "reset_x" ? 400 : 3040, 0);
            for (board = 0; board < 4; board = board + 1) begin
                expect_true("link locked", link_locked[board]);
                expect_equal("in_use rises", board, use_rise_count[board], 1);
                expect_equal("joined in period", board, use_rise_period[board], 160 + latency);
                // eight good frames on both lanes are needed, so lock takes more than 8 periods
                expect_true("lock took at least eight frames", lock_rise[board] >= 80 * 9);
                expect_true("locked within 40 periods", lock_rise[board] < 80 * 40);
            end
            expect_clean_run;
            expect_equal("wrong samples", 0, beats_wrong, 0);
            expect_equal("bus periods with a slot out of order", 0, periods_short, 0);
            expect_true("no unknown output after reset", x_seen == 0);
        end

        // SLOW PHASE DRIFT OF EVERY LINK CLOCK
        else if (scenario == "drift") begin
            drift_step[0]  = 3;  drift_limit[0] = 30000;
            drift_step[1]  = 5;  drift_limit[1] = 45000;
            drift_step[2]  = 8;  drift_limit[2] = 20000;
            drift_step[3]  = 20; drift_limit[3] = 150000;
            add_pings(160, 800, 8);
            #(40 * 2 * HALF_PERIOD) rst_dsp = 1'b0;
            wait_until(6500, 0);
            for (board = 0; board < 4; board = board + 1) begin
                expect_equal("in_use rises", board, use_rise_count[board], 1);
                expect_equal("in_use falls", board, use_fall_count[board], 0);
            end
            expect_clean_run;
            expect_equal("wrong samples", 0, beats_wrong, 0);
            expect_equal("bus periods with a slot out of order", 0, periods_short, 0);
        end

        // ONE CRC ERROR ON BOARD B LANE 0 AND ONE ON BOARD D LANE 1
        else if (scenario == "crc_error") begin
            add_pings(160, 480, 3);
            add_crc_error(1, 0, 700);
            add_crc_error(3, 1, 900);
            #(40 * 2 * HALF_PERIOD) rst_dsp = 1'b0;
            wait_until(1200, 0);
            expect_counters(0, 0, 0, 0, 0);
            expect_counters(1, 1, 0, 0, 0);
            expect_counters(2, 0, 0, 0, 0);
            expect_counters(3, 1, 0, 0, 0);
            expect_equal("zero reads in use", 1, zeros_in_use[1], 12);
            expect_equal("zero reads in use", 3, zeros_in_use[3], 12);
            expected_zeros = 0;
            for (entry = 0; entry < zero_log_total && entry < 1024; entry = entry + 1)
                if ((zero_log_board[entry] == 1 && zero_log_period[entry] == 700 &&
                     zero_log_element[entry] >= 24 && zero_log_element[entry] < 36) ||
                    (zero_log_board[entry] == 3 && zero_log_period[entry] == 900 &&
                     zero_log_element[entry] >= 84 && zero_log_element[entry] < 96))
                    expected_zeros = expected_zeros + 1;
            expect_equal("zero reads of the failed frames", 0, expected_zeros, 24);
            expect_equal("wrong samples", 0, beats_wrong, 0);
        end

        // PING LENGTHS THAT ARE NOT MULTIPLES OF 128
        else if (scenario == "ping_lengths") begin
            add_pings(160, 480, 1);
            add_pings(640, 800, 1);
            add_pings(1440, 1120, 1);
            add_pings(2560, 2400, 1);
            add_pings(4960, 160, 2);
            if ($test$plusargs("long")) begin
                add_pings(5280, 24000, 1);
                add_pings(29280, 480, 1);
            end else
                add_pings(5280, 480, 1);
            #(40 * 2 * HALF_PERIOD) rst_dsp = 1'b0;
            wait_until(sync_at[sync_total - 1] + 400, 0);
            for (board = 0; board < 4; board = board + 1) begin
                expect_equal("in_use rises", board, use_rise_count[board], 1);
                expect_equal("in_use falls", board, use_fall_count[board], 0);
            end
            expect_clean_run;
            expect_equal("wrong samples", 0, beats_wrong, 0);
            expect_equal("bus periods with a slot out of order", 0, periods_short, 0);
        end

        // LINK LOSS AND RELOCK AROUND SYNCS
        else if (scenario == "loss_relock") begin
            add_pings(160, 480, 6);
            #(40 * 2 * HALF_PERIOD) rst_dsp = 1'b0;

            // board C loses its clock three periods before the sync at 1120 and relocks after it
            wait_until(1117, 10);
            clock_stop[2] = 1'b1;
            fault_clock = clock_count;
            wait_until(1123, 0);
            clock_stop[2] = 1'b0;
            fe_resync[2]  = 1'b1;
            expect_true("board C out of use within 32 clocks of its clock stopping",
                        use_fall_count[2] == 1 && use_fall_clock[2] - fault_clock <= 32);

            // board B sends garbage after the sync at 1600 and relocks before the sync at 2080
            wait_until(1700, 40);
            fe_garbage[1] = 1'b1;
            fault_clock = clock_count;
            wait_until(1705, 0);
            fe_garbage[1] = 1'b0;
            expect_true("board B out of use within two periods of losing its commas",
                        use_fall_count[1] == 1 && use_fall_clock[1] - fault_clock <= 160);

            // board A loses its clock before the sync at 2080 and relocks after it
            wait_until(2075, 70);
            clock_stop[0] = 1'b1;
            wait_until(2081, 0);
            clock_stop[0] = 1'b0;
            fe_resync[0]  = 1'b1;

            wait_until(2960, 0);
            expect_equal("in_use falls", 0, use_fall_count[0], 1);
            expect_equal("in_use falls", 1, use_fall_count[1], 1);
            expect_equal("in_use falls", 2, use_fall_count[2], 1);
            expect_equal("in_use falls", 3, use_fall_count[3], 0);
            expect_equal("rejoined in period", 0, use_rise_period[0], 2560 + latency);
            expect_equal("rejoined in period", 1, use_rise_period[1], 2080 + latency);
            expect_equal("rejoined in period", 2, use_rise_period[2], 1600 + latency);
            // the frame that board B was receiving when the garbage began may count a CRC error
            for (board = 0; board < 4; board = board + 1)
                expect_counters(board, board == 1 ? -1 : 0, -1, 0, board == 3 ? 0 : 1);
            expect_true("board B counts at most one CRC error", counter(crc_errors, 1) <= 1);
            expect_equal("zero reads in use", 3, zeros_in_use[3], 0);
            expect_true("board A and C read at most one period as missing before the stop is seen",
                        zeros_in_use[0] <= 24 && zeros_in_use[2] <= 24);
            expect_equal("wrong samples", 0, beats_wrong, 0);
            expect_equal("joins at the wrong period", 0, join_wrong, 0);
        end

        // RESTART REQUESTS IN MID-TRAFFIC
        else if (scenario == "restart") begin
            add_pings(160, 480, 4);
            #(40 * 2 * HALF_PERIOD) rst_dsp = 1'b0;
            wait_until(700, 30);
            restart_request = 4'b0001;
            fault_clock = clock_count;
            pulse_end;
            wait_until(700, 35);
            expect_true("board A out of use within two clocks of the request",
                        use_fall_count[0] == 1 && use_fall_clock[0] - fault_clock <= 2);
            expect_true("board A link domain in reset", link_rst[0] && link_restart[0]);

            // board D restarts between a sync and its period n_s + L
            wait_until(1121, 5);
            restart_request = 4'b1000;
            pulse_end;

            wait_until(1900, 0);
            expect_equal("rejoined in period", 0, use_rise_period[0], 1120 + latency);
            expect_equal("rejoined in period", 3, use_rise_period[3], 1600 + latency);
            expect_counters(0, 0, 0, 0, 1);
            expect_counters(1, 0, 0, 0, 0);
            expect_counters(2, 0, 0, 0, 0);
            expect_counters(3, 0, 0, 0, 1);
            expect_equal("zero reads in use", 0, zeros_in_use[0], 0);
            expect_equal("zero reads in use", 1, zeros_in_use[1], 0);
            expect_equal("zero reads in use", 2, zeros_in_use[2], 0);
            expect_equal("zero reads in use", 3, zeros_in_use[3], 0);
            expect_equal("in_use falls", 1, use_fall_count[1], 0);
            expect_equal("in_use falls", 2, use_fall_count[2], 0);
            expect_equal("wrong samples", 0, beats_wrong, 0);
            expect_equal("joins at the wrong period", 0, join_wrong, 0);
        end

        // CLK_DSP RESET ALONE IN MID-TRAFFIC
        else if (scenario == "dsp_reset") begin
            check_x = 1'b1;
            add_pings(160, 480, 4);
            add_crc_error(2, 0, 500);
            #(40 * 2 * HALF_PERIOD) rst_dsp = 1'b0;
            wait_until(700, 17);
            expect_true("all links in use before the reset", link_in_use == 4'b1111);
            rst_dsp = 1'b1;
            #(2 * HALF_PERIOD);
            expect_true("links out of use and held in restart during the reset",
                        link_in_use == 4'b0000 && link_restart == 4'b1111 && link_rst == 4'b1111);
            expect_true("counters cleared by the reset",
                        crc_errors == 128'd0 && restarts == 128'd0 && missing_samples == 128'd0);
            // release so that the first cycle after the reset is a sample strobe, with a restart request
            wait_until(703, 79);
            release_next = 1'b1;
            @(negedge clk_dsp);
            @(negedge clk_dsp);
            rst_dsp         = 1'b0;
            release_next    = 1'b0;
            restart_request = 4'b0010;
            expect_true("sample strobe in the first cycle after the reset", sample_strobe);
            pulse_end;
            for (board = 0; board < 4; board = board + 1) begin
                use_rise_count[board] = 0;
                zeros_in_use[board]   = 0;
            end
            wait_until(1500, 0);
            for (board = 0; board < 4; board = board + 1) begin
                expect_equal("in_use rises after the reset", board, use_rise_count[board], 1);
                expect_equal("rejoined in period", board, use_rise_period[board], 1120 + latency);
                expect_counters(board, 0, 0, 0, 0);
            end
            expect_equal("wrong samples", 0, beats_wrong, 0);
            expect_equal("joins at the wrong period", 0, join_wrong, 0);
            expect_true("no unknown output after reset", x_seen == 0);
        end

        // ERROR THRESHOLD, CODE ERROR AND INDEX ERROR
        else if (scenario == "errors") begin
            add_pings(160, 480, 4);
            // board A: five CRC errors within 61 frames, so the link is lost
            for (entry = 0; entry < 4; entry = entry + 1)
                add_crc_error(0, 1, 700 + 10 * entry);
            add_crc_error(0, 1, 760);
            // board C: five within 71 frames but never more than four in 64, so the link stays
            for (entry = 0; entry < 4; entry = entry + 1)
                add_crc_error(2, 0, 700 + 10 * entry);
            add_crc_error(2, 0, 770);
            code_error_at[3]  = 900;
            code_error_lane[3] = 1;
            index_error_at[1] = 1000;
            index_error_lane[1] = 0;
            #(40 * 2 * HALF_PERIOD) rst_dsp = 1'b0;
            wait_until(1400, 0);
            expect_equal("in_use falls", 0, use_fall_count[0], 1);
            expect_true("board A lost after its fifth error", use_fall_clock[0] > 80 * 760 && use_fall_clock[0] < 80 * 764);
            expect_equal("rejoined in period", 0, use_rise_period[0], 1120 + latency);
            expect_equal("in_use falls", 2, use_fall_count[2], 0);
            expect_counters(0, 5, 0, 0, 1);
            expect_counters(2, 5, 0, 0, 0);
            expect_equal("zero reads in use", 2, zeros_in_use[2], 60);
            expect_counters(1, 0, 0, 1, 0);
            expect_equal("zero reads in use", 1, zeros_in_use[1], 12);
            expect_true("code error counted on board D", counter(code_errors, 3) >= 1);
            expect_equal("zero reads in use", 3, zeros_in_use[3], 12);
            expect_equal("in_use falls", 3, use_fall_count[3], 0);
            expect_equal("wrong samples", 0, beats_wrong, 0);
        end

        // A LATENCY CHANGE RESTARTS EVERY LINK
        else if (scenario == "latency_change") begin
            add_pings(160, 480, 4);
            #(40 * 2 * HALF_PERIOD) rst_dsp = 1'b0;
            wait_until(700, 3);
            align_latency = 5'd13;
            // reads of this period before the links drop out still use the old latency
            wait_until(701, 0);
            latency = 13;
            wait_until(1400, 0);
            for (board = 0; board < 4; board = board + 1) begin
                expect_equal("in_use falls", board, use_fall_count[board], 1);
                expect_equal("rejoined in period", board, use_rise_period[board], 1120 + 13);
                expect_counters(board, 0, 0, 0, 1);
            end
            expect_equal("wrong samples", 0, beats_wrong, 0);
        end

        // FRAMES LATER THAN L ARE READ AS MISSING, NEVER AS DATA, AND EACH JOIN ENDS IN A RESTART
        else if (scenario == "latency_short") begin
            latency = 4;
            align_latency = 5'd4;
            for (board = 0; board < 4; board = board + 1)
                fe_extra[board] = 4 + board;
            add_pings(160, 480, 3);
            #(40 * 2 * HALF_PERIOD) rst_dsp = 1'b0;
            wait_until(1100, 0);
            for (board = 0; board < 4; board = board + 1) begin
                expect_equal("correct reads", board, beats_correct[board], 0);
                expect_equal("in_use rises", board, use_rise_count[board], 2);
                expect_equal("zero reads in use", board, zeros_in_use[board], 2 * 384);
                expect_counters(board, 0, 0, 0, 2);
            end
            expect_equal("wrong samples", 0, beats_wrong, 0);
            expect_equal("joins at the wrong period", 0, join_wrong, 0);
        end

        // CLEAN FRAMES MORE THAN L + 96 PERIODS LATE ARE NEVER READ AS CURRENT
        else if (scenario == "late_front_end") begin
            // pings of 640 samples, a multiple of 128, so that the tags alone would take the
            // previous ping's words as current after every join
            fe_extra[1] = latency + 100;
            add_pings(160, 640, 4);
            #(40 * 2 * HALF_PERIOD) rst_dsp = 1'b0;
            wait_until(2400, 0);
            expect_equal("correct reads", 1, beats_correct[1], 0);
            expect_equal("in_use rises", 1, use_rise_count[1], 4);
            expect_equal("in_use falls", 1, use_fall_count[1], 4);
            expect_equal("zero reads in use", 1, zeros_in_use[1], 4 * 384);
            expect_counters(1, 0, 0, 0, 4);
            // the last join is at 2080 + L, and board B's last read is bus slot 47 at phase 53
            expect_equal("last fall in period", 1, use_fall_clock[1] / 80, 2080 + latency + 15);
            expect_equal("last fall at phase", 1, use_fall_clock[1] % 80, 55);
            for (board = 0; board < 4; board = board + 1)
                if (board != 1) begin
                    expect_counters(board, 0, 0, 0, 0);
                    expect_equal("zero reads in use", board, zeros_in_use[board], 0);
                end
            expect_equal("wrong samples", 0, beats_wrong, 0);
            expect_equal("joins at the wrong period", 0, join_wrong, 0);
        end

        // A FRONT END WHOSE LINK CLOCK RUNS 10 % SLOW FALLS FURTHER BEHIND WITH EVERY PERIOD
        else if (scenario == "drifting_front_end") begin
            // clean frames, on time at the first join and then later by about 0.1 period in every
            // period, so the joins at 808, 1448 and 2088 meet words 64, 128 and 192 indices old
            drift_limit[3] = 32'h7fffffff;
            add_pings(160, 640, 4);
            #(40 * 2 * HALF_PERIOD) rst_dsp = 1'b0;
            wait_until(300, 0);
            drift_step[3] = 1200;
            wait_until(2400, 0);
            expect_true("board D read some samples while it was early enough", beats_correct[3] > 0);
            expect_true("board D restarted in more than one ping", counter(restarts, 3) >= 2);
            expect_equal("restarts against in_use falls", 3, counter(restarts, 3), use_fall_count[3]);
            expect_counters(3, 0, 0, 0, counter(restarts, 3));
            for (board = 0; board < 3; board = board + 1) begin
                expect_counters(board, 0, 0, 0, 0);
                expect_equal("zero reads in use", board, zeros_in_use[board], 0);
            end
            expect_equal("wrong samples", 0, beats_wrong, 0);
            expect_equal("joins at the wrong period", 0, join_wrong, 0);
        end

        // A FRONT END THAT MISSES A SYNC MARKER IS RESTARTED AND REJOINS AT THE NEXT SYNC
        else if (scenario == "missed_marker") begin
            add_pings(160, 480, 3);
            add_pings(1760, 480, 2);
            // board C misses the marker after a ping of 480 samples, board A after one of 640,
            // which is a multiple of 128 so that the tags alone would take the old count
            fe_missed_sync[2] = 640;
            fe_missed_sync[0] = 1760;
            #(40 * 2 * HALF_PERIOD) rst_dsp = 1'b0;
            wait_until(2600, 0);
            expect_counters(0, 0, 0, 0, 1);
            expect_counters(2, 0, 0, 0, 1);
            expect_equal("zero reads in use", 0, zeros_in_use[0], 384);
            expect_equal("zero reads in use", 2, zeros_in_use[2], 384);
            expect_equal("fall in period", 0, use_fall_clock[0] / 80, 1760 + latency + 15);
            expect_equal("fall at phase", 0, use_fall_clock[0] % 80, 31);
            expect_equal("fall in period", 2, use_fall_clock[2] / 80, 640 + latency + 15);
            expect_equal("fall at phase", 2, use_fall_clock[2] % 80, 31);
            expect_equal("rejoined in period", 0, use_rise_period[0], 2240 + latency);
            expect_equal("rejoined in period", 2, use_rise_period[2], 1120 + latency);
            expected_zeros = 0;
            for (entry = 0; entry < zero_log_total && entry < 1024; entry = entry + 1)
                if (zero_log_period[entry] < (zero_log_board[entry] == 0 ? 1760 : 640) ||
                    zero_log_period[entry] > (zero_log_board[entry] == 0 ? 1775 : 655))
                    expected_zeros = expected_zeros + 1;
            expect_equal("zero reads outside the 16 periods after the missed sync", 0, expected_zeros, 0);
            for (board = 1; board < 4; board = board + 2) begin
                expect_counters(board, 0, 0, 0, 0);
                expect_equal("in_use falls", board, use_fall_count[board], 0);
            end
            expect_equal("wrong samples", 0, beats_wrong, 0);
            expect_equal("joins at the wrong period", 0, join_wrong, 0);
        end

        // ERROR BURSTS BELOW THE LOSS THRESHOLD DO NOT MAKE A MISSING RUN
        else if (scenario == "missing_burst") begin
            add_pings(160, 480, 3);
            // board A: lane 0 then lane 1, 8 periods in a row with missing samples
            for (entry = 0; entry < 4; entry = entry + 1) begin
                add_crc_error(0, 0, 700 + entry);
                add_crc_error(0, 1, 704 + entry);
            end
            // board D: both lanes, 4 periods in a row with every sample missing
            for (entry = 0; entry < 4; entry = entry + 1) begin
                add_crc_error(3, 0, 900 + entry);
                add_crc_error(3, 1, 900 + entry);
            end
            #(40 * 2 * HALF_PERIOD) rst_dsp = 1'b0;
            wait_until(1200, 0);
            expect_counters(0, 8, 0, 0, 0);
            expect_counters(3, 8, 0, 0, 0);
            expect_equal("zero reads in use", 0, zeros_in_use[0], 96);
            expect_equal("zero reads in use", 3, zeros_in_use[3], 96);
            for (board = 0; board < 4; board = board + 1)
                expect_equal("in_use falls", board, use_fall_count[board], 0);
            expect_counters(1, 0, 0, 0, 0);
            expect_counters(2, 0, 0, 0, 0);
            expect_equal("wrong samples", 0, beats_wrong, 0);
        end

        // A BAD INDEX IN THE FIRST FRAME AFTER A START-UP COSTS ONE FRAME OF LOCK TIME
        else if (scenario == "index_after_start") begin
            add_pings(160, 480, 4);
            // Each clock is held for 30 periods while the front end counts on with flag bit 0 set.
            // The first lane 0 frame after the return carries another index under a good CRC on
            // board A, bit 4 of its low index byte flipped on board B, an invalid code there on
            // board C and a CRC error in a sample on board D.
            add_fault(0, 0, 731, FAULT_INDEX, 2, frame_index(0, 731) + 'h105);
            add_fault(1, 0, 791, FAULT_FLIP, 2, 'h10);
            add_fault(2, 0, 851, FAULT_INVALID, 2, 0);
            add_crc_error(3, 0, 911);
            #(40 * 2 * HALF_PERIOD) rst_dsp = 1'b0;
            stop_before_frame(0, 731, 2400);
            stop_before_frame(1, 791, 2400);
            stop_before_frame(2, 851, 2400);
            stop_before_frame(3, 911, 2400);
            wait_until(1700, 0);
            for (board = 0; board < 4; board = board + 1) begin
                expect_rejoin(board, 1120 + latency, 9, -1);
                expect_equal("in_use falls", board, use_fall_count[board], 1);
                expect_equal("link domain restarts", board, domain_restarts[board], 1);
                expect_counters(board, 0, 0, 0, 1);
                expect_equal("zero reads in use", board, zeros_in_use[board], 0);
            end
            expect_equal("wrong samples", 0, beats_wrong, 0);
            expect_equal("joins at the wrong period", 0, join_wrong, 0);
        end

        // A CLOCK THAT STOPS AGAIN WHILE ITS LINK STARTS UP
        else if (scenario == "stop_in_start_up") begin
            add_pings(160, 160, 10);
            #(40 * 2 * HALF_PERIOD) rst_dsp = 1'b0;

            // holds of 800 clocks around runs of 25 to 600 clocks, the four boards in turn
            for (entry = 0; entry < 24; entry = entry + 1) begin
                ping  = 320 + 160 * (entry / 4);
                board = entry % 4;
                run_length[board] = 25 * (entry + 1);
                wait_until(ping + 12 + 28 * board, 0);
                hold_clock(board, 800);
                run_clock(board, run_length[board]);
                hold_clock(board, 800);
                if (board == 3) begin
                    wait_until(ping + 160 + latency, 10);
                    for (board = 0; board < 4; board = board + 1)
                        expect_rejoin(board, ping + 160 + latency, 8, run_length[board]);
                end
            end

            // board C: 2,400 held, 300 run, 2,400 held
            wait_until(1292, 0);
            hold_clock(2, 2400);
            run_clock(2, 300);
            hold_clock(2, 2400);
            wait_until(1440 + latency, 10);
            expect_rejoin(2, 1440 + latency, 8, 300);

            // board B: a restart request, and 220 clocks later a hold of 30 periods
            wait_until(1452, 0);
            restart_request = 4'b0010;
            pulse_end;
            repeat (219) @(posedge clk_dsp);
            hold_clock(1, 2400);
            wait_until(1600 + latency, 10);
            expect_rejoin(1, 1600 + latency, 8, -1);

            // the second stop of every pattern restarts the link domain again
            for (board = 0; board < 4; board = board + 1) begin
                expect_counters(board, 0, 0, 0, board == 1 || board == 2 ? 7 : 6);
                expect_equal("in_use falls", board, use_fall_count[board], board == 1 || board == 2 ? 7 : 6);
                expect_equal("link domain restarts", board, domain_restarts[board], board == 1 || board == 2 ? 14 : 12);
                expect_equal("zero reads in use", board, zeros_in_use[board], 0);
            end
            expect_equal("wrong samples", 0, beats_wrong, 0);
            expect_equal("joins at the wrong period", 0, join_wrong, 0);
        end

        // A CORRUPTED INDEX AT OR BESIDE A PING'S FIRST FRAME COSTS ONE FRAME
        else if (scenario == "index_at_sync") begin
            add_pings(160, 480, 3);
            // Lane 0 frame of index 0 of ping 1 with another index under a good CRC on board A and
            // with bit 4 of its low index byte flipped on board B. Board C has the first fault one
            // frame earlier and board D the second one frame later.
            add_fault(0, 0, 640, FAULT_INDEX, 2, frame_index(0, 640) + 'h105);
            add_fault(1, 0, 640, FAULT_FLIP, 2, 'h10);
            add_fault(2, 0, 639, FAULT_INDEX, 2, frame_index(2, 639) + 'h105);
            add_fault(3, 0, 641, FAULT_FLIP, 2, 'h10);
            #(40 * 2 * HALF_PERIOD) rst_dsp = 1'b0;
            wait_until(1200, 0);
            expect_counters(0, 0, 0, 1, 0);
            expect_counters(1, 1, 0, 1, 0);
            expect_counters(2, 0, 0, 1, 0);
            expect_counters(3, 1, 0, 1, 0);
            for (board = 0; board < 4; board = board + 1) begin
                expect_equal("zero reads of the faulted frame", board,
                             zero_reads(board, 0, board == 2 ? 639 : board == 3 ? 641 : 640), 12);
                expect_equal("zero reads in use", board, zeros_in_use[board], 12);
                expect_equal("in_use falls", board, use_fall_count[board], 0);
            end
            expect_equal("wrong samples", 0, beats_wrong, 0);
        end

        // AN INDEX THAT READS 0 WHERE A MULTIPLE OF 32 IS DUE COSTS ONE FRAME
        else if (scenario == "index_zero_mid_ping") begin
            add_pings(160, 480, 3);
            // ping 1, lane 0: index 32 sent as 0 under a good CRC on board B, bit 6 of index 64
            // flipped on board C, an invalid code in the low byte of index 96 on board D, and on
            // board A bit 7 of index 128 flipped and an invalid code in the low byte of index 224
            add_fault(1, 0, 672, FAULT_INDEX, 2, 0);
            add_fault(2, 0, 704, FAULT_FLIP, 2, 'h40);
            add_fault(3, 0, 736, FAULT_INVALID, 2, 0);
            add_fault(0, 0, 768, FAULT_FLIP, 2, 'h80);
            add_fault(0, 0, 864, FAULT_INVALID, 2, 0);
            // Ping 2 on board B: index 37 sent as 0 under a good CRC, where no sync can fall. It is
            // refused, so index 32 in slot 0 is still read. On board C an invalid code in the low
            // byte of index 37 also reads 0 and costs one frame.
            add_fault(1, 0, 1157, FAULT_INDEX, 2, 0);
            add_fault(2, 0, 1157, FAULT_INVALID, 2, 0);
            #(40 * 2 * HALF_PERIOD) rst_dsp = 1'b0;
            wait_until(1250, 0);
            expect_counters(0, 2, 1, 2, 0);
            expect_counters(1, 0, 0, 2, 0);
            expect_counters(2, 2, 1, 2, 0);
            expect_counters(3, 1, 1, 1, 0);
            expect_equal("zero reads of the faulted frame", 0, zero_reads(0, 0, 768), 12);
            expect_equal("zero reads of the faulted frame", 0, zero_reads(0, 0, 864), 12);
            expect_equal("zero reads of the faulted frame", 1, zero_reads(1, 0, 672), 12);
            expect_equal("zero reads of the faulted frame", 1, zero_reads(1, 0, 1157), 12);
            expect_equal("zero reads of the frame in slot 0", 1, zero_reads(1, 0, 1152), 0);
            expect_equal("zero reads of the faulted frame", 2, zero_reads(2, 0, 704), 12);
            expect_equal("zero reads of the faulted frame", 2, zero_reads(2, 0, 1157), 12);
            expect_equal("zero reads of the faulted frame", 3, zero_reads(3, 0, 736), 12);
            expect_equal("zero reads in use", 0, zeros_in_use[0], 24);
            expect_equal("zero reads in use", 1, zeros_in_use[1], 24);
            expect_equal("zero reads in use", 2, zeros_in_use[2], 24);
            expect_equal("zero reads in use", 3, zeros_in_use[3], 12);
            for (board = 0; board < 4; board = board + 1)
                expect_equal("in_use falls", board, use_fall_count[board], 0);
            expect_equal("wrong samples", 0, beats_wrong, 0);
        end

        // A LEGAL 0 AFTER A SYNC IS TAKEN WHATEVER THE COUNT BEFORE IT
        else if (scenario == "count_jump") begin
            add_pings(160, 480, 3);
            // Board C's count runs 7 ahead from period 300, so its frames are refused until the
            // link is lost and relocks on the new count. Both lanes get one skew, so that each
            // counts its five refused frames before the loss.
            lane_delay[5] = lane_delay[4];
            fe_jump_at[2] = 300;
            fe_jump[2]    = 7;
            // board D's count jumps while its clock is held
            fe_jump_at[3] = 405;
            fe_jump[3]    = 7;
            #(40 * 2 * HALF_PERIOD) rst_dsp = 1'b0;
            wait_until(400, 0);
            hold_clock(3, 800);
            wait_until(1200, 0);
            expect_counters(0, 0, 0, 0, 0);
            expect_counters(1, 0, 0, 0, 0);
            expect_counters(2, 0, 0, 10, 1);
            expect_counters(3, 0, 0, 0, 1);
            for (board = 0; board < 4; board = board + 1) begin
                expect_equal("in_use falls", board, use_fall_count[board], board < 2 ? 0 : 1);
                expect_equal("zero reads in use", board, zeros_in_use[board], 0);
            end
            expect_equal("rejoined in period", 2, use_rise_period[2], 640 + latency);
            expect_equal("rejoined in period", 3, use_rise_period[3], 640 + latency);
            expect_equal("wrong samples", 0, beats_wrong, 0);
            expect_equal("joins at the wrong period", 0, join_wrong, 0);
        end

        // FRONT ENDS THAT KEEP THEIR COUNT THROUGH A CLK_DSP RESET
        else if (scenario == "count_through_reset") begin
            add_pings(160, 480, 2);
            // The timing restarts in period 710, and its first sync at 1190 comes 550 periods
            // after the front ends' last marker, so every index goes from 549 to 0 there.
            add_pings(1190, 480, 2);
            #(40 * 2 * HALF_PERIOD) rst_dsp = 1'b0;
            wait_until(708, 20);
            expect_true("all links in use before the reset", link_in_use == 4'b1111);
            rst_dsp = 1'b1;
            wait_until(709, 40);
            rst_dsp = 1'b0;
            wait_until(1750, 0);
            for (board = 0; board < 4; board = board + 1) begin
                expect_equal("in_use rises", board, use_rise_count[board], 2);
                expect_equal("in_use falls", board, use_fall_count[board], 1);
                expect_equal("rejoined in period", board, use_rise_period[board], 1190 + latency);
                expect_counters(board, 0, 0, 0, 0);
                expect_equal("zero reads in use", board, zeros_in_use[board], 0);
            end
            expect_equal("wrong samples", 0, beats_wrong, 0);
            expect_equal("joins at the wrong period", 0, join_wrong, 0);
        end

        // EACH BAD FRAME COUNTS ONCE IN THE LOCK RULE
        else if (scenario == "lock_weight") begin
            add_pings(160, 480, 4);
            // Three bad frames within 64: an invalid code in a sample character on board A lane 1,
            // a K28.0 there on board B lane 0, and bit 0 of the low index byte flipped in the
            // frames of index 41, 61 and 81 on board C lane 0. Board C lane 1 also gets an
            // invalid code in the low index byte of index 100, 130 and 160.
            for (entry = 0; entry < 3; entry = entry + 1) begin
                add_fault(0, 1, 700 + 20 * entry, FAULT_INVALID, 10, 0);
                add_fault(1, 0, 700 + 20 * entry, FAULT_K28_0, 15, 0);
                add_fault(2, 0, 681 + 20 * entry, FAULT_FLIP, 2, 1);
            end
            add_fault(2, 1, 740, FAULT_INVALID, 2, 0);
            add_fault(2, 1, 770, FAULT_INVALID, 2, 0);
            add_fault(2, 1, 800, FAULT_INVALID, 2, 0);
            // board D lane 0: four bad frames of four kinds keep lock, and a CRC error in a fifth
            // loses it
            add_fault(3, 0, 700, FAULT_INVALID, 8, 0);
            add_fault(3, 0, 712, FAULT_K28_0, 20, 0);
            add_fault(3, 0, 724, FAULT_FLIP, 2, 1);
            add_fault(3, 0, 736, FAULT_INDEX, 2, frame_index(3, 736) + 'h105);
            add_crc_error(3, 0, 748);
            // Ping 2 on board A lane 0: indices 12, 24, 44, 56 and 74 sent as 0 under a good CRC,
            // where no sync can fall. Each is refused, so the fifth loses lock.
            add_fault(0, 0, 1132, FAULT_INDEX, 2, 0);
            add_fault(0, 0, 1144, FAULT_INDEX, 2, 0);
            add_fault(0, 0, 1164, FAULT_INDEX, 2, 0);
            add_fault(0, 0, 1176, FAULT_INDEX, 2, 0);
            add_fault(0, 0, 1194, FAULT_INDEX, 2, 0);
            #(40 * 2 * HALF_PERIOD) rst_dsp = 1'b0;
            wait_until(747, 0);
            expect_true("board D locked and in use after four bad frames", link_locked[3] && link_in_use[3]);
            wait_until(1193, 0);
            expect_true("board A in use after four refuted syncs", link_in_use[0]);
            wait_until(1700, 0);

            // the CRC fails wherever the received byte differs from the one sent
            expected_crc = 0;
            for (entry = 0; entry < 3; entry = entry + 1)
                expected_crc = expected_crc + (sent_byte(0, 1, 700 + 20 * entry, 10) != 8'h00);
            expect_counters(0, expected_crc, 3, 5, 1);
            expected_crc = 0;
            for (entry = 0; entry < 3; entry = entry + 1)
                expected_crc = expected_crc + (sent_byte(1, 0, 700 + 20 * entry, 15) != 8'h1c);
            expect_counters(1, expected_crc, 3, 0, 0);
            expect_counters(2, 6, 3, 6, 0);
            expected_crc = (sent_byte(3, 0, 700, 8) != 8'h00) + (sent_byte(3, 0, 712, 20) != 8'h1c) + 2;
            expect_counters(3, expected_crc, 2, 2, 1);

            for (entry = 0; entry < 3; entry = entry + 1) begin
                expect_equal("zero reads of the faulted frame", 0, zero_reads(0, 1, 700 + 20 * entry), 12);
                expect_equal("zero reads of the faulted frame", 1, zero_reads(1, 0, 700 + 20 * entry), 12);
                expect_equal("zero reads of the faulted frame", 2, zero_reads(2, 0, 681 + 20 * entry), 12);
                expect_equal("zero reads of the faulted frame", 3, zero_reads(3, 0, 700 + 12 * entry), 12);
            end
            expect_equal("zero reads of the faulted frame", 2, zero_reads(2, 1, 740), 12);
            expect_equal("zero reads of the faulted frame", 2, zero_reads(2, 1, 770), 12);
            expect_equal("zero reads of the faulted frame", 2, zero_reads(2, 1, 800), 12);
            expect_equal("zero reads of the faulted frame", 3, zero_reads(3, 0, 736), 12);
            expect_equal("zero reads of the faulted frame", 0, zero_reads(0, 0, 1132), 12);
            expect_equal("zero reads of the faulted frame", 0, zero_reads(0, 0, 1144), 12);
            expect_equal("zero reads of the faulted frame", 0, zero_reads(0, 0, 1164), 12);
            expect_equal("zero reads of the faulted frame", 0, zero_reads(0, 0, 1176), 12);
            expect_equal("zero reads in use", 0, zeros_in_use[0], 84);
            expect_equal("zero reads in use", 1, zeros_in_use[1], 36);
            expect_equal("zero reads in use", 2, zeros_in_use[2], 72);
            expect_equal("zero reads in use", 3, zeros_in_use[3], 48);
            expect_equal("in_use falls", 0, use_fall_count[0], 1);
            expect_equal("in_use falls", 1, use_fall_count[1], 0);
            expect_equal("in_use falls", 2, use_fall_count[2], 0);
            expect_equal("in_use falls", 3, use_fall_count[3], 1);
            expect_true("board D lost after its fifth bad frame",
                        use_fall_clock[3] > 80 * 748 && use_fall_clock[3] < 80 * 752);
            expect_true("board A lost at its fifth refuted sync",
                        use_fall_clock[0] > 80 * 1195 && use_fall_clock[0] < 80 * 1199);
            expect_equal("rejoined in period", 3, use_rise_period[3], 1120 + latency);
            expect_equal("rejoined in period", 0, use_rise_period[0], 1600 + latency);
            expect_equal("wrong samples", 0, beats_wrong, 0);
            expect_equal("joins at the wrong period", 0, join_wrong, 0);
        end

        else begin
            failures = failures + 1;
            $display("unknown scenario %0s", scenario);
        end

        $display("%0s: %0d beats, correct %0d %0d %0d %0d, zero in use %0d %0d %0d %0d, wrong %0d",
                 scenario, beats_total, beats_correct[0], beats_correct[1], beats_correct[2], beats_correct[3],
                 zeros_in_use[0], zeros_in_use[1], zeros_in_use[2], zeros_in_use[3], beats_wrong);
        if (failures == 0)
            $display("PASS %0s latency %0d seed %0d", scenario, latency, seed);
        else
            $display("FAIL %0s latency %0d seed %0d: %0d checks failed", scenario, latency, seed, failures);
        $finish;
    end

endmodule
`default_nettype wire
