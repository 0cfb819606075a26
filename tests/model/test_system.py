import numpy as np
import pytest

from mbes_model import beam, link, system


def small_case():
    config = system.CaseConfig(ping_period=120, window=20, pings=3, compare=[1, 2],
                               noise_amp=7, noise_seed=5, table_period=240, align_latency=24)
    config.tx_offset = [0, 50000, 100000, 144000]
    for sector in range(4):
        for index, angle in enumerate(np.linspace(-90, 90, 64)):
            config.slopes[sector, index] = beam.slope_for_angle(angle)
    rng = np.random.default_rng(3)
    table = rng.integers(-3000, 3000, (96, 240))
    return config, table


def test_ping_uses_only_its_own_samples():
    """With the specification's transmit lead, zeroing every sample before a
    ping's sync leaves that ping's beams unchanged."""
    config, table = small_case()
    full = system.run_case(config, table)
    for ping in (1, 2):
        config.events = [system.Event(0, g, "crc_error", [board, lane])
                         for g in range(ping * config.ping_samples)
                         for board in range(4) for lane in range(2)]
        alone = system.run_case(config, table, pings=[ping])
        assert np.array_equal(full[ping].beam_i, alone[ping].beam_i)
        assert np.array_equal(full[ping].beam_q, alone[ping].beam_q)
        config.events = []


@pytest.mark.parametrize("lead, clean", [(13, True), (12, False)])
def test_minimum_transmit_lead(lead, clean):
    """13 output periods is the least lead at L = 24 for steering delays up to
    2 output samples (end-fire on the 96-element array)."""
    config, table = small_case()
    config.tx_lead = lead
    full = system.run_case(config, table, pings=[1])
    config.events = [system.Event(0, g, "crc_error", [board, lane])
                     for g in range(config.ping_samples) for board in range(4) for lane in range(2)]
    alone = system.run_case(config, table, pings=[1])
    assert np.array_equal(full[1].beam_i, alone[1].beam_i) == clean


def test_config_round_trip(tmp_path):
    config, table = small_case()
    config.events = [system.Event(1, 100, "reset", ["link2"]), system.Event(1, 5, "crc_error", [3, 1]),
                     system.Event(0, 7, "missed_marker", [0]), system.Event(1, 9, "pll_b_loss", [24])]
    config.phy_reset = (1 << 20, 10000)
    config.expect_flags = [(1, 2, 0x10, 0x11)]
    config.expect_links_out = [(1, 0xc)]
    config.late[3] = 30
    text = system.format_config(config, ["comment"])
    again = system.parse_config(text)
    assert system.format_config(again, ["comment"]) == text
    system.write_stimulus(tmp_path / "s.bin", table)
    assert np.array_equal(system.read_stimulus(tmp_path / "s.bin", 240), table)


@pytest.mark.parametrize("line", ["bogus 1", "window", "event 1 2 explode", "event 1 2 reset dsp2",
                                  "ping_period 301", "compare 0", "late 4 20", "late 1 7", "late 1 0\nlate 1 20", "late 1 1001",
                                  "late 1 20\nlate 1 30", "late 1", "event 1 2 missed_marker 4",
                                  "event 1 2 missed_marker", "expect_links_out 1 10", "expect_links_out 4 1",
                                  "expect_links_out 1", "event 1 100 link_stop 4 50", "event 1 100 link_stop 0 0",
                                  "event 1 11900 link_stop 0 85", "event 0 11000 link_stop 2 12990",
                                  "event 1 2 pll_b_loss 0", "event 1 2 pll_b_loss", "phy_reset 1048576"])
def test_config_errors(line):
    text = "ping_period 300\nwindow 200\npings 4\n" + line + "\n"
    with pytest.raises(ValueError):
        system.parse_config(text)


