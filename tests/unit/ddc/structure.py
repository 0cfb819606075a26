#!/usr/bin/env python3
import argparse
import json
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
SOURCES = ["sector_ddc.v", "ddc_lane.v", "ddc_combine.v", "ddc_fir.v"]
COMMON = ["mult18_pipe.v"]

# Logic levels: a LUT4 counts one, a carry chain counts one however long it
# is, and a register, EBR or multiplier output starts again from zero.
MAX_LEVELS = 2
# A net driven by logic may reach this many pins. A wider net must leave a
# register of its own.
MAX_LOGIC_FANOUT = 8
# The clk_dsp reset reaches only the capture registers, the output ports
# and the local reset registers of the unit.
MAX_RESET_PINS = 64

HARD_BLOCKS = ("DP16KD", "MULT18X18D")
# Every multiplier keeps its operand and product registers inside the cell,
# clocked by CLK0 with no enable and no reset, so that the multiply never
# shares a clock with a route.
MULT_REGISTERS = ("REG_INPUTA_CLK", "REG_INPUTB_CLK", "REG_OUTPUT_CLK")
MULT_TIED = {"CE0": "1", "RST0": "0"}
CLOCK_PINS = {"CLKA", "CLKB", "CLK0", "CLK1", "CLK2", "CLK3"}
KNOWN = {"LUT4", "CCU2C", "TRELLIS_FF"} | set(HARD_BLOCKS)

# Registers that must stay separate cells. Each group lists nets whose first
# bits must all differ; yosys gives a merged register every one of its names.
COPIES = [
    ["bus_valid_q", "raw0_we", "raw1_we"],
    ["raw0_write_addr", "raw1_write_addr"],
    ["raw0_read_addr", "raw1_read_addr"],
    ["fir.start_d", "fir.fetch_start", "fir.acc_start"],
    ["fir.acc_load"] + ["fir.product[%d].load_high" % r for r in range(4)]
    + ["fir.product[%d].load_low_early" % r for r in range(4)],
    ["lane0_i_path.valid_pipe", "lane0_q_path.valid_pipe", "lane1_i_path.valid_pipe",
     "lane1_q_path.valid_pipe"],
    ["lane0_i_path.lo_copy", "lane1_i_path.lo_copy"],
    ["lane0_q_path.lo_copy", "lane1_q_path.lo_copy"],
    ["control_reset", "combine.combine_reset", "fir.stage_reset", "fir.pass_reset", "fir.acc_reset",
     "fir.ring_reset", "lane0_i_path.lane_reset", "lane0_q_path.lane_reset", "lane1_i_path.lane_reset",
     "lane1_q_path.lane_reset"] + ["fir.product[%d].site_reset" % r for r in range(4)],
]
KEEP_HIERARCHY = ["sector_ddc", "ddc_lane", "ddc_lo_table"]


def synthesize(rtl, common, k, work):
    work.mkdir(parents=True, exist_ok=True)
    hierarchy, flat = work / "hierarchy.json", work / "flat.json"
    sources = " ".join([str(rtl / name) for name in SOURCES] + [str(common / name) for name in COMMON])
    script = ("read_verilog -I%s %s; chparam -set K %d sector_ddc; "
              "synth_ecp5 -nowidelut -top sector_ddc -json %s; "
              "setattr -mod -unset keep_hierarchy; flatten; write_json %s"
              % (rtl, sources, k, hierarchy, flat))
    with open(work / "yosys.log", "w") as log:
        code = subprocess.run(["yosys", "-q", "-p", script], stdout=log, stderr=subprocess.STDOUT).returncode
    if code != 0:
        sys.exit("yosys failed, see %s" % (work / "yosys.log"))
    return hierarchy, flat


def module_of(path, name):
    modules = json.loads(Path(path).read_text())["modules"]
    for full, module in modules.items():
        if name in full.lstrip("\\").split("\\"):
            yield full, module


