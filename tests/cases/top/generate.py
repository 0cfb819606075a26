#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[2] / "model"))

from mbes_model import beam, ddc, pingstore, system  # noqa: E402
from mbes_model.pingstore import ResendEntry  # noqa: E402

COMMAND = "python3 tests/cases/top/generate.py"

# STIMULUS TONES
# One plane wave per sector band: (offset from the center in Hz, angle in degrees, amplitude)
TONES = [(5e3, -40.0, 80), (-5e3, -12.0, 300), (0.0, 25.0, 1200), (5e3, 52.0, 4000)]
SHIFTS = [20, 22, 24, 26]
TX_OFFSETS = [0, 38000, 97000, 144000]

# PHY RESET
# phy_reset_n rises once the clk_dsp reset has been released for 2^20 clk_dsp clocks in all.
# The PHY's least reset width of 10 ms is an assumed figure.
PHY_RESET_CLOCKS = 2 ** 20
PHY_RESET_WIDTH_US = 10000


def tone_table(tones, period):
    g = np.arange(period)
    lead = np.arange(96) - beam.REFERENCE_ELEMENT
    table = np.zeros((96, period))
    for sector, (offset, angle, amplitude) in enumerate(tones):
        frequency = ddc.sector_center(sector) + offset
        if (frequency * period / ddc.SAMPLE_RATE) % 1:
            raise ValueError("tone %.0f Hz is not periodic in %d samples" % (frequency, period))
        delay = lead * beam.element_delay(angle) / beam.OUTPUT_RATE
        phase = 2 * np.pi * frequency * (g[None, :] / ddc.SAMPLE_RATE + delay[:, None])
        table += amplitude * np.cos(phase + 0.7 * sector)
    return np.round(table).astype(np.int64)


def fan_table(config, own_tables=False):
    for sector in range(system.SECTORS):
        # Own tables tilt each sector's fan and rates differently, so a sector that
        # reads another sector's table no longer matches the model.
        tilt = 4.0 * sector if own_tables else 0.0
        angles = np.linspace(-60, 60, beam.BEAMS) + tilt
        for index, angle in enumerate(angles):
            config.slopes[sector, index] = beam.slope_for_angle(angle)
            config.rates[sector, index] = (index - 32) * (150000 + (40000 * sector if own_tables else 0))


def base_case(seed, ping_period=300, window=200, pings=4, compare=(1, 2, 3), own_tables=False):
    config = system.CaseConfig(ping_period=ping_period, window=window, tx_lead=24, base_lag=52,
                               align_latency=8, pings=pings, compare=list(compare),
                               table_period=240, noise_amp=7, noise_seed=seed)
    config.tx_offset = list(TX_OFFSETS)
    config.shift = list(SHIFTS)
    fan_table(config, own_tables)
    return config


def event(ping, index, kind, *args):
    return system.Event(ping, index, kind, list(args))


def resend(ping, index, *entries):
    return system.Event(ping, index, "resend", [ResendEntry(*entry) for entry in entries])


def whole_sector(ping, sector):
    return (ping, sector, 0, 200)


# CASES
# Each returns the config, the tones, the notes for config.txt, the flags of the
# compared pings (value, or value and mask) and optionally further flag lines.
# Bit 7 comes from the model's last packet, and the DDC saturation and lag clamp
# bits are checked against the model's counts.

def smoke():
    config = base_case(11, ping_period=200, window=100, pings=2, compare=[1], own_tables=True)
    return config, TONES, ["Short run for quick checks. Every sector has its own steering table."], {1: 0x00}


def dr1_period_300():
    config = base_case(12)
    return config, TONES, ["12,000-sample pings, 12,000 mod 128 = 96."], {p: 0x00 for p in (1, 2, 3)}


def dr1_period_292():
    config = base_case(13, ping_period=292)
    return config, TONES, ["11,680-sample pings, 11,680 mod 128 = 32."], {p: 0x00 for p in (1, 2, 3)}


def dr6_crc_errors():
    config = base_case(14)
    config.events = [event(1, 1500, "crc_error", 0, 0), event(1, 4321, "crc_error", 2, 1),
                     event(2, 2500, "crc_error", 1, 1), event(2, 6007, "crc_error", 3, 0),
                     event(3, 3333, "crc_error", 0, 1), event(3, 7777, "crc_error", 3, 1),
                     event(3, 7790, "crc_error", 2, 0)]
    notes = ["Single-frame CRC errors in pings 1 to 3, inside the filter history of the window.",
             "Expected beams use zero for the 12 samples of each failed frame."]
    return config, TONES, notes, {p: 0x10 for p in (1, 2, 3)}


def dr4_loss_before_sync():
    config = base_case(15, window=220, compare=[3])
    config.events = [event(1, 11760, "link_stop", 2, 840)]
    notes = ["Board C stops 240 samples (0.2 ms) before sync 2 and restarts 600 samples (0.5 ms) after it.",
             "Window 220 puts ping 1's last range sample 3 output periods before sync 2, so the",
             "loss falls inside ping 1 as the specification defines a ping's span.",
             "Pings 1 and 2 are invalid, ping 3 is valid and compared."]
    flags = [(1, s, 0x01, 0x01) for s in range(4)] + [(2, s, 0x01, 0x01) for s in range(4)]
    return config, TONES, notes, {3: (0x00, 0xEF)}, flags


def dr2_reset(domain):
    def case():
        seed = {"dsp": 16, "link1": 17, "eth_rx": 18, "eth_tx": 19}[domain]
        config = base_case(seed, own_tables=(domain == "dsp"))
        config.events = [event(1, 4000, "reset", domain)]
        extra = []
        if domain == "dsp":
            notes = ["clk_dsp reset in ping 1. The testbench configures and enables again, and",
                     "the pings of the restarted run are compared (see the README). Every sector",
                     "has its own steering table."]
            expected = {p: 0x00 for p in (1, 2, 3)}
        elif domain == "link1":
            config.compare = [2, 3]
            notes = ["Board B's link domain is reset in ping 1. It relocks in ping 1 and rejoins",
                     "at sync 2, so ping 1 is invalid and pings 2 and 3 are intact."]
            expected = {2: (0x00, 0xEF), 3: 0x00}
            extra = [(1, s, 0x01, 0x01) for s in range(4)]
        elif domain == "eth_rx":
            notes = ["Receive MAC reset in ping 1. Beams are not affected, so pings 1 to 3 are intact."]
            expected = {p: 0x00 for p in (1, 2, 3)}
        else:
            config.compare = [2, 3]
            notes = ["Transmit MAC reset in ping 1. Packets of ping 1 are lost, so only pings 2",
                     "and 3 are intact."]
            expected = {2: 0x00, 3: 0x00}
        return (config, TONES, notes, expected, extra)
    case.__name__ = "dr2_reset_" + domain
    return case


