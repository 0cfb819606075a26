// Element aligner: reads the four alignment buffers onto the element bus.
`default_nettype none
module link_aligner (
    input  wire        clk,
    input  wire        rst,

    // ping timing
    input  wire        sample_strobe,
    input  wire [6:0]  phase,
    input  wire [11:0] sample_mod,
    input  wire        sync_strobe,
    input  wire [4:0]  align_latency,

    // links
    input  wire [3:0]  in_use,
    input  wire [3:0]  stop_exit,           // in_use falls in this clock for a stopped link clock
    output reg  [39:0] read_address,        // board k at [10*k +: 10]
    input  wire [71:0] read_word,           // board k at [18*k +: 18], two clocks after the address
    input  wire [3:0]  read_good,
    output reg  [8:0]  read_expected,       // index[15:7] wanted, with the address
    input  wire [3:0]  read_record_match,

    // events for the link monitors
    output reg         sync_event,          // sync period n_s has started
    output reg         join_event,          // period n_s + L has started, the read index is 0
    output reg         latency_change,
    output reg  [3:0]  missing,
    output reg  [3:0]  reads_done,          // with the board's last read of the period in missing

    // element bus
    output reg         bus_valid,
    output reg  [5:0]  bus_slot,
    output reg  [15:0] bus_data0,
    output reg  [15:0] bus_data1,
    output reg  [11:0] bus_sample_mod
);

    // TIMING INPUTS

    reg        strobe_in;
    reg        sync_in;
    reg [6:0]  phase_in;
    reg [11:0] mod_in;
    reg [4:0]  latency_in;

    always @(posedge clk or posedge rst)
        if (rst) begin
            strobe_in  <= 1'b0;
            sync_in    <= 1'b0;
            phase_in   <= 7'd127;
            latency_in <= 5'd8;
        end else begin
            strobe_in  <= sample_strobe;
            sync_in    <= sync_strobe && sample_strobe;
            phase_in   <= phase;
            latency_in <= align_latency;
        end

    always @(posedge clk)
        mod_in <= sample_mod;

    // READ INDEX

    // The read index is the canonical index delayed by L periods. It runs on through the old
    // ping after a sync and restarts at 0 in period n_s + L.
    reg        period_started;
    reg [15:0] read_index;      // canonical index delayed by L, modulo 65,536
    reg [4:0]  latency;
    reg        restart_armed;
    reg [4:0]  restart_count;
    reg [6:0]  phase_now;
    reg [11:0] period_mod;

    always @(posedge clk or posedge rst)
        if (rst) begin
            period_started <= 1'b0;
            read_index     <= 16'd0;
            latency        <= 5'd8;
            restart_armed  <= 1'b0;
            restart_count  <= 5'd0;
            phase_now      <= 7'd127;
            sync_event     <= 1'b0;
            join_event     <= 1'b0;
            latency_change <= 1'b0;
        end else begin
            phase_now      <= phase_in;
            latency        <= latency_in;
            latency_change <= latency != latency_in;
            sync_event     <= 1'b0;
            join_event     <= 1'b0;

            if (strobe_in) begin
                period_started <= 1'b1;
                if (sync_in) begin
                    read_index    <= read_index + 16'd1;
                    restart_armed <= 1'b1;
                    restart_count <= latency - 5'd1;
                    sync_event    <= 1'b1;
                end else if (restart_armed && restart_count == 5'd0) begin
                    read_index    <= 16'd0;
                    restart_armed <= 1'b0;
                    join_event    <= 1'b1;
                end else begin
                    read_index    <= read_index + 16'd1;
                    restart_count <= restart_count - {4'd0, restart_armed};
                end
            end
        end

    always @(posedge clk)
        if (strobe_in)
            period_mod <= mod_in;

    // READ ISSUE

    // Boards A and C on clocks 0 to 23, B and D on 24 to 47, one element of each per clock.
    wire       issue       = period_started && phase_now < 7'd48;
    wire       second_half = phase_now >= 7'd24;
    wire [4:0] element     = second_half ? phase_now[4:0] - 5'd24 : phase_now[4:0];

    reg        issue2, issue3, issue4;
    reg [5:0]  slot2, slot3, slot4;
    reg        half2, half3, half4;
    reg [1:0]  tag2, tag3, tag4;
    reg [11:0] mod2, mod3, mod4;

    always @(posedge clk or posedge rst)
        if (rst) begin
            issue2 <= 1'b0;
            issue3 <= 1'b0;
            issue4 <= 1'b0;
        end else begin
            issue2 <= issue;
            issue3 <= issue2;
            issue4 <= issue3;
        end

    always @(posedge clk) begin
        read_address <= {4{read_index[4:0], element}};
        slot2        <= phase_now[5:0];
        half2        <= second_half;
        tag2         <= read_index[6:5];
        mod2         <= period_mod;

        read_expected <= read_index[15:7];

        slot3 <= slot2;
        half3 <= half2;
        tag3  <= tag2;
        mod3  <= mod2;

        slot4 <= slot3;
        half4 <= half3;
        tag4  <= tag3;
        mod4  <= mod3;
    end

    // CHECK AND ZERO FILL

    wire [17:0] word_a = read_word[17:0];
    wire [17:0] word_b = read_word[35:18];
    wire [17:0] word_c = read_word[53:36];
    wire [17:0] word_d = read_word[71:54];

    wire [17:0] word0 = half4 ? word_b : word_a;
    wire [17:0] word1 = half4 ? word_d : word_c;
    wire        good0 = half4 ? read_good[1] : read_good[0];
    wire        good1 = half4 ? read_good[3] : read_good[2];
    wire        in_use0 = half4 ? in_use[1] : in_use[0];
    wire        in_use1 = half4 ? in_use[3] : in_use[2];

    // The slot, the word's tag and the slot's record make up the full index of the word.
    wire record0 = half4 ? read_record_match[1] : read_record_match[0];
    wire record1 = half4 ? read_record_match[3] : read_record_match[2];

    wire present0 = good0 && record0 && word0[17:16] == tag4;
    wire present1 = good1 && record1 && word1[17:16] == tag4;

    wire received0 = record0 && word0[17:16] == tag4;     // a frame of this index was taken in
    wire received1 = record1 && word1[17:16] == tag4;

    wire last_read = slot4 == 6'd23 || slot4 == 6'd47;

    // DRAIN AFTER A STOPPED CLOCK

    // A stopped link clock is seen 15 to 22 clocks late, while the buffer still holds the board's
    // last whole frames, so its reads go on until the first period in which neither lane took in
    // a frame of the read index. The match is taken without the CRC-good bit here, because it only
    // ends the drain and never lets a word through.
    wire [3:0] board_read     = {4{issue4}} & {half4, !half4, half4, !half4};
    wire [3:0] board_received = board_read & {received1, received1, received0, received0};
    wire [3:0] board_last     = board_read & {4{last_read}};

    reg  [3:0] draining;
    reg  [3:0] period_received;     // an earlier read of this period found a frame of the read index

    wire [3:0] period_empty = board_last & ~(period_received | board_received);
    wire [3:0] board_used   = in_use | stop_exit | draining;
    wire       use0         = half4 ? board_used[1] : board_used[0];
    wire       use1         = half4 ? board_used[3] : board_used[2];

    always @(posedge clk or posedge rst)
        if (rst) begin
            draining        <= 4'd0;
            period_received <= 4'd0;
        end else begin
            draining        <= ~in_use & (stop_exit | draining) & ~period_empty;
            period_received <= ~board_last & (period_received | board_received);
        end

    always @(posedge clk or posedge rst)
        if (rst) begin
            bus_valid  <= 1'b0;
            missing    <= 4'd0;
            reads_done <= 4'd0;
        end else begin
            bus_valid  <= issue4;
            missing    <= {issue4 && half4 && in_use1 && !present1,
                           issue4 && !half4 && in_use1 && !present1,
                           issue4 && half4 && in_use0 && !present0,
                           issue4 && !half4 && in_use0 && !present0};
            reads_done <= {4{issue4 && last_read}} & {half4, !half4, half4, !half4};
        end

    always @(posedge clk) begin
        bus_slot       <= slot4;
        bus_sample_mod <= mod4;
        bus_data0      <= use0 && present0 ? word0[15:0] : 16'd0;
        bus_data1      <= use1 && present1 ? word1[15:0] : 16'd0;
    end

endmodule
`default_nettype wire
