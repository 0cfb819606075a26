#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_pinout  # noqa: E402

REPOSITORY = check_pinout.REPOSITORY
LPF = os.path.join(REPOSITORY, "constraints", "mbes.lpf")
PLAN = os.path.join(REPOSITORY, "doc", "pin_bank_plan.rst")

# Why each bank has its voltage
BANK_REASON = {
    0: "the Ethernet PHY's RGMII and management pins and the 25 MHz crystal run at 2.5 V",
    1: "the SDR SDRAM is a 3.3 V part",
    2: "LVDS inputs and true LVDS outputs need 2.5 V, and only the left and right banks have them",
    3: "LVDS outputs of board D, 2.5 V for the same reason as bank 2",
    4: "3.3 V board signals",
    6: "LVDS outputs of board B and the 24 MHz reference, 2.5 V for the same reason as bank 7",
    7: "LVDS inputs and true LVDS outputs need 2.5 V, and only the left and right banks have them",
    8: "the configuration flash, at the 3.3 V of CONFIG_IOVOLTAGE",
}

# Why each port sits where it does, by the first pattern that matches the port bit
PORT_REASON = [
    (r"fe_[ab]_clk$", "forwarded link clock on a PCLKT pin of bank 7, which feeds the board's ECLKSYNCB"),
    (r"fe_[cd]_clk$", "forwarded link clock on a PCLKT pin of bank 2, which feeds the board's ECLKSYNCB"),
    (r"fe_[a-d]_lane\d$", "DELAYF and IDDRX2F on the board's edge clock, so in the bank of its clock"),
    (r"fe_[a-d]_(sclk|sync)$", "true LVDS output, which needs the A pin of a left or right pair"),
    (r"ref_clk_24m$", "PLL input pin, dedicated path to PLL A"),
    (r"eth_clk_25m$", "PLL input pin, dedicated path to PLL B"),
    (r"rgmii_rxc$", "PCLKT pin, drives eth_rx_clk on the global network"),
    (r"rgmii_(rxd\[\d\]|rx_ctl)$", "IDDRX1F on RXC, beside the PHY"),
    (r"rgmii_(txc|txd\[\d\]|tx_ctl)$", "ODDRX1F, fast slew, beside the PHY"),
    (r"(mdc|mdio)$", "PHY management, in the PHY's bank"),
    (r"phy_reset_n$", "PHY hardware reset, in the PHY's bank: low from configuration until the clk_dsp reset has been released for 2^20 clk_dsp clocks in all (10.92 ms when no later reset comes first), then high until the next configuration"),
    (r"sdram_clk$", "ODDRX1F on sdram_clk_shifted, in the SDRAM bank"),
    (r"sdram_", "I/O cell register on clk_dsp, 8 mA fast slew, all SDRAM pins in one bank"),
    (r"pps_in$", "synchronized in the fabric, pull-down so an open input reads low"),
    (r"reset_n$", "synchronized in the fabric, pull-up so an open input reads high"),
    (r"programn_out$", "open drain onto the board's PROGRAMN pull-up"),
    (r"(led|spare)\[\d\]$", "slow 3.3 V board signal"),
    (r"flash_", "configuration pin of the boot flash, used through USRMCLK after configuration"),
]


def reason(bit):
    for pattern, text in PORT_REASON:
        if re.match(pattern, bit):
            return text
    raise check_pinout.PinoutError(f"port {bit} has no reason in tools/pin_bank_plan.py")


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for index, row in enumerate([header] + rows):
        for column, cell in enumerate(row):
            lead = "   * - " if column == 0 else "     - "
            lines.append((lead + cell).rstrip())
    return lines


