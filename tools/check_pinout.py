#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP_LEVEL = os.path.join(REPOSITORY, "rtl", "top", "mbes_top.v")
PORT_LIST = os.path.join(REPOSITORY, "rtl", "io", "pin_ports.txt")
DATABASE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"

IO_TYPE_VCCIO = {
    "LVCMOS33": "3.3",
    "LVCMOS25": "2.5",
    "LVCMOS18": "1.8",
    "LVCMOS15": "1.5",
    "LVCMOS12": "1.2",
    "LVDS": "2.5",
}
DIFFERENTIAL = {"LVDS"}
LVDS_BANKS = {2, 3, 6, 7}

# Clock inputs and the pin function each needs
CLOCK_PINS = {
    "fe_a_clk": "pclk",
    "fe_b_clk": "pclk",
    "fe_c_clk": "pclk",
    "fe_d_clk": "pclk",
    "rgmii_rxc": "pclk",
    "ref_clk_24m": "pll",
    "eth_clk_25m": "pll",
}
CLOCK_FUNCTION = {
    "pclk": (re.compile(r"^PCLKT\d_\d$"), "a PCLKT pin"),
    "pll": (re.compile(r"^[UL][LR]C_GPLL\dT_IN$"), "a PLL input pin"),
}

# Configuration pins that the flash interface must use
FLASH_FUNCTIONS = {
    "flash_cs_n": "CSN",
    "flash_mosi": "MOSI",
    "flash_miso": "MISO",
    "flash_wp_n": "IO2",
    "flash_hold_n": "IO3",
}

BOARD_PORT = re.compile(r"^fe_([a-z])_(clk|lane\d)$")


class PinoutError(Exception):
    pass


# PORT LIST

VERILOG_KEYWORDS = {"input", "output", "inout", "wire", "reg", "logic", "signed", "var", "tri"}
TOKEN = re.compile(r"\[[^\]]*\]|[A-Za-z_][A-Za-z0-9_$]*|\S")


def read_ports(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise PinoutError(f"cannot read port list {path}: {error.strerror}")

    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)

    # simulation-only ports sit behind `ifdef SIM_...; the device sees the else branch
    text = re.sub(r"`ifdef\s+SIM_\w+.*?(`else(.*?))?`endif", lambda m: m.group(2) or " ", text, flags=re.S)

    # top module only, without functions and tasks
    if re.search(r"\bmodule\b", text):
        match = re.search(r"\bmodule\s+mbes_top\b.*?\bendmodule\b", text, flags=re.S)
        match = match or re.search(r"\bmodule\b.*?\bendmodule\b", text, flags=re.S)
        if not match:
            raise PinoutError(f"{path}: no complete module found")
        text = re.sub(r"\b(function|task)\b.*?\bend\1\b", " ", match.group(0), flags=re.S)
    tokens = TOKEN.findall(text)

    ports = {}
    position = 0
    while position < len(tokens):
        direction = tokens[position]
        position += 1
        if direction not in ("input", "output", "inout"):
            continue
        while position < len(tokens) and tokens[position] in VERILOG_KEYWORDS - {"input", "output", "inout"}:
            position += 1
        bits = [None]
        if position < len(tokens) and tokens[position].startswith("["):
            bits = expand_range(tokens[position], path)
            position += 1
        while position < len(tokens):
            name = tokens[position]
            if not re.match(r"^[A-Za-z_]", name) or name in VERILOG_KEYWORDS:
                break
            ports[name] = (direction, bits)
            position += 1
            if position < len(tokens) and tokens[position] == ",":
                position += 1
            else:
                break

    if not ports:
        raise PinoutError(f"no ports found in {path}")
    return ports


def expand_range(text, path):
    match = re.match(r"^\[\s*(\d+)\s*:\s*(\d+)\s*\]$", text)
    if not match:
        raise PinoutError(f"{path}: cannot evaluate port range {text}")
    high, low = int(match.group(1)), int(match.group(2))
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def port_bits(ports):
    bits = {}
    for name, (direction, indices) in ports.items():
        for index in indices:
            bits[name if index is None else f"{name}[{index}]"] = (name, direction)
    return bits


# LPF

class Constraints:
    def __init__(self):
        self.locate = {}
        self.attributes = {}
        self.frequency = {}
        self.net_frequency = {}
        self.bank_vccio = {}
        self.sysconfig = {}
        self.origin = {}


