#!/usr/bin/env python3
import os
import sys

# 5b/6b and 3b/4b codes as abcdei and fghj strings, (running disparity negative, positive)
CODE_5B6B = [
    ("100111", "011000"), ("011101", "100010"), ("101101", "010010"), ("110001", "110001"),
    ("110101", "001010"), ("101001", "101001"), ("011001", "011001"), ("111000", "000111"),
    ("111001", "000110"), ("100101", "100101"), ("010101", "010101"), ("110100", "110100"),
    ("001101", "001101"), ("101100", "101100"), ("011100", "011100"), ("010111", "101000"),
    ("011011", "100100"), ("100011", "100011"), ("010011", "010011"), ("110010", "110010"),
    ("001011", "001011"), ("101010", "101010"), ("011010", "011010"), ("111010", "000101"),
    ("110011", "001100"), ("100110", "100110"), ("010110", "010110"), ("110110", "001001"),
    ("001110", "001110"), ("101110", "010001"), ("011110", "100001"), ("101011", "010100"),
]
CODE_K28_6B = ("001111", "110000")

CODE_3B4B_DATA = [
    ("1011", "0100"), ("1001", "1001"), ("0101", "0101"), ("1100", "0011"),
    ("1101", "0010"), ("1010", "1010"), ("0110", "0110"), ("1110", "0001"),
]
CODE_3B4B_ALTERNATE = ("0111", "1000")
CODE_3B4B_CONTROL = [
    ("1011", "0100"), ("0110", "1001"), ("1010", "0101"), ("1100", "0011"),
    ("1101", "0010"), ("0101", "1010"), ("1001", "0110"), ("0111", "1000"),
]

CONTROL_BYTES = [0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC, 0xF7, 0xFB, 0xFD, 0xFE]


def disparity_after(block, positive):
    """Running disparity after a sub-block, by the sub-block rule."""
    ones = block.count("1")
    zeros = len(block) - ones
    if ones > zeros or block in ("000111", "0011"):
        return True
    if zeros > ones or block in ("111000", "1100"):
        return False
    return positive


def encode(byte, control, positive):
    """Return (abcdeifghj string, running disparity after) for one character."""
    low = byte & 0x1F
    high = byte >> 5
    if control:
        if byte not in CONTROL_BYTES:
            raise ValueError(f"K.{low}.{high} is not a control character")
        six = CODE_K28_6B[positive] if low == 28 else CODE_5B6B[low][positive]
    else:
        six = CODE_5B6B[low][positive]
    middle = disparity_after(six, positive)
    if control:
        four = CODE_3B4B_CONTROL[high][middle]
    elif high == 7 and ((not middle and low in (17, 18, 20)) or (middle and low in (11, 13, 14))):
        four = CODE_3B4B_ALTERNATE[middle]
    else:
        four = CODE_3B4B_DATA[high][middle]
    return six + four, disparity_after(four, middle)


def code_value(bits):
    """Bit a goes to bit 0."""
    return sum(1 << position for position, bit in enumerate(bits) if bit == "1")


def build_table():
    decoded = {}
    for control in (False, True):
        for byte in (CONTROL_BYTES if control else range(256)):
            for positive in (False, True):
                bits, after = encode(byte, control, positive)
                ones = bits.count("1")
                if ones not in (4, 5, 6):
                    raise AssertionError(f"{bits} is not balanced")
                if ones != 5 and after == positive:
                    raise AssertionError(f"{bits} does not flip the running disparity")
                key = (code_value(bits), positive)
                if key in decoded and decoded[key][:2] != (byte, control):
                    raise AssertionError(f"{bits} decodes two ways")
                decoded[key] = (byte, control, after)

    # Entry: byte, K, error from RD-, error from RD+, RD+ after from RD-, RD+ after from RD+.
    # The index is the received code with bit a, the first on the line, in bit 0.
    table = []
    for code in range(1024):
        bits = "".join("1" if code >> position & 1 else "0" for position in range(10))
        names = {decoded[(code, positive)][:2] for positive in (False, True) if (code, positive) in decoded}
        if len(names) > 1:
            raise AssertionError(f"{bits} means different characters by disparity")
        byte, control = names.pop() if names else (0, False)
        entry = byte << 5 | int(control) << 4
        for positive, error_bit, after_bit in ((False, 3, 1), (True, 2, 0)):
            if (code, positive) in decoded:
                after = decoded[(code, positive)][2]
            else:
                entry |= 1 << error_bit
                after = disparity_after(bits[6:], disparity_after(bits[:6], positive))
            if after:
                entry |= 1 << after_bit
        table.append(entry)
    return table


def self_check(table):
    # known characters, abcdeifghj as sent
    for bits, byte, control in (("0011111010", 0xBC, True), ("1100000101", 0xBC, True),
                                ("1001110100", 0x00, False), ("1010101010", 0xB5, False),
                                ("0110001011", 0x00, False)):
        entry = table[code_value(bits)]
        if entry >> 5 != byte or (entry >> 4 & 1) != int(control):
            raise AssertionError(f"{bits} decodes to {entry:#x}")
    valid = sum(1 for code in range(1024) for bit in (2, 3) if not table[code] >> bit & 1)
    if valid != 2 * (256 + len(CONTROL_BYTES)):
        raise AssertionError(f"{valid} valid code and disparity pairs")


def main():
    output = sys.argv[1] if len(sys.argv) > 1 else os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                                "decode_8b10b.vh")
    table = build_table()
    self_check(table)
    lines = [
        "// Generated by rtl/link/gen_8b10b_table.py, do not edit.",
        "// 8b/10b decode table, {byte, K, error from RD-, error from RD+, RD+ after from RD-, RD+ after from RD+}",
    ]
    lines += [f"decode_table[{code}] = 13'h{entry:04x};" for code, entry in enumerate(table)]
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
