import os

PERIOD = 1000.0 / 96.0
CLOCK = "$glbnet$clk_dsp"
UNIT = "rtl/host/"
OUT = os.environ.get("HOST_PATHS_OUT", "host_paths.txt")
TRACED = 5

# CELL DELAYS, ns, as nextpnr-ecp5 0.11 reports them for speed grade 7
CLOCK_TO_Q = 0.46
EBR_CLOCK_TO_OUT = 4.5
LUT = 0.21
CARRY_IN = 0.40                         # a CCU2C data input to F or FCO
CARRY_THROUGH = 0.06                    # FCI to FCO
CARRY_OUT = 0.35                        # FCI to F
LSR_SETUP = 0.36
DATA_INPUTS = ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1")


def attribute(item, name):
    try:
        return str(item[name])
    except Exception:
        return ""


def port_net(cell, wanted):
    for name, port in cell.ports:
        if name == wanted:
            return port.net
    return None


def clock_of(cell):
    for pin in ("CLK", "CLKA", "CLKB"):
        net = port_net(cell, pin)
        if net is not None:
            return net.name
    return None


# The binding's iterators cannot be iterated twice, so comprehensions over
# ctx.cells fail. Plain loops copy them first.
cells = {}
for name, cell in ctx.cells:
    cells[name] = cell
in_unit = {name for name, cell in cells.items() if UNIT in attribute(cell.attrs, "src")}
if not in_unit:
    raise RuntimeError("no cell of %s found: the netlist carries no src attributes" % UNIT)

driver = {}
route = {}
for name, net in ctx.nets:
    if net.driver.cell is not None:
        driver[name] = net.driver.cell.name
    for user in net.users:
        route[(name, user.cell.name, user.port)] = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))

# ARRIVAL TIMES
# Paths through a MULT18X18D and from other clocks are left out. The unit has
# neither.
arrival = {}


def cell_delay(cell, pin, out):
    if attribute(cell.params, "MODE") == "CCU2":
        if out == "FCO":
            return CARRY_THROUGH if pin == "FCI" else CARRY_IN
        return CARRY_OUT if pin == "FCI" else CARRY_IN
    return LUT


def net_arrival(name):
    if name in arrival:
        return arrival[name]
    arrival[name] = (-1e9, None)
    if name not in driver:
        return arrival[name]
    cell = cells[driver[name]]
    if cell.type == "TRELLIS_FF":
        result = (CLOCK_TO_Q, None) if clock_of(cell) == CLOCK else (-1e9, None)
    elif cell.type == "DP16KD":
        result = (EBR_CLOCK_TO_OUT, None) if clock_of(cell) == CLOCK else (-1e9, None)
    elif cell.type != "TRELLIS_COMB":
        result = (-1e9, None)
    else:
        out = None
        for port, info in cell.ports:
            if info.net is not None and info.net.name == name:
                out = port
        mode = attribute(cell.params, "MODE")
        result = (-1e9, None)
        for pin, info in cell.ports:
            if info.net is None or not str(info.type).endswith("IN"):
                continue
            if mode == "DPRAM" and pin not in ("A", "B", "C", "D"):
                continue
            if mode == "CCU2" and out == "FCO" and pin not in DATA_INPUTS + ("FCI",):
                continue
            at, _ = net_arrival(info.net.name)
            at += route.get((info.net.name, cell.name, pin), 0.0) + cell_delay(cell, pin, out)
            if at > result[0]:
                result = (at, (cell.name, pin, info.net.name))
    arrival[name] = result
    return result


def trace(name):
    steps = []
    while True:
        at, step = arrival[name]
        steps.append((at, name, step))
        if step is None:
            return list(reversed(steps))
        name = step[2]


# ENDPOINTS
paths = []
worst_overall = 0.0
for name, cell in cells.items():
    if cell.type != "TRELLIS_FF" or clock_of(cell) != CLOCK:
        continue
    for pin in ("DI", "M", "CE", "LSR"):
        net = port_net(cell, pin)
        if net is None:
            continue
        at, _ = net_arrival(net.name)
        if at < 0:
            continue
        at += route.get((net.name, name, pin), 0.0) + (LSR_SETUP if pin == "LSR" else 0.0)
        worst_overall = max(worst_overall, at)
        start = trace(net.name)[0][1]
        if name in in_unit or driver.get(start) in in_unit:
            paths.append((at, name, pin, net.name))
paths.sort(reverse=True)
failing = [path for path in paths if path[0] > PERIOD]

with open(OUT, "w") as out:
    out.write("worst clk_dsp path of the whole design: %.2f ns\n" % worst_overall)
    out.write("paths of the unit: %d, worst %.2f ns, over %.2f ns: %d\n"
              % (len(paths), paths[0][0] if paths else 0.0, PERIOD, len(failing)))
    for at, name, pin, net in paths[:30]:
        out.write("%6.2f ns  %s.%s from %s\n" % (at, name, pin, driver.get(trace(net)[0][1], "?")))
    for at, name, pin, net in paths[:TRACED]:
        out.write("\n%.2f ns to %s.%s\n" % (at, name, pin))
        for step_at, step_net, step in trace(net):
            out.write("  %6.2f %s\n" % (step_at, step_net if step is None else "%s.%s" % (step[0], step[1])))
print("host paths: %d over %.2f ns, see %s" % (len(failing), PERIOD, OUT))
if failing:
    raise RuntimeError("%d host paths miss 96 MHz" % len(failing))
