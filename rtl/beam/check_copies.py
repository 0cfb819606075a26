#!/usr/bin/env python3
import argparse
import json
import sys

# Registers that are copies of one another on purpose, one per group of distant sinks.
# Every name must exist, be driven only by flip-flops, and share no bit with another name
# of its group, or synthesis has merged the copies.
LANES = ["sectors[%d].beamformer.lanes[%d]" % (sector, lane) for sector in range(4) for lane in range(2)]
GROUPS = {
    "lane schedule start": ["%s.start_copy" % lane for lane in LANES],
    "lane schedule tag": ["%s.tag_copy" % lane for lane in LANES],
    "lane step": ["%s.step_copy" % lane for lane in LANES],
    "lane lag base": ["%s.lag_base_copy" % lane for lane in LANES],
    "lane slot base": ["%s.slot_base_copy" % lane for lane in LANES],
    "ring write address": ["%s.ring.write_address" % lane for lane in LANES],
    "ring write enables": ["%s.ring.block_write" % lane for lane in LANES],
    "sync decision clock": ["timing.sync_now", "timing.decide_now"],
    "sync decision ping": ["timing.next_ping", "timing.decide_ping"],
}
# The sync decision drives swap_event, load and table_flip from one input. swap_event can
# lose its name in the full netlist, so its copies are counted by their shared input.
SIBLINGS = {"timing.load": 3}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="yosys JSON netlist after synth_ecp5")
    parser.add_argument("--top", required=True, help="top module of the netlist")
    parser.add_argument("--prefix", default="", help="hierarchy of beam_path in the netlist, for example beams.")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        module = json.load(handle)["modules"].get(arguments.top)
    if module is None:
        print("copies: no module %s in %s" % (arguments.top, arguments.netlist))
        return 1

    flop_outputs = set()
    flop_input = {}
    for cell in module["cells"].values():
        if cell["type"] == "TRELLIS_FF":
            flop_outputs.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
            flop_input[cell["connections"]["Q"][0]] = cell["connections"]["DI"][0]
    netnames = module["netnames"]

    faults = 0
    copies = 0
    for group, names in GROUPS.items():
        owner = {}
        for name in names:
            full = arguments.prefix + name
            if full not in netnames:
                print("copies: %s: %s not in the netlist" % (group, full))
                faults += 1
                continue
            bits = netnames[full]["bits"]
            loose = [bit for bit in bits if bit not in flop_outputs]
            if loose:
                print("copies: %s: %d bits of %s are not flip-flop outputs" % (group, len(loose), full))
                faults += 1
            shared = sorted({owner[bit] for bit in bits if bit in owner})
            if shared:
                print("copies: %s: %s shares flops with %s" % (group, full, ", ".join(shared)))
                faults += 1
            for bit in bits:
                owner.setdefault(bit, full)
            copies += 1
    for name, wanted in SIBLINGS.items():
        full = arguments.prefix + name
        bits = netnames.get(full, {}).get("bits", [])
        if len(bits) != 1 or bits[0] not in flop_input:
            print("copies: %s is not a single flop" % full)
            faults += 1
            continue
        found = sum(1 for source in flop_input.values() if source == flop_input[bits[0]])
        if found < wanted:
            print("copies: %s shares its input with %d flops, %d wanted" % (full, found, wanted))
            faults += 1
        copies += found

    print("copies: %d registers in %d groups checked, %d faults" % (copies, len(GROUPS) + len(SIBLINGS), faults))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
