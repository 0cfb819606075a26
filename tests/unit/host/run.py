#!/usr/bin/env python3

import argparse
import os
import random
import re
import shutil
import struct
import subprocess
import sys
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
RTL = sorted((ROOT / "rtl" / "host").glob("*.v")) + sorted((ROOT / "rtl" / "pingstore").glob("*.v"))
COMMON = [ROOT / "rtl" / "common" / "reset_sync.v"]
BENCH = ROOT / "tests" / "unit" / "host" / "tb_host_path.v"
STRUCTURE = ROOT / "tests" / "unit" / "host" / "structure.py"
SOURCES = list(RTL)                     # the RTL under test, --rtl replaces it

sys.path.insert(0, str(ROOT / "model"))
try:
    from mbes_model import packets as model_packets
    MODEL_ERROR = None
except Exception as error:  # reported as a failed check, never skipped
    model_packets = None
    MODEL_ERROR = "%s: %s" % (type(error).__name__, error)

# REGISTER MAP

ID, VERSION, CONTROL, STATUS, PING_NUMBER, COMMIT, ALIGN_LATENCY = range(7)
LINK_DELAY = 0x08
PING_PERIOD, WINDOW, TX_LEAD, BASE_LAG = 0x10, 0x11, 0x12, 0x13
TX_OFFSET, SHIFT = 0x14, 0x18
LINK_COUNTERS, DDC_SATURATIONS, LAG_CLAMPS, REQUANT_SATURATIONS = 0x30, 0x50, 0x54, 0x58
DEST_MAC_HIGH, DEST_MAC_LOW, DEST_IP, DEST_PORT = 0x60, 0x61, 0x62, 0x63
DEVICE_MAC_HIGH, DEVICE_MAC_LOW, DEVICE_IP = 0x64, 0x65, 0x66
TX_PACKETS, TX_DROPPED, RX_DATAGRAMS, RX_FCS_ERRORS, RX_DROPPED = 0x70, 0x71, 0x72, 0x73, 0x74
TX_LOST = 0x75
PPS_SECONDS = 0x78
TABLE = 0x1000

WRITE, READ, RESEND = 1, 2, 3

# The parts of host_path take rst through their own synchronizers and leave reset this many edges after it
RESET_LATENCY = 3
UNMAPPED_DATA = 0xDEADBEEF
REPEAT_STATUS = 6

# Values that the testbench drives on the read-only inputs
LINK_LOCKED, LINK_IN_USE, PLL_LOCKED = 0b1011, 0b0011, 0b01


def reset_values():
    """Every mapped register after reset, from the interface document and the testbench inputs."""
    values = {
        ID: 0x4D424553, VERSION: 0x00010000, CONTROL: 0,
        STATUS: LINK_LOCKED | LINK_IN_USE << 4 | PLL_LOCKED << 9,
        PING_NUMBER: 0, COMMIT: 0, ALIGN_LATENCY: 8,
        PING_PERIOD: 14400, WINDOW: 14000, TX_LEAD: 24, BASE_LAG: 52,
        DEST_MAC_HIGH: 0xFFFF, DEST_MAC_LOW: 0xFFFFFFFF, DEST_IP: 0xC0A80164, DEST_PORT: 0x4D42,
        DEVICE_MAC_HIGH: 0x0250, DEVICE_MAC_LOW: 0xC2000001, DEVICE_IP: 0xC0A80110,
        TX_PACKETS: 0, TX_DROPPED: 0, RX_DATAGRAMS: 0,
        RX_FCS_ERRORS: 0xAA000001, RX_DROPPED: 0xBB000002, TX_LOST: 0xCC000003, PPS_SECONDS: 0,
    }
    for k in range(4):
        values[LINK_DELAY + k] = 0x1A1A
        values[TX_OFFSET + k] = 0
        values[SHIFT + k] = 20
        for j, base in enumerate((0x11000000, 0x22000000, 0x33000000, 0x44000000, 0x55000000)):
            values[LINK_COUNTERS + 8 * k + j] = base + k
        values[LINK_COUNTERS + 8 * k + 5] = 0x6600 + k
        values[DDC_SATURATIONS + k] = 0x77000000 + k
        values[LAG_CLAMPS + k] = 0x88000000 + k
        values[REQUANT_SATURATIONS + k] = 0x99000000 + k
    return values


# DATAGRAMS

HOST_A = (0x020000000A01, 0xC0A80102, 40000)
HOST_B = (0x020000000B02, 0xC0A80103, 40001)
HOST_C = (0x020000000D03, 0xC0A80104, 40002)
CONTROL_PORT = 0x4D43


def frame(host, payload):
    mac, ip, port = host
    return mac.to_bytes(6, "big") + ip.to_bytes(4, "big") + port.to_bytes(2, "big") + payload


def control(host, opcode, sequence, entries, count=None, magic=0x4D43, extra=b""):
    count = len(entries) if count is None else count
    payload = struct.pack(">HBBI", magic, opcode, count, sequence)
    for address, data in entries:
        payload += struct.pack(">II", address, data)
    return frame(host, payload + extra)


def writes(host, sequence, pairs):
    return control(host, WRITE, sequence, pairs)


def reads(host, sequence, addresses):
    return control(host, READ, sequence, [(address, 0) for address in addresses])


class Reply:
    def __init__(self, cycle, data):
        data = bytes(data)
        self.cycle = cycle
        self.raw = data
        self.mac = int.from_bytes(data[0:6], "big")
        self.ip = int.from_bytes(data[6:10], "big")
        self.port, self.source_port = struct.unpack(">HH", data[10:14])
        payload = data[14:]
        self.payload = bytes(payload)
        self.header = bytes(payload[:8])
        self.status = payload[8] if len(payload) > 8 else None
        self.entries = []
        for offset in range(9, len(payload) - 4, 5):
            self.entries.append((payload[offset], int.from_bytes(payload[offset + 1:offset + 5], "big")))
        self.tail = len(payload) - 9 - 5 * len(self.entries) if len(payload) >= 9 else None

    def destination(self):
        return (self.mac, self.ip, self.port)


# SIMULATION

class Scenario:
    def __init__(self, name, end, reply_stall=0, beam_stall=0, rx_gap=0, seed=1, resend_answer=0):
        self.name = name
        self.resend_answer = resend_answer
        self.end = end
        self.reply_stall = reply_stall
        self.beam_stall = beam_stall
        self.rx_gap = rx_gap
        self.seed = seed
        self.events = []
        self.beams = []
        self.datagrams = []

    def event(self, cycle, kind, value=0):
        self.events.append((cycle, kind, value))

    def reset(self, cycle, length=4):
        self.event(cycle, "reset")
        self.event(cycle + length, "release")

    def sync(self, cycle, ping):
        """sync_strobe with the new ping number, in the same clock, as the beam path raises them."""
        self.event(cycle, "sync")
        self.event(cycle, "ping", ping)
        self.event(cycle, "running", 1)

    def pps_pulse(self, cycle, length=100):
        self.event(cycle, "pps", 1)
        self.event(cycle + length, "pps", 0)

    def datagram(self, start, data):
        self.datagrams.append((start, bytes(data)))

    def run(self, vvp, directory):
        directory.mkdir(parents=True, exist_ok=True)
        with open(directory / "events.txt", "w") as out:
            for cycle, kind, value in sorted(self.events, key=lambda e: e[0]):
                out.write("%d %s %x\n" % (cycle, kind, value))
        with open(directory / "beams.txt", "w") as out:
            for beam in sorted(self.beams, key=lambda b: b[0]):
                out.write("%d %x %x %x %x %x %x %x %x %x %x\n" % beam)
        with open(directory / "datagrams.txt", "w") as out:
            for start, data in self.datagrams:
                out.write("%d %d %s\n" % (start, len(data), " ".join("%02x" % b for b in data)))
        log = directory / "log.txt"
        command = ["vvp", "-n", str(vvp), "+events=%s" % (directory / "events.txt"),
                   "+beams=%s" % (directory / "beams.txt"),
                   "+datagrams=%s" % (directory / "datagrams.txt"), "+log=%s" % log,
                   "+reply_stall=%d" % self.reply_stall, "+beam_stall=%d" % self.beam_stall,
                   "+rx_gap=%d" % self.rx_gap, "+end=%d" % self.end, "+seed=%d" % self.seed,
                   "+resend_answer=%d" % self.resend_answer]
        result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
        if result.returncode != 0 or "FATAL" in result.stdout or "fatal" in result.stderr.lower():
            raise RuntimeError("simulation failed: %s %s" % (result.stdout[-2000:], result.stderr[-2000:]))
        parsed = Log(log)
        unexpected = [line for line in parsed.errors if "port active in reset" not in line]
        if unexpected:
            raise RuntimeError("testbench errors: %s" % unexpected[:5])
        return parsed


SETTINGS_FIELDS = ("ping_enable", "ping_period", "window", "tx_lead", "base_lag", "tx_offset", "shift",
                   "commit_pending", "commit_ping", "spare_dirty", "align_latency", "link_delay",
                   "device_mac", "device_ip", "led")
SETTINGS_HEX = {"tx_offset", "shift", "link_delay", "device_mac", "device_ip", "led"}


