# Run by nextpnr before placement.

# Die coordinates: logic tiles span X 2 to 124 and Y 2 to 93, with Y 2 at the
# top (banks 0 and 1). Multiplier rows sit at Y 10, 34 and 58, block RAM rows
# at Y 22, 46, 70 and 82. Boxes are inclusive.

# SECTOR STRIPS FOR THE BEAMFORMER HARD BLOCKS
# Every DSP and EBR row spans the die, so a strip of columns holds a quarter
# of each. Neighbouring strips overlap by two columns.
STRIPS = {
    0: (6, 2, 35, 93),
    1: (34, 2, 64, 93),
    2: (63, 2, 93, 93),
    3: (92, 2, 121, 93),
}

# FILTER (DDC) REGIONS, FIXED
# Each sector's DDC, logic and hard blocks, stays in its strip below the host
# band. A later image must keep these boxes and the link boxes unchanged.
# The outer two overlap the link boxes. Stopped short of them (62 % of their
# flip-flop sites held, run 17) they could not be legalised on any seed.
DDC = {sector: (x0, 31, x1, 93) for sector, (x0, _, x1, _) in STRIPS.items()}

# LINK REGIONS, FIXED
# Boards A and B receive in bank 7 on the left, C and D in bank 2 on the
# right, all at Y 38 to 44, with the sample clock and sync outputs between
# Y 20 and 56. Each box holds a block RAM row for the link's two memories.
LINKS = {
    0: (2, 20, 15, 44),
    1: (2, 36, 15, 62),
    2: (111, 20, 124, 44),
    3: (111, 36, 124, 62),
}

# HOST BAND
# The MAC sits under the RGMII pins (bank 0, X 49 to 65), the ping store and
# SDRAM controller under the SDRAM pins (bank 1, X 69 to 121). The host path
# lies below and between them, because it feeds both and its register file
# reaches every unit. Its box is loose and overlaps both and the tops of the
# middle sector strips. With the box ending at Y 30 (run 16) HeAP could not
# place the packetizer's flip-flops on three seeds of four. Health and flash
# take the top left corner beside it.
HOST = {
    "mac": (34, 2, 70, 27),
    "store": (72, 2, 124, 24),
    "host": (20, 10, 105, 42),
    "health": (2, 2, 33, 18),
}

# STEERING AND PING TIMING
# Both feed all four beamformers, so they sit at the centre of the die.
STEERING = (48, 31, 80, 58)


def region_of(name):
    for sector in STRIPS:
        if name.startswith(f"sectors[{sector}]."):
            return f"ddc{sector}"
    for board in LINKS:
        if name.startswith((f"links.link[{board}].", f"link_pads[{board}].")):
            return f"link{board}"
    if name.startswith(("ethernet.", "rgmii.", "rxc_sync.")):
        return "mac"
    if name.startswith("host.store."):
        return "store"
    if name.startswith("host.health."):
        return "health"
    if name.startswith("host."):
        return "host"
    if name.startswith(("beams.steer.", "beams.timing.")):
        return "steering"
    return None


boxes = {f"sector{sector}": box for sector, box in STRIPS.items()}
boxes.update({f"ddc{sector}": box for sector, box in DDC.items()})
boxes.update({f"link{board}": box for board, box in LINKS.items()})
boxes.update(HOST)
boxes["steering"] = STEERING
for region, (x0, y0, x1, y1) in boxes.items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)

# REGION OF EACH PLACEMENT GROUP
# nextpnr places a carry chain, a LUT with the flip-flop on its output and a
# LUT RAM with its write port as one cluster, and a cluster whose members sit
# in different regions (or partly in none) cannot be legalised: both placers
# then search without end. Cells are therefore joined along those links, and
# each group takes the region that most of its named cells have.
# Only flip-flops, LUT RAM, block RAM and multipliers vote. Yosys names a LUT
# after a net near it, which at a unit boundary is often the other unit's, and
# LUTs held by such names pulled one path across the die several times (39 MHz
# after placement). Free LUTs settle between the registers they join.
VOTERS = ("TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D")
PLACEABLE = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D")
CLUSTER_INPUTS = ("FCI", "WD", "WAD0", "WAD1", "WAD2", "WAD3", "WCK", "WRE")

parent = {}


def find(name):
    while parent[name] != name:
        parent[name] = parent[parent[name]]
        name = parent[name]
    return name


for name, cell in ctx.cells:
    if cell.type in PLACEABLE:
        parent[name] = name

for name, cell in ctx.cells:
    if cell.type not in ("TRELLIS_COMB", "TRELLIS_FF"):
        continue
    for port_name, port in cell.ports:
        net = port.net
        if net is None or net.driver.cell is None:
            continue
        driver = net.driver.cell
        if driver.name not in parent:
            continue
        joined = (port_name == "DI" and cell.type == "TRELLIS_FF" and driver.type == "TRELLIS_COMB"
                  or port_name in CLUSTER_INPUTS and driver.type in ("TRELLIS_COMB", "TRELLIS_RAMW"))
        if joined:
            parent[find(name)] = find(driver.name)

votes = {}
for name, cell in ctx.cells:
    if name not in parent or cell.type not in VOTERS:
        continue
    region = region_of(name)
    if region is None and cell.type in ("MULT18X18D", "DP16KD"):
        for sector in STRIPS:
            if name.startswith(f"beams.sectors[{sector}]."):
                region = f"sector{sector}"
                break
    if region is not None:
        tally = votes.setdefault(find(name), {})
        tally[region] = tally.get(region, 0) + 1

counts = {region: 0 for region in boxes}
for name in parent:
    tally = votes.get(find(name))
    if not tally:
        continue
    region = max(sorted(tally), key=tally.get)
    ctx.constrainCellToRegion(name, region)
    counts[region] += 1

empty = [region for region, count in counts.items() if count == 0]
if empty:
    raise RuntimeError(f"floorplan: no cells found for {', '.join(empty)}")
print("floorplan: " + ", ".join(f"{region} {count}" for region, count in counts.items()))
