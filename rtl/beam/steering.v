// Per-beam delay steps of all four sectors from the current steering table.
`default_nettype none
module steering (
    input  wire         clk,
    input  wire         rst,
    input  wire         swap,

    input  wire         table_we,
    input  wire [8:0]   table_addr,
    input  wire [31:0]  table_wdata,
    output wire [31:0]  table_rdata,

    input  wire         range_strobe,   // an output period with a range sample starts
    input  wire         range_first,    // range sample 0 of the ping

    output reg          beam_start,
    output reg  [5:0]   beam_index,
    output reg  [127:0] step            // 32 bits per sector, 2^-24 output samples per element
);

    // BEAM SLOTS
    // Beam b is prepared in clocks 48b to 48b + 31 of the output period. Its steps leave
    // here at clock 48b + 31 and reach the lanes through one register in each sector.
    reg       running;
    reg       first_range;
    reg [5:0] slot_beam;
    reg [5:0] slot_clock;

    always @(posedge clk or posedge rst)
        if (rst) begin
            running     <= 1'b0;
            first_range <= 1'b0;
            slot_beam   <= 6'd0;
            slot_clock  <= 6'd0;
        end else if (range_strobe) begin
            running     <= 1'b1;
            first_range <= range_first;
            slot_beam   <= 6'd0;
            slot_clock  <= 6'd0;
        end else if (running) begin
            if (slot_clock == 6'd47) begin
                slot_clock <= 6'd0;
                slot_beam  <= slot_beam + 6'd1;
                running    <= slot_beam != 6'd63;
            end else
                slot_clock <= slot_clock + 6'd1;
        end

    // Each sector takes eight clocks: two reads, two captures, select, add, two writes
    wire [1:0] sector    = slot_clock[4:3];
    wire [2:0] sub_clock = slot_clock[2:0];
    wire       working   = running && slot_clock < 6'd32;

    // TABLE READS: SLOPE THEN RATE
    wire [31:0] table_data;
    wire        table_read = working && (sub_clock == 3'd0 || sub_clock == 3'd1);

    steering_table table_buffers (
        .clk          (clk),
        .rst          (rst),
        .swap         (swap),
        .table_we     (table_we),
        .table_addr   (table_addr),
        .table_wdata  (table_wdata),
        .table_rdata  (table_rdata),
        .read_enable  (table_read),
        .read_address ({sector, slot_beam, sub_clock[0]}),
        .read_data    (table_data)
    );

    // ACCUMULATORS
    // One EBR holds the 256 accumulators as low and high halves of 24 bits.
    (* no_rw_check *) reg [23:0] accumulator [0:511];
    reg  [23:0] accumulator_read;
    reg  [23:0] accumulator_data;
    reg         accumulator_write;
    reg  [8:0]  accumulator_write_address;
    reg  [23:0] accumulator_write_data;
    wire [8:0]  accumulator_read_address = {sub_clock[0], sector, slot_beam};

    always @(posedge clk) begin
        if (accumulator_write)
            accumulator[accumulator_write_address] <= accumulator_write_data;
        accumulator_read <= accumulator[accumulator_read_address];
        accumulator_data <= accumulator_read;
    end

    // CAPTURE, SELECT AND ADVANCE
    reg signed [31:0] slope;
    reg signed [31:0] rate;
    reg        [23:0] previous_low;
    reg        [47:0] previous;
    reg        [47:0] advanced;

    always @(posedge clk) begin
        case (sub_clock)
            3'd2: begin
                slope        <= table_data;
                previous_low <= accumulator_data;
            end
            3'd3: begin
                rate     <= table_data;
                previous <= first_range ? {{4{slope[31]}}, slope, 12'd0}
                                        : {accumulator_data, previous_low};
            end
            3'd4:
                advanced <= previous + {{16{rate[31]}}, rate};
            default: ;
        endcase
    end

    always @(posedge clk or posedge rst)
        if (rst)
            accumulator_write <= 1'b0;
        else
            accumulator_write <= working && (sub_clock == 3'd5 || sub_clock == 3'd6);

    always @(posedge clk) begin
        accumulator_write_address <= {sub_clock == 3'd6, sector, slot_beam};
        accumulator_write_data    <= sub_clock == 3'd6 ? advanced[47:24] : advanced[23:0];
    end

    // STEP OUT
    // The steps of beam b are held until beam b + 1 starts, which is what the lanes latch.
    // Sector 3 writes its step at clock 28, so all four are in place by clock 31.
    reg [127:0] step_next;

    always @(posedge clk)
        if (working && sub_clock == 3'd4)
            step_next[sector*32 +: 32] <= previous[47:16];

    always @(posedge clk or posedge rst)
        if (rst) begin
            beam_start <= 1'b0;
            beam_index <= 6'd0;
        end else begin
            beam_start <= running && slot_clock == 6'd31;
            if (running && slot_clock == 6'd31)
                beam_index <= slot_beam;
        end

    always @(posedge clk)
        if (running && slot_clock == 6'd31)
            step <= step_next;

endmodule
`default_nettype wire