def check(hierarchy, flat):
    problems = []

    # MODULE ATTRIBUTES
    for name in KEEP_HIERARCHY:
        found = list(module_of(hierarchy, name))
        if not found:
            problems.append("module %s missing from the hierarchy" % name)
        for full, module in found:
            if "keep_hierarchy" not in module.get("attributes", {}):
                problems.append("module %s has lost keep_hierarchy" % full)

    module = json.loads(Path(flat).read_text())["modules"]["sector_ddc"]
    cells = module["cells"]

    # NETLIST
    driver = {}
    sinks = defaultdict(list)
    for name, cell in list(cells.items()):
        if cell["type"] == "$scopeinfo":
            del cells[name]
            continue
        if cell["type"] not in KNOWN:
            problems.append("cell %s of unknown type %s" % (name, cell["type"]))
            continue
        for pin, bits in cell["connections"].items():
            direction = cell["port_directions"][pin]
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if direction == "output":
                    driver[bit] = (name, pin)
                else:
                    sinks[bit].append((name, pin))
    for port in module["ports"].values():
        for bit in port["bits"]:
            if isinstance(bit, int) and port["direction"] == "input":
                driver[bit] = ("<input>", "")
            elif isinstance(bit, int):
                sinks[bit].append(("<output>", ""))

    # LEVELS
    level = {}

    def net_level(bit, trail):
        if isinstance(bit, str):
            return 0
        if bit in level:
            return level[bit]
        if bit in trail:
            problems.append("combinational loop through net %d" % bit)
            return 0
        name, pin = driver.get(bit, (None, None))
        if name is None:
            problems.append("net %d has no driver" % bit)
            return 0
        if name == "<input>":
            return 0
        cell = cells[name]
        if cell["type"] == "LUT4":
            inputs = [b for p in "ABCD" for b in cell["connections"][p]]
            value = 1 + max(net_level(b, trail | {bit}) for b in inputs)
        elif cell["type"] == "CCU2C":
            data = [b for p in ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1") for b in cell["connections"][p]]
            carry = cell["connections"]["CIN"]
            value = max([1 + net_level(b, trail | {bit}) for b in data] +
                        [net_level(b, trail | {bit}) for b in carry])
        else:
            value = 0
        level[bit] = value
        return value

    deep = []
    for name, cell in cells.items():
        kind = cell["type"]
        if kind not in ("TRELLIS_FF",) + HARD_BLOCKS:
            continue
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] != "input" or pin in CLOCK_PINS or pin == "CLK":
                continue
            for bit in bits:
                depth = net_level(bit, frozenset())
                if depth > MAX_LEVELS:
                    deep.append((depth, name, pin))
                if kind in HARD_BLOCKS and not isinstance(bit, str):
                    source = driver.get(bit, ("<none>", ""))[0]
                    if source == "<input>" or cells.get(source, {}).get("type") != "TRELLIS_FF":
                        problems.append("%s pin %s is not driven by a register (%s)" % (name, pin, source))
    deep.sort(reverse=True)
    for depth, name, pin in deep[:20]:
        problems.append("%d logic levels into %s pin %s" % (depth, name, pin))
    if len(deep) > 20:
        problems.append("... %d more pins deeper than %d levels" % (len(deep) - 20, MAX_LEVELS))

    # MULTIPLIER REGISTERS
    clock = module["ports"]["clk"]["bits"]
    for name, cell in cells.items():
        if cell["type"] != "MULT18X18D":
            continue
        parameters = cell.get("parameters", {})
        missing = [parameter for parameter in MULT_REGISTERS
                   if str(parameters.get(parameter, "NONE")).strip() != "CLK0"]
        if missing:
            problems.append("%s has no register of its own on CLK0 for %s" % (name, ", ".join(missing)))
            continue
        if cell["connections"].get("CLK0") != clock:
            problems.append("%s pin CLK0 is not clk" % name)
        for pin, value in MULT_TIED.items():
            if cell["connections"].get(pin) != [value]:
                problems.append("%s pin %s is not tied to %s" % (name, pin, value))

    # HARD BLOCK OUTPUTS, LOGIC FANOUT, MULTIPLIER INPUT REGISTERS
    # Every EBR or multiplier output goes to exactly one register, and every
    # register at a multiplier input drives that multiplier alone, so that
    # the placer can put each of them right at its hard block.
    for bit, targets in sinks.items():
        source = driver.get(bit, ("<none>", ""))[0]
        kind = cells.get(source, {}).get("type")
        if kind in HARD_BLOCKS:
            for name, pin in targets:
                if name == "<output>" or cells[name]["type"] != "TRELLIS_FF" or pin != "DI":
                    problems.append("%s output drives %s pin %s, not a register" % (source, name, pin))
            if len(targets) > 1:
                problems.append("%s output reaches %d registers" % (source, len(targets)))
        if kind in ("LUT4", "CCU2C") and len(targets) > MAX_LOGIC_FANOUT:
            problems.append("logic net of %s reaches %d pins" % (source, len(targets)))
        if kind == "TRELLIS_FF":
            blocks = {name for name, _ in targets if name != "<output>" and cells[name]["type"] == "MULT18X18D"}
            if blocks and len(blocks) != len({name for name, _ in targets}):
                problems.append("register %s feeds %s and other cells" % (source, " and ".join(sorted(blocks))))

    # COPIES
    names = module["netnames"]
    for group in COPIES:
        bits = []
        for net in group:
            if net not in names:
                problems.append("register %s not found" % net)
                continue
            bits.append(names[net]["bits"][0])
        if len(set(bits)) != len(bits):
            problems.append("copies merged: %s" % ", ".join(group))

    # RESET FANOUT
    reset_pins = sum(len(sinks[bit]) for bit in module["ports"]["rst"]["bits"])
    if reset_pins > MAX_RESET_PINS:
        problems.append("rst reaches %d pins" % reset_pins)

    stats = defaultdict(int)
    for cell in cells.values():
        stats[cell["type"]] += 1
    worst = max((net_level(b, frozenset()) for b in list(driver)), default=0)
    return problems, stats, worst, reset_pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl/ddc")
    parser.add_argument("--common", type=Path, default=ROOT / "rtl/common")
    parser.add_argument("--k", type=int, default=17)
    parser.add_argument("--work", type=Path, default=ROOT / "build/ddc/structure")
    arguments = parser.parse_args()

    hierarchy, flat = synthesize(arguments.rtl.resolve(), arguments.common.resolve(), arguments.k, arguments.work)
    problems, stats, worst, reset_pins = check(hierarchy, flat)
    print("cells: " + ", ".join("%d %s" % (count, kind) for kind, count in sorted(stats.items())))
    print("deepest logic: %d levels" % worst)
    print("rst pins: %d" % reset_pins)
    for problem in problems:
        print("FAIL " + problem)
    print("%d structure problems" % len(problems))
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
