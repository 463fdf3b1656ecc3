#!/usr/bin/env python3
"""Picture of the core_clk trunk over the quad's floorplan."""

import argparse
import re

from check_floorplan import read_lefs
from layout_picture import write_png

BACKGROUND = (16, 16, 24)
DIE = (40, 40, 56)
BLOCK = (70, 110, 70)
SRAM = (150, 140, 70)
LAYER_COLOURS = {"M6": (240, 140, 40), "M7": (80, 200, 250)}
LOWER = (200, 200, 200)
BUFFER = (255, 255, 255)
GATE = (240, 70, 200)
PIN = (255, 60, 60)
TRUNK_NETS = re.compile(r"^(core_clk|core_clk_trunk_\w+)$")


def read_layout(path):
    """Die, blocks, trunk cells and the routed segments of the trunk nets."""
    units, die, parts, segments, pins = 1000.0, None, [], [], []
    section, statement = None, ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) / units for value in re.findall(r"-?\d+", line)]
            elif re.match(r"(COMPONENTS|NETS|PINS) ", line):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section:
                statement += line
                if not line.rstrip().endswith(";"):
                    continue
                text, statement = statement, ""
                words = text.split()
                if len(words) < 3 or words[0] != "-":
                    continue
                if section == "COMPONENTS":
                    name, master = words[1], words[2]
                    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                    if place and (master.startswith(("spl_lane", "fakeram", "ICG")) or name.startswith("core_clk_")):
                        parts.append((name, master, int(place.group(1)) / units, int(place.group(2)) / units))
                elif section == "PINS" and words[1] == "core_clk":
                    place = re.search(r"\( (-?\d+) (-?\d+) \) \S+ ;", text)
                    pins.append((int(place.group(1)) / units, int(place.group(2)) / units))
                elif section == "NETS" and TRUNK_NETS.match(words[1]):
                    segments += route_segments(text, units)
    return die, parts, segments, pins


def route_segments(text, units):
    """Wire segments (layer, x0, y0, x1, y1) of one routed net."""
    segments = []
    for layer, points in re.findall(r"(?:ROUTED|NEW) (M\d+)(?: TAPER| TAPERRULE \S+| STYLE \d+)?\s+((?:\( [-\d*]+ [-\d*]+(?: \d+)? \)\s*)+)", text):
        coordinates = re.findall(r"\( ([-\d*]+) ([-\d*]+)", points)
        previous = None
        for x, y in coordinates:
            x = previous[0] if x == "*" else int(x) / units
            y = previous[1] if y == "*" else int(y) / units
            if previous is not None:
                segments.append((layer, previous[0], previous[1], x, y))
            previous = (x, y)
    return segments


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="finished DEF of the quad")
    parser.add_argument("--lef", nargs="+", required=True, help="lane and SRAM abstracts")
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"trunk picture: reading {args.def_file}")
    die, parts, segments, pins = read_layout(args.def_file)
    macros = read_lefs(args.lef)
    x0, y0, x1, y1 = die
    scale = args.width / (x1 - x0)
    width, height = args.width, max(1, round((y1 - y0) * scale))
    pixels = bytearray(BACKGROUND * (width * height))

    def point(x, y):
        return int((x - x0) * scale), int((y1 - y) * scale)

    def fill(box, colour, outline=False):
        left, bottom = point(box[0], box[1])
        right, top = point(box[2], box[3])
        for y in range(max(0, top), min(height, max(top + 1, bottom))):
            for x in range(max(0, left), min(width, max(left + 1, right))):
                if outline and top < y < bottom - 1 and left < x < right - 1:
                    continue
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(colour)

    # Draw the die, the lanes and SRAMs, then the trunk wires and cells
    fill(die, DIE)
    for name, master, x, y in parts:
        if master in macros and master.startswith(("spl_lane", "fakeram")):
            w, h = macros[master]["size"]
            fill((x, y, x + w, y + h), BLOCK if master.startswith("spl_lane") else SRAM, outline=True)
    thickness = 1.5 / scale
    for layer, ax, ay, bx, by in segments:
        colour = LAYER_COLOURS.get(layer, LOWER)
        fill((min(ax, bx) - thickness, min(ay, by) - thickness, max(ax, bx) + thickness, max(ay, by) + thickness), colour)
    marker = 3.0 / scale
    for name, master, x, y in parts:
        if name.startswith("core_clk_"):
            fill((x - marker, y - marker, x + 2 * marker, y + 2 * marker), BUFFER)
        elif master.startswith("ICG") and "buffer_gate" in name:
            fill((x - marker, y - marker, x + 2 * marker, y + 2 * marker), GATE)
    for x, y in pins:
        fill((x - marker, y - 2 * marker, x + marker, y), PIN)

    write_png(args.out, width, height, pixels)
    print(f"trunk picture: {len(segments)} trunk segments, {width} x {height} pixels, {args.out}")


if __name__ == "__main__":
    main()
