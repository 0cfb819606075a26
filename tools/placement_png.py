#!/usr/bin/env python3
import json
import re
import struct
import sys
import zlib

UNIT_COLOURS = [
    (r"^sectors\[0\]", (120, 170, 240)),
    (r"^sectors\[1\]", (120, 220, 140)),
    (r"^sectors\[2\]", (240, 200, 110)),
    (r"^sectors\[3\]", (240, 140, 150)),
    (r"^beams\.sectors\[0\]", (30, 70, 170)),
    (r"^beams\.sectors\[1\]", (20, 130, 50)),
    (r"^beams\.sectors\[2\]", (170, 120, 20)),
    (r"^beams\.sectors\[3\]", (170, 30, 50)),
    (r"^beams\.", (90, 90, 90)),
    (r"^links|^link_pads", (240, 120, 20)),
    (r"^ethernet|^rgmii", (150, 60, 200)),
    (r"^host", (110, 70, 40)),
]
DEFAULT = (190, 190, 190)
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
        for name, cell in module.get("cells", {}).items():
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
            if not bel:
                continue
            found = re.match(r"X(\d+)/Y(\d+)/", bel)
            if not found:
                sys.exit(f"placement_png: unparsed BEL {bel}")
            colour = next((rgb for pattern, rgb in UNIT_COLOURS if re.search(pattern, name)), DEFAULT)
            places.append((int(found.group(1)), int(found.group(2)), cell["type"], colour))
    if not places:
        sys.exit("placement_png: no placed cells in the design")
    width = (max(place[0] for place in places) + 2) * SCALE
    height = (max(place[1] for place in places) + 2) * SCALE
    pixels = [[255] * (3 * width) for _ in range(height)]
    # memories and multipliers last, so they stay visible
    places.sort(key=lambda place: place[2] in ("DP16KD", "MULT18X18D"))
    for x, y, kind, colour in places:
        size = SCALE if kind in ("DP16KD", "MULT18X18D") else SCALE - 1
        for dy in range(size):
            row = pixels[y * SCALE + dy]
            for dx in range(size):
                base = 3 * (x * SCALE + dx)
                row[base:base + 3] = colour
    with open(sys.argv[2], "wb") as out:
        out.write(png(width, height, pixels))


if __name__ == "__main__":
    main()
