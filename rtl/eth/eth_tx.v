// Transmit MAC: picks the next queued packet, frames it as UDP, ICMP or ARP and sends it.
`default_nettype none
module eth_tx (
    input  wire        clk,                 // eth_tx_clk
    input  wire        rst,

    input  wire [47:0] device_mac,          // synchronized, quasi-static
    input  wire [31:0] device_ip,

    // QUEUES: 0 beam packets, 1 control replies, 2 ARP and echo requests
    input  wire [2:0]  queue_valid,
    input  wire [23:0] queue_data,          // queue q in bits 8q+7 to 8q
    input  wire [35:0] queue_length,        // queue q in bits 12q+11 to 12q
    output wire [2:0]  queue_ready,
    input  wire [2:0]  queue_reset,         // queue read side in reset

    output reg  [7:0]  gmii_tx_data,
    output reg         gmii_tx_en,
    output reg         gmii_tx_er,

    output reg         beam_sent
);

    localparam [1:0] QUEUE_BEAM    = 2'd0,
                     QUEUE_REPLY   = 2'd1,
                     QUEUE_REQUEST = 2'd2;

    localparam [7:0] KIND_ARP      = 8'h06;     // EtherType low byte kept by the receiver

    localparam [3:0] STATE_IDLE     = 4'd0,
                     STATE_LOAD     = 4'd1,
                     STATE_PREPARE  = 4'd2,
                     STATE_PREAMBLE = 4'd3,
                     STATE_HEADER   = 4'd4,
                     STATE_PAYLOAD  = 4'd5,
                     STATE_PAD      = 4'd6,
                     STATE_FCS      = 4'd7,
                     STATE_ABORT    = 4'd8,
                     STATE_GAP      = 4'd9;

    localparam [5:0] GAP_BYTES = 6'd12;

    reg [3:0]   state;
    reg [1:0]   queue;                      // queue being sent
    reg [1:0]   turn;                       // queue that goes first at the next choice
    reg [5:0]   step;                       // byte within the current state
    reg [11:0]  remaining;
    reg [10:0]  frame_bytes;                // bytes after the SFD, FCS excluded

    // QUEUE SELECTION

    wire       selected_valid = queue_valid[queue];
    wire [7:0] selected_data  = queue == QUEUE_BEAM  ? queue_data[7:0] :
                                queue == QUEUE_REPLY ? queue_data[15:8] : queue_data[23:16];
    wire [11:0] selected_length = queue == QUEUE_BEAM  ? queue_length[11:0] :
                                  queue == QUEUE_REPLY ? queue_length[23:12] : queue_length[35:24];

    // Round robin starting at the turn, so a waiting reply follows at most one beam packet. The
    // choice is registered, and a queue cleared in the meantime is caught by its cut flag.
    reg [1:0] choice;
    reg       choice_valid;

    always @(posedge clk or posedge rst)
        if (rst) begin
            choice       <= QUEUE_BEAM;
            choice_valid <= 1'b0;
        end else begin
            choice_valid <= |queue_valid;
            case (turn)
                QUEUE_BEAM:
                    choice <= queue_valid[0] ? QUEUE_BEAM : queue_valid[1] ? QUEUE_REPLY : QUEUE_REQUEST;
                QUEUE_REPLY:
                    choice <= queue_valid[1] ? QUEUE_REPLY : queue_valid[2] ? QUEUE_REQUEST : QUEUE_BEAM;
                default:
                    choice <= queue_valid[2] ? QUEUE_REQUEST : queue_valid[0] ? QUEUE_BEAM : QUEUE_REPLY;
            endcase
        end

    // QUEUE CUT FLAGS

    // Set by a reset of the queue's read side. A packet being sent from a queue that was cleared
    // meanwhile is cut off, because what the queue shows next belongs to a later packet.
    wire [2:0] queue_cut;
    wire       start = state == STATE_IDLE && choice_valid;

    genvar queue_index;
    generate
        for (queue_index = 0; queue_index < 3; queue_index = queue_index + 1) begin : cut
            reg flag;
            always @(posedge clk or posedge queue_reset[queue_index])
                if (queue_reset[queue_index])
                    flag <= 1'b1;
                else if (start && choice == queue_index)
                    flag <= 1'b0;
            assign queue_cut[queue_index] = flag;
        end
    endgenerate

    wire cut_now = queue_cut[queue];

    reg payload_lost;

    always @(posedge clk or posedge rst)
        if (rst)
            payload_lost <= 1'b0;
        else
            payload_lost <= state == STATE_PAYLOAD && (cut_now || !selected_valid);

    // RECORD HEADER

    reg [111:0] record;                     // first bytes of the queued record
    reg [11:0]  record_length;
    reg [3:0]   load_last;                  // step of the last record byte to load
    wire        is_request = queue == QUEUE_REQUEST;
    reg         is_arp;

    // A queue may be read while it shows nothing, so the read strobe does not wait for its valid.
    wire reading = state == STATE_LOAD || state == STATE_PAYLOAD;

    assign queue_ready = reading ? (3'b001 << queue) & ~queue_cut : 3'b000;

    // Fields by record layout: UDP records carry 14 bytes of addressing, echo records 13, ARP 11
    wire [47:0] udp_mac   = record[111:64];
    wire [31:0] udp_ip    = record[63:32];
    wire [15:0] udp_dport = record[31:16];
    wire [15:0] udp_sport = record[15:0];
    wire [47:0] echo_mac  = record[103:56];
    wire [31:0] echo_ip   = record[47:16];
    wire [15:0] echo_sum  = record[15:0];
    wire [47:0] arp_mac   = record[87:40];
    wire [31:0] arp_ip    = record[31:0];

    reg  [47:0] target_mac;
    reg  [31:0] target_ip;

    // HEADER ARITHMETIC

    reg [15:0]  identification;
    reg [15:0]  ip_length;
    reg [15:0]  udp_length;
    reg [17:0]  sum_fixed;
    reg [17:0]  sum_addresses;
    reg [18:0]  sum_total;
    reg [16:0]  echo_partial;
    reg [15:0]  ip_checksum;
    reg [15:0]  echo_checksum;
    wire [7:0]  protocol = is_request ? 8'd1 : 8'd17;

    // SEQUENCER

    reg [335:0] header;                     // 42 bytes, first byte in the top bits
    reg [5:0]   header_last;                // step of the last header byte

    reg [7:0]   stream_data;                // stage before the output: bytes, then the FCS slots
    reg         stream_valid;
    reg         stream_fcs;
    reg         stream_error;
    reg         stream_crc;                 // byte counts into the FCS

    always @(posedge clk or posedge rst)
        if (rst) begin
            state          <= STATE_GAP;
            queue          <= QUEUE_BEAM;
            turn           <= QUEUE_BEAM;
            step           <= 6'd0;
            remaining      <= 12'd0;
            frame_bytes    <= 11'd0;
            record_length  <= 12'd0;
            is_arp         <= 1'b0;
            load_last      <= 4'd0;
            identification <= 16'd0;
            stream_data    <= 8'd0;
            stream_valid   <= 1'b0;
            stream_fcs     <= 1'b0;
            stream_error   <= 1'b0;
            stream_crc     <= 1'b0;
            beam_sent      <= 1'b0;
        end else begin
            stream_valid <= 1'b0;
            stream_fcs   <= 1'b0;
            stream_error <= 1'b0;
            stream_crc   <= 1'b0;
            beam_sent    <= 1'b0;

            case (state)
                STATE_IDLE:
                    if (choice_valid) begin
                        queue        <= choice;
                        turn         <= choice == QUEUE_REQUEST ? QUEUE_BEAM : choice + 2'd1;
                        load_last    <= choice == QUEUE_REQUEST ? 4'd10 : 4'd13;
                        is_arp       <= 1'b0;
                        step         <= 6'd0;
                        state        <= STATE_LOAD;
                    end

                STATE_LOAD:
                    if (cut_now) begin
                        state <= STATE_GAP;
                        step  <= 6'd0;
                    end else if (selected_valid) begin
                        if (step == 6'd0)
                            record_length <= selected_length;
                        if (step == 6'd6) begin
                            is_arp      <= is_request && selected_data == KIND_ARP;
                        end
                        if (step == 6'd6 && is_request && selected_data != KIND_ARP)
                            load_last <= 4'd12;
                        step <= step + 6'd1;
                        if (step == {2'd0, load_last}) begin
                            state <= STATE_PREPARE;
                            step  <= 6'd0;
                        end
                    end

                STATE_PREPARE: begin
                    step <= step + 6'd1;
                    if (step == 6'd0)
                        remaining <= !is_request ? record_length - 12'd14 :
                                     is_arp ? 12'd0 : record_length - 12'd13;
                    if (step == 6'd5) begin
                        state <= STATE_PREAMBLE;
                        step  <= 6'd0;
                        if (!is_arp)
                            identification <= identification + 16'd1;
                    end
                end

                STATE_PREAMBLE: begin
                    stream_valid <= 1'b1;
                    stream_data  <= step == 6'd7 ? 8'hD5 : 8'h55;
                    step         <= step + 6'd1;
                    frame_bytes  <= 11'd0;
                    if (step == 6'd7) begin
                        state <= STATE_HEADER;
                        step  <= 6'd0;
                    end
                end

                STATE_HEADER: begin
                    stream_valid <= 1'b1;
                    stream_crc   <= 1'b1;
                    stream_data  <= header[335:328];
                    frame_bytes  <= frame_bytes + 11'd1;
                    step         <= step + 6'd1;
                    if (cut_now)
                        state <= STATE_ABORT;
                    else if (step == header_last)
                        state <= remaining != 12'd0 ? STATE_PAYLOAD :
                                 frame_bytes < 11'd59 ? STATE_PAD : STATE_FCS;
                    if (step == header_last)
                        step <= 6'd0;
                end

                // A byte missing from the queue is found a clock late, and the frame is ended
                // with an error after the byte taken meanwhile.
                STATE_PAYLOAD:
                    if (payload_lost) begin
                        stream_valid <= 1'b1;
                        stream_error <= 1'b1;
                        state        <= STATE_GAP;
                        step         <= 6'd0;
                    end else begin
                        stream_valid <= 1'b1;
                        stream_crc   <= 1'b1;
                        stream_data  <= selected_data;
                        frame_bytes  <= frame_bytes + 11'd1;
                        remaining    <= remaining - 12'd1;
                        if (remaining == 12'd1)
                            state <= frame_bytes < 11'd59 ? STATE_PAD : STATE_FCS;
                    end

                STATE_PAD:
                    if (payload_lost) begin
                        stream_valid <= 1'b1;
                        stream_error <= 1'b1;
                        state        <= STATE_GAP;
                        step         <= 6'd0;
                    end else begin
                        stream_valid <= 1'b1;
                        stream_crc   <= 1'b1;
                        stream_data  <= 8'd0;
                        frame_bytes  <= frame_bytes + 11'd1;
                        if (frame_bytes == 11'd59)
                            state <= STATE_FCS;
                    end

                STATE_FCS:
                    if (payload_lost && step == 6'd0) begin
                        stream_valid <= 1'b1;
                        stream_error <= 1'b1;
                        state        <= STATE_GAP;
                    end else begin
                        stream_valid <= 1'b1;
                        stream_fcs   <= 1'b1;
                        step         <= step + 6'd1;
                        if (step == 6'd3) begin
                            state     <= STATE_GAP;
                            step      <= 6'd0;
                            beam_sent <= queue == QUEUE_BEAM;
                        end
                    end

                STATE_ABORT: begin
                    stream_valid <= 1'b1;
                    stream_error <= 1'b1;
                    state        <= STATE_GAP;
                    step         <= 6'd0;
                end

                default: begin
                    step <= step + 6'd1;
                    if (step == GAP_BYTES - 6'd1) begin
                        state <= STATE_IDLE;
                        step  <= 6'd0;
                    end
                end
            endcase
        end

    // RECORD CAPTURE AND HEADER BUILD

    always @(posedge clk) begin
        if (state == STATE_LOAD && selected_valid)
            record <= {record[103:0], selected_data};

        // Checksums over six clocks, then the header is loaded
        if (state == STATE_PREPARE) case (step)
            6'd0: begin
                if (!is_request) begin
                    ip_length  <= {4'd0, record_length} + 16'd14;
                    udp_length <= {4'd0, record_length} - 16'd6;
                    target_mac <= udp_mac;
                    target_ip  <= udp_ip;
                end else begin
                    ip_length  <= {4'd0, record_length} + 16'd11;
                    udp_length <= 16'd0;
                    target_mac <= is_arp ? arp_mac : echo_mac;
                    target_ip  <= is_arp ? arp_ip : echo_ip;
                end
                echo_partial <= {1'b0, ~echo_sum} + 17'h0F7FF;
            end
            6'd1: begin
                sum_addresses <= {2'd0, device_ip[31:16]} + {2'd0, device_ip[15:0]} +
                                 {2'd0, target_ip[31:16]} + {2'd0, target_ip[15:0]};
                sum_fixed     <= 18'h04500 + 18'h04000 + {2'd0, 8'd64, protocol} +
                                 {2'd0, ip_length} + {2'd0, identification};
                echo_checksum <= ~(echo_partial[15:0] + {15'd0, echo_partial[16]});
            end
            6'd2:
                sum_total <= {1'b0, sum_fixed} + {1'b0, sum_addresses};
            6'd3:
                sum_total <= {3'd0, sum_total[15:0]} + {16'd0, sum_total[18:16]};
            6'd4:
                ip_checksum <= ~(sum_total[15:0] + {15'd0, sum_total[16]});
            default: ;
        endcase

        if (state == STATE_HEADER)
            header <= {header[327:0], 8'd0};
        else if (state == STATE_PREPARE && step == 6'd5) begin
            if (is_arp) begin
                header       <= {target_mac, device_mac, 16'h0806,
                                 16'h0001, 16'h0800, 8'd6, 8'd4, 16'h0002,
                                 device_mac, device_ip, target_mac, target_ip};
                header_last  <= 6'd41;
            end else if (is_request) begin
                header       <= {target_mac, device_mac, 16'h0800,
                                 8'h45, 8'h00, ip_length, identification, 16'h4000, 8'd64, 8'd1,
                                 ip_checksum, device_ip, target_ip,
                                 16'h0000, echo_checksum, 32'd0};
                header_last  <= 6'd37;
            end else begin
                header       <= {target_mac, device_mac, 16'h0800,
                                 8'h45, 8'h00, ip_length, identification, 16'h4000, 8'd64, 8'd17,
                                 ip_checksum, device_ip, target_ip,
                                 udp_sport, udp_dport, udp_length, 16'h0000};
                header_last  <= 6'd41;
            end
        end
    end

    // FCS AND OUTPUT

    reg  [31:0] crc;
    wire [31:0] crc_next;

    eth_crc32 crc_step (
        .crc     (crc),
        .data    (stream_data),
        .crc_next(crc_next)
    );

    always @(posedge clk or posedge rst)
        if (rst) begin
            crc          <= 32'hFFFFFFFF;
            gmii_tx_data <= 8'd0;
            gmii_tx_en   <= 1'b0;
            gmii_tx_er   <= 1'b0;
        end else begin
            gmii_tx_en <= stream_valid;
            gmii_tx_er <= stream_error;
            if (stream_fcs) begin
                gmii_tx_data <= ~crc[7:0];
                crc          <= {8'hFF, crc[31:8]};
            end else begin
                gmii_tx_data <= stream_valid ? stream_data : 8'd0;
                if (stream_crc)
                    crc <= crc_next;
                else if (!stream_valid || stream_error)
                    crc <= 32'hFFFFFFFF;
            end
        end

endmodule
`default_nettype wire
