#!/usr/bin/env python3
import json
import re
import struct
import sys
import zlib

COLOURS = {
    "TRELLIS_SLICE": (70, 110, 200),
    "TRELLIS_COMB": (70, 110, 200),
    "TRELLIS_FF": (90, 150, 230),
    "TRELLIS_RAMW": (160, 90, 200),
    "DP16KD": (220, 60, 60),
    "MULT18X18D": (40, 170, 60),
    "ALU54B": (40, 130, 60),
    "TRELLIS_IO": (240, 170, 30),
    "EHXPLLL": (0, 0, 0),
}
DEFAULT = (130, 130, 130)
SCALE = 4


def png(width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
            + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: placement_png.py ROUTED.json OUT.png")
    design = json.load(open(sys.argv[1]))
    places = []
    for module in design["modules"].values():
        for cell in module.get("cells", {}).values():
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
            if not bel:
                continue
            found = re.match(r"X(\d+)/Y(\d+)/", bel)
            if not found:
                sys.exit(f"placement_png: unparsed BEL {bel}")
            places.append((int(found.group(1)), int(found.group(2)), cell["type"]))
    if not places:
        sys.exit("placement_png: no placed cells in the design")
    width = (max(x for x, _, _ in places) + 2) * SCALE
    height = (max(y for _, y, _ in places) + 2) * SCALE
    pixels = [[255] * (3 * width) for _ in range(height)]
    order = ["TRELLIS_FF", "TRELLIS_COMB", "TRELLIS_SLICE", "TRELLIS_RAMW",
             "TRELLIS_IO", "MULT18X18D", "ALU54B", "DP16KD", "EHXPLLL"]
    places.sort(key=lambda p: order.index(p[2]) if p[2] in order else -1)
    for x, y, kind in places:
        colour = COLOURS.get(kind, DEFAULT)
        for dy in range(SCALE - 1):
            row = pixels[y * SCALE + dy]
            for dx in range(SCALE - 1):
                base = 3 * (x * SCALE + dx)
                row[base:base + 3] = colour
    with open(sys.argv[2], "wb") as out:
        out.write(png(width, height, pixels))


if __name__ == "__main__":
    main()
