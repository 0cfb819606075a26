#!/usr/bin/env python3
import argparse
import json
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
SOURCES = ["host/stream_fifo.v", "host/stream_register.v", "host/pps_timer.v", "host/register_file.v",
           "host/control_engine.v", "host/packetizer.v", "host/flash_controller.v", "host/health_flash.v",
           "host/beam_stream_mux.v", "host/host_path.v", "pingstore/ping_store.v", "pingstore/store_writer.v",
           "pingstore/resend_engine.v", "pingstore/resend_output.v", "pingstore/sdram_controller.v",
           "pingstore/store_path.v"]
COMMON = [ROOT / "rtl/common/reset_sync.v"]

# Logic levels: a LUT4 counts one, a carry chain counts one however long it
# is, and a register, EBR or LUT RAM starts again from zero.
MAX_LEVELS = 1

# The Ethernet handshakes are combinational on both sides of the port. They
# are held at their present depth until they get skid registers.
HANDSHAKE_INPUTS = {"rx_valid": 4, "rx_last": 3, "rx_data": 2, "reply_ready": 3, "beam_tx_ready": 3,
                    "beam_tx_room": 4}
HANDSHAKE_OUTPUTS = {"rx_ready": 1, "reply_valid": 2, "beam_tx_valid": 2}

# Register-read stages, each at most one level behind the one before
READ_STAGES = ["registers.select_low", "registers.select_middle", "registers.select_high", "registers.select", "registers.read_pairs",
               "registers.read_quads", "registers.read_sixteens", "registers.read_word", "registers.read_upper",
               "registers.table_capture"]

# The access port leaves the control engine's own registers only into the
# port registers of the units that answer it and the answer register, each
# within a few levels, because those units are placed apart
ACCESS_SOURCES = ["control.access_start", "control.access_write", "control.access_resend", "control.access_entry",
                  "control.access_sequence", "control.access_address", "control.access_wdata"]
ACCESS_TARGETS = ("control.", "registers.port_", "health.port_", "store.store.engine.port_",
                  "access_done", "access_status", "access_rdata")
# yosys may name a port register after the unit's input net that loads it
ACCESS_INPUTS = ("registers.access_", "health.access_", "store.store.engine.access_")
ACCESS_LEVELS = 3

# Registers that must stay separate cells. The three units that answer the
# access port load identical port registers, which synthesis would merge.
COPIES = [["registers.index", "registers.select_index"],
          ["registers.port_address", "health.port_address", "store.store.engine.port_address"],
          ["registers.port_wdata", "health.port_wdata", "store.store.engine.port_wdata"]]

# A reset synchronizer keeps its own hierarchy through flatten, and its output is a flop
STORAGE = ("TRELLIS_FF", "DP16KD", "TRELLIS_DPR16X4", "reset_sync")
CLOCK_PINS = {"CLK", "CLKA", "CLKB", "WCK"}
KNOWN = {"LUT4", "CCU2C"} | set(STORAGE)


def synthesize(rtl, work):
    work.mkdir(parents=True, exist_ok=True)
    flat = work / "flat.json"
    sources = " ".join(str(path) for path in list(rtl) + COMMON)
    script = "read_verilog %s; synth_ecp5 -nowidelut -top host_path; flatten; write_json %s" % (sources, flat)
    with open(work / "yosys.log", "w") as log:
        code = subprocess.run(["yosys", "-q", "-p", script], stdout=log, stderr=subprocess.STDOUT).returncode
    if code != 0:
        sys.exit("yosys failed, see %s" % (work / "yosys.log"))
    return flat