def test_missed_marker_and_late_board_samples():
    """A missed marker zeroes its board for the whole of the next ping, and a late
    board is zero throughout."""
    config, table = small_case()
    full = system.element_samples(config, table)
    config.events = [system.Event(0, 1000, "missed_marker", [1])]
    config.late[3] = config.align_latency
    samples = system.element_samples(config, table)
    period = config.ping_samples
    zero = np.zeros(samples.shape, dtype=bool)
    zero[24:48, period:2 * period] = True
    zero[72:96] = True
    assert not samples[zero].any()
    assert np.array_equal(samples[~zero], full[~zero])


@pytest.mark.parametrize("length, rejoin_ping", [(1000, 2), (4600, 3)])
def test_link_stop_samples(length, rejoin_ping):
    """A stop zeroes its board from the frame before it, which is lost on the line, to the
    end of the ping in which its clock returns."""
    config, table = small_case()
    full = system.element_samples(config, table)
    config.events = [system.Event(1, 300, "link_stop", [2, length])]
    samples = system.element_samples(config, table)
    period = config.ping_samples
    zero = np.zeros(samples.shape, dtype=bool)
    zero[48:72, period + 299:rejoin_ping * period] = True
    assert not samples[zero].any()
    assert np.array_equal(samples[~zero], full[~zero])


def test_link_stop_return_before_sync():
    """A clock that returns 16 sample periods before a sync is accepted, 15 is refused."""
    text = "ping_period 300\nwindow 200\npings 4\nevent 1 11000 link_stop 0 %d\n"
    system.parse_config(text % 984)
    with pytest.raises(ValueError):
        system.parse_config(text % 985)


def test_stimulus_formula():
    table = np.zeros((96, 4), dtype=np.int64)
    table[5] = [32767, -32768, 100, -100]
    x = link.front_end_samples(table, 7, 99, 8)
    noise = link.xorshift_noise(99, 7, 8)
    assert np.array_equal(x[5], np.clip(table[5][np.arange(8) % 4] + noise[5], -32768, 32767))


def link_counters(config, table):
    return {(board, name): (low, high) for board, name, low, high in system.link_expectations(config, table)}


def test_frame_fault_costs_one_frame():
    """A wrong index at a sync, a 0 where 32 is due and an invalid index code each zero their
    lane's 12 samples and count one index error and 12 missing samples."""
    config, table = small_case()
    full = system.element_samples(config, table)
    period = config.ping_samples
    config.events = [system.Event(1, 0, "wrong_index", [0, 0, 0x2345]), system.Event(1, 32, "wrong_index", [1, 1, 0]),
                     system.Event(1, 64, "code_error", [2, 0, 2, "invalid"])]
    samples = system.element_samples(config, table)
    zero = np.zeros(samples.shape, dtype=bool)
    zero[0:12, period] = zero[36:48, period + 32] = zero[48:60, period + 64] = True
    assert not samples[zero].any()
    assert np.array_equal(samples[~zero], full[~zero])
    counters = link_counters(config, table)
    for board in range(3):
        assert counters[(board, "index")] == (1, 1)
        assert counters[(board, "missing")] == (12, 12)
        assert counters[(board, "restarts")] == (0, 0)
    assert counters[(2, "code")] == counters[(2, "crc")] == (1, 1)
    assert counters[(0, "crc")] == counters[(1, "crc")] == (0, 0)


def test_code_error_on_a_matching_byte():
    """An invalid code decodes as 0x00, so in a high index byte of 0 it leaves the CRC and the
    index good."""
    config, table = small_case()
    config.events = [system.Event(1, 100, "code_error", [3, 1, 1, "invalid"])]
    counters = link_counters(config, table)
    assert counters[(3, "code")] == (1, 1)
    assert counters[(3, "crc")] == counters[(3, "index")] == (0, 0)