class Log:
    def __init__(self, path):
        self.replies = []
        self.packets = []
        self.torn = []
        self.table_writes = []
        self.restarts = []
        self.settings = []
        self.syncs = []
        self.swaps = []
        self.armed_syncs = []
        self.resets = []
        self.rx = []
        self.lost = []
        self.mac_resets = []
        self.packet_starts = []
        self.resends = []
        self.aborted = []
        self.errors = []
        self.ended = None
        reply, beam = [], []
        with open(path) as log:
            for line in log:
                word = line.split()
                if not word:
                    continue
                kind = word[0]
                if kind == "reply":
                    reply.append(int(word[2], 16))
                    if word[3] == "1":
                        self.replies.append(Reply(int(word[1]), reply))
                        reply = []
                elif kind == "beam":
                    if not beam:
                        self.packet_starts.append(int(word[1]))
                    beam.append(int(word[2], 16))
                    if word[3] == "1":
                        self.packets.append((int(word[1]), bytes(beam)))
                        beam = []
                elif kind == "reset":
                    self.resets.append((int(word[1]), int(word[2])))
                    if word[2] == "1":
                        # The MAC FIFOs are cleared with this reset, so a
                        # partial frame never reaches the wire.
                        if reply:
                            self.torn.append(("reply", len(reply)))
                        if beam:
                            self.torn.append(("beam", len(beam)))
                            self.packet_starts.pop()
                        reply, beam = [], []
                elif kind == "tablewrite":
                    self.table_writes.append((int(word[1]), int(word[2], 16), int(word[3], 16)))
                elif kind == "restart":
                    self.restarts.append((int(word[1]), int(word[2], 16)))
                elif kind == "settings":
                    values = {}
                    for name, text in zip(SETTINGS_FIELDS, word[2:]):
                        try:
                            values[name] = int(text, 16) if name in SETTINGS_HEX else int(text)
                        except ValueError:
                            raise RuntimeError("unknown value of %s: %s" % (name, line.strip()))
                    if len(values) != len(SETTINGS_FIELDS):
                        raise RuntimeError("unparsed settings line: %s" % line)
                    self.settings.append((int(word[1]), values))
                elif kind == "sync":
                    self.syncs.append(int(word[1]))
                elif kind == "swap":
                    self.swaps.append(int(word[1]))
                elif kind == "armedsync":
                    self.armed_syncs.append(int(word[1]))
                elif kind == "beamabort":
                    # The packet completed last was rolled back in the MAC queue
                    if beam or not self.packets:
                        raise RuntimeError("abort with no packet to mark: %s" % line.strip())
                    self.aborted.append(self.packets.pop())
                    self.packet_starts.pop()
                elif kind == "beamlost":
                    # The testbench's MAC lost the packet completed last
                    if not self.packets or len(self.packets) - 1 in self.lost:
                        raise RuntimeError("loss with no packet to mark: %s" % line.strip())
                    self.lost.append(len(self.packets) - 1)
                elif kind == "macreset":
                    self.mac_resets.append((int(word[1]), int(word[2])))
                elif kind == "resend":
                    self.resends.append((int(word[1]), int(word[2]), int(word[3], 16), int(word[4], 16),
                                         int(word[5], 16), int(word[6])))
                elif kind == "rx":
                    self.rx.append((int(word[1]), int(word[2], 16), int(word[3])))
                elif kind == "error":
                    self.errors.append(line.strip())
                elif kind == "end":
                    self.ended = int(word[1])
                else:
                    raise RuntimeError("unparsed log line: %s" % line)
        if self.ended is None:
            raise RuntimeError("simulation log has no end line")

    def settings_at(self, cycle):
        current = None
        for when, values in self.settings:
            if when <= cycle:
                current = values
        return current

    def final_settings(self):
        return self.settings[-1][1]


# CHECK HELPERS

class Check:
    def __init__(self):
        self.failures = []

    def equal(self, what, got, expected):
        if got != expected:
            self.failures.append("%s: got %s, expected %s" % (what, fmt(got), fmt(expected)))

    def true(self, what, condition):
        if not condition:
            self.failures.append(what)


def fmt(value):
    if isinstance(value, int):
        return "0x%X" % value
    return repr(value)


def expect_replies(check, log, count):
    check.equal("reply count", len(log.replies), count)
    check.equal("torn frames", log.torn, [])
    check.equal("port activity in reset", log.errors, [])
    return len(log.replies) == count


def check_reply(check, what, reply, host, request, status, entries=None):
    check.equal(what + " destination", reply.destination(), host)
    check.equal(what + " source port", reply.source_port, CONTROL_PORT)
    check.equal(what + " header echo", reply.header, request[12:20])
    check.equal(what + " status", reply.status, status)
    if entries is not None:
        check.equal(what + " entries", reply.entries, entries)
        check.equal(what + " trailing bytes", reply.tail, 0)


# TESTS
# Each returns a list of failures. Cycle numbers are chosen so that every
# datagram has finished long before the next one is due.

def test_reset_values(vvp, directory):
    check = Check()
    scenario = Scenario("reset_values", 6000)
    scenario.reset(1, 10)
    expected = reset_values()
    addresses = sorted(expected)
    # An access in the first cycle after the reset ends
    request = reads(HOST_A, 1, addresses)
    scenario.datagram(11, request)
    log = scenario.run(vvp, directory)
    check.equal("first accepted byte", log.rx[0][0] if log.rx else None, 11 + RESET_LATENCY)
    if expect_replies(check, log, 1):
        got = dict(zip(addresses, log.replies[0].entries))
        for address in addresses:
            want = expected[address]
            if address == RX_DATAGRAMS:
                want = 1
            check.equal("register 0x%02X" % address, got.get(address), (0, want))
        check_reply(check, "reply", log.replies[0], HOST_A, request, 0)
    settings = log.settings_at(11)
    wanted = {"ping_enable": 0, "ping_period": 14400, "window": 14000, "tx_lead": 24, "base_lag": 52,
              "tx_offset": 0, "shift": 0xA5294, "commit_pending": 0, "commit_ping": 0,
              "spare_dirty": 0, "align_latency": 8, "link_delay": int("0011010" * 8, 2),
              "device_mac": 0x0250C2000001, "device_ip": 0xC0A80110}
    for name, value in wanted.items():
        check.equal("output %s after reset" % name, settings[name] if settings else None, value)
    return check.failures


def test_write_read(vvp, directory):
    check = Check()
    scenario = Scenario("write_read", 8000)
    scenario.reset(1)
    new = {CONTROL: 1, ALIGN_LATENCY: 12, PING_PERIOD: 20000, WINDOW: 9000, TX_LEAD: 40, BASE_LAG: 62,
           DEST_MAC_HIGH: 0x1234, DEST_MAC_LOW: 0x56789ABC, DEST_IP: 0x0A000001, DEST_PORT: 0x1F90,
           DEVICE_MAC_HIGH: 0x0A0B, DEVICE_MAC_LOW: 0x0C0D0E0F, DEVICE_IP: 0x0A000002,
           PPS_SECONDS: 1700000000}
    for k in range(4):
        new[LINK_DELAY + k] = (0x10 + k) | (0x60 + k) << 8
        new[TX_OFFSET + k] = [0, 1600, 99999, 144000][k]
        new[SHIFT + k] = [0, 7, 19, 31][k]
    write_request = writes(HOST_A, 10, sorted(new.items()))
    read_request = reads(HOST_A, 11, sorted(new))
    scenario.datagram(10, write_request)
    scenario.datagram(3000, read_request)
    log = scenario.run(vvp, directory)
    if expect_replies(check, log, 2):
        check_reply(check, "write reply", log.replies[0], HOST_A, write_request, 0, [(0, 0)] * len(new))
        expected = [(0, new[address]) for address in sorted(new)]
        expected[sorted(new).index(PPS_SECONDS)] = (0, new[PPS_SECONDS])
        check_reply(check, "read reply", log.replies[1], HOST_A, read_request, 0, expected)
    settings = log.final_settings()
    link_delay = 0
    for k in range(4):
        link_delay |= (0x10 + k) << (14 * k) | (0x60 + k) << (14 * k + 7)
    check.equal("link_delay output", settings["link_delay"], link_delay)
    check.equal("spare_tx_offset output", settings["tx_offset"],
                sum(v << (18 * k) for k, v in enumerate([0, 1600, 99999, 144000])))
    check.equal("spare_shift output", settings["shift"], sum(v << (5 * k) for k, v in enumerate([0, 7, 19, 31])))
    check.equal("device_mac output", settings["device_mac"], 0x0A0B0C0D0E0F)
    check.equal("device_ip output", settings["device_ip"], 0x0A000002)
    check.equal("ping_enable output", settings["ping_enable"], 1)
    check.equal("spare_dirty after committed writes", settings["spare_dirty"], 1)
    check.equal("restart pulses (ALIGN_LATENCY write)", [mask for _, mask in log.restarts], [0xF])
    return check.failures


