// Control datagram receiver, host table, entry executor and reply sender with the stored last reply.
`default_nettype none
module control_engine (
    input  wire        clk,
    input  wire        rst,

    input  wire        rx_valid,
    input  wire [7:0]  rx_data,
    input  wire        rx_last,
    output wire        rx_ready,

    output wire        reply_valid,
    output wire [7:0]  reply_data,
    output wire        reply_last,
    input  wire        reply_ready,

    output reg         access_start,
    output reg         access_write,
    output reg         access_resend,       // opcode 3 entry, for the ping store
    output reg  [6:0]  access_entry,
    output reg  [31:0] access_sequence,
    output reg  [31:0] access_address,
    output reg  [31:0] access_wdata,
    input  wire        access_done,
    input  wire [7:0]  access_status,
    input  wire [31:0] access_rdata,

    output reg  [31:0] rx_datagrams
);

    localparam [15:0] CONTROL_MAGIC = 16'h4D43;
    localparam [15:0] CONTROL_PORT  = 16'h4D43;
    localparam [7:0]  MAX_ENTRIES   = 8'd127;

    localparam [7:0] RESULT_EXECUTED    = 8'd0;
    localparam [7:0] RESULT_BAD_MAGIC   = 8'd1;
    localparam [7:0] RESULT_BAD_OPCODE  = 8'd2;
    localparam [7:0] RESULT_SHORT       = 8'd3;
    localparam [7:0] RESULT_TOO_MANY    = 8'd4;
    localparam [7:0] RESULT_REPEAT      = 8'd6;

    localparam integer REPEAT_WINDOW_BITS = 10;   // a repeat lies 0 to 1,023 behind the host's last number

    // Buffer map: request entries, stored reply, reply of a rejected datagram
    localparam [10:0] STORED_BASE   = 11'h400;
    localparam [10:0] REJECTED_BASE = 11'h700;
    localparam [10:0] ENTRY_BYTES   = 11'd1016;

    // DATAGRAM BUFFER
    // One EBR as 2048 x 8. The read port is followed by the EBR output
    // register, so a read returns its byte three clocks after it is issued.
    // No state reads and writes one address in the same clock, so the
    // read-during-write bypass is left out.

    (* no_rw_check *) reg [7:0] buffer [0:2047];
    reg        buffer_write;
    reg [10:0] buffer_write_address;
    reg [7:0]  buffer_write_data;
    reg [10:0] buffer_read_address;
    reg [7:0]  buffer_read;
    reg [7:0]  buffer_out;

    always @(posedge clk) begin
        if (buffer_write)
            buffer[buffer_write_address] <= buffer_write_data;
        buffer_read <= buffer[buffer_read_address];
        buffer_out  <= buffer_read;
    end

    // STATE

    localparam [3:0] STATE_RECEIVE      = 4'd0;
    localparam [3:0] STATE_CHECK        = 4'd1;
    localparam [3:0] STATE_DECIDE       = 4'd2;
    localparam [3:0] STATE_HEADER       = 4'd3;
    localparam [3:0] STATE_FETCH        = 4'd4;
    localparam [3:0] STATE_ACCESS       = 4'd5;
    localparam [3:0] STATE_RESULT       = 4'd6;
    localparam [3:0] STATE_SEND         = 4'd7;
    localparam [3:0] STATE_DRAIN        = 4'd8;
    localparam [3:0] STATE_REPLAY_CHECK = 4'd9;

    reg [3:0]  state;

    // received datagram
    reg [11:0] received;                // bytes of the frame, saturating
    reg        position_mac;            // the next byte is byte 0 to 5 of the frame
    reg        position_ip;             // 6 to 9
    reg        position_port;           // 10 and 11
    reg        position_header;         // 12 to 19
    reg        position_entries;        // 20 to 1035, the entry area of the buffer
    reg [10:0] entry_address;           // buffer address of the next entry byte
    reg [47:0] source_mac;
    reg [31:0] source_ip;
    reg [15:0] source_port;
    reg [63:0] header;                  // magic, opcode, count, sequence_number
    wire [15:0] magic    = header[63:48];
    wire [7:0]  opcode   = header[47:40];
    wire [7:0]  count    = header[39:32];
    wire [31:0] sequence_number = header[31:0];

    // stored reply, always that of the most recent table entry's last number
    reg [9:0]  stored_length;

    // decision
    reg [7:0]  result;
    reg        keep_reply;              // the reply goes to the stored area
    reg [11:0] payload_length;
    reg [11:0] needed_length;

    // execution
    reg [10:0] reply_base;
    reg [9:0]  reply_length;
    reg [10:0] write_pointer;
    reg [3:0]  step;
    reg [7:0]  entry;
    reg [7:0]  entries_after;           // entries still to run after this one
    reg        last_entry;              // entries_after is 0
    reg [10:0] entry_pointer;
    reg [3:0]  fetch_issued;
    reg [3:0]  fetch_received;
    reg [55:0] entry_word;
    reg [39:0] entry_result;

    // HOST TABLE
    // Four hosts with the number of their last executed datagram. Age 0 is
    // the entry executed last, age 3 the one to replace. Ages stay a
    // permutation of 0 to 3, and an entry that was never written is always
    // older than every written one.

    reg [3:0]   table_valid;
    reg [7:0]   table_age;              // entry i at [2i +: 2]
    reg [191:0] table_mac;
    reg [127:0] table_ip;
    reg [63:0]  table_port;
    reg [127:0] table_last;

    // REPEAT PIPELINE
    // The lookup runs on every clock. Its inputs hold still from the last
    // byte of a datagram, and the decision waits in STATE_REPLAY_CHECK until
    // the fifth stage has them.

    reg [23:0] key_match;               // six 16-bit field compares per entry
    reg [3:0]  host_hit;
    reg        hit_any;
    reg        hit_recent;              // the hit is the entry of the stored reply
    reg [31:0] hit_last;
    reg [3:0]  update_select;           // entry written if the datagram is executed
    reg        difference_any;
    reg        difference_recent;
    reg [31:0] difference;              // last - sequence_number, mod 2^32
    reg [1:0]  selected_age;
    reg        repeat_found;
    reg        repeat_stored;
    reg [3:0]  age_younger;             // age below that of the updated entry

    integer    i, j, k, m;
    reg [31:0] last_selected;
    reg        recent_selected;
    reg [1:0]  age_selected;

    always @* begin
        last_selected   = 32'd0;
        recent_selected = 1'b0;
        age_selected    = 2'd0;
        for (i = 0; i < 4; i = i + 1) begin
            if (host_hit[i]) begin
                last_selected   = last_selected | table_last[32*i +: 32];
                recent_selected = recent_selected | (table_age[2*i +: 2] == 2'd0);
            end
            if (update_select[i])
                age_selected = age_selected | table_age[2*i +: 2];
        end
    end

    always @(posedge clk) begin
        for (j = 0; j < 4; j = j + 1) begin
            key_match[6*j]     <= table_mac[48*j + 32 +: 16] == source_mac[47:32];
            key_match[6*j + 1] <= table_mac[48*j + 16 +: 16] == source_mac[31:16];
            key_match[6*j + 2] <= table_mac[48*j +: 16] == source_mac[15:0];
            key_match[6*j + 3] <= table_ip[32*j + 16 +: 16] == source_ip[31:16];
            key_match[6*j + 4] <= table_ip[32*j +: 16] == source_ip[15:0];
            key_match[6*j + 5] <= table_port[16*j +: 16] == source_port;
            host_hit[j]        <= table_valid[j] && &key_match[6*j +: 6];
            update_select[j]   <= hit_any ? host_hit[j] : table_age[2*j +: 2] == 2'd3;
            age_younger[j]     <= table_age[2*j +: 2] < selected_age;
        end

        hit_any           <= |host_hit;
        hit_recent        <= recent_selected;
        hit_last          <= last_selected;
        difference_any    <= hit_any;
        difference_recent <= hit_recent;
        difference        <= hit_last - sequence_number;
        selected_age      <= age_selected;
        repeat_found      <= difference_any && difference[31:REPEAT_WINDOW_BITS] == 22'd0;
        repeat_stored     <= difference_recent && difference == 32'd0;
    end

    // RECEIVE

    wire [2:0] header_position = {~received[2], received[1:0]};     // received - 12 for 12 to 19
    // rst is left out of rx_take because every register it drives is held in
    // reset anyway. This keeps the reset net out of the receive logic.
    wire rx_take = rx_valid && (state == STATE_RECEIVE);
    assign rx_ready = !rst && (state == STATE_RECEIVE);

    // FETCH PIPELINE
    // Reads issued in the fetch and send states come back three clocks later.

    reg [2:0] read_pending;
    wire      read_issue;
    wire      read_back = read_pending[2];

    // SEND PIPELINE

    reg  [10:0] send_index;              // 0 to 13 prefix, then payload
    reg  [2:0]  send_prefix_pending;     // prefix byte in the pipeline
    reg  [23:0] send_prefix_byte;        // one byte per pipeline stage
    reg  [2:0]  send_last_pending;
    wire [11:0] send_total = 12'd14 + {2'd0, reply_length};
    reg  [4:0]  outstanding;             // bytes issued and not yet taken by the MAC
    wire        send_room = (outstanding < 5'd14);
    wire        send_issue = (state == STATE_SEND) && send_room;
    wire        send_is_prefix = (send_index < 11'd14);
    wire        send_is_last = ({1'b0, send_index} == send_total - 12'd1);

    reg [7:0] prefix_byte;
    always @* begin
        case (send_index[3:0])
            4'd0:    prefix_byte = source_mac[47:40];
            4'd1:    prefix_byte = source_mac[39:32];
            4'd2:    prefix_byte = source_mac[31:24];
            4'd3:    prefix_byte = source_mac[23:16];
            4'd4:    prefix_byte = source_mac[15:8];
            4'd5:    prefix_byte = source_mac[7:0];
            4'd6:    prefix_byte = source_ip[31:24];
            4'd7:    prefix_byte = source_ip[23:16];
            4'd8:    prefix_byte = source_ip[15:8];
            4'd9:    prefix_byte = source_ip[7:0];
            4'd10:   prefix_byte = source_port[15:8];
            4'd11:   prefix_byte = source_port[7:0];
            4'd12:   prefix_byte = CONTROL_PORT[15:8];
            default: prefix_byte = CONTROL_PORT[7:0];
        endcase
    end

    // Reply header byte for the header state
    reg [7:0] header_byte;
    always @* begin
        case (step)
            4'd0:    header_byte = header[63:56];
            4'd1:    header_byte = header[55:48];
            4'd2:    header_byte = header[47:40];
            4'd3:    header_byte = header[39:32];
            4'd4:    header_byte = header[31:24];
            4'd5:    header_byte = header[23:16];
            4'd6:    header_byte = header[15:8];
            4'd7:    header_byte = header[7:0];
            default: header_byte = result;
        endcase
    end

    wire fetch_issue = (state == STATE_FETCH) && (fetch_issued != 4'd8);
    assign read_issue = fetch_issue || (send_issue && !send_is_prefix);

    always @(posedge clk or posedge rst)
        if (rst) begin
            read_pending        <= 3'd0;
            send_prefix_pending <= 3'd0;
            send_last_pending   <= 3'd0;
        end else begin
            read_pending        <= {read_pending[1:0], read_issue};
            send_prefix_pending <= {send_prefix_pending[1:0], send_issue && send_is_prefix};
            send_last_pending   <= {send_last_pending[1:0], send_issue && send_is_last};
        end

    always @(posedge clk or posedge rst)
        if (rst)
            outstanding <= 5'd0;
        else
            outstanding <= outstanding + {4'd0, send_issue} - {4'd0, reply_valid && reply_ready};

    always @(posedge clk)
        send_prefix_byte <= {send_prefix_byte[15:0], prefix_byte};

    // Fetch reads share the read port but never go to the FIFO
    reg  [2:0] fetch_pending;
    always @(posedge clk or posedge rst)
        if (rst)
            fetch_pending <= 3'd0;
        else
            fetch_pending <= {fetch_pending[1:0], fetch_issue};

    wire       fifo_write = send_prefix_pending[2] || (read_back && !fetch_pending[2]);
    wire [7:0] fifo_byte  = send_prefix_pending[2] ? send_prefix_byte[23:16] : buffer_out;

    stream_fifo #(
        .WIDTH      (9),
        .DEPTH_BITS (4)
    ) reply_fifo (
        .clk         (clk),
        .rst         (rst),
        .write_valid (fifo_write),
        .write_data  ({send_last_pending[2], fifo_byte}),
        .read_valid  (reply_valid),
        .read_data   ({reply_last, reply_data}),
        .read_ready  (reply_ready)
    );

    // CONTROL SEQUENCE

    always @(posedge clk or posedge rst)
        if (rst) begin
            state                <= STATE_RECEIVE;
            received             <= 12'd0;
            position_mac         <= 1'b1;
            position_ip          <= 1'b0;
            position_port        <= 1'b0;
            position_header      <= 1'b0;
            position_entries     <= 1'b0;
            entry_address        <= 11'd0;
            source_mac           <= 48'd0;
            source_ip            <= 32'd0;
            source_port          <= 16'd0;
            header               <= 64'd0;
            stored_length        <= 10'd0;
            table_valid          <= 4'd0;
            table_age            <= 8'b11_10_01_00;
            result               <= 8'd0;
            keep_reply           <= 1'b0;
            payload_length       <= 12'd0;
            needed_length        <= 12'd0;
            reply_base           <= 11'd0;
            reply_length         <= 10'd0;
            write_pointer        <= 11'd0;
            step                 <= 4'd0;
            entry                <= 8'd0;
            entries_after        <= 8'd0;
            last_entry           <= 1'b0;
            entry_pointer        <= 11'd0;
            fetch_issued         <= 4'd0;
            fetch_received       <= 4'd0;
            entry_word           <= 56'd0;
            entry_result         <= 40'd0;
            send_index           <= 11'd0;
            buffer_write         <= 1'b0;
            buffer_write_address <= 11'd0;
            buffer_write_data    <= 8'd0;
            buffer_read_address  <= 11'd0;
            access_start         <= 1'b0;
            access_write         <= 1'b0;
            access_resend        <= 1'b0;
            access_entry         <= 7'd0;
            access_sequence      <= 32'd0;
            access_address       <= 32'd0;
            access_wdata         <= 32'd0;
            rx_datagrams         <= 32'd0;
        end else begin
            buffer_write <= 1'b0;
            access_start <= 1'b0;

            case (state)
                // Frame in: 12 bytes of source address, 8 bytes of header, entries.
                // The byte positions are flags made a byte ahead from received,
                // so that the buffer write meets no compare or subtraction.
                STATE_RECEIVE:
                    if (rx_take) begin
                        if (received != 12'hFFF)
                            received <= received + 1'b1;
                        position_mac     <= received < 12'd5;
                        position_ip      <= received >= 12'd5 && received < 12'd9;
                        position_port    <= received >= 12'd9 && received < 12'd11;
                        position_header  <= received >= 12'd11 && received < 12'd19;
                        position_entries <= received >= 12'd19 && received < 12'd19 + {1'b0, ENTRY_BYTES};

                        if (position_mac)
                            source_mac <= {source_mac[39:0], rx_data};
                        if (position_ip)
                            source_ip <= {source_ip[23:0], rx_data};
                        if (position_port)
                            source_port <= {source_port[7:0], rx_data};
                        if (position_header)
                            case (header_position)
                                3'd0:    header[63:56] <= rx_data;
                                3'd1:    header[55:48] <= rx_data;
                                3'd2:    header[47:40] <= rx_data;
                                3'd3:    header[39:32] <= rx_data;
                                3'd4:    header[31:24] <= rx_data;
                                3'd5:    header[23:16] <= rx_data;
                                3'd6:    header[15:8]  <= rx_data;
                                default: header[7:0]   <= rx_data;
                            endcase
                        if (position_entries) begin
                            buffer_write         <= 1'b1;
                            buffer_write_address <= entry_address;
                            buffer_write_data    <= rx_data;
                            entry_address        <= entry_address + 1'b1;
                        end

                        if (rx_last) begin
                            payload_length <= received + 1'b1 - 12'd12;
                            position_mac     <= 1'b1;
                            position_ip      <= 1'b0;
                            position_port    <= 1'b0;
                            position_header  <= 1'b0;
                            position_entries <= 1'b0;
                            entry_address    <= 11'd0;
                            if (received < 12'd11) begin
                                // No complete source address, so no reply can be sent.
                                received <= 12'd0;
                                header   <= 64'd0;
                            end else
                                state <= STATE_CHECK;
                        end
                    end

                STATE_CHECK: begin
                    needed_length <= 12'd8 + {1'b0, count, 3'd0};
                    rx_datagrams  <= rx_datagrams + 1'b1;
                    state         <= STATE_DECIDE;
                end

                // Checks in this order, so a datagram gets the first reason that applies
                STATE_DECIDE: begin
                    keep_reply <= 1'b0;
                    if (payload_length < 12'd8)
                        result <= RESULT_SHORT;
                    else if (magic != CONTROL_MAGIC)
                        result <= RESULT_BAD_MAGIC;
                    else if (opcode != 8'd1 && opcode != 8'd2 && opcode != 8'd3)
                        result <= RESULT_BAD_OPCODE;
                    else if (count > MAX_ENTRIES)
                        result <= RESULT_TOO_MANY;
                    else if (payload_length < needed_length)
                        result <= RESULT_SHORT;
                    else begin
                        result     <= RESULT_EXECUTED;
                        keep_reply <= 1'b1;
                    end
                    state <= STATE_REPLAY_CHECK;
                    step  <= 4'd0;
                end

                // Wait for the repeat pipeline. A repeat of the stored reply's
                // datagram gets that reply, any other repeat a header with
                // status 6 in the rejected area. Neither touches the table.
                STATE_REPLAY_CHECK:
                    if (step != 4'd3)
                        step <= step + 1'b1;
                    else begin
                        step <= 4'd0;
                        if (keep_reply && repeat_found && repeat_stored) begin
                            reply_base   <= STORED_BASE;
                            reply_length <= stored_length;
                            send_index   <= 11'd0;
                            state        <= STATE_SEND;
                        end else if (keep_reply && repeat_found) begin
                            result     <= RESULT_REPEAT;
                            keep_reply <= 1'b0;
                            state      <= STATE_HEADER;
                        end else
                            state <= STATE_HEADER;
                    end

                // Reply header: the request header and the status byte
                STATE_HEADER: begin
                    if (step == 4'd0) begin
                        write_pointer <= (keep_reply ? STORED_BASE : REJECTED_BASE) + 11'd1;
                        reply_base    <= keep_reply ? STORED_BASE : REJECTED_BASE;
                        buffer_write_address <= keep_reply ? STORED_BASE : REJECTED_BASE;
                        if (keep_reply)
                            for (k = 0; k < 4; k = k + 1)
                                if (update_select[k]) begin
                                    table_valid[k]      <= 1'b1;
                                    table_age[2*k +: 2] <= 2'd0;
                                end else if (age_younger[k])
                                    table_age[2*k +: 2] <= table_age[2*k +: 2] + 2'd1;
                    end else begin
                        write_pointer        <= write_pointer + 1'b1;
                        buffer_write_address <= write_pointer;
                    end
                    buffer_write      <= 1'b1;
                    buffer_write_data <= header_byte;
                    step              <= step + 1'b1;

                    if (step == 4'd8) begin
                        entry         <= 8'd0;
                        entries_after <= count - 8'd1;
                        last_entry    <= count == 8'd1;
                        entry_pointer <= 11'd0;
                        if (result == RESULT_EXECUTED && count != 8'd0) begin
                            reply_length   <= 10'd9 + {count, 2'd0} + {2'd0, count};
                            fetch_issued   <= 4'd0;
                            fetch_received <= 4'd0;
                            state          <= STATE_FETCH;
                        end else begin
                            reply_length <= 10'd9;
                            send_index   <= 11'd0;
                            state        <= STATE_SEND;
                        end
                        if (keep_reply)
                            stored_length <= (result == RESULT_EXECUTED)
                                           ? 10'd9 + {count, 2'd0} + {2'd0, count} : 10'd9;
                    end
                end

                // Eight entry bytes from the buffer
                STATE_FETCH: begin
                    if (fetch_issue) begin
                        buffer_read_address <= entry_pointer;
                        entry_pointer       <= entry_pointer + 1'b1;
                        fetch_issued        <= fetch_issued + 1'b1;
                    end
                    if (read_back) begin
                        entry_word     <= {entry_word[47:0], buffer_out};
                        fetch_received <= fetch_received + 1'b1;
                    end
                    if (read_back && fetch_received == 4'd7) begin
                        access_start    <= 1'b1;
                        access_write    <= (opcode == 8'd1);
                        access_resend   <= (opcode == 8'd3);
                        access_entry    <= entry[6:0];
                        access_sequence <= sequence_number;
                        access_address  <= entry_word[55:24];
                        access_wdata    <= {entry_word[23:0], buffer_out};
                        state          <= STATE_ACCESS;
                    end
                end

                STATE_ACCESS:
                    if (access_done) begin
                        entry_result <= {access_status, access_write ? 32'd0 : access_rdata};
                        step         <= 4'd0;
                        state        <= STATE_RESULT;
                    end

                // Five result bytes: status, then data
                STATE_RESULT: begin
                    buffer_write         <= 1'b1;
                    buffer_write_address <= write_pointer;
                    buffer_write_data    <= entry_result[39:32];
                    entry_result         <= {entry_result[31:0], 8'd0};
                    write_pointer        <= write_pointer + 1'b1;
                    step                 <= step + 1'b1;
                    if (step == 4'd4) begin
                        entry         <= entry + 1'b1;
                        entries_after <= entries_after - 8'd1;
                        last_entry    <= entries_after == 8'd1;
                        if (last_entry) begin
                            send_index <= 11'd0;
                            state      <= STATE_SEND;
                        end else begin
                            fetch_issued   <= 4'd0;
                            fetch_received <= 4'd0;
                            state          <= STATE_FETCH;
                        end
                    end
                end

                STATE_SEND:
                    if (send_issue) begin
                        if (!send_is_prefix)
                            buffer_read_address <= reply_base + send_index - 11'd14;
                        send_index <= send_index + 1'b1;
                        if (send_is_last)
                            state <= STATE_DRAIN;
                    end

                // Wait for the last byte to leave, then take the next datagram
                STATE_DRAIN:
                    if (outstanding == 5'd0) begin
                        received <= 12'd0;
                        header   <= 64'd0;
                        state    <= STATE_RECEIVE;
                    end

                default: state <= STATE_RECEIVE;
            endcase
        end

    // Keys are written without reset, because an entry is only read while
    // its valid bit is set.
    always @(posedge clk)
        if (state == STATE_HEADER && step == 4'd0 && keep_reply)
            for (m = 0; m < 4; m = m + 1)
                if (update_select[m]) begin
                    table_mac[48*m +: 48]  <= source_mac;
                    table_ip[32*m +: 32]   <= source_ip;
                    table_port[16*m +: 16] <= source_port;
                    table_last[32*m +: 32] <= sequence_number;
                end

endmodule
`default_nettype wire
