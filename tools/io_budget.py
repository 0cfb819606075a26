#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import sys

TRELLIS = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")
CELLS = os.path.join(TRELLIS, "ECP5/timing/speed_7/cells.json")
TILES = os.path.join(TRELLIS, "ECP5/tiledata/PICL0/bits.db")

CLOCK_DSP_NS = 1000.0 / 96.0
SAMPLE_PERIOD_NS = 80 * CLOCK_DSP_NS
UNIT_INTERVAL_NS = 1000.0 / 384.0
RGMII_HALF_NS = 4.0

# ASSUMED FIGURES (ns unless named otherwise)
ASSUMED = {
    # front end, cable and board of a link
    "front_end_skew": 0.150,        # forwarded clock edge against either lane's bit centre at the front end, static
    "front_end_jitter": 0.100,      # lane bit edges against the forwarded clock, peak to peak
    "cable_skew": 0.100,            # pair to pair inside one cable, connectors and traces included
    "eclk_insertion": (0.6, 1.2),   # LVDS clock buffer output through ECLKSYNCB and the bank edge clock to IDDRX2F
    "delay_intrinsic": (0.0, 0.2),  # DELAYF at 0 taps
    "delay_step": 0.025,            # DELAYF tap
    "link_drift": 0.150,            # clock path against data path after the taps were set, temperature and supply
    # Ethernet PHY and board
    "phy_rx_setup": 1.2,            # RXD valid before RXC at the PHY pins, receive clock delay on
    "phy_rx_hold": 1.2,             # RXD valid after RXC at the PHY pins, receive clock delay on
    "phy_rx_skew": 0.5,             # RXD against RXC at the PHY pins, receive clock delay off
    "phy_tx_setup": 1.0,            # TXD before TXC needed at the PHY pins, transmit delay off
    "phy_tx_hold": 1.0,             # TXD after TXC needed at the PHY pins, transmit delay off
    "rgmii_board_skew": 0.100,      # flight time of a data net against its clock net
    "rxc_insertion": (1.0, 3.0),    # LVCMOS25 clock buffer output through the global buffer and primary network to IDDRX1F
    "pll_b_skew": 0.200,            # eth_txc_clk against eth_tx_clk at the I/O cells, PLL phase error included
    "pll_b_duty": 0.200,            # half period error of either PLL B output
    # front-end outputs
    "clk_dsp_skew": 0.300,          # clk_dsp between any two output cells
    "front_end_sample": SAMPLE_PERIOD_NS / 4,   # front end samples the sync this long after each sample clock edge
    "front_end_setup": 2.0,         # front-end sync receiver
    "front_end_hold": 2.0,
    "cable_length_spread": 10.0,    # sample clock arrival between the longest and the shortest cable (2 m at 5 ns/m)
    # PPS
    "pps_width": 1000.0,            # shortest PPS high time
    "pps_route": (0.5, 3.0),        # input buffer output to the first synchronizer flop, through the fabric
    "reference_ppm": 50.0,          # 24 MHz sample reference
}

# Negative margins of the design as built, each with its review row. A listed miss that turns
# positive fails too, so the list must follow the design.
KNOWN_MISSES = {
    "RGMII receive setup, PHY clock delay off": "DR-30",
}


def fail(message):
    sys.exit(f"io_budget: {message}")


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def load_cells():
    try:
        cells = json.load(open(CELLS))
    except OSError as error:
        fail(f"cannot read {CELLS}: {error.strerror}")

    def path(cell, source, target):
        for entry in cells.get(cell, []):
            if entry.get("type") == "IOPath" and entry.get("from_pin") == source and entry.get("to_pin") == target:
                values = entry["rising"] + entry["falling"]
                return min(values) / 1000.0, max(values) / 1000.0
        fail(f"no {source} to {target} figure of {cell} in {CELLS}")

    def check(cell, kind):
        for entry in cells.get(cell, []):
            if entry.get("type") == "SetupHold" and entry.get("pin") == "DI":
                return max(entry[kind]) / 1000.0
        fail(f"no {kind} figure for DI of {cell} in {CELLS}")

    return {
        "lvds_in": path("PIO:IOTYPE=LVDS", "PAD", "PADDI"),
        "lvds_out": path("PIO:IOTYPE=LVDS", "PADDO", "PAD"),
        "lvcmos25_in": path("PIO:IOTYPE=LVCMOS25", "PAD", "PADDI"),
        "lvcmos25_out": path("PIO:IOTYPE=LVCMOS25", "PADDO", "PAD"),
        "lvcmos33_in": path("PIO:IOTYPE=LVCMOS33", "PAD", "PADDI"),
        "oreg": path("IOLOGIC:MODE=OREG", "CLK", "IOLDO"),
        "oddrx1f": path("IOLOGIC:MODE=ODDRX1F", "CLK", "IOLDO"),
        "iddrx2f_setup": check("IOLOGIC:MODE=IDDRX2F", "setup"),
        "iddrx2f_hold": check("IOLOGIC:MODE=IDDRX2F", "hold"),
        "iddrx1f_setup": check("IOLOGIC:MODE=IDDRX1F", "setup"),
        "iddrx1f_hold": check("IOLOGIC:MODE=IDDRX1F", "hold"),
    }