def test_mixed(vvp, directory):
    """Writes and reads interleaved, the steering table among them."""
    check = Check()
    scenario = Scenario("mixed", 16000)
    scenario.reset(1)
    table = {TABLE + 128 * 0 + 2 * 0: 0x11111111, TABLE + 128 * 1 + 2 * 5 + 1: 0x22222222,
             TABLE + 128 * 3 + 2 * 63 + 1: 0x33333333, TABLE + 128 * 2 + 2 * 17: 0xFFFFFFFF}
    steps = [
        writes(HOST_A, 1, [(WINDOW, 5), (TABLE + 128 * 0 + 2 * 0, table[TABLE])]),
        reads(HOST_A, 2, [WINDOW, TABLE, TABLE + 1, TABLE + 128 * 3 + 2 * 63 + 1]),
        writes(HOST_A, 3, [(a, d) for a, d in table.items() if a != TABLE] + [(WINDOW, 6)]),
        reads(HOST_A, 4, sorted(table) + [WINDOW, 0x1100]),
        writes(HOST_A, 5, [(WINDOW, 7), (PPS_SECONDS, 5), (WINDOW, 8)]),
        reads(HOST_A, 6, [WINDOW, PPS_SECONDS, COMMIT]),
    ]
    for number, request in enumerate(steps):
        scenario.datagram(10 + 2000 * number, request)
    log = scenario.run(vvp, directory)
    if expect_replies(check, log, len(steps)):
        r = log.replies
        check_reply(check, "reply 1", r[0], HOST_A, steps[0], 0, [(0, 0), (0, 0)])
        check_reply(check, "reply 2", r[1], HOST_A, steps[1], 0,
                    [(0, 5), (0, table[TABLE]), (0, 0x5A000001), (0, 0x5A000000 + 0x1FF)])
        check_reply(check, "reply 3", r[2], HOST_A, steps[2], 0, [(0, 0)] * 4)
        check_reply(check, "reply 4", r[3], HOST_A, steps[3], 0,
                    [(0, table[a]) for a in sorted(table)] + [(0, 6), (0, 0x5A000100)])
        check_reply(check, "reply 5", r[4], HOST_A, steps[4], 0, [(0, 0)] * 3)
        check_reply(check, "reply 6", r[5], HOST_A, steps[5], 0, [(0, 8), (0, 5), (0, 0x40000000)])
    written = [(TABLE, table[TABLE])] + [(a, d) for a, d in table.items() if a != TABLE]
    check.equal("table writes (table_addr, data)", [(a, d) for _, a, d in log.table_writes],
                [(a - TABLE, d) for a, d in written])
    return check.failures


def test_unmapped(vvp, directory):
    check = Check()
    scenario = Scenario("unmapped", 8000)
    scenario.reset(1)
    holes = [0x07, 0x0C, 0x0F, 0x1C, 0x2F, 0x36, 0x37, 0x4E, 0x5C, 0x67, 0x76, 0x77, 0x79, 0x7F,
             0x83, 0x8F, 0xA4, 0xAF, 0x240, 0xFFF, 0x1200, 0x2000, 0x10000, 0xFFFFFFFF]
    read_request = reads(HOST_A, 1, holes)
    read_only = [ID, VERSION, STATUS, PING_NUMBER, LINK_COUNTERS, LINK_COUNTERS + 29, DDC_SATURATIONS,
                 REQUANT_SATURATIONS + 3, TX_PACKETS, TX_DROPPED, RX_DATAGRAMS, RX_FCS_ERRORS, RX_DROPPED,
                 TX_LOST]
    write_request = writes(HOST_A, 2, [(a, 0x12345678) for a in read_only + holes])
    check_request = reads(HOST_A, 3, [ID, VERSION, STATUS, TX_PACKETS])
    scenario.datagram(10, read_request)
    scenario.datagram(2000, write_request)
    scenario.datagram(5000, check_request)
    log = scenario.run(vvp, directory)
    if expect_replies(check, log, 3):
        check_reply(check, "unmapped reads", log.replies[0], HOST_A, read_request, 0,
                    [(2, UNMAPPED_DATA)] * len(holes))
        check_reply(check, "writes to read-only and unmapped", log.replies[1], HOST_A, write_request, 0,
                    [(2, 0)] * (len(read_only) + len(holes)))
        values = reset_values()
        check_reply(check, "read-only unchanged", log.replies[2], HOST_A, check_request, 0,
                    [(0, values[ID]), (0, values[VERSION]), (0, values[STATUS]), (0, 0)])
    check.equal("table writes", log.table_writes, [])
    check.equal("settings changed", log.final_settings(), log.settings_at(10))
    return check.failures


def test_ranges(vvp, directory):
    check = Check()
    scenario = Scenario("ranges", 8000)
    scenario.reset(1)
    refused = [(ALIGN_LATENCY, 3), (ALIGN_LATENCY, 25), (PING_PERIOD, 14402), (PING_PERIOD, 65536),
               (WINDOW, 0), (WINDOW, 16385), (WINDOW, 65535), (TX_LEAD, 23), (TX_LEAD, 256), (BASE_LAG, 63),
               (TX_OFFSET, 144001), (TX_OFFSET + 3, 0x80000000), (SHIFT + 1, 32)]
    accepted = [(ALIGN_LATENCY, 4), (ALIGN_LATENCY, 24), (PING_PERIOD, 65532), (WINDOW, 16384),
                (TX_LEAD, 255), (BASE_LAG, 0), (TX_OFFSET + 2, 144000), (SHIFT + 3, 31)]
    refused_request = writes(HOST_A, 1, refused)
    accepted_request = writes(HOST_A, 2, accepted)
    readback = reads(HOST_A, 3, [ALIGN_LATENCY, PING_PERIOD, WINDOW, TX_LEAD, BASE_LAG, TX_OFFSET + 2,
                                 TX_OFFSET + 3, SHIFT + 1, SHIFT + 3, COMMIT])
    scenario.datagram(10, refused_request)
    scenario.datagram(2000, accepted_request)
    scenario.datagram(4000, readback)
    log = scenario.run(vvp, directory)
    if expect_replies(check, log, 3):
        check_reply(check, "refused values", log.replies[0], HOST_A, refused_request, 0, [(4, 0)] * len(refused))
        check_reply(check, "accepted values", log.replies[1], HOST_A, accepted_request, 0, [(0, 0)] * len(accepted))
        check_reply(check, "read back", log.replies[2], HOST_A, readback, 0,
                    [(0, 24), (0, 65532), (0, 16384), (0, 255), (0, 0), (0, 144000), (0, 0), (0, 20),
                     (0, 31), (0, 0x40000000)])
    check.equal("restart pulses (two accepted ALIGN_LATENCY writes)", [m for _, m in log.restarts], [0xF, 0xF])
    dirty_after_refused = log.settings_at(1990)
    check.equal("spare_dirty after refused writes only", dirty_after_refused["spare_dirty"], 0)
    return check.failures


def test_malformed(vvp, directory):
    check = Check()
    scenario = Scenario("malformed", 40000)
    scenario.reset(1)
    good = writes(HOST_A, 7, [(CONTROL, 0x10)])
    cases = [
        ("bad magic", control(HOST_A, WRITE, 8, [(CONTROL, 0x20)], magic=0x4D42), 1),
        ("opcode 0", control(HOST_A, 0, 9, [(CONTROL, 0x20)]), 2),
        ("opcode 4", control(HOST_A, 4, 10, [(CONTROL, 0x20)]), 2),
        ("count too large for length", control(HOST_A, WRITE, 11, [(CONTROL, 0x20)], count=2), 3),
        ("count 128", control(HOST_A, WRITE, 12, [(CONTROL, 0x20)] * 128), 4),
        ("count 255 and short", control(HOST_A, READ, 13, [(ID, 0)], count=255), 4),
        ("header cut short", frame(HOST_A, bytes([0x4D, 0x43, 1, 1, 0])), 3),
        ("empty payload", frame(HOST_A, b""), 3),
        ("same sequence as the last executed, malformed", control(HOST_A, WRITE, 7, [(CONTROL, 0x20)], count=3), 3),
        ("resend too short for its count", control(HOST_A, RESEND, 16, [(5, 0x00000005)], count=2), 3),
        ("resend count 128", control(HOST_A, RESEND, 17, [(5, 0x00000005)] * 128), 4),
    ]
    scenario.datagram(10, good)
    start = 2000
    for _, request, _ in cases:
        scenario.datagram(start, request)
        start += 2000
    # A frame without a whole source address gets no reply.
    scenario.datagram(start, bytes(range(11)))
    start += 2000
    trailing = writes(HOST_A, 14, [(CONTROL, 0x40)]) + b"\x00\x01\x02"
    scenario.datagram(start, trailing)
    start += 2000
    count_check = reads(HOST_A, 15, [RX_DATAGRAMS, CONTROL])
    scenario.datagram(start, count_check)
    log = scenario.run(vvp, directory)
    if expect_replies(check, log, len(cases) + 3):
        check_reply(check, "good", log.replies[0], HOST_A, good, 0, [(0, 0)])
        for number, (what, request, status) in enumerate(cases):
            reply = log.replies[1 + number]
            check.equal(what + " status", reply.status, status)
            check.equal(what + " reply length", len(reply.payload), 9)
            echo = (request[12:20] + bytes(8))[:8]
            check.equal(what + " header echo", reply.header, echo)
            check.equal(what + " destination", reply.destination(), HOST_A)
        check_reply(check, "trailing bytes ignored", log.replies[-2], HOST_A, trailing, 0, [(0, 0)])
        # 1 good, the malformed ones, the short frame is not counted, trailing, this one
        check_reply(check, "datagram count", log.replies[-1], HOST_A, count_check, 0,
                    [(0, len(cases) + 3), (0, 0)])
    check.equal("restart pulses (only the executed datagrams)", [m for _, m in log.restarts], [0x1, 0x4])
    check.equal("resend entries started by rejected datagrams", log.resends, [])
    return check.failures


def check_repeat_notice(check, what, reply, host, request):
    """A repeat that is not the stored reply's datagram: the 9-byte header with status 6."""
    check_reply(check, what, reply, host, request, REPEAT_STATUS)
    check.equal(what + " reply length", len(reply.payload), 9)


