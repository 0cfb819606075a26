// FRONT-END CODING FUNCTIONS

// Invalid from either disparity, so decoded as 0x00. Each leaves the running disparity named
// here, and the front end picks the one it goes on with, so only that character is in error.
localparam [9:0] INVALID_TO_NEGATIVE = 10'h08f;
localparam [9:0] INVALID_TO_POSITIVE = 10'h1c3;

// 8b/10b encode of a data byte, K28.5 or K28.0, result {disparity after, code with bit a in bit 0}
function [10:0] encode_char;
    input [7:0] data;
    input       control;
    input       positive;
    reg   [5:0] six;            // abcdei, a in bit 5
    reg   [3:0] four;           // fghj, f in bit 3
    reg         middle;
    reg         alternate;
    integer     ones;
    begin
        if (control)
            six = 6'b001111;
        else
            case (data[4:0])
                5'd0:  six = 6'b100111;
                5'd1:  six = 6'b011101;
                5'd2:  six = 6'b101101;
                5'd3:  six = 6'b110001;
                5'd4:  six = 6'b110101;
                5'd5:  six = 6'b101001;
                5'd6:  six = 6'b011001;
                5'd7:  six = 6'b111000;
                5'd8:  six = 6'b111001;
                5'd9:  six = 6'b100101;
                5'd10: six = 6'b010101;
                5'd11: six = 6'b110100;
                5'd12: six = 6'b001101;
                5'd13: six = 6'b101100;
                5'd14: six = 6'b011100;
                5'd15: six = 6'b010111;
                5'd16: six = 6'b011011;
                5'd17: six = 6'b100011;
                5'd18: six = 6'b010011;
                5'd19: six = 6'b110010;
                5'd20: six = 6'b001011;
                5'd21: six = 6'b101010;
                5'd22: six = 6'b011010;
                5'd23: six = 6'b111010;
                5'd24: six = 6'b110011;
                5'd25: six = 6'b100110;
                5'd26: six = 6'b010110;
                5'd27: six = 6'b110110;
                5'd28: six = 6'b001110;
                5'd29: six = 6'b101110;
                5'd30: six = 6'b011110;
                default: six = 6'b101011;
            endcase

        // the table holds the codes for negative disparity
        ones = six[0] + six[1] + six[2] + six[3] + six[4] + six[5];
        if (positive && (ones != 3 || six == 6'b111000))
            six = ~six;
        ones   = six[0] + six[1] + six[2] + six[3] + six[4] + six[5];
        middle = ones == 3 ? positive : ones > 3;

        // K28.0 takes the data code of x.0, K28.5 a code of its own
        if (control && data[7:5] == 3'd5)
            four = middle ? 4'b1010 : 4'b0101;
        else begin
            alternate = (!middle && (data[4:0] == 5'd17 || data[4:0] == 5'd18 || data[4:0] == 5'd20)) ||
                        (middle && (data[4:0] == 5'd11 || data[4:0] == 5'd13 || data[4:0] == 5'd14));
            case (data[7:5])
                3'd0: four = 4'b1011;
                3'd1: four = 4'b1001;
                3'd2: four = 4'b0101;
                3'd3: four = 4'b1100;
                3'd4: four = 4'b1101;
                3'd5: four = 4'b1010;
                3'd6: four = 4'b0110;
                default: four = alternate ? 4'b0111 : 4'b1110;
            endcase
            ones = four[0] + four[1] + four[2] + four[3];
            if (middle && (ones != 2 || four == 4'b1100))
                four = ~four;
        end

        ones = four[0] + four[1] + four[2] + four[3];
        encode_char = {ones == 2 ? middle : ones > 2,
                       four[0], four[1], four[2], four[3],
                       six[0], six[1], six[2], six[3], six[4], six[5]};
    end
endfunction

// CRC-16/CCITT-FALSE, one bit at a time
function [15:0] crc_byte;
    input [15:0] crc;
    input [7:0]  data;
    integer      position;
    reg   [15:0] state;
    reg          feedback;
    begin
        state = crc;
        for (position = 7; position >= 0; position = position - 1) begin
            feedback = state[15] ^ data[position];
            state    = {state[14:0], 1'b0};
            if (feedback)
                state = state ^ 16'h1021;
        end
        crc_byte = state;
    end
endfunction