def split_words(statement):
    return re.findall(r'"[^"]*"|\S+', statement)


def unquote(word):
    return word[1:-1] if len(word) >= 2 and word[0] == '"' and word[-1] == '"' else word


def read_lpf(path, constraints, errors):
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise PinoutError(f"cannot read LPF {path}: {error.strerror}")

    pending = ""
    pending_line = None
    for number, line in enumerate(lines, 1):
        line = line.split("#", 1)[0].split("//", 1)[0]
        if not line.strip():
            continue
        if pending_line is None:
            pending_line = number
        pending += " " + line
        while ";" in pending:
            statement, pending = pending.split(";", 1)
            if statement.strip():
                parse_statement(statement.strip(), f"{path}:{pending_line}", constraints, errors)
            pending_line = number if pending.strip() else None
    if pending.strip():
        errors.append(f"{path}:{pending_line}: statement without a closing semicolon: {pending.strip()}")


def parse_statement(statement, where, constraints, errors):
    words = split_words(statement)
    verb = words[0].upper()

    if verb == "LOCATE" and len(words) == 5 and words[1] == "COMP" and words[3] == "SITE":
        port = unquote(words[2])
        constraints.locate[port] = unquote(words[4])
        constraints.origin.setdefault(port, where)
        return

    if verb == "IOBUF" and len(words) >= 4 and words[1] == "PORT":
        port = unquote(words[2])
        settings = constraints.attributes.setdefault(port, {})
        for word in words[3:]:
            if "=" not in word:
                errors.append(f"{where}: unparsed IOBUF setting '{word}'")
                return
            key, value = word.split("=", 1)
            settings[key.upper()] = value
        return

    if verb == "FREQUENCY" and len(words) == 5 and words[1] in ("PORT", "NET"):
        try:
            value = float(words[3])
        except ValueError:
            errors.append(f"{where}: unparsed frequency '{words[3]}'")
            return
        scale = {"MHZ": 1.0, "KHZ": 1e-3, "HZ": 1e-6}.get(words[4].upper())
        if scale is None:
            errors.append(f"{where}: unknown frequency unit '{words[4]}'")
            return
        target = constraints.frequency if words[1] == "PORT" else constraints.net_frequency
        target[unquote(words[2])] = value * scale
        return

    if verb == "SYSCONFIG" and len(words) >= 2 and all("=" in word for word in words[1:]):
        for word in words[1:]:
            key, value = word.split("=", 1)
            constraints.sysconfig[key] = value
        return

    if verb == "BANK" and len(words) == 5 and words[2] == "VCCIO" and words[4].upper() == "V":
        if not words[1].isdigit():
            errors.append(f"{where}: unparsed bank number '{words[1]}'")
            return
        constraints.bank_vccio[int(words[1])] = words[3]
        return

    if verb == "BLOCK" and len(words) == 2 and words[1].upper() in ("RESETPATHS", "ASYNCPATHS"):
        return

    errors.append(f"{where}: unparsed statement: {statement}")


# DATABASE

class Package:
    def __init__(self, path, package):
        try:
            with open(path) as handle:
                database = json.load(handle)
        except OSError as error:
            raise PinoutError(f"cannot read Trellis database {path}: {error.strerror}")
        except ValueError as error:
            raise PinoutError(f"cannot parse Trellis database {path}: {error}")

        if package not in database.get("packages", {}):
            raise PinoutError(f"package {package} is not in {path}")
        metadata = {(entry["row"], entry["col"], entry["pio"]): entry for entry in database["pio_metadata"]}

        self.pins = {}
        self.site_pin = {}
        for pin, location in database["packages"][package].items():
            site = (location["row"], location["col"], location["pio"])
            if site not in metadata:
                raise PinoutError(f"pin {pin} has no PIO metadata in {path}")
            self.pins[pin] = {
                "site": site,
                "bank": metadata[site]["bank"],
                "function": metadata[site].get("function", ""),
            }
            self.site_pin[site] = pin
        self.last_row = max(site[0] for site in self.site_pin)
        self.last_col = max(site[1] for site in self.site_pin)

    def side(self, pin):
        row, col, _ = self.pins[pin]["site"]
        if col == 0:
            return "left"
        if col == self.last_col:
            return "right"
        return "top" if row == 0 else "bottom"

    def complement(self, pin):
        row, col, letter = self.pins[pin]["site"]
        partner = {"A": "B", "C": "D"}.get(letter)
        return None if partner is None else self.site_pin.get((row, col, partner))


