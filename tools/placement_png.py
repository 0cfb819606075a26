#!/usr/bin/env python3
import argparse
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
    (r"^beams\.(steer|timing)\.", (60, 60, 60)),
    (r"^beams\.", (140, 140, 140)),
    (r"^links|^link_pads", (240, 120, 20)),
    (r"^ethernet|^rgmii", (150, 60, 200)),
    (r"^host\.store\.", (0, 150, 150)),
    (r"^host\.health\.", (220, 60, 170)),
    (r"^host", (110, 70, 40)),
]
DEFAULT = (190, 190, 190)
OUTLINE = (0, 0, 0)
SCALE = 4


def png(width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
            + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


class RegionRecorder:
    """Stands in for nextpnr's context while the floorplan script declares its boxes."""

    def __init__(self):
        self.boxes = {}
        self.cells = []

    def createRectangularRegion(self, name, x0, y0, x1, y1):
        self.boxes[name] = (x0, y0, x1, y1)

    def constrainCellToRegion(self, name, region):
        pass


def floorplan_boxes(path):
    recorder = RegionRecorder()
    try:
        exec(compile(open(path).read(), path, "exec"), {"ctx": recorder, "__name__": "floorplan"})
    except RuntimeError:
        # With no cells to hold the script stops after declaring its boxes
        pass
    if not recorder.boxes:
        sys.exit(f"placement_png: no regions declared by {path}")
    return recorder.boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("out")
    parser.add_argument("--floorplan", help="draw the regions of this floorplan script")
    arguments = parser.parse_args()
    design = json.load(open(arguments.routed))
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

    # Region outlines over the cells
    if arguments.floorplan:
        for x0, y0, x1, y1 in floorplan_boxes(arguments.floorplan).values():
            left, top = x0 * SCALE, y0 * SCALE
            right = min((x1 + 1) * SCALE, width) - 1
            bottom = min((y1 + 1) * SCALE, height) - 1
            for x in range(left, right + 1):
                for y in (top, bottom):
                    pixels[y][3 * x:3 * x + 3] = OUTLINE
            for y in range(top, bottom + 1):
                for x in (left, right):
                    pixels[y][3 * x:3 * x + 3] = OUTLINE

    with open(arguments.out, "wb") as out:
        out.write(png(width, height, pixels))


if __name__ == "__main__":
    main()