def delay_field_bits():
    found = re.search(r"^\.config IOLOGICA\.DELAY\.DEL_VALUE ([01]+)$", read_text(TILES), re.M)
    if not found:
        fail(f"no IOLOGICA.DELAY.DEL_VALUE field in {TILES}")
    return len(found.group(1))


def design_figures():
    clocks = read_text("rtl/io/mbes_clocks.v")
    phase = re.search(r"localparam\s+integer\s+ETH_TXC_PHASE\s*=\s*(\d+)", clocks)
    if not phase:
        fail("no ETH_TXC_PHASE in rtl/io/mbes_clocks.v")
    pads = read_text("rtl/io/link_io.v")
    width = re.search(r"input\s+wire\s+\[(\d+):0\]\s+lane0_delay", pads)
    if not width:
        fail("no lane0_delay port in rtl/io/link_io.v")
    registers = read_text("rtl/host/register_file.v")
    reset = re.search(r"link_delay\s*<=\s*\{8\{7'd(\d+)\}\}\s*;", registers)
    if not reset:
        fail("no reset value of link_delay in rtl/host/register_file.v")
    receive = read_text("rtl/io/rgmii_io.v")
    return {
        "txc_phase": float(phase.group(1)),
        "tap_bits": int(width.group(1)) + 1,
        "link_delay_reset": int(reset.group(1)),
        "rgmii_rx_delay_cells": len(re.findall(r"\bDELAY[FG]\b", receive)),
    }


# LINK RECEIVE

def spans(values):
    runs = []
    for value in values:
        if runs and value == runs[-1][1] + 1:
            runs[-1][1] = value
        else:
            runs.append([value, value])
    return ", ".join(f"{low} to {high}" for low, high in runs) or "none"


def link_window(cells, taps, step):
    # Times at the IDDRX2F relative to the edge clock edge that is centred on a bit at the pins.
    # The front end centres its clock on the bit, so the bit holds from -UI/2 to +UI/2 there.
    skew = ASSUMED["front_end_skew"] + ASSUMED["cable_skew"] + ASSUMED["front_end_jitter"] / 2
    data = [cells["lvds_in"][i] + ASSUMED["delay_intrinsic"][i] + taps * step for i in (0, 1)]
    clock = [cells["lvds_in"][i] + ASSUMED["eclk_insertion"][i] for i in (0, 1)]
    opens = -UNIT_INTERVAL_NS / 2 + skew + data[1] - clock[0]
    closes = UNIT_INTERVAL_NS / 2 - skew + data[0] - clock[1]

    # the edge may sit in the eye of a neighbouring bit, which the comma search absorbs
    middle = (opens + closes) / 2
    shift = round(middle / UNIT_INTERVAL_NS) * UNIT_INTERVAL_NS
    drift = ASSUMED["link_drift"]
    early = -(opens - shift) - cells["iddrx2f_setup"] - drift
    late = (closes - shift) - cells["iddrx2f_hold"] - drift
    return early, late


def link_budget(cells, design, options):
    step = options.delay_step
    taps = 2 ** design["tap_bits"]
    rows = [("link tap range against one unit interval", (taps - 1) * step - UNIT_INTERVAL_NS)]

    # A sweep of the taps against the error counters measures the eye as it is on the board, so
    # the static skews and the spread of the assumed delays drop out and only jitter, drift and
    # the tap step are left.
    eye = UNIT_INTERVAL_NS - ASSUMED["front_end_jitter"] - cells["iddrx2f_setup"] - cells["iddrx2f_hold"]
    rows.append(("link lane at the swept tap, each side", eye / 2 - step / 2 - ASSUMED["link_drift"]))

    setting = design["link_delay_reset"] if options.link_taps is None else options.link_taps
    label = "the reset value of LINK_DELAY" if options.link_taps is None else f"{setting} taps"
    early, late = link_window(cells, setting, step)
    rows.append((f"link lane at {label}, early side", early))
    rows.append((f"link lane at {label}, late side", late))

    best = max(range(taps), key=lambda tap: min(link_window(cells, tap, step)))
    good = [tap for tap in range(taps) if min(link_window(cells, tap, step)) >= 0]
    figures = {
        "unit interval": UNIT_INTERVAL_NS,
        "tap range": (taps - 1) * step,
        "eye at the IDDRX2F after jitter, setup and hold": eye,
        f"smaller side at the best fixed tap ({best}) with the assumed figures": min(link_window(cells, best, step)),
        "fixed taps with both sides positive": spans(good),
    }
    return rows, figures