# CHECKS

def check(ports, constraints, package, errors):
    bits = port_bits(ports)
    used_pins = {}

    for bit in sorted(bits):
        if bit not in constraints.locate:
            errors.append(f"port {bit} has no LOCATE")
        if "IO_TYPE" not in constraints.attributes.get(bit, {}):
            errors.append(f"port {bit} has no IO_TYPE")
    for name in sorted(set(constraints.locate) | set(constraints.attributes) | set(constraints.frequency)):
        if name not in bits:
            errors.append(f"constraint names {name}, which is not a top-level port")

    placed = {}
    for bit, pin in sorted(constraints.locate.items()):
        if bit not in bits:
            continue
        if pin not in package.pins:
            errors.append(f"port {bit} is on {pin}, which is not a bonded pin of {PACKAGE}")
            continue
        if pin in used_pins:
            errors.append(f"ports {used_pins[pin]} and {bit} are both on {pin}")
            continue
        used_pins[pin] = bit
        placed[bit] = pin

    # differential pairs
    for bit, pin in sorted(placed.items()):
        io_type = constraints.attributes.get(bit, {}).get("IO_TYPE", "")
        if io_type not in DIFFERENTIAL:
            continue
        _, direction = bits[bit]
        bank = package.pins[pin]["bank"]
        letter = package.pins[pin]["site"][2]
        if bank not in LVDS_BANKS:
            errors.append(f"LVDS port {bit} is on {pin} in bank {bank} ({package.side(pin)} side), "
                          f"but LVDS needs a left or right bank (2, 3, 6, 7)")
            continue
        if letter not in ("A", "C"):
            errors.append(f"LVDS port {bit} is on {pin}, which is the complement of a pair, not its true side")
            continue
        if direction != "input" and letter != "A":
            errors.append(f"LVDS output {bit} is on {pin}, a C/D pair, but true LVDS outputs need an A/B pair")
        partner = package.complement(pin)
        if partner is None:
            errors.append(f"LVDS port {bit} is on {pin}, whose complement is not bonded in {PACKAGE}")
        elif partner in used_pins:
            errors.append(f"LVDS port {bit} on {pin} needs {partner}, which carries {used_pins[partner]}")
        else:
            used_pins[partner] = f"{bit} (complement)"

    # bank voltages
    bank_needs = {}
    for bit, pin in sorted(placed.items()):
        io_type = constraints.attributes.get(bit, {}).get("IO_TYPE")
        if io_type is None:
            continue
        if io_type not in IO_TYPE_VCCIO:
            errors.append(f"port {bit} has IO_TYPE {io_type}, which this check does not know")
            continue
        bank = package.pins[pin]["bank"]
        bank_needs.setdefault(bank, {}).setdefault(IO_TYPE_VCCIO[io_type], []).append(f"{bit} ({io_type})")
    for bank, needs in sorted(bank_needs.items()):
        if len(needs) > 1:
            summary = "; ".join(f"{voltage} V: {', '.join(users[:3])}" for voltage, users in sorted(needs.items()))
            errors.append(f"bank {bank} mixes I/O standards that need different VCCIO ({summary})")
        declared = constraints.bank_vccio.get(bank)
        if declared is None:
            errors.append(f"bank {bank} is used but has no BANK VCCIO statement")
        elif len(needs) == 1 and declared not in needs:
            voltage = next(iter(needs))
            errors.append(f"bank {bank} is declared at {declared} V but its ports need {voltage} V")

    # clock pins
    for name, role in sorted(CLOCK_PINS.items()):
        if name not in bits:
            continue
        if name not in constraints.frequency:
            errors.append(f"clock input {name} has no FREQUENCY PORT constraint")
        if name not in placed:
            continue
        pattern, description = CLOCK_FUNCTION[role]
        function = package.pins[placed[name]]["function"]
        if not pattern.match(function):
            errors.append(f"clock input {name} is on {placed[name]} ({function or 'no clock function'}), "
                          f"but it needs {description}")

    # front-end edge clocks
    boards = {}
    for bit, pin in placed.items():
        match = BOARD_PORT.match(bit)
        if match:
            boards.setdefault(match.group(1), {})[match.group(2)] = pin
    lane_banks = {}
    for board, pins in sorted(boards.items()):
        banks = {package.pins[pin]["bank"] for role, pin in pins.items() if role.startswith("lane")}
        sides = {package.side(pin) for pin in pins.values()}
        if len(banks) > 1:
            errors.append(f"the lanes of board {board} are in banks {sorted(banks)}, but one edge clock "
                          f"serves one bank")
        elif banks and len(sides) == 1:
            lane_banks.setdefault(sides.pop(), {})[board] = banks.pop()
        elif len(sides) > 1:
            errors.append(f"the clock and lanes of board {board} are on different sides ({', '.join(sorted(sides))})")
    for side, side_banks in sorted(lane_banks.items()):
        if len(set(side_banks.values())) > 1:
            listing = ", ".join(f"{board} in bank {bank}" for board, bank in sorted(side_banks.items()))
            errors.append(f"boards on the {side} side receive in different banks ({listing}), so nextpnr "
                          f"gives each edge clock index 0 and both dividers need the same CLKDIVF")
        if len(side_banks) > 2:
            errors.append(f"{len(side_banks)} boards receive on the {side} side, but a bank has two edge clocks")

    # configuration flash
    for name, function in sorted(FLASH_FUNCTIONS.items()):
        if name in placed:
            pin = placed[name]
            if function not in package.pins[pin]["function"].split("/"):
                errors.append(f"{name} is on {pin} ({package.pins[pin]['function'] or 'user I/O'}), "
                              f"but it needs the {function} configuration pin")

    return placed


