#!/usr/bin/env python3
"""Draw the placement of a routed design as a small PNG, one colour per unit."""
import argparse
import json
import re
import struct
import sys
import zlib

WIDTH, HEIGHT = 126, 95          # LFE5U-85F tile grid
SCALE = 4

# Unit colours, matched on the flattened cell name in this order.
UNITS = [
    (r"u_sched", (220, 40, 40)),
    (r"u_sram", (240, 140, 0)),
    (r"u_host", (150, 60, 200)),
    (r"u_clkrst", (120, 120, 120)),
    (r"g_slot\[(\d)\]\.(?:g_link\.)?u_link", None),
    (r"g_slot\[(\d)\]\.(?:g_link\.)?u_slot", None),
    (r"g_slot\[(\d)\]", None),
]
SLOT_COLOURS = [(30, 110, 230), (20, 170, 170), (40, 160, 60), (140, 190, 30),
                (200, 90, 160), (110, 80, 40), (60, 60, 170), (170, 150, 90)]


def colour_of(name):
    for pattern, colour in UNITS:
        match = re.search(pattern, name)
        if match:
            if colour is not None:
                return colour
            base = SLOT_COLOURS[int(match.group(1))]
            if ".u_link" in pattern:
                return tuple(min(255, c + 60) for c in base)
            return base
    return (90, 90, 90)


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(c for pixel in row for c in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("png")
    args = parser.parse_args()
    with open(args.routed) as handle:
        module = next(iter(json.load(handle)["modules"].values()))
    tiles = {}
    placed = 0
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        placed += 1
        x, y = int(match.group(1)), int(match.group(2))
        tiles.setdefault((x, y), []).append(colour_of(name))
    if not placed:
        sys.exit("placement_png: no placed cells in %s" % args.routed)
    pixels = [[(255, 255, 255)] * (WIDTH * SCALE) for _ in range(HEIGHT * SCALE)]
    for (x, y), colours in tiles.items():
        colour = max(set(colours), key=colours.count)
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                if y * SCALE + dy < HEIGHT * SCALE and x * SCALE + dx < WIDTH * SCALE:
                    pixels[y * SCALE + dy][x * SCALE + dx] = colour
    write_png(args.png, pixels, WIDTH * SCALE, HEIGHT * SCALE)
    print("%d cells on %d tiles drawn into %s" % (placed, len(tiles), args.png))


if __name__ == "__main__":
    main()
