// One byte of the Ethernet CRC-32, reflected, least significant bit first.
`default_nettype none
module eth_crc32 (
    input  wire [31:0] crc,
    input  wire [7:0]  data,
    output wire [31:0] crc_next
);

    function [31:0] step;
        input [31:0] value;
        input [7:0]  byte_in;
        integer bit_index;
        begin
            step = value;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                if (step[0] ^ byte_in[bit_index])
                    step = (step >> 1) ^ 32'hEDB88320;
                else
                    step = step >> 1;
        end
    endfunction

    assign crc_next = step(crc, data);

endmodule
`default_nettype wire