def dr10_sync_during_load():
    config = base_case(20)
    config.events = [event(1, config.ping_samples - 60, "table_load_during_sync")]
    notes = ["A new steering table (beam b takes beam 63 - b) is loaded across sync 2 and",
             "committed for ping 3. Ping 2 keeps the old table and is flagged, ping 3 uses the new one."]
    return config, TONES, notes, {1: 0x00, 2: 0x08, 3: 0x00}


def dr7_tone_above_clip():
    config = base_case(21)
    config.shift[0] = 27
    tones = [(5e3, -40.0, 10362)] + TONES[1:]
    notes = ["Sector 0 tone at -10 dBFS, above the DDC clip level. Its DDC output saturates and",
             "shift 27 keeps the beams of the clipped samples inside 16 bits."]
    expected = {p: (0x00, 0xDF) for p in (1, 2, 3)}
    extra = [(p, 0, 0x20, 0x20) for p in (1, 2, 3)]
    return config, tones, notes, expected, extra


def backpressure_tx():
    config = base_case(22)
    config.events = [event(1, 2000, "backpressure", 1000), event(1, 6000, "backpressure", 4000),
                     event(2, 5000, "backpressure", 8000), event(3, 1000, "backpressure", 2500)]
    notes = ["The RGMII transmit path is held busy four times. No beam is lost."]
    return config, TONES, notes, {p: 0x00 for p in (1, 2, 3)}


def dr15_relock_after_sync():
    config = base_case(23)
    config.events = [event(1, 10800, "link_stop", 3, 3600)]
    notes = ["Board D stops 90 % through ping 1 and its clock returns 20 % into ping 2. The link",
             "rejoins at sync 3, so pings 1 and 2 are invalid and their beams have zeros for board D",
             "from the frame that the stop cuts off. Ping 3 is valid, because its filter history",
             "starts after sync 3 plus L."]
    return config, TONES, notes, {1: (0x01, 0xEF), 2: (0x01, 0xEF), 3: (0x00, 0xEF)}


def dr16_repeated_commit():
    config = base_case(24)
    config.events = [event(1, config.ping_samples - 1200, "repeated_commit"),
                     event(2, config.ping_samples - 300, "table_half_load"),
                     event(3, 600, "stale_commit")]
    notes = ["The mirrored table is committed for ping 2 shortly before sync 2. The reply is lost and",
             "the datagram is repeated after sync 2, so a second execution would be refused. Half of",
             "the plain table is written before sync 3 and never committed, and a late copy of the",
             "commit for ping 2 arrives in ping 3. Ping 3 keeps the mirrored table and is flagged."]
    return config, TONES, notes, {1: 0x00, 2: 0x00, 3: 0x08}


def dr17_settings_mid_ping():
    config = base_case(25)
    config.events = [event(1, 6000, "settings", 1, 70000, 46, 23)]
    notes = ["In mid-ping 1 the host writes TX_OFFSET[1] = 70,000 (t_int 22), BASE_LAG = 46 and",
             "SHIFT[1] = 23, and commits them for ping 3. Pings 1 and 2 use the old set, and ping 2",
             "is flagged steering kept because the spare set was written. Ping 3 uses the new set.",
             "The beams do not depend on the base lag unless a lag clamps, so the new base lag is",
             "chosen to clamp some lags of sector 3 (t_int 45) from ping 3 on."]
    return config, TONES, notes, {1: 0x00, 2: 0x08, 3: (0x00, 0xBF)}, [(3, 3, 0x40, 0x40)]


def dr2_reset_links():
    config = base_case(26, pings=7, compare=[2, 4, 6])
    config.events = [event(1, 4000, "reset", "link0"), event(3, 4000, "reset", "link2"),
                     event(5, 4000, "reset", "link3")]
    notes = ["Link domains of boards A, C and D are reset alone in pings 1, 3 and 5. Each reset",
             "makes its own ping invalid, and the ping after it is intact and compared."]
    extra = [(p, s, 0x01, 0x01) for p in (1, 3, 5) for s in range(4)]
    return config, TONES, notes, {p: (0x00, 0xEF) for p in (2, 4, 6)}, extra


def overflow_tx():
    config = base_case(27)
    config.events = [event(1, 4000, "overflow", 30000), event(2, 7000, "overflow", 90000)]
    notes = ["The RGMII transmit path is held busy for 240 us in ping 1 and 720 us in ping 2, longer",
             "than the 4 KB beam FIFO can cover, so whole packets are dropped. Every packet that",
             "arrives carries the model's beams."]
    return config, TONES, notes, {p: 0x00 for p in (1, 2, 3)}


def pps_time_stamps():
    config = base_case(20, pings=5)
    config.pps_period_us = 3000
    config.events = [event(1, 100, "pps_at_sync"), event(2, 3000, "pps_stop"), event(3, 6000, "pps_resume")]
    notes = ["PPS every 3 ms (scaled from 1 s). One PPS edge is moved into the clock of sync 2,",
             "the PPS stops in ping 2 and returns in ping 3, so sync 3 is stamped with ticks",
             "running on from the last edge and sync 4 with the count of the returned PPS."]
    return config, TONES, notes, {p: 0x00 for p in (1, 2, 3)}


