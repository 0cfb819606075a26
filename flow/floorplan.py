# Run by nextpnr before placement.

# SECTOR STRIPS
# Every DSP and EBR row spans the die, so a strip of columns holds a quarter
# of each. Neighbouring strips overlap by two columns so that the legalizer
# has room, and the edge columns stay free for the link receivers.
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
    for sector in STRIPS:
        if name.startswith(f"sectors[{sector}].") or name.startswith(f"beams.sectors[{sector}]."):
            ctx.constrainCellToRegion(name, f"sector{sector}")
            constrained += 1
            break

if constrained == 0:
    raise RuntimeError("floorplan: no sector cells found by name")
print(f"floorplan: {constrained} cells constrained to sector strips")
