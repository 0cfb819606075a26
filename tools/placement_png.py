#!/usr/bin/env python3
import argparse
import json
import re
import struct
import sys
import zlib

UNIT_COLOURS = [
    (r"^sectors\[0\]", (120, 170, 240), "sector 0 DDC"),
    (r"^sectors\[1\]", (120, 220, 140), "sector 1 DDC"),
    (r"^sectors\[2\]", (240, 200, 110), "sector 2 DDC"),
    (r"^sectors\[3\]", (240, 140, 150), "sector 3 DDC"),
    (r"^beams\.sectors\[0\]", (30, 70, 170), "sector 0 ring and beamformer"),
    (r"^beams\.sectors\[1\]", (20, 130, 50), "sector 1 ring and beamformer"),
    (r"^beams\.sectors\[2\]", (170, 120, 20), "sector 2 ring and beamformer"),
    (r"^beams\.sectors\[3\]", (170, 30, 50), "sector 3 ring and beamformer"),
    (r"^beams\.(steer|timing)\.", (60, 60, 60), "steering and ping timing"),
    (r"^beams\.", (140, 140, 140), "rest of the beam path"),
    (r"^links|^link_pads", (240, 120, 20), "link receivers and pads"),
    (r"^ethernet|^rgmii", (150, 60, 200), "MAC and RGMII"),
    (r"^host\.store\.", (0, 150, 150), "ping store and SDRAM controller"),
    (r"^host\.health\.", (220, 60, 170), "health and flash"),
    (r"^host", (110, 70, 40), "host path (packetizer, control, registers)"),
]
DEFAULT = (190, 190, 190)
DEFAULT_NAME = "other (top level, bus stages, resets)"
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
    parser.add_argument("--legend", action="store_true", help="print the colour key as a Markdown table")
    arguments = parser.parse_args()
    if arguments.legend:
        print("| Key | Colour | Unit |")
        print("|---|---|---|")
        for number, (_, rgb, unit) in enumerate(UNIT_COLOURS + [(None, DEFAULT, DEFAULT_NAME)], 1):
            print(f"| {number} | #{rgb[0]:02x}{rgb[1]:02x}{rgb[2]:02x} | {unit} |")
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
            colour = next((rgb for pattern, rgb, _ in UNIT_COLOURS if re.search(pattern, name)), DEFAULT)
            places.append((int(found.group(1)), int(found.group(2)), cell["type"], colour))
    if not places:
        sys.exit("placement_png: no placed cells in the design")
    width = (max(place[0] for place in places) + 2) * SCALE
    die_height = (max(place[1] for place in places) + 2) * SCALE
    height = die_height + 4 * SCALE
    pixels = [[255] * (3 * width) for _ in range(height)]

    # Key strip under the die, one swatch per row of the printed key
    for number, rgb in enumerate([rgb for _, rgb, _ in UNIT_COLOURS] + [DEFAULT]):
        left = SCALE + number * 4 * SCALE
        for y in range(die_height + SCALE, die_height + 3 * SCALE):
            for x in range(left, min(left + 3 * SCALE, width)):
                pixels[y][3 * x:3 * x + 3] = rgb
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
            bottom = min((y1 + 1) * SCALE, die_height) - 1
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
