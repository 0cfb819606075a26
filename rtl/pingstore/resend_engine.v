// Resend entry checks, request queue and the packet sequence of the active request.
`default_nettype none
module resend_engine (
    input  wire          clk,
    input  wire          rst,
    input  wire          enable_rise,           // ping enable rose: queued requests stop at their next read

    // resend entries from the control engine
    input  wire          access_start,
    input  wire [31:0]   access_address,        // ping number
    input  wire [31:0]   access_wdata,          // {sector, first range sample, count}
    input  wire [6:0]    access_entry,
    input  wire [31:0]   access_sequence,
    output reg           access_done,
    output reg  [7:0]    access_status,
    output reg  [31:0]   access_rdata,

    // slot table
    input  wire [3:0]    slot_state,
    input  wire [63:0]   slot_ping,
    input  wire [29:0]   slot_mark,

    // row reads to the arbiter
    output wire          read_request,
    output reg           read_void,
    output reg  [31:0]   read_ping,
    output reg  [1:0]    read_sector,
    output reg  [13:0]   read_range,
    output wire          read_first,            // first row of its packet
    output reg           read_buffer,
    output reg  [13:0]   packet_first,
    output reg  [2:0]    packet_rows,
    output reg  [11:0]   packet_group,
    input  wire          read_grant,
    input  wire          read_stop,

    // read words from the controller into the packet buffer
    input  wire          read_valid,
    output wire          buffer_write,
    output wire [10:0]   buffer_address,

    // to the output
    output reg           packet_queue,          // packet in queued_buffer is complete
    output reg           queued_buffer,
    output reg           answer_queue,
    output reg  [6:0]    answer_entry,
    output reg  [31:0]   answer_sequence,
    output reg           answer_stopped,
    output reg  [1:0]    answer_sector,
    output reg  [15:0]   answer_sent,
    output reg  [31:0]   answer_ping,
    output reg  [13:0]   answer_first,
    output reg  [15:0]   answer_count,
    input  wire [1:0]    buffer_release,
    input  wire          answer_release,

    // entry outcomes for the counters
    output reg  [3:0]    refused                // one-clock pulse, bit k for status 4 + k, status 8 on bit 0
);

    localparam [1:0] SLOT_EMPTY    = 2'd0;
    localparam [1:0] SLOT_COMPLETE = 2'd2;

    localparam [7:0] STATUS_ACCEPTED   = 8'd0;
    localparam [7:0] STATUS_MALFORMED  = 8'd4;
    localparam [7:0] STATUS_NOT_HELD   = 8'd5;
    localparam [7:0] STATUS_NOT_WRITTEN = 8'd6;
    localparam [7:0] STATUS_QUEUE_FULL = 8'd7;
    localparam [7:0] STATUS_PAST_RANGE = 8'd8;

    localparam [14:0] SLOT_ROWS = 15'd16384;

    // REQUEST QUEUE

    reg  [31:0] queue_ping     [0:3];
    reg  [1:0]  queue_sector   [0:3];
    reg  [13:0] queue_first    [0:3];
    reg  [15:0] queue_count    [0:3];
    reg  [11:0] queue_group    [0:3];
    reg  [6:0]  queue_entry    [0:3];
    reg  [31:0] queue_sequence [0:3];
    reg  [3:0]  queue_void;
    reg  [2:0]  queue_head;
    reg  [2:0]  queue_tail;

    wire [2:0] queue_used = queue_tail - queue_head;
    wire [1:0] head       = queue_head[1:0];
    wire       pop;

    // ACCESS PORT ENTRY
    // The control engine is placed away from the ping store, so the entry is
    // registered before the slot table and queue checks use it. The answer
    // comes one clock later than it would from the port.

    reg        port_start;
    reg [31:0] port_address;
    reg [31:0] port_wdata;
    reg [6:0]  port_entry;
    reg [31:0] port_sequence;

    always @(posedge clk or posedge rst)
        if (rst)
            port_start <= 1'b0;
        else
            port_start <= access_start;

    // The other units that answer the access port load identical registers,
    // and synthesis merges them into one set unless each is kept.
    (* keep *)
    always @(posedge clk) begin
        port_address  <= access_address;
        port_wdata    <= access_wdata;
        port_entry    <= access_entry;
        port_sequence <= access_sequence;
    end

    // ENTRY CHECK
    // The first range sample is divided by 5 bit by bit, which gives the
    // packet boundary check and the saturation group in 14 clocks. The
    // control engine waits for access_done.

    localparam [1:0] CHECK_IDLE    = 2'd0;
    localparam [1:0] CHECK_DIVIDE  = 2'd1;
    localparam [1:0] CHECK_COMPARE = 2'd2;
    localparam [1:0] CHECK_DECIDE  = 2'd3;

    reg  [1:0]  check_state;
    reg  [3:0]  check_step;
    reg  [31:0] check_ping;
    reg  [1:0]  check_sector;
    reg  [13:0] check_first;
    reg  [15:0] check_count;
    reg  [6:0]  check_entry;
    reg  [31:0] check_sequence;
    reg  [16:0] check_end;
    reg  [13:0] dividend;
    reg  [11:0] quotient;
    reg  [2:0]  remainder;
    reg         malformed;
    reg         beyond_slot;            // first + count above the slot's rows
    reg         held;
    reg         written;
    reg         full;
    reg  [1:0]  check_slot_state;
    reg  [14:0] check_mark;

    wire [3:0] partial       = {remainder, dividend[13]};
    wire       subtract      = partial >= 4'd5;
    wire [2:0] partial_after = subtract ? partial[2:0] - 3'd5 : partial[2:0];

    wire        slot_select = check_ping[0];
    wire [1:0]  named_state = slot_select ? slot_state[3:2] : slot_state[1:0];
    wire [31:0] named_ping  = slot_select ? slot_ping[63:32] : slot_ping[31:0];
    wire [14:0] named_mark  = slot_select ? slot_mark[29:15] : slot_mark[14:0];

    wire push = (check_state == CHECK_DECIDE) && !malformed && held && written && !full;

    always @(posedge clk or posedge rst)
        if (rst) begin
            check_state   <= CHECK_IDLE;
            check_step    <= 4'd0;
            access_done   <= 1'b0;
            access_status <= 8'd0;
            access_rdata  <= 32'd0;
            refused       <= 4'd0;
        end else begin
            access_done <= 1'b0;
            refused     <= 4'd0;

            case (check_state)
                CHECK_IDLE:
                    if (port_start) begin
                        check_step  <= 4'd0;
                        check_state <= CHECK_DIVIDE;
                    end

                CHECK_DIVIDE: begin
                    check_step <= check_step + 1'b1;
                    if (check_step == 4'd13)
                        check_state <= CHECK_COMPARE;
                end

                CHECK_COMPARE:
                    check_state <= CHECK_DECIDE;

                // Checks in this order, so an entry gets the first status that applies
                default: begin
                    access_done <= 1'b1;
                    check_state <= CHECK_IDLE;
                    if (malformed) begin
                        access_status <= STATUS_MALFORMED;
                        access_rdata  <= 32'd0;
                        refused[0]    <= 1'b1;
                    end else begin
                        access_rdata <= held ? {check_slot_state, 15'd0, check_mark} : 32'd0;
                        if (beyond_slot) begin
                            access_status <= STATUS_PAST_RANGE;
                            refused[0]    <= 1'b1;
                        end else if (!held) begin
                            access_status <= STATUS_NOT_HELD;
                            refused[1]    <= 1'b1;
                        end else if (!written && check_slot_state == SLOT_COMPLETE) begin
                            access_status <= STATUS_PAST_RANGE;
                            refused[0]    <= 1'b1;
                        end else if (!written) begin
                            access_status <= STATUS_NOT_WRITTEN;
                            refused[2]    <= 1'b1;
                        end else if (full) begin
                            access_status <= STATUS_QUEUE_FULL;
                            refused[3]    <= 1'b1;
                        end else
                            access_status <= STATUS_ACCEPTED;
                    end
                end
            endcase
        end

    always @(posedge clk) begin
        if (check_state == CHECK_IDLE && port_start) begin
            check_ping     <= port_address;
            check_sector   <= port_wdata[31:30];
            check_first    <= port_wdata[29:16];
            check_count    <= port_wdata[15:0];
            check_entry    <= port_entry;
            check_sequence <= port_sequence;
            dividend       <= port_wdata[29:16];
            remainder      <= 3'd0;
            quotient       <= 12'd0;
        end else if (check_state == CHECK_DIVIDE) begin
            dividend  <= {dividend[12:0], 1'b0};
            remainder <= partial_after;
            quotient  <= {quotient[10:0], subtract};
        end

        if (check_state == CHECK_DIVIDE && check_step == 4'd0)
            check_end <= {3'd0, check_first} + {1'b0, check_count};

        // The slot table is compared here and acted on a clock later. A claim
        // in between is caught by the arbiter at the first read.
        if (check_state == CHECK_COMPARE) begin
            malformed        <= (remainder != 3'd0) || (check_count == 16'd0);
            beyond_slot      <= check_end > {2'd0, SLOT_ROWS};
            held             <= (named_state != SLOT_EMPTY) && (named_ping == check_ping);
            written          <= check_end <= {2'd0, named_mark};
            full             <= queue_used[2];
            check_slot_state <= named_state;
            check_mark       <= named_mark;
        end
    end

    always @(posedge clk)
        if (push) begin
            queue_ping[queue_tail[1:0]]     <= check_ping;
            queue_sector[queue_tail[1:0]]   <= check_sector;
            queue_first[queue_tail[1:0]]    <= check_first;
            queue_count[queue_tail[1:0]]    <= check_count;
            queue_group[queue_tail[1:0]]    <= quotient;
            queue_entry[queue_tail[1:0]]    <= check_entry;
            queue_sequence[queue_tail[1:0]] <= check_sequence;
        end

    always @(posedge clk or posedge rst)
        if (rst) begin
            queue_head <= 3'd0;
            queue_tail <= 3'd0;
            queue_void <= 4'd0;
        end else begin
            if (push)
                queue_tail <= queue_tail + 1'b1;
            if (pop)
                queue_head <= queue_head + 1'b1;

            if (enable_rise)
                queue_void <= 4'b1111;
            else if (push)
                queue_void[queue_tail[1:0]] <= 1'b0;
        end

    // PACKET SEQUENCE
    // The head of the queue is read a packet at a time into one of the two
    // packet buffers. A packet goes to the output once all of its rows have
    // arrived. A stop drops the packet being filled, waits for its reads in
    // flight and then reports how far the resend got.

    localparam [2:0] ENGINE_IDLE   = 3'd0;
    localparam [2:0] ENGINE_PACKET = 3'd1;
    localparam [2:0] ENGINE_READ   = 3'd2;
    localparam [2:0] ENGINE_DRAIN  = 3'd3;
    localparam [2:0] ENGINE_ANSWER = 3'd4;

    reg  [2:0]  engine_state;
    reg  [14:0] request_end;
    reg  [2:0]  rows_issued;
    reg  [2:0]  rows_done;
    reg  [6:0]  word;
    reg  [1:0]  buffer_busy;
    reg         answer_busy;
    reg         stopping;
    reg  [14:0] sent;                   // rows of whole packets queued for the active request

    wire [14:0] rows_left    = request_end - {1'b0, packet_first};
    wire        packet_full  = (rows_done == packet_rows) && (rows_issued == packet_rows);
    wire        row_complete = read_valid && (word == 7'd127);
    wire [14:0] packet_next  = {1'b0, packet_first} + {12'd0, packet_rows};

    assign read_request = (engine_state == ENGINE_READ) && (rows_issued != packet_rows);
    assign read_first   = (rows_issued == 3'd0);

    assign buffer_write   = read_valid;
    assign buffer_address = {read_buffer, rows_done, word};

    assign pop = (engine_state == ENGINE_ANSWER) && !answer_busy;

    always @(posedge clk or posedge rst)
        if (rst) begin
            engine_state <= ENGINE_IDLE;
            read_void    <= 1'b0;
            read_ping    <= 32'd0;
            read_sector  <= 2'd0;
            request_end  <= 15'd0;
            read_range   <= 14'd0;
            read_buffer  <= 1'b0;
            packet_first <= 14'd0;
            packet_rows  <= 3'd0;
            packet_group <= 12'd0;
            rows_issued  <= 3'd0;
            rows_done    <= 3'd0;
            word         <= 7'd0;
            buffer_busy  <= 2'b00;
            answer_busy  <= 1'b0;
            stopping     <= 1'b0;
            sent         <= 15'd0;
            packet_queue <= 1'b0;
            queued_buffer <= 1'b0;
            answer_queue <= 1'b0;
        end else begin
            packet_queue <= 1'b0;
            answer_queue <= 1'b0;

            if (read_valid)
                word <= word + 1'b1;
            if (row_complete)
                rows_done <= rows_done + 1'b1;

            if (buffer_release[0])
                buffer_busy[0] <= 1'b0;
            if (buffer_release[1])
                buffer_busy[1] <= 1'b0;
            if (answer_release)
                answer_busy <= 1'b0;

            if (enable_rise)
                read_void <= 1'b1;

            case (engine_state)
                // The active request's fields are copied out of the queue's
                // LUT RAM, which keeps its read off the arbiter's compare.
                ENGINE_IDLE:
                    if (queue_used != 3'd0) begin
                        read_void    <= queue_void[head] || enable_rise;
                        read_ping    <= queue_ping[head];
                        read_sector  <= queue_sector[head];
                        packet_first <= queue_first[head];
                        packet_group <= queue_group[head];
                        request_end  <= {1'b0, queue_first[head]} + queue_count[head][14:0];
                        stopping     <= 1'b0;
                        sent         <= 15'd0;
                        engine_state <= ENGINE_PACKET;
                    end

                ENGINE_PACKET:
                    if (!buffer_busy[read_buffer]) begin
                        packet_rows  <= (rows_left > 15'd5) ? 3'd5 : rows_left[2:0];
                        read_range   <= packet_first;
                        rows_issued  <= 3'd0;
                        rows_done    <= 3'd0;
                        word         <= 7'd0;
                        engine_state <= ENGINE_READ;
                    end

                ENGINE_READ:
                    if (read_stop) begin
                        stopping     <= 1'b1;
                        engine_state <= ENGINE_DRAIN;
                    end else begin
                        if (read_grant) begin
                            rows_issued <= rows_issued + 1'b1;
                            read_range  <= read_range + 1'b1;
                        end
                        if (packet_full) begin
                            packet_queue <= 1'b1;
                            queued_buffer <= read_buffer;
                            buffer_busy[read_buffer] <= 1'b1;
                            read_buffer  <= !read_buffer;
                            packet_first <= packet_next[13:0];
                            sent         <= sent + {12'd0, packet_rows};
                            packet_group <= packet_group + 1'b1;
                            engine_state <= (packet_next == request_end) ? ENGINE_ANSWER : ENGINE_PACKET;
                        end
                    end

                ENGINE_DRAIN:
                    if (rows_done == rows_issued)
                        engine_state <= ENGINE_ANSWER;

                default:
                    if (!answer_busy) begin
                        answer_queue <= 1'b1;
                        answer_busy  <= 1'b1;
                        engine_state <= ENGINE_IDLE;
                    end
            endcase
        end

    // END ANSWER FIELDS

    always @(posedge clk)
        if (pop) begin
            answer_entry    <= queue_entry[head];
            answer_sequence <= queue_sequence[head];
            answer_stopped  <= stopping;
            answer_sector   <= queue_sector[head];
            answer_sent     <= {1'b0, sent};
            answer_ping     <= queue_ping[head];
            answer_first    <= queue_first[head];
            answer_count    <= queue_count[head];
        end

endmodule
`default_nettype wire
