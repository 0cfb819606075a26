// Round trip of every character through the front-end encoder and the receiver decode table.
`timescale 1ns / 1ps
`default_nettype none
module decode_table_tb;

    reg [12:0] decode_table [0:1023];

    initial begin
`include "decode_8b10b.vh"
    end

`include "frame_functions.vh"

    integer    failures;
    integer    valid_pairs;
    integer    byte_value;
    integer    control;
    integer    positive;
    integer    code;
    reg [10:0] encoded;
    reg [12:0] entry;
    reg [15:0] crc;

    initial begin
        failures = 0;

        // every data byte, K28.5 and K28.0 from both disparities
        for (control = 0; control < 2; control = control + 1)
            for (byte_value = 0; byte_value < 256; byte_value = byte_value + 1)
                if (!control || byte_value == 8'hbc || byte_value == 8'h1c)
                    for (positive = 0; positive < 2; positive = positive + 1) begin
                        encoded = encode_char(byte_value[7:0], control[0], positive[0]);
                        entry   = decode_table[encoded[9:0]];
                        if (entry[12:5] != byte_value[7:0] || entry[4] != control[0] ||
                            entry[positive ? 2 : 3] || entry[positive ? 0 : 1] != encoded[10]) begin
                            failures = failures + 1;
                            if (failures < 10)
                                $display("FAIL character %0s%0d.%0d from RD%0s: code %h entry %h",
                                         control ? "K" : "D", byte_value % 32, byte_value / 32,
                                         positive ? "+" : "-", encoded[9:0], entry);
                        end
                    end

        // the table must accept no more than the 268 characters from each disparity
        valid_pairs = 0;
        for (code = 0; code < 1024; code = code + 1) begin
            entry = decode_table[code];
            valid_pairs = valid_pairs + !entry[3] + !entry[2];
        end
        if (valid_pairs != 536) begin
            failures = failures + 1;
            $display("FAIL %0d valid code and disparity pairs, 536 expected", valid_pairs);
        end

        // the invalid codes that the link testbench sends
        entry = decode_table[INVALID_TO_NEGATIVE];
        if (entry[12:4] != 9'd0 || !entry[3] || !entry[2] || entry[1] || entry[0]) begin
            failures = failures + 1;
            $display("FAIL invalid code %h has entry %h", INVALID_TO_NEGATIVE, entry);
        end
        entry = decode_table[INVALID_TO_POSITIVE];
        if (entry[12:4] != 9'd0 || !entry[3] || !entry[2] || !entry[1] || !entry[0]) begin
            failures = failures + 1;
            $display("FAIL invalid code %h has entry %h", INVALID_TO_POSITIVE, entry);
        end

        // check value of CRC-16/CCITT-FALSE
        crc = 16'hffff;
        for (code = 0; code < 9; code = code + 1)
            crc = crc_byte(crc, 8'h31 + code[7:0]);
        if (crc != 16'h29b1) begin
            failures = failures + 1;
            $display("FAIL CRC of 123456789 is %h", crc);
        end

        if (failures == 0)
            $display("PASS decode_table");
        else
            $display("FAIL decode_table: %0d mismatches", failures);
        $finish;
    end

endmodule
`default_nettype wire
