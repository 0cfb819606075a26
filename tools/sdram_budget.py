#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

TRELLIS = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")
CELLS = os.path.join(TRELLIS, "ECP5/timing/speed_7/cells.json")

CLOCK_NS = 1000.0 / 96.0
PHASE_STEP = 7.5

# ASSUMED FIGURES
# The part: a common 256 Mbit x16 SDR SDRAM in its 133 MHz grade at CAS latency 2 (ns).
PART = {
    "tIS": 1.5,     # command and address setup
    "tIH": 0.8,     # command and address hold
    "tDS": 1.5,     # write data setup
    "tDH": 0.8,     # write data hold
    "tAC": 6.0,     # access time from the clock, CAS latency 2
    "tOH": 3.0,     # output hold
    "tLZ": 1.0,     # output on after the clock
    "tHZ": 6.0,     # output off after the clock, CAS latency 2
}
# The board: flight time of every SDRAM net, one way, and the skew between clk_dsp and
# sdram_clk_shifted at the I/O cells, PLL output phase error included (ns).
FLIGHT = (0.2, 0.6)
SKEW = 0.3
# The 24 MHz sample reference that PLL A multiplies, its frequency tolerance (ppm).
REFERENCE_PPM = 50.0

ROWS = 8192
REFRESH_LIMIT_MS = 64.0
# A refresh that falls due behind committed work waits at most this long (clocks), as derived in
# the refresh section of the SDRAM part.
REFRESH_LATE_CLOCKS = 530


def fail(message):
    sys.exit(f"sdram_budget: {message}")


def read_parameter(path, name):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    found = re.search(r"parameter\s+integer\s+%s\s*=\s*(\d+)" % name, text)
    if not found:
        fail(f"no parameter {name} in {path}")
    return int(found.group(1))


def cell_timing(cells, cell, kind, pin):
    entries = cells.get(cell)
    if entries is None:
        fail(f"no {cell} in {CELLS}")
    for entry in entries:
        if kind == "path" and entry.get("type") == "IOPath" and entry.get("to_pin") == pin:
            return min(entry["rising"] + entry["falling"]), max(entry["rising"] + entry["falling"])
        if kind in ("setup", "hold") and entry.get("type") == "SetupHold" and entry.get("pin") == pin:
            return max(entry[kind])
    fail(f"no {kind} figure for {pin} of {cell} in {CELLS}")


def load_cells():
    try:
        cells = json.load(open(CELLS))
    except OSError as error:
        fail(f"cannot read {CELLS}: {error.strerror}")
    ps = {
        "oreg": cell_timing(cells, "IOLOGIC:MODE=OREG", "path", "IOLDO"),
        "tsreg": cell_timing(cells, "IOLOGIC:MODE=TSREG", "path", "IOLTO"),
        "oddr": cell_timing(cells, "IOLOGIC:MODE=ODDRX1F", "path", "IOLDO"),
        "ireg_setup": cell_timing(cells, "IOLOGIC:MODE=IREG", "setup", "DI"),
        "ireg_hold": cell_timing(cells, "IOLOGIC:MODE=IREG", "hold", "DI"),
        "out": cell_timing(cells, "PIO:IOTYPE=LVCMOS33", "path", "PAD"),
    }
    for entry in cells["PIO:IOTYPE=LVCMOS33"]:
        if entry.get("type") == "IOPath" and entry.get("from_pin") == "PADDT":
            ps["enable"] = (min(entry["rising"]), max(entry["rising"]))
        if entry.get("type") == "IOPath" and entry.get("from_pin") == "PAD":
            ps["in"] = (min(entry["rising"]), max(entry["rising"]))
    for name in ("enable", "in"):
        if name not in ps:
            fail(f"no PIO {name} delay in {CELLS}")
    return {name: tuple(v / 1000.0 for v in value) if isinstance(value, tuple) else value / 1000.0
            for name, value in ps.items()}


