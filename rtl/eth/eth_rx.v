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
    reg       dv_before;

    always @(posedge clk) begin
        in_data   <= gmii_rx_data;
        in_dv     <= gmii_rx_dv;
        in_er     <= gmii_rx_er;
        dv_before <= in_dv;
    end

    // FRAME STATE

    localparam [1:0] STATE_IDLE     = 2'd0,
                     STATE_PREAMBLE = 2'd1,
                     STATE_FRAME    = 2'd2,
                     STATE_DISCARD  = 2'd3;

    reg [1:0]  state;
    reg [10:0] position;                    // bytes after the SFD, saturating
    reg        frame_end;

    wire frame_start = in_dv && in_data == 8'hD5 &&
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
                        else if (in_data == 8'hD5)
                            state <= STATE_FRAME;
                        else if (in_data == 8'h55)
                            state <= STATE_PREAMBLE;
                        else
                            state <= STATE_DISCARD;
                    end
                STATE_PREAMBLE:
                    if (!in_dv)
                        state <= STATE_IDLE;
                    else if (in_data == 8'hD5)
                        state <= STATE_FRAME;
                    else if (in_data != 8'h55)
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

    wire [7:0] mac_byte = position[2:0] == 3'd0 ? device_mac[47:40] :
                          position[2:0] == 3'd1 ? device_mac[39:32] :
                          position[2:0] == 3'd2 ? device_mac[31:24] :
                          position[2:0] == 3'd3 ? device_mac[23:16] :
                          position[2:0] == 3'd4 ? device_mac[15:8]  : device_mac[7:0];
    // Positions 30 to 33 and 38 to 41 both start at 2 modulo 4
    wire [7:0] ip_byte  = position[1:0] == 2'd2 ? device_ip[31:24] :
                          position[1:0] == 2'd3 ? device_ip[23:16] :
                          position[1:0] == 2'd0 ? device_ip[15:8]  : device_ip[7:0];

    wire in_destination  = position < 11'd6;
    wire in_source       = position >= 11'd6 && position < 11'd12;
    wire in_ip_source    = position >= 11'd26 && position < 11'd30;
    wire in_ip_target    = position >= 11'd30 && position < 11'd34;
    wire in_arp_sender   = position >= 11'd28 && position < 11'd32;
    wire in_arp_target   = position >= 11'd38 && position < 11'd42;
    wire in_ip_header    = position >= 11'd14 && position < 11'd34;

    reg [7:0] arp_expected;
    always @(*)
        case (position[2:0])
            3'd6:    arp_expected = 8'h00;    // 14: hardware type
            3'd7:    arp_expected = 8'h01;
            3'd0:    arp_expected = 8'h08;    // 16: protocol type
            3'd1:    arp_expected = 8'h00;
            3'd2:    arp_expected = 8'h06;    // 18: address lengths
            3'd3:    arp_expected = 8'h04;
            3'd4:    arp_expected = 8'h00;    // 20: request
            default: arp_expected = 8'h01;
        endcase
    wire in_arp_header = position >= 11'd14 && position < 11'd22;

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
    reg [7:0]  protocol;
    reg [19:0] header_sum;
    reg [7:0]  word_high;
    reg        port_good;
    reg [15:0] udp_length;
    reg        echo_good;
    reg [11:0] udp_end;                     // position of the last payload byte
    reg [11:0] ip_end;                      // position of the last IP byte

    wire [31:0] crc_next;

    eth_crc32 crc_step (
        .crc     (crc),
        .data    (in_data),
        .crc_next(crc_next)
    );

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
            protocol     <= 8'd0;
            header_sum   <= 20'd0;
            word_high    <= 8'd0;
            port_good    <= 1'b0;
            udp_length   <= 16'd0;
            echo_good    <= 1'b0;
            udp_end      <= 12'd0;
            ip_end       <= 12'd0;
        end else if (frame_start) begin
            crc          <= 32'hFFFFFFFF;
            line_error   <= 1'b0;
            to_device    <= 1'b1;
            to_broadcast <= 1'b1;
            is_arp       <= 1'b0;
            is_ipv4      <= 1'b0;
            arp_good     <= 1'b1;
            ip_good      <= 1'b1;
            header_sum   <= 20'd0;
            port_good    <= 1'b1;
            echo_good    <= 1'b1;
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

            if (position == 11'd12)
                type_high <= in_data;
            if (position == 11'd13) begin
                is_arp  <= {type_high, in_data} == 16'h0806;
                is_ipv4 <= {type_high, in_data} == 16'h0800;
            end

            // ARP request for our address
            if (in_arp_header && in_data != arp_expected)
                arp_good <= 1'b0;
            if (in_arp_target && in_data != ip_byte)
                arp_good <= 1'b0;

            // IPv4 header, no options, not a fragment, for our address
            if (position == 11'd14 && in_data != 8'h45)
                ip_good <= 1'b0;
            if (position == 11'd20 && in_data[5:0] != 6'd0)
                ip_good <= 1'b0;
            if (position == 11'd21 && in_data != 8'd0)
                ip_good <= 1'b0;
            if (in_ip_target && in_data != ip_byte)
                ip_good <= 1'b0;
            if (position == 11'd16)
                length_high <= in_data;
            if (position == 11'd17)
                ip_length <= {length_high, in_data};
            if (position == 11'd18)
                ip_end <= ip_length[15:11] != 5'd0 ? 12'hFFF : {1'b0, ip_length[10:0]} + 12'd13;
            if (position == 11'd23)
                protocol <= in_data;
            if (in_ip_header) begin
                if (!position[0])
                    word_high <= in_data;
                else
                    header_sum <= header_sum + {4'd0, word_high, in_data};
            end
            if (position == 11'd34 || position == 11'd35)
                header_sum <= {4'd0, header_sum[15:0]} + {16'd0, header_sum[19:16]};

            // UDP to the control port
            if (position == 11'd36 && in_data != CONTROL_PORT[15:8])
                port_good <= 1'b0;
            if (position == 11'd37 && in_data != CONTROL_PORT[7:0])
                port_good <= 1'b0;
            if (position == 11'd38)
                length_high <= in_data;
            if (position == 11'd39)
                udp_length <= {length_high, in_data};
            if (position == 11'd40)
                udp_end <= {1'b0, udp_length[10:0]} + 12'd33;

            // ICMP echo request
            if (position == 11'd34 && in_data != 8'd8)
                echo_good <= 1'b0;
            if (position == 11'd35 && in_data != 8'd0)
                echo_good <= 1'b0;
        end

    // QUEUE WRITES

    // Both queues take the source MAC address before the frame type is known, and a frame that turns
    // out to be for neither is rolled back at its end.
    wire [11:0] position_wide  = {1'b0, position};
    wire        udp_so_far     = is_ipv4 && protocol == 8'd17;
    wire        control_write  = in_source ||
                                 (is_ipv4 && in_ip_source) ||
                                 (udp_so_far && (position == 11'd34 || position == 11'd35)) ||
                                 (udp_so_far && port_good && position >= 11'd42 &&
                                  position_wide <= udp_end);
    wire        echo_so_far    = is_ipv4 && protocol == 8'd1;
    wire        request_write  = in_source || position == 11'd13 ||
                                 (is_arp && in_arp_sender) ||
                                 (echo_so_far && in_ip_source) ||
                                 (echo_so_far && position >= 11'd36 && position_wide <= ip_end);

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

    wire frame_good    = crc == CRC_RESIDUE && !line_error && position >= 11'd64;
    wire header_good   = ip_good && header_sum[15:0] == 16'hFFFF && ip_length >= 16'd20 &&
                         {1'b0, position_wide} >= {1'b0, ip_end} + 13'd5;
    wire ip_size_good  = ip_length <= MAX_IP_LENGTH;
    wire for_control   = to_device && is_ipv4 && header_good && protocol == 8'd17 && port_good &&
                         udp_length >= 16'd8 && udp_length <= ip_length - 16'd20;
    wire for_echo      = to_device && is_ipv4 && header_good && protocol == 8'd1 && echo_good &&
                         ip_length >= 16'd28;
    wire for_arp       = (to_device || to_broadcast) && is_arp && arp_good;

    wire control_take  = frame_good && for_control && ip_size_good && !control_failed;
    wire request_take  = frame_good && (for_arp || (for_echo && ip_size_good)) && !request_failed;
    wire lost          = frame_good && !control_take && !request_take &&
                         (for_control || for_echo || for_arp);

    always @(posedge clk or posedge rst)
        if (rst) begin
            control_commit   <= 1'b0;
            control_rollback <= 1'b0;
            request_commit   <= 1'b0;
            request_rollback <= 1'b0;
            fcs_error        <= 1'b0;
            dropped          <= 1'b0;
        end else begin
            control_commit   <= frame_end && control_take;
            control_rollback <= frame_end && !control_take;
            request_commit   <= frame_end && request_take;
            request_rollback <= frame_end && !request_take;
            fcs_error        <= frame_end && !frame_good;
            dropped          <= frame_end && lost;
        end

endmodule
`default_nettype wire