def test_repeat(vvp, directory):
    check = Check()
    scenario = Scenario("repeat", 50000, reply_stall=30, rx_gap=20, seed=7)
    scenario.reset(1)
    first = writes(HOST_A, 5, [(CONTROL, 0x30), (TABLE + 9, 0xCAFE0001), (WINDOW, 100)])
    changed = writes(HOST_A, 5, [(CONTROL, 0x80)])          # same sequence, other content
    host_a_other_port = (HOST_A[0], HOST_A[1], HOST_A[2] + 1)
    other_port = writes(host_a_other_port, 5, [(CONTROL, 0x10)])
    again_a = writes(HOST_A, 5, [(CONTROL, 0x20)])
    restarted_a = writes(HOST_A, (5 - 1024) % 2**32, [(CONTROL, 0x20)])
    read_ping = reads(HOST_B, 9, [PING_NUMBER])
    resend = control(HOST_B, RESEND, 10, [(0, 0x00000005)])
    poll = reads(HOST_B, 11, [PING_NUMBER])
    order = [first, first, changed, other_port, again_a, other_port, read_ping, read_ping, resend, resend,
             poll, resend, restarted_a]
    for number, request in enumerate(order):
        scenario.datagram(10 + 2500 * number, request)
    scenario.event(10 + 2500 * 7 - 100, "ping", 0x1234)     # between the two reads of PING_NUMBER
    log = scenario.run(vvp, directory)
    if expect_replies(check, log, len(order)):
        r = log.replies
        check_reply(check, "first", r[0], HOST_A, first, 0, [(0, 0)] * 3)
        check.equal("repeat gives the stored reply", r[1].raw, r[0].raw)
        check.equal("same sequence, other content, gives the stored reply", r[2].raw, r[0].raw)
        check_reply(check, "other port executes", r[3], host_a_other_port, other_port, 0, [(0, 0)])
        check_repeat_notice(check, "first host's repeat after another host", r[4], HOST_A, again_a)
        check.equal("other port's repeat gives the stored reply", r[5].raw, r[3].raw)
        check_reply(check, "read", r[6], HOST_B, read_ping, 0, [(0, 0)])
        check.equal("repeated read is not executed again", r[7].raw, r[6].raw)
        check_reply(check, "resend executed, ping not held", r[8], HOST_B, resend, 0, [(5, 0)])
        check.equal("repeated resend", r[9].raw, r[8].raw)
        check_reply(check, "poll after the resend executes", r[10], HOST_B, poll, 0, [(0, 0x1234)])
        check_repeat_notice(check, "resend repeated after a poll", r[11], HOST_B, resend)
        check_reply(check, "1,024 behind the last number executes", r[12], HOST_A, restarted_a, 0, [(0, 0)])
    check.equal("restart pulses", [m for _, m in log.restarts], [0x3, 0x1, 0x2])
    check.equal("table writes", [(a, d) for _, a, d in log.table_writes], [(9, 0xCAFE0001)])
    check.equal("resend entries started (no repeat starts one)", [e[1:] for e in log.resends],
                [(0, 10, 0, 5, 0)])
    return check.failures


def counter_read(host, sequence):
    """A read whose data changes with every datagram, so an execution shows."""
    return reads(host, sequence, [RX_DATAGRAMS])


def test_host_table(vvp, directory):
    """Four hosts in the table, a fifth pushing out the least recently executed one, the
    window of 1,024 numbers at its edges and across the wrap, and a rejected datagram
    that neither consults nor changes the table."""
    check = Check()
    scenario = Scenario("host_table", 80000, reply_stall=10, rx_gap=5, seed=9)
    scenario.reset(1)
    hosts = [(0x020000000C00 + n, 0xC0A80110 + n, 41000 + n) for n in range(6)]
    steps = [
        (hosts[0], 100, "executed"), (hosts[1], 100, "executed"), (hosts[2], 100, "executed"),
        (hosts[3], 100, "executed"), (hosts[0], 101, "executed"), (hosts[4], 7, "executed"),
        (hosts[3], 100, "repeat"), (hosts[0], 101, "repeat"), (hosts[0], 100, "repeat"),
        (hosts[4], 7, "stored"),
        (hosts[1], 100, "executed"),                          # pushed out by the fifth host
        (hosts[5], 1, "malformed"),
        (hosts[3], 100, "repeat"),                            # still in the table
        (hosts[2], 100, "executed"),                          # pushed out by hosts[1]
        (hosts[4], 7 + 2**31, "executed"),                    # 2^31 ahead
        (hosts[4], 7 + 2**31 - 1023, "repeat"),
        (hosts[4], 7 + 2**31 - 1024, "executed"),             # a host that restarted its numbering
        (hosts[4], 7 + 2**31 - 1024, "stored"),
        (hosts[3], 2**32 - 1, "executed"),                    # pushed out by hosts[2]
        (hosts[3], 0, "executed"),
        (hosts[3], 2**32 - 1, "repeat"),                      # one behind across the wrap
        (hosts[3], 0, "stored"),
    ]
    requests = []
    for number, (host, sequence, _) in enumerate(steps):
        sequence %= 2**32
        request = counter_read(host, sequence)
        if steps[number][2] == "malformed":
            request = control(host, READ, sequence, [(RX_DATAGRAMS, 0)], count=2)
        requests.append(request)
        scenario.datagram(10 + 2500 * number, request)
    log = scenario.run(vvp, directory)
    if expect_replies(check, log, len(steps)):
        executed = {}
        for number, ((host, sequence, outcome), request, reply) in enumerate(zip(steps, requests, log.replies)):
            what = "step %d, host %d, sequence 0x%X" % (number, hosts.index(host), sequence % 2**32)
            if outcome == "executed":
                check_reply(check, what, reply, host, request, 0, [(0, number + 1)])
                executed[(host, sequence % 2**32)] = reply.raw
            elif outcome == "repeat":
                check_repeat_notice(check, what, reply, host, request)
            elif outcome == "stored":
                check.equal(what + " stored reply", reply.raw, executed.get((host, sequence % 2**32)))
            else:
                check_reply(check, what, reply, host, request, 3)
    return check.failures


def test_model_counterexamples(vvp, directory):
    """The message model's shortest counterexamples against the repeat rule, as datagrams in
    their arrival order: a repeat window of one number (host A's resend N, its resend N + 1,
    then a late copy of N) and the one-host rule or a table too small for two hosts (host A's
    resend N, host B's poll, then A's retransmission of N). No late copy may start an entry."""
    check = Check()
    scenario = Scenario("model_counterexamples", 30000, reply_stall=10, seed=3, resend_answer=1)
    scenario.reset(1)
    resend_n = control(HOST_A, RESEND, 0x20, [(1, 0x00020001)])
    resend_next = control(HOST_A, RESEND, 0x21, [(1, 0x00020001)])
    poll_b = reads(HOST_B, 0x400, [PING_NUMBER])
    resend_c = control(HOST_C, RESEND, 0x30, [(2, 0x00020001)])
    order = [resend_n, resend_next, resend_n, resend_c, poll_b, resend_c]
    for number, request in enumerate(order):
        scenario.datagram(10 + 2500 * number, request)
    log = scenario.run(vvp, directory)
    if expect_replies(check, log, len(order)):
        r = log.replies
        check_reply(check, "resend N", r[0], HOST_A, resend_n, 0, [resend_answer(0, 1, 0x00020001)])
        check_reply(check, "resend N + 1", r[1], HOST_A, resend_next, 0, [resend_answer(0, 1, 0x00020001)])
        check_repeat_notice(check, "late copy of resend N", r[2], HOST_A, resend_n)
        check_reply(check, "other host's resend", r[3], HOST_C, resend_c, 0, [resend_answer(0, 2, 0x00020001)])
        check_reply(check, "poll of host B", r[4], HOST_B, poll_b, 0, [(0, 0)])
        check_repeat_notice(check, "retransmission after another host's poll", r[5], HOST_C, resend_c)
    check.equal("resend entries started (index, sequence, ping, word, write)",
                [e[1:] for e in log.resends],
                [(0, 0x20, 1, 0x00020001, 0), (0, 0x21, 1, 0x00020001, 0), (0, 0x30, 2, 0x00020001, 0)])
    return check.failures


def resend_answer(entry, ping, word):
    """The testbench stand-in's answer to a resend entry."""
    status = (0, 4, 5, 6, 7)[entry % 5]
    return status, ping ^ ((word & 0xFFFF) << 16 | word >> 16)