# RGMII

def rgmii_receive(cells, design, phy_delay, insertion=None):
    insertion = insertion or ASSUMED["rxc_insertion"]
    data = [cells["lvcmos25_in"][i] + (-1, 1)[i] * ASSUMED["rgmii_board_skew"] for i in (0, 1)]
    clock = [cells["lvcmos25_in"][i] + insertion[i] for i in (0, 1)]
    if design["rgmii_rx_delay_cells"]:
        fail("rgmii_io.v now delays the receive data; the receive budget must be extended for it")
    mode = "on" if phy_delay else "off"
    if phy_delay:
        setup = ASSUMED["phy_rx_setup"] + clock[0] - data[1] - cells["iddrx1f_setup"]
        hold = ASSUMED["phy_rx_hold"] + data[0] - clock[1] - cells["iddrx1f_hold"]
    else:
        setup = clock[0] - data[1] - ASSUMED["phy_rx_skew"] - cells["iddrx1f_setup"]
        hold = RGMII_HALF_NS - ASSUMED["phy_rx_skew"] + data[0] - clock[1] - cells["iddrx1f_hold"]
    return [(f"RGMII receive setup, PHY clock delay {mode}", setup),
            (f"RGMII receive hold, PHY clock delay {mode}", hold)]


def rgmii_transmit(cells, phase):
    # TXD and TXC leave through the same ODDRX1F and LVCMOS25 buffer, so only their spread stays
    spread = (cells["oddrx1f"][1] - cells["oddrx1f"][0]) + (cells["lvcmos25_out"][1] - cells["lvcmos25_out"][0])
    shift = phase / 360.0 * 2 * RGMII_HALF_NS
    skew = ASSUMED["pll_b_skew"] + ASSUMED["rgmii_board_skew"] + spread
    duty = ASSUMED["pll_b_duty"]
    return [
        ("RGMII transmit setup, rising edge", shift - skew - ASSUMED["phy_tx_setup"]),
        ("RGMII transmit hold, rising edge", RGMII_HALF_NS - duty - shift - skew - ASSUMED["phy_tx_hold"]),
        ("RGMII transmit setup, falling edge", shift - 2 * duty - skew - ASSUMED["phy_tx_setup"]),
        ("RGMII transmit hold, falling edge", RGMII_HALF_NS - duty - shift - skew - ASSUMED["phy_tx_hold"]),
    ]


# FRONT-END OUTPUTS AND PPS

def front_end_outputs(cells, sample_at):
    spread = (cells["oreg"][1] - cells["oreg"][0]) + (cells["lvds_out"][1] - cells["lvds_out"][0])
    skew = ASSUMED["clk_dsp_skew"] + ASSUMED["cable_skew"] + spread
    half = SAMPLE_PERIOD_NS / 2
    instants = ASSUMED["clk_dsp_skew"] + spread + ASSUMED["cable_length_spread"]
    return [
        ("ping sync setup at the front end", sample_at - skew - ASSUMED["front_end_setup"]),
        ("ping sync hold at the front end", half - sample_at - skew - ASSUMED["front_end_hold"]),
        ("sample instants across boards against half a sample period", half - instants),
    ], {"sample instants across boards": instants}


def pps_budget(cells, width):
    spread = (cells["lvcmos33_in"][1] - cells["lvcmos33_in"][0]) + ASSUMED["pps_route"][1] - ASSUMED["pps_route"][0]
    ticks_per_second = 96e6 * ASSUMED["reference_ppm"] * 1e-6
    return [("PPS high time against two clk_dsp periods", width - 2 * CLOCK_DSP_NS)], {
        "PPS edge to the tick count restart (clk_dsp edges)": "3 to 4",
        "time stamp uncertainty (ticks)": 1 + spread / CLOCK_DSP_NS,
        "ticks per PPS second off 96,000,000 at the reference tolerance": ticks_per_second,
    }


# REPORT

