#!/usr/bin/env python3
import argparse
import collections
import json
import sys

# Enables that the receiver keeps as one flop per group of sinks. Each net named here must feed the
# data input of at least that many flip-flops, or synthesis has merged the copies.
COPIES = {
    "receiver.start_next": 5,
    "receiver.byte_next": 5,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="yosys JSON netlist after synth_ecp5")
    parser.add_argument("--top", required=True, help="top module of the netlist")
    parser.add_argument("--prefix", default="", help="hierarchy of eth_path in the netlist, for example ethernet.")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        module = json.load(handle)["modules"].get(arguments.top)
    if module is None:
        print("copies: no module %s in %s" % (arguments.top, arguments.netlist))
        return 1

    flops_by_input = collections.Counter()
    for cell in module["cells"].values():
        if cell["type"] == "TRELLIS_FF":
            flops_by_input[cell["connections"]["DI"][0]] += 1

    faults = 0
    for name, wanted in COPIES.items():
        full = arguments.prefix + name
        bits = module["netnames"].get(full, {}).get("bits", [])
        if len(bits) != 1:
            print("copies: %s is not a single net in the netlist" % full)
            faults += 1
            continue
        found = flops_by_input[bits[0]]
        if found < wanted:
            print("copies: %s feeds %d flops, %d wanted" % (full, found, wanted))
            faults += 1
        else:
            print("copies: %s feeds %d flops" % (full, found))

    print("copies: %d nets checked, %d faults" % (len(COPIES), faults))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
