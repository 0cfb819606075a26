#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys
from collections import defaultdict

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
KINDS = ("two_flop", "toggle", "gray", "handshake", "static", "reset", "buffer", "interface")
BOARDS = range(4)


class CheckError(Exception):
    pass


# CLOCK AND CROSSING TABLES

def read_table(path, columns):
    if not os.path.isfile(path):
        raise CheckError(f"no table at {path}")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [name.strip() for name in header] != columns:
            raise CheckError(f"{path}: header must be {','.join(columns)}")
        for number, fields in enumerate(reader, 2):
            if not fields or not "".join(fields).strip():
                continue
            if len(fields) != len(columns):
                raise CheckError(f"{path}:{number}: unparsed line, {len(fields)} fields, expected {len(columns)}")
            rows.append((number, dict(zip(columns, (field.strip() for field in fields)))))
    if not rows:
        raise CheckError(f"{path}: no rows")
    return rows


def expand(text, board):
    if board is None:
        return text
    return text.replace("{k}", str(board)).replace("{b}", "abcd"[board])


def read_clocks(path):
    clocks = {}
    for number, row in read_table(path, ["Clock", "Frequency (MHz)", "Source", "Users", "Netlist root"]):
        boards = BOARDS if "{k}" in row["Clock"] else [None]
        try:
            period = 1000.0 / float(row["Frequency (MHz)"])
        except ValueError:
            raise CheckError(f"{path}:{number}: unparsed frequency '{row['Frequency (MHz)']}'")
        for board in boards:
            name = expand(row["Clock"], board).strip("`")
            try:
                pattern = re.compile(expand(row["Netlist root"], board).strip("`"))
            except re.error as error:
                raise CheckError(f"{path}:{number}: bad netlist root pattern: {error}")
            clocks[name] = (pattern, period)
    return clocks


BOUND = re.compile(r"^(?:-|skew under 1 period|delay under (\d+) (source|destination) periods?"
                   r"|leads (\S+) by (\d+) source periods?)$")


def read_crossings(path, clocks):
    rows = []
    columns = ["Crossing", "From", "To", "Kind", "Source cells", "Destination cells", "Bound", "Reason"]
    for number, row in read_table(path, columns):
        if row["Kind"] not in KINDS:
            raise CheckError(f"{path}:{number}: unknown kind '{row['Kind']}'")
        bound = BOUND.match(row["Bound"])
        if not bound:
            raise CheckError(f"{path}:{number}: unparsed bound '{row['Bound']}'")
        per_board = "{k}" in row["Crossing"]
        for board in (BOARDS if per_board else [None]):
            entry = {
                "line": number,
                "name": expand(row["Crossing"], board),
                "from": expand(row["From"], board).strip("`"),
                "to": expand(row["To"], board).strip("`"),
                "kind": row["Kind"],
                "bound": row["Bound"],
                "bound_match": bound,
                "board": board,
            }
            for key, column in (("source", "Source cells"), ("destination", "Destination cells")):
                try:
                    entry[key] = re.compile(expand(row[column], board).strip("`"))
                except re.error as error:
                    raise CheckError(f"{path}:{number}: bad pattern in {column}: {error}")
            for side in ("from", "to"):
                if entry[side] not in clocks and entry[side] not in ("pad", "async"):
                    raise CheckError(f"{path}:{number}: clock '{entry[side]}' is not in the clock table")
            rows.append(entry)
    names = [row["name"] for row in rows]
    for name in set(names):
        if names.count(name) > 1:
            raise CheckError(f"{path}: crossing '{name}' is listed twice")
    return rows


# ROUTED NETLIST