def flash_program_readback():
    config = base_case(28, ping_period=200, window=100, pings=2, compare=[1])
    config.events = [event(1, 500, "flash_program", 71, 3)]
    notes = ["While ping 1 runs, the host erases the update image sector at 0x470000, programs",
             "three pages from the page buffer and reads each back, and the page after them",
             "reads erased."]
    return config, TONES, notes, {1: 0x00}


def flash_golden_erase_refused():
    config = base_case(29, ping_period=200, window=100, pings=2, compare=[1])
    config.events = [event(1, 500, "flash_golden", 63)]
    notes = ["An erase of the last golden image sector (0x3F0000) and a program of its last page",
             "are refused and counted, the flash sees neither, and the page reads back unchanged."]
    return config, TONES, notes, {1: 0x00}


def flash_reset_mid_program():
    config = base_case(30, ping_period=200, window=100, pings=2, compare=[1])
    config.events = [event(0, 500, "flash_program_start", 72), event(0, 500, "reset", "dsp"),
                     event(0, 2000, "flash_recover", 72)]
    notes = ["A clk_dsp reset in ping 0 cuts a page program to 0x480000 in its data, with a register",
             "access in the first cycle after the reset. In ping 0 of the restarted run the host waits",
             "for WIP to clear, programs the page again from the kept page buffer and reads it back."]
    return config, TONES, notes, {1: 0x00}


def health_readback():
    config = base_case(31, ping_period=200, window=100, pings=2, compare=[1])
    config.events = [event(0, 2000, "health"), event(0, 5000, "reset", "eth_tx"), event(1, 1000, "health")]
    notes = ["Temperature, PLL lock and the health counters are read before and after a loss of",
             "PLL B lock (a transmit reset) in ping 0, which is not compared."]
    return config, TONES, notes, {1: 0x00}
def phy_reset_pin():
    config = base_case(55, ping_period=200, window=100, pings=3, compare=[1, 2])
    config.phy_reset = (PHY_RESET_CLOCKS, PHY_RESET_WIDTH_US)
    config.events = [event(0, 2000, "reset", "dsp"), event(1, 4000, "pll_b_loss", 24),
                     event(1, 5000, "pll_b_loss", 200000)]
    notes = ["phy_reset_n is held low from power-up until 2^20 clk_dsp clocks after the first release",
             "of the clk_dsp reset, and the host waits for it before configuring. A clk_dsp reset in",
             "ping 0 and, in ping 1 of the restarted run, PLL B losses of 24 ns and 200 us with a beam",
             "packet on TXD and a register datagram on RXD must leave the pin high. The losses cost",
             "only the transmit domain's packets, so pings 1 and 2 are compared."]
    return config, TONES, notes, {1: 0x00, 2: 0x00}


def dr22_late_front_end():
    config = base_case(28, ping_period=304)
    config.late[1] = config.align_latency + 100
    notes = ["Board B's clean frames go out L + 100 sample periods late from power-up. Pings of",
             "12,160 samples, a multiple of 128, give the old ping's words the read index's",
             "tag, so only the full index tells them apart. Board B joins every ping, misses",
             "16 periods of reads and is restarted, so every ping is invalid with board B out",
             "and its samples are never used."]
    flags = [(0, s, 0x11, 0x7F) for s in range(4)]
    config.expect_links_out = [(p, 0x2) for p in range(config.pings)]
    return config, TONES, notes, {p: 0x11 for p in (1, 2, 3)}, flags


def dr23_missed_sync_marker():
    config = base_case(29)
    config.events = [event(1, 6000, "missed_marker", 2)]
    notes = ["Board C misses the marker of sync 2 and sends index P + q through ping 2 until",
             "sync 3. It is restarted after 16 periods of missing reads and rejoins at sync 3,",
             "so ping 2 is invalid with board C out and zero for every sample of ping 2.",
             "Pings 1 and 3 are intact."]
    flags = [(0, s, 0x00, 0x7F) for s in range(4)]
    config.expect_links_out = [(0, 0), (1, 0), (2, 0x4), (3, 0)]
    return config, TONES, notes, {1: 0x00, 2: 0x11, 3: 0x00}, flags
def dr29_stop_in_history():
    config = base_case(45)
    config.events = [event(1, 6000, "link_stop", 3, 2000),
                     event(2, 1997, "crc_error", 2, 0), event(2, 1997, "crc_error", 2, 1),
                     event(2, 2000, "link_stop", 2, 3000)]
    notes = ["Board D stops in the middle of ping 1 and board C in the middle of ping 2, each inside",
             "the filter history of every sector's range samples. Each board's samples are used up to",
             "the frame before the stop, which is lost on the line, and are zero from it until the",
             "board rejoins at the next sync. Board C's frame three samples before its stop fails",
             "on both lanes and is read after board C has left use, which must not end the reads",
             "of the two whole frames behind it."]
    return config, TONES, notes, {1: (0x01, 0xEF), 2: (0x01, 0xEF), 3: (0x00, 0xEF)}


def dr29_rejoin_after_stop():
    config = base_case(46)
    config.align_latency = 16
    config.events = [event(1, 3000, "link_stop", 1, 1), event(1, 10490, "crc_error", 0, 1),
                     event(1, 10500, "link_stop", 0, 1480)]
    notes = ["L = 16. Board B stops for one sample period in ping 1, so its frames return and are",
             "written again while its last samples are still being read. Board A stops inside the",
             "filter history of ping 1's last range samples with a failed lane 1 frame ten samples",
             "earlier, and its clock returns 20 sample periods before sync 2. Both boards rejoin",
             "at sync 2, so ping 1 is invalid and pings 2 and 3 are intact."]
    return config, TONES, notes, {1: (0x01, 0xEF), 2: (0x00, 0xEF), 3: 0x00}


def link_stop_after_sync():
    config = base_case(47)
    config.events = [event(2, 4, "link_stop", 1, 2000)]
    notes = ["Board B stops four samples after sync 2, while the bus still carries the last L samples",
             "of ping 1 from frames received whole before the stop. Those samples are used, ping 1 is",
             "valid and intact, ping 2 is invalid with board B zero from the frame cut off, and board B",
             "rejoins at sync 3."]
    return config, TONES, notes, {1: 0x00, 2: (0x01, 0xEF), 3: (0x00, 0xEF)}


