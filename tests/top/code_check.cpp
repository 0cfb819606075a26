#include <cstdio>
#include <cstring>

#include "line_code.h"

// Prints the line bits of 64 consecutive lane frames, for comparison with the model's encoder.
int main(int argc, char **argv) {
    bool flip = argc > 1 && std::strcmp(argv[1], "--flip") == 0;

    const uint8_t check[] = {'1', '2', '3', '4', '5', '6', '7', '8', '9'};
    std::printf("crc %04x\n", crc16_ccitt_false(check, sizeof check));

    LineEncoder encoder;
    uint32_t state = 12345;
    for (int frame = 0; frame < 64; ++frame) {
        uint8_t body[27];
        int index = (frame * 4099 + 65530) & 0xffff;
        body[0] = uint8_t(index >> 8);
        body[1] = uint8_t(index);
        body[2] = uint8_t(frame * 37);
        for (int i = 3; i < 27; ++i) {
            state = state * 1103515245u + 12345u;
            body[i] = uint8_t(state >> 16);
        }
        uint16_t crc = crc16_ccitt_false(body, sizeof body);
        char text[11];
        std::printf("%d", frame);
        std::printf(" %s", (code_string(encoder.encode(0xbc, true), text), text));
        for (uint8_t byte : body)
            std::printf(" %s", (code_string(encoder.encode(byte, false), text), text));
        const uint8_t tail[4] = {uint8_t(crc >> 8), uint8_t(crc), 0, 0};
        for (int i = 0; i < 4; ++i) {
            uint16_t code = encoder.encode(tail[i], false);
            if (flip && frame == 40 && i == 1)
                code ^= 1 << 3;
            std::printf(" %s", (code_string(code, text), text));
        }
        std::printf(" |");
        for (uint8_t byte : body)
            std::printf(" %02x", byte);
        std::printf("\n");
    }
    return 0;
}