def budget(io, phase, latency, capture):
    t = CLOCK_NS
    shift = phase / 360.0 * t

    # every time from the clk_dsp edge that loads the I/O registers
    clock_early = shift - SKEW + io["oddr"][0] + io["out"][0] + FLIGHT[0]
    clock_late = shift + SKEW + io["oddr"][1] + io["out"][1] + FLIGHT[1]
    command_early = io["oreg"][0] + io["out"][0] + FLIGHT[0]
    command_late = io["oreg"][1] + io["out"][1] + FLIGHT[1]
    enable_late = io["tsreg"][1] + io["enable"][1] + FLIGHT[1]
    data_late = max(command_late, enable_late)

    # read word for the SDRAM edge CL clocks after the READ, at the capture register
    window_open = clock_late + (latency - 1) * t + PART["tAC"] + FLIGHT[1] + io["in"][1]
    window_close = clock_early + latency * t + PART["tOH"] + FLIGHT[0] + io["in"][0]
    edge = capture * t

    rows = [
        ("command and address setup", clock_early - command_late - PART["tIS"]),
        ("command and address hold", t + command_early - clock_late - PART["tIH"]),
        ("write data setup, output enable included", clock_early - data_late - PART["tDS"]),
        ("write data hold", t + command_early - clock_late - PART["tDH"]),
        ("read setup at the capture edge", edge - window_open - io["ireg_setup"]),
        ("read hold at the capture edge", window_close - edge - io["ireg_hold"]),
        # a WRITE 5 clocks after the BURST TERMINATE that ends a read, against the part's tHZ
        ("bus turnaround, read to write", (latency + 3) * t + io["tsreg"][0] + io["enable"][0]
                                          - (latency * t + clock_late + PART["tHZ"] + FLIGHT[1])),
        # a READ in the clock after the last write word, against the part's tLZ
        ("bus turnaround, write to read", t + clock_early + (latency - 1) * t + PART["tLZ"]
                                          - (t + io["tsreg"][1] + io["enable"][1] + FLIGHT[1])),
    ]
    figures = {
        "SDRAM clock at the part": (clock_early, clock_late),
        "command at the part": (command_early, command_late),
        "read word valid at the capture register": (window_open, window_close),
        "capture edge": (edge, edge),
    }
    return rows, figures


def refresh_interval(refresh_ns, clock_ps, ppm):
    # longest time between two refreshes of one row, with clk_dsp slow by the reference tolerance
    grid = refresh_ns * 1000 // clock_ps
    clocks = ROWS * grid + REFRESH_LATE_CLOCKS
    return clocks, clocks * CLOCK_NS * (1 + ppm * 1e-6) / 1e6


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--phase", type=float, help="SDRAM clock phase in degrees, default from rtl/io/mbes_clocks.v")
    parser.add_argument("--sweep", action="store_true", help="smallest margin at every phase step")
    parser.add_argument("--ppm", type=float, default=REFERENCE_PPM, help="sample reference tolerance in ppm")
    args = parser.parse_args()

    phase = args.phase
    if phase is None:
        phase = read_parameter("rtl/io/mbes_clocks.v", "SDRAM_CLOCK_PHASE")
    latency = read_parameter("rtl/pingstore/sdram_controller.v", "CAS_LATENCY")
    capture = latency + 1
    io = load_cells()

    print(f"clock {CLOCK_NS:.3f} ns, SDRAM clock phase {phase} degrees, CAS latency {latency}, "
          f"capture {capture} clk_dsp edges after the READ leaves its register")
    print(f"I/O cells from {CELLS} (ns, min to max):")
    for name, value in io.items():
        print(f"  {name:11s} {value if isinstance(value, float) else '%.3f to %.3f' % value}")

    rows, figures = budget(io, phase, latency, capture)
    print("times after the launching clk_dsp edge (ns):")
    for name, (early, late) in figures.items():
        print(f"  {name:42s} {early:7.3f} to {late:7.3f}")
    print("margins (ns):")
    for name, margin in rows:
        print(f"  {name:42s} {margin:7.3f}")

    if args.sweep:
        print("smallest margin by phase (ns):")
        for step in range(int(360 / PHASE_STEP)):
            swept = step * PHASE_STEP
            smallest = min(margin for _, margin in budget(io, swept, latency, capture)[0])
            print(f"  {swept:6.1f} {smallest:7.3f}")

    refresh_ns = read_parameter("rtl/pingstore/sdram_controller.v", "REFRESH_NS")
    clock_ps = read_parameter("rtl/pingstore/sdram_controller.v", "CLOCK_PS")
    clocks, interval = refresh_interval(refresh_ns, clock_ps, args.ppm)
    refresh_margin = REFRESH_LIMIT_MS - interval
    print(f"refresh: {ROWS} x {refresh_ns * 1000 // clock_ps} + {REFRESH_LATE_CLOCKS} = {clocks} clocks, "
          f"{interval:.4f} ms with the reference {args.ppm:g} ppm slow")
    print("margin (ms):")
    print(f"  {'row refresh interval against ' + str(REFRESH_LIMIT_MS) + ' ms':42s} {refresh_margin:7.4f}")
    rows = rows + [("row refresh interval", refresh_margin)]

    short = [name for name, margin in rows if margin < 0]
    if short:
        print("sdram_budget: FAIL, negative margin: " + ", ".join(short))
        return 1
    print("sdram_budget: every margin positive")
    return 0


if __name__ == "__main__":
    sys.exit(main())
