#!/usr/bin/env python3

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
BENCH = ROOT / "tests" / "unit" / "pingstore" / "tb_ping_store.v"
MODEL = ROOT / "tests" / "common" / "sdram_model.v"
RTL = sorted(path for path in (ROOT / "rtl" / "pingstore").glob("*.v") if not path.name.endswith("_ooc_top.v")) + [
    ROOT / "rtl" / "host" / "stream_fifo.v", ROOT / "rtl" / "io" / "sdram_io.v",
    ROOT / "rtl" / "io" / "ddr_clock_out.v", ROOT / "rtl" / "common" / "reset_sync.v"]

DEST_MAC, DEST_IP, DEST_PORT = 0x02000000_0A01, 0xC0A80164, 0x4D42
SLOT_ROWS = 16384
NOT_HELD, WRITING, COMPLETE = 0, 1, 2


# BEAM CONTENT, as the testbench drives it

def mask32(value):
    return value & 0xFFFFFFFF


def beam_word(ping, sample, beam, sector, q):
    mixed = mask32(ping * 0x9E3779B1) ^ mask32(sample * 0x85EBCA6B) ^ mask32(
        ((beam << 3) | (sector << 1) | q) * 0xC2B2AE35)
    return (mixed >> 16) ^ (mixed & 0xFFFF)


def sample_saturated(ping, sample, sector):
    return (ping + sample + sector) % 7 == 0


def ping_flags(ping, sample):
    if ping % 3 == 1 and sample >= 1:
        return 0b0010001
    return 0b1000000 if ping % 3 == 2 else 0


def links_out(ping, sample):
    return 0b0100 if ping % 3 == 1 and sample >= 1 else 0


def remainder(ping, sector):
    value = (ping * 37 + sector * 1031) & 0xFFF
    return value | 0xF000 if value & 0x800 else value


# EXPECTED ENTRY RESULTS
# (ping, sector, first, count, status, slot state or None, mark or None).
# A mark of None is checked only for being below the span's end.

CLAIM_ENTRIES = [
    (2, 0, 0, 3, 8, COMPLETE, 2),
    (2, 1, 0, 2, 0, COMPLETE, 2),
    (0, 0, 0, 3, 5, NOT_HELD, 0),
    (1, 2, 0, 2, 0, COMPLETE, 2),
]

CASES = {
    "claim_with_write_in_flight": {
        "windows": {0: 3, 1: 2, 2: 2},
        "entries": CLAIM_ENTRIES,
        "claim_in_flight": 2,
    },
    "entry_statuses": {
        "windows": {0: 12, 1: 12, 2: 12, 3: 12},
        "entries": [
            (3, 0, 3, 5, 4, None, None),
            (3, 0, 0, 0, 4, None, None),
            (3, 0, 16380, 5, 8, None, None),
            (1, 0, 0, 5, 5, NOT_HELD, 0),
            (9, 0, 0, 5, 5, NOT_HELD, 0),
            (3, 0, 5, 5, 6, WRITING, 7),
            (2, 3, 0, 12, 0, COMPLETE, 12),
            (2, 2, 10, 5, 8, COMPLETE, 12),
            (3, 1, 0, 5, 0, WRITING, 7),
            (3, 0, 10, 5, 8, COMPLETE, 12),
            (3, 0, 10, 2, 0, COMPLETE, 12),
            (3, 0, 0, 10, 0, COMPLETE, 12),
            (3, 1, 0, 10, 0, COMPLETE, 12),
            (3, 2, 0, 10, 0, COMPLETE, 12),
            (3, 3, 0, 10, 7, COMPLETE, 12),
            (2, 1, 5, 7, 0, COMPLETE, 12),
            (2, 0, 0, 12, 0, COMPLETE, 12),
        ],
        "held_by_live": (2, 0, 0, 12),
    },
    "reset_during_resend": {
        "windows": {0: 12, 1: 12},
        "entries": [
            (0, 1, 0, 10, 0, COMPLETE, 12),
            (1, 2, 0, 10, 0, COMPLETE, 12),
            (1, 2, 0, 10, 5, NOT_HELD, 0),
            (1, 2, 0, 10, 5, NOT_HELD, 0),
            (0, 3, 0, 12, 0, COMPLETE, 12),
        ],
        # entries accepted before the reset get nothing, and the resend
        # counter starts again with the ping enable that the reset brings
        "lost": 2,
        "serial_restart": 2,
    },
    "resend_stopped_by_claim": {
        "windows": {0: 20, 1: 20, 2: 20},
        "entries": [
            (0, 1, 0, 20, 0, COMPLETE, 20),
            (1, 0, 0, 10, 0, COMPLETE, 20),
            (0, 2, 0, 5, 5, NOT_HELD, 0),
            (1, 3, 15, 5, 0, COMPLETE, 20),
            (1, 0, 0, 5, 5, NOT_HELD, 0),
        ],
        "stopped": [(0, 1, 0, 20)],
    },
    "window_past_slot": {
        "windows": {0: 16390},
        "entries": [
            (0, 3, 16375, 9, 0, COMPLETE, 16384),
            (0, 3, 16380, 5, 8, COMPLETE, 16384),
            (0, 3, 16380, 4, 0, COMPLETE, 16384),
            (0, 2, 0, 10, 0, COMPLETE, 16384),
        ],
    },
}

