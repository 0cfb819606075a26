import struct
from dataclasses import dataclass

import numpy as np

from .packets import BEAMS_PER_PACKET, FLAG_RESENT, RANGES_PER_PACKET, BeamPacket

SLOT_ROWS = 16384
QUEUE_DEPTH = 4
ENTRY_BYTES = 8
END_ANSWER_FORMAT = ">HBBIBBHIHHI"
END_ANSWER_BYTES = struct.calcsize(END_ANSWER_FORMAT)
END_ANSWER_MAGIC = 0x4D43
END_ANSWER_KIND = 0x83
OPCODE_RESEND = 3

# ENTRY STATUS
ACCEPTED = 0
MALFORMED = 4
NOT_HELD = 5
NOT_WRITTEN = 6
QUEUE_FULL = 7
PAST_RANGE = 8

# SLOT STATE
EMPTY = 0
WRITING = 1
COMPLETE = 2

# END ANSWER OUTCOME
DONE = 0
STOPPED = 1

# Ping-level flag bits that a slot keeps (bit 7 is kept per group)
SLOT_FLAGS = 0x79

# Line time of one resent packet at 1 Gb/s: 14 + 20 + 8 + 1,312 + 4 bytes of frame, the
# preamble and the 33 bytes that this MAC leaves between frames.
PACKET_LINE_NS = (14 + 20 + 8 + 1312 + 4 + 8 + 33) * 8
# Slowest resend rate the image promises: that of the live stream, four packets in five
# output periods.
PACKET_SLOWEST_NS = 5 * 3200 * 10417 // 4 // 1000
SAMPLE_NS = 80 * 10417 / 1000


@dataclass
class ResendEntry:
    ping: int
    sector: int
    first: int
    count: int

    def encode(self):
        return struct.pack(">IHH", self.ping, (self.sector << 14) | self.first, self.count)

    @classmethod
    def decode(cls, data):
        ping, field, count = struct.unpack(">IHH", data[:ENTRY_BYTES])
        return cls(ping, field >> 14, field & 0x3FFF, count)

    def packets(self):
        """(first range sample, range samples) of every resent packet in order."""
        end = self.first + self.count
        return [(first, min(RANGES_PER_PACKET, end - first))
                for first in range(self.first, end, RANGES_PER_PACKET)]


def encode_request(sequence, entries):
    header = struct.pack(">HBBI", 0x4D43, OPCODE_RESEND, len(entries), sequence)
    return header + b"".join(entry.encode() for entry in entries)


def slot_word(state, mark):
    return (state << 30) | (mark & 0x7FFF)


@dataclass
class SlotView:
    """A ping's slot as a request check sees it. The mark is known to lie in
    mark_low to mark_high."""
    state: int
    mark_low: int
    mark_high: int


@dataclass
class EntryResult:
    status: int
    state: int
    mark_low: int
    mark_high: int

    def word_matches(self, word):
        state, mark = word >> 30, word & 0x7FFF
        return (word >> 15) & 0x7FFF == 0 and state == self.state and \
            self.mark_low <= mark <= self.mark_high


# SLOT TABLE

def rows_written(config, ping_index):
    """Range samples of a ping written to the SDRAM by the time a request sent
    at front-end index ping_index of that ping is checked, as (low, high).

    Range sample r is formed in output period T_lead + M + r + 2 after the sync
    and its row write ends in the next output period. The request reaches the
    ping store within one output period of the front end's sample.
    """
    period = ping_index // 40
    lead = config.tx_lead + config.base_lag
    low = period - lead - 4
    high = period - lead
    stored = min(config.window, SLOT_ROWS)
    return max(0, min(low, stored)), max(0, min(high, stored))


def slot_view(config, ping, at_ping, at_index):
    """The slot of `ping` as seen by a request sent at front-end index at_index
    of run ping at_ping. A ping is held from its sync until the sync two pings on."""
    if ping > at_ping or ping < at_ping - 1 or ping < 0:
        return SlotView(EMPTY, 0, 0)
    stored = min(config.window, SLOT_ROWS)
    if ping < at_ping:
        return SlotView(COMPLETE, stored, stored)
    low, high = rows_written(config, at_index)
    if low >= stored:
        return SlotView(COMPLETE, stored, stored)
    if high >= stored:
        raise ValueError("ping %d may or may not be complete at index %d" % (ping, at_index))
    return SlotView(WRITING, low, high)


def entry_result(config, entry, at_ping, at_index, queued=0):
    """Status and slot word of one entry, checked in the order of the interface.
    `queued` is the number of accepted entries still waiting or being sent."""
    if entry.first % RANGES_PER_PACKET or entry.count == 0:
        return EntryResult(MALFORMED, 0, 0, 0)
    view = slot_view(config, entry.ping, at_ping, at_index)
    end = entry.first + entry.count
    if end > SLOT_ROWS:
        return EntryResult(PAST_RANGE, view.state, view.mark_low, view.mark_high)
    if view.state == EMPTY:
        return EntryResult(NOT_HELD, 0, 0, 0)
    if end > view.mark_high:
        status = PAST_RANGE if view.state == COMPLETE else NOT_WRITTEN
        return EntryResult(status, view.state, view.mark_low, view.mark_high)
    if end > view.mark_low:
        raise ValueError("span %d to %d of ping %d meets the mark at index %d of ping %d"
                         % (entry.first, end - 1, entry.ping, at_index, at_ping))
    status = QUEUE_FULL if queued >= QUEUE_DEPTH else ACCEPTED
    return EntryResult(status, view.state, view.mark_low, view.mark_high)


