import numpy as np

from .numerics import wrap_int

# 8B/10B TABLES
# The 5b/6b codes abcdei are given for negative running disparity. The
# positive-disparity code is their complement where they are unbalanced, and for D.07.
CODE_6B = [
    "100111", "011101", "101101", "110001", "110101", "101001", "011001", "111000",
    "111001", "100101", "010101", "110100", "001101", "101100", "011100", "010111",
    "011011", "100011", "010011", "110010", "001011", "101010", "011010", "111010",
    "110011", "100110", "010110", "110110", "001110", "101110", "011110", "101011",
]
CODE_4B = ["1011", "1001", "0101", "1100", "1101", "1010", "0110", "1110"]
ALTERNATE_7 = "0111"
K28_6B = "001111"
CODE_4B_K = ["1011", "0110", "1010", "1100", "1101", "0101", "1001", "0111"]

COMMA = ("K", 28, 5)
D0_0 = 0x00


def complement(bits):
    return "".join("1" if bit == "0" else "0" for bit in bits)


def disparity(bits):
    return 2 * bits.count("1") - len(bits)


def _sub_block(negative_code, running, alternate_balanced):
    """Returns (code, new running disparity) for running disparity -1 or +1."""
    balance = disparity(negative_code)
    if balance == 0:
        code = complement(negative_code) if (alternate_balanced and running > 0) else negative_code
        return code, running
    code = negative_code if running < 0 else complement(negative_code)
    return code, -running


def encode_symbol(value, running=-1, control=False):
    """Encodes one byte. Returns (10-character string abcdeifghj, new disparity)."""
    low = value & 0x1F
    high = value >> 5
    if control:
        if low != 28:
            raise ValueError("only K28.x control symbols are supported")
        six, running = _sub_block(K28_6B, running, False)
        four, running = _sub_block(CODE_4B_K[high], running, True)
        return six + four, running
    six, running = _sub_block(CODE_6B[low], running, low == 7)
    use_alternate = high == 7 and ((running < 0 and low in (17, 18, 20))
                                   or (running > 0 and low in (11, 13, 14)))
    four_code = ALTERNATE_7 if use_alternate else CODE_4B[high]
    four, running = _sub_block(four_code, running, high == 3)
    return six + four, running


def _decode_table():
    table = {}
    for control in (False, True):
        for value in ([0xBC] if control else range(256)):
            for running in (-1, 1):
                code, after = encode_symbol(value, running, control)
                table[(code, running)] = (value, control, after)
    return table


DECODE_TABLE = _decode_table()


def decode_symbol(code, running):
    """Returns (byte, is_control, new disparity); raises on a code or disparity error."""
    try:
        return DECODE_TABLE[(code, running)]
    except KeyError:
        raise ValueError("code or disparity error: %s at running disparity %+d" % (code, running))


# CRC-16/CCITT-FALSE

def crc16(data, value=0xFFFF):
    for byte in data:
        value ^= byte << 8
        for _ in range(8):
            value = ((value << 1) ^ 0x1021) if value & 0x8000 else value << 1
            value &= 0xFFFF
    return value


# LANE FRAME

def frame_bytes(index, flags, samples):
    """The 32 characters of a lane frame as (byte, is_control) pairs."""
    samples = [int(v) & 0xFFFF for v in samples]
    if len(samples) != 12:
        raise ValueError("a lane frame carries 12 samples")
    body = [(index >> 8) & 0xFF, index & 0xFF, flags & 0xFF]
    for sample in samples:
        body += [sample >> 8, sample & 0xFF]
    crc = crc16(body)
    characters = [(0xBC, True)] + [(b, False) for b in body]
    characters += [(crc >> 8, False), (crc & 0xFF, False), (D0_0, False), (D0_0, False)]
    return characters


def encode_frame(characters, running=-1):
    """Returns (line bits in send order, new running disparity)."""
    bits = []
    for value, control in characters:
        code, running = encode_symbol(value, running, control)
        bits.extend(int(b) for b in code)
    return bits, running


def decode_frame(bits, running=-1):
    """Decodes 320 line bits. Returns (index, flags, samples, crc_good, running)."""
    if len(bits) != 320:
        raise ValueError("a lane frame is 320 bits")
    values = []
    for position in range(32):
        code = "".join(str(b) for b in bits[10 * position:10 * position + 10])
        value, control, running = decode_symbol(code, running)
        if control != (position == 0):
            raise ValueError("control symbol out of place at character %d" % position)
        values.append(value)
    body = values[1:28]
    crc_good = crc16(body) == (values[28] << 8 | values[29])
    index = body[0] << 8 | body[1]
    samples = [wrap_int(body[3 + 2 * i] << 8 | body[4 + 2 * i], 16) for i in range(12)]
    return index, body[2], samples, crc_good, running


def board_lane_elements(board, lane):
    """Global elements carried by one lane."""
    first = 24 * board + 12 * lane
    return list(range(first, first + 12))


# STIMULUS

GOLDEN_RATIO_WORD = 0x9E3779B9


def noise_states(seed, elements=96):
    states = np.array([(seed ^ ((e + 1) * GOLDEN_RATIO_WORD)) & 0xFFFFFFFF
                       for e in range(elements)], dtype=np.uint32)
    states[states == 0] = 1
    return states


def xorshift_noise(seed, amplitude, samples, elements=96):
    """noise[e, g] for g = 0 .. samples-1.

    Per sample, four xorshift32 steps give u_i = (s >> 16) - 32768 and
    noise = floor((u1 + u2 + u3 + u4) * amplitude / 2^17).
    """
    state = noise_states(seed, elements)
    total = np.zeros((elements, samples), dtype=np.int64)
    for g in range(samples):
        acc = np.zeros(elements, dtype=np.int64)
        for _ in range(4):
            state ^= state << np.uint32(13)
            state ^= state >> np.uint32(17)
            state ^= state << np.uint32(5)
            acc += (state >> np.uint32(16)).astype(np.int64) - 32768
        total[:, g] = acc
    return (total * int(amplitude)) >> 17


def front_end_samples(table, noise_amp, noise_seed, samples):
    """x[e, g] = sat16(table[e][g mod T] + noise_e(g)) for g = 0 .. samples-1."""
    table = np.asarray(table, dtype=np.int64)
    period = table.shape[1]
    g = np.arange(samples)
    values = table[:, g % period]
    if noise_amp:
        values = values + xorshift_noise(noise_seed, noise_amp, samples, table.shape[0])
    return np.clip(values, -32768, 32767)