def link_restart_before_sync():
    config = base_case(48)
    config.events = [event(1, 7000, "link_stop", 2, 4984)]
    notes = ["Board C stops inside the filter history of ping 1 and its clock returns exactly 16 sample",
             "periods before sync 2, the least time after which a board rejoins at that sync. Ping 1",
             "is invalid with board C zero from the frame cut off, and pings 2 and 3 are intact."]
    return config, TONES, notes, {1: (0x01, 0xEF), 2: (0x00, 0xEF), 3: 0x00}


# LINK INDEX AND LOCK CASES
# Two pings of 200 output periods with a window of 100. Faults that take a board out of use fall
# in ping 0, whose flags are checked but whose beams are not compared, and the board must be back
# in use for ping 1. The link counters of every faulted board are the model's (expect_counter).

def link_index_after_start():
    config = base_case(55, ping_period=200, window=100, pings=2, compare=[1])
    config.events = [event(0, 2000, "link_stop", 0, 30), event(0, 2030, "wrong_index", 0, 0, 2030 + 0x105),
                     event(0, 3000, "link_stop", 1, 30), event(0, 3030, "bit_flip", 1, 0, 2, 2),
                     event(0, 4000, "link_stop", 2, 30), event(0, 4030, "code_error", 2, 0, 2, "invalid")]
    notes = ["Boards A, B and C stop for 30 sample periods in ping 0 while their front ends count on.",
             "In the first lane 0 frame after the clock returns, the index is off by 0x105 with a good",
             "CRC (A), has bit 2 of its low byte flipped (B) or has an invalid code in its low byte (C).",
             "None of these is a multiple of 32 away from the true index. Each link locks one frame",
             "later than a clean one and rejoins at sync 1, so ping 1 is valid."]
    flags = [(0, s, 0x01, 0x01) for s in range(4)]
    config.expect_links_out = [(1, 0)]
    return config, TONES, notes, {1: (0x00, 0xEF)}, flags


def link_stop_during_start():
    config = base_case(56, ping_period=200, window=100, pings=2, compare=[1])
    config.events = [event(0, 2000, "clock_stop", 2, 0, 2400, 300, 2400),
                     event(0, 3000, "clock_stop", 0, 70, 800, 25, 800),
                     event(0, 4000, "clock_stop", 3, 70, 800, 575, 800),
                     event(0, 5000, "restart_stop", 1, 220, 2400)]
    notes = ["Board C's forwarded clock stops for 2,400 clk_dsp clocks, runs for 300 and stops for",
             "2,400 more. Boards A and D stop for 800 clocks from 70 clocks into a frame, run for 25",
             "and 575 clocks, the ends of the run times that left a link unlocked, and stop for 800",
             "more. The host restarts board B, whose clock stops for 2,400 clocks from 220 clocks",
             "after its link reset asserts. Every second stop comes while the link waits for lock.",
             "Each board locks after its clock's last return and rejoins at sync 1."]
    flags = [(0, s, 0x01, 0x01) for s in range(4)]
    config.expect_links_out = [(1, 0)]
    return config, TONES, notes, {1: (0x00, 0xEF)}, flags


def link_index_at_sync():
    config = base_case(57, ping_period=200, window=100, pings=2, compare=[1])
    config.events = [event(1, 0, "wrong_index", 0, 0, 0x2345), event(1, 0, "bit_flip", 1, 0, 2, 4)]
    notes = ["At sync 1, board A's lane 0 frame of index 0 carries index 0x2345 with a good CRC, and",
             "board B's has bit 4 of its low index byte flipped, so its CRC fails too. Each costs",
             "that frame only, and the next frame, index 1, is taken. Ping 1 is valid with samples",
             "missing."]
    config.expect_links_out = [(1, 0)]
    return config, TONES, notes, {1: 0x10}


def link_zero_mid_ping():
    config = base_case(58, ping_period=200, window=100, pings=2, compare=[1])
    config.events = [event(1, 224, "code_error", 3, 0, 2, "invalid"), event(1, 2048, "bit_flip", 2, 0, 1, 3),
                     event(1, 3200, "wrong_index", 1, 0, 0)]
    notes = ["In ping 1, board D's lane 0 frame 224 has an invalid code in its low index byte, which",
             "decodes as 0x00, board C's frame 2,048 has bit 3 of its high index byte flipped, so it",
             "reads 0 with a failing CRC, and board B's frame 3,200 carries index 0 with a good CRC.",
             "Each costs that frame only, and ping 1 is valid with samples missing."]
    config.expect_links_out = [(1, 0)]
    return config, TONES, notes, {1: 0x10}


def link_count_kept_through_reset():
    config = base_case(59, ping_period=200, window=100, pings=2, compare=[1])
    config.events = [event(0, 1500, "reset", "dsp", 60)]
    notes = ["reset_n is held low for 60 clocks in ping 0. The front ends keep their lock and count",
             "through the stop of the sample clock, with flag bit 0 set, so at the first sync of the",
             "restarted run each index goes to 0 from a count that is not a multiple of 32. Every",
             "board is in use from that sync plus L, and ping 0 of the restarted run is valid."]
    flags = [(0, s, 0x00, 0x7F) for s in range(4)]
    config.expect_links_out = [(0, 0), (1, 0)]
    return config, TONES, notes, {1: 0x00}, flags


def link_count_jump():
    config = base_case(60, ping_period=200, window=100, pings=2, compare=[1])
    config.events = [event(0, 3000, "count_jump", 2, 7)]
    notes = ["In ping 0 board C's index jumps by 7 and counts on from there. The link refuses five",
             "frames on each lane, loses lock and relocks in ping 0. At sync 1 its index goes to 0",
             "from 7,006, and board C rejoins there, so ping 1 is valid."]
    flags = [(0, s, 0x01, 0x01) for s in range(4)]
    config.expect_links_out = [(1, 0)]
    return config, TONES, notes, {1: (0x00, 0xEF)}, flags


