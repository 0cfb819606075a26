from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

from . import beam, ddc, link, pingstore
from .numerics import rhe
from .packets import RANGES_PER_PACKET

SECTORS = 4
ELEMENTS = 96
BOARDS = 4
EVENT_KINDS = {
    "crc_error": 2, "link_stop": 2, "reset": 1, "table_load_during_sync": 0, "backpressure": 1,
    "overflow": 1, "repeated_commit": 0, "table_half_load": 0, "stale_commit": 0, "settings": 4,
    "resend": None, "resend_repeat": 0, "resend_late_repeat": 1, "two_hosts": 0,
    "host_table_eviction": 0, "window_limit": 0,
    "flash_program": 2, "flash_golden": 1, "flash_program_start": 1, "flash_recover": 1, "health": 0,
    "pps_stop": 0, "pps_resume": 0, "pps_at_sync": 0, "missed_marker": 1, "pll_b_loss": 1,
    "wrong_index": 3, "bit_flip": 4, "code_error": 4, "count_jump": 2, "clock_stop": None, "restart_stop": 3,
}
LATE_LIMIT = 1000                  # sample periods
SYNC_FRAME = -1                    # event index of the frame just before its ping's sync
RELOCK_PERIODS = 16                # least time from a link clock's return to the next sync
CLOCKS_PER_SAMPLE = 80
CLOCK_STOP_OFFSET = 16             # least clocks into a frame at which a stop leaves the frame before it whole
FRAME_FAULTS = ("crc_error", "wrong_index", "bit_flip", "code_error")
LINK_FAULTS = ("wrong_index", "bit_flip", "code_error", "count_jump", "clock_stop", "restart_stop")
LINK_EVENTS = FRAME_FAULTS + LINK_FAULTS[3:] + ("link_stop",)
LOCK_LIMIT = 4                     # bad frames in a lane's last 64 that keep lock
LOCK_WINDOW = 64
REFUSED_BEFORE_LOSS = 5            # frames of a lane refused in a row before lock is lost
START_UP_FRAMES = 2                # frames after a clock's return that reach a link still acquiring
RESTART_REACH = 8                  # sample periods, more than a restart datagram takes to act
LOSS_EARLIEST = 1                  # a read this many periods after the sample of the frame that loses lock precedes the loss
LOSS_LATEST = 3                    # and one later than this many periods follows it
DECODED_INVALID = 0x00             # an invalid code decodes as 0x00
DECODED_K28_0 = 0x1C
COUNTERS = ("crc", "code", "index", "missing", "restarts")
ELEMENT_BLOCK = 8                  # elements per DDC call
RANGE_BLOCK = 1000                 # range samples per beamformer call
OUTCOMES = ("done", "stopped", "any", "none", "maybe")
RESET_DOMAINS = ("dsp", "link0", "link1", "link2", "link3", "eth_rx", "eth_tx")


@dataclass
class Event:
    ping: int
    index: int
    kind: str
    args: list


@dataclass
class CaseConfig:
    ping_period: int = 14400
    window: int = 14000
    tx_lead: int = 24
    base_lag: int = 52
    align_latency: int = 8
    tx_offset: list = field(default_factory=lambda: [0] * SECTORS)
    shift: list = field(default_factory=lambda: [20] * SECTORS)
    slopes: np.ndarray = field(default_factory=lambda: np.zeros((SECTORS, beam.BEAMS), dtype=np.int64))
    rates: np.ndarray = field(default_factory=lambda: np.zeros((SECTORS, beam.BEAMS), dtype=np.int64))
    pings: int = 4
    compare: list = field(default_factory=list)
    expect_flags: list = field(default_factory=list)  # (ping, sector, flags, mask)
    expect_links_out: list = field(default_factory=list)  # (ping, links)
    expect_counters: list = field(default_factory=list)  # (board, counter, low, high)
    table_period: int = 240
    noise_amp: int = 0
    noise_seed: int = 1
    events: list = field(default_factory=list)
    expect_entries: list = field(default_factory=list)  # (datagram, entry, status, state, mark low, mark high, outcome)
    pps_period_us: int = 0
    late: list = field(default_factory=lambda: [0] * BOARDS)  # sample periods per board
    phy_reset: tuple = ()  # clk_dsp clocks after the first clk_dsp reset release, least width in us

    @property
    def ping_samples(self):
        return 40 * self.ping_period


