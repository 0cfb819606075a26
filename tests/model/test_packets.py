import numpy as np
import pytest

from mbes_model import packets


def test_round_trip():
    rng = np.random.default_rng(4)
    samples = rng.integers(-32768, 32768, (5, 64, 2)).astype(np.int16)
    packet = packets.BeamPacket(sector=3, ping=0x01020304, sequence=77, first_range=13995,
                                flags=0x91, pps_seconds=12, pps_ticks=95_999_999,
                                offset_remainder=-1600, links_out=0b0100, samples=samples)
    data = packets.encode(packet)
    assert len(data) == 32 + 1280
    assert data[:4] == bytes([0x4D, 0x42, 0x01, 0x03])
    assert data[4:8] == bytes([1, 2, 3, 4])
    assert data[14:16] == bytes([5, 0x91])
    assert data[24:28] == bytes([0xF9, 0xC0, 0x04, 0x40])
    assert data[28:32] == bytes(4)
    back = packets.decode(data)
    assert np.array_equal(back.samples, samples)
    assert (back.sector, back.ping, back.sequence, back.first_range, back.flags, back.pps_seconds,
            back.pps_ticks, back.offset_remainder, back.links_out) == \
        (3, 0x01020304, 77, 13995, 0x91, 12, 95_999_999, -1600, 0b0100)


def test_payload_order_is_range_beam_i_q():
    samples = np.zeros((5, 64, 2), dtype=np.int16)
    samples[1, 2, 1] = -2
    data = packets.encode(packets.BeamPacket(0, 0, 0, 0, samples=samples))
    offset = 32 + ((1 * 64 + 2) * 2 + 1) * 2
    assert data[offset:offset + 2] == bytes([0xFF, 0xFE])


def test_decode_rejects_bad_magic():
    data = bytearray(packets.encode(packets.BeamPacket(0, 0, 0, 0)))
    data[0] = 0
    with pytest.raises(ValueError):
        packets.decode(bytes(data))
