#!/usr/bin/env python3
import argparse
import json
import re
import struct
import sys
import zlib

# Colour per unit, matched against the flattened instance path of each cell.
UNITS = [
    ("u_fabric", (230, 60, 60)),
    ("u_buf", (60, 110, 230)),
    ("u_cls", (60, 190, 90)),
    ("u_time", (240, 170, 30)),
    ("u_rx", (150, 80, 200)),
    ("u_tx", (40, 190, 200)),
    ("u_host", (120, 120, 120)),
]
OTHER = (200, 200, 200)
BEL = re.compile(r"^X(\d+)/Y(\d+)/")


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed_json")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=3)
    parser.add_argument("--regions", help="outline the rectangles of a region table (flow/regions.tsv)")
    args = parser.parse_args()

    with open(args.routed_json) as handle:
        design = json.load(handle)
    top = next(iter(design["modules"].values()))

    cells = []
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        found = BEL.match(bel)
        if not found:
            continue
        colour = OTHER
        for key, rgb in UNITS:
            if key in name:
                colour = rgb
                break
        cells.append((int(found.group(1)), int(found.group(2)), colour))
    if not cells:
        sys.exit("no placed cells in %s" % args.routed_json)

    width = max(x for x, _, _ in cells) + 1
    height = max(y for _, y, _ in cells) + 1
    grid = [[None] * width for _ in range(height)]
    for x, y, colour in cells:
        grid[y][x] = colour

    scale = args.scale
    pixels = []
    for y in range(height):
        row = []
        for x in range(width):
            row.extend([grid[y][x] or (255, 255, 255)] * scale)
        pixels.extend([list(row) for _ in range(scale)])

    # REGION OUTLINES
    if args.regions:
        with open(args.regions) as handle:
            boxes = [line.split()[2:6] for line in handle if line.startswith("region")]
        if not boxes:
            sys.exit("no region rows in %s" % args.regions)
        for box in boxes:
            x0, y0, x1, y1 = (int(value) for value in box)
            if x0 >= width or y0 >= height:
                continue
            left, top = x0 * scale, y0 * scale
            right = min((x1 + 1) * scale, width * scale) - 1
            bottom = min((y1 + 1) * scale, height * scale) - 1
            for px in range(left, right + 1):
                pixels[top][px] = pixels[bottom][px] = (0, 0, 0)
            for py in range(top, bottom + 1):
                pixels[py][left] = pixels[py][right] = (0, 0, 0)
    write_png(args.png, width * scale, height * scale, pixels)
    print("%s: %d placed cells on a %d x %d grid" % (args.png, len(cells), width, height))


if __name__ == "__main__":
    main()