def datagram_results(config, entries, at_ping, at_index, queued=0):
    """Entry results of one datagram, entries executed in order."""
    results = []
    for entry in entries:
        result = entry_result(config, entry, at_ping, at_index, queued)
        if result.status == ACCEPTED:
            queued += 1
        results.append(result)
    return results


def expected_outcome(config, at_ping, at_index, packets_ahead, entry):
    """DONE, STOPPED or None (timing decides) for an accepted entry with
    packets_ahead resent packets queued in front of it. The entry stops if its
    ping's slot is claimed, at the sync two pings after it, before its last read."""
    claim_ping = entry.ping + 2
    to_claim_ns = ((claim_ping - at_ping) * config.ping_samples - at_index) * SAMPLE_NS
    packets = packets_ahead + len(entry.packets())
    if packets * PACKET_SLOWEST_NS + 100_000 < to_claim_ns:
        return DONE
    if packets * PACKET_LINE_NS > to_claim_ns + 50_000:
        return STOPPED
    return None


# RESENT PACKETS

@dataclass
class SlotHeader:
    """Header state of a slot as latched with a packet's first read."""
    flags: int
    links_out: int
    pps_seconds: int
    pps_ticks: int
    offset_remainder: int


def resent_packets(entry, beam16_i, beam16_q, header, first_sequence, group_saturated=None):
    """The packets of an entry that is done, from the named ping's beams
    ([range, beam] words of the sector). group_saturated maps a first range
    sample to the group's saturation bit."""
    packets = []
    for index, (first, count) in enumerate(entry.packets()):
        samples = np.zeros((count, BEAMS_PER_PACKET, 2), dtype=np.int16)
        samples[:, :, 0] = beam16_i[first:first + count]
        samples[:, :, 1] = beam16_q[first:first + count]
        flags = (header.flags & SLOT_FLAGS) | FLAG_RESENT
        if group_saturated and group_saturated.get(first):
            flags |= 0x80
        packets.append(BeamPacket(entry.sector, entry.ping, first_sequence + index, first, flags,
                                  header.pps_seconds, header.pps_ticks, header.offset_remainder,
                                  header.links_out, samples))
    return packets


def group_saturation(beam_i, beam_q, beam16_i, beam16_q):
    """Saturation bit of every group of five range samples of one sector."""
    clipped = np.any((beam_i != beam16_i) | (beam_q != beam16_q), axis=1)
    return {first: bool(np.any(clipped[first:first + RANGES_PER_PACKET]))
            for first in range(0, len(clipped), RANGES_PER_PACKET)}


# END ANSWER

@dataclass
class EndAnswer:
    entry_index: int
    sequence: int
    outcome: int
    sector: int
    sent: int
    ping: int
    first: int
    count: int
    next_resend: int

    def encode(self):
        return struct.pack(END_ANSWER_FORMAT, END_ANSWER_MAGIC, END_ANSWER_KIND, self.entry_index,
                           self.sequence, self.outcome, self.sector, self.sent, self.ping,
                           self.first, self.count, self.next_resend)

    @classmethod
    def decode(cls, data):
        if len(data) < END_ANSWER_BYTES:
            raise ValueError("end answer of %d bytes" % len(data))
        (magic, kind, index, sequence, outcome, sector, sent, ping, first, count,
         next_resend) = struct.unpack(END_ANSWER_FORMAT, data[:END_ANSWER_BYTES])
        if magic != END_ANSWER_MAGIC or kind != END_ANSWER_KIND:
            raise ValueError("bad end answer magic 0x%04x or kind 0x%02x" % (magic, kind))
        return cls(index, sequence, outcome, sector, sent, ping, first, count, next_resend)


def end_answer(entry, entry_index, sequence, packets_sent, next_resend, stopped=False):
    """The end answer after packets_sent whole packets of the entry."""
    ranges = sum(count for _, count in entry.packets()[:packets_sent])
    if not stopped and packets_sent != len(entry.packets()):
        raise ValueError("a done resend sends every packet")
    return EndAnswer(entry_index, sequence, STOPPED if stopped else DONE, entry.sector, ranges,
                     entry.ping, entry.first, entry.count, next_resend)


def check_end_answer(answer, entry, entry_index, sequence, packets_received, next_resend):
    """Rules of the interface for an end answer against the packets that came
    before it. Returns a list of faults."""
    faults = []
    if (answer.entry_index, answer.sequence, answer.sector, answer.ping, answer.first,
            answer.count) != (entry_index, sequence, entry.sector, entry.ping, entry.first,
                              entry.count):
        faults.append("end answer names another entry")
    if answer.outcome == DONE:
        if answer.sent != entry.count or packets_received != len(entry.packets()):
            faults.append("done after %d range samples in %d packets, count %d"
                          % (answer.sent, packets_received, entry.count))
    elif answer.outcome == STOPPED:
        if answer.sent % RANGES_PER_PACKET or answer.sent != RANGES_PER_PACKET * packets_received:
            faults.append("stopped with %d range samples sent and %d packets received"
                          % (answer.sent, packets_received))
        if answer.sent >= entry.count:
            faults.append("stopped after the whole span")
    else:
        faults.append("outcome %d" % answer.outcome)
    if answer.next_resend != next_resend:
        faults.append("next resend counter %d, expected %d" % (answer.next_resend, next_resend))
    return faults
