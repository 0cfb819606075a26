// Beam requantizer with round half to even, 16-bit saturation and counts.
`default_nettype none
module requantizer (
    input  wire         clk,
    input  wire         rst,

    input  wire         in_valid,
    input  wire [171:0] in_i,           // 43 bits per sector
    input  wire [171:0] in_q,
    input  wire [19:0]  shift,          // 5 bits per sector

    output reg          out_valid,
    output reg  [63:0]  out_i,
    output reg  [63:0]  out_q,
    output reg  [3:0]   out_saturated,
    output reg  [127:0] saturation_count
);

    // The eight words of a beam go through one shared pipeline, one per clock, in the
    // order I0, Q0, I1, Q1 to I3, Q3. Beams arrive 48 clocks apart.

    // SERIALIZE
    // The words come from four sectors across the die, so they are loaded into a shift
    // register with their shifts, and the pipeline reads its end.
    reg       reading;
    reg [2:0] word_index;
    reg [8*43-1:0] words;
    reg [8*5-1:0]  word_shifts;

    always @(posedge clk or posedge rst)
        if (rst) begin
            reading    <= 1'b0;
            word_index <= 3'd0;
        end else if (in_valid) begin
            reading    <= 1'b1;
            word_index <= 3'd0;
        end else if (reading) begin
            reading    <= word_index != 3'd7;
            word_index <= word_index + 3'd1;
        end

    always @(posedge clk)
        if (in_valid) begin
            words       <= {in_q[129 +: 43], in_i[129 +: 43], in_q[86 +: 43], in_i[86 +: 43],
                            in_q[43 +: 43], in_i[43 +: 43], in_q[0 +: 43], in_i[0 +: 43]};
            word_shifts <= {{2{shift[15 +: 5]}}, {2{shift[10 +: 5]}}, {2{shift[5 +: 5]}}, {2{shift[0 +: 5]}}};
        end else begin
            words       <= {43'd0, words[8*43-1:43]};
            word_shifts <= {5'd0, word_shifts[8*5-1:5]};
        end

    // STAGE 0: WORD SELECT
    reg        [2:0]  index_0;
    reg signed [42:0] value_0;
    reg        [4:0]  shift_0;

    always @(posedge clk) begin
        index_0 <= word_index;
        value_0 <= words[42:0];
        shift_0 <= word_shifts[4:0];
    end

    // STAGE 1: ROUNDING ADDEND
    // rhe(v, s) = (v + 2^(s-1) - 1 + v[s]) >> s for s > 0. The odd bit goes in as the
    // carry of the sum below.
    reg        [2:0]  index_1;
    reg signed [42:0] value_1;
    reg        [4:0]  shift_1;
    reg        [31:0] half_less_1;
    reg               odd_1;

    integer bit_index;

    always @(posedge clk) begin
        index_1 <= index_0;
        value_1 <= value_0;
        shift_1 <= shift_0;
        odd_1   <= shift_0 != 5'd0 && value_0[{1'b0, shift_0}];
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1)
            half_less_1[bit_index] <= bit_index + 1 < shift_0;
    end

    // STAGE 2: ROUNDED SUM
    reg [2:0]         index_2;
    reg [4:0]         shift_2;
    reg signed [43:0] sum_2;
    wire       [44:0] sum_carried = {value_1[42], value_1, 1'b1} + {12'd0, half_less_1, odd_1};

    always @(posedge clk) begin
        index_2 <= index_1;
        shift_2 <= shift_1;
        sum_2   <= sum_carried[44:1];
    end

    // STAGES 3 AND 4: ARITHMETIC SHIFT
    reg [2:0]         index_3, index_4;
    reg [2:0]         shift_3;
    reg signed [43:0] shifted_3, shifted_4;

    always @(posedge clk) begin
        index_3   <= index_2;
        shift_3   <= shift_2[2:0];
        shifted_3 <= sum_2 >>> {shift_2[4:3], 3'd0};
        index_4   <= index_3;
        shifted_4 <= shifted_3 >>> shift_3;
    end

    // STAGE 5: SATURATION
    wire high_clip = !shifted_4[43] && shifted_4[42:15] != 28'd0;
    wire low_clip  =  shifted_4[43] && shifted_4[42:15] != {28{1'b1}};

    reg [2:0]  index_5;
    reg [15:0] word_5;
    reg        clip_5;

    always @(posedge clk) begin
        index_5 <= index_4;
        clip_5  <= high_clip || low_clip;
        if (high_clip)
            word_5 <= 16'h7FFF;
        else if (low_clip)
            word_5 <= 16'h8000;
        else
            word_5 <= shifted_4[15:0];
    end

    reg valid_0, valid_1, valid_2, valid_3, valid_4, valid_5;

    always @(posedge clk or posedge rst)
        if (rst) begin
            valid_0 <= 1'b0;
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
            valid_4 <= 1'b0;
            valid_5 <= 1'b0;
        end else begin
            valid_0 <= reading;
            valid_1 <= valid_0;
            valid_2 <= valid_1;
            valid_3 <= valid_2;
            valid_4 <= valid_3;
            valid_5 <= valid_4;
        end

    // COLLECT
    reg [3:0] clip_i;

    genvar sector;
    generate
        for (sector = 0; sector < 4; sector = sector + 1) begin : collect
            wire this_sector = valid_5 && index_5[2:1] == sector;

            always @(posedge clk)
                if (this_sector) begin
                    if (index_5[0]) begin
                        out_q[sector*16 +: 16] <= word_5;
                        out_saturated[sector]  <= clip_i[sector] || clip_5;
                    end else begin
                        out_i[sector*16 +: 16] <= word_5;
                        clip_i[sector]         <= clip_5;
                    end
                end

            always @(posedge clk or posedge rst)
                if (rst)
                    saturation_count[sector*32 +: 32] <= 32'd0;
                else if (this_sector && clip_5 && saturation_count[sector*32 +: 32] != 32'hFFFF_FFFF)
                    saturation_count[sector*32 +: 32] <= saturation_count[sector*32 +: 32] + 32'd1;
        end
    endgenerate

    always @(posedge clk or posedge rst)
        if (rst)
            out_valid <= 1'b0;
        else
            out_valid <= valid_5 && index_5 == 3'd7;

endmodule
`default_nettype wire
