// Ping store: slot table, SDRAM arbiter, live writer and resend engine.
`default_nettype none
module ping_store (
    input  wire          clk,                   // clk_dsp
    input  wire          rst,

    // beam stream, registered once in host_path
    input  wire          beam_valid,
    input  wire [5:0]    beam_index,
    input  wire [15:0]   beam_range,
    input  wire          beam_last_range,
    input  wire [63:0]   beam_i,
    input  wire [63:0]   beam_q,
    input  wire [3:0]    beam_saturated,
    input  wire [31:0]   beam_ping,
    input  wire [6:0]    beam_ping_flags,
    input  wire [3:0]    beam_links_out,
    input  wire [47:0]   beam_tx_remainder,

    input  wire          sync_strobe,
    input  wire [31:0]   ping_number,
    input  wire [31:0]   stamp_seconds,         // PPS stamp of the latest sync
    input  wire [31:0]   stamp_ticks,
    input  wire          ping_enable,
    input  wire [47:0]   dest_mac,
    input  wire [31:0]   dest_ip,
    input  wire [15:0]   dest_port,

    // resend entries
    input  wire          access_start,
    input  wire [31:0]   access_address,
    input  wire [31:0]   access_wdata,
    input  wire [6:0]    access_entry,
    input  wire [31:0]   access_sequence,
    output wire          access_done,
    output wire [7:0]    access_status,
    output wire [31:0]   access_rdata,

    // resent packets and end answers
    output wire          tx_valid,
    output wire [7:0]    tx_data,
    output wire          tx_last,
    input  wire          tx_ready,
    input  wire          tx_room_two,
    input  wire          live_busy,

    // SDRAM controller
    input  wire          init_done,
    output reg           cmd_valid,
    input  wire          cmd_ready,
    output reg           cmd_write,
    output reg  [1:0]    cmd_bank,
    output reg  [12:0]   cmd_row,
    output reg  [8:0]    cmd_column,
    output reg  [9:0]    cmd_length,
    input  wire          write_next,
    output wire [15:0]   write_data,
    input  wire          read_valid,
    input  wire [15:0]   read_data,
    input  wire          cmd_done,
    input  wire [31:0]   refresh_count,
    input  wire [15:0]   refresh_gap_max,
    input  wire [15:0]   write_wait_max,

    output reg  [511:0]  store_status
);

    localparam [1:0] SLOT_EMPTY    = 2'd0;
    localparam [1:0] SLOT_WRITING  = 2'd1;
    localparam [1:0] SLOT_COMPLETE = 2'd2;

    // SYNC AND ENABLE
    // The sync and ping number come from the ping timing unit across the die
    // and are registered first, in step with the beam stream entry registers.

    reg        sync_local;
    reg [31:0] ping_local;
    reg        enable_previous;
    reg        room_two_local;

    always @(posedge clk or posedge rst)
        if (rst) begin
            sync_local      <= 1'b0;
            enable_previous <= 1'b0;
            room_two_local  <= 1'b0;
        end else begin
            sync_local      <= sync_strobe;
            enable_previous <= ping_enable;
            room_two_local  <= tx_room_two;
        end

    always @(posedge clk)
        ping_local <= ping_number;

    wire enable_rise = ping_enable && !enable_previous;
    wire slot_claim  = sync_local || enable_rise;

    // SLOT TABLE

    reg  [1:0]  slot_state     [0:1];
    reg  [31:0] slot_ping      [0:1];
    reg  [14:0] slot_mark      [0:1];
    reg  [31:0] slot_seconds   [0:1];
    reg  [31:0] slot_ticks     [0:1];
    reg  [6:0]  slot_flags     [0:1];
    reg  [3:0]  slot_links     [0:1];
    reg  [47:0] slot_remainder [0:1];

    wire [3:0]  slot_state_flat = {slot_state[1], slot_state[0]};
    wire [63:0] slot_ping_flat  = {slot_ping[1], slot_ping[0]};
    wire [29:0] slot_mark_flat  = {slot_mark[1], slot_mark[0]};

    // live writer outputs
    wire        row_end;
    wire        row_slot;
    wire        row_inside;
    wire        row_last;
    wire [6:0]  row_flags;
    wire [3:0]  row_links;
    wire [47:0] row_remainder;
    wire [3:0]  row_saturated;
    wire [11:0] row_group;
    wire        row_beyond;
    wire        row_lost;
    wire        write_request;
    wire        write_slot;
    wire [31:0] write_ping;
    wire [13:0] write_range;
    wire        write_last;
    wire        write_underrun;
    wire        grant_write;
    wire        grant_read;
    wire        stop_read;

    // done stage
    // A retired write is checked against its slot a clock before it is
    // applied. A claim or clear at the edge between voids it, and a claim at
    // the applying edge wins below.
    reg         retired_write;
    reg         retired_slot;
    reg         retired_match;              // slot still holds the writing ping
    reg  [13:0] retired_range;
    reg         retired_last;
    reg         done_write;
    reg         done_apply;
    reg         done_slot;
    reg  [13:0] done_range;
    reg         done_last;

    wire done_owner = (slot_state[retired_slot] == SLOT_WRITING) && retired_match;

    integer k;
    always @(posedge clk or posedge rst)
        if (rst) begin
            for (k = 0; k < 2; k = k + 1) begin
                slot_state[k]     <= SLOT_EMPTY;
                slot_ping[k]      <= 32'd0;
                slot_mark[k]      <= 15'd0;
                slot_seconds[k]   <= 32'd0;
                slot_ticks[k]     <= 32'd0;
                slot_flags[k]     <= 7'd0;
                slot_links[k]     <= 4'd0;
                slot_remainder[k] <= 48'd0;
            end
        end else begin
            // Header state of the ping, with every range sample
            if (row_end) begin
                slot_flags[row_slot]     <= row_flags;
                slot_links[row_slot]     <= row_links;
                slot_remainder[row_slot] <= row_remainder;
                if (row_last && !row_inside && slot_state[row_slot] == SLOT_WRITING)
                    slot_state[row_slot] <= SLOT_COMPLETE;
            end

            // A write completion moves the mark only while the slot still
            // holds the ping that wrote the row.
            if (done_apply) begin
                slot_mark[done_slot] <= {1'b0, done_range} + 15'd1;
                if (done_last)
                    slot_state[done_slot] <= SLOT_COMPLETE;
            end

            if (enable_rise) begin
                for (k = 0; k < 2; k = k + 1) begin
                    slot_state[k] <= SLOT_EMPTY;
                    slot_mark[k]  <= 15'd0;
                end
            end

            if (sync_local) begin
                slot_state[ping_local[0]]     <= SLOT_WRITING;
                slot_ping[ping_local[0]]      <= ping_local;
                slot_mark[ping_local[0]]      <= 15'd0;
                slot_seconds[ping_local[0]]   <= stamp_seconds;
                slot_ticks[ping_local[0]]     <= stamp_ticks;
                slot_flags[ping_local[0]]     <= 7'd0;
                slot_links[ping_local[0]]     <= 4'd0;
                slot_remainder[ping_local[0]] <= 48'd0;
            end
        end

    // LIVE WRITER

    store_writer writer (
        .clk               (clk),
        .rst               (rst),
        .beam_valid        (beam_valid),
        .beam_index        (beam_index),
        .beam_range        (beam_range),
        .beam_last_range   (beam_last_range),
        .beam_i            (beam_i),
        .beam_q            (beam_q),
        .beam_saturated    (beam_saturated),
        .beam_ping         (beam_ping),
        .beam_ping_flags   (beam_ping_flags),
        .beam_links_out    (beam_links_out),
        .beam_tx_remainder (beam_tx_remainder),
        .slot_state        (slot_state_flat),
        .slot_ping         (slot_ping_flat),
        .slot_claim        (slot_claim),
        .row_end           (row_end),
        .row_slot          (row_slot),
        .row_inside        (row_inside),
        .row_last          (row_last),
        .row_flags         (row_flags),
        .row_links         (row_links),
        .row_remainder     (row_remainder),
        .row_saturated     (row_saturated),
        .row_group         (row_group),
        .row_beyond        (row_beyond),
        .row_lost          (row_lost),
        .write_request     (write_request),
        .write_slot        (write_slot),
        .write_ping        (write_ping),
        .write_range       (write_range),
        .write_last        (write_last),
        .write_grant       (grant_write),
        .write_next        (write_next),
        .write_data        (write_data),
        .write_underrun    (write_underrun)
    );

    // SATURATION BITS
    // Per slot, sector and group of five range samples, written with every
    // stored range sample and read with the first row of a resent packet.

    reg  [3:0]  saturation [0:8191];
    reg  [12:0] saturation_address;
    reg  [3:0]  saturation_read;
    reg  [3:0]  saturation_out;

    always @(posedge clk) begin
        if (row_end && row_inside)
            saturation[{row_slot, row_group}] <= row_saturated;
        saturation_read <= saturation[saturation_address];
        saturation_out  <= saturation_read;
    end

    // RESEND ENGINE

    wire        read_request;
    wire        read_void;
    wire [31:0] read_ping;
    wire [1:0]  read_sector;
    wire [13:0] read_range;
    wire        read_first;
    wire        read_buffer;
    wire [13:0] packet_first;
    wire [2:0]  packet_rows;
    wire [11:0] packet_group;
    wire        buffer_write;
    wire [10:0] buffer_address;
    wire        packet_queue;
    wire        queued_buffer;
    wire        answer_queue;
    wire [6:0]  answer_entry;
    wire [31:0] answer_sequence;
    wire        answer_stopped;
    wire [1:0]  answer_sector;
    wire [15:0] answer_sent;
    wire [31:0] answer_ping;
    wire [13:0] answer_first;
    wire [15:0] answer_count;
    wire [1:0]  buffer_release;
    wire        answer_release;
    wire [3:0]  refused;

    resend_engine engine (
        .clk             (clk),
        .rst             (rst),
        .enable_rise     (enable_rise),
        .access_start    (access_start),
        .access_address  (access_address),
        .access_wdata    (access_wdata),
        .access_entry    (access_entry),
        .access_sequence (access_sequence),
        .access_done     (access_done),
        .access_status   (access_status),
        .access_rdata    (access_rdata),
        .slot_state      (slot_state_flat),
        .slot_ping       (slot_ping_flat),
        .slot_mark       (slot_mark_flat),
        .read_request    (read_request),
        .read_void       (read_void),
        .read_ping       (read_ping),
        .read_sector     (read_sector),
        .read_range      (read_range),
        .read_first      (read_first),
        .read_buffer     (read_buffer),
        .packet_first    (packet_first),
        .packet_rows     (packet_rows),
        .packet_group    (packet_group),
        .read_grant      (grant_read),
        .read_stop       (stop_read),
        .read_valid      (read_valid),
        .buffer_write    (buffer_write),
        .buffer_address  (buffer_address),
        .packet_queue    (packet_queue),
        .queued_buffer   (queued_buffer),
        .answer_queue    (answer_queue),
        .answer_entry    (answer_entry),
        .answer_sequence (answer_sequence),
        .answer_stopped  (answer_stopped),
        .answer_sector   (answer_sector),
        .answer_sent     (answer_sent),
        .answer_ping     (answer_ping),
        .answer_first    (answer_first),
        .answer_count    (answer_count),
        .buffer_release  (buffer_release),
        .answer_release  (answer_release),
        .refused         (refused)
    );

    // ARBITER
    // Grant here, activate and burst in the controller, done from cmd_done.
    // Refresh is the controller's own and goes first. A read is compared
    // with the slot table in the clock before its grant. A claim or clear at
    // the edge between voids the compare, and a mark that moves in between
    // only grows, so the grant always sees the table as compared.

    reg         check_valid;
    reg         check_pass;
    reg  [2:0]  flight_count;               // commands loaded and not yet done
    reg         flight_write [0:3];
    reg         flight_slot  [0:3];
    reg         flight_match [0:3];
    reg  [13:0] flight_range [0:3];
    reg         flight_last  [0:3];
    reg  [1:0]  flight_load;
    reg  [1:0]  flight_done;
    reg         flight_room;                // fewer than three commands in flight, a clock old

    // check_valid implies that the engine still presents the row it was
    // made for, because the row changes only with a grant or a stop.
    wire        read_slot   = read_ping[0];
    wire [1:0]  ping_match  = {slot_ping[1] == write_ping, slot_ping[0] == write_ping};
    wire        write_claimed = sync_local && write_slot == ping_local[0];
    wire [3:0]  claimed;                    // in-flight entries whose slot is claimed at this edge
    reg  [1:0]  issue_match;                // per slot, for the head row of the writer
    wire        can_issue   = init_done && !cmd_valid && flight_room;
    wire        read_turn   = can_issue && !write_request && check_valid;

    // Both slots are compared and the result selected after, so that read_slot
    // does not sit in front of the 32-bit and 15-bit compares
    wire [1:0]  slot_pass;
    assign slot_pass[0] = (slot_state[0] != SLOT_EMPTY) && (slot_ping[0] == read_ping) && ({1'b0, read_range} < slot_mark[0]);
    assign slot_pass[1] = (slot_state[1] != SLOT_EMPTY) && (slot_ping[1] == read_ping) && ({1'b0, read_range} < slot_mark[1]);

    assign grant_write = can_issue && write_request;
    assign grant_read  = read_turn && check_pass;
    assign stop_read   = read_turn && !check_pass;

    always @(posedge clk or posedge rst)
        if (rst) begin
            check_valid <= 1'b0;
            check_pass  <= 1'b0;
        end else begin
            check_valid <= read_request && !grant_read && !stop_read && !slot_claim;
            check_pass  <= !read_void && slot_pass[read_slot];
        end

    always @(posedge clk or posedge rst)
        if (rst) begin
            cmd_valid    <= 1'b0;
            cmd_write    <= 1'b0;
            cmd_bank     <= 2'd0;
            cmd_row      <= 13'd0;
            cmd_column   <= 9'd0;
            cmd_length   <= 10'd0;
            flight_count  <= 3'd0;
            flight_room   <= 1'b0;
            flight_load   <= 2'd0;
            flight_done   <= 2'd0;
            retired_write <= 1'b0;
            done_write    <= 1'b0;
            done_apply    <= 1'b0;
        end else begin
            if (cmd_valid && cmd_ready)
                cmd_valid <= 1'b0;

            if (grant_write) begin
                cmd_valid  <= 1'b1;
                cmd_write  <= 1'b1;
                cmd_bank   <= write_range[1:0];
                cmd_row    <= {write_slot, write_range[13:2]};
                cmd_column <= 9'd0;
                cmd_length <= 10'd512;
            end else if (grant_read) begin
                cmd_valid  <= 1'b1;
                cmd_write  <= 1'b0;
                cmd_bank   <= read_range[1:0];
                cmd_row    <= {read_slot, read_range[13:2]};
                cmd_column <= {read_sector, 7'd0};
                cmd_length <= 10'd128;
            end

            if (grant_write || grant_read)
                flight_load <= flight_load + 1'b1;
            if (cmd_done)
                flight_done <= flight_done + 1'b1;
            flight_count <= flight_count + {2'd0, grant_write || grant_read} - {2'd0, cmd_done};
            flight_room  <= flight_count < 3'd3;

            retired_write <= cmd_done && flight_write[flight_done];
            done_write    <= retired_write;
            done_apply    <= retired_write && !slot_claim && done_owner;
        end

    // The ping compare is registered in the clock before the grant and kept
    // with the write. The writer holds its head row for a clock before each
    // request, so the compare is always of the row granted. A sync rewrites
    // only the ping number of the slot it claims, so it clears the match of
    // every write in flight to that slot, even one of an equal ping.
    genvar f;
    generate
        for (f = 0; f < 4; f = f + 1) begin : claim_flight
            assign claimed[f] = sync_local && flight_slot[f] == ping_local[0];
        end
    endgenerate

    integer entry;
    always @(posedge clk) begin
        issue_match <= ping_match & ~{sync_local && ping_local[0], sync_local && !ping_local[0]};
        for (entry = 0; entry < 4; entry = entry + 1)
            if (claimed[entry])
                flight_match[entry] <= 1'b0;
        if (grant_write || grant_read) begin
            flight_write[flight_load] <= grant_write;
            flight_slot[flight_load]  <= grant_write ? write_slot : read_slot;
            flight_match[flight_load] <= grant_write && issue_match[write_slot] && !write_claimed;
            flight_range[flight_load] <= grant_write ? write_range : read_range;
            flight_last[flight_load]  <= grant_write && write_last;
        end
        retired_slot  <= flight_slot[flight_done];
        retired_match <= flight_match[flight_done] && !claimed[flight_done];
        retired_range <= flight_range[flight_done];
        retired_last  <= flight_last[flight_done];
        done_slot     <= retired_slot;
        done_range    <= retired_range;
        done_last     <= retired_last;
    end

    // PACKET HEADER AT THE FIRST READ

    reg  [1:0] saturation_pending;
    reg        saturation_ready;
    reg        saturation_buffer;
    reg  [1:0] saturation_sector;
    reg  [1:0] saturation_sector_next;
    reg        saturation_buffer_next;

    always @(posedge clk or posedge rst)
        if (rst) begin
            saturation_pending <= 2'd0;
            saturation_ready   <= 1'b0;
        end else begin
            saturation_pending <= {saturation_pending[0], grant_read && read_first};
            saturation_ready   <= saturation_pending[1];
        end

    always @(posedge clk) begin
        if (grant_read && read_first) begin
            saturation_address     <= {read_slot, packet_group};
            saturation_sector_next <= read_sector;
            saturation_buffer_next <= read_buffer;
        end
        saturation_sector <= saturation_sector_next;
        saturation_buffer <= saturation_buffer_next;
    end

    reg [11:0] remainder_selected;
    always @*
        case (read_sector)
            2'd0:    remainder_selected = slot_remainder[read_slot][11:0];
            2'd1:    remainder_selected = slot_remainder[read_slot][23:12];
            2'd2:    remainder_selected = slot_remainder[read_slot][35:24];
            default: remainder_selected = slot_remainder[read_slot][47:36];
        endcase

    // OUTPUT

    wire packet_sent;
    wire answer_sent_done;
    wire answer_sent_stopped;

    resend_output output_stream (
        .clk                 (clk),
        .rst                 (rst),
        .enable_rise         (enable_rise),
        .buffer_write        (buffer_write),
        .buffer_address      (buffer_address),
        .buffer_data         (read_data),
        .header_load         (grant_read && read_first),
        .header_buffer       (read_buffer),
        .header_ping         (read_ping),
        .header_sector       (read_sector),
        .header_first        (packet_first),
        .header_rows         (packet_rows),
        .header_flags        ({slot_flags[read_slot][6:3], slot_flags[read_slot][0]}),
        .header_links        (slot_links[read_slot]),
        .header_remainder    (remainder_selected),
        .header_seconds      (slot_seconds[read_slot]),
        .header_ticks        (slot_ticks[read_slot]),
        .saturation_load     (saturation_ready),
        .saturation_buffer   (saturation_buffer),
        .saturation_bit      (saturation_out[saturation_sector]),
        .packet_queue        (packet_queue),
        .queued_buffer       (queued_buffer),
        .answer_queue        (answer_queue),
        .answer_entry        (answer_entry),
        .answer_sequence     (answer_sequence),
        .answer_stopped      (answer_stopped),
        .answer_sector       (answer_sector),
        .answer_sent         (answer_sent),
        .answer_ping         (answer_ping),
        .answer_first        (answer_first),
        .answer_count        (answer_count),
        .buffer_release      (buffer_release),
        .answer_release      (answer_release),
        .dest_mac            (dest_mac),
        .dest_ip             (dest_ip),
        .dest_port           (dest_port),
        .room_two            (room_two_local),
        .live_busy           (live_busy),
        .tx_valid            (tx_valid),
        .tx_data             (tx_data),
        .tx_last             (tx_last),
        .tx_ready            (tx_ready),
        .packet_sent         (packet_sent),
        .answer_sent_done    (answer_sent_done),
        .answer_sent_stopped (answer_sent_stopped)
    );

    // COUNTERS AND STATUS

    reg [31:0] resent_packets;
    reg [31:0] resends_done;
    reg [31:0] resends_stopped;
    reg [31:0] refused_count [0:3];
    reg [31:0] rows_written;
    reg [31:0] rows_beyond;
    reg [15:0] rows_lost;
    integer    j;

    always @(posedge clk or posedge rst)
        if (rst) begin
            resent_packets  <= 32'd0;
            resends_done    <= 32'd0;
            resends_stopped <= 32'd0;
            for (j = 0; j < 4; j = j + 1)
                refused_count[j] <= 32'd0;
            rows_written    <= 32'd0;
            rows_beyond     <= 32'd0;
            rows_lost       <= 16'd0;
        end else begin
            resent_packets  <= resent_packets + {31'd0, packet_sent};
            resends_done    <= resends_done + {31'd0, answer_sent_done};
            resends_stopped <= resends_stopped + {31'd0, answer_sent_stopped};
            for (j = 0; j < 4; j = j + 1)
                refused_count[j] <= refused_count[j] + {31'd0, refused[j]};
            rows_written    <= rows_written + {31'd0, done_write};
            rows_beyond     <= rows_beyond + {31'd0, row_beyond};
            rows_lost       <= rows_lost + {15'd0, row_lost};
        end

    always @(posedge clk) begin
        store_status[32*0 +: 32]  <= resent_packets;
        store_status[32*1 +: 32]  <= resends_done;
        store_status[32*2 +: 32]  <= resends_stopped;
        store_status[32*3 +: 32]  <= refused_count[0];
        store_status[32*4 +: 32]  <= refused_count[1];
        store_status[32*5 +: 32]  <= refused_count[2];
        store_status[32*6 +: 32]  <= refused_count[3];
        store_status[32*7 +: 32]  <= rows_written;
        store_status[32*8 +: 32]  <= rows_beyond;
        store_status[32*9 +: 32]  <= refresh_count;
        store_status[32*10 +: 32] <= {refresh_gap_max, write_wait_max};
        store_status[32*11 +: 32] <= {init_done, 14'd0, write_underrun, rows_lost};
        store_status[32*12 +: 32] <= {slot_state[0], 15'd0, slot_mark[0]};
        store_status[32*13 +: 32] <= slot_ping[0];
        store_status[32*14 +: 32] <= {slot_state[1], 15'd0, slot_mark[1]};
        store_status[32*15 +: 32] <= slot_ping[1];
    end

endmodule
`default_nettype wire
