import numpy as np
import pytest

from mbes_model import packets, pingstore, system
from mbes_model.pingstore import ResendEntry


def short_run():
    return system.CaseConfig(ping_period=300, window=200, tx_lead=24, base_lag=52, pings=4)


def test_entry_layout():
    entry = ResendEntry(ping=0x01020304, sector=2, first=195, count=10)
    data = entry.encode()
    assert data == bytes([1, 2, 3, 4, 0x80 | 0, 195, 0, 10])
    assert ResendEntry.decode(data) == entry
    request = pingstore.encode_request(7, [entry, entry])
    assert request[:8] == bytes([0x4D, 0x43, 3, 2, 0, 0, 0, 7])
    assert len(request) == 8 + 16


def test_packets_of_a_span():
    assert ResendEntry(1, 0, 0, 12).packets() == [(0, 5), (5, 5), (10, 2)]
    assert ResendEntry(1, 0, 195, 5).packets() == [(195, 5)]


def test_malformed_first():
    config = short_run()
    for entry in (ResendEntry(1, 0, 3, 5), ResendEntry(1, 0, 0, 0), ResendEntry(1, 0, 16383, 5)):
        result = pingstore.entry_result(config, entry, 2, 1000)
        assert (result.status, result.state, result.mark_low, result.mark_high) == (4, 0, 0, 0)


def test_past_the_slot_before_held():
    config = short_run()
    held = pingstore.entry_result(config, ResendEntry(1, 0, 16380, 5), 2, 1000)
    assert (held.status, held.state, held.mark_low) == (pingstore.PAST_RANGE, pingstore.COMPLETE, 200)
    gone = pingstore.entry_result(config, ResendEntry(0, 0, 16380, 5), 2, 1000)
    assert (gone.status, gone.state, gone.mark_low) == (pingstore.PAST_RANGE, pingstore.EMPTY, 0)


def test_only_two_pings_held():
    config = short_run()
    assert pingstore.entry_result(config, ResendEntry(0, 0, 0, 5), 2, 100).status == pingstore.NOT_HELD
    assert pingstore.entry_result(config, ResendEntry(3, 0, 0, 5), 2, 100).status == pingstore.NOT_HELD
    complete = pingstore.entry_result(config, ResendEntry(1, 0, 0, 200), 2, 100)
    assert (complete.status, complete.state, complete.mark_low) == (0, pingstore.COMPLETE, 200)
    assert complete.word_matches(pingstore.slot_word(2, 200))
    assert not complete.word_matches(pingstore.slot_word(1, 200))


def test_span_past_the_window_waits_for_nothing():
    config = short_run()
    during = pingstore.entry_result(config, ResendEntry(2, 0, 195, 10), 2, 6000)
    assert (during.status, during.state) == (pingstore.NOT_WRITTEN, pingstore.WRITING)
    after = pingstore.entry_result(config, ResendEntry(2, 0, 195, 10), 2, 11600)
    assert (after.status, after.state, after.mark_low, after.mark_high) == (8, 2, 200, 200)


def test_mark_of_ping_being_written():
    config = short_run()
    # output period 150: ranges up to 150 - 78 = 72 formed, the newest rows may be in flight
    low, high = pingstore.rows_written(config, 6000)
    assert (low, high) == (70, 74)
    assert pingstore.entry_result(config, ResendEntry(2, 1, 60, 10), 2, 6000).status == 0
    with pytest.raises(ValueError):
        pingstore.entry_result(config, ResendEntry(2, 1, 70, 2), 2, 6000)


def test_queue_of_four():
    config = short_run()
    entries = [ResendEntry(1, s, 0, 200) for s in (0, 1, 2, 3, 0)]
    statuses = [r.status for r in pingstore.datagram_results(config, entries, 2, 2000)]
    assert statuses == [0, 0, 0, 0, pingstore.QUEUE_FULL]


def test_outcome_from_the_claim():
    config = short_run()
    entry = ResendEntry(1, 2, 0, 200)
    assert pingstore.expected_outcome(config, 2, 3000, 0, entry) == pingstore.DONE
    assert pingstore.expected_outcome(config, 2, 11000, 80, entry) == pingstore.STOPPED
    assert pingstore.expected_outcome(config, 2, 11000, 0, entry) is None


def test_resent_packets_carry_the_slot_header():
    rng = np.random.default_rng(3)
    beam_i = rng.integers(-40000, 40000, (200, 64))
    beam_q = rng.integers(-40000, 40000, (200, 64))
    beam16_i = np.clip(beam_i, -32768, 32767)
    beam16_q = np.clip(beam_q, -32768, 32767)
    saturated = pingstore.group_saturation(beam_i, beam_q, beam16_i, beam16_q)
    header = pingstore.SlotHeader(flags=0x9D, links_out=4, pps_seconds=3, pps_ticks=1234,
                                  offset_remainder=-700)
    entry = ResendEntry(1, 3, 190, 7)
    sent = pingstore.resent_packets(entry, beam16_i, beam16_q, header, 40, saturated)
    assert [(p.first_range, p.samples.shape[0], p.sequence) for p in sent] == [(190, 5, 40), (195, 2, 41)]
    for packet in sent:
        assert packet.flags & 0x7F == 0x1B   # resent set, truncated clear, ping flags kept
        assert (packet.ping, packet.sector, packet.pps_ticks, packet.links_out) == (1, 3, 1234, 4)
        back = packets.decode(packets.encode(packet))
        assert back.offset_remainder == -700
    assert np.array_equal(sent[1].samples[:, :, 0], beam16_i[195:197])


def test_end_answer_layout_and_rules():
    entry = ResendEntry(1, 2, 0, 200)
    answer = pingstore.end_answer(entry, 1, 77, 12, 52, stopped=True)
    data = answer.encode()
    assert len(data) == 24
    assert data[:4] == bytes([0x4D, 0x43, 0x83, 1])
    assert data[8:12] == bytes([1, 2, 0, 60])
    assert pingstore.EndAnswer.decode(data) == answer
    assert pingstore.check_end_answer(answer, entry, 1, 77, 12, 52) == []
    assert pingstore.check_end_answer(answer, entry, 1, 77, 11, 52)
    done = pingstore.end_answer(entry, 0, 77, 40, 40)
    assert pingstore.check_end_answer(done, entry, 0, 77, 40, 40) == []
    with pytest.raises(ValueError):
        pingstore.end_answer(entry, 0, 77, 39, 39)