@pytest.mark.parametrize("frames, restarts", [(4, 0), (5, 1)])
def test_lock_rule_counts_each_bad_frame_once(frames, restarts):
    """Frames with a code and a CRC error count once each, so four in a lane's last 64 keep lock
    and a fifth loses it, and the board is zero from there to the end of the ping."""
    config, table = small_case()
    config.compare = [2]
    config.align_latency = 8
    full = system.element_samples(config, table)
    config.events = [system.Event(1, 1000 + 10 * i, "code_error", [1, 0, 5 + 2 * i, "invalid"]) for i in range(frames)]
    samples = system.element_samples(config, table)
    counters = link_counters(config, table)
    assert counters[(1, "restarts")] == (restarts, restarts)
    assert counters[(1, "code")] == (frames, frames)
    lost = np.zeros(samples.shape, dtype=bool)
    lost[24:48, config.ping_samples + 1040:2 * config.ping_samples] = True
    assert (not samples[lost].any()) == bool(restarts)
    if restarts:
        # at L = 8 the four bad frames before the loss are read before it, the fifth after it
        assert counters[(1, "missing")] == (48, 48)
    else:
        assert np.array_equal(samples[:, 2 * config.ping_samples:], full[:, 2 * config.ping_samples:])


def test_zero_off_a_multiple_of_32_costs_its_own_frame():
    """A 0 read where the index is not a multiple of 32, from a flipped bit or sent with a good
    CRC, zeroes only its own frame and counts one index error and 12 missing samples."""
    config, table = small_case()
    full = system.element_samples(config, table)
    period = config.ping_samples
    config.events = [system.Event(1, 2, "bit_flip", [1, 0, 2, 1]), system.Event(1, 37, "wrong_index", [2, 1, 0])]
    system.check_config(config)
    samples = system.element_samples(config, table)
    zero = np.zeros(samples.shape, dtype=bool)
    zero[24:36, period + 2] = zero[60:72, period + 37] = True
    assert not samples[zero].any()
    assert np.array_equal(samples[~zero], full[~zero])
    counters = link_counters(config, table)
    for board in (1, 2):
        assert counters[(board, "index")] == (1, 1)
        assert counters[(board, "missing")] == (12, 12)
        assert counters[(board, "restarts")] == (0, 0)
    assert counters[(1, "crc")] == (1, 1)
    assert counters[(2, "crc")] == (0, 0)


@pytest.mark.parametrize("frames, restarts", [(4, 0), (5, 1)])
def test_flipped_zeros_weigh_once(frames, restarts):
    """Index bits flipped so that each frame reads 0 with a failed CRC weigh once each in the
    lock rule, so four within 64 keep lock and a fifth loses it."""
    config, table = small_case()
    config.compare = [2]
    config.align_latency = 8
    config.events = [system.Event(1, 1 << bit, "bit_flip", [1, 0, 2, bit]) for bit in range(frames)]
    counters = link_counters(config, table)
    assert counters[(1, "restarts")] == (restarts, restarts)
    assert counters[(1, "crc")] == counters[(1, "index")] == (frames, frames)


def test_count_jump_and_clock_stop():
    """A count jump loses lock after five refused frames per lane, and a stop pattern zeroes its
    board from the frame before it to the end of the ping of its last return."""
    config, table = small_case()
    period = config.ping_samples
    config.events = [system.Event(1, 1000, "count_jump", [2, 7]), system.Event(1, 1000, "clock_stop", [0, 0, 2400, 300, 2400])]
    samples = system.element_samples(config, table)
    assert not samples[48:72, period + 1000:2 * period].any()
    assert not samples[0:24, period + 999:2 * period].any()
    assert samples[0:24, period + 998].any()
    counters = link_counters(config, table)
    assert counters[(2, "index")] == (10, 10)
    assert counters[(2, "missing")] == (0, 120)
    assert counters[(0, "restarts")] == counters[(2, "restarts")] == (1, 1)
    assert (0, "missing") not in counters