# CONFIG FILE

def parse_config(text):
    config = CaseConfig()
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].split()
        if not line:
            continue
        word, values = line[0], line[1:]

        def integers(count, base=10):
            if len(values) != count:
                raise ValueError("line %d: %s takes %d values" % (number, word, count))
            return [int(v, base) for v in values]

        if word in ("ping_period", "window", "tx_lead", "base_lag", "align_latency", "pings",
                    "table_period", "noise_amp", "noise_seed"):
            setattr(config, word, integers(1)[0])
        elif word == "pps":
            config.pps_period_us = integers(1)[0]
        elif word == "phy_reset":
            config.phy_reset = tuple(integers(2))
        elif word == "late":
            board, periods = integers(2)
            if not 0 <= board < BOARDS or config.late[board] or periods < 1:
                raise ValueError("line %d: late needs a board 0 to 3, once each, and a delay" % number)
            config.late[board] = periods
        elif word == "tx_offset":
            sector, ticks = integers(2)
            config.tx_offset[sector] = ticks
        elif word == "shift":
            sector, value = integers(2)
            config.shift[sector] = value
        elif word == "steer":
            sector, index, slope, rate = integers(4)
            config.slopes[sector, index] = slope
            config.rates[sector, index] = rate
        elif word == "compare":
            config.compare.append(integers(1)[0])
        elif word == "expect_flags":
            if len(values) != 4:
                raise ValueError("line %d: expect_flags takes 4 values" % number)
            config.expect_flags.append((int(values[0]), int(values[1]),
                                        int(values[2], 16), int(values[3], 16)))
        elif word == "expect_links_out":
            if len(values) != 2:
                raise ValueError("line %d: expect_links_out takes 2 values" % number)
            config.expect_links_out.append((int(values[0]), int(values[1], 16)))
        elif word == "expect_counter":
            if len(values) != 4 or values[1] not in COUNTERS:
                raise ValueError("line %d: expect_counter takes a board, a counter and two bounds" % number)
            config.expect_counters.append((int(values[0]), values[1], int(values[2]), int(values[3])))
        elif word == "expect_entry":
            if len(values) != 7 or values[6] not in OUTCOMES:
                raise ValueError("line %d: expect_entry takes 6 numbers and an outcome" % number)
            config.expect_entries.append(tuple(int(v) for v in values[:6]) + (values[6],))
        elif word == "event":
            if len(values) < 3 or values[2] not in EVENT_KINDS:
                raise ValueError("line %d: unknown event %r" % (number, " ".join(values)))
            kind = values[2]
            args = values[3:]
            if kind == "resend":
                if not 1 <= len(args) <= 127:
                    raise ValueError("line %d: resend takes 1 to 127 entries" % number)
                args = [parse_entry(v) for v in args]
            elif kind == "clock_stop":
                if len(args) < 3 or len(args) % 2 == 0:
                    raise ValueError("line %d: clock_stop takes a board, an offset and stop, run, ..., stop clocks"
                                     % number)
                args = [int(v) for v in args]
            elif kind == "reset" and len(args) == 2:
                if args[0] != "dsp":
                    raise ValueError("line %d: only reset dsp takes a length in clocks" % number)
                args = [args[0], int(args[1])]
            elif kind == "code_error":
                if len(args) != 4 or args[3] not in ("invalid", "K28.0"):
                    raise ValueError("line %d: code_error takes board, lane, character and invalid or K28.0" % number)
                args = [int(v) for v in args[:3]] + [args[3]]
            elif len(args) != EVENT_KINDS[kind]:
                raise ValueError("line %d: %s takes %d arguments" % (number, kind, EVENT_KINDS[kind]))
            elif kind == "reset":
                if args[0] not in RESET_DOMAINS:
                    raise ValueError("line %d: unknown reset domain %s" % (number, args[0]))
            elif kind == "resend_late_repeat":
                if args[0] not in ("read", "poll"):
                    raise ValueError("line %d: resend_late_repeat takes read or poll" % number)
            else:
                args = [int(v) for v in args]
            config.events.append(Event(int(values[0]), int(values[1]), kind, args))
        else:
            raise ValueError("line %d: unknown directive %s" % (number, word))
    check_config(config)
    return config


