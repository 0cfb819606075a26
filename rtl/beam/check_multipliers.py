#!/usr/bin/env python3
import argparse
import json
import sys

# Every lane multiplier must hold its operand and product registers inside the MULT18X18D
# and clock them on every edge, or the products no longer come two clocks after the operands.
LANES = {
    "sector_beamformer": ["lanes[%d]" % lane for lane in range(2)],
    "beam_path": ["sectors[%d].beamformer.lanes[%d]" % (sector, lane) for sector in range(4) for lane in range(2)],
}
PRODUCTS = ("ic", "qs", "qc", "is")
PARAMETERS = {"REG_INPUTA_CLK": "CLK0", "REG_INPUTB_CLK": "CLK0", "REG_PIPELINE_CLK": "NONE", "REG_OUTPUT_CLK": "CLK0"}
PINS = {"CE0": "1", "RST0": "0"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="yosys JSON netlist after synth_ecp5")
    parser.add_argument("--top", required=True, help="top module of the netlist")
    parser.add_argument("--unit", choices=sorted(LANES), help="unit whose lanes are checked, the top by default")
    parser.add_argument("--prefix", default="", help="hierarchy of the unit in the netlist, for example beams.")
    arguments = parser.parse_args()
    unit = arguments.unit or arguments.top
    if unit not in LANES:
        print("multipliers: no lane list for %s" % unit)
        return 1

    with open(arguments.netlist) as handle:
        module = json.load(handle)["modules"].get(arguments.top)
    if module is None:
        print("multipliers: no module %s in %s" % (arguments.top, arguments.netlist))
        return 1
    cells = module["cells"]

    faults = 0
    wanted = ["%s%s.datapath.multiplier_%s.multiplier" % (arguments.prefix, lane, product)
              for lane in LANES[unit] for product in PRODUCTS]
    for name in wanted:
        cell = cells.get(name)
        if cell is None or cell["type"] != "MULT18X18D":
            print("multipliers: %s is not a MULT18X18D in the netlist" % name)
            faults += 1
            continue
        for parameter, value in PARAMETERS.items():
            found = cell["parameters"].get(parameter, "NONE")
            if found != value:
                print("multipliers: %s has %s = %s, %s wanted" % (name, parameter, found, value))
                faults += 1
        for pin, value in PINS.items():
            found = cell["connections"].get(pin)
            if found != [value]:
                print("multipliers: %s pin %s is %s, constant %s wanted" % (name, pin, found, value))
                faults += 1

    # A product written as a plain multiply would map to an unregistered block of its own
    others = sorted(name for name, cell in cells.items() if cell["type"] == "MULT18X18D"
                    and name.startswith(arguments.prefix) and name not in wanted)
    for name in others:
        print("multipliers: %s is not a lane multiplier" % name)
        faults += 1

    print("multipliers: %d lane multipliers checked, %d other blocks, %d faults" % (len(wanted), len(others), faults))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