def link_lock_weight():
    config = base_case(61, ping_period=200, window=100, pings=2, compare=[1])
    config.events = [event(0, 2000, "code_error", 3, 0, 5, "invalid"), event(0, 2010, "code_error", 3, 0, 8, "invalid"),
                     event(0, 2020, "code_error", 3, 0, 11, "invalid"), event(0, 2030, "code_error", 3, 0, 14, "invalid"),
                     event(0, 2040, "code_error", 3, 0, 17, "invalid"),
                     event(1, 41, "bit_flip", 1, 1, 2, 0), event(1, 61, "bit_flip", 1, 1, 2, 0),
                     event(1, 81, "bit_flip", 1, 1, 2, 0),
                     event(1, 4000, "code_error", 0, 0, 9, "invalid"), event(1, 4020, "code_error", 0, 0, 14, "K28.0"),
                     event(1, 4040, "code_error", 0, 0, 21, "invalid"),
                     event(1, 4500, "code_error", 3, 0, 6, "invalid"), event(1, 4510, "code_error", 3, 0, 27, "K28.0"),
                     event(1, 4520, "bit_flip", 3, 0, 12, 3), event(1, 4530, "crc_error", 3, 0),
                     event(1, 5001, "code_error", 2, 0, 2, "invalid"), event(1, 5030, "code_error", 2, 0, 1, "invalid")]
    notes = ["In ping 1, three lane 0 frames of board A within 64 carry an invalid code or K28.0 in a",
             "sample character, board B's lane 1 frames 41, 61 and 81 have bit 0 of the low index byte",
             "flipped, board C has two frames with an invalid code in an index character, and board D",
             "has four bad frames of four kinds. Each bad frame counts once in the lock rule, so every",
             "board stays in use with those frames missing. In ping 0 board D's fifth bad frame within",
             "64 loses lock, and board D rejoins at sync 1."]
    flags = [(0, s, 0x01, 0x01) for s in range(4)]
    config.expect_links_out = [(1, 0)]
    return config, TONES, notes, {1: 0x10}, flags


def link_zero_after_sync():
    config = base_case(62, ping_period=200, window=100, pings=2, compare=[1])
    config.events = [event(0, 1, "bit_flip", 0, 0, 2, 0), event(0, 1, "wrong_index", 3, 1, 0),
                     event(1, 1, "bit_flip", 1, 0, 2, 0), event(1, 1, "wrong_index", 2, 1, 0)]
    notes = ["The frame of index 1 reads 0, one frame after a sync. In ping 1 board B's lane 0 frame has",
             "bit 0 of its low index byte flipped, so its CRC fails too, and board C's lane 1 frame is",
             "sent with index 0 and a good CRC. Boards A (flipped, lane 0) and D (index 0, lane 1) do",
             "the same in ping 0, which they join at sync 0. Each costs its own frame only, the unread",
             "frame of index 0 in slot 0 is still used, and both pings are valid with samples missing."]
    flags = [(0, s, 0x10, 0x7F) for s in range(4)]
    config.expect_links_out = [(0, 0), (1, 0)]
    return config, TONES, notes, {1: 0x10}, flags


def link_refused_pair_at_sync():
    config = base_case(63, ping_period=200, window=100, pings=2, compare=[1])
    last = config.ping_samples - 1
    config.events = [event(0, last, "bit_flip", 1, 0, 2, 4), event(1, 0, "bit_flip", 1, 0, 2, 4),
                     event(0, last, "wrong_index", 2, 1, last + 0x105), event(1, 0, "wrong_index", 2, 1, 0x105)]
    notes = ["Two refused frames in a row across sync 1. Board B's lane 0 frames 7,999 of ping 0 and 0 of",
             "ping 1 have bit 4 of the low index byte flipped (0 reads 16) and fail their CRC, and board",
             "C's lane 1 frames at the same points carry their index plus 0x105 with a good CRC. Frame 1",
             "of ping 1 must still be taken as the new ping's, so each board loses only the two frames,",
             "stays in use and both pings are valid. Frame 7,999 is read after ping 0's last beam, so",
             "it flags neither ping."]
    flags = [(0, s, 0x00, 0x7F) for s in range(4)]
    config.expect_links_out = [(0, 0), (1, 0)]
    return config, TONES, notes, {1: 0x10}, flags


def link_zero_off_multiple():
    config = base_case(64, ping_period=200, window=100, pings=2, compare=[1])
    config.events = [event(1, 2, "bit_flip", 1, 0, 2, 1), event(1, 37, "wrong_index", 2, 1, 0)]
    notes = ["In ping 1 board B's lane 0 frame 2 has bit 1 of its low index byte flipped, so it reads 0",
             "with a failing CRC, and board C's lane 1 frame 37 carries index 0 with a good CRC. Each 0",
             "arrives while slot 0 still holds an unread frame (index 0 and 32), which is still used.",
             "Each board loses exactly one frame, and ping 1 is valid with samples missing."]
    config.expect_links_out = [(1, 0)]
    return config, TONES, notes, {1: 0x10}


def link_bad_zeros_weight():
    config = base_case(65, ping_period=200, window=100, pings=2, compare=[1])
    config.events = [event(1, 16, "bit_flip", 1, 0, 2, 4), event(1, 32, "bit_flip", 1, 0, 2, 5),
                     event(1, 64, "bit_flip", 1, 0, 2, 6)]
    notes = ["In ping 1 board B's lane 0 frames 16, 32 and 64 have bit 4, 5 and 6 of the low index byte",
             "flipped, so each reads 0 and fails its CRC. Each bad frame weighs once in the lock rule,",
             "so the three keep lock, each costs its own frame, and ping 1 is valid with samples",
             "missing."]
    config.expect_links_out = [(1, 0)]
    return config, TONES, notes, {1: 0x10}