def parse_entry(text):
    fields = text.split("/")
    if len(fields) != 4:
        raise ValueError("resend entry %r is not PING/SECTOR/FIRST/COUNT" % text)
    return pingstore.ResendEntry(*[int(v) for v in fields])


def format_entry(entry):
    return "%d/%d/%d/%d" % (entry.ping, entry.sector, entry.first, entry.count)


def check_config(config):
    if config.ping_period % 4:
        raise ValueError("ping_period must be a multiple of 4")
    for event in config.events:
        if event.index < 0 and not (event.index == SYNC_FRAME and event.kind in FRAME_FAULTS):
            raise ValueError("%s at index %d: only a frame fault takes index %d, the frame before the sync"
                             % (event.kind, event.index, SYNC_FRAME))
        if event.kind == "settings":
            sector, ticks, base_lag, shift = event.args
            if not (0 <= sector < SECTORS and 0 <= ticks <= 144000 and 0 <= base_lag <= 62 and 0 <= shift <= 31):
                raise ValueError("settings %s out of range" % event.args)
        if event.kind == "missed_marker" and not 0 <= event.args[0] < BOARDS:
            raise ValueError("missed_marker needs a board 0 to 3")
        if event.kind == "pll_b_loss" and not 1 <= event.args[0] <= 10000000:
            raise ValueError("pll_b_loss needs 1 to 10,000,000 ns")
        if event.kind == "link_stop":
            # A link whose clock returns shortly before a sync may or may not have relocked by
            # then, so the ping in which it rejoins would depend on the testbench's timing.
            board, length = event.args
            back = sample_index(config, event.ping, event.index) + length
            if not 0 <= board < BOARDS or length < 1:
                raise ValueError("link_stop needs a board 0 to 3 and at least one sample period")
            if rejoin_index(config, back) - back < RELOCK_PERIODS:
                raise ValueError("link_stop returns less than %d sample periods before a sync" % RELOCK_PERIODS)
        if event.kind == "reset" and len(event.args) == 2 and not 1 <= event.args[1] <= 480:
            raise ValueError("reset dsp takes 1 to 480 clocks")
        if event.kind in LINK_FAULTS:
            check_link_event(config, event)
    for board, counter, low, high in config.expect_counters:
        if not 0 <= board < BOARDS or not 0 <= low <= high:
            raise ValueError("expect_counter needs a board 0 to 3 and bounds low <= high")
    for ping, links in config.expect_links_out:
        if not 0 <= ping < config.pings or not 0 <= links <= 15:
            raise ValueError("expect_links_out needs a ping of the run and a mask 0 to f")
    # Refuse a board less than L periods late, because whether its reads find their
    # samples then depends on the testbench's own cable latency.
    for board, periods in enumerate(config.late):
        if periods and not config.align_latency <= periods <= LATE_LIMIT:
            raise ValueError("late board %d must be %d to %d periods late" % (
                board, config.align_latency, LATE_LIMIT))
    for ping in range(config.pings):
        base_lag = ping_settings(config, ping)[1]
        if config.ping_period < config.tx_lead + base_lag + config.window + 3:
            raise ValueError("ping_period is shorter than tx_lead + base_lag + window + 3")
    if not 4 <= config.align_latency <= 24:
        raise ValueError("align_latency must be 4 to 24")
    for ping in config.compare:
        if not 1 <= ping < config.pings:
            raise ValueError("compare ping %d is not one of the pings 1 to %d" % (ping, config.pings - 1))