def read_netlist(path):
    if not os.path.isfile(path):
        raise CheckError(f"no routed netlist at {path}")
    with open(path) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if len(modules) != 1:
        raise CheckError(f"{path}: expected one flattened module, found {len(modules)}")
    module = next(iter(modules.values()))
    cells = module.get("cells", {})
    if not cells:
        raise CheckError(f"{path}: no cells")
    placed = sum(1 for cell in cells.values() if "NEXTPNR_BEL" in cell.get("attributes", {}))
    if placed < len(cells):
        raise CheckError(f"{path}: {len(cells) - placed} cells are not placed, so this is not a routed netlist")
    net_names = defaultdict(list)
    routed = set()
    for name, net in module.get("netnames", {}).items():
        for bit in net.get("bits", []):
            if isinstance(bit, int):
                net_names[bit].append(name)
                if net.get("attributes", {}).get("ROUTING", "").strip():
                    routed.add(bit)
    return cells, net_names, routed


def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def split_pin(text):
    # The last unescaped slash separates the pin from the instance
    for index in range(len(text) - 1, -1, -1):
        if text[index] == "/" and (index == 0 or text[index - 1] != "\\"):
            return unescape(text[:index]), unescape(text[index + 1:])
    raise CheckError(f"SDF pin without an instance: {text}")


TRIPLE = r"\((-?[\d.]+):(-?[\d.]+):(-?[\d.]+)\)"
INTERCONNECT = re.compile(r"^\(INTERCONNECT (\S+) (\S+) " + TRIPLE + r" " + TRIPLE + r"\)$")
IOPATH = re.compile(r"^\(IOPATH (\S+) (\S+) " + TRIPLE + r" " + TRIPLE + r"\)$")


def read_sdf(path):
    if not os.path.isfile(path):
        raise CheckError(f"no SDF at {path}")
    wires = {}
    arcs = {}
    instance = None
    scale = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if line.startswith("(INTERCONNECT"):
                found = INTERCONNECT.match(line)
                if not found:
                    raise CheckError(f"{path}:{number}: unparsed line: {line}")
                values = [float(value) for value in found.groups()[2:]]
                wires[(split_pin(found.group(1)), split_pin(found.group(2)))] = (min(values[0], values[3]),
                                                                                 max(values[2], values[5]))
            elif line.startswith("(IOPATH"):
                found = IOPATH.match(line)
                if not found or instance is None:
                    raise CheckError(f"{path}:{number}: unparsed line: {line}")
                values = [float(value) for value in found.groups()[2:]]
                pin_in = re.sub(r"^\((?:posedge|negedge) (\S+)\)$", r"\1", found.group(1))
                arcs[(instance, pin_in, found.group(2))] = (min(values[0], values[3]), max(values[2], values[5]))
            elif line.startswith("(INSTANCE"):
                found = re.match(r"^\(INSTANCE ?(.*)\)$", line)
                if not found:
                    raise CheckError(f"{path}:{number}: unparsed line: {line}")
                instance = unescape(found.group(1))
            elif line.startswith("(TIMESCALE"):
                found = re.match(r"^\(TIMESCALE 1(ps|ns)\)$", line)
                if not found:
                    raise CheckError(f"{path}:{number}: unparsed timescale: {line}")
                scale = 0.001 if found.group(1) == "ps" else 1.0
    if scale is None:
        raise CheckError(f"{path}: no TIMESCALE line")
    if not wires:
        raise CheckError(f"{path}: no interconnect delays")
    wires = {key: (low * scale, high * scale) for key, (low, high) in wires.items()}
    arcs = {key: (low * scale, high * scale) for key, (low, high) in arcs.items()}
    return wires, arcs


# CELL ROLES

CLOCK_PASS = {"DCCA": ("CLKI", "CLKO"), "ECLKSYNCB": ("ECLKI", "ECLKO"), "TRELLIS_ECLKBUF": ("ECLKI", "ECLKO"),
              "DCSC": ("CLK0", "DCSOUT")}