def link_zero_before_first_sync():
    config = base_case(66, ping_period=36, window=5, pings=2, compare=[1])
    config.base_lag = 4
    config.tx_offset = [0, 1000, 2000, 3000]
    config.events = [event(0, -1, "wrong_index", 1, 0, 0), event(0, -1, "wrong_index", 2, 1, 0),
                     event(0, 600, "clock_stop", 3, 0, 2480), event(1, -1, "wrong_index", 3, 0, 0)]
    notes = ["Pings of 36 output periods (1,440 samples), which a base lag of 4 and a window of 5 fill",
             "exactly with the transmit lead of 24. Transmit offsets of 0 to 3,000 ticks keep every",
             "ring lag unclamped at that base lag.",
             "Every board is locked and waits for sync 0. In the frame just before it, board B's lane 0",
             "and board C's lane 1 carry index 0 with a good CRC while the front ends still send their",
             "free count. Board D's forwarded clock stops for 31 sample periods in ping 0, and once D",
             "has locked again its lane 0 frame just before sync 1 carries index 0 with a good CRC.",
             "Each wrong 0 counts one index error and costs nothing else, so B and C join at sync 0,",
             "D rejoins at sync 1 and ping 1 is valid with all four boards."]
    flags = [(0, s, 0x01, 0x01) for s in range(4)]
    config.expect_links_out = [(0, 0x8), (1, 0)]
    return config, TONES, notes, {1: (0x00, 0xEF)}, flags


# RESEND CASES
# Ping 2's window runs from front-end index 3,120 (output period 78) to 11,120, and the slot of
# ping 1 is claimed at sync 3. A resend entry's outcome is fixed where the line rate or the
# slowest resend rate settles it, and left to the interface's rules otherwise. A sixth value
# in the returned tuple overrides outcomes, keyed by (datagram, entry).

def dr3_resend_overtaken():
    config = base_case(30)
    config.events = [resend(2, 11100, *[whole_sector(1, s) for s in range(4)])]
    notes = ["Four entries for the whole of ping 1, sent 0.75 ms before sync 3. Their own packets keep",
             "the transmit path busy, so at sync 3 the second entry at the latest is still running and",
             "the claim stops it. The stopped entries send whole packets of ping 1 only."]
    return config, TONES, notes, {p: 0x00 for p in (1, 2, 3)}


def dr3_resend_after_claim():
    config = base_case(31)
    config.events = [resend(3, 60, whole_sector(1, 0), whole_sector(2, 0))]
    notes = ["In the output period after sync 3, before ping 3's first range sample, one entry for",
             "ping 1, whose slot sync 3 has claimed, and one for ping 2."]
    return config, TONES, notes, {p: 0x00 for p in (1, 2, 3)}


def dr18_resend_header_from_slot():
    config = base_case(32)
    config.events = [event(2, 200, "link_stop", 2, 3000),
                     resend(2, 6000, (1, 0, 0, 50))]
    notes = ["Board C stops early in ping 2, which makes ping 2 invalid with board C out of use. A",
             "resend of ping 1 during ping 2 must carry ping 1's own flags, links-out mask and PPS",
             "stamp. The stop falls before the filter history of every sector's first range sample."]
    return config, TONES, notes, {1: 0x00, 2: (0x01, 0xEF), 3: (0x00, 0xEF)}


def dr18_resend_header_latched():
    config = base_case(33)
    config.events = [event(1, 300, "link_stop", 1, 400),
                     resend(2, 11100, *[whole_sector(1, s) for s in range(4)])]
    notes = ["Board B stops early in ping 1 and rejoins at sync 2, so ping 1 is invalid with board B",
             "out of use. A resend of all of ping 1 runs across sync 3, which claims ping 1's slot.",
             "Packets read before the claim but sent after it must carry ping 1's invalid flag,",
             "links-out mask and PPS stamp, never the clear header of ping 3."]
    return config, TONES, notes, {1: (0x01, 0xEF), 2: (0x00, 0xEF), 3: 0x00}


def pingstore_end_after_packets():
    config = base_case(34)
    config.events = [resend(2, 6000, (2, 1, 65, 5))]
    notes = ["During ping 2, at output period 150, one entry for the last packet of sector 1 that",
             "is surely written (range samples 65 to 69), while live packets keep the line busy."]
    return config, TONES, notes, {p: 0x00 for p in (1, 2, 3)}


def pingstore_repeated_resend():
    config = base_case(35)
    config.events = [resend(2, 2000, (1, 2, 0, 20)), event(2, 2000, "resend_repeat")]
    notes = ["A resend datagram for ping 1 and, once its reply is in and before any other datagram,",
             "the same datagram again with the same sequence number. Only one set of packets and one",
             "end answer may follow."]
    return config, TONES, notes, {p: 0x00 for p in (1, 2, 3)}


def pingstore_span_past_window():
    config = base_case(36)
    config.events = [resend(2, 6000, (2, 0, 195, 10)), resend(2, 11600, (2, 0, 195, 10)),
                     resend(2, 11700, (2, 0, 195, 5))]
    notes = ["An entry for range samples 195 to 204 of ping 2 is refused with status 6 while ping 2",
             "is written and with status 8 once it has ended. A valid entry after them is served."]
    return config, TONES, notes, {p: 0x00 for p in (1, 2, 3)}


def pingstore_stop_with_reads_in_flight():
    config = base_case(37)
    config.events = [resend(2, 11700, whole_sector(1, 0), (2, 1, 0, 20))]
    notes = ["Two entries sent 0.25 ms before sync 3. Sync 3 stops the first inside its span, and",
             "the second must then carry ping 2's range samples 0 to 19 and nothing of the first."]
    return config, TONES, notes, {p: 0x00 for p in (1, 2, 3)}


def pingstore_writer_never_waits():
    config = base_case(38)
    config.events = [resend(2, 11700, *[whole_sector(1, s) for s in range(3)]),
                     resend(3, 11300, whole_sector(3, 3))]
    notes = ["Three entries for ping 1 are running or queued at sync 3 and all stop. Ping 3's live",
             "beams and a later resend of ping 3 must both equal the model, so the writer never",
             "waited for the stopped resends."]
    return config, TONES, notes, {p: 0x00 for p in (1, 2, 3)}


def pingstore_queue_full():
    config = base_case(39)
    config.events = [resend(2, 1000, *[whole_sector(1, s) for s in (0, 1, 2, 3, 0)])]
    notes = ["Five entries in one datagram. The fifth finds four accepted entries and is refused."]
    return config, TONES, notes, {p: 0x00 for p in (1, 2, 3)}


