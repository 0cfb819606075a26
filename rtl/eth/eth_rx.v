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
    localparam [15:0] MAX_IP_LENGTH = 16'd1500;

    // INPUT REGISTERS

    // No reset, so that the frame state sees the line as it was during a reset and a frame already
    // under way when the reset ends is ignored. Each byte is compared with the header constants and
    // the expected address bytes from the line stage, and the byte stage holds it with the results.
    reg [7:0] line_data;
    reg       line_dv;
    reg       line_er;
    reg       line_sfd;
    reg       line_preamble;

    always @(posedge clk) begin
        line_data     <= gmii_rx_data;
        line_dv       <= gmii_rx_dv;
        line_er       <= gmii_rx_er;
        line_sfd      <= gmii_rx_data == 8'hD5;
        line_preamble <= gmii_rx_data == 8'h55;
    end

    reg [7:0]  in_data;
    reg        in_dv;
    reg        in_er;
    reg        in_preamble;
    reg        dv_before;
    reg        byte_ff;
    reg        byte_00;
    reg        byte_01;
    reg        byte_06;
    reg        byte_08;
    reg        byte_11;
    reg        byte_43;
    reg        byte_45;
    reg        byte_4d;
    reg        flags_clear;                 // MF and the top of the fragment offset are zero
    reg        mac_equal;
    reg        ip_equal;
    reg        arp_equal;
    reg [31:0] crc_of_data;                 // the byte's share of the next CRC
    reg [47:0] mac_ahead;                   // device MAC, top byte expected in line_data
    reg [31:0] ip_ahead;                    // device IP, rotated, top byte expected in line_data
    reg [7:0]  arp_ahead;

    wire [31:0] crc_step_data;

    eth_crc32 data_step (
        .crc     (32'd0),
        .data    (line_data),
        .crc_next(crc_step_data)
    );

    always @(posedge clk) begin
        in_data     <= line_data;
        in_dv       <= line_dv;
        in_er       <= line_er;
        in_preamble <= line_preamble;
        dv_before   <= in_dv;
        byte_ff     <= line_data == 8'hFF;
        byte_00     <= line_data == 8'h00;
        byte_01     <= line_data == 8'h01;
        byte_06     <= line_data == 8'h06;
        byte_08     <= line_data == 8'h08;
        byte_11     <= line_data == 8'h11;
        byte_43     <= line_data == 8'h43;
        byte_45     <= line_data == 8'h45;
        byte_4d     <= line_data == 8'h4D;
        flags_clear <= line_data[5:0] == 6'd0;
        mac_equal   <= line_data == mac_ahead[47:40];
        ip_equal    <= line_data == ip_ahead[31:24];
        arp_equal   <= line_data == arp_ahead;
        crc_of_data <= crc_step_data;
    end

    // FRAME RESET

    // The frame logic runs one clock behind the line stage, so its reset ends one clock later and
    // a frame meets the end of a reset exactly as the pins saw it.
    reg rst_frame;

    always @(posedge clk or posedge rst)
        if (rst)
            rst_frame <= 1'b1;
        else
            rst_frame <= 1'b0;

    // FRAME STATE

    // frame_start and frame_byte enable most registers here, so they are flops set up from the
    // line stage a clock ahead, one copy per group of sinks. The copies are separate registers in
    // a kept process, because synthesis merges equal flops otherwise. They are reset by rst, not
    // rst_frame, so that the first clock after a reset can already start a frame.
    reg start_position;
    reg start_checks;
    reg start_counts;
    reg start_state;
    reg start_address;
    reg byte_position;
    reg byte_checks;
    reg byte_counts;
    reg byte_state;
    reg byte_address;
    reg preamble_run;                       // rx_dv rose and only 0x55 bytes followed
    reg in_frame;
    reg start_delayed;
    reg frame_end;

    wire preamble_next = in_dv && in_preamble && (!dv_before || preamble_run) && !rst_frame;
    wire start_next    = line_dv && line_sfd && (!in_dv || preamble_next);
    wire frame_next    = start_state || byte_state;
    wire byte_next     = frame_next && line_dv;

    (* keep *) always @(posedge clk or posedge rst)
        if (rst) begin
            start_position <= 1'b0;
            start_checks   <= 1'b0;
            start_counts   <= 1'b0;
            start_state    <= 1'b0;
            start_address  <= 1'b0;
            byte_position  <= 1'b0;
            byte_checks    <= 1'b0;
            byte_counts    <= 1'b0;
            byte_state     <= 1'b0;
            byte_address   <= 1'b0;
            preamble_run   <= 1'b0;
            in_frame       <= 1'b0;
        end else begin
            start_position <= start_next;
            start_checks   <= start_next;
            start_counts   <= start_next;
            start_state    <= start_next;
            start_address  <= start_next;
            byte_position  <= byte_next;
            byte_checks    <= byte_next;
            byte_counts    <= byte_next;
            byte_state     <= byte_next;
            byte_address   <= byte_next;
            preamble_run   <= preamble_next;
            in_frame       <= frame_next;
        end

    always @(posedge clk or posedge rst_frame)
        if (rst_frame) begin
            start_delayed <= 1'b0;
            frame_end     <= 1'b0;
        end else begin
            start_delayed <= start_state;
            frame_end     <= in_frame && !in_dv;
        end

    // Loaded between frames and shifted from the SFD on
    always @(posedge clk) begin
        if (start_address || byte_address) begin
            mac_ahead <= {mac_ahead[39:0], 8'd0};
            ip_ahead  <= {ip_ahead[23:0], ip_ahead[31:24]};
        end else begin
            mac_ahead <= device_mac;
            ip_ahead  <= {device_ip[15:0], device_ip[31:16]};
        end
    end

    // FIELD POSITIONS

    reg [41:0] header_at;                   // one-hot header byte
    reg [6:0]  frame_length;                // bytes after the SFD, up to 64
    reg        after_ip_length;             // position 19 and on
    reg        after_icmp_header;           // position 36 and on
    reg        after_udp_header;            // position 42 and on
    reg        in_destination;
    reg        in_source;
    reg        in_ip_source;
    reg        in_ip_target;
    reg        in_arp_sender;
    reg        in_arp_target;
    reg        in_ip_header;
    reg        in_arp_header;
    reg        in_ports;                    // positions 34 and 35, UDP source port
    reg        sum_step;                    // odd positions 15 to 33
    reg        sum_fold;                    // positions 34 and 35

    always @(posedge clk or posedge rst_frame)
        if (rst_frame) begin
            header_at         <= 42'd0;
            frame_length      <= 7'd0;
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
            in_ports          <= 1'b0;
            sum_step          <= 1'b0;
            sum_fold          <= 1'b0;
        end else if (start_position) begin
            header_at         <= 42'd1;
            frame_length      <= 7'd0;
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
            in_ports          <= 1'b0;
            sum_step          <= 1'b0;
            sum_fold          <= 1'b0;
        end else if (byte_position) begin
            // each window opens after the byte before its first and closes after its last
            header_at         <= {header_at[40:0], 1'b0};
            if (!frame_length[6])
                frame_length  <= frame_length + 7'd1;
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
            in_ports          <= header_at[33] || header_at[34];
            sum_step          <= in_ip_header && !frame_length[0];
            sum_fold          <= header_at[33] || header_at[34];
        end

    // Positions 14 to 21 hold 00 01 08 00 06 04 00 01 in an ARP request. The byte expected in
    // line_data comes from the position two bytes back.
    always @(posedge clk)
        arp_ahead <= {4'd0, header_at[14], header_at[16] | header_at[17], header_at[16],
                      header_at[13] | header_at[19]};

    // CRC

    reg  [31:0] crc;
    wire [31:0] crc_step_state;

    eth_crc32 state_step (
        .crc     (crc),
        .data    (8'd0),
        .crc_next(crc_step_state)
    );

    // The CRC step is linear, so the byte's share was worked out in the line stage.
    always @(posedge clk or posedge rst_frame)
        if (rst_frame)
            crc <= 32'hFFFFFFFF;
        else if (start_counts)
            crc <= 32'hFFFFFFFF;
        else if (byte_counts)
            crc <= crc_step_state ^ crc_of_data;

    // HEADER FIELDS

    reg        line_error;
    reg        type_high_08;
    reg        is_arp;
    reg        is_ipv4;
    reg        is_udp;
    reg        is_icmp;
    reg [7:0]  length_high;
    reg [15:0] ip_length;
    reg [15:0] udp_length;
    reg [7:0]  word_high;
    reg [19:0] header_sum;

    always @(posedge clk)
        word_high <= in_data;

    always @(posedge clk or posedge rst_frame)
        if (rst_frame) begin
            line_error   <= 1'b0;
            type_high_08 <= 1'b0;
            is_arp       <= 1'b0;
            is_ipv4      <= 1'b0;
            is_udp       <= 1'b0;
            is_icmp      <= 1'b0;
            length_high  <= 8'd0;
            ip_length    <= 16'd0;
            udp_length   <= 16'd0;
            header_sum   <= 20'd0;
        end else if (start_checks) begin
            line_error   <= 1'b0;
            is_arp       <= 1'b0;
            is_ipv4      <= 1'b0;
            is_udp       <= 1'b0;
            is_icmp      <= 1'b0;
            header_sum   <= 20'd0;
        end else if (byte_checks) begin
            if (in_er)
                line_error <= 1'b1;
            if (header_at[12])
                type_high_08 <= byte_08;
            if (header_at[13]) begin
                is_arp  <= type_high_08 && byte_06;
                is_ipv4 <= type_high_08 && byte_00;
            end
            if (header_at[23]) begin
                is_udp  <= byte_11;
                is_icmp <= byte_01;
            end
            if (header_at[16] || header_at[38])
                length_high <= in_data;
            if (header_at[17])
                ip_length <= {length_high, in_data};
            if (header_at[39])
                udp_length <= {length_high, in_data};
            if (sum_step)
                header_sum <= header_sum + {4'd0, word_high, in_data};
            else if (sum_fold)
                header_sum <= {4'd0, header_sum[15:0]} + {16'd0, header_sum[19:16]};
        end

    // BYTE CHECKS

    // A failed compare is registered with its window and takes effect one clock later. Every check
    // is final by position 45, well before the shortest frame that can pass ends.
    reg destination_bad;
    reg broadcast_bad;
    reg arp_bad;
    reg ip_bad_version;
    reg ip_bad_target;
    reg echo_bad;
    reg port_bad;
    reg to_device;
    reg to_broadcast;
    reg arp_good;
    reg ip_good;
    reg echo_good;
    reg port_good;

    always @(posedge clk or posedge rst_frame)
        if (rst_frame) begin
            destination_bad <= 1'b0;
            broadcast_bad   <= 1'b0;
            arp_bad         <= 1'b0;
            ip_bad_version  <= 1'b0;
            ip_bad_target   <= 1'b0;
            echo_bad        <= 1'b0;
            port_bad        <= 1'b0;
            to_device       <= 1'b0;
            to_broadcast    <= 1'b0;
            arp_good        <= 1'b0;
            ip_good         <= 1'b0;
            echo_good       <= 1'b0;
            port_good       <= 1'b0;
        end else begin
            destination_bad <= byte_checks && in_destination && !mac_equal;
            broadcast_bad   <= byte_checks && in_destination && !byte_ff;
            arp_bad         <= byte_checks && ((in_arp_header && !arp_equal) || (in_arp_target && !ip_equal));
            ip_bad_version  <= byte_checks && ((header_at[14] && !byte_45) || (header_at[20] && !flags_clear));
            ip_bad_target   <= byte_checks && ((header_at[21] && !byte_00) || (in_ip_target && !ip_equal));
            echo_bad        <= byte_checks && ((header_at[34] && !byte_08) || (header_at[35] && !byte_00));
            port_bad        <= byte_checks && ((header_at[36] && !byte_4d) || (header_at[37] && !byte_43));
            to_device       <= start_checks || (to_device && !destination_bad);
            to_broadcast    <= start_checks || (to_broadcast && !broadcast_bad);
            arp_good        <= start_checks || (arp_good && !arp_bad);
            ip_good         <= start_checks || (ip_good && !ip_bad_version && !ip_bad_target);
            echo_good       <= start_checks || (echo_good && !echo_bad);
            port_good       <= start_checks || (port_good && !port_bad);
        end

    // Combined terms, settled long before the frame ends
    reg        udp_ok;
    reg        icmp_ok;
    reg        ip_length_fits;              // below 2,048
    reg        udp_length_fits;
    reg        echo_ok;
    reg        udp_path_ok;
    reg        ip_sized;
    reg        checksum_good;
    reg        ip_size_good;
    reg [11:0] ip_payload;
    reg        udp_too_long;
    reg        udp_size_good;
    reg        echo_size_good;

    always @(posedge clk) begin
        udp_ok          <= is_ipv4 && is_udp;
        icmp_ok         <= is_ipv4 && is_icmp;
        ip_length_fits  <= ip_length[15:11] == 5'd0;
        udp_length_fits <= udp_length[15:11] == 5'd0;
        echo_ok         <= icmp_ok && ip_length_fits;
        udp_path_ok     <= udp_ok && port_good && udp_length_fits;
        ip_sized        <= ip_length_fits && ip_length[10:0] >= 11'd20;
        checksum_good   <= header_sum[15:0] == 16'hFFFF;
        ip_size_good    <= ip_length_fits && ip_length[10:0] <= MAX_IP_LENGTH[10:0];
        ip_payload      <= {1'b0, ip_length[10:0]} - 12'd20;
        udp_too_long    <= ip_payload < {1'b0, udp_length[10:0]};
        udp_size_good   <= udp_length_fits && udp_length[10:0] >= 11'd8 && !udp_too_long;
        echo_size_good  <= !ip_length_fits || ip_length[10:0] >= 11'd28;
    end

    // BYTE COUNTS

    // Each count holds the bytes still to come minus one, so its sign bit is the end flag and no
    // count is compared.
    reg [11:0] ip_left;                     // IP packet and FCS, from position 19
    reg [11:0] udp_left;                    // UDP payload, from position 42
    reg [11:0] echo_left;                   // ICMP from its checksum on, from position 36

    wire ip_complete = ip_left[11];
    wire udp_write   = udp_path_ok && after_udp_header && !udp_left[11];
    wire echo_write  = echo_ok && after_icmp_header && !echo_left[11];

    always @(posedge clk or posedge rst_frame)
        if (rst_frame) begin
            ip_left   <= 12'd0;
            udp_left  <= 12'hFFF;
            echo_left <= 12'hFFF;
        end else if (start_counts) begin
            ip_left   <= 12'd0;
        end else if (byte_counts) begin
            // 14 + ip_length + 4 bytes, of which 19 have been seen at position 18
            if (header_at[18])
                ip_left <= {1'b0, ip_length[10:0]} - 12'd2;
            else if (after_ip_length && !ip_complete)
                ip_left <= ip_left - 12'd1;
            if (header_at[40])
                udp_left <= {1'b0, udp_length[10:0]} - 12'd9;
            else if (udp_write)
                udp_left <= udp_left - 12'd1;
            if (header_at[18])
                echo_left <= {1'b0, ip_length[10:0]} - 12'd23;
            else if (echo_write)
                echo_left <= echo_left - 12'd1;
        end

    // QUEUE WRITES

    // Both queues take the source MAC address before the frame type is known, and a frame that turns
    // out to be for neither is rolled back at its end. The write is decided in one register and
    // handed to the queue from a second, so the route to the FIFO starts at a flop.
    reg       control_wanted;
    reg       request_wanted;
    reg [7:0] write_data;

    always @(posedge clk or posedge rst_frame)
        if (rst_frame) begin
            control_wanted <= 1'b0;
            request_wanted <= 1'b0;
            control_valid  <= 1'b0;
            request_valid  <= 1'b0;
        end else begin
            control_wanted <= byte_state && (in_source || (is_ipv4 && in_ip_source) ||
                                              (udp_ok && in_ports) || udp_write);
            request_wanted <= byte_state && (in_source || (is_arp && in_arp_sender) ||
                                              (icmp_ok && in_ip_source) || echo_write);
            control_valid  <= control_wanted;
            request_valid  <= request_wanted;
        end

    always @(posedge clk) begin
        write_data   <= in_data;
        control_data <= write_data;
        request_data <= write_data;
    end

    // A queue reset during the frame, even between two writes, loses the frame's head. The flag is
    // cleared a clock after the SFD, when the last frame's outcome has taken it.
    reg control_failed;
    reg request_failed;

    always @(posedge clk or posedge control_reset)
        if (control_reset)
            control_failed <= 1'b1;
        else if (start_delayed)
            control_failed <= 1'b0;
        else if (control_valid && !control_ready)
            control_failed <= 1'b1;

    always @(posedge clk or posedge request_reset)
        if (request_reset)
            request_failed <= 1'b1;
        else if (start_delayed)
            request_failed <= 1'b0;
        else if (request_valid && !request_ready)
            request_failed <= 1'b1;

    // FRAME END

    // The outcome is worked out in three register stages from the checks as they stand in the clock
    // after the last byte. They cannot change before the next frame's SFD, which comes a clock
    // later at the earliest. The failed flags are taken in the third stage, in the clock after the
    // last queue write.
    reg [7:0] crc_match;
    reg       frame_clean;
    reg       ipv4_good;
    reg       udp_good;
    reg       echo_fields_good;
    reg       arp_ok;
    reg       size_ok;
    reg       complete;

    always @(posedge clk) begin : stage_one
        integer nibble;
        for (nibble = 0; nibble < 8; nibble = nibble + 1)
            crc_match[nibble] <= crc[4 * nibble +: 4] == CRC_RESIDUE[4 * nibble +: 4];
        frame_clean      <= !line_error && frame_length[6];
        ipv4_good        <= to_device && ip_good && checksum_good && ip_sized;
        udp_good         <= udp_ok && port_good && udp_size_good;
        echo_fields_good <= icmp_ok && echo_good && echo_size_good;
        arp_ok           <= (to_device || to_broadcast) && is_arp && arp_good;
        size_ok          <= ip_size_good;
        complete         <= ip_complete;
    end

    // Only one of control, echo and ARP can hold for a frame
    reg frame_good;
    reg control_fits;
    reg request_fits;
    reg lost_anyway;                        // for control or echo, but longer than 1,500

    always @(posedge clk) begin
        frame_good   <= &crc_match && frame_clean;
        control_fits <= ipv4_good && udp_good && complete && size_ok;
        request_fits <= arp_ok || (ipv4_good && echo_fields_good && complete && size_ok);
        lost_anyway  <= ipv4_good && (udp_good || echo_fields_good) && complete && !size_ok;
    end

    reg control_outcome;
    reg request_outcome;
    reg lost_outcome;
    reg bad_outcome;

    always @(posedge clk) begin
        control_outcome <= frame_good && control_fits && !control_failed;
        request_outcome <= frame_good && request_fits && !request_failed;
        lost_outcome    <= frame_good && (lost_anyway || (control_fits && control_failed) ||
                                          (request_fits && request_failed));
        bad_outcome     <= !frame_good;
    end

    reg end_delayed;
    reg end_decided;

    always @(posedge clk or posedge rst_frame)
        if (rst_frame) begin
            end_delayed      <= 1'b0;
            end_decided      <= 1'b0;
            control_commit   <= 1'b0;
            control_rollback <= 1'b0;
            request_commit   <= 1'b0;
            request_rollback <= 1'b0;
            fcs_error        <= 1'b0;
            dropped          <= 1'b0;
        end else begin
            end_delayed      <= frame_end;
            end_decided      <= end_delayed;
            control_commit   <= end_decided && control_outcome;
            control_rollback <= end_decided && !control_outcome;
            request_commit   <= end_decided && request_outcome;
            request_rollback <= end_decided && !request_outcome;
            fcs_error        <= end_decided && bad_outcome;
            dropped          <= end_decided && lost_outcome;
        end

endmodule
`default_nettype wire