def test_resend_entries(vvp, directory):
    """Opcode 3 entries go to the ping store port in order with their index and sequence number,
    the answers of a stand-in that takes 1 to 5 clocks fill the reply, and the reply is stored."""
    check = Check()
    rng = random.Random(21)
    scenario = Scenario("resend_entries", 40000, reply_stall=20, rx_gap=10, seed=11, resend_answer=1)
    scenario.reset(1)
    entries = [(rng.getrandbits(32), rng.getrandbits(32)) for _ in range(12)]
    full = [(rng.getrandbits(32), rng.getrandbits(32)) for _ in range(127)]
    first = control(HOST_A, RESEND, 0x01020304, entries)
    read_back = reads(HOST_A, 0x01020305, [WINDOW, ID])
    empty = control(HOST_A, RESEND, 0x01020306, [])
    longest = control(HOST_B, RESEND, 0xFFFFFFFF, full)
    steps = [first, first, read_back, empty, longest, longest, first]
    for number, request in enumerate(steps):
        scenario.datagram(10 + 5000 * number, request)
    log = scenario.run(vvp, directory)
    started = [(e[1], e[2], e[3], e[4], e[5]) for e in log.resends]
    wanted = ([(i, 0x01020304, a, w, 0) for i, (a, w) in enumerate(entries)]
              + [(i, 0xFFFFFFFF, a, w, 0) for i, (a, w) in enumerate(full)])
    check.equal("resend entries started (index, sequence, ping, word, write)", started, wanted)
    if expect_replies(check, log, len(steps)):
        r = log.replies
        check_reply(check, "resend", r[0], HOST_A, first, 0,
                    [resend_answer(i, a, w) for i, (a, w) in enumerate(entries)])
        check.equal("repeated resend gives the stored reply", r[1].raw, r[0].raw)
        check_reply(check, "register read after a resend", r[2], HOST_A, read_back, 0,
                    [(0, 14000), (0, 0x4D424553)])
        check_reply(check, "resend with no entries", r[3], HOST_A, empty, 0, [])
        check_reply(check, "resend of 127 entries", r[4], HOST_B, longest, 0,
                    [resend_answer(i, a, w) for i, (a, w) in enumerate(full)])
        check.equal("longest reply length", len(r[4].payload), 644)
        check.equal("repeated longest resend", r[5].raw, r[4].raw)
        check_repeat_notice(check, "first host's resend after its read and another host", r[6], HOST_A, first)
    check.equal("table writes", log.table_writes, [])
    check.equal("restart pulses", log.restarts, [])
    return check.failures


def test_commit(vvp, directory):
    check = Check()
    scenario = Scenario("commit", 50000)
    scenario.reset(1)
    scenario.event(5, "ping", 10)
    scenario.event(5, "running", 1)
    steps = [
        writes(HOST_A, 1, [(COMMIT, 10)]),                     # started
        writes(HOST_A, 2, [(COMMIT, 9)]),                      # started
        writes(HOST_A, 3, [(TX_LEAD, 30), (COMMIT, 11)]),      # accepted
        reads(HOST_A, 4, [COMMIT]),
        None,                                                  # swap here
        reads(HOST_A, 5, [COMMIT]),
        # TX_LEAD 30 + BASE_LAG 52 + WINDOW + 3 against PING_PERIOD
        writes(HOST_A, 6, [(WINDOW, 14400), (COMMIT, 12)]),
        writes(HOST_A, 7, [(WINDOW, 14399), (PING_PERIOD, 14480), (COMMIT, 12)]),
        writes(HOST_A, 8, [(PING_PERIOD, 14484), (COMMIT, 12)]),
    ]
    for number, request in enumerate(steps):
        if request is None:
            scenario.event(10 + 2000 * number, "swap")
        else:
            scenario.datagram(10 + 2000 * number, request)
    # Syncs placed against the execute edge W. Mode bits 1:0 put sync_strobe
    # on edge W + d, bit 3 one edge earlier, bit 2 adds a swap. ping_number is
    # 10 here, a commit for 12 is pending and the spare set is dirty.
    base = 10 + 2000 * len(steps)
    timed = [
        # arm, mode, request, expected entry, expected COMMIT and PING_NUMBER after, swap before, name
        ("armsync", 0, writes(HOST_A, 20, [(COMMIT, 11)]), (3, 0), 0xC000000C, 11, False,
         "commit at a sync seen on its execute edge, for the ping starting"),
        ("armsync", 0, writes(HOST_A, 21, [(COMMIT, 13)]), (0, 0), 0xC000000D, 12, False,
         "commit at a sync seen on its execute edge, for the ping after"),
        ("armsync", 5, writes(HOST_A, 22, [(COMMIT, 13)]), (3, 0), 0x0000000D, 13, False,
         "commit on the sync edge itself, for the ping starting, with a swap"),
        ("armsync", 5, writes(HOST_A, 23, [(COMMIT, 15)]), (0, 0), 0x8000000F, 14, False,
         "commit on the sync edge itself, for the ping after, with a swap"),
        ("armsync", 6, writes(HOST_A, 24, [(COMMIT, 15)]), (0, 0), 0x0000000F, 15, False,
         "commit one edge before the sync, taken by its swap"),
        ("armtable", 4, writes(HOST_A, 25, [(TABLE + 3, 0x77)]), (0, 0), 0x4000000F, 16, False,
         "table write with a swap seen on its execute edge"),
        ("armtable", 5, writes(HOST_A, 26, [(TABLE + 4, 0x78)]), (0, 0), 0x4000000F, 17, True,
         "table write on the sync edge itself, with a swap"),
        ("armtable", 6, writes(HOST_A, 27, [(TABLE + 5, 0x79)]), (0, 0), 0x0000000F, 18, True,
         "table write one edge before the sync, taken by its swap"),
        # The sync reaches the register file's own copies two edges after S,
        # so W = S + 2 is the last edge that counts as meeting the sync.
        ("armsync", 8, writes(HOST_A, 28, [(COMMIT, 19)]), (3, 0), 0x0000000F, 19, False,
         "commit two edges after the sync edge, for the ping starting"),
        ("armsync", 8, writes(HOST_A, 29, [(COMMIT, 21)]), (0, 0), 0x80000015, 20, False,
         "commit two edges after the sync edge, for the ping after"),
        ("armsync", 12, writes(HOST_A, 30, [(COMMIT, 21)]), (3, 0), 0x00000015, 21, False,
         "commit two edges after the sync edge, for the ping starting, with a swap"),
        ("armsync", 12, writes(HOST_A, 31, [(COMMIT, 23)]), (0, 0), 0x80000017, 22, False,
         "commit two edges after the sync edge, for the ping after, with a swap"),
        ("armtable", 12, writes(HOST_A, 32, [(TABLE + 6, 0x7A)]), (0, 0), 0x40000017, 23, False,
         "table write two edges after the sync edge, with a swap"),
    ]
    cycle = base
    for number, (arm, mode, request, _, _, _, swap_first, _) in enumerate(timed):
        if swap_first:
            scenario.event(cycle - 200, "swap")                # clears the dirty bit first
        scenario.event(cycle, arm, mode)
        scenario.datagram(cycle + 10, request)
        scenario.datagram(cycle + 1000, reads(HOST_B, 100 + number, [COMMIT, PING_NUMBER]))
        cycle += 2000
    # Not running: any commit is taken.
    scenario.event(cycle, "running", 0)
    idle_commit = writes(HOST_A, 40, [(COMMIT, 0)])
    scenario.datagram(cycle + 100, idle_commit)
    log = scenario.run(vvp, directory)
    if expect_replies(check, log, 8 + 2 * len(timed) + 1):
        r = log.replies
        check_reply(check, "commit for the running ping", r[0], HOST_A, steps[0], 0, [(3, 0)])
        check_reply(check, "commit for an earlier ping", r[1], HOST_A, steps[1], 0, [(3, 0)])
        check_reply(check, "commit for the next ping", r[2], HOST_A, steps[2], 0, [(0, 0), (0, 0)])
        check_reply(check, "COMMIT read before the swap", r[3], HOST_A, steps[3], 0, [(0, 0xC000000B)])
        check_reply(check, "COMMIT read after the swap", r[4], HOST_A, steps[5], 0, [(0, 0x0000000B)])
        check_reply(check, "period too short", r[5], HOST_A, steps[6], 0, [(0, 0), (3, 0)])
        check_reply(check, "period four short", r[6], HOST_A, steps[7], 0, [(0, 0), (0, 0), (3, 0)])
        check_reply(check, "period exactly long enough", r[7], HOST_A, steps[8], 0, [(0, 0), (0, 0)])
        for number, (_, _, request, entry, commit, ping, _, name) in enumerate(timed):
            check_reply(check, name, r[8 + 2 * number], HOST_A, request, 0, [entry])
            check.equal(name + ": COMMIT and PING_NUMBER after", r[9 + 2 * number].entries,
                        [(0, commit), (0, ping)])
        check_reply(check, "commit while no ping runs", r[-1], HOST_A, idle_commit, 0, [(0, 0)])
    check.equal("syncs placed against execute edges", len(log.armed_syncs), len(timed))
    check.equal("commit_ping output", log.final_settings()["commit_ping"], 0)
    check.equal("commit_pending output", log.final_settings()["commit_pending"], 1)
    return check.failures


# BEAM PACKETS

class PingPlan:
    def __init__(self, ping, sync, window, first_beam, range_spacing, beam_spacing, rng,
                 saturation=0.002, flag_events=None, links=0, remainder=(0, 0, 0, 0)):
        self.ping = ping
        self.sync = sync
        self.window = window
        self.first_beam = first_beam
        self.range_spacing = range_spacing
        self.beam_spacing = beam_spacing
        self.remainder = remainder
        self.links = links
        self.flag_events = flag_events or {}
        self.samples = {}
        self.saturated = {}
        self.beam_cycle = {}
        for r in range(window):
            for b in range(64):
                self.samples[r, b] = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(4)]
                self.saturated[r, b] = sum(1 << s for s in range(4) if rng.random() < saturation)
                self.beam_cycle[r, b] = first_beam + r * range_spacing + b * beam_spacing

    def flags_at(self, r):
        flags = 0
        for start, value in self.flag_events.items():
            if r >= start:
                flags |= value
        return flags

    def add_to(self, scenario):
        packed_remainder = 0
        for s, value in enumerate(self.remainder):
            packed_remainder |= (value & 0xFFF) << (12 * s)
        for (r, b), samples in self.samples.items():
            i = q = 0
            for s, (si, sq) in enumerate(samples):
                i |= (si & 0xFFFF) << (16 * s)
                q |= (sq & 0xFFFF) << (16 * s)
            # Bit 7 of beam_ping_flags is set throughout: the packet's own
            # saturation must replace it.
            scenario.beams.append((self.beam_cycle[r, b], b, r, int(r == self.window - 1), self.ping,
                                   self.flags_at(r) | 0x80, self.links, packed_remainder,
                                   self.saturated[r, b], i, q))