def check_link_event(config, event):
    board = event.args[0]
    if not 0 <= board < BOARDS:
        raise ValueError("%s needs a board 0 to 3" % event.kind)
    g = sample_index(config, event.ping, event.index)
    if event.kind in FRAME_FAULTS:
        lane = event.args[1]
        if lane not in (0, 1):
            raise ValueError("%s needs lane 0 or 1" % event.kind)
        if event.kind == "wrong_index" and not 0 <= event.args[2] <= 0xFFFF:
            raise ValueError("wrong_index needs an index 0 to 65535")
        if event.kind in ("bit_flip", "code_error") and not 1 <= event.args[2] <= 27:
            raise ValueError("%s needs a character 1 to 27" % event.kind)
        if event.kind == "bit_flip" and not 0 <= event.args[3] <= 7:
            raise ValueError("bit_flip needs a bit 0 to 7")
        own = frame_index(config, event)
        # Before the first sync the front end sends its free count and flag bit 0 clear, and the
        # model knows neither the count nor the status bits beside it.
        if own is None and (event.kind == "bit_flip" and event.args[2] in (1, 2) or
                            event.kind == "code_error" and event.args[2] in (1, 2, 3)):
            raise ValueError("%s in character %d before the first sync" % (event.kind, event.args[2]))
        if own is not None and sent_index(config, event) == own:
            raise ValueError("wrong_index sends the frame's own index")
        return
    if event.kind == "count_jump":
        if not 1 <= event.args[1] <= 0xFFFF:
            raise ValueError("count_jump needs a step of 1 to 65535")
        back = g + REFUSED_BEFORE_LOSS
    elif event.kind == "clock_stop":
        # A stop in the first clocks of a frame may or may not take the frame before it.
        if not (event.args[1] == 0 or CLOCK_STOP_OFFSET <= event.args[1] < CLOCKS_PER_SAMPLE):
            raise ValueError("clock_stop needs an offset of 0 or %d to %d clocks" % (
                CLOCK_STOP_OFFSET, CLOCKS_PER_SAMPLE - 1))
        if any(v < 1 for v in event.args[2:]):
            raise ValueError("clock_stop needs lengths of at least one clock")
        back = g + sum(event.args[1:]) / CLOCKS_PER_SAMPLE
    else:
        if not 0 <= event.args[1] <= 8000 or event.args[2] < 1:
            raise ValueError("restart_stop needs a delay of 0 to 8000 clocks and a stop of at least one")
        back = g + RESTART_REACH + (event.args[1] + event.args[2]) / CLOCKS_PER_SAMPLE
    if rejoin_index(config, int(back)) - back < RELOCK_PERIODS:
        raise ValueError("%s returns less than %d sample periods before a sync" % (event.kind, RELOCK_PERIODS))


def frame_index(config, event):
    """The index of the faulted frame, or None before the first sync, where it is the front
    end's free count."""
    if sample_index(config, event.ping, event.index) < 0:
        return None
    if event.index == SYNC_FRAME:
        return (config.ping_samples - 1) & 0xFFFF
    return event.index & 0xFFFF


def sent_index(config, event):
    """The index that a frame fault puts on the line, or None where it is the frame's own."""
    if event.kind == "wrong_index":
        return event.args[2]
    if event.kind == "bit_flip" and event.args[2] in (1, 2):
        q = frame_index(config, event)
        return q ^ (1 << (event.args[3] + (8 if event.args[2] == 1 else 0)))
    return None