def check(flat):
    problems = []
    module = json.loads(Path(flat).read_text())["modules"]["host_path"]
    cells = {name: cell for name, cell in module["cells"].items() if cell["type"] != "$scopeinfo"}

    # NETLIST
    driver = {}
    for name, cell in cells.items():
        if cell["type"] not in KNOWN:
            problems.append("cell %s of unknown type %s" % (name, cell["type"]))
            continue
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "output":
                for bit in bits:
                    if not isinstance(bit, str):
                        driver[bit] = (name, pin)
    for port, info in module["ports"].items():
        if info["direction"] == "input":
            for bit in info["bits"]:
                if not isinstance(bit, str):
                    driver[bit] = ("<input>", port)

    def logic_inputs(name):
        cell = cells[name]
        if cell["type"] == "LUT4":
            return [(bit, 1) for pin in "ABCD" for bit in cell["connections"][pin]]
        if cell["type"] == "CCU2C":
            data = ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1")
            return ([(bit, 1) for pin in data for bit in cell["connections"][pin]]
                    + [(bit, 0) for bit in cell["connections"]["CIN"]])
        return None

    # LEVELS
    # For every net: the deepest path from each input port, and from any register.
    from_port = {}
    from_register = {}

    def levels(bit, trail=frozenset()):
        if isinstance(bit, str):
            return {}, 0
        if bit in from_port:
            return from_port[bit], from_register[bit]
        if bit in trail:
            problems.append("combinational loop through net %d" % bit)
            return {}, 0
        name, pin = driver.get(bit, (None, None))
        ports, depth = {}, 0
        if name is None:
            problems.append("net %d has no driver" % bit)
        elif name == "<input>":
            ports = {pin: 0}
        else:
            inputs = logic_inputs(name)
            for source, weight in inputs or []:
                source_ports, source_depth = levels(source, trail | {bit})
                for port, value in source_ports.items():
                    ports[port] = max(ports.get(port, 0), value + weight)
                depth = max(depth, source_depth + weight)
        from_port[bit], from_register[bit] = ports, depth
        return ports, depth

    deepest = defaultdict(int)
    for name, cell in cells.items():
        if cell["type"] not in STORAGE:
            continue
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] != "input" or pin in CLOCK_PINS:
                continue
            for bit in bits:
                for port, value in levels(bit)[0].items():
                    deepest[port] = max(deepest[port], value)

    # INPUT PORTS
    for port, value in sorted(deepest.items()):
        limit = HANDSHAKE_INPUTS.get(port, MAX_LEVELS)
        if value > limit:
            problems.append("input %s reaches a register through %d levels (limit %d)" % (port, value, limit))

    # OUTPUT PORTS
    for port, info in sorted(module["ports"].items()):
        if info["direction"] != "output":
            continue
        value = max(levels(bit)[1] for bit in info["bits"])
        limit = HANDSHAKE_OUTPUTS.get(port, 0)
        if value > limit:
            problems.append("output %s leaves through %d levels (limit %d)" % (port, value, limit))

    # READ STAGES
    names = module["netnames"]
    for net in READ_STAGES:
        if net not in names:
            problems.append("register %s not found" % net)
            continue
        kept = 0
        for bit in names[net]["bits"]:
            if isinstance(bit, str):
                continue
            name, pin = driver.get(bit, (None, None))
            if name is None or name == "<input>" or cells[name]["type"] != "TRELLIS_FF":
                continue
            kept += 1
            for data_pin in ("DI", "CE", "LSR"):
                for source in cells[name]["connections"].get(data_pin, []):
                    depth = levels(source)[1]
                    if depth > MAX_LEVELS:
                        problems.append("%s pin %s of %s: %d levels" % (net, data_pin, name, depth))
        if kept == 0:
            problems.append("register %s was removed" % net)

    # COPIES
    for group in COPIES:
        bits = []
        for net in group:
            if net not in names:
                problems.append("register %s not found" % net)
                continue
            bits.append(names[net]["bits"][0])
        if len(set(bits)) != len(bits):
            problems.append("copies merged: %s" % ", ".join(group))

    # ACCESS PORT
    names_of = defaultdict(list)
    for net, info in names.items():
        for bit in info["bits"]:
            names_of[bit].append(net)
    readers = defaultdict(list)
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input" and pin not in CLOCK_PINS:
                for bit in bits:
                    readers[bit].append((name, pin))

    def register_names(cell):
        found = [net for bit in cells[cell]["connections"].get("Q", []) for net in names_of[bit]]
        loaded = [net for bit in cells[cell]["connections"].get("DI", []) for net in names_of[bit]
                  if net.startswith(ACCESS_INPUTS)]
        return sorted(set(found + loaded + [cell]), key=len)

    reached = {}
    frontier = []
    for net in ACCESS_SOURCES:
        if net not in names:
            problems.append("register %s not found" % net)
            continue
        frontier += [(bit, 0) for bit in names[net]["bits"] if not isinstance(bit, str)]
    seen = {}
    while frontier:
        bit, depth = frontier.pop()
        if seen.get(bit, -1) >= depth:
            continue
        seen[bit] = depth
        for name, pin in readers[bit]:
            kind = cells[name]["type"]
            if kind in ("LUT4", "CCU2C"):
                step = 0 if pin == "CIN" else 1
                for out_pin, bits in cells[name]["connections"].items():
                    if cells[name]["port_directions"][out_pin] == "output":
                        frontier += [(out, depth + step) for out in bits if not isinstance(out, str)]
            elif kind == "TRELLIS_FF":
                reached[name] = max(reached.get(name, 0), depth)
    for cell, depth in sorted(reached.items()):
        candidates = register_names(cell)
        if any(net.startswith("control.") for net in candidates):
            continue
        if not any(net.startswith(ACCESS_TARGETS + ACCESS_INPUTS) for net in candidates):
            problems.append("access port reaches %s through %d levels, not a port register" % (candidates[0], depth))
        elif depth > ACCESS_LEVELS:
            problems.append("access port reaches %s through %d levels (limit %d)" % (candidates[0], depth, ACCESS_LEVELS))

    stats = defaultdict(int)
    for cell in cells.values():
        stats[cell["type"]] += 1
    return problems, stats, deepest


def main():
    parser = argparse.ArgumentParser(description="logic levels at the ports and in the register read path of host_path")
    parser.add_argument("--rtl", nargs="*", help="RTL files to check instead of rtl/host")
    parser.add_argument("--work", type=Path, default=ROOT / "build/host/structure")
    arguments = parser.parse_args()

    rtl = [Path(path).resolve() for path in arguments.rtl] if arguments.rtl else \
        [ROOT / "rtl" / name for name in SOURCES]
    flat = synthesize(rtl, arguments.work)
    problems, stats, deepest = check(flat)
    print("cells: " + ", ".join("%d %s" % (count, kind) for kind, count in sorted(stats.items())))
    print("input levels: " + ", ".join("%s %d" % item for item in sorted(deepest.items(), key=lambda x: -x[1])))
    for problem in problems:
        print("FAIL " + problem)
    print("%d structure problems" % len(problems))
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