def expected_packets(plan, sequence, stamp_of_sync, destination):
    """Packets of one ping as the specification lays them out."""
    expected = []
    for first in range(0, plan.window, 5):
        count = min(5, plan.window - first)
        last = first + count - 1
        for s in range(4):
            saturated = any(plan.saturated[r, b] >> s & 1 for r in range(first, last + 1) for b in range(64))
            flags = (plan.flags_at(last) & 0x7F) | (0x80 if saturated else 0)
            seconds, ticks = stamp_of_sync
            expected.append(dict(sector=s, ping=plan.ping, sequence=sequence, first=first, count=count,
                                 flags=flags, seconds=seconds, ticks=ticks, remainder=plan.remainder[s],
                                 links=plan.links,
                                 samples=[[plan.samples[r, b][s] for b in range(64)] for r in range(first, last + 1)],
                                 destination=destination))
            sequence += 1
    return expected, sequence


def own_header(packet):
    """Header fields read with the table of the specification."""
    fields = struct.unpack(">HBBIIHBBIIhBBI", packet[:32])
    return dict(zip(("magic", "version", "sector", "ping", "sequence", "first", "count", "flags", "seconds",
                     "ticks", "remainder", "links", "beams", "reserved"), fields))


def compare_packet(check, what, data, want):
    """Full packets byte for byte against the model's encoder. The model's
    decoder takes only five range samples, so a short last packet is checked
    here against the header table and in its own test against the model."""
    prefix, body = data[:14], data[14:]
    mac, ip, port = want["destination"]
    check.equal(what + " prefix", prefix, mac.to_bytes(6, "big") + ip.to_bytes(4, "big") +
                port.to_bytes(2, "big") + b"\x4D\x42")
    header = own_header(body)
    check.equal(what + " length", len(body), 32 + 256 * want["count"])
    check.equal(what + " range count", header["count"], want["count"])
    if want["count"] == 5:
        if model_packets is None:
            check.failures.append(what + ": model packets module not importable (%s)" % MODEL_ERROR)
            return
        samples = [[list(iq) for iq in beams] for beams in want["samples"]]
        model = model_packets.BeamPacket(want["sector"], want["ping"], want["sequence"], want["first"],
                                         want["flags"], want["seconds"], want["ticks"], want["remainder"],
                                         want["links"], samples=samples)
        encoded = model_packets.encode(model)
        if body != encoded:
            difference = next(n for n in range(min(len(body), len(encoded))) if body[n] != encoded[n]) \
                if len(body) == len(encoded) else "length"
            check.failures.append("%s differs from the model encoder at byte %s" % (what, difference))
        decoded = model_packets.decode(body)
        check.equal(what + " decoded sequence", decoded.sequence, want["sequence"])
    else:
        check.equal(what + " header", {k: header[k] for k in ("magic", "version", "sector", "ping", "sequence",
                                                              "first", "flags", "seconds", "ticks", "remainder",
                                                              "links", "beams", "reserved")},
                    dict(magic=0x4D42, version=1, sector=want["sector"], ping=want["ping"],
                         sequence=want["sequence"], first=want["first"], flags=want["flags"],
                         seconds=want["seconds"], ticks=want["ticks"], remainder=want["remainder"],
                         links=want["links"], beams=64, reserved=0))
        payload = b"".join(struct.pack(">hh", i, q) for beams in want["samples"] for i, q in beams)
        check.equal(what + " payload", body[32:] == payload, True)


def packet_scenario(name, rng, plans, pps_edges, end, beam_stall=0, room_events=(), extra=None):
    scenario = Scenario(name, end, beam_stall=beam_stall, seed=rng.randint(1, 1 << 30))
    scenario.reset(1)
    destination = (0x00163E0A0B0C, 0xC0A8010A, 0x5000)
    setup = writes(HOST_A, 1, [(DEST_MAC_HIGH, destination[0] >> 32), (DEST_MAC_LOW, destination[0] & 0xFFFFFFFF),
                               (DEST_IP, destination[1]), (DEST_PORT, destination[2]), (CONTROL, 1)])
    scenario.datagram(10, setup)
    for edge in pps_edges:
        scenario.pps_pulse(edge)
    for plan in plans:
        scenario.sync(plan.sync, plan.ping)
        plan.add_to(scenario)
    for cycle, level in room_events:
        scenario.event(cycle, "room", level)
    if extra:
        extra(scenario)
    return scenario, destination


def stamp(sync, pps_edges, release=1):
    """Seconds and ticks at a sync. Ticks run from the first clock after the reset if no edge came since.
    The timer registers PPS once before its edge logic, so an edge driven for cycle c counts at c + 1."""
    counted = [edge + 1 for edge in pps_edges if release < edge and edge + 1 <= sync]
    return len(counted), sync - (counted[-1] if counted else release)


def test_packets(vvp, directory):
    check = Check()
    rng = random.Random(11)
    pps_edges = [3000, 40000]
    plans = [
        # The beam path's own pace: a beam every 48 clocks, a range sample every output period
        PingPlan(0, 20000, 13, 21000, 3200, 48, rng, flag_events={6: 0x01, 11: 0x20}, links=0x4,
                 remainder=(0, -1600, 1599, 77)),
        # Back-to-back beams
        PingPlan(1, 80000, 10, 80500, 2400, 1, rng, saturation=0.0005, flag_events={0: 0x08}, links=0,
                 remainder=(-1, 5, -300, 1000)),
    ]
    # The MAC holds beam_tx_ready low on 10 % of clocks
    scenario, destination = packet_scenario("packets", rng, plans, pps_edges, 116000, beam_stall=10)
    counters = reads(HOST_A, 2, [TX_PACKETS, TX_DROPPED])
    scenario.datagram(112000, counters)
    log = scenario.run(vvp, directory)
    sequence = 0
    wanted = []
    for plan in plans:
        packets, sequence = expected_packets(plan, sequence, stamp(plan.sync, pps_edges), destination)
        wanted += packets
    check.equal("packet count", len(log.packets), len(wanted))
    check.equal("torn frames", log.torn, [])
    for number, ((cycle, data), want) in enumerate(zip(log.packets, wanted)):
        compare_packet(check, "packet %d (ping %d, first %d, sector %d)"
                       % (number, want["ping"], want["first"], want["sector"]), data, want)
    if expect_replies(check, log, 2):
        check.equal("TX_PACKETS, TX_DROPPED", log.replies[1].entries, [(0, len(wanted)), (0, 0)])
    return check.failures


def test_short_packet_model(vvp, directory):
    """The last packet of a ping with a window that is not a multiple of 5, handed to the model's decoder."""
    check = Check()
    rng = random.Random(15)
    plan = PingPlan(0, 3000, 7, 3500, 2000, 4, rng)
    scenario, destination = packet_scenario("short_packet", rng, [plan], [1000], 24000)
    log = scenario.run(vvp, directory)
    wanted, _ = expected_packets(plan, 0, stamp(plan.sync, [1000]), destination)
    check.equal("packet count", len(log.packets), len(wanted))
    for (cycle, data), want in zip(log.packets, wanted):
        what = "packet first %d sector %d" % (want["first"], want["sector"])
        compare_packet(check, what, data, want)
        if want["count"] == 5:
            continue
        if model_packets is None:
            check.failures.append(what + ": model packets module not importable (%s)" % MODEL_ERROR)
            continue
        try:
            decoded = model_packets.decode(data[14:])
            check.equal(what + " decoded first range", decoded.first_range, want["first"])
        except Exception as error:
            check.failures.append("%s: model decoder refuses a %d-range packet (%s)" % (what, want["count"], error))
    return check.failures


def test_sequence_restart(vvp, directory):
    check = Check()
    rng = random.Random(16)
    first = PingPlan(3, 3000, 7, 3500, 2000, 4, rng)
    second = PingPlan(4, 22000, 6, 22500, 2000, 4, rng)
    third = PingPlan(0, 42000, 5, 42500, 2000, 4, rng)
    scenario, destination = packet_scenario("sequence_restart", rng, [first, second, third], [1000], 60000)
    scenario.datagram(38000, writes(HOST_A, 2, [(CONTROL, 0)]))
    scenario.datagram(40000, writes(HOST_A, 3, [(CONTROL, 1)]))
    log = scenario.run(vvp, directory)
    wanted, sequence = expected_packets(first, 0, stamp(first.sync, [1000]), destination)
    more, _ = expected_packets(second, sequence, stamp(second.sync, [1000]), destination)
    restarted, _ = expected_packets(third, 0, stamp(third.sync, [1000]), destination)
    wanted += more + restarted
    check.equal("packet count", len(log.packets), len(wanted))
    for (cycle, data), want in zip(log.packets, wanted):
        compare_packet(check, "packet ping %d first %d sector %d" % (want["ping"], want["first"], want["sector"]),
                       data, want)
    return check.failures