# Run only when named. Its stimulus is outside the beam stream's rules, see the README.
PROBES = {
    "probe_beams_right_after_sync": {
        "windows": {0: 3, 1: 2, 2: 2},
        "entries": CLAIM_ENTRIES,
        "claim_in_flight": 2,
    },
}


def slot_word(state, mark):
    return state << 30 | mark


def group_saturated(ping, window, sector, first):
    written = min(window, SLOT_ROWS)
    return any(sample_saturated(ping, sample, sector)
               for sample in range(first, min(first + 5, written)))


def resent_packet(ping, window, sector, first, count, serial):
    last = min(window, SLOT_ROWS) - 1
    flags = ping_flags(ping, last)
    flags = (flags & 0b1111001) | 0b10
    if group_saturated(ping, window, sector, first):
        flags |= 0x80
    header = bytearray()
    header += (0x4D42).to_bytes(2, "big") + bytes([1, sector])
    header += ping.to_bytes(4, "big") + serial.to_bytes(4, "big")
    header += first.to_bytes(2, "big") + bytes([count, flags])
    header += (1000 + ping).to_bytes(4, "big") + mask32(77 + ping * 1013).to_bytes(4, "big")
    header += remainder(ping, sector).to_bytes(2, "big") + bytes([links_out(ping, last), 64])
    header += bytes(4)
    payload = bytearray()
    for sample in range(first, first + count):
        for beam in range(64):
            payload += beam_word(ping, sample, beam, sector, 0).to_bytes(2, "big")
            payload += beam_word(ping, sample, beam, sector, 1).to_bytes(2, "big")
    return prefix(0x4D42) + bytes(header) + bytes(payload)


def end_answer(index, sequence, ping, sector, first, count, serial, sent=None):
    stopped = sent is not None
    body = (0x4D43).to_bytes(2, "big") + bytes([0x83, index]) + sequence.to_bytes(4, "big")
    body += bytes([int(stopped), sector]) + (sent if stopped else count).to_bytes(2, "big") + ping.to_bytes(4, "big")
    body += first.to_bytes(2, "big") + count.to_bytes(2, "big") + serial.to_bytes(4, "big")
    return prefix(0x4D43) + body


def prefix(source_port):
    return (DEST_MAC.to_bytes(6, "big") + DEST_IP.to_bytes(4, "big") + DEST_PORT.to_bytes(2, "big")
            + source_port.to_bytes(2, "big"))


def describe(record):
    return record[:46].hex() + ("..." if len(record) > 46 else "")