def evaluate(arguments, quiet=False):
    cells = load_cells()
    design = design_figures()
    design["tap_bits"] = min(design["tap_bits"], delay_field_bits())
    say = (lambda *_: None) if quiet else print

    sections = []
    rows, figures = link_budget(cells, design, arguments)
    sections.append(("Front-end link receive", rows, figures))
    phase = design["txc_phase"] if arguments.txc_phase is None else arguments.txc_phase
    rows = rgmii_receive(cells, design, arguments.phy_rx_delay_on)
    figures = {"TXC phase (degrees)": phase}
    for delay in (True, False):
        good = [step / 1000.0 for step in range(5001)
                if min(margin for _, margin in rgmii_receive(cells, design, delay, (step / 1000.0,) * 2)) >= 0]
        figures[f"RXC insertion with both receive margins positive, PHY delay {('off', 'on')[delay]} (ns)"] = \
            f"{good[0]:.3f} to {good[-1]:.3f}" if good else "none"
    sections.append(("RGMII", rows + rgmii_transmit(cells, phase), figures))
    rows, figures = front_end_outputs(cells, arguments.front_end_sample)
    sections.append(("Sample clock and ping sync outputs", rows, figures))
    rows, figures = pps_budget(cells, arguments.pps_width)
    sections.append(("PPS input", rows, figures))

    say(f"I/O cells from {CELLS} (ns, min to max):")
    for name, value in cells.items():
        say(f"  {name:14s} " + (f"{value:.3f}" if isinstance(value, float) else "%.3f to %.3f" % value))
    say(f"DELAYF taps: {2 ** design['tap_bits']} ({design['tap_bits']}-bit DEL_VALUE), "
        f"LINK_DELAY reset value {design['link_delay_reset']}")

    failures, misses, count = [], [], 0
    for title, rows, figures in sections:
        say(f"\n{title}")
        for name, value in figures.items():
            say(f"  {name:62s} {value if isinstance(value, str) else '%10.3f' % value}")
        for name, margin in rows:
            count += 1
            listed = KNOWN_MISSES.get(name)
            if margin >= 0 and listed:
                verdict = f"FAIL, listed as a miss ({listed}) but positive"
                failures.append(name)
            elif margin >= 0:
                verdict = "pass"
            elif listed:
                verdict = f"MISS ({listed})"
                misses.append(name)
            else:
                verdict = "FAIL"
                failures.append(name)
            say(f"  {name:62s} {margin:10.3f}  {verdict}")
    return count, failures, misses


def run_cases(path, parser):
    bad = 0
    lines = [line.strip() for line in read_text(path).splitlines()]
    cases = [line for line in lines if line and not line.startswith("#")]
    if not cases:
        fail(f"no cases in {path}")
    for line in cases:
        if "|" not in line:
            fail(f"{path}: unparsed line: {line}")
        options, expected = (part.strip() for part in line.split("|", 1))
        _, failures, _ = evaluate(parser.parse_args(shlex.split(options)), quiet=True)
        if expected in failures:
            print(f"  fails as expected on {expected}: {options}")
        else:
            print(f"  FAIL, {options} does not fail on {expected} (fails on: {', '.join(failures) or 'nothing'})")
            bad += 1
    print(f"io_budget: {len(cases) - bad} of {len(cases)} bad inputs fail as expected")
    return 1 if bad else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--link-taps", type=int, help="evaluate the lanes at this DELAYF setting")
    parser.add_argument("--delay-step", type=float, default=ASSUMED["delay_step"], help="DELAYF tap in ns")
    parser.add_argument("--txc-phase", type=float, help="eth_txc_clk phase in degrees, default from the RTL")
    parser.add_argument("--phy-rx-delay-on", action="store_true", help="PHY receive clock delay on")
    parser.add_argument("--front-end-sample", type=float, default=ASSUMED["front_end_sample"],
                        help="front-end sync sampling point after the sample clock edge, ns")
    parser.add_argument("--pps-width", type=float, default=ASSUMED["pps_width"], help="PPS high time, ns")
    parser.add_argument("--cases", help="file of bad inputs, each 'options | row that must fail'")
    arguments = parser.parse_args()

    if arguments.cases:
        return run_cases(arguments.cases, parser)

    count, failures, misses = evaluate(arguments)
    print()
    if failures:
        print("io_budget: FAIL, negative margin: " + ", ".join(failures))
        return 1
    print(f"io_budget: {count - len(misses)} of {count} margins positive, listed misses: "
          + (", ".join(f"{name} ({KNOWN_MISSES[name]})" for name in misses) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