def test_no_room(vvp, directory):
    check = Check()
    rng = random.Random(12)
    pps_edges = [1000]
    plan = PingPlan(0, 5000, 20, 5500, 2000, 4, rng, links=0xA, remainder=(10, 20, 30, 40))
    # Groups fall due after ranges 4, 9, 14 and 19. Room is low around the
    # second group's due time, and again for part of the fourth.
    second_due = plan.beam_cycle[9, 63]
    fourth_due = plan.beam_cycle[19, 63]
    room_events = [(second_due - 50, 0), (second_due + 3000, 1), (fourth_due + 2500, 0), (fourth_due + 6000, 1)]
    scenario, destination = packet_scenario("no_room", rng, [plan], pps_edges, 60000, room_events=room_events)
    counters = reads(HOST_A, 2, [TX_PACKETS, TX_DROPPED])
    scenario.datagram(56000, counters)
    log = scenario.run(vvp, directory)
    wanted, _ = expected_packets(plan, 0, stamp(plan.sync, pps_edges), destination)
    sent = [w for n, w in enumerate(wanted) if not (4 <= n < 8)]
    # The fourth group's packets each take about 1,350 clocks. Room goes low
    # 2,500 clocks after it falls due, so its first two are sent.
    sent = [w for w in sent if not (w["first"] == 15 and w["sector"] >= 2)]
    seen = [(own_header(data[14:])["first"], own_header(data[14:])["sector"]) for _, data in log.packets]
    check.equal("packets sent", seen, [(w["first"], w["sector"]) for w in sent])
    for (cycle, data), want in zip(log.packets, sent):
        compare_packet(check, "packet first %d sector %d" % (want["first"], want["sector"]), data, want)
    if expect_replies(check, log, 2):
        check.equal("TX_PACKETS, TX_DROPPED", log.replies[1].entries, [(0, len(sent)), (0, len(wanted) - len(sent))])
    return check.failures


def test_reset_mid_packet(vvp, directory):
    """A reset while a beam packet and a reply are on their way, then traffic in the first cycle after it."""
    check = Check()
    rng = random.Random(13)
    pps_edges = [1000, 60000]
    first = PingPlan(0, 5000, 10, 5500, 2000, 4, rng)
    second = PingPlan(0, 50000, 10, 50500, 2000, 4, rng, remainder=(1, 2, 3, 4))
    reset_cycle = first.beam_cycle[4, 63] + 700            # in the middle of the first packet
    release = reset_cycle + 5

    def extra(scenario):
        scenario.reset(reset_cycle, 5)
        big_read = reads(HOST_A, 3, [ID] * 100)
        scenario.datagram(reset_cycle - 3600, big_read)      # its reply is cut by the reset
        # The beam stream of the first ping goes on through the reset, as in a
        # unit test of this block alone. Collection waits for range sample 0.
        after = writes(HOST_A, 3, [(DEST_IP, 0xC0A8010A), (DEST_MAC_HIGH, 0x0016), (DEST_MAC_LOW, 0x3E0A0B0C),
                                   (DEST_PORT, 0x5000), (CONTROL, 1)])
        scenario.datagram(release, after)
        scenario.datagram(release + 3000, after)               # same sequence: a repeat now
    scenario, destination = packet_scenario("reset_mid_packet", rng, [first, second], pps_edges, 75000,
                                            extra=extra)
    log = scenario.run(vvp, directory)
    check.equal("port activity in reset", log.errors, [])
    check.true("a beam packet was cut by the reset", any(kind == "beam" for kind, _ in log.torn))
    check.true("a reply was cut by the reset", any(kind == "reply" for kind, _ in log.torn))
    first_after = [c for c, _, _ in log.rx if c >= release]
    check.equal("first byte after the reset accepted at", first_after[0] if first_after else None,
                release + RESET_LATENCY)
    wanted, _ = expected_packets(second, 0, stamp(second.sync, pps_edges, release + RESET_LATENCY), destination)
    after_reset = [(c, d) for c, d in log.packets if c > release]
    check.equal("packets after the reset", len(after_reset), len(wanted))
    for (cycle, data), want in zip(after_reset, wanted):
        compare_packet(check, "packet after reset, first %d sector %d" % (want["first"], want["sector"]), data, want)
    replies_after = [r for r in log.replies if r.cycle > release]
    check.equal("replies after the reset", len(replies_after), 2)
    if len(replies_after) == 2:
        check.equal("reply status after reset", replies_after[0].status, 0)
        check.equal("repeat after reset gives the stored reply", replies_after[1].raw, replies_after[0].raw)
    return check.failures


def test_reset_mid_datagram(vvp, directory):
    check = Check()
    scenario = Scenario("reset_mid_datagram", 12000, seed=5)
    scenario.reset(1)
    before = writes(HOST_A, 40, [(WINDOW, 1234)])
    scenario.datagram(10, before)
    long_write = writes(HOST_A, 41, [(WINDOW, 4321)] * 60)
    scenario.datagram(2000, long_write)
    scenario.reset(2150, 3)                                    # while it is being received
    again = writes(HOST_A, 40, [(WINDOW, 1234)])              # same sequence as before the reset
    scenario.datagram(2153, again)                             # first cycle after the reset
    check_read = reads(HOST_A, 42, [WINDOW, RX_DATAGRAMS])
    scenario.datagram(6000, check_read)
    log = scenario.run(vvp, directory)
    check.equal("port activity in reset", log.errors, [])
    first_after = [c for c, _, _ in log.rx if c >= 2153]
    check.equal("first byte after the reset accepted at", first_after[0] if first_after else None,
                2153 + RESET_LATENCY)
    if expect_replies(check, log, 3):
        check_reply(check, "before", log.replies[0], HOST_A, before, 0, [(0, 0)])
        check_reply(check, "same sequence after reset executes", log.replies[1], HOST_A, again, 0, [(0, 0)])
        check_reply(check, "read", log.replies[2], HOST_A, check_read, 0, [(0, 1234), (0, 2)])
    return check.failures


def test_read_sample(vvp, directory):
    """A PING_NUMBER read that meets a sync. The read takes its sources on the edge after its
    execute edge E, so a sync_strobe seen on E or E + 1 gives the new ping and one on E + 2 the old."""
    check = Check()
    scenario = Scenario("read_sample", 12000)
    scenario.reset(1)
    scenario.event(5, "ping", 5)
    scenario.event(5, "running", 1)
    placed = [(0, 6), (1, 7), (2, 7)]
    cycle = 100
    requests = []
    for number, (delay, _) in enumerate(placed):
        request = reads(HOST_A, 1 + number, [PING_NUMBER])
        scenario.event(cycle, "armread", delay)
        scenario.datagram(cycle + 10, request)
        requests.append(request)
        cycle += 2000
    after = reads(HOST_A, 9, [PING_NUMBER, STATUS])
    scenario.datagram(cycle, after)
    log = scenario.run(vvp, directory)
    check.equal("syncs placed against read execute edges", len(log.armed_syncs), len(placed))
    if expect_replies(check, log, len(placed) + 1):
        for number, (delay, ping) in enumerate(placed):
            check_reply(check, "read with sync_strobe on E + %d" % delay, log.replies[number], HOST_A,
                        requests[number], 0, [(0, ping)])
        check_reply(check, "read after the last sync", log.replies[-1], HOST_A, after, 0,
                    [(0, 8), (0, reset_values()[STATUS] | 1 << 8)])
    return check.failures


def test_pps(vvp, directory):
    """PPS seconds: counting, a host write, a write in the clock of an edge; stamps of syncs in packets."""
    check = Check()
    scenario = Scenario("pps", 20000)
    scenario.reset(1)
    for edge in (100, 1000, 1200):
        scenario.pps_pulse(edge, 50)
    first = reads(HOST_A, 1, [PPS_SECONDS])
    scenario.datagram(1500, first)
    set_seconds = writes(HOST_A, 2, [(PPS_SECONDS, 1000)])
    scenario.datagram(3000, set_seconds)
    scenario.pps_pulse(5000, 50)
    after = reads(HOST_A, 3, [PPS_SECONDS])
    scenario.datagram(6000, after)
    scenario.pps_pulse(8000, 4000)                              # held high: one edge only
    held = reads(HOST_A, 4, [PPS_SECONDS])
    scenario.datagram(10000, held)
    log = scenario.run(vvp, directory)
    if expect_replies(check, log, 4):
        check.equal("seconds after three edges", log.replies[0].entries, [(0, 3)])
        check.equal("seconds after write", log.replies[2].entries, [(0, 1001)])
        check.equal("a long pulse counts once", log.replies[3].entries, [(0, 1002)])
    return check.failures


