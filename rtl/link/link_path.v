// Four front-end link receivers, their alignment buffers and the element aligner.
`default_nettype none
module link_path (
    input  wire          clk_dsp,
    input  wire          rst_dsp,
    input  wire [3:0]    link_clk,          // geared link clocks, board A..D
    output wire [3:0]    link_rst,          // link domain reset, released synchronously to link_clk[k]
    output wire [3:0]    link_restart,      // clk_dsp, high while link k is held in restart
    input  wire [31:0]   lane_bits,         // board k lane l at [(2*k+l)*4 +: 4], earliest bit in bit 0

    // ping timing
    input  wire          sample_strobe,
    input  wire [6:0]    phase,
    input  wire [11:0]   sample_mod,
    input  wire          sync_strobe,
    input  wire [4:0]    align_latency,
    input  wire [3:0]    restart_request,

    // element bus
    output wire          bus_valid,
    output wire [5:0]    bus_slot,
    output wire [15:0]   bus_data0,
    output wire [15:0]   bus_data1,
    output wire [11:0]   bus_sample_mod,

    // status
    output wire [3:0]    link_locked,
    output wire [3:0]    link_in_use,
    output wire          missing_event,
    output wire [127:0]  crc_errors,
    output wire [127:0]  code_errors,
    output wire [127:0]  index_errors,
    output wire [127:0]  missing_samples,
    output wire [127:0]  restarts,
    output wire [63:0]   fe_status
);

    wire [39:0] read_address;
    wire [71:0] read_word;
    wire [3:0]  read_good;
    wire [8:0]  read_expected;
    wire [3:0]  read_record_match;
    wire        sync_event;
    wire        join_event;
    wire        latency_change;
    wire [3:0]  missing;
    wire [3:0]  reads_done;
    wire [3:0]  stop_exit;

    // ALIGNER

    link_aligner aligner (
        .clk            (clk_dsp),
        .rst            (rst_dsp),
        .sample_strobe  (sample_strobe),
        .phase          (phase),
        .sample_mod     (sample_mod),
        .sync_strobe    (sync_strobe),
        .align_latency  (align_latency),
        .in_use         (link_in_use),
        .stop_exit      (stop_exit),
        .read_address   (read_address),
        .read_word      (read_word),
        .read_good      (read_good),
        .read_expected  (read_expected),
        .read_record_match (read_record_match),
        .sync_event     (sync_event),
        .join_event     (join_event),
        .latency_change (latency_change),
        .missing        (missing),
        .reads_done     (reads_done),
        .bus_valid      (bus_valid),
        .bus_slot       (bus_slot),
        .bus_data0      (bus_data0),
        .bus_data1      (bus_data1),
        .bus_sample_mod (bus_sample_mod)
    );

    assign missing_event = |missing;

    // BOARDS

    genvar board;
    generate
        for (board = 0; board < 4; board = board + 1) begin : link

            reset_sync link_reset (
                .clk     (link_clk[board]),
                .rst_in  (link_restart[board]),
                .rst_out (link_rst[board])
            );

            wire        buffer_write;
            wire [9:0]  buffer_address;
            wire [17:0] buffer_word;
            wire        good_write0, good_write1;
            wire [4:0]  good_slot0, good_slot1;
            wire        good_value0, good_value1;
            wire        record_write0, record_write1;
            wire [4:0]  record_slot0, record_slot1;
            wire [8:0]  record_index0, record_index1;
            wire        locked;
            wire        activity;
            wire [23:0] error_counts;
            wire        flags_valid0, flags_valid1;
            wire [7:0]  flags0, flags1;

            link_receiver receiver (
                .clk            (link_clk[board]),
                .rst            (link_rst[board]),
                .lane_bits      (lane_bits[8*board +: 8]),
                .buffer_write   (buffer_write),
                .buffer_address (buffer_address),
                .buffer_word    (buffer_word),
                .good_write0    (good_write0),
                .good_slot0     (good_slot0),
                .good_value0    (good_value0),
                .good_write1    (good_write1),
                .good_slot1     (good_slot1),
                .good_value1    (good_value1),
                .record_write0  (record_write0),
                .record_slot0   (record_slot0),
                .record_index0  (record_index0),
                .record_write1  (record_write1),
                .record_slot1   (record_slot1),
                .record_index1  (record_index1),
                .locked         (locked),
                .activity       (activity),
                .error_counts   (error_counts),
                .flags_valid0   (flags_valid0),
                .flags0         (flags0),
                .flags_valid1   (flags_valid1),
                .flags1         (flags1)
            );

            link_buffer alignment_buffer (
                .write_clk     (link_clk[board]),
                .write_enable  (buffer_write),
                .write_address (buffer_address),
                .write_word    (buffer_word),
                .good_write0   (good_write0),
                .good_slot0    (good_slot0),
                .good_value0   (good_value0),
                .good_write1   (good_write1),
                .good_slot1    (good_slot1),
                .good_value1   (good_value1),
                .record_write0 (record_write0),
                .record_slot0  (record_slot0),
                .record_index0 (record_index0),
                .record_write1 (record_write1),
                .record_slot1  (record_slot1),
                .record_index1 (record_index1),
                .read_clk      (clk_dsp),
                .read_address  (read_address[10*board +: 10]),
                .read_word     (read_word[18*board +: 18]),
                .read_good     (read_good[board]),
                .read_expected (read_expected),
                .read_record_match (read_record_match[board])
            );

            wire flags_pulse0, flags_pulse1;

            pulse_sync flags_sync0 (
                .source_clk   (link_clk[board]),
                .source_rst   (link_rst[board]),
                .source_pulse (flags_valid0),
                .dest_clk     (clk_dsp),
                .dest_rst     (rst_dsp),
                .dest_pulse   (flags_pulse0)
            );

            pulse_sync flags_sync1 (
                .source_clk   (link_clk[board]),
                .source_rst   (link_rst[board]),
                .source_pulse (flags_valid1),
                .dest_clk     (clk_dsp),
                .dest_rst     (rst_dsp),
                .dest_pulse   (flags_pulse1)
            );

            link_monitor monitor (
                .clk               (clk_dsp),
                .rst               (rst_dsp),
                .restart_request   (restart_request[board]),
                .restart_all       (latency_change),
                .sync_event        (sync_event),
                .join_event        (join_event),
                .missing           (missing[board]),
                .reads_done        (reads_done[board]),
                .link_locked       (locked),
                .link_activity     (activity),
                .link_error_counts (error_counts),
                .link_flags0       (flags0),
                .link_flags1       (flags1),
                .flags_pulse0      (flags_pulse0),
                .flags_pulse1      (flags_pulse1),
                .link_restart      (link_restart[board]),
                .locked            (link_locked[board]),
                .in_use            (link_in_use[board]),
                .stop_exit         (stop_exit[board]),
                .crc_errors        (crc_errors[32*board +: 32]),
                .code_errors       (code_errors[32*board +: 32]),
                .index_errors      (index_errors[32*board +: 32]),
                .missing_samples   (missing_samples[32*board +: 32]),
                .restarts          (restarts[32*board +: 32]),
                .fe_status         (fe_status[16*board +: 16])
            );

        end
    endgenerate

endmodule
`default_nettype wire
