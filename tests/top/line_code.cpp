#include "line_code.h"

#include <cstdlib>
#include <cstdio>

namespace {

// CODE TABLES
// Running disparity negative, written abcdei and fghj as in the standard tables.
const char *const six_bit[32] = {
    "100111", "011101", "101101", "110001", "110101", "101001", "011001", "111000",
    "111001", "100101", "010101", "110100", "001101", "101100", "011100", "010111",
    "011011", "100011", "010011", "110010", "001011", "101010", "011010", "111010",
    "110011", "100110", "010110", "110110", "001110", "101110", "011110", "101011",
};

const char *const four_bit[8] = {"1011", "1001", "0101", "1100", "1101", "1010", "0110", "1110"};

const char *const k28_six = "001111";
const char *const k28_four[8] = {"1011", "0110", "1010", "1100", "1101", "0101", "1001", "0111"};

int ones(const char *bits) {
    int count = 0;
    for (const char *p = bits; *p; ++p)
        count += *p == '1';
    return count;
}

// Appends a sub-block in send order and returns the new running disparity
int put_block(const char *negative, int disparity, bool complement_balanced, uint16_t &code,
              int &position) {
    int length = 0;
    while (negative[length])
        ++length;
    bool balanced = 2 * ones(negative) == length;
    bool complement = balanced ? (complement_balanced && disparity > 0) : disparity > 0;
    for (int i = 0; i < length; ++i) {
        bool bit = (negative[i] == '1') != complement;
        code |= uint16_t(bit) << position++;
    }
    return balanced ? disparity : -disparity;
}

}  // namespace

uint16_t LineEncoder::encode(uint8_t value, bool control) {
    uint16_t code = 0;
    int position = 0;
    int low = value & 0x1f;
    int high = value >> 5;

    if (control) {
        if (low != 28) {
            std::fprintf(stderr, "line code: only K28.x is supported\n");
            std::abort();
        }
        disparity_ = put_block(k28_six, disparity_, false, code, position);
        disparity_ = put_block(k28_four[high], disparity_, true, code, position);
        return code;
    }

    disparity_ = put_block(six_bit[low], disparity_, low == 7, code, position);

    // D.x.A7 avoids a run of five equal bits across the sub-block boundary
    bool alternate = high == 7 && ((disparity_ < 0 && (low == 17 || low == 18 || low == 20)) ||
                                   (disparity_ > 0 && (low == 11 || low == 13 || low == 14)));
    disparity_ = put_block(alternate ? "0111" : four_bit[high], disparity_, high == 3, code, position);
    return code;
}

uint16_t crc16_ccitt_false(const uint8_t *data, size_t length) {
    uint16_t crc = 0xffff;
    for (size_t i = 0; i < length; ++i) {
        crc ^= uint16_t(data[i]) << 8;
        for (int bit = 0; bit < 8; ++bit)
            crc = (crc & 0x8000) ? uint16_t((crc << 1) ^ 0x1021) : uint16_t(crc << 1);
    }
    return crc;
}

void code_string(uint16_t code, char text[11]) {
    for (int i = 0; i < 10; ++i)
        text[i] = ((code >> i) & 1) ? '1' : '0';
    text[10] = 0;
}
