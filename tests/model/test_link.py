import numpy as np
import pytest

from mbes_model import link


def test_crc_check_value():
    assert link.crc16(b"123456789") == 0x29B1


def test_known_symbols():
    assert link.encode_symbol(0xBC, -1, True) == ("0011111010", 1)
    assert link.encode_symbol(0xBC, 1, True) == ("1100000101", -1)
    assert link.encode_symbol(0x00, -1) == ("1001110100", -1)
    assert link.encode_symbol(0xF1, -1) == ("1000110111", 1)
    assert link.encode_symbol(0xF7, -1) == ("1110100001", -1)


def test_every_byte_round_trips_at_both_disparities():
    codes = {}
    for running in (-1, 1):
        for value in range(256):
            code, after = link.encode_symbol(value, running)
            assert abs(link.disparity(code)) in (0, 2)
            assert link.decode_symbol(code, running) == (value, False, after)
            codes.setdefault(code, set()).add(value)
    assert all(len(values) == 1 for values in codes.values())


def test_disparity_and_run_length_of_a_long_stream():
    rng = np.random.default_rng(1)
    running = -1
    bits = []
    for value in rng.integers(0, 256, 4000):
        code, running = link.encode_symbol(int(value), running)
        bits.append(code)
    stream = "".join(bits)
    assert "000000" not in stream and "111111" not in stream
    assert abs(stream.count("1") - stream.count("0")) <= 2


def test_frame_round_trip_and_crc():
    samples = [0, 1, -1, 32767, -32768, 1234, -4321, 7, 8, 9, 10, 11]
    characters = link.frame_bytes(0xFFFE, 0x01, samples)
    assert len(characters) == 32
    bits, running = link.encode_frame(characters)
    assert len(bits) == 320
    index, flags, decoded, crc_good, _ = link.decode_frame(bits)
    assert (index, flags, decoded, crc_good) == (0xFFFE, 0x01, samples, True)
    assert bits[:10] == [0, 0, 1, 1, 1, 1, 1, 0, 1, 0]


def test_corrupt_frame_fails_crc():
    characters = link.frame_bytes(5, 1, list(range(12)))
    characters[10] = (characters[10][0] ^ 0x04, False)
    bits, _ = link.encode_frame(characters)
    assert link.decode_frame(bits)[3] is False


def test_bad_code_is_an_error():
    with pytest.raises(ValueError):
        link.decode_symbol("1111111111", -1)


def literal_noise(seed, amplitude, element, samples):
    state = (seed ^ ((element + 1) * 0x9E3779B9)) % (1 << 32) or 1
    values = []
    for _ in range(samples):
        total = 0
        for _ in range(4):
            state ^= (state << 13) & 0xFFFFFFFF
            state ^= state >> 17
            state ^= (state << 5) & 0xFFFFFFFF
            total += (state >> 16) - 32768
        values.append((total * amplitude) // (1 << 17))
    return values


def test_noise_generator_matches_definition():
    noise = link.xorshift_noise(12345, 7, 300)
    for element in (0, 1, 47, 95):
        assert list(noise[element]) == literal_noise(12345, 7, element, 300)
    assert 1.8 < np.std(link.xorshift_noise(3, 7, 4000)) < 2.2


def test_zero_noise_state_becomes_one():
    seed = (1 * 0x9E3779B9) & 0xFFFFFFFF
    assert link.noise_states(seed)[0] == 1


def test_comma_appears_only_in_k28_5():
    rng = np.random.default_rng(8)
    running = -1
    stream = ""
    for frame in range(200):
        characters = link.frame_bytes(frame, 1, list(rng.integers(-32768, 32768, 12)))
        bits, running = link.encode_frame(characters, running)
        stream += "".join(str(b) for b in bits)
    positions = {i for i in range(len(stream) - 6)
                 if stream[i:i + 7] in ("0011111", "1100000")}
    assert positions == set(range(0, len(stream), 320))
