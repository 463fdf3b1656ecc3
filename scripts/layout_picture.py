#!/usr/bin/env python3
"""Picture of a placed level: cells, macros and blocks drawn from its DEF."""

import argparse
import struct
import zlib

from check_floorplan import read_def, read_lefs

BACKGROUND = (16, 16, 24)
CORE = (40, 40, 56)
CELL = (150, 170, 200)
FLOP = (230, 150, 70)
TAP = (70, 70, 90)
SRAM = (220, 210, 120)
BLOCK = (110, 150, 110)
EDGE = (250, 250, 250)
CLUSTERS = [(90, 200, 120), (200, 90, 200), (90, 180, 230), (230, 90, 90)]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, macro and block LEFs")
    parser.add_argument("--width", type=int, default=1400, help="picture width in pixels")
    parser.add_argument("--out", required=True, help="PNG file")
    parser.add_argument("--clusters", help="file of 'index instance' lines; those cells take their cluster's colour")
    args = parser.parse_args()

    # Read the cluster of each cell, as the floorplan found it
    cluster_of = {}
    if args.clusters:
        for line in open(args.clusters):
            index, name = line.split()
            cluster_of[name] = int(index)
        print(f"layout_picture: {len(cluster_of)} cells in {len(set(cluster_of.values()))} clusters")

    print(f"layout_picture: reading {args.def_file}")
    design = read_def(args.def_file)
    macros = read_lefs(args.lef)
    units = design["units"]
    x0, y0, x1, y1 = (value / units for value in design["die"])
    scale = args.width / (x1 - x0)
    width = args.width
    height = max(1, round((y1 - y0) * scale))
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, colour, edge=None):
        left = max(0, int((box[0] - x0) * scale))
        right = min(width, max(left + 1, int((box[2] - x0) * scale)))
        top = max(0, int((y1 - box[3]) * scale))
        bottom = min(height, max(top + 1, int((y1 - box[1]) * scale)))
        for y in range(top, bottom):
            for x in range(left, right):
                on_edge = edge and (y in (top, bottom - 1) or x in (left, right - 1))
                at = (y * width + x) * 3
                pixels[at:at + 3] = bytes(edge if on_edge else colour)

    # Draw the rows, then the cells over them, then macros and blocks
    for row_x, row_y, count, step in design["rows"]:
        fill((row_x / units, row_y / units, (row_x + count * step) / units, row_y / units + 0.27), CORE)
    drawn = 0
    for layer in ("cells", "macros"):
        for name, component in design["components"].items():
            master = macros.get(component["master"])
            if master is None or not component["placed"]:
                continue
            is_macro = master["class"].startswith("BLOCK")
            if (layer == "macros") != is_macro:
                continue
            w, h = master["size"]
            if component["orient"] in ("E", "W", "FE", "FW"):
                w, h = h, w
            x = component["x"] / units
            y = component["y"] / units
            if is_macro:
                colour = SRAM if component["master"].startswith("fakeram") else BLOCK
                fill((x, y, x + w, y + h), colour, EDGE)
            elif "WELLTAP" in master["class"] or component["master"].startswith("TAPCELL"):
                fill((x, y, x + w, y + h), TAP)
            elif name.lstrip("\\") in cluster_of:
                fill((x, y, x + w, y + h), CLUSTERS[cluster_of[name.lstrip("\\")] % len(CLUSTERS)])
            elif component["master"].startswith(("SDFH", "DFF", "DLL")):
                fill((x, y, x + w, y + h), FLOP)
            else:
                fill((x, y, x + w, y + h), CELL)
            drawn += 1
    write_png(args.out, width, height, pixels)
    print(f"layout_picture: {drawn} instances drawn, {width} x {height} pixels, {args.out}")


if __name__ == "__main__":
    main()
