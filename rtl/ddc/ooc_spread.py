import os
import random

# Run by nextpnr before packing. Pins every MULT18X18D of the unit to row 58
# and every DP16KD to rows 70 and 82, spaced evenly over the full width of
# the die in an order shuffled by SPREAD, so that the unit's logic has to
# reach hard blocks up to the whole die apart.
MULT_ROWS = (58,)
EBR_ROWS = (70, 82)

seed = int(os.environ["SPREAD"])
# A plain loop, because the cell map's iterator cannot be iterated again as
# a comprehension would.
cells = []
for name, cell in ctx.cells:
    cells.append((name, cell.type))
sites = {"MULT18X18D": {}, "DP16KD": {}}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind not in sites:
        continue
    location = ctx.getBelLocation(bel)
    if location.y in (MULT_ROWS if kind == "MULT18X18D" else EBR_ROWS):
        sites[kind].setdefault(location.y, []).append((location.x, location.z, str(bel)))

shuffle = random.Random(seed)
for kind, rows in sites.items():
    blocks = sorted(name for name, cell_type in cells if cell_type == kind)
    if not blocks:
        raise SystemExit("no %s cells to spread" % kind)
    shuffle.shuffle(blocks)
    row_names = sorted(rows)
    for index, name in enumerate(blocks):
        row = rows[row_names[index % len(row_names)]]
        row.sort()
        share = index // len(row_names)
        count = (len(blocks) + len(row_names) - 1 - index % len(row_names)) // len(row_names)
        position = round(share * (len(row) - 1) / max(1, count - 1))
        ctx.cells[name].setAttr("BEL", row[position][2])