def format_config(config, comments=()):
    lines = ["# %s" % line for line in comments]
    lines += ["ping_period %d" % config.ping_period, "window %d" % config.window,
              "tx_lead %d" % config.tx_lead, "base_lag %d" % config.base_lag,
              "align_latency %d" % config.align_latency]
    lines += ["tx_offset %d %d" % (s, v) for s, v in enumerate(config.tx_offset)]
    lines += ["shift %d %d" % (s, v) for s, v in enumerate(config.shift)]
    lines += ["table_period %d" % config.table_period, "noise_amp %d" % config.noise_amp,
              "noise_seed %d" % config.noise_seed, "pings %d" % config.pings]
    if config.pps_period_us:
        lines.append("pps %d" % config.pps_period_us)
    if config.phy_reset:
        lines.append("phy_reset %d %d" % config.phy_reset)
    lines += ["late %d %d" % (b, n) for b, n in enumerate(config.late) if n]
    lines += ["compare %d" % p for p in config.compare]
    lines += ["expect_flags %d %d %02x %02x" % item for item in config.expect_flags]
    lines += ["expect_links_out %d %x" % item for item in config.expect_links_out]
    lines += ["expect_counter %d %s %d %d" % item for item in config.expect_counters]
    lines += ["expect_entry %d %d %d %d %d %d %s" % item for item in config.expect_entries]
    for event in config.events:
        words = [format_entry(a) if event.kind == "resend" else str(a) for a in event.args]
        lines.append(" ".join(["event", str(event.ping), str(event.index), event.kind] + words))
    for sector in range(SECTORS):
        for index in range(beam.BEAMS):
            lines.append("steer %d %d %d %d" % (sector, index, config.slopes[sector, index],
                                                config.rates[sector, index]))
    return "\n".join(lines) + "\n"


def write_stimulus(path, table):
    np.asarray(table, dtype="<i2").tofile(path)


def read_stimulus(path, period):
    table = np.fromfile(path, dtype="<i2").astype(np.int64)
    if table.size != ELEMENTS * period:
        raise ValueError("%s holds %d values, expected %d" % (path, table.size, ELEMENTS * period))
    return table.reshape(ELEMENTS, period)


# FRONT END AND PROCESSING

def sample_index(config, ping, index):
    return ping * config.ping_samples + index


