// Beam packet buffer and sender: five range samples of 64 beams per sector and packet.
`default_nettype none
module packetizer (
    input  wire          clk,
    input  wire          rst,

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

    input  wire [31:0]   stamp_seconds,
    input  wire [31:0]   stamp_ticks,
    input  wire [47:0]   dest_mac,
    input  wire [31:0]   dest_ip,
    input  wire [15:0]   dest_port,
    input  wire          ping_enable,

    output wire          beam_tx_valid,
    output wire [7:0]    beam_tx_data,
    output wire          beam_tx_last,
    output wire          beam_tx_abort,         // with beam_tx_last: the packet is rolled back
    input  wire          beam_tx_ready,
    input  wire          beam_tx_room,
    output reg           live_busy,             // a packet is due or on its way

    output reg  [31:0]   tx_packets,
    output reg  [31:0]   tx_dropped
);

    localparam [15:0] BEAM_PORT    = 16'h4D42;
    localparam [15:0] BEAM_MAGIC   = 16'h4D42;
    localparam [7:0]  VERSION      = 8'd1;
    localparam [7:0]  BEAMS        = 8'd64;
    localparam [5:0]  HEADER_BYTES = 6'd46;         // 14 bytes of MAC framing, 32 of packet header

    // PACKET BUFFER
    // A ring of eight range slots of 64 beams, all four sectors side by side
    // (512 x 128, four EBRs). Slot r mod 8 holds range sample r. A slot is
    // rewritten eight range samples later, three output periods after its
    // packet falls due. A read and a write of one slot in the same clock
    // happen only in a group already overtaken, so no bypass is built.

    (* no_rw_check *) reg [127:0] buffer [0:511];
    reg  [8:0]   buffer_read_address;
    reg  [127:0] buffer_read;
    reg  [127:0] buffer_out;
    wire [127:0] buffer_write_data;

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : pack_sector
            assign buffer_write_data[32*s +: 32] = {beam_i[16*s +: 16], beam_q[16*s +: 16]};
        end
    endgenerate

    always @(posedge clk) begin
        if (beam_valid)
            buffer[{beam_range[2:0], beam_index}] <= buffer_write_data;
        buffer_read <= buffer[buffer_read_address];
        buffer_out  <= buffer_read;
    end

    // BEAM MARKS
    // The range and index compares are registered a clock behind the buffer
    // write, together with every field that a due group takes, so the group
    // decisions below start from flops. Groups therefore fall due a clock
    // after beam 63 is written, and all later steps move with them.

    reg         mark_valid;
    reg         mark_start;                 // beam 0 of a range sample
    reg         mark_end;                   // beam 63
    reg         mark_range_zero;
    reg         mark_last_range;
    reg  [15:0] mark_range;
    reg  [3:0]  mark_saturated;
    reg  [31:0] mark_ping;
    reg  [6:0]  mark_ping_flags;
    reg  [3:0]  mark_links_out;
    reg  [47:0] mark_tx_remainder;

    always @(posedge clk or posedge rst)
        if (rst) begin
            mark_valid <= 1'b0;
            mark_start <= 1'b0;
            mark_end   <= 1'b0;
        end else begin
            mark_valid <= beam_valid;
            mark_start <= beam_valid && (beam_index == 6'd0);
            mark_end   <= beam_valid && (beam_index == 6'd63);
        end

    always @(posedge clk) begin
        mark_range_zero   <= beam_range == 16'd0;
        mark_last_range   <= beam_last_range;
        mark_range        <= beam_range;
        mark_saturated    <= beam_saturated;
        mark_ping         <= beam_ping;
        mark_ping_flags   <= beam_ping_flags;
        mark_links_out    <= beam_links_out;
        mark_tx_remainder <= beam_tx_remainder;
    end

    // GROUP TRACKING
    // A group is five consecutive range samples, fewer at the end of a ping.
    // After a reset, collection waits for range sample 0 of a ping.

    reg         synced;
    reg         group_open;
    reg  [2:0]  position;
    reg         group_full;                 // position is 4
    reg  [15:0] group_first;
    reg  [15:0] group_target;               // group_first + 8
    reg  [3:0]  group_saturated;
    reg  [63:0] group_stamp;

    wire new_group = mark_start && (mark_range_zero || (synced && (!group_open || group_full)));
    wire group_due = mark_end && group_open && (group_full || mark_last_range);

    always @(posedge clk or posedge rst)
        if (rst) begin
            synced          <= 1'b0;
            group_open      <= 1'b0;
            position        <= 3'd0;
            group_full      <= 1'b0;
            group_first     <= 16'd0;
            group_target    <= 16'd8;
            group_saturated <= 4'd0;
            group_stamp     <= 64'd0;
        end else begin
            if (new_group) begin
                synced          <= 1'b1;
                group_open      <= 1'b1;
                position        <= 3'd0;
                group_full      <= 1'b0;
                group_first     <= mark_range;
                group_target    <= mark_range + 16'd8;
                group_saturated <= mark_saturated;
                group_stamp     <= {stamp_seconds, stamp_ticks};
            end else begin
                if (mark_start && group_open) begin
                    position   <= position + 1'b1;
                    group_full <= position == 3'd3;
                end
                if (mark_valid)
                    group_saturated <= group_saturated | mark_saturated;
                if (group_due)
                    group_open <= 1'b0;
            end
        end

    // PENDING GROUP

    reg         pending_valid;
    reg         pending_overtaken;
    reg  [31:0] pending_ping;
    reg  [15:0] pending_first;
    reg  [15:0] pending_target;
    reg  [2:0]  pending_count;
    reg  [6:0]  pending_flags;
    reg  [3:0]  pending_saturated;
    reg  [3:0]  pending_links;
    reg  [47:0] pending_remainder;
    reg  [63:0] pending_stamp;

    // A group is overtaken when range sample first + 8 starts to overwrite its
    // first slot, or when a new ping starts while it still waits. Its unsent
    // packets are dropped.
    wire pending_overrun = mark_start && (mark_range_zero || (mark_range == pending_target));

    // SENDER STATE

    localparam [1:0] SEND_IDLE  = 2'd0;
    localparam [1:0] SEND_START = 2'd1;
    localparam [1:0] SEND_BYTES = 2'd2;

    reg  [1:0]  send_state;
    reg         work_overtaken;
    reg  [31:0] work_ping;
    reg  [15:0] work_first;
    reg  [15:0] work_target;
    reg  [2:0]  work_count;
    reg  [6:0]  work_flags;
    reg  [3:0]  work_saturated;
    reg  [3:0]  work_links;
    reg  [47:0] work_remainder;
    reg  [63:0] work_stamp;
    reg  [1:0]  sector;
    reg  [1:0]  packet_sector;          // stays put until the packet has drained
    reg  [31:0] sequence_number;
    reg  [367:0] header_shift;          // the 46 header bytes, first byte on top
    reg         header_advance;         // a header byte was issued in the clock before
    reg  [5:0]  header_index;
    reg  [10:0] payload_index;
    reg         in_header;
    reg         ping_enable_previous;

    wire work_overrun = mark_start && (mark_range_zero || (mark_range == work_target));

    wire take_pending = (send_state == SEND_IDLE) && pending_valid;
    wire pending_lost = group_due && pending_valid && (send_state != SEND_IDLE);

    // OUTPUT PIPELINE
    // issue, EBR read, EBR output register, byte select, FIFO

    reg  [3:0]  stage_valid;
    reg  [2:0]  stage_header;
    reg  [3:0]  stage_last;
    reg  [3:0]  stage_abort;
    reg  [7:0]  stage1_header_byte;
    reg  [7:0]  stage2_header_byte;
    reg  [7:0]  stage3_header_byte;
    reg  [1:0]  stage1_byte;
    reg  [1:0]  stage2_byte;
    reg  [1:0]  stage3_byte;
    reg  [7:0]  stage4_data;

    reg  [4:0]  outstanding;            // bytes issued and not yet taken by the MAC
    reg         drained;                // outstanding is zero, compared before the register
    wire        issue   = (send_state == SEND_BYTES) && (outstanding < 5'd12);
    wire [4:0]  outstanding_next = outstanding + {4'd0, issue} - {4'd0, beam_tx_valid && beam_tx_ready};

    always @(posedge clk or posedge rst)
        if (rst) begin
            outstanding <= 5'd0;
            drained     <= 1'b1;
        end else begin
            outstanding <= outstanding_next;
            drained     <= outstanding_next == 5'd0;
        end

    wire [10:0] payload_last = {work_count, 8'd0} - 1'b1;
    wire        issue_last   = !in_header && (payload_index == payload_last);

    // A packet whose group is overtaken while it is being written could read
    // newer range samples, so it ends with an abort marker and the MAC queue
    // rolls it back. The abort follows the registered overtaken bit, two
    // clocks after the first overwrite. A byte issued in those clocks can read
    // beam 0 or 1 of the group's first slot after it was overwritten, but it
    // is never a packet's last byte (beam 63), so its packet is still aborted.
    wire        issue_abort  = issue && work_overtaken;
    wire        issue_end    = issue_abort || (issue && issue_last);
    reg         aborted;                // counted as dropped a clock later

    always @(posedge clk or posedge rst)
        if (rst) begin
            stage_valid  <= 4'd0;
            stage_header <= 3'd0;
            stage_last   <= 4'd0;
            stage_abort  <= 4'd0;
        end else begin
            stage_valid  <= {stage_valid[2:0], issue};
            stage_header <= {stage_header[1:0], issue && in_header};
            stage_last   <= {stage_last[2:0], issue_end};
            stage_abort  <= {stage_abort[2:0], issue_abort};
        end

    reg [31:0] sector_word;
    always @* begin
        case (packet_sector)
            2'd0:    sector_word = buffer_out[31:0];
            2'd1:    sector_word = buffer_out[63:32];
            2'd2:    sector_word = buffer_out[95:64];
            default: sector_word = buffer_out[127:96];
        endcase
    end

    always @(posedge clk) begin
        if (issue) begin
            stage1_header_byte  <= header_advance ? header_shift[359:352] : header_shift[367:360];
            stage1_byte         <= payload_index[1:0];
            buffer_read_address <= {work_first[2:0] + payload_index[10:8], payload_index[7:2]};
        end
        stage2_header_byte <= stage1_header_byte;
        stage3_header_byte <= stage2_header_byte;
        stage2_byte        <= stage1_byte;
        stage3_byte        <= stage2_byte;

        if (stage_header[2])
            stage4_data <= stage3_header_byte;
        else
            case (stage3_byte)
                2'd0:    stage4_data <= sector_word[31:24];
                2'd1:    stage4_data <= sector_word[23:16];
                2'd2:    stage4_data <= sector_word[15:8];
                default: stage4_data <= sector_word[7:0];
            endcase
    end

    stream_fifo #(
        .WIDTH      (10),
        .DEPTH_BITS (4)
    ) beam_fifo (
        .clk         (clk),
        .rst         (rst),
        .write_valid (stage_valid[3]),
        .write_data  ({stage_abort[3], stage_last[3], stage4_data}),
        .read_valid  (beam_tx_valid),
        .read_data   ({beam_tx_abort, beam_tx_last, beam_tx_data}),
        .read_ready  (beam_tx_ready)
    );

    // SENDER
    // Room is sampled only once every byte of the previous packet has left,
    // so that it covers the whole of the next packet.

    wire decide       = (send_state == SEND_START) && drained;
    wire drop_now     = decide && (work_overtaken || !beam_tx_room);
    wire [2:0] dropped_step  = pending_lost ? 3'd4 : 3'd0;
    wire [2:0] sequence_step = {pending_lost, 1'b0, decide};

    // Drops are counted a clock late, so that beam_tx_room does not reach the
    // counter's carry chain in the clock it is sampled
    reg  [2:0] dropped_add;

    reg [11:0] selected_remainder;
    always @*
        case (sector)
            2'd0:    selected_remainder = work_remainder[11:0];
            2'd1:    selected_remainder = work_remainder[23:12];
            2'd2:    selected_remainder = work_remainder[35:24];
            default: selected_remainder = work_remainder[47:36];
        endcase

    // HEADER
    // The header is loaded whole in every clock of SEND_START and shifted out
    // a byte per issue, so the last load is the one in the clock of the
    // decision. A 46-way byte mux here spread over the die and missed 96 MHz
    // in the full device, and enables from the decision or from the issue
    // routed at 4 to 5 ns to these 368 registers. So the enable is a decode of
    // the state and of the issue registered, and the shift comes a clock after
    // its issue, which then takes the byte below the top.
    always @(posedge clk or posedge rst)
        if (rst)
            header_advance <= 1'b0;
        else
            header_advance <= issue && in_header;

    always @(posedge clk)
        if (send_state == SEND_START)
            header_shift <= {dest_mac, dest_ip, dest_port, BEAM_PORT, BEAM_MAGIC, VERSION, 6'd0, sector,
                             work_ping, sequence_number, work_first, 5'd0, work_count,
                             work_saturated[sector], work_flags, work_stamp,
                             {4{selected_remainder[11]}}, selected_remainder, 4'd0, work_links, BEAMS, 32'd0};
        else if (header_advance)
            header_shift <= {header_shift[359:0], 8'd0};

    always @(posedge clk or posedge rst)
        if (rst) begin
            pending_valid        <= 1'b0;
            pending_overtaken    <= 1'b0;
            pending_ping         <= 32'd0;
            pending_first        <= 16'd0;
            pending_target       <= 16'd8;
            pending_count        <= 3'd0;
            pending_flags        <= 7'd0;
            pending_saturated    <= 4'd0;
            pending_links        <= 4'd0;
            pending_remainder    <= 48'd0;
            pending_stamp        <= 64'd0;
            send_state           <= SEND_IDLE;
            work_overtaken       <= 1'b0;
            work_ping            <= 32'd0;
            work_first           <= 16'd0;
            work_target          <= 16'd8;
            work_count           <= 3'd0;
            work_flags           <= 7'd0;
            work_saturated       <= 4'd0;
            work_links           <= 4'd0;
            work_remainder       <= 48'd0;
            work_stamp           <= 64'd0;
            sector               <= 2'd0;
            packet_sector        <= 2'd0;
            sequence_number      <= 32'd0;
            header_index         <= 6'd0;
            payload_index        <= 11'd0;
            in_header            <= 1'b1;
            ping_enable_previous <= 1'b0;
            tx_packets           <= 32'd0;
            tx_dropped           <= 32'd0;
            dropped_add          <= 3'd0;
            live_busy            <= 1'b0;
            aborted              <= 1'b0;
        end else begin
            ping_enable_previous <= ping_enable;

            // Pending group
            if (take_pending)
                pending_valid <= 1'b0;
            else if (pending_overrun)
                pending_overtaken <= 1'b1;

            if (group_due) begin
                pending_valid     <= 1'b1;
                pending_overtaken <= 1'b0;
                pending_ping      <= mark_ping;
                pending_first     <= group_first;
                pending_target    <= group_target;
                pending_count     <= position + 1'b1;
                pending_flags     <= mark_ping_flags;
                pending_saturated <= group_saturated | mark_saturated;
                pending_links     <= mark_links_out;
                pending_remainder <= mark_tx_remainder;
                pending_stamp     <= group_stamp;
            end

            // Sender
            case (send_state)
                SEND_IDLE:
                    if (pending_valid) begin
                        work_overtaken <= pending_overtaken || pending_overrun;
                        work_ping      <= pending_ping;
                        work_first     <= pending_first;
                        work_target    <= pending_target;
                        work_count     <= pending_count;
                        work_flags     <= pending_flags;
                        work_saturated <= pending_saturated;
                        work_links     <= pending_links;
                        work_remainder <= pending_remainder;
                        work_stamp     <= pending_stamp;
                        sector         <= 2'd0;
                        send_state     <= SEND_START;
                    end

                SEND_START:
                    if (decide) begin
                        if (drop_now) begin
                            sector <= sector + 1'b1;
                            if (sector == 2'd3)
                                send_state <= SEND_IDLE;
                        end else begin
                            packet_sector    <= sector;
                            header_index     <= 6'd0;
                            payload_index    <= 11'd0;
                            in_header        <= 1'b1;
                            send_state       <= SEND_BYTES;
                        end
                    end

                // An aborted packet's counters move on as usual. They are
                // loaded again at the next decision.
                SEND_BYTES:
                    if (issue) begin
                        if (in_header) begin
                            header_index <= header_index + 1'b1;
                            if (header_index == HEADER_BYTES - 1'b1)
                                in_header <= 1'b0;
                        end else
                            payload_index <= payload_index + 1'b1;
                        if (issue_end) begin
                            sector     <= sector + 1'b1;
                            send_state <= (sector == 2'd3) ? SEND_IDLE : SEND_START;
                        end
                    end

                default: send_state <= SEND_IDLE;
            endcase

            if (send_state != SEND_IDLE && work_overrun)
                work_overtaken <= 1'b1;

            // Every live packet takes a sequence number, sent or dropped, so
            // the host sees a gap where one was lost.
            if (ping_enable && !ping_enable_previous)
                sequence_number <= 32'd0;
            else
                sequence_number <= sequence_number + {29'd0, sequence_step};

            // An abort is counted in the clock after its issue, when no
            // decision can be made, so it never meets drop_now.
            aborted     <= issue_abort;
            dropped_add <= {2'd0, drop_now || aborted} + dropped_step;
            tx_dropped  <= tx_dropped + {29'd0, dropped_add};
            if (beam_tx_valid && beam_tx_ready && beam_tx_last && !beam_tx_abort)
                tx_packets <= tx_packets + 1'b1;

            live_busy <= group_due || pending_valid || (send_state != SEND_IDLE) || !drained;
        end

endmodule
`default_nettype wire