def pingstore_ping_not_held():
    config = base_case(40)
    config.events = [resend(3, 3000, (1, 0, 0, 200), (0, 0, 0, 5), (4, 0, 0, 5), (2, 0, 3, 5),
                            (2, 0, 0, 0), (2, 0, 16380, 5), (2, 0, 0, 10))]
    notes = ["During ping 3, entries for ping 1 (claimed at sync 3), ping 0 and ping 4 are refused",
             "as not held, two malformed entries for ping 2 are refused, and one that ends past range",
             "sample 16,384 gets status 8. The last entry, for ping 2, is served."]
    return config, TONES, notes, {p: 0x00 for p in (1, 2, 3)}


def resend_past_stored_range():
    config = base_case(49)
    config.events = [resend(2, 6000, (1, 0, 200, 5), (1, 1, 195, 10), (2, 0, 100, 5), (2, 2, 0, 16385),
                            (1, 3, 16380, 5), (0, 0, 16380, 5), (0, 0, 0, 5), (1, 0, 7, 5), (1, 0, 10, 0),
                            (3, 0, 16381, 5), (1, 0, 0, 16384), (1, 2, 195, 5))]
    notes = ["During ping 2, at output period 150, one datagram with an entry for each refusal. Spans",
             "past the window of complete ping 1 get status 8, a span past the mark of ping 2, which",
             "is being written, gets status 6, and spans ending past range sample 16,384 get status 8",
             "with the slot word of ping 1 or 2, or 0 for ping 0, which is not held. An entry for",
             "ping 0 inside the range gets status 5. A first range sample that is not a multiple of 5",
             "and a count of 0 get status 4, the former also with a span past 16,384. A span that",
             "ends at exactly 16,384 is past ping 1's window (status 8). The last entry, the last",
             "packet of ping 1 sector 2, is served."]
    return config, TONES, notes, {p: 0x00 for p in (1, 2, 3)}


def dr28_late_retransmission():
    config = base_case(50)
    config.events = [resend(2, 2000, (1, 2, 0, 20)), event(2, 2000, "resend_late_repeat", "read")]
    notes = ["Resend datagram N for ping 1, then a read of ID with N + 1, then N again. N is a",
             "repeat whose reply is no longer stored, so it gets status 6 and sends no second set of",
             "packets or end answer. N + 1 again gets its stored reply byte for byte."]
    return config, TONES, notes, {p: 0x00 for p in (1, 2, 3)}


def dr28_poll_between():
    config = base_case(51)
    config.events = [resend(2, 2000, (1, 1, 50, 25)), event(2, 2000, "resend_late_repeat", "poll")]
    notes = ["Resend datagram N for ping 1, a status poll N + 1, then N again, which gets status 6.",
             "The packets and the end answer of N come once only."]
    return config, TONES, notes, {p: 0x00 for p in (1, 2, 3)}


def dr28_two_hosts():
    config = base_case(52)
    config.events = [resend(2, 2000, (1, 3, 100, 20)), event(2, 2000, "two_hosts")]
    notes = ["Host A's resend N, host B's status poll M, then A's N again, which gets status 6",
             "because the stored reply is B's. B's M again gets its stored reply byte for byte, and",
             "A's N + 1 is executed. Host B differs from host A only in its UDP port."]
    return config, TONES, notes, {p: 0x00 for p in (1, 2, 3)}


def dr28_host_table_eviction():
    config = base_case(53)
    config.events = [event(2, 2000, "host_table_eviction")]
    notes = ["Host A's read N, then a read from each of four other hosts (another port, IP address,",
             "MAC address, and all three), so the table of four pushes A out and A's N again is",
             "executed. A's N - 1,023 is then a repeat (status 6) and N - 1,024 is executed, as",
             "for a host that restarted its numbering."]
    return config, TONES, notes, {p: 0x00 for p in (1, 2, 3)}


def window_limit():
    config = base_case(54)
    config.events = [event(1, 6000, "window_limit")]
    notes = ["In mid-ping 1, WINDOW = 16,384 is accepted and read back, 16,385 is refused with status 4",
             "and leaves 16,384, the case's window of 200 is written, and 65,535 is refused and leaves",
             "200. The set is committed for ping 3, so ping 2 is flagged steering kept and ping 3 runs",
             "with the window of 200."]
    return config, TONES, notes, {1: 0x00, 2: 0x08, 3: 0x00}


def resend_against_live_full_rate():
    config = base_case(41)
    config.events = [resend(2, 3000, *[whole_sector(1, s) for s in range(4)])]
    notes = ["The whole of ping 1, 160 packets, resent while ping 2's live beams run at full rate.",
             "The resends keep the transmit path busy themselves. No live packet may be lost and",
             "every live and resend sequence number must be accounted for."]
    return config, TONES, notes, {p: 0x00 for p in (1, 2, 3)}


def resend_reset(domain):
    def case():
        seed = {"dsp": 42, "eth_rx": 43, "eth_tx": 44}[domain]
        config = base_case(seed)
        config.events = [resend(2, 3000, whole_sector(1, 0), whole_sector(1, 1)),
                         event(2, 3300, "reset", domain)]
        outcomes = {}
        if domain == "dsp":
            config.events.append(resend(2, 3000, (1, 2, 0, 50)))
            notes = ["clk_dsp reset 0.25 ms into a resend of ping 1. The slots and the queue are",
                     "cleared, so the entries get no end answer. The restarted run serves a new",
                     "resend from 0 of its resend counter."]
            outcomes = {(0, 0): "none", (0, 1): "none"}
        elif domain == "eth_rx":
            notes = ["Receive MAC reset 0.25 ms into a resend of ping 1. The resend is not touched."]
        else:
            config.compare = [1, 3]
            notes = ["Transmit MAC reset 0.25 ms into a resend of ping 1. Resent packets queued or on",
                     "the line are lost and counted, and the rest of the resend goes on. Live packets",
                     "of ping 2 are lost too, so ping 2 is not compared."]
            outcomes = {(0, 0): "any", (0, 1): "any"}
        return config, TONES, notes, {p: 0x00 for p in config.compare}, [], outcomes
    case.__name__ = "resend_reset_" + domain
    return case


