import struct
from dataclasses import dataclass, field

import numpy as np

MAGIC = 0x4D42
VERSION = 1
HEADER_BYTES = 32
RANGES_PER_PACKET = 5
BEAMS_PER_PACKET = 64
PAYLOAD_BYTES = RANGES_PER_PACKET * BEAMS_PER_PACKET * 4
HEADER_FORMAT = ">HBBIIHBBIIhBBI"

FLAG_INVALID = 0x01
FLAG_RESENT = 0x02
FLAG_TRUNCATED = 0x04
FLAG_STEERING_KEPT = 0x08
FLAG_SAMPLES_MISSING = 0x10
FLAG_DDC_SATURATION = 0x20
FLAG_LAG_CLAMPED = 0x40
FLAG_REQUANT_SATURATION = 0x80


@dataclass
class BeamPacket:
    sector: int
    ping: int
    sequence: int
    first_range: int
    flags: int = 0
    pps_seconds: int = 0
    pps_ticks: int = 0
    offset_remainder: int = 0
    links_out: int = 0
    samples: np.ndarray = field(default_factory=lambda: np.zeros(
        (RANGES_PER_PACKET, BEAMS_PER_PACKET, 2), dtype=np.int16))  # [range, beam, I/Q]


def encode(packet):
    samples = np.asarray(packet.samples, dtype=np.int16)
    if (samples.ndim != 3 or not 1 <= samples.shape[0] <= RANGES_PER_PACKET
            or samples.shape[1:] != (BEAMS_PER_PACKET, 2)):
        raise ValueError("payload must be 1 to %d ranges x %d beams x I/Q"
                         % (RANGES_PER_PACKET, BEAMS_PER_PACKET))
    header = struct.pack(
        HEADER_FORMAT, MAGIC, VERSION, packet.sector, packet.ping, packet.sequence,
        packet.first_range, samples.shape[0], packet.flags, packet.pps_seconds,
        packet.pps_ticks, packet.offset_remainder, packet.links_out, BEAMS_PER_PACKET, 0)
    return header + samples.astype(">i2").tobytes()


def decode(data):
    if len(data) < HEADER_BYTES:
        raise ValueError("beam packet is %d bytes, shorter than its header" % len(data))
    (magic, version, sector, ping, sequence, first_range, ranges, flags, pps_seconds,
     pps_ticks, remainder, links_out, beams, reserved) = struct.unpack(
        HEADER_FORMAT, data[:HEADER_BYTES])
    if magic != MAGIC or version != VERSION:
        raise ValueError("bad magic 0x%04x or version %d" % (magic, version))
    if not 1 <= ranges <= RANGES_PER_PACKET or beams != BEAMS_PER_PACKET or reserved != 0:
        raise ValueError("bad range count %d, beam count %d or reserved word 0x%x"
                         % (ranges, beams, reserved))
    if len(data) != HEADER_BYTES + ranges * BEAMS_PER_PACKET * 4:
        raise ValueError("beam packet is %d bytes, expected %d for %d range samples"
                         % (len(data), HEADER_BYTES + ranges * BEAMS_PER_PACKET * 4, ranges))
    samples = np.frombuffer(data[HEADER_BYTES:], dtype=">i2").astype(np.int16)
    return BeamPacket(sector, ping, sequence, first_range, flags, pps_seconds, pps_ticks,
                      remainder, links_out,
                      samples.reshape(ranges, BEAMS_PER_PACKET, 2))


def split_ping(beam16_i, beam16_q, sector, ping, first_sequence=0, flags=0):
    """Cuts a ping of one sector ([range, beam] words) into packets."""
    packets = []
    window = beam16_i.shape[0]
    for index, first in enumerate(range(0, window, RANGES_PER_PACKET)):
        count = min(RANGES_PER_PACKET, window - first)
        samples = np.zeros((count, BEAMS_PER_PACKET, 2), dtype=np.int16)
        samples[:count, :, 0] = beam16_i[first:first + count]
        samples[:count, :, 1] = beam16_q[first:first + count]
        packets.append(BeamPacket(sector, ping, first_sequence + index, first, flags,
                                  samples=samples))
    return packets