def rejoin_index(config, index):
    """First sample of the ping after the one holding index, where a link that
    relocked in that ping is used again."""
    return (index // config.ping_samples + 1) * config.ping_samples


def element_samples(config, table):
    """x[e, g] as the aligner delivers it, with missing samples zero."""
    total = config.pings * config.ping_samples
    samples = link.front_end_samples(table, config.noise_amp, config.noise_seed, total)
    raw = samples.copy()
    for event in config.events:
        g = sample_index(config, event.ping, event.index)
        if event.kind == "crc_error" and g >= 0:
            board, lane = event.args
            samples[link.board_lane_elements(board, lane), g] = 0
        elif event.kind == "link_stop":
            # The frame of sample g - 1 is the last one on the line, and the receiver needs a few
            # more link clocks to check its CRC, so the stop takes it too.
            board, length = event.args
            samples[24 * board:24 * board + 24, max(g - 1, 0):rejoin_index(config, g + length)] = 0
        elif event.kind == "reset" and event.args[0].startswith("link"):
            board = int(event.args[0][4:])
            samples[24 * board:24 * board + 24, g:rejoin_index(config, g)] = 0
        elif event.kind == "missed_marker":
            board = event.args[0]
            start = rejoin_index(config, g)
            samples[24 * board:24 * board + 24, start:start + config.ping_samples] = 0
    for board, periods in enumerate(config.late):
        if periods:
            samples[24 * board:24 * board + 24] = 0
    for first, last, start, end in link_effects(config, raw)[0]:
        samples[first:last, start:end] = 0
    return samples


# LINK RULES
# One bad lane frame costs that frame, whatever index it reads, and counts once in the lock rule.
# More than four bad frames in a lane's last 64 lose lock. Errors count only while the link is
# locked, and a lost link rejoins at the next sync. A locked board that is not in use, before the
# first sync or after a stop, reads nothing of a bad frame, which still counts and weighs.

def link_effects(config, raw):
    """Zeroed spans and expected counters of the boards with link fault events.

    Returns (zeros, counters): zeros as (first element, end element, first g, end g), counters
    as {board: {counter: (low, high)}}. Counters that the rules leave open (LINK_MISSING after a
    loss) are left out. Only the events after the last clk_dsp reset count, as in the image.
    The host enables the pings only once every link is locked, so a board is locked and waits
    for its first sync at g = -1.
    """
    start = 0
    for number, event in enumerate(config.events):
        if event.kind == "reset" and event.args[0] == "dsp":
            start = number + 1
    run = config.events[start:]
    zeros, counters = [], {}
    for board in sorted({e.args[0] for e in run if e.kind in LINK_FAULTS or
                         e.kind in FRAME_FAULTS and sample_index(config, e.ping, e.index) < 0}):
        if config.late[board] or any(e.kind == "missed_marker" and e.args[0] == board or
                                     e.kind == "reset" and e.args[0] == "link%d" % board for e in run):
            raise ValueError("board %d: link faults do not mix with late, missed_marker or a link reset" % board)
        mine = sorted((e for e in run if e.kind in LINK_EVENTS and e.args[0] == board),
                      key=lambda e: sample_index(config, e.ping, e.index))
        counts = dict.fromkeys(("crc", "code", "index", "restarts"), 0)
        missing = [0, 0]
        missing_known = True
        out_until = 0                   # out of use up to this g
        locked_from = SYNC_FRAME        # the lock is placed from this g while out of use
        acquiring = (-1, -1)            # frames that reach a link still acquiring after a start-up
        bad = {0: [], 1: []}            # (g, read in use) of the bad frames of each lane since the link locked
        elements = slice(24 * board, 24 * board + 24)
        for event in mine:
            g = sample_index(config, event.ping, event.index)
            if event.kind in FRAME_FAULTS:
                lane = event.args[1]
                if g >= 0:
                    zeros.append((24 * board + 12 * lane, 24 * board + 12 * lane + 12, g, g + 1))
                waiting = g < out_until
                if waiting and acquiring[0] <= g < acquiring[1]:
                    continue
                if waiting and g < locked_from:
                    raise ValueError("board %d: %s at %d falls where the model does not place the lock"
                                     % (board, event.kind, g))
                for name, value in frame_effect(config, raw, event, g).items():
                    counts[name] += value
                if not waiting:
                    missing[0] += 12
                    missing[1] += 12
                bad[lane].append((g, not waiting))
                if sum(h > g - LOCK_WINDOW for h, _ in bad[lane]) <= LOCK_LIMIT:
                    continue
                if waiting:
                    raise ValueError("board %d loses lock at %d while out of use" % (board, g))
                # The lost link reads as zero from the clock of the loss, which the model places
                # only to the frame, so the ping must not be compared.
                if g // config.ping_samples in config.compare:
                    raise ValueError("board %d loses lock at %d, in a compared ping" % (board, g))
                out_until = locked_from = rejoin_index(config, g)
                if out_until - g < RELOCK_PERIODS + 1:
                    raise ValueError("board %d loses lock too close to a sync" % board)
                counts["restarts"] += 1
                zeros.append((elements.start, elements.stop, g, out_until))
                # Lock is lost a few link clocks after the end of frame g. A bad frame read before
                # that is missing, and one read after it is not counted.
                for h, read in bad[0] + bad[1]:
                    missing[0] -= 12 * (read and h + config.align_latency > g + LOSS_EARLIEST)
                    missing[1] -= 12 * (read and h + config.align_latency > g + LOSS_LATEST)
                bad = {0: [], 1: []}
                continue
            if g < out_until:
                raise ValueError("board %d: %s at %d while the board is out of use" % (board, event.kind, g))
            counts["restarts"] += 1
            bad = {0: [], 1: []}
            if event.kind == "count_jump":
                # Both lanes refuse every frame from the jump on until lock is lost. The reads
                # of those frames before the board leaves use are missing.
                counts["index"] += 2 * REFUSED_BEFORE_LOSS
                missing[1] += 24 * REFUSED_BEFORE_LOSS
                out_until = locked_from = rejoin_index(config, g)
                zeros.append((elements.start, elements.stop, g, out_until))
                continue
            missing_known = False
            if event.kind == "restart_stop":
                out_until = locked_from = rejoin_index(config, g)
                zeros.append((elements.start, elements.stop, g, out_until))
                continue
            if event.kind == "link_stop":
                length, first = event.args[1], max(g - 1, 0)
            else:
                length = sum(event.args[1:]) / CLOCKS_PER_SAMPLE
                first = g if event.args[1] else max(g - 1, 0)
            back = g + int(np.ceil(length))
            out_until = rejoin_index(config, back)
            acquiring = (back, back + START_UP_FRAMES)
            # The model already takes a link as locked RELOCK_PERIODS after its clock returns,
            # because that is when it must be to rejoin at the next sync.
            locked_from = back + RELOCK_PERIODS
            zeros.append((elements.start, elements.stop, first, out_until))
        counters[board] = {name: (value, value) for name, value in counts.items()}
        if missing_known:
            counters[board]["missing"] = tuple(missing)
    return zeros, counters


def frame_effect(config, raw, event, g):
    """Counter steps of one frame fault on a locked link."""
    kind, board, lane = event.kind, event.args[0], event.args[1]
    effect = {"crc": 0, "code": 0, "index": 0}
    if kind == "crc_error":
        effect["crc"] = 1
    elif kind == "wrong_index":
        # refused, or taken as a possible sync and shown to be none by the next frame
        effect["index"] = 1
    elif kind == "bit_flip":
        effect["crc"] = 1
        if event.args[2] in (1, 2):
            effect["index"] = 1
    else:
        character = event.args[2]
        decoded = DECODED_K28_0 if event.args[3] == "K28.0" else DECODED_INVALID
        effect["code"] = 1
        if decoded != frame_byte(raw, board, lane, character, frame_index(config, event), g):
            effect["crc"] = 1
            effect["index"] = int(character in (1, 2))
    return effect


def frame_byte(raw, board, lane, character, index, g):
    """Byte sent in a character of a lane frame. The flags byte has bit 0 set once a sync has
    been seen, which neither an invalid code nor K28.0 decodes to, so it is returned as None.
    Samples are 0 before the first sync."""
    if character in (1, 2):
        return (index >> (8 if character == 1 else 0)) & 0xFF
    if character == 3:
        return None
    if g < 0:
        return 0
    word = int(raw[24 * board + 12 * lane + (character - 4) // 2, g]) & 0xFFFF
    return word >> 8 if character % 2 == 0 else word & 0xFF


def link_expectations(config, table):
    """expect_counter lines of the boards with link fault events."""
    raw = link.front_end_samples(table, config.noise_amp, config.noise_seed, config.pings * config.ping_samples)
    lines = []
    for board, counts in link_effects(config, raw)[1].items():
        for name in COUNTERS:
            if name in counts:
                lines.append((board, name) + counts[name])
    return lines


def steering_table(config, ping):
    """The committed steering table of a ping. Both loads commit the mirrored
    table, and a half load is never committed."""
    for event in config.events:
        if event.kind == "table_load_during_sync" and ping >= event.ping + 2:
            return config.slopes[:, ::-1], config.rates[:, ::-1]
        if event.kind == "repeated_commit" and ping >= event.ping + 1:
            return config.slopes[:, ::-1], config.rates[:, ::-1]
    return config.slopes, config.rates


def ping_settings(config, ping):
    """Transmit offsets, base lag and shifts of a ping. Settings written in
    ping P are committed for ping P + 2."""
    tx_offset, base_lag, shift = list(config.tx_offset), config.base_lag, list(config.shift)
    for event in config.events:
        if event.kind == "settings" and ping >= event.ping + 2:
            sector, ticks, base_lag, value = event.args
            tx_offset[sector] = ticks
            shift[sector] = value
    return tx_offset, base_lag, shift


@dataclass
class PingResult:
    beam16_i: np.ndarray  # [sector, range, beam]
    beam16_q: np.ndarray
    beam_i: np.ndarray
    beam_q: np.ndarray
    ddc_saturations: list  # per sector, over the ping's output periods
    lag_clamps: list
    requant_saturations: list
    last_packet_saturated: list


def run_case(config, table, pings=None):
    """Expected beams of the given pings (default: the compared ones).

    The first sync is at processing period 0 and sample g is processed in
    period L + g. Earlier periods carry zeros, which is what the aligner
    delivers before the first sync.
    """
    pings = config.compare if pings is None else pings
    samples = element_samples(config, table)
    latency = config.align_latency
    processed = np.concatenate([np.zeros((ELEMENTS, latency), dtype=np.int64), samples], axis=1)
    results = {ping: PingResult(*[np.zeros((SECTORS, config.window, beam.BEAMS), dtype=np.int64)
                                  for _ in range(4)], [], [], [], [])
               for ping in pings}
    for sector in range(SECTORS):
        out = ddc_in_blocks(processed, sector)
        for ping in pings:
            slopes, rates = steering_table(config, ping)
            tx_offset, base_lag, shifts = ping_settings(config, ping)
            t_int, _ = beam.transmit_offset(tx_offset[sector])
            shift = shifts[sector]
            m_s = ping * config.ping_period
            result = results[ping]
            clamps = 0
            for first in range(0, config.window, RANGE_BLOCK):
                ranges = min(RANGE_BLOCK, config.window - first)
                formed = beam.beamform(out.y_i, out.y_q, out.m0, sector, slopes[sector], rates[sector],
                                       base_lag, t_int, config.tx_lead, m_s, ranges, first)
                result.beam_i[sector, first:first + ranges] = formed.beam_i
                result.beam_q[sector, first:first + ranges] = formed.beam_q
                clamps += formed.clamps
            beam16_i, count_i = beam.requantize(result.beam_i[sector], shift)
            beam16_q, count_q = beam.requantize(result.beam_q[sector], shift)
            result.beam16_i[sector], result.beam16_q[sector] = beam16_i, beam16_q
            span = slice(m_s - out.m0, m_s + config.ping_period - out.m0)
            result.ddc_saturations.append(int(np.count_nonzero(out.saturated[:, span])))
            result.lag_clamps.append(clamps)
            result.requant_saturations.append(count_i + count_q)
            last = ((config.window - 1) // RANGES_PER_PACKET) * RANGES_PER_PACKET
            clipped = ((rhe(result.beam_i[sector, last:], shift) != beam16_i[last:])
                       | (rhe(result.beam_q[sector, last:], shift) != beam16_q[last:]))
            result.last_packet_saturated.append(bool(np.any(clipped)))
    return results


# Every element is filtered on its own, so a long run is taken a few elements at a time
# to keep the working arrays small. The result is the same as one call on all elements.
def ddc_in_blocks(processed, sector):
    parts = [ddc.ddc(processed[first:first + ELEMENT_BLOCK], sector, 0)
             for first in range(0, processed.shape[0], ELEMENT_BLOCK)]
    return ddc.DdcResult(np.concatenate([part.y_i for part in parts]),
                         np.concatenate([part.y_q for part in parts]),
                         parts[0].m0, sum(part.saturations for part in parts),
                         np.concatenate([part.saturated for part in parts]))


def write_expected(path, config, results):
    blocks = []
    for ping in config.compare:
        result = results[ping]
        pair = np.stack([result.beam16_i, result.beam16_q], axis=-1)
        blocks.append(pair.astype("<i2").tobytes())
    Path(path).write_bytes(b"".join(blocks))


def read_expected(path, config):
    data = np.fromfile(path, dtype="<i2")
    shape = (len(config.compare), SECTORS, config.window, beam.BEAMS, 2)
    if data.size != int(np.prod(shape)):
        raise ValueError("%s holds %d values, expected %d" % (path, data.size, int(np.prod(shape))))
    return data.reshape(shape)