CASES = [smoke, dr1_period_300, dr1_period_292, dr6_crc_errors, dr4_loss_before_sync,
         dr2_reset("dsp"), dr2_reset("link1"), dr2_reset("eth_rx"), dr2_reset("eth_tx"),
         dr10_sync_during_load, dr7_tone_above_clip, backpressure_tx, dr15_relock_after_sync,
         dr16_repeated_commit, dr17_settings_mid_ping, dr2_reset_links, overflow_tx,
         pps_time_stamps, flash_program_readback, flash_golden_erase_refused, flash_reset_mid_program,
         health_readback, phy_reset_pin, dr22_late_front_end, dr23_missed_sync_marker, dr29_stop_in_history,
         dr29_rejoin_after_stop, link_stop_after_sync, link_restart_before_sync,
         link_index_after_start, link_stop_during_start, link_index_at_sync, link_zero_mid_ping,
         link_count_kept_through_reset, link_count_jump, link_lock_weight,
         link_zero_after_sync, link_refused_pair_at_sync, link_zero_off_multiple, link_bad_zeros_weight,
         link_zero_before_first_sync,
         dr3_resend_overtaken, dr3_resend_after_claim, dr18_resend_header_from_slot,
         dr18_resend_header_latched, pingstore_end_after_packets, pingstore_repeated_resend,
         pingstore_span_past_window, pingstore_stop_with_reads_in_flight,
         pingstore_writer_never_waits, pingstore_queue_full, pingstore_ping_not_held,
         resend_past_stored_range, dr28_late_retransmission, dr28_poll_between, dr28_two_hosts,
         dr28_host_table_eviction, window_limit,
         resend_against_live_full_rate, resend_reset("dsp"), resend_reset("eth_rx"),
         resend_reset("eth_tx")]


def resend_expectations(case, config, overrides):
    """expect_entry lines for every resend entry, from the ping store model."""
    lines = []
    datagram = 0
    for event in config.events:
        if event.kind != "resend":
            continue
        results = pingstore.datagram_results(config, event.args, event.ping, event.index)
        ahead = 0
        for index, (entry, result) in enumerate(zip(event.args, results)):
            outcome = "none"
            if result.status == pingstore.ACCEPTED:
                if entry.ping not in config.compare:
                    raise RuntimeError("%s: resent ping %d is not compared" % (case.__name__, entry.ping))
                settled = pingstore.expected_outcome(config, event.ping, event.index, ahead, entry)
                outcome = {pingstore.DONE: "done", pingstore.STOPPED: "stopped", None: "any"}[settled]
                ahead += len(entry.packets())
            outcome = overrides.get((datagram, index), outcome)
            lines.append((datagram, index, result.status, result.state, result.mark_low,
                          result.mark_high, outcome))
        datagram += 1
    return lines


def build(case, out_root):
    made = case()
    config, tones, notes, expected = made[:4]
    extra = made[4] if len(made) > 4 else []
    config.expect_entries = resend_expectations(case, config, made[5] if len(made) > 5 else {})
    table = tone_table(tones, config.table_period)
    config.expect_counters = system.link_expectations(config, table)
    results = system.run_case(config, table)

    flags = []
    clamps_expected = {(p, s) for p, s, v, m in extra if v & m & 0x40}
    for ping in config.compare:
        result = results[ping]
        for sector in range(system.SECTORS):
            if bool(result.lag_clamps[sector]) != ((ping, sector) in clamps_expected):
                raise RuntimeError("%s: ping %d sector %d clamps %d ring lags" % (
                    case.__name__, ping, sector, result.lag_clamps[sector]))
        value, mask = expected[ping] if isinstance(expected[ping], tuple) else (expected[ping], 0xFF)
        for sector in range(system.SECTORS):
            sector_value = value | (0x80 if result.last_packet_saturated[sector] else 0)
            flags.append((ping, sector, sector_value, mask))
        if mask & 0x20 and any(result.ddc_saturations):
            raise RuntimeError("%s: ping %d saturates the DDC" % (case.__name__, ping))
    for ping, sector, value, mask in extra:
        if mask & 0x20 and value & 0x20 and ping in results and not results[ping].ddc_saturations[sector]:
            raise RuntimeError("%s: ping %d sector %d does not saturate" % (case.__name__, ping, sector))
    merged = {}
    for ping, sector, value, mask in flags + extra:
        old_value, old_mask = merged.get((ping, sector), (0, 0))
        if (old_value ^ value) & old_mask & mask:
            raise RuntimeError("%s: conflicting flags for ping %d sector %d" % (case.__name__, ping, sector))
        merged[(ping, sector)] = ((old_value & ~mask) | (value & mask), old_mask | mask)
    config.expect_flags = [(p, s, v, m) for (p, s), (v, m) in sorted(merged.items())]

    folder = out_root / case.__name__
    folder.mkdir(parents=True, exist_ok=True)
    comments = ["Generated by %s; do not edit." % COMMAND] + notes
    (folder / "config.txt").write_text(system.format_config(config, comments))
    system.write_stimulus(folder / "stimulus.bin", table)
    system.write_expected(folder / "expected.bin", config, results)

    check = system.parse_config((folder / "config.txt").read_text())
    if system.format_config(check, comments) != system.format_config(config, comments):
        raise RuntimeError("%s: config.txt does not read back" % case.__name__)
    peak = max(int(np.abs(np.stack([r.beam16_i, r.beam16_q])).max()) for r in results.values())
    print("%-24s pings %s, peak beam %d, DDC saturations %s" % (
        case.__name__, config.compare, peak,
        [sum(r.ddc_saturations[s] for r in results.values()) for s in range(4)]))
    for line in config.expect_entries:
        print("    resend datagram %d entry %d: status %d, state %d, mark %d to %d, %s" % line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(HERE))
    parser.add_argument("cases", nargs="*", help="case names, default all")
    args = parser.parse_args()
    chosen = [c for c in CASES if not args.cases or c.__name__ in args.cases]
    for case in chosen:
        build(case, Path(args.out))


if __name__ == "__main__":
    main()
