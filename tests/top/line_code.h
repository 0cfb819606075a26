#pragma once

#include <cstddef>
#include <cstdint>

// 8b/10b encoder. A code word holds its ten bits in send order, bit a in bit 0.
class LineEncoder {
public:
    uint16_t encode(uint8_t value, bool control);
    void reset() { disparity_ = -1; }
    void set_disparity(int disparity) { disparity_ = disparity; }
    int disparity() const { return disparity_; }

private:
    int disparity_ = -1;
};

uint16_t crc16_ccitt_false(const uint8_t *data, size_t length);

// Send-order bit string of a code word, for messages and the self-check
void code_string(uint16_t code, char text[11]);
