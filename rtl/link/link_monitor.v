// Link state, restart and counters of one board on the clk_dsp side.
`default_nettype none
module link_monitor (
    input  wire        clk,
    input  wire        rst,

    input  wire        restart_request,
    input  wire        restart_all,
    input  wire        sync_event,
    input  wire        join_event,
    input  wire        missing,
    input  wire        reads_done,          // the board's last read of the period is in missing

    // from the link clock domain, asynchronous here
    input  wire        link_locked,
    input  wire        link_activity,
    input  wire [23:0] link_error_counts,   // Gray-coded
    input  wire [7:0]  link_flags0,
    input  wire [7:0]  link_flags1,
    input  wire        flags_pulse0,        // already in clk_dsp
    input  wire        flags_pulse1,

    output reg         link_restart,        // source of the link domain reset
    output wire        locked,
    output reg         in_use,
    output reg         stop_exit,           // in_use falls in this clock because the link clock stopped
    output reg  [31:0] crc_errors,
    output reg  [31:0] code_errors,
    output reg  [31:0] index_errors,
    output reg  [31:0] missing_samples,
    output reg  [31:0] restarts,
    output reg  [15:0] fe_status
);

    // SYNCHRONIZERS

    wire        activity_synced;
    wire [23:0] counts_synced;

    sync_bit #(.WIDTH(26)) status_sync (
        .clk (clk),
        .rst (rst),
        .in  ({link_activity, link_locked, link_error_counts}),
        .out ({activity_synced, locked, counts_synced})
    );

    // CLOCK ACTIVITY

    // The activity bit toggles every 4 link clocks, so 15 clocks without a toggle is a stopped clock.
    reg       activity_seen;
    reg [3:0] idle_count;

    wire clock_active = idle_count != 4'd15;

    always @(posedge clk or posedge rst)
        if (rst) begin
            activity_seen <= 1'b0;
            idle_count    <= 4'd0;
        end else begin
            activity_seen <= activity_synced;
            if (activity_synced != activity_seen)
                idle_count <= 4'd0;
            else if (clock_active)
                idle_count <= idle_count + 4'd1;
        end

    // MISSING RUN

    // A board that misses samples in 16 periods in a row delivers nothing usable, for example
    // after its front end has missed a sync marker, so it is taken out of use like a lost link.
    // Error bursts below the loss threshold reach 8 periods at most.
    localparam [4:0] MISSING_PERIODS = 5'd16;

    reg       period_missing;       // an earlier read of this period was missing
    reg [4:0] missing_run;

    wire run_complete = missing_run == MISSING_PERIODS;

    always @(posedge clk or posedge rst)
        if (rst) begin
            period_missing <= 1'b0;
            missing_run    <= 5'd0;
        end else begin
            period_missing <= !reads_done && (period_missing || missing);
            if (!in_use)
                missing_run <= 5'd0;
            else if (reads_done)
                missing_run <= period_missing || missing ? missing_run + 5'd1 : 5'd0;
        end

    // LINK STATE

    localparam [2:0] STATE_HOLD    = 3'd0,      // link domain held in reset
                     STATE_WAIT    = 3'd1,      // waiting for lock
                     STATE_READY   = 3'd2,      // locked, waiting for a sync
                     STATE_JOINING = 3'd3,      // sync seen, in use from period n_s + L
                     STATE_IN_USE  = 3'd4;

    localparam [4:0] HOLD_CLOCKS = 5'd16;

    reg [2:0] state;
    reg [4:0] hold_count;
    reg       taken_out;
    reg [1:0] wait_toggles;     // activity toggles seen while waiting for lock

    // The start-up sequence stops the link clock itself, so a stop while waiting for lock counts
    // only after the clock has been seen running since the hold.
    wire restart      = restart_request || restart_all;
    wire lost         = !locked || !clock_active;
    wire wait_stopped = state == STATE_WAIT && wait_toggles == 2'd2 && !clock_active;

    always @(posedge clk or posedge rst)
        if (rst) begin
            state        <= STATE_HOLD;
            hold_count   <= 5'd0;
            link_restart <= 1'b1;
            in_use       <= 1'b0;
            stop_exit    <= 1'b0;
            taken_out    <= 1'b0;
            wait_toggles <= 2'd0;
        end else begin
            taken_out <= 1'b0;
            stop_exit <= 1'b0;

            if (state != STATE_WAIT)
                wait_toggles <= 2'd0;
            else if (activity_synced != activity_seen && wait_toggles != 2'd2)
                wait_toggles <= wait_toggles + 2'd1;

            if (restart || wait_stopped || (state >= STATE_READY && lost) ||
                    (state == STATE_IN_USE && run_complete)) begin
                state        <= STATE_HOLD;
                hold_count   <= 5'd0;
                link_restart <= 1'b1;
                in_use       <= 1'b0;
                stop_exit    <= in_use && !clock_active;
                taken_out    <= in_use;
            end else
                case (state)
                    STATE_HOLD:
                        if (hold_count == HOLD_CLOCKS - 5'd1) begin
                            state        <= STATE_WAIT;
                            link_restart <= 1'b0;
                        end else
                            hold_count <= hold_count + 5'd1;

                    STATE_WAIT:
                        if (locked && clock_active)
                            state <= STATE_READY;

                    STATE_READY:
                        if (sync_event)
                            state <= STATE_JOINING;

                    STATE_JOINING:
                        if (join_event) begin
                            state  <= STATE_IN_USE;
                            in_use <= 1'b1;
                        end

                    default: ;
                endcase
        end

    // ERROR COUNTS

    // The link domain counters return to zero when it is reset, so differences are taken only
    // outside the hold, which outlasts the synchronizer.
    reg [23:0] counts_previous;
    reg [4:0]  code_delta;
    reg [4:0]  crc_delta;
    reg [4:0]  index_delta;
    reg        missing_seen;

    wire [23:0] counts_binary = {gray_to_binary(counts_synced[23:20]), gray_to_binary(counts_synced[19:16]),
                                 gray_to_binary(counts_synced[15:12]), gray_to_binary(counts_synced[11:8]),
                                 gray_to_binary(counts_synced[7:4]),   gray_to_binary(counts_synced[3:0])};
    wire [23:0] counts_step;

    genvar field;
    generate
        for (field = 0; field < 6; field = field + 1) begin : step
            assign counts_step[4*field +: 4] = counts_binary[4*field +: 4] - counts_previous[4*field +: 4];
        end
    endgenerate

    always @(posedge clk or posedge rst)
        if (rst) begin
            counts_previous <= 24'd0;
            code_delta      <= 5'd0;
            crc_delta       <= 5'd0;
            index_delta     <= 5'd0;
            missing_seen    <= 1'b0;
            crc_errors      <= 32'd0;
            code_errors     <= 32'd0;
            index_errors    <= 32'd0;
            missing_samples <= 32'd0;
            restarts        <= 32'd0;
        end else begin
            counts_previous <= counts_binary;
            if (state == STATE_HOLD) begin
                code_delta  <= 5'd0;
                crc_delta   <= 5'd0;
                index_delta <= 5'd0;
            end else begin
                code_delta  <= {1'b0, counts_step[3:0]}   + {1'b0, counts_step[7:4]};
                crc_delta   <= {1'b0, counts_step[11:8]}  + {1'b0, counts_step[15:12]};
                index_delta <= {1'b0, counts_step[19:16]} + {1'b0, counts_step[23:20]};
            end
            missing_seen <= missing;

            code_errors     <= code_errors + {27'd0, code_delta};
            crc_errors      <= crc_errors + {27'd0, crc_delta};
            index_errors    <= index_errors + {27'd0, index_delta};
            missing_samples <= missing_samples + {31'd0, missing_seen};
            restarts        <= restarts + {31'd0, taken_out};
        end

    // FRONT-END FLAGS

    // The flags register in the link domain holds still for a whole frame after its pulse.
    always @(posedge clk or posedge rst)
        if (rst)
            fe_status <= 16'd0;
        else if (state != STATE_HOLD) begin
            if (flags_pulse0)
                fe_status[7:0] <= link_flags0;
            if (flags_pulse1)
                fe_status[15:8] <= link_flags1;
        end

    function [3:0] gray_to_binary;
        input [3:0] gray;
        begin
            gray_to_binary = {gray[3], gray[3] ^ gray[2], gray[3] ^ gray[2] ^ gray[1],
                              gray[3] ^ gray[2] ^ gray[1] ^ gray[0]};
        end
    endfunction

endmodule
`default_nettype wire