# PIN TABLE

def table(ports, constraints, package, placed):
    bits = port_bits(ports)
    rows = []
    for bit in bits:
        pin = placed[bit]
        attributes = constraints.attributes.get(bit, {})
        io_type = attributes.get("IO_TYPE", "")
        notes = []
        if io_type in DIFFERENTIAL:
            notes.append(f"N pin {package.complement(pin)}")
        function = package.pins[pin]["function"]
        if function:
            notes.append(function)
        if bit in constraints.frequency:
            notes.append(f"{constraints.frequency[bit]:g} MHz")
        for key in ("DIFFRESISTOR", "PULLMODE", "OPENDRAIN", "DRIVE", "SLEWRATE"):
            if key in attributes:
                notes.append(f"{key}={attributes[key]}")
        rows.append((bit, pin, str(package.pins[pin]["bank"]), package.side(pin), io_type,
                     bits[bit][1], ", ".join(notes)))

    lines = [
        ".. Generated by tools/check_pinout.py --table from constraints/mbes.lpf. Do not edit.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Port",
        "     - Pin",
        "     - Bank",
        "     - Side",
        "     - Standard",
        "     - Direction",
        "     - Notes",
    ]
    for row in rows:
        lines.append(f"   * - ``{row[0]}``")
        lines.extend(f"     - {cell}" if cell else "     -" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Check the pinout constraints against the device package.")
    parser.add_argument("lpf", nargs="+", help="LPF files, applied in order")
    parser.add_argument("--database", default=DATABASE, help="Trellis iodb.json of the device")
    parser.add_argument("--ports", help="port list (Verilog declarations); default is the top level or "
                                        "rtl/io/pin_ports.txt")
    parser.add_argument("--table", metavar="FILE", help="write the pin table in reStructuredText")
    arguments = parser.parse_args()

    errors = []
    try:
        ports_path = arguments.ports or (TOP_LEVEL if os.path.exists(TOP_LEVEL) else PORT_LIST)
        ports = read_ports(ports_path)
        package = Package(arguments.database, PACKAGE)
        constraints = Constraints()
        for path in arguments.lpf:
            read_lpf(path, constraints, errors)
        placed = check(ports, constraints, package, errors)
    except PinoutError as error:
        errors.append(str(error))

    for error in errors:
        print(f"check_pinout: error: {error}")
    if errors:
        print(f"check_pinout: FAILED with {len(errors)} error(s)")
        return 1

    if arguments.table:
        with open(arguments.table, "w") as handle:
            handle.write(table(ports, constraints, package, placed))

    banks = sorted({package.pins[pin]["bank"] for pin in placed.values()})
    print(f"check_pinout: {len(placed)} port bits from {os.path.relpath(ports_path, REPOSITORY)} placed "
          f"in banks {', '.join(map(str, banks))}, no errors")
    return 0


if __name__ == "__main__":
    sys.exit(main())