CLOCK_PINS = {"CLK", "WCK", "CLKA", "CLKB", "CLK0", "CLK1", "CLK2", "CLK3", "ECLK", "SCLK", "CLKI", "ECLKI"}
SEQUENTIAL = {"TRELLIS_FF", "DP16KD", "PDPW16KD", "MULT18X18D", "ALU54B", "IOLOGIC", "SIOLOGIC"}
HARD_ENDPOINTS = {"ECLKSYNCB": ("STOP",), "CLKDIVF": ("RST", "ALIGNWD"), "DELAYF": ("LOADN", "MOVE", "DIRECTION")}
ASYNC_SOURCES = {"EHXPLLL": ("LOCK", "INTLOCK"), "DTR": tuple(f"DTROUT{bit}" for bit in range(8))}
EBR_PIN = re.compile(r"^(DI|AD|DO|CE|OCE|WE|CS|RST|CLK)([AB])\d*$")


class Design:
    def __init__(self, cells, net_names, wires, arcs, clocks):
        self.cells = cells
        self.net_names = net_names
        self.wires = wires
        self.arcs = arcs
        self.clocks = clocks
        self.driver = {}
        self.sinks = defaultdict(list)
        for name, cell in cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell.get("connections", {}).items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(pin) == "output":
                        self.driver[bit] = (name, pin)
                    else:
                        self.sinks[bit].append((name, pin))
        self.cell_arcs = defaultdict(list)
        for (instance, pin_in, pin_out), delay in arcs.items():
            self.cell_arcs[(instance, pin_out)].append((pin_in, delay))
        self.domain_cache = {}
        self.unknown_roots = set()

    def net(self, cell, pin):
        bits = self.cells[cell]["connections"].get(pin, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def is_ram(self, cell):
        record = self.cells[cell]
        return record["type"] == "TRELLIS_COMB" and self.net(cell, "WCK") is not None

    # clock domain of a clock net, through clock buffers
    def domain_of_net(self, bit):
        if bit is None:
            return None
        if bit in self.domain_cache:
            return self.domain_cache[bit]
        seen = set()
        root = bit
        while root in self.driver and root not in seen:
            seen.add(root)
            cell, pin = self.driver[root]
            kind = self.cells[cell]["type"]
            if kind in CLOCK_PASS and pin == CLOCK_PASS[kind][1]:
                upstream = self.net(cell, CLOCK_PASS[kind][0])
                if upstream is None:
                    break
                root = upstream
            else:
                break
        # A pad clock's net carries the packer's suffix
        names = [re.sub(r"\$TRELLIS_IO_IN$", "", name) for name in self.net_names.get(root, [])]
        if root in self.driver:
            names.append("/".join(self.driver[root]))
        domain = None
        for clock, (pattern, _) in self.clocks.items():
            if any(pattern.search(name) for name in names if name):
                if domain is not None and domain != clock:
                    raise CheckError(f"clock root {names} matches both {domain} and {clock}")
                domain = clock
        if domain is None:
            self.unknown_roots.add(" or ".join(name for name in names if name))
            domain = "unknown:" + names[-1]
        self.domain_cache[bit] = domain
        return domain

    def pin_domain(self, cell, pin):
        record = self.cells[cell]
        kind = record["type"]
        if kind == "TRELLIS_FF":
            return self.domain_of_net(self.net(cell, "CLK"))
        if kind == "TRELLIS_COMB":
            return self.domain_of_net(self.net(cell, "WCK"))
        if kind in ("DP16KD", "PDPW16KD"):
            found = EBR_PIN.match(pin)
            side = found.group(2) if found else "A"
            clock = self.net(cell, "CLK" + side)
            if clock is None:
                clock = self.net(cell, "CLKA" if side == "B" else "CLKB")
            return self.domain_of_net(clock)
        if kind in ("MULT18X18D", "ALU54B"):
            for clock in ("CLK0", "CLK1", "CLK2", "CLK3"):
                if self.net(cell, clock) is not None:
                    return self.domain_of_net(self.net(cell, clock))
            return None
        if kind in ("IOLOGIC", "SIOLOGIC"):
            return self.domain_of_net(self.net(cell, "CLK"))
        if kind == "ECLKSYNCB":
            return self.domain_of_net(self.net(cell, "ECLKO"))
        if kind == "CLKDIVF":
            return self.domain_of_net(self.net(cell, "CLKI"))
        if kind == "DELAYF":
            output = self.net(cell, "Z")
            for sink, sink_pin in self.sinks.get(output, []):
                if self.cells[sink]["type"] in ("IOLOGIC", "SIOLOGIC"):
                    return self.pin_domain(sink, sink_pin)
            return None
        return None

    def sequential(self, cell):
        kind = self.cells[cell]["type"]
        if kind in ("MULT18X18D", "ALU54B"):
            return self.pin_domain(cell, "CLK0") is not None
        return kind in SEQUENTIAL

    # start points: (domain, launch delay) of an output pin, or None
    def start(self, cell, pin):
        record = self.cells[cell]
        kind = record["type"]
        if kind == "TRELLIS_IO" and pin == "O":
            return "pad", (0.0, 0.0)
        if kind in ASYNC_SOURCES and pin in ASYNC_SOURCES[kind]:
            return "async", (0.0, 0.0)
        if kind == "TRELLIS_COMB" and pin == "F" and self.is_ram(cell):
            # The array's write-to-output time is not in the timing database, so the start is the output
            return self.pin_domain(cell, "WCK"), (0.0, 0.0)
        if self.sequential(cell):
            launch = [delay for pin_in, delay in self.cell_arcs.get((cell, pin), []) if pin_in in CLOCK_PINS]
            low = min((delay[0] for delay in launch), default=0.0)
            high = max((delay[1] for delay in launch), default=0.0)
            return self.pin_domain(cell, pin), (low, high)
        return None

    # end points: domain of an input pin, or None
    def end(self, cell, pin):
        record = self.cells[cell]
        kind = record["type"]
        if pin in CLOCK_PINS:
            return None
        if kind in HARD_ENDPOINTS:
            return self.pin_domain(cell, pin) if pin in HARD_ENDPOINTS[kind] else None
        if kind == "TRELLIS_COMB" and self.is_ram(cell) and pin in ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE"):
            return self.pin_domain(cell, "WCK")
        if self.sequential(cell):
            return self.pin_domain(cell, pin)
        return None

    def combinational(self, cell):
        return not self.sequential(cell) and self.cells[cell]["type"] not in CLOCK_PASS

    # input pins of a cell output, with the arc delay
    def fanin(self, cell, pin):
        if not self.combinational(cell):
            return []
        return self.cell_arcs.get((cell, pin), [])

    def wire_delay(self, bit, cell, pin):
        source = self.driver.get(bit)
        if source is None:
            return (0.0, 0.0), True
        delay = self.wires.get((source, (cell, pin)))
        if delay is None:
            return (0.0, 0.0), False
        return delay, True


# PATH SEARCH

def find_paths(design):
    cells = design.cells

    # domains reaching each net, forwards through combinational arcs
    reach = defaultdict(set)
    work = []
    for bit, (cell, pin) in design.driver.items():
        started = design.start(cell, pin)
        if started and started[0]:
            reach[bit].add(started[0])
            work.append(bit)
    outputs_of = defaultdict(list)
    for (cell, pin_out), inputs in design.cell_arcs.items():
        if design.combinational(cell):
            for pin_in, _ in inputs:
                outputs_of[(cell, pin_in)].append(pin_out)
    while work:
        bit = work.pop()
        for cell, pin in design.sinks.get(bit, []):
            for pin_out in outputs_of.get((cell, pin), []):
                target = design.net(cell, pin_out)
                if target is None:
                    continue
                if design.start(cell, pin_out) and not design.is_ram(cell):
                    continue
                added = reach[bit] - reach[target]
                if added:
                    reach[target] |= added
                    work.append(target)

    # endpoints that a foreign domain reaches
    endpoints = []
    for bit, domains in reach.items():
        for cell, pin in design.sinks.get(bit, []):
            domain = design.end(cell, pin)
            if domain is None:
                continue
            for foreign in domains:
                if foreign != domain:
                    endpoints.append((cell, pin, bit, domain, foreign))

    # backwards from each endpoint to the foreign start points, with the delay range and LUT count
    memo = {}
    missing_wires = set()

    def arrivals(bit, foreign, stack):
        key = (bit, foreign)
        if key in memo:
            return memo[key]
        if bit in stack:
            raise CheckError(f"combinational loop through net {design.net_names.get(bit, [bit])[0]}")
        result = {}
        source = design.driver.get(bit)
        if source is None:
            memo[key] = result
            return result
        cell, pin = source
        started = design.start(cell, pin)
        if started and started[0] == foreign:
            result[cell] = (started[1][0], started[1][1], 0)
        if design.combinational(cell) and (not started or design.is_ram(cell)):
            stack.add(bit)
            for pin_in, arc in design.fanin(cell, pin):
                upstream = design.net(cell, pin_in)
                if upstream is None or foreign not in reach.get(upstream, ()):
                    continue
                wire, known = design.wire_delay(upstream, cell, pin_in)
                if not known:
                    missing_wires.add((design.driver[upstream], (cell, pin_in)))
                lut = 1 if cells[cell]["type"] == "TRELLIS_COMB" and pin in ("F", "OFX") else 0
                for origin, (low, high, luts) in arrivals(upstream, foreign, stack).items():
                    value = (low + wire[0] + arc[0], high + wire[1] + arc[1], luts + lut)
                    if origin in result:
                        old = result[origin]
                        value = (min(old[0], value[0]), max(old[1], value[1]), max(old[2], value[2]))
                    result[origin] = value
            stack.discard(bit)
        memo[key] = result
        return result

    paths = []
    for cell, pin, bit, domain, foreign in endpoints:
        wire, known = design.wire_delay(bit, cell, pin)
        if not known:
            missing_wires.add((design.driver[bit], (cell, pin)))
        for origin, (low, high, luts) in arrivals(bit, foreign, set()).items():
            paths.append({
                "source": origin, "destination": cell, "pin": pin, "from": foreign, "to": domain,
                "min": low + wire[0], "max": high + wire[1], "luts": luts,
            })
    return paths, missing_wires


def unrouted_clocks(design, routed):
    # nextpnr can leave a promoted clock without a global network and still report it met
    loads = defaultdict(int)
    for cell_name, cell in design.cells.items():
        for pin in CLOCK_PINS:
            bit = design.net(cell_name, pin) if pin in cell.get("connections", {}) else None
            if bit is not None and bit in design.driver:
                loads[bit] += 1
    problems = []
    for bit, count in sorted(loads.items()):
        if bit not in routed:
            name = design.net_names.get(bit, [str(bit)])[0]
            problems.append(f"clock net {name} ({design.domain_of_net(bit)}) reaches {count} clock pins "
                            f"without routing")
    return problems


def memory_crossings(design):
    # block RAMs whose two ports run on different clocks
    found = []
    for name, cell in design.cells.items():
        if cell["type"] not in ("DP16KD", "PDPW16KD"):
            continue
        domain_a = design.domain_of_net(design.net(name, "CLKA"))
        domain_b = design.domain_of_net(design.net(name, "CLKB"))
        if domain_a and domain_b and domain_a != domain_b:
            writes_a = any(design.net(name, f"DIA{bit}") is not None for bit in range(18))
            source, destination = (domain_a, domain_b) if writes_a else (domain_b, domain_a)
            found.append({"source": name, "destination": name, "pin": "CLKA/CLKB", "from": source,
                          "to": destination, "min": 0.0, "max": 0.0, "luts": 0, "memory": True})
    return found


# JUDGEMENT

def destination_ok(design, path, kind):
    cell = design.cells[path["destination"]]
    if kind in ("two_flop", "toggle", "gray"):
        if cell["type"] != "TRELLIS_FF" or path["pin"] not in ("M", "DI"):
            return "does not end on the data input of a flip-flop"
        if path["luts"]:
            return f"passes {path['luts']} LUT levels before its synchronizer"
        output = design.net(path["destination"], "Q")
        followers = design.sinks.get(output, [])
        if not followers or any(design.cells[sink]["type"] != "TRELLIS_FF" for sink, _ in followers):
            return "first synchronizer flop does not feed a second flop alone"
        if any(design.pin_domain(sink, "CLK") != path["to"] for sink, _ in followers):
            return "second synchronizer flop is on another clock"
    if kind == "handshake":
        if cell["type"] != "TRELLIS_FF" or path["pin"] not in ("M", "DI") or design.net(path["destination"], "CE") is None:
            return "does not end on a flip-flop with a capture enable"
        if path["luts"]:
            return f"passes {path['luts']} LUT levels before its capture register"
    if kind == "reset":
        if cell["type"] not in ("TRELLIS_FF", "IOLOGIC", "SIOLOGIC", "CLKDIVF") or path["pin"] not in ("LSR", "RST"):
            return "does not end on an asynchronous reset pin"
    return None


def judge(design, rows, paths, clocks):
    failures = []
    matched = defaultdict(list)
    for path in paths:
        candidates = [row for row in rows if row["from"] == path["from"] and row["to"] == path["to"]
                      and row["source"].search(path["source"])]
        if not candidates:
            failures.append(f"unlisted crossing {path['from']} -> {path['to']}: {path['source']} -> "
                            f"{path['destination']}/{path['pin']}")
            continue
        ending = [row for row in candidates if row["destination"].search(path["destination"])]
        if not ending:
            failures.append(f"crossing {path['source']} -> {path['destination']}/{path['pin']} does not end in "
                            f"the synchronizer listed for {', '.join(row['name'] for row in candidates)}")
            continue
        row = ending[0]
        problem = None if path.get("memory") else destination_ok(design, path, row["kind"])
        if problem:
            failures.append(f"{row['name']}: {path['source']} -> {path['destination']}/{path['pin']} {problem}")
        matched[row["name"]].append(path)

    results = []
    for row in rows:
        found = matched.get(row["name"], [])
        result = {"row": row, "paths": len(found), "worst": None, "skew": None, "limit": None, "verdict": "ok"}
        if not found:
            failures.append(f"{row['name']}: listed, but no such crossing in the routed netlist")
            result["verdict"] = "not found"
            results.append(result)
            continue
        result["worst"] = max(path["max"] for path in found)
        result["best"] = min(path["min"] for path in found)
        source_period = clocks[row["from"]][1] if row["from"] in clocks else None
        destination_period = clocks[row["to"]][1] if row["to"] in clocks else None
        bound = row["bound_match"]
        if row["bound"].startswith("skew"):
            if source_period is None or destination_period is None:
                raise CheckError(f"{row['name']}: a skew bound needs two clocks")
            limit = min(source_period, destination_period)
            # One group per counter: merged flops of a counter keep its instance path but not its name
            groups = defaultdict(list)
            for path in found:
                groups[(path["source"].rpartition(".")[0], path["destination"].rpartition(".")[0])].append(path)
            skew = 0.0
            for group, members in groups.items():
                skew = max(skew, max(path["max"] for path in members) - min(path["min"] for path in members))
            result["skew"] = skew
            result["limit"] = limit
            result["groups"] = len(groups)
            if skew >= limit:
                result["verdict"] = "FAIL"
                failures.append(f"{row['name']}: bit skew {skew:.3f} ns is not under {limit:.3f} ns")
        elif row["bound"].startswith("delay"):
            periods = int(bound.group(1))
            period = source_period if bound.group(2) == "source" else destination_period
            if period is None:
                raise CheckError(f"{row['name']}: a delay bound needs the {bound.group(2)} clock")
            limit = periods * period
            result["limit"] = limit
            if result["worst"] >= limit:
                result["verdict"] = "FAIL"
                failures.append(f"{row['name']}: delay {result['worst']:.3f} ns is not under {limit:.3f} ns")
        elif row["bound"].startswith("leads"):
            other = [entry for entry in rows if entry["name"] == expand(bound.group(3), row["board"])]
            if not other:
                raise CheckError(f"{row['name']}: bound names unknown crossing {bound.group(3)}")
            later = matched.get(other[0]["name"], [])
            if source_period is None:
                raise CheckError(f"{row['name']}: an order bound needs the source clock")
            limit = int(bound.group(4)) * source_period
            result["limit"] = limit
            if later:
                lead = result["worst"] - min(path["min"] for path in later)
                result["skew"] = lead
                if lead >= limit:
                    result["verdict"] = "FAIL"
                    failures.append(f"{row['name']}: settles {lead:.3f} ns after {other[0]['name']} can first "
                                    f"change, not under {limit:.3f} ns")
        results.append(result)
    return results, failures


def report(results, failures, paths, missing_wires, out):
    lines = ["Clock crossings of the routed netlist", ""]
    lines.append(f"{'crossing':38} {'from':18} {'to':18} {'kind':9} {'paths':>5} {'worst ns':>9} "
                 f"{'skew ns':>8} {'limit ns':>9}  verdict")
    for result in results:
        row = result["row"]
        worst = f"{result['worst']:.3f}" if result["worst"] is not None else "-"
        skew = f"{result['skew']:.3f}" if result["skew"] is not None else "-"
        limit = f"{result['limit']:.3f}" if result["limit"] is not None else "-"
        lines.append(f"{row['name']:38} {row['from']:18} {row['to']:18} {row['kind']:9} {result['paths']:5d} "
                     f"{worst:>9} {skew:>8} {limit:>9}  {result['verdict']}")
    lines.append("")
    lines.append(f"crossing paths: {len(paths)}, listed crossings: {len(results)}")
    skews = [result for result in results if result["row"]["kind"] == "gray" and result["skew"] is not None]
    if skews:
        worst = max(skews, key=lambda result: result["skew"] / result["limit"])
        lines.append(f"largest Gray skew against its limit: {worst['skew']:.3f} ns in {worst['row']['name']} "
                     f"(limit {worst['limit']:.3f} ns)")
    if missing_wires:
        lines.append(f"wires without an SDF delay on crossing paths: {len(missing_wires)}")
        for (source, sink) in sorted(missing_wires)[:20]:
            lines.append(f"  {'/'.join(source)} -> {'/'.join(sink)}")
    for failure in failures:
        lines.append("FAIL " + failure)
    lines.append("result: " + ("FAIL" if failures else "PASS"))
    out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="check the clock crossings of a routed netlist")
    parser.add_argument("run", help="run folder with routed.json and routed.sdf")
    parser.add_argument("--clocks", default=os.path.join(ROOT, "doc", "parts", "clocks.csv"))
    parser.add_argument("--crossings", default=os.path.join(ROOT, "doc", "parts", "crossings.csv"))
    parser.add_argument("--paths", help="also write every crossing path to this file")
    arguments = parser.parse_args()

    try:
        clocks = read_clocks(arguments.clocks)
        rows = read_crossings(arguments.crossings, clocks)
        cells, net_names, routed = read_netlist(os.path.join(arguments.run, "routed.json"))
        wires, arcs = read_sdf(os.path.join(arguments.run, "routed.sdf"))
        design = Design(cells, net_names, wires, arcs, clocks)
        paths, missing_wires = find_paths(design)
        paths += memory_crossings(design)
        if design.unknown_roots:
            raise CheckError("clocks not in the clock table: " + ", ".join(sorted(design.unknown_roots)))
        results, failures = judge(design, rows, paths, clocks)
        failures += unrouted_clocks(design, routed)
        if missing_wires:
            failures.append(f"{len(missing_wires)} wires on crossing paths have no SDF delay")
    except CheckError as error:
        print(f"check_crossings: {error}", file=sys.stderr)
        print("result: FAIL")
        return 1

    if arguments.paths:
        with open(arguments.paths, "w") as handle:
            for path in sorted(paths, key=lambda path: (path["from"], path["to"], path["source"])):
                handle.write(f"{path['from']} -> {path['to']}  {path['source']} -> {path['destination']}/"
                             f"{path['pin']}  {path['min']:.3f} {path['max']:.3f} luts {path['luts']}\n")
    report(results, failures, paths, missing_wires, sys.stdout)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