def plan(lpf):
    errors = []
    ports = check_pinout.read_ports(check_pinout.TOP_LEVEL)
    package = check_pinout.Package(check_pinout.DATABASE, check_pinout.PACKAGE)
    constraints = check_pinout.Constraints()
    check_pinout.read_lpf(lpf, constraints, errors)
    placed = check_pinout.check(ports, constraints, package, errors)
    if errors:
        raise check_pinout.PinoutError("; ".join(errors))
    bits = check_pinout.port_bits(ports)

    bank_pins = {}
    for pin, data in package.pins.items():
        bank_pins.setdefault(data["bank"], []).append(pin)
    used = {}
    for bit, pin in placed.items():
        used.setdefault(package.pins[pin]["bank"], []).append(pin)
        if constraints.attributes[bit]["IO_TYPE"] in check_pinout.DIFFERENTIAL:
            used[package.pins[pin]["bank"]].append(package.complement(pin))

    banks = []
    for bank in sorted(used):
        if bank not in BANK_REASON:
            raise check_pinout.PinoutError(f"bank {bank} has no reason in tools/pin_bank_plan.py")
        side = package.side(sorted(used[bank])[0]) if bank != 8 else "configuration"
        banks.append([str(bank), side, f"{constraints.bank_vccio[bank]} V",
                      f"{len(used[bank])} of {len(bank_pins[bank])}", BANK_REASON[bank]])

    rows = []
    for bit in bits:
        pin = placed[bit]
        bank = package.pins[pin]["bank"]
        attributes = constraints.attributes[bit]
        standard = attributes["IO_TYPE"]
        if standard in check_pinout.DIFFERENTIAL:
            standard += f", N pin {package.complement(pin)}"
        rows.append([f"``{bit}``", pin, str(bank), f"{constraints.bank_vccio[bank]} V", standard,
                     bits[bit][1], reason(bit)])

    pins = sum(len(value) for value in used.values())
    lines = [
        ".. Generated by tools/pin_bank_plan.py from constraints/mbes.lpf, rtl/top/mbes_top.v and the Trellis",
        ".. package database. Do not edit.",
        "",
        "===================",
        "Pin and bank plan",
        "===================",
        "",
        f"The receive image uses {pins} pins of the LFE5U-85F in CABGA554 for {len(bits)} port bits of "
        "``mbes_top``. Every port is placed by ``constraints/mbes.lpf``, and ``tools/check_pinout.py`` checks "
        "the file against the Trellis package database (``iodb.json``) and the port list on every CI run, "
        "where the ``pin_bank_plan`` check also fails when this document differs from what its generator makes. "
        "The pinout is frozen. The rules behind it, the edge clock pairing of the link boards and the clock "
        "plan are derived in the pins part of the interface document, and the timing of every interface "
        "is in the I/O timing document.",
        "",
        "Banks",
        "=====",
        "",
        "Pins used count both pins of a differential pair.",
        "",
    ]
    lines += list_table(["Bank", "Side", "VCCIO", "Pins used", "Reason for the voltage"], banks)
    lines += [
        "",
        "Ports",
        "=====",
        "",
        "Differential ports are single ports on the true pin of the pair, and the complement pin carries "
        "nothing else.",
        "",
    ]
    lines += list_table(["Port", "Pin", "Bank", "VCCIO", "Standard", "Direction", "Reason"], rows)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lpf", default=LPF)
    parser.add_argument("--check", action="store_true", help="compare with the committed plan instead of writing it")
    arguments = parser.parse_args()

    try:
        text = plan(arguments.lpf)
    except check_pinout.PinoutError as error:
        print(f"pin_bank_plan: FAIL: {error}")
        return 1
    if arguments.check:
        try:
            committed = open(PLAN).read()
        except OSError as error:
            print(f"pin_bank_plan: FAIL: cannot read {PLAN}: {error.strerror}")
            return 1
        if committed != text:
            print(f"pin_bank_plan: FAIL: {os.path.relpath(PLAN, REPOSITORY)} differs from what the LPF gives")
            return 1
        print(f"pin_bank_plan: {os.path.relpath(PLAN, REPOSITORY)} matches the LPF")
        return 0
    with open(PLAN, "w") as handle:
        handle.write(text)
    print(f"pin_bank_plan: wrote {os.path.relpath(PLAN, REPOSITORY)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
