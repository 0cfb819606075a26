# Run by nextpnr before placement.

# SECTOR STRIPS FOR THE HARD BLOCKS
# Every DSP and EBR row spans the die, so a strip of columns holds a quarter
# of each. Only the multipliers and block RAMs of a sector are held in its
# strip: the logic follows them, and constraining the logic cells too made
# the placer's legaliser stall. Neighbouring strips overlap by two columns.
STRIPS = {
    0: (6, 2, 35, 93),
    1: (34, 2, 64, 93),
    2: (63, 2, 93, 93),
    3: (92, 2, 121, 93),
}

for sector, (x0, y0, x1, y1) in STRIPS.items():
    ctx.createRectangularRegion(f"sector{sector}", x0, y0, x1, y1)

constrained = 0
for name, cell in ctx.cells:
    if cell.type not in ("MULT18X18D", "DP16KD"):
        continue
    for sector in STRIPS:
        if name.startswith(f"sectors[{sector}].") or name.startswith(f"beams.sectors[{sector}]."):
            ctx.constrainCellToRegion(name, f"sector{sector}")
            constrained += 1
            break

if constrained == 0:
    raise RuntimeError("floorplan: no sector multipliers or block RAMs found by name")