def check_case(name, log_path):
    spec = {**CASES, **PROBES}[name]
    problems = []
    text = log_path.read_text()
    if not re.search(r"^END ", text, re.M):
        problems.append("the run did not reach its end")
    if "sdram_model: ERROR" in text:
        problems += re.findall(r"^sdram_model: ERROR.*$", text, re.M)

    entries = [line.split()[1:] for line in text.splitlines() if line.startswith("ENTRY ")]
    records = [bytes.fromhex(line.split()[3]) for line in text.splitlines() if line.startswith("TX ")]
    if len(entries) != len(spec["entries"]):
        problems.append(f"{len(entries)} entry results, expected {len(spec['entries'])}")

    serial = 0
    position = 0

    def take(want, what):
        nonlocal position
        if position >= len(records):
            problems.append(f"{what}: missing, {len(records)} records transmitted")
            return
        got = records[position]
        position += 1
        if got != want:
            where = next((k for k in range(min(len(got), len(want))) if got[k] != want[k]), min(len(got), len(want)))
            problems.append(f"{what}: differs at byte {where} (length {len(got)}, expected {len(want)}):"
                            f" got {describe(got)}, expected {describe(want)}")
    for number, (got, want) in enumerate(zip(entries, spec["entries"])):
        if number == spec.get("serial_restart"):
            serial = 0
        index, sequence, ping, sector, first, count, status = (int(field) for field in got[:7])
        data = int(got[7], 16)
        w_ping, w_sector, w_first, w_count, w_status, w_state, w_mark = want
        label = f"entry ping {ping} sector {sector} first {first} count {count}"
        if (ping, sector, first, count) != (w_ping, w_sector, w_first, w_count):
            problems.append(f"{label}: testbench and checker disagree on the entry")
            continue
        if status != w_status:
            problems.append(f"{label}: status {status}, expected {w_status}")
        if w_status == 4 and data != 0:
            problems.append(f"{label}: data {data:08x} with status 4, expected 0")
        if w_state is not None and data >> 30 != w_state:
            problems.append(f"{label}: slot state {data >> 30}, expected {w_state}")
        if w_mark is not None and data & 0x7FFF != w_mark:
            problems.append(f"{label}: mark {data & 0x7FFF}, expected {w_mark}")
        if w_status == 4 or w_state is None:
            pass
        elif data & 0x3FFF8000:
            problems.append(f"{label}: bits 29:15 of the data word set ({data:08x})")
        if w_status != 0 or number < spec.get("lost", 0):
            continue
        window = spec["windows"][ping]
        starts = list(range(first, first + count, 5))
        if (ping, sector, first, count) in spec.get("stopped", []):
            # Whole packets up to the stop, then an end answer that says stopped
            sent = 0
            while (position < len(records) and records[position][12:14] == b"\x4d\x42"
                   and sent < len(starts)):
                start = starts[sent]
                take(resent_packet(ping, window, sector, start, min(5, first + count - start), serial),
                     f"{label}: resent packet {sent}")
                serial += 1
                sent += 1
            if sent == len(starts):
                problems.append(f"{label}: every packet was sent, so the resend did not stop")
            take(end_answer(index, sequence, ping, sector, first, count, serial, 5 * sent), f"{label}: end answer")
            continue
        for number, start in enumerate(starts):
            take(resent_packet(ping, window, sector, start, min(5, first + count - start), serial),
                 f"{label}: resent packet {number}")
            serial += 1
        take(end_answer(index, sequence, ping, sector, first, count, serial), f"{label}: end answer")

    if "held_by_live" in spec:
        released = re.search(r"^LIVE released (\d+)$", text, re.M)
        ping, sector, first, count = spec["held_by_live"]
        accepted = [line.split() for line in text.splitlines() if line.startswith("ENTRY ")
                    and line.split()[3:7] == [str(ping), str(sector), str(first), str(count)]]
        if not released or not accepted:
            problems.append("live_busy stage missing from the log")
        else:
            starts = [int(line.split()[1]) for line in text.splitlines() if line.startswith("TX ")]
            held = [cycle for cycle in starts if int(accepted[-1][9]) < cycle <= int(released.group(1))]
            if held:
                problems.append(f"records ended at cycles {held} while live_busy was high")
    problems += re.findall(r"^VIOLATION.*$", text, re.M)

    if position != len(records):
        problems.append(f"{len(records) - position} transmitted records more than expected")

    if "claim_in_flight" in spec:
        ping = spec["claim_in_flight"]
        if not re.search(rf"^CLAIM {ping} watched_in_flight 1$", text, re.M):
            problems.append(f"the watched write was not in flight at the claim of ping {ping}, so the case "
                            "did not happen")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build" / "pingstore-unit"))
    parser.add_argument("--no-fault", action="store_true", help="skip the planted fault")
    parser.add_argument("cases", nargs="*")
    arguments = parser.parse_args()
    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    unknown = set(arguments.cases) - set(CASES) - set(PROBES)
    if unknown:
        sys.exit(f"FAIL unknown cases {' '.join(sorted(unknown))}")

    missing = [str(path.relative_to(ROOT)) for path in RTL if not path.exists()]
    if missing or not any(path.name == "store_path.v" for path in RTL):
        print(f"FAIL ping store RTL missing: {' '.join(missing) or 'rtl/pingstore/store_path.v'}")
        sys.exit(1)
    if not build_bench(build / "verilator", RTL):
        print("FAIL testbench does not build")
        sys.exit(1)

    failed = 0
    names = arguments.cases or list(CASES)
    for name in names:
        problems = run_case(build / "verilator", build, name)
        failed += bool(problems)
        print(f"{'FAIL' if problems else 'PASS'} pingstore {name}")
        for problem in problems[:20]:
            print(f"    {problem}")

    # PLANTED FAULTS
    if not arguments.no_fault:
        for folder, name, file, pattern, replacement, case, caught in FAULTS:
            names.append(name)
            problems = plant(build / "fault" / folder, file, pattern, replacement, case, caught)
            failed += bool(problems)
            print(f"{'FAIL' if problems else 'PASS'} pingstore planted fault, {name}")
            for problem in problems:
                print(f"    {problem}")

    print(f"{len(names) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


# Faulty copies of one RTL file each: folder, name, file, line pattern,
# replacement, case, and the problem that the case must report.
FAULTS = [
    ("mark_any_ping", "write completion moves any ping's mark", "rtl/pingstore/ping_store.v",
     r"^(\s*wire done_owner =).*$", r"\1 1'b1;", "claim_with_write_in_flight",
     "entry ping 2 sector 0 first 0 count 3: status 0, expected 8"),
    ("claim_keeps_match", "a claim leaves the ping match of a write in flight", "rtl/pingstore/ping_store.v",
     r"^(\s*assign claimed\[f\] =).*$", r"\1 1'b0;", "claim_with_write_in_flight",
     "entry ping 2 sector 0 first 0 count 3: status 0, expected 8"),
    ("compare_of_another_row", "the owner compare ahead of the grant disagrees with the grant clock", "rtl/pingstore/ping_store.v",
     r"^(\s*issue_match <=).*$", r"\1 ~ping_match;", "claim_with_write_in_flight",
     "VIOLATION owner compare"),
    ("start_with_live_due", "resent packet starts with a live packet due", "rtl/pingstore/resend_output.v",
     r"&& room_two && !live_busy;", "&& room_two;", "entry_statuses",
     "VIOLATION record started"),
    ("start_without_room", "resent packet starts without room for two packets", "rtl/pingstore/resend_output.v",
     r"&& room_two && !live_busy;", "&& !live_busy;", "entry_statuses",
     "VIOLATION record started"),
    ("buffer_reused", "packet buffer filled again before it is handed back", "rtl/pingstore/resend_engine.v",
     r"if \(!buffer_busy\[read_buffer\]\) begin", "if (1'b1) begin", "resend_stopped_by_claim",
     "VIOLATION packet buffer"),
]


def plant(directory, file, pattern, replacement, case, caught):
    directory.mkdir(parents=True, exist_ok=True)
    original = ROOT / file
    text = original.read_text()
    planted = re.sub(pattern, replacement, text, count=1, flags=re.M)
    copy = directory / original.name
    copy.write_text(planted)
    if planted == text:
        return ["the edit did not apply"]
    if not build_bench(directory / "verilator", [copy if path == original else path for path in RTL]):
        return ["the copy does not build"]
    found = run_case(directory / "verilator", directory, case)
    if any(caught in problem for problem in found):
        return []
    return [f"not caught as '{caught}': {found[:3]}"]


def build_bench(directory, sources):
    result = subprocess.run(["verilator", "--binary", "-O2", "-Wno-fatal", "--top-module", "tb_ping_store",
                             "-Mdir", str(directory), "-o", "tb", str(BENCH), str(MODEL)]
                            + [str(path) for path in sources], capture_output=True, text=True)
    (directory.parent / f"{directory.name}_build.log").write_text(result.stdout + result.stderr)
    if result.returncode:
        print(result.stderr[-3000:])
    return result.returncode == 0


def run_case(directory, build, name):
    log_path = build / f"{name}.log"
    if log_path.exists():
        log_path.unlink()
    try:
        run = subprocess.run([str(directory / "tb"), f"+case={name}", f"+log={log_path}"],
                             capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        return ["timed out"]
    output = run.stdout + run.stderr
    (build / f"{name}.out").write_text(output)
    problems = check_case(name, log_path) if log_path.exists() else ["no log written"]
    problems += re.findall(r"^sdram_model: ERROR.*$", output, re.M)
    if run.returncode:
        problems.append(f"simulation exit {run.returncode}")
    return problems


if __name__ == "__main__":
    main()
