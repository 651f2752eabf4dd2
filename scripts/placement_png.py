#!/usr/bin/env python3
"""Draws the placement of a routed nextpnr-ecp5 design as a small PNG.

Each used tile is coloured by the top-level instance that owns most of the
cells placed in it. Usage: placement_png.py ROUTED.json OUT.png
"""
import collections
import json
import re
import struct
import sys
import zlib

PALETTE = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
    (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212),
    (0, 128, 128), (220, 190, 255), (170, 110, 40), (128, 0, 0), (170, 255, 195),
    (128, 128, 0), (0, 0, 128), (128, 128, 128),
]
OTHER = (150, 150, 150)
SCALE = 4


def owner(cell_name):
    name = cell_name.lstrip("\\")
    return re.split(r"[./]", name, maxsplit=1)[0]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(c for px in row for c in px) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as f:
        f.write(b"\x89PNG\r\n\x1a\n")
        f.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        f.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        f.write(chunk(b"IEND", b""))


def main():
    design = json.load(open(sys.argv[1]))
    tiles = collections.defaultdict(collections.Counter)
    for module in design["modules"].values():
        for name, cell in module.get("cells", {}).items():
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
            if not bel:
                continue
            m = re.match(r"X(\d+)/Y(\d+)/", bel)
            if m:
                tiles[(int(m.group(1)), int(m.group(2)))][owner(name)] += 1
    if not tiles:
        sys.exit("no placed cells found (is this a routed design?)")
    owners = collections.Counter()
    for counts in tiles.values():
        owners.update(counts)
    # units with under 1% of the cells share one grey
    total = sum(owners.values())
    named = [name for name, count in owners.most_common(len(PALETTE)) if count * 100 >= total]
    colour = collections.defaultdict(lambda: OTHER)
    colour.update({name: PALETTE[i] for i, name in enumerate(named)})
    width = max(x for x, _ in tiles) + 1
    height = max(y for _, y in tiles) + 1
    pixels = [[(16, 16, 16)] * (width * SCALE) for _ in range(height * SCALE)]
    for (x, y), counts in tiles.items():
        c = colour[counts.most_common(1)[0][0]]
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                pixels[y * SCALE + dy][x * SCALE + dx] = c
    write_png(sys.argv[2], width * SCALE, height * SCALE, pixels)
    for name in named:
        print(f"{name:32s} {owners[name]:7d} cells  rgb{colour[name]}")
    print(f"{'other':32s} {total - sum(owners[n] for n in named):7d} cells  rgb{OTHER}")


if __name__ == "__main__":
    main()