def test_wrong_zero_before_the_first_sync():
    """A wrong 0 or a failed CRC in the frame just before sync 0 counts on a board that is
    locked and not yet in use, and zeroes nothing."""
    config, table = small_case()
    full = system.element_samples(config, table)
    config.events = [system.Event(0, -1, "wrong_index", [1, 0, 0]), system.Event(0, -1, "wrong_index", [2, 1, 0]),
                     system.Event(0, -1, "crc_error", [3, 1]), system.Event(0, -1, "code_error", [0, 0, 9, "invalid"])]
    system.check_config(config)
    assert np.array_equal(system.element_samples(config, table), full)
    counters = link_counters(config, table)
    for board in (1, 2):
        assert counters[(board, "index")] == (1, 1)
        assert counters[(board, "crc")] == counters[(board, "missing")] == counters[(board, "restarts")] == (0, 0)
    assert counters[(3, "crc")] == (1, 1)
    assert counters[(3, "index")] == counters[(3, "missing")] == (0, 0)
    # an invalid code decodes as 0x00, which is what a sample character carries before the first sync
    assert counters[(0, "code")] == (1, 1)
    assert counters[(0, "crc")] == counters[(0, "missing")] == (0, 0)


def test_frame_before_a_later_sync_is_the_last_of_the_ping():
    """Index -1 of ping 1 is the frame of index P - 1 in ping 0."""
    config, table = small_case()
    config.events = [system.Event(1, -1, "wrong_index", [1, 0, 0])]
    before_sync = system.element_samples(config, table)
    counters = link_counters(config, table)
    config.events = [system.Event(0, config.ping_samples - 1, "wrong_index", [1, 0, 0])]
    assert np.array_equal(before_sync, system.element_samples(config, table))
    assert counters == link_counters(config, table)
    assert counters[(1, "missing")] == (12, 12)


@pytest.mark.parametrize("index, counted", [(1000 + 31 + 15, None), (1000 + 31 + 16, True), (-1, True)])
def test_wrong_zero_on_a_relocked_board(index, counted):
    """After a 31-period clock stop a board is out of use until the next sync. A frame fault
    there counts once the lock is placed, RELOCK_PERIODS after the clock's return, and is
    refused before that."""
    config, table = small_case()
    ping = 1 if index < 0 else 0
    config.events = [system.Event(0, 1000, "clock_stop", [3, 0, 2480]), system.Event(ping, index, "wrong_index", [3, 0, 0])]
    if counted is None:
        with pytest.raises(ValueError):
            link_counters(config, table)
        return
    stopped = system.element_samples(config, table)
    counters = link_counters(config, table)
    assert counters[(3, "index")] == counters[(3, "restarts")] == (1, 1)
    assert (3, "missing") not in counters
    config.events = config.events[:1]
    assert np.array_equal(stopped, system.element_samples(config, table))


@pytest.mark.parametrize("line", ["event 1 40 wrong_index 0 2 0", "event 1 16 bit_flip 0 0 2 8",
                                  "event 1 100 wrong_index 0 0 100", "event 1 100 code_error 0 0 28 invalid",
                                  "event 1 100 code_error 0 0 3 bad", "event 1 100 clock_stop 0 8 800",
                                  "event 1 100 clock_stop 0 0 800 25", "event 1 11900 clock_stop 0 0 7000",
                                  "event 1 11990 count_jump 0 7", "event 1 100 restart_stop 1 9000 100",
                                  "event 1 100 reset dsp 481", "event 1 100 reset link1 60",
                                  "expect_counter 0 lost 0 0", "expect_counter 0 crc 2 1",
                                  "event 0 -2 crc_error 0 0", "event 1 -1 link_stop 1 30", "event 1 -1 reset link1",
                                  "event 0 -1 code_error 0 0 2 invalid", "event 0 -1 code_error 0 0 3 K28.0",
                                  "event 0 -1 bit_flip 0 0 1 3", "event 1 -1 wrong_index 0 0 11999"])
def test_link_event_errors(line):
    text = "ping_period 300\nwindow 200\npings 4\n" + line + "\n"
    with pytest.raises(ValueError):
        system.parse_config(text)
