// Register file, spare set, commit rule and steering table access.
`default_nettype none
module register_file (
    input  wire          clk,
    input  wire          rst,

    // access port from the control engine
    input  wire          access_start,
    input  wire          access_write,
    input  wire [31:0]   access_address,
    input  wire [31:0]   access_wdata,
    output reg           access_done,
    output reg  [7:0]    access_status,
    output reg  [31:0]   access_rdata,

    // spare set and commit
    output reg           ping_enable,
    output reg  [15:0]   spare_ping_period,
    output reg  [15:0]   spare_window,
    output reg  [7:0]    spare_tx_lead,
    output reg  [5:0]    spare_base_lag,
    output reg  [71:0]   spare_tx_offset,
    output reg  [19:0]   spare_shift,
    output reg           commit_pending,
    output reg  [31:0]   commit_ping,
    output reg           spare_dirty,
    output reg           spare_period_ok,   // period check of the spare set as it stands
    input  wire          swap_event,
    output wire          table_we,
    output reg  [8:0]    table_addr,
    output reg  [31:0]   table_wdata,
    input  wire [31:0]   table_rdata,
    input  wire          sync_strobe,
    input  wire [31:0]   ping_number,
    input  wire          ping_running,

    // links
    output reg  [4:0]    align_latency,
    output reg  [3:0]    restart_request,
    output reg  [55:0]   link_delay,

    // addresses
    output reg  [47:0]   dest_mac,
    output reg  [31:0]   dest_ip,
    output reg  [15:0]   dest_port,
    output reg  [47:0]   device_mac,
    output reg  [31:0]   device_ip,

    // PPS seconds, held in the PPS timer
    output reg           seconds_write,
    output reg  [31:0]   seconds_value,
    input  wire [31:0]   pps_seconds,

    // read-only sources
    input  wire [3:0]    link_locked,
    input  wire [3:0]    link_in_use,
    input  wire [1:0]    pll_locked,
    input  wire [127:0]  crc_errors,
    input  wire [127:0]  code_errors,
    input  wire [127:0]  index_errors,
    input  wire [127:0]  missing_samples,
    input  wire [127:0]  restarts,
    input  wire [63:0]   fe_status,
    input  wire [127:0]  ddc_saturation_count,
    input  wire [127:0]  lag_clamp_count,
    input  wire [127:0]  requant_saturation_count,
    input  wire [31:0]   tx_packets,
    input  wire [31:0]   tx_dropped,
    input  wire [31:0]   tx_lost,
    input  wire [31:0]   rx_datagrams,
    input  wire [31:0]   rx_fcs_errors,
    input  wire [31:0]   rx_dropped,
    input  wire [511:0]  store_status          // ping store, word i read at 0x0090 + i
);

    // ADDRESSES

    localparam integer ADDRESS_ID             = 32'h00;
    localparam integer ADDRESS_VERSION        = 32'h01;
    localparam integer ADDRESS_CONTROL        = 32'h02;
    localparam integer ADDRESS_STATUS         = 32'h03;
    localparam integer ADDRESS_PING_NUMBER    = 32'h04;
    localparam integer ADDRESS_COMMIT         = 32'h05;
    localparam integer ADDRESS_ALIGN_LATENCY  = 32'h06;
    localparam integer ADDRESS_LINK_DELAY     = 32'h08;
    localparam integer ADDRESS_PING_PERIOD    = 32'h10;
    localparam integer ADDRESS_WINDOW         = 32'h11;
    localparam integer ADDRESS_TX_LEAD        = 32'h12;
    localparam integer ADDRESS_BASE_LAG       = 32'h13;
    localparam integer ADDRESS_TX_OFFSET      = 32'h14;
    localparam integer ADDRESS_SHIFT          = 32'h18;
    localparam integer ADDRESS_LINK_COUNTERS  = 32'h30;
    localparam integer ADDRESS_DDC_SATURATION = 32'h50;
    localparam integer ADDRESS_LAG_CLAMPS     = 32'h54;
    localparam integer ADDRESS_REQUANT        = 32'h58;
    localparam integer ADDRESS_DEST_MAC_HIGH  = 32'h60;
    localparam integer ADDRESS_DEST_MAC_LOW   = 32'h61;
    localparam integer ADDRESS_DEST_IP        = 32'h62;
    localparam integer ADDRESS_DEST_PORT      = 32'h63;
    localparam integer ADDRESS_DEVICE_MAC_HIGH = 32'h64;
    localparam integer ADDRESS_DEVICE_MAC_LOW = 32'h65;
    localparam integer ADDRESS_DEVICE_IP      = 32'h66;
    localparam integer ADDRESS_TX_PACKETS     = 32'h70;
    localparam integer ADDRESS_TX_DROPPED     = 32'h71;
    localparam integer ADDRESS_RX_DATAGRAMS   = 32'h72;
    localparam integer ADDRESS_RX_FCS_ERRORS  = 32'h73;
    localparam integer ADDRESS_RX_DROPPED     = 32'h74;
    localparam integer ADDRESS_TX_LOST        = 32'h75;
    localparam integer ADDRESS_PPS_SECONDS    = 32'h78;
    localparam integer ADDRESS_STORE_STATUS   = 32'h90;

    localparam [7:0] STATUS_DONE     = 8'd0;
    localparam [7:0] STATUS_UNMAPPED = 8'd2;
    localparam [7:0] STATUS_REFUSED  = 8'd3;
    localparam [7:0] STATUS_RANGE    = 8'd4;

    localparam [31:0] UNMAPPED_DATA = 32'hDEADBEEF;

    // READ-BACK TABLE

    reg  [8191:0] readback;
    reg  [255:0]  mapped;
    reg  [255:0]  writable;
    integer k;

    always @* begin
        readback = {8192{1'b0}};
        mapped   = {256{1'b0}};
        writable = {256{1'b0}};

        readback[32*ADDRESS_ID +: 32]          = 32'h4D424553;
        readback[32*ADDRESS_VERSION +: 32]     = 32'h00010000;
        readback[32*ADDRESS_CONTROL +: 32]     = {31'd0, ping_enable};
        readback[32*ADDRESS_STATUS +: 32]      = {21'd0, pll_locked, ping_running, link_in_use, link_locked};
        readback[32*ADDRESS_PING_NUMBER +: 32] = ping_number;
        readback[32*ADDRESS_COMMIT +: 32]      = {commit_pending, spare_dirty, commit_ping[29:0]};
        readback[32*ADDRESS_ALIGN_LATENCY +: 32] = {27'd0, align_latency};
        mapped[ADDRESS_ID]            = 1'b1;
        mapped[ADDRESS_VERSION]       = 1'b1;
        mapped[ADDRESS_CONTROL]       = 1'b1;
        mapped[ADDRESS_STATUS]        = 1'b1;
        mapped[ADDRESS_PING_NUMBER]   = 1'b1;
        mapped[ADDRESS_COMMIT]        = 1'b1;
        mapped[ADDRESS_ALIGN_LATENCY] = 1'b1;
        writable[ADDRESS_CONTROL]       = 1'b1;
        writable[ADDRESS_COMMIT]        = 1'b1;
        writable[ADDRESS_ALIGN_LATENCY] = 1'b1;

        for (k = 0; k < 4; k = k + 1) begin
            readback[32*(ADDRESS_LINK_DELAY + k) +: 32] =
                {17'd0, link_delay[14*k + 7 +: 7], 1'b0, link_delay[14*k +: 7]};
            mapped[ADDRESS_LINK_DELAY + k]   = 1'b1;
            writable[ADDRESS_LINK_DELAY + k] = 1'b1;
        end

        readback[32*ADDRESS_PING_PERIOD +: 32] = {16'd0, spare_ping_period};
        readback[32*ADDRESS_WINDOW +: 32]      = {16'd0, spare_window};
        readback[32*ADDRESS_TX_LEAD +: 32]     = {24'd0, spare_tx_lead};
        readback[32*ADDRESS_BASE_LAG +: 32]    = {26'd0, spare_base_lag};
        mapped[ADDRESS_PING_PERIOD]   = 1'b1;
        mapped[ADDRESS_WINDOW]        = 1'b1;
        mapped[ADDRESS_TX_LEAD]       = 1'b1;
        mapped[ADDRESS_BASE_LAG]      = 1'b1;
        writable[ADDRESS_PING_PERIOD] = 1'b1;
        writable[ADDRESS_WINDOW]      = 1'b1;
        writable[ADDRESS_TX_LEAD]     = 1'b1;
        writable[ADDRESS_BASE_LAG]    = 1'b1;

        for (k = 0; k < 4; k = k + 1) begin
            readback[32*(ADDRESS_TX_OFFSET + k) +: 32] = {14'd0, spare_tx_offset[18*k +: 18]};
            readback[32*(ADDRESS_SHIFT + k) +: 32]     = {27'd0, spare_shift[5*k +: 5]};
            mapped[ADDRESS_TX_OFFSET + k]   = 1'b1;
            mapped[ADDRESS_SHIFT + k]       = 1'b1;
            writable[ADDRESS_TX_OFFSET + k] = 1'b1;
            writable[ADDRESS_SHIFT + k]     = 1'b1;
        end

        for (k = 0; k < 4; k = k + 1) begin
            readback[32*(ADDRESS_LINK_COUNTERS + 8*k + 0) +: 32] = crc_errors[32*k +: 32];
            readback[32*(ADDRESS_LINK_COUNTERS + 8*k + 1) +: 32] = code_errors[32*k +: 32];
            readback[32*(ADDRESS_LINK_COUNTERS + 8*k + 2) +: 32] = index_errors[32*k +: 32];
            readback[32*(ADDRESS_LINK_COUNTERS + 8*k + 3) +: 32] = missing_samples[32*k +: 32];
            readback[32*(ADDRESS_LINK_COUNTERS + 8*k + 4) +: 32] = restarts[32*k +: 32];
            readback[32*(ADDRESS_LINK_COUNTERS + 8*k + 5) +: 32] = {16'd0, fe_status[16*k +: 16]};
            mapped[ADDRESS_LINK_COUNTERS + 8*k +: 6] = 6'b111111;

            readback[32*(ADDRESS_DDC_SATURATION + k) +: 32] = ddc_saturation_count[32*k +: 32];
            readback[32*(ADDRESS_LAG_CLAMPS + k) +: 32]     = lag_clamp_count[32*k +: 32];
            readback[32*(ADDRESS_REQUANT + k) +: 32]        = requant_saturation_count[32*k +: 32];
            mapped[ADDRESS_DDC_SATURATION + k] = 1'b1;
            mapped[ADDRESS_LAG_CLAMPS + k]     = 1'b1;
            mapped[ADDRESS_REQUANT + k]        = 1'b1;
        end

        readback[32*ADDRESS_DEST_MAC_HIGH +: 32]   = {16'd0, dest_mac[47:32]};
        readback[32*ADDRESS_DEST_MAC_LOW +: 32]    = dest_mac[31:0];
        readback[32*ADDRESS_DEST_IP +: 32]         = dest_ip;
        readback[32*ADDRESS_DEST_PORT +: 32]       = {16'd0, dest_port};
        readback[32*ADDRESS_DEVICE_MAC_HIGH +: 32] = {16'd0, device_mac[47:32]};
        readback[32*ADDRESS_DEVICE_MAC_LOW +: 32]  = device_mac[31:0];
        readback[32*ADDRESS_DEVICE_IP +: 32]       = device_ip;
        mapped[ADDRESS_DEST_MAC_HIGH +: 7]   = 7'b1111111;
        writable[ADDRESS_DEST_MAC_HIGH +: 7] = 7'b1111111;

        readback[32*ADDRESS_TX_PACKETS +: 32]    = tx_packets;
        readback[32*ADDRESS_TX_DROPPED +: 32]    = tx_dropped;
        readback[32*ADDRESS_RX_DATAGRAMS +: 32]  = rx_datagrams;
        readback[32*ADDRESS_RX_FCS_ERRORS +: 32] = rx_fcs_errors;
        readback[32*ADDRESS_RX_DROPPED +: 32]    = rx_dropped;
        readback[32*ADDRESS_TX_LOST +: 32]       = tx_lost;
        readback[32*ADDRESS_PPS_SECONDS +: 32]   = pps_seconds;
        mapped[ADDRESS_TX_PACKETS +: 6]  = 6'b111111;
        mapped[ADDRESS_PPS_SECONDS]      = 1'b1;
        writable[ADDRESS_PPS_SECONDS]    = 1'b1;

        for (k = 0; k < 16; k = k + 1) begin
            readback[32*(ADDRESS_STORE_STATUS + k) +: 32] = store_status[32*k +: 32];
            mapped[ADDRESS_STORE_STATUS + k] = 1'b1;
        end
    end

    // BEAM PATH TIMING INPUTS
    // The sync, swap and ping number come from the ping timing unit across the
    // die, so they are registered before any logic uses them. The register
    // file sees a sync one clock later than the beam path raised it.

    reg        sync_local;
    reg        swap_local;
    reg        running_local;
    reg [31:0] ping_local;

    always @(posedge clk or posedge rst)
        if (rst) begin
            sync_local    <= 1'b0;
            swap_local    <= 1'b0;
            running_local <= 1'b0;
        end else begin
            sync_local    <= sync_strobe;
            swap_local    <= swap_event;
            running_local <= ping_running;
        end

    always @(posedge clk)
        ping_local <= ping_number;

    // ACCESS PORT ENTRY
    // The control engine sits across the die and also drives the health unit
    // and the ping store, so the request is registered here before any range
    // check or decode uses it. The access runs one clock behind the port.

    reg        port_start;
    reg        port_write;
    reg [31:0] port_address;
    reg [31:0] port_wdata;

    always @(posedge clk or posedge rst)
        if (rst)
            port_start <= 1'b0;
        else
            port_start <= access_start;

    // The health and flash unit answers these addresses
    wire port_own = !(port_address[31:4] == 28'h0000008 || port_address[31:4] == 28'h000000A
                      || port_address[31:6] == 26'h0000008);

    // The other units that answer the access port load identical registers,
    // and synthesis merges them into one set unless each is kept.
    (* keep *)
    always @(posedge clk) begin
        port_write   <= access_write;
        port_address <= access_address;
        port_wdata   <= access_wdata;
    end

    // ACCESS SEQUENCE

    localparam [2:0] STATE_IDLE    = 3'd0;
    localparam [2:0] STATE_DECODE  = 3'd1;
    localparam [2:0] STATE_EXECUTE = 3'd2;
    localparam [2:0] STATE_READ    = 3'd3;
    localparam [2:0] STATE_SETTLE  = 3'd4;
    localparam [2:0] STATE_CONFIRM = 3'd5;

    // Read data is taken this many edges after the execute edge, when both
    // the read tree and the table capture register hold the word.
    localparam [2:0] READ_STEPS   = 3'd5;
    localparam [2:0] SETTLE_STEPS = 3'd2;

    reg [2:0]  state;
    reg        request_write;
    reg [8:0]  request_address;
    reg [31:0] request_data;
    reg [7:0]  index;
    wire [31:0] index_wide = {24'd0, index};
    reg        register_space;
    reg        table_space;
    reg        index_mapped;
    reg        index_writable;
    reg [255:0] write_select;           // the register an accepted write goes to, short of the commit check
    reg        write_spare;             // that register is in the spare set
    reg        value_ok;
    reg [2:0]  step_count;

    reg        confirm_commit;          // an accepted commit waits for its confirm step
    reg        confirm_spare;           // an accepted spare or table write does
    reg        undo_pending;
    reg [31:0] undo_ping;
    reg        sync_seen;               // local sync on the execute edge or the two after
    reg        swap_seen;
    reg        table_write;

    // The steering table takes a word presented in the clock that ends at the
    // execute edge, in step with the spare registers.
    assign table_we = table_write;

    // Commit checks
    // The period check is two clocks behind the spare set. Two accesses are
    // always more than ten clocks apart, so a commit sees every earlier write.
    reg         period_short;
    reg  [16:0] period_needed;

    always @(posedge clk) begin
        period_needed <= {9'd0, spare_tx_lead} + {11'd0, spare_base_lag} + {1'b0, spare_window} + 17'd3;
        period_short  <= {1'b0, spare_ping_period} < period_needed;
    end

    // Registered from the local ping number, so the execute step sees the
    // ping number raised three edges before it and the confirm step the one
    // raised on the execute edge.
    reg ping_started;
    always @(posedge clk)
        ping_started <= running_local && (request_data <= ping_local);

    wire commit_refused = ping_started || period_short;

    // Value ranges of numeric settings, checked on the whole word
    reg range_ok;
    always @* begin
        range_ok = 1'b1;
        case ({24'd0, port_address[7:0]})
            ADDRESS_ALIGN_LATENCY: range_ok = (port_wdata >= 32'd4) && (port_wdata <= 32'd24);
            ADDRESS_PING_PERIOD:   range_ok = (port_wdata <= 32'd65535) && (port_wdata[1:0] == 2'd0);
            ADDRESS_WINDOW:        range_ok = (port_wdata >= 32'd1) && (port_wdata <= 32'd16384);
            ADDRESS_TX_LEAD:       range_ok = (port_wdata >= 32'd24) && (port_wdata <= 32'd255);
            ADDRESS_BASE_LAG:      range_ok = (port_wdata <= 32'd62);
            ADDRESS_TX_OFFSET, ADDRESS_TX_OFFSET + 1, ADDRESS_TX_OFFSET + 2, ADDRESS_TX_OFFSET + 3:
                                   range_ok = (port_wdata <= 32'd144000);
            ADDRESS_SHIFT, ADDRESS_SHIFT + 1, ADDRESS_SHIFT + 2, ADDRESS_SHIFT + 3:
                                   range_ok = (port_wdata <= 32'd31);
            default:               range_ok = 1'b1;
        endcase
    end

    // PERIOD CHECK FOR THE SYNC
    // The beam path decides at its sync on the spare set as it stands in that
    // clock, and a carry chain there from these registers across the die did
    // not close. The check is therefore made here in three steps from the
    // access as it is taken, so that spare_period_ok changes on the execute
    // edge together with the register. The taken value is used only once the
    // range check has passed, and after the execute edge it agrees with the
    // spare set anyway.
    wire        taken_write = port_start && port_write && port_address[31:7] == 25'd0;
    wire [31:0] taken_index = {25'd0, port_address[6:0]};

    reg [15:0] taken_data;
    reg        taken_period;
    reg        taken_window;
    reg        taken_lead;
    reg        taken_base_lag;
    reg        checked_multiple;        // the period is a multiple of 4
    reg [16:0] checked_slack;           // period - window, two's complement
    reg [9:0]  checked_need;            // TX_LEAD + BASE_LAG + 3

    always @(posedge clk or posedge rst)
        if (rst) begin
            taken_data     <= 16'd0;
            taken_period   <= 1'b0;
            taken_window   <= 1'b0;
            taken_lead     <= 1'b0;
            taken_base_lag <= 1'b0;
        end else if (state == STATE_IDLE) begin
            taken_data     <= port_wdata[15:0];
            taken_period   <= taken_write && taken_index == ADDRESS_PING_PERIOD;
            taken_window   <= taken_write && taken_index == ADDRESS_WINDOW;
            taken_lead     <= taken_write && taken_index == ADDRESS_TX_LEAD;
            taken_base_lag <= taken_write && taken_index == ADDRESS_BASE_LAG;
        end

    wire [15:0] coming_period   = taken_period && value_ok   ? taken_data      : spare_ping_period;
    wire [15:0] coming_window   = taken_window && value_ok   ? taken_data      : spare_window;
    wire [7:0]  coming_lead     = taken_lead && value_ok     ? taken_data[7:0] : spare_tx_lead;
    wire [5:0]  coming_base_lag = taken_base_lag && value_ok ? taken_data[5:0] : spare_base_lag;

    always @(posedge clk or posedge rst)
        if (rst) begin
            checked_multiple <= 1'b1;
            checked_slack    <= 17'd400;
            checked_need     <= 10'd79;
            spare_period_ok  <= 1'b1;
        end else begin
            checked_multiple <= coming_period[1:0] == 2'd0;
            checked_slack    <= {1'b0, coming_period} - {1'b0, coming_window};
            checked_need     <= {2'd0, coming_lead} + {4'd0, coming_base_lag} + 10'd3;
            spare_period_ok  <= checked_multiple && !checked_slack[16] && checked_slack[15:0] >= {6'd0, checked_need};
        end

    // READ TREE
    // The read sources lie all over the die. Every stage below is one LUT
    // level and a register, so a long route never meets more than one level.
    // The address is decoded once into a select per register, the selected
    // words are gated in pairs and then ORed in fours down to one word.
    // Unmapped addresses read as zero and are removed by synthesis.

    // A copy of the index of its own, so that synthesis cannot share the
    // select decode with the access decode and make it two levels deep
    (* keep *) reg [7:0] select_index;

    (* keep *)
    always @(posedge clk)
        if (state == STATE_IDLE && port_start)
            select_index <= port_address[7:0];

    wire [3:0]    low_next;
    wire [3:0]    middle_next;
    wire [15:0]   high_next;
    wire [255:0]  select_next;
    wire [4095:0] pair_next;
    wire [1023:0] quad_next;
    wire [255:0]  sixteen_next;
    reg  [3:0]    select_low;
    reg  [3:0]    select_middle;
    reg  [15:0]   select_high;
    reg  [255:0]  select;
    reg  [4095:0] read_pairs;
    reg  [1023:0] read_quads;
    reg  [255:0]  read_sixteens;
    reg  [31:0]   read_word;            // addresses 0x00 to 0x7F
    reg  [31:0]   read_upper;           // addresses 0x80 to 0xFF
    reg  [31:0]   table_capture;

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : low_decode
            assign low_next[slot]    = select_index[1:0] == slot;
            assign middle_next[slot] = select_index[3:2] == slot;
        end

        for (slot = 0; slot < 16; slot = slot + 1) begin : high_decode
            assign high_next[slot] = select_index[7:4] == slot;
        end

        for (slot = 0; slot < 256; slot = slot + 1) begin : decode
            assign select_next[slot] = select_low[slot % 4] && select_middle[(slot / 4) % 4] && select_high[slot / 16];
        end

        for (slot = 0; slot < 128; slot = slot + 1) begin : pair
            assign pair_next[32*slot +: 32] = (readback[64*slot +: 32] & {32{select[2*slot]}})
                                            | (readback[64*slot + 32 +: 32] & {32{select[2*slot + 1]}});
        end

        for (slot = 0; slot < 32; slot = slot + 1) begin : quad
            assign quad_next[32*slot +: 32] = read_pairs[128*slot +: 32] | read_pairs[128*slot + 32 +: 32]
                                            | read_pairs[128*slot + 64 +: 32] | read_pairs[128*slot + 96 +: 32];
        end

        for (slot = 0; slot < 8; slot = slot + 1) begin : sixteen
            assign sixteen_next[32*slot +: 32] = read_quads[128*slot +: 32] | read_quads[128*slot + 32 +: 32]
                                               | read_quads[128*slot + 64 +: 32] | read_quads[128*slot + 96 +: 32];
        end
    endgenerate

    always @(posedge clk) begin
        select_low    <= low_next;
        select_middle <= middle_next;
        select_high   <= high_next;
        select        <= select_next;
        read_pairs    <= pair_next;
        read_quads    <= quad_next;
        read_sixteens <= sixteen_next;
        read_word     <= read_sixteens[31:0] | read_sixteens[63:32] | read_sixteens[95:64] | read_sixteens[127:96];
        read_upper    <= read_sixteens[159:128] | read_sixteens[191:160] | read_sixteens[223:192] | read_sixteens[255:224];
        table_capture <= table_rdata;
    end

    always @(posedge clk or posedge rst)
        if (rst) begin
            state             <= STATE_IDLE;
            request_write     <= 1'b0;
            request_address   <= 9'd0;
            request_data      <= 32'd0;
            index             <= 8'd0;
            register_space    <= 1'b0;
            table_space       <= 1'b0;
            index_mapped      <= 1'b0;
            index_writable    <= 1'b0;
            write_select      <= 256'd0;
            write_spare       <= 1'b0;
            value_ok          <= 1'b0;
            step_count        <= 3'd0;
            confirm_commit    <= 1'b0;
            confirm_spare     <= 1'b0;
            undo_pending      <= 1'b0;
            undo_ping         <= 32'd0;
            sync_seen         <= 1'b0;
            swap_seen         <= 1'b0;
            table_write       <= 1'b0;
            access_done       <= 1'b0;
            access_status     <= 8'd0;
            access_rdata      <= 32'd0;

            ping_enable       <= 1'b0;
            spare_ping_period <= 16'd14400;
            spare_window      <= 16'd14000;
            spare_tx_lead     <= 8'd24;
            spare_base_lag    <= 6'd52;
            spare_tx_offset   <= 72'd0;
            spare_shift       <= {4{5'd20}};
            commit_pending    <= 1'b0;
            commit_ping       <= 32'd0;
            spare_dirty       <= 1'b0;
            table_addr        <= 9'd0;
            table_wdata       <= 32'd0;
            align_latency     <= 5'd8;
            restart_request   <= 4'd0;
            link_delay        <= {8{7'd26}};   // centre of the assumed eye, see the I/O timing notes
            dest_mac          <= 48'hFFFF_FFFFFFFF;
            dest_ip           <= 32'hC0A80164;
            dest_port         <= 16'h4D42;
            device_mac        <= 48'h0250_C2000001;
            device_ip         <= 32'hC0A80110;
            seconds_write     <= 1'b0;
            seconds_value     <= 32'd0;
        end else begin
            access_done     <= 1'b0;
            restart_request <= 4'd0;
            seconds_write   <= 1'b0;
            table_write     <= 1'b0;

            // A swap takes the spare set. A write on the same edge lands in the
            // new spare set, so it wins over the clear.
            if (swap_local) begin
                commit_pending <= 1'b0;
                spare_dirty    <= 1'b0;
            end

            case (state)
                STATE_IDLE:
                    if (port_start && port_own) begin
                        request_write   <= port_write;
                        request_address <= port_address[8:0];
                        request_data    <= port_wdata;
                        index           <= port_address[7:0];
                        register_space  <= (port_address[31:8] == 24'd0);
                        table_space     <= (port_address[31:9] == 23'd8);
                        value_ok        <= range_ok;
                        state           <= STATE_DECODE;
                    end

                STATE_DECODE: begin
                    index_mapped   <= register_space && mapped[index];
                    index_writable <= register_space && writable[index];
                    write_select   <= request_write && register_space && value_ok
                                      ? writable & (256'd1 << index) : 256'd0;
                    write_spare    <= request_write && register_space && value_ok
                                      && index_wide >= ADDRESS_PING_PERIOD && index_wide <= ADDRESS_SHIFT + 3;
                    if (table_space) begin
                        table_addr  <= request_address;
                        table_wdata <= request_data;
                        table_write <= request_write;
                    end
                    state          <= STATE_EXECUTE;
                end

                // Writes take effect at this edge and finish in the confirm
                // step. Reads finish in the read step.
                STATE_EXECUTE: begin
                    access_status  <= STATUS_DONE;
                    confirm_commit <= 1'b0;
                    confirm_spare  <= 1'b0;
                    undo_pending   <= commit_pending && !swap_local;
                    undo_ping      <= commit_ping;
                    sync_seen      <= sync_local;
                    swap_seen      <= swap_local;
                    step_count     <= 3'd1;
                    state          <= request_write ? STATE_SETTLE : STATE_READ;

                    if (request_write) begin
                        if (table_space) begin
                            spare_dirty   <= 1'b1;
                            confirm_spare <= 1'b1;
                        end else if (!index_writable) begin
                            access_status <= STATUS_UNMAPPED;
                        end else if (!value_ok) begin
                            access_status <= STATUS_RANGE;
                        end else if (index_wide == ADDRESS_COMMIT && commit_refused) begin
                            access_status <= STATUS_REFUSED;
                        end
                    end

                    // Each register's write enable is one flop of write_select,
                    // decoded in the step before, so that it stays short of the
                    // index compare
                    if (write_select[ADDRESS_CONTROL]) begin
                        ping_enable     <= request_data[0];
                        restart_request <= request_data[7:4];
                    end
                    if (write_select[ADDRESS_COMMIT] && !commit_refused) begin
                        commit_ping    <= request_data;
                        commit_pending <= 1'b1;
                        confirm_commit <= 1'b1;
                    end
                    if (write_select[ADDRESS_ALIGN_LATENCY]) begin
                        align_latency   <= request_data[4:0];
                        restart_request <= 4'hF;
                    end
                    if (write_select[ADDRESS_PING_PERIOD])     spare_ping_period      <= request_data[15:0];
                    if (write_select[ADDRESS_WINDOW])          spare_window           <= request_data[15:0];
                    if (write_select[ADDRESS_TX_LEAD])         spare_tx_lead          <= request_data[7:0];
                    if (write_select[ADDRESS_BASE_LAG])        spare_base_lag         <= request_data[5:0];
                    if (write_select[ADDRESS_DEST_MAC_HIGH])   dest_mac[47:32]        <= request_data[15:0];
                    if (write_select[ADDRESS_DEST_MAC_LOW])    dest_mac[31:0]         <= request_data;
                    if (write_select[ADDRESS_DEST_IP])         dest_ip                <= request_data;
                    if (write_select[ADDRESS_DEST_PORT])       dest_port              <= request_data[15:0];
                    if (write_select[ADDRESS_DEVICE_MAC_HIGH]) device_mac[47:32]      <= request_data[15:0];
                    if (write_select[ADDRESS_DEVICE_MAC_LOW])  device_mac[31:0]       <= request_data;
                    if (write_select[ADDRESS_DEVICE_IP])       device_ip              <= request_data;
                    if (write_select[ADDRESS_LINK_DELAY])      link_delay[13:0]       <= {request_data[14:8], request_data[6:0]};
                    if (write_select[ADDRESS_LINK_DELAY + 1])  link_delay[27:14]      <= {request_data[14:8], request_data[6:0]};
                    if (write_select[ADDRESS_LINK_DELAY + 2])  link_delay[41:28]      <= {request_data[14:8], request_data[6:0]};
                    if (write_select[ADDRESS_LINK_DELAY + 3])  link_delay[55:42]      <= {request_data[14:8], request_data[6:0]};
                    if (write_select[ADDRESS_TX_OFFSET])       spare_tx_offset[17:0]  <= request_data[17:0];
                    if (write_select[ADDRESS_TX_OFFSET + 1])   spare_tx_offset[35:18] <= request_data[17:0];
                    if (write_select[ADDRESS_TX_OFFSET + 2])   spare_tx_offset[53:36] <= request_data[17:0];
                    if (write_select[ADDRESS_TX_OFFSET + 3])   spare_tx_offset[71:54] <= request_data[17:0];
                    if (write_select[ADDRESS_SHIFT])           spare_shift[4:0]       <= request_data[4:0];
                    if (write_select[ADDRESS_SHIFT + 1])       spare_shift[9:5]       <= request_data[4:0];
                    if (write_select[ADDRESS_SHIFT + 2])       spare_shift[14:10]     <= request_data[4:0];
                    if (write_select[ADDRESS_SHIFT + 3])       spare_shift[19:15]     <= request_data[4:0];
                    if (write_select[ADDRESS_PPS_SECONDS]) begin
                        seconds_write <= 1'b1;
                        seconds_value <= request_data;
                    end
                    if (write_spare) begin
                        spare_dirty   <= 1'b1;
                        confirm_spare <= 1'b1;
                    end
                end

                // The beam path takes the spare set and the commit at its sync
                // edge S and raises sync_strobe, the new ping number and
                // swap_event in the clock after it. Their local copies reach
                // this logic on edge S + 2, so a write that took effect on edge
                // S, S + 1 or S + 2 sees the local sync in these steps. It
                // belongs to the next set, so the swap does not clear it, and a
                // commit is checked again against the ping that has just started.
                STATE_SETTLE: begin
                    sync_seen  <= sync_seen || sync_local;
                    swap_seen  <= swap_seen || swap_local;
                    step_count <= step_count + 1'b1;
                    if (step_count == SETTLE_STEPS)
                        state <= STATE_CONFIRM;
                end

                STATE_CONFIRM: begin
                    access_done <= 1'b1;
                    state       <= STATE_IDLE;
                    if (sync_seen) begin
                        if (confirm_commit) begin
                            if (ping_started) begin
                                commit_pending <= undo_pending && !swap_seen;
                                commit_ping    <= undo_ping;
                                access_status  <= STATUS_REFUSED;
                            end else
                                commit_pending <= 1'b1;
                        end
                        if (confirm_spare)
                            spare_dirty <= 1'b1;
                    end
                end

                // The read tree and the table capture both hold the word here.
                // The table capture is loaded on the fifth edge after
                // table_addr changes, two clocks after table_rdata is valid.
                STATE_READ: begin
                    step_count <= step_count + 1'b1;
                    if (step_count == READ_STEPS) begin
                        access_done <= 1'b1;
                        if (table_space)
                            access_rdata <= table_capture;
                        else if (index_mapped)
                            access_rdata <= read_word | read_upper;
                        else begin
                            access_rdata  <= UNMAPPED_DATA;
                            access_status <= STATUS_UNMAPPED;
                        end
                        state <= STATE_IDLE;
                    end
                end

                default: state <= STATE_IDLE;
            endcase
        end

endmodule
`default_nettype wire
