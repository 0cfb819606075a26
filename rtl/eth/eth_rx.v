// Receive MAC: checks each frame and writes control datagrams and ARP or echo requests into their queues.
`default_nettype none
module eth_rx (
    input  wire        clk,                 // eth_rx_clk
    input  wire        rst,

    input  wire [7:0]  gmii_rx_data,
    input  wire        gmii_rx_dv,
    input  wire        gmii_rx_er,

    input  wire [47:0] device_mac,          // synchronized, quasi-static
    input  wire [31:0] device_ip,

    // CONTROL DATAGRAM QUEUE
    output reg         control_valid,
    output reg  [7:0]  control_data,
    input  wire        control_ready,
    output reg         control_commit,
    output reg         control_rollback,
    input  wire        control_reset,       // queue write side in reset

    // ARP AND ECHO QUEUE
    output reg         request_valid,
    output reg  [7:0]  request_data,
    input  wire        request_ready,
    output reg         request_commit,
    output reg         request_rollback,
    input  wire        request_reset,

    // EVENTS
    output reg         fcs_error,
    output reg         dropped
);

    localparam [31:0] CRC_RESIDUE   = 32'hDEBB20E3;
    localparam [15:0] CONTROL_PORT  = 16'h4D43;
    localparam [15:0] MAX_IP_LENGTH = 16'd1500;

    // INPUT REGISTERS

    // No reset, so that the frame state sees the line as it was during a reset and a frame already
    // under way when the reset ends is ignored.
    reg [7:0] in_data;
    reg       in_dv;
    reg       in_er;
    reg       in_sfd;
    reg       in_preamble;
    reg       dv_before;

    always @(posedge clk) begin
        in_data     <= gmii_rx_data;
        in_dv       <= gmii_rx_dv;
        in_er       <= gmii_rx_er;
        in_sfd      <= gmii_rx_data == 8'hD5;
        in_preamble <= gmii_rx_data == 8'h55;
        dv_before   <= in_dv;
    end

    // FRAME STATE

    localparam [1:0] STATE_IDLE     = 2'd0,
                     STATE_PREAMBLE = 2'd1,
                     STATE_FRAME    = 2'd2,
                     STATE_DISCARD  = 2'd3;

    reg [1:0]  state;
    reg [10:0] position;                    // bytes after the SFD, saturating
    reg        frame_end;

    wire frame_start = in_dv && in_sfd &&
                       ((state == STATE_IDLE && !dv_before) || state == STATE_PREAMBLE);
    wire frame_byte  = state == STATE_FRAME && in_dv;

    always @(posedge clk or posedge rst)
        if (rst) begin
            state     <= STATE_IDLE;
            position  <= 11'd0;
            frame_end <= 1'b0;
        end else begin
            frame_end <= state == STATE_FRAME && !in_dv;
            case (state)
                STATE_IDLE:
                    if (in_dv) begin
                        if (dv_before)
                            state <= STATE_DISCARD;
                        else if (in_sfd)
                            state <= STATE_FRAME;
                        else if (in_preamble)
                            state <= STATE_PREAMBLE;
                        else
                            state <= STATE_DISCARD;
                    end
                STATE_PREAMBLE:
                    if (!in_dv)
                        state <= STATE_IDLE;
                    else if (in_sfd)
                        state <= STATE_FRAME;
                    else if (!in_preamble)
                        state <= STATE_DISCARD;
                STATE_FRAME:
                    if (!in_dv)
                        state <= STATE_IDLE;
                default:
                    if (!in_dv)
                        state <= STATE_IDLE;
            endcase
            if (frame_start)
                position <= 11'd0;
            else if (frame_byte && position != 11'h7FF)
                position <= position + 11'd1;
        end

    // FIELD POSITIONS

    // One bit per header byte, field windows and the expected bytes all come from flops that are
    // set up a clock ahead, so each check is a byte compare and a gate.
    reg [41:0] header_at;
    reg        after_ip_length;                 // position 19 and on
    reg        after_icmp_header;               // position 36 and on
    reg        after_udp_header;                // position 42 and on
    reg        in_destination;
    reg        in_source;
    reg        in_ip_source;
    reg        in_ip_target;
    reg        in_arp_sender;
    reg        in_arp_target;
    reg        in_ip_header;
    reg        in_arp_header;
    reg [47:0] mac_expected;                    // device MAC, shifted on every byte
    reg [31:0] ip_expected;                     // device IP, rotated on every byte
    reg [7:0]  arp_expected;


    always @(posedge clk or posedge rst)
        if (rst) begin
            header_at         <= 42'd0;
            after_ip_length   <= 1'b0;
            after_icmp_header <= 1'b0;
            after_udp_header  <= 1'b0;
            in_destination    <= 1'b0;
            in_source         <= 1'b0;
            in_ip_source      <= 1'b0;
            in_ip_target      <= 1'b0;
            in_arp_sender     <= 1'b0;
            in_arp_target     <= 1'b0;
            in_ip_header      <= 1'b0;
            in_arp_header     <= 1'b0;
        end else if (frame_start) begin
            header_at         <= 42'd1;
            after_ip_length   <= 1'b0;
            after_icmp_header <= 1'b0;
            after_udp_header  <= 1'b0;
            in_destination    <= 1'b1;
            in_source         <= 1'b0;
            in_ip_source      <= 1'b0;
            in_ip_target      <= 1'b0;
            in_arp_sender     <= 1'b0;
            in_arp_target     <= 1'b0;
            in_ip_header      <= 1'b0;
            in_arp_header     <= 1'b0;
        end else if (frame_byte) begin
            // each window opens after the byte before its first and closes after its last
            header_at         <= {header_at[40:0], 1'b0};
            after_ip_length   <= after_ip_length || header_at[18];
            after_icmp_header <= after_icmp_header || header_at[35];
            after_udp_header  <= after_udp_header || header_at[41];
            in_destination    <= in_destination && !header_at[5];
            in_source         <= header_at[5] || (in_source && !header_at[11]);
            in_ip_source      <= header_at[25] || (in_ip_source && !header_at[29]);
            in_ip_target      <= header_at[29] || (in_ip_target && !header_at[33]);
            in_arp_sender     <= header_at[27] || (in_arp_sender && !header_at[31]);
            in_arp_target     <= header_at[37] || (in_arp_target && !header_at[41]);
            in_ip_header      <= header_at[13] || (in_ip_header && !header_at[33]);
            in_arp_header     <= header_at[13] || (in_arp_header && !header_at[21]);
        end

    // Positions 30 to 33 and 38 to 41 both start at 2 modulo 4
    always @(posedge clk)
        if (frame_start) begin
            mac_expected <= device_mac;
            ip_expected  <= {device_ip[15:0], device_ip[31:16]};
        end else if (frame_byte) begin
            mac_expected <= {mac_expected[39:0], 8'd0};
            ip_expected  <= {ip_expected[23:0], ip_expected[31:24]};
        end

    // Positions 14 to 21 hold 00 01 08 00 06 04 00 01 in an ARP request, set up from the position
    // before
    always @(posedge clk)
        if (frame_byte)
            arp_expected <= {4'd0, header_at[15], header_at[17] | header_at[18], header_at[17],
                             header_at[14] | header_at[20]};

    wire [7:0] mac_byte = mac_expected[47:40];
    wire [7:0] ip_byte  = ip_expected[31:24];

    // FRAME CHECKS

    reg [31:0] crc;
    reg        line_error;
    reg        to_device;
    reg        to_broadcast;
    reg [7:0]  type_high;
    reg        is_arp;
    reg        is_ipv4;
    reg        arp_good;
    reg        ip_good;
    reg [7:0]  length_high;
    reg [15:0] ip_length;
    reg        is_udp;
    reg        is_icmp;
    reg [19:0] header_sum;
    reg [7:0]  word_high;
    reg        port_good;
    reg [15:0] udp_length;
    reg        echo_good;
    reg [10:0] ip_left;                     // bytes still needed to hold the IP packet and FCS
    reg        ip_complete;
    reg [10:0] udp_left;                    // payload bytes still to write
    reg        udp_more;
    reg [10:0] echo_left;                   // ICMP bytes still to write from position 36
    reg        echo_more;

    wire [31:0] crc_next;

    eth_crc32 crc_step (
        .crc     (crc),
        .data    (in_data),
        .crc_next(crc_next)
    );

    wire udp_write  = is_ipv4 && is_udp && port_good && after_udp_header && udp_more;
    wire echo_write = is_ipv4 && is_icmp && after_icmp_header && echo_more;

    always @(posedge clk or posedge rst)
        if (rst) begin
            crc          <= 32'hFFFFFFFF;
            line_error   <= 1'b0;
            to_device    <= 1'b0;
            to_broadcast <= 1'b0;
            type_high    <= 8'd0;
            is_arp       <= 1'b0;
            is_ipv4      <= 1'b0;
            arp_good     <= 1'b0;
            ip_good      <= 1'b0;
            length_high  <= 8'd0;
            ip_length    <= 16'd0;
            is_udp       <= 1'b0;
            is_icmp      <= 1'b0;
            header_sum   <= 20'd0;
            word_high    <= 8'd0;
            port_good    <= 1'b0;
            udp_length   <= 16'd0;
            echo_good    <= 1'b0;
            ip_left      <= 11'd0;
            ip_complete  <= 1'b0;
            udp_left     <= 11'd0;
            udp_more     <= 1'b0;
            echo_left    <= 11'd0;
            echo_more    <= 1'b0;
        end else if (frame_start) begin
            crc          <= 32'hFFFFFFFF;
            line_error   <= 1'b0;
            to_device    <= 1'b1;
            to_broadcast <= 1'b1;
            is_arp       <= 1'b0;
            is_ipv4      <= 1'b0;
            arp_good     <= 1'b1;
            ip_good      <= 1'b1;
            is_udp       <= 1'b0;
            is_icmp      <= 1'b0;
            header_sum   <= 20'd0;
            port_good    <= 1'b1;
            echo_good    <= 1'b1;
            udp_more     <= 1'b0;
            echo_more    <= 1'b0;
            ip_complete  <= 1'b0;
        end else if (frame_byte) begin
            crc <= crc_next;
            if (in_er)
                line_error <= 1'b1;

            if (in_destination) begin
                if (in_data != mac_byte)
                    to_device <= 1'b0;
                if (in_data != 8'hFF)
                    to_broadcast <= 1'b0;
            end

            if (header_at[12])
                type_high <= in_data;
            if (header_at[13]) begin
                is_arp  <= {type_high, in_data} == 16'h0806;
                is_ipv4 <= {type_high, in_data} == 16'h0800;
            end

            // ARP request for our address
            if (in_arp_header && in_data != arp_expected)
                arp_good <= 1'b0;
            if (in_arp_target && in_data != ip_byte)
                arp_good <= 1'b0;

            // IPv4 header, no options, not a fragment, for our address
            if (header_at[14] && in_data != 8'h45)
                ip_good <= 1'b0;
            if (header_at[20] && in_data[5:0] != 6'd0)
                ip_good <= 1'b0;
            if (header_at[21] && in_data != 8'd0)
                ip_good <= 1'b0;
            if (in_ip_target && in_data != ip_byte)
                ip_good <= 1'b0;
            if (header_at[16])
                length_high <= in_data;
            if (header_at[17])
                ip_length <= {length_high, in_data};
            if (header_at[18]) begin
                ip_left      <= ip_length[10:0] - 11'd1;
                echo_left    <= ip_length[10:0] - 11'd22;
                echo_more    <= ip_length > 16'd22 && ip_length[15:11] == 5'd0;
            end
            if (header_at[23]) begin
                is_udp  <= in_data == 8'd17;
                is_icmp <= in_data == 8'd1;
            end
            if (in_ip_header) begin
                if (!position[0])
                    word_high <= in_data;
                else
                    header_sum <= header_sum + {4'd0, word_high, in_data};
            end
            if (header_at[34] || header_at[35])
                header_sum <= {4'd0, header_sum[15:0]} + {16'd0, header_sum[19:16]};

            // UDP to the control port
            if (header_at[36] && in_data != CONTROL_PORT[15:8])
                port_good <= 1'b0;
            if (header_at[37] && in_data != CONTROL_PORT[7:0])
                port_good <= 1'b0;
            if (header_at[38])
                length_high <= in_data;
            if (header_at[39])
                udp_length <= {length_high, in_data};
            if (header_at[40]) begin
                udp_left <= udp_length[10:0] - 11'd8;
                udp_more <= udp_length > 16'd8 && udp_length[15:11] == 5'd0;
            end
            if (udp_write) begin
                udp_left <= udp_left - 11'd1;
                udp_more <= udp_left != 11'd1;
            end

            // ICMP echo request
            // 14 + ip_length + 4 bytes, of which 19 have been counted at position 18
            if (!ip_complete && after_ip_length) begin
                ip_left <= ip_left - 11'd1;
                if (ip_left == 11'd1)
                    ip_complete <= 1'b1;
            end

            if (header_at[34] && in_data != 8'd8)
                echo_good <= 1'b0;
            if (header_at[35] && in_data != 8'd0)
                echo_good <= 1'b0;
            if (echo_write) begin
                echo_left <= echo_left - 11'd1;
                echo_more <= echo_left != 11'd1;
            end
        end

    // QUEUE WRITES

    // Both queues take the source MAC address before the frame type is known, and a frame that turns
    // out to be for neither is rolled back at its end.
    wire control_write = in_source ||
                         (is_ipv4 && in_ip_source) ||
                         (is_ipv4 && is_udp && (header_at[34] || header_at[35])) ||
                         udp_write;
    wire request_write = in_source ||
                         (is_arp && in_arp_sender) ||
                         (is_ipv4 && is_icmp && in_ip_source) ||
                         echo_write;

    always @(posedge clk or posedge rst)
        if (rst) begin
            control_valid <= 1'b0;
            request_valid <= 1'b0;
        end else begin
            control_valid <= frame_byte && control_write;
            request_valid <= frame_byte && request_write;
        end

    always @(posedge clk) begin
        control_data <= in_data;
        request_data <= in_data;
    end

    // A queue reset during the frame, even between two writes, loses the frame's head.
    reg control_failed;
    reg request_failed;

    always @(posedge clk or posedge control_reset)
        if (control_reset)
            control_failed <= 1'b1;
        else if (frame_start)
            control_failed <= 1'b0;
        else if (control_valid && !control_ready)
            control_failed <= 1'b1;

    always @(posedge clk or posedge request_reset)
        if (request_reset)
            request_failed <= 1'b1;
        else if (frame_start)
            request_failed <= 1'b0;
        else if (request_valid && !request_ready)
            request_failed <= 1'b1;

    // FRAME END

    // The terms are registered on every clock. Nothing they depend on changes after the last byte,
    // so at the frame end they describe the whole frame.
    reg crc_good;
    reg long_frame;
    reg ip_sized;
    reg checksum_good;
    reg ip_size_good;
    reg [11:0] ip_payload;
    reg        udp_too_long;
    reg udp_size_good;
    reg echo_size_good;

    always @(posedge clk) begin
        crc_good       <= crc == CRC_RESIDUE;
        long_frame     <= position >= 11'd64;
        ip_sized       <= ip_length >= 16'd20 && ip_length[15:11] == 5'd0;
        checksum_good  <= header_sum[15:0] == 16'hFFFF;
        ip_size_good   <= ip_length <= MAX_IP_LENGTH;
        ip_payload     <= {1'b0, ip_length[10:0]} - 12'd20;
        udp_too_long   <= ip_payload < {1'b0, udp_length[10:0]};
        udp_size_good  <= udp_length[15:11] == 5'd0 && udp_length[10:0] >= 11'd8 && !udp_too_long;
        echo_size_good <= ip_length >= 16'd28;
    end

    wire frame_good    = crc_good && !line_error && long_frame;
    wire header_good   = ip_good && checksum_good && ip_sized && ip_complete;
    wire for_control   = to_device && is_ipv4 && header_good && is_udp && port_good &&
                         udp_size_good;
    wire for_echo      = to_device && is_ipv4 && header_good && is_icmp && echo_good &&
                         echo_size_good;
    wire for_arp       = (to_device || to_broadcast) && is_arp && arp_good;

    wire control_take  = frame_good && for_control && ip_size_good && !control_failed;
    wire request_take  = frame_good && (for_arp || (for_echo && ip_size_good)) && !request_failed;
    wire lost          = frame_good && !control_take && !request_take &&
                         (for_control || for_echo || for_arp);

    // The outcome is registered a clock after the frame end, once the last write has been answered.
    reg frame_end_delayed;
    reg control_outcome;
    reg request_outcome;
    reg lost_outcome;
    reg bad_outcome;

    always @(posedge clk) begin
        control_outcome <= control_take;
        request_outcome <= request_take;
        lost_outcome    <= lost;
        bad_outcome     <= !frame_good;
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            frame_end_delayed <= 1'b0;
            control_commit    <= 1'b0;
            control_rollback  <= 1'b0;
            request_commit    <= 1'b0;
            request_rollback  <= 1'b0;
            fcs_error         <= 1'b0;
            dropped           <= 1'b0;
        end else begin
            frame_end_delayed <= frame_end;
            control_commit    <= frame_end_delayed && control_outcome;
            control_rollback  <= frame_end_delayed && !control_outcome;
            request_commit    <= frame_end_delayed && request_outcome;
            request_rollback  <= frame_end_delayed && !request_outcome;
            fcs_error         <= frame_end_delayed && bad_outcome;
            dropped           <= frame_end_delayed && lost_outcome;
        end

endmodule
`default_nettype wire
