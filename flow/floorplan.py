# Run by nextpnr before placement.

# SECTOR STRIPS
# Every DSP and EBR row spans the die, so a strip of columns holds a quarter
# of each; the edge columns stay free for the link receivers beside their
# banks, and the rows above the strips for the MAC and host.
STRIPS = {
    0: (8, 16, 36, 93),
    1: (37, 16, 65, 93),
    2: (66, 16, 94, 93),
    3: (95, 16, 118, 93),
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
