#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil
import struct
import subprocess
import sys
import zlib

ROOT = pathlib.Path(__file__).resolve().parents[2]

# Register read of ID, VERSION, STATUS, PING_NUMBER, TEMPERATURE and FLASH_STATUS
DEVICE_MAC = bytes.fromhex("0250c2000001")
DEVICE_IP = bytes([192, 168, 1, 16])
HOST_MAC = bytes.fromhex("020000aa0064")
HOST_IP = bytes([192, 168, 1, 100])
REGISTERS = [0x00, 0x01, 0x03, 0x04, 0x80, 0xA1]

# Planted fault: the ping timing phase counter left without reset, which reaches the sample clock pins
FAULT_FILE = "rtl/beam/ping_timing.v"
FAULT_LINE = "            phase              <= 7'd79;\n"
FAULT_RUN_US = 30.0


def ones_complement_sum(data):
    total = sum(struct.unpack(f">{len(data) // 2}H", data))
    while total > 0xFFFF:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def request_frame():
    payload = struct.pack(">HBBI", 0x4D43, 2, len(REGISTERS), 1)
    for address in REGISTERS:
        payload += struct.pack(">II", address, 0)
    udp = struct.pack(">HHHH", 40000, 0x4D43, 8 + len(payload), 0) + payload
    ip = struct.pack(">BBHHHBBH4s4s", 0x45, 0, 20 + len(udp), 1, 0x4000, 64, 17, 0, HOST_IP, DEVICE_IP)
    ip = ip[:10] + struct.pack(">H", ~ones_complement_sum(ip) & 0xFFFF) + ip[12:]
    frame = DEVICE_MAC + HOST_MAC + b"\x08\x00" + ip + udp
    frame += bytes(max(0, 60 - len(frame)))
    frame += struct.pack("<I", zlib.crc32(frame))
    return bytes([0x55] * 7 + [0xD5]) + frame


def sources(rtl):
    listed = (ROOT / "flow/sources.f").read_text().split()
    files = [rtl / pathlib.Path(name).relative_to("rtl") for name in listed]
    files += [rtl / "io/mbes_pll_model.v", rtl / "io/dtr_model.v", rtl / "io/usrmclk_model.v"]
    files += [ROOT / "tests/common/sdram_model.v", ROOT / "tests/common/spi_flash_model.v"]
    return [str(f) for f in files]


def start(rtl, out, request_file, request_bytes, run_us):
    out.mkdir(parents=True, exist_ok=True)
    binary = out / "fourstate.vvp"
    command = ["iverilog", "-g2012", "-Wno-timescale", "-DSIMULATION",
               f"-I{rtl}/ddc", f"-I{rtl}/link", f"-I{rtl}/beam", "-s", "fourstate_tb",
               f"-Pfourstate_tb.REQUEST_FILE=\"{request_file}\"", f"-Pfourstate_tb.REQUEST_BYTES={request_bytes}",
               f"-Pfourstate_tb.RUN_US={run_us}", "-o", str(binary),
               str(ROOT / "tests/fourstate/fourstate_tb.v")] + sources(rtl)
    build = subprocess.run(command, capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stdout + build.stderr)
        return None
    log = open(out / "run.log", "w")
    return subprocess.Popen(["vvp", "-n", str(binary)], stdout=log, stderr=subprocess.STDOUT), out / "run.log"


# The verdict line of a finished run: PASS, or FAIL with its reason. None when it has none.
def finish(started, title):
    print(title)
    if started is None:
        print("  build failed")
        return None
    process, log = started
    status = process.wait()
    lines = [line for line in log.read_text().splitlines() if re.match(r"^(fourstate:|PASS|FAIL|UNKNOWN)", line)]
    for line in lines[:12]:
        print("  " + line)
    verdicts = [line for line in lines if line.startswith(("PASS", "FAIL"))]
    if status != 0 or len(verdicts) != 1:
        print(f"  run ended without a verdict (exit status {status})")
        return None
    return verdicts[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build/fourstate"))
    parser.add_argument("--run-us", type=float, default=200.0)
    parser.add_argument("--rtl", help="run this RTL folder only, with no planted fault")
    args = parser.parse_args()
    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)

    frame = request_frame()
    request_file = build / "request.hex"
    request_file.write_text("".join(f"{byte:02x}\n" for byte in frame))

    if args.rtl:
        verdict = finish(start(pathlib.Path(args.rtl).resolve(), build / "given", request_file, len(frame), args.run_us),
                         f"{args.rtl}:")
        print("fourstate: PASS" if verdict == "PASS" else "fourstate: FAIL")
        return 0 if verdict == "PASS" else 1

    faulty = build / "faulty"
    shutil.rmtree(faulty, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", faulty / "rtl")
    text = (faulty / FAULT_FILE).read_text()
    if text.count(FAULT_LINE) != 1:
        print(f"fourstate: FAIL, the planted fault's line is not in {FAULT_FILE} once")
        return 1
    (faulty / FAULT_FILE).write_text(text.replace(FAULT_LINE, ""))

    # The faulty copy shows unknown pins from the end of the reset, so a short run is enough
    good_run = start(ROOT / "rtl", build / "rtl", request_file, len(frame), args.run_us)
    bad_run = start(faulty / "rtl", faulty / "run", request_file, len(frame), FAULT_RUN_US)
    good = finish(good_run, "image RTL:")
    bad = finish(bad_run, f"planted fault, no reset on the phase counter in {FAULT_FILE}:")

    caught = bad is not None and re.match(r"FAIL: \d+ unknown output values", bad)
    if good == "PASS" and caught:
        print("fourstate: PASS, no unknown control output, and the planted fault is caught")
        return 0
    print(f"fourstate: FAIL, image {good}, planted fault {'caught' if caught else 'not caught'}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