def test_overtaken(vvp, directory):
    """The MAC takes bytes far too slowly: groups are overtaken and dropped, counts stay consistent."""
    check = Check()
    rng = random.Random(14)
    plan = PingPlan(0, 3000, 25, 3500, 600, 4, rng)
    scenario, destination = packet_scenario("overtaken", rng, [plan], [1000], 60000, beam_stall=0)
    scenario.beam_stall = 60
    counters = reads(HOST_A, 2, [TX_PACKETS, TX_DROPPED])
    scenario.datagram(55000, counters)
    log = scenario.run(vvp, directory)
    total = 4 * ((plan.window + 4) // 5)
    if expect_replies(check, log, 2):
        sent, dropped = (value for _, value in log.replies[1].entries)
        check.equal("TX_PACKETS matches the packets seen", sent, len(log.packets))
        check.equal("sent plus dropped", sent + dropped, total)
        check.true("some packets were dropped", dropped > 0)
    # A packet whose group is overtaken while it is written is rolled back,
    # so every packet that is sent holds its own range samples.
    check.true("some packets were aborted while being written", len(log.aborted) > 0)
    wanted, _ = expected_packets(plan, 0, stamp(plan.sync, [1000]), destination)
    by_place = {(w["first"], w["sector"]): w for w in wanted}
    for _, data in log.packets:
        header = own_header(data[14:])
        compare_packet(check, "sent packet first %d sector %d" % (header["first"], header["sector"]), data,
                       by_place[(header["first"], header["sector"])])
    sequences = [own_header(d[14:])["sequence"] for _, d in log.packets]
    check.equal("sequence numbers rise", sequences, sorted(set(sequences)))
    check.true("sequence numbers stay below the total", all(s < total for s in sequences))
    return check.failures


def test_lost_reconcile(vvp, directory):
    """MAC resets lose packets it had taken, and room is low through a long one. The sequence
    numbers missing at the host are exactly the dropped and the lost packets."""
    check = Check()
    rng = random.Random(17)
    plan = PingPlan(0, 3000, 50, 3500, 2000, 4, rng)
    due = [plan.beam_cycle[5 * group + 4, 63] for group in range(10)]

    def extra(scenario):
        scenario.event(2, "lostcount", 0)
        scenario.event(due[1] + 700, "macreset", 40)               # packet 0 of group 1 half taken
        scenario.event(due[3] + 4 * 1335 + 200, "macreset", 40)    # just after group 3's last packet
        scenario.event(due[5] - 200, "macreset", 21000)            # groups 5 to 7 find no room
    scenario, destination = packet_scenario("lost_reconcile", rng, [plan], [1000], 118000, extra=extra)
    scenario.datagram(114000, reads(HOST_A, 2, [TX_PACKETS, TX_DROPPED, TX_LOST]))
    log = scenario.run(vvp, directory)
    total = 4 * ((plan.window + 4) // 5)
    handed = [own_header(data[14:])["sequence"] for _, data in log.packets]
    lost = [handed[index] for index in log.lost]
    received = [sequence for index, sequence in enumerate(handed) if index not in log.lost]
    dropped = sorted(set(range(total)) - set(handed))
    check.equal("MAC resets placed", len(log.mac_resets), 3)
    spanning = [i for i in log.lost if any(log.packet_starts[i] < r < log.packets[i][0]
                                           for r, _ in log.mac_resets)]
    check.equal("packets lost while being taken", len(spanning), 1)
    check.equal("packets lost after they were taken", len(lost) - len(spanning), 1)
    check.true("packets were dropped without room", len(dropped) > 0)
    # With the ping enable set before the ping, packet (first, sector) carries 4 x first / 5 + sector
    headers = [own_header(data[14:]) for _, data in log.packets]
    check.equal("sequence number of every handed packet", handed,
                [4 * (header["first"] // 5) + header["sector"] for header in headers])
    if expect_replies(check, log, 2):
        sent, dropped_count, lost_count = (value for _, value in log.replies[1].entries)
        check.equal("TX_PACKETS is every packet handed", sent, len(handed))
        check.equal("TX_DROPPED is every packet never handed", dropped_count, len(dropped))
        check.equal("TX_LOST is every packet lost", lost_count, len(lost))
        check.equal("sequence numbers used", sent + dropped_count, total)
        missing = sorted(set(range(total)) - set(received))
        check.equal("missing at the host", missing, sorted(dropped + lost))
        check.equal("missing count", len(missing), dropped_count + lost_count)
    return check.failures


def test_structure(vvp, directory):
    """Logic levels at the ports and in the read path, on the synthesized netlist of the RTL under test."""
    directory.mkdir(parents=True, exist_ok=True)
    command = [sys.executable, str(STRUCTURE), "--work", str(directory), "--rtl"] + [str(s) for s in SOURCES]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    (directory / "structure.log").write_text(result.stdout + result.stderr)
    found = re.findall(r"^(\d+) structure problems$", result.stdout, re.MULTILINE)
    if not found:
        return ["structure check gave no result: " + (result.stdout + result.stderr)[-2000:]]
    failures = [line[5:] for line in result.stdout.splitlines() if line.startswith("FAIL ")]
    if int(found[0]) != len(failures) or (result.returncode != 0) != bool(failures):
        failures.append("structure check output does not agree with its status %d" % result.returncode)
    return failures


def test_structure_access_fault(vvp, directory):
    """A range check taken from the access port ahead of the register file's port registers must fail the
    structure check, as the path of run 11 seed 3 did."""
    directory.mkdir(parents=True, exist_ok=True)
    original = next(s for s in SOURCES if Path(s).name == "register_file.v")
    text = Path(original).read_text()
    line = "case ({24'd0, port_address[7:0]})"
    if line not in text:
        return ["line to change not found in %s" % original]
    planted = directory / "register_file.v"
    planted.write_text(text.replace(line, "case ({24'd0, access_address[7:0]})"))
    sources = [str(planted) if Path(s).name == "register_file.v" else str(s) for s in SOURCES]
    command = [sys.executable, str(STRUCTURE), "--work", str(directory), "--rtl"] + sources
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    (directory / "structure.log").write_text(result.stdout + result.stderr)
    if not re.search(r"^\d+ structure problems$", result.stdout, re.MULTILINE):
        return ["structure check gave no result: " + (result.stdout + result.stderr)[-2000:]]
    caught = [line for line in result.stdout.splitlines() if line.startswith("FAIL access port reaches registers.")]
    if result.returncode == 0 or not caught:
        return ["range check ahead of the port registers not caught"]
    return []


def test_structure_merged_ports(vvp, directory):
    """Port registers of the register file, the health unit and the resend engine without their keep
    attribute are merged by synthesis into one set, which the structure check must report."""
    directory.mkdir(parents=True, exist_ok=True)
    mark = "    (* keep *)\n    always @(posedge clk) begin\n"
    sources = []
    for source in SOURCES:
        if Path(source).name in ("register_file.v", "health_flash.v", "resend_engine.v"):
            text = Path(source).read_text()
            if text.count(mark) != 1:
                return ["kept port register block not found once in %s" % source]
            planted = directory / Path(source).name
            planted.write_text(text.replace(mark, "    always @(posedge clk) begin\n"))
            sources.append(str(planted))
        else:
            sources.append(str(source))
    command = [sys.executable, str(STRUCTURE), "--work", str(directory), "--rtl"] + sources
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    (directory / "structure.log").write_text(result.stdout + result.stderr)
    if not re.search(r"^\d+ structure problems$", result.stdout, re.MULTILINE):
        return ["structure check gave no result: " + (result.stdout + result.stderr)[-2000:]]
    caught = [line for line in result.stdout.splitlines() if line.startswith("FAIL copies merged: registers.port_")]
    if result.returncode == 0 or len(caught) != 2:
        return ["merged port registers not caught"]
    return []


TESTS = [
    ("reset values and an access in the first cycle after reset", test_reset_values),
    ("register writes and reads", test_write_read),
    ("mixed writes, reads and steering table", test_mixed),
    ("unmapped and read-only addresses", test_unmapped),
    ("value ranges", test_ranges),
    ("malformed datagrams", test_malformed),
    ("repeated sequence numbers", test_repeat),
    ("host table of four, window edges and wrap", test_host_table),
    ("repeat rule counterexamples of the message model", test_model_counterexamples),
    ("resend entries to the ping store port", test_resend_entries),
    ("commit rule", test_commit),
    ("register read against a sync", test_read_sample),
    ("PPS seconds", test_pps),
    ("beam packets against the model", test_packets),
    ("short last packet against the model decoder", test_short_packet_model),
    ("sequence numbers go on across pings and restart with the ping enable", test_sequence_restart),
    ("packets dropped without room", test_no_room),
    ("reset in mid-packet", test_reset_mid_packet),
    ("reset in mid-datagram", test_reset_mid_datagram),
    ("overtaken groups", test_overtaken),
    ("lost packets and drops against the sequence numbers", test_lost_reconcile),
    ("netlist structure", test_structure),
    ("netlist structure catches a range check ahead of the port registers", test_structure_access_fault),
    ("netlist structure catches merged port registers", test_structure_merged_ports),
]


def main():
    parser = argparse.ArgumentParser(description="host_path unit tests")
    parser.add_argument("--build", default=str(ROOT / "build" / "host" / "unit"))
    parser.add_argument("--only", help="run the tests whose name contains this text")
    parser.add_argument("--rtl", nargs="*", help="RTL files to test instead of rtl/host")
    arguments = parser.parse_args()

    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            print("FAIL: %s not found" % tool)
            print("0 passed, %d failed" % len(TESTS))
            return 1
    sources = [Path(p).resolve() for p in arguments.rtl] if arguments.rtl else RTL
    SOURCES[:] = sources
    vvp = build / "tb_host_path.vvp"
    compiled = subprocess.run(["iverilog", "-g2005", "-Wall", "-Wno-timescale", "-o", str(vvp),
                               "-s", "tb_host_path", str(BENCH)] + [str(s) for s in sources + COMMON],
                              capture_output=True, text=True)
    if compiled.returncode != 0:
        print(compiled.stdout + compiled.stderr)
        print("FAIL: testbench does not compile")
        print("0 passed, %d failed" % len(TESTS))
        return 1

    passed = failed = 0
    for name, test in TESTS:
        if arguments.only and arguments.only not in name:
            continue
        try:
            failures = test(vvp, build / test.__name__)
        except Exception:
            failures = ["crashed: " + traceback.format_exc()]
        if failures:
            failed += 1
            print("FAIL: %s" % name)
            for failure in failures[:20]:
                print("    " + failure)
            if len(failures) > 20:
                print("    ... %d more" % (len(failures) - 20))
        else:
            passed += 1
            print("pass: %s" % name)
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
