#!/usr/bin/env python3
# Pin windows in a block abstract

import argparse
import re
import sys


def subtract(rect, hole):
    """Pieces of rect outside hole, rectangles as (x1, y1, x2, y2)."""
    x1, y1, x2, y2 = rect
    hx1, hy1, hx2, hy2 = hole
    if hx1 >= x2 or hx2 <= x1 or hy1 >= y2 or hy2 <= y1:
        return [rect]
    pieces = []
    if hx1 > x1:
        pieces.append((x1, y1, hx1, y2))
    if hx2 < x2:
        pieces.append((hx2, y1, x2, y2))
    middle_x1 = max(x1, hx1)
    middle_x2 = min(x2, hx2)
    if hy1 > y1:
        pieces.append((middle_x1, y1, middle_x2, hy1))
    if hy2 < y2:
        pieces.append((middle_x1, hy2, middle_x2, y2))
    return pieces


def main():
    parser = argparse.ArgumentParser(description="Open the obstructions of a block abstract over its edge pins")
    parser.add_argument("lef")
    parser.add_argument("--clearance", type=float, default=0.1, help="microns kept clear beside each pin")
    parser.add_argument("--depth", type=float, default=0.25, help="microns kept clear beyond each pin's inner end")
    args = parser.parse_args()

    text = open(args.lef).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    width, height = float(size.group(1)), float(size.group(2))

    # Collect the pins that touch the block's edge, by layer
    windows = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        if re.search(r"USE (POWER|GROUND)", pin.group(2)):
            continue
        layer = None
        for line in pin.group(2).split("\n"):
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if not found or layer is None:
                continue
            x1, y1, x2, y2 = map(float, found.groups())
            # The router runs a wire past the pin's end, so the window reaches deeper than it is wide
            clear = args.clearance
            depth = args.depth
            if y1 <= 0.0:
                window = (x1 - clear, -height, x2 + clear, y2 + depth)
            elif y2 >= height:
                window = (x1 - clear, y1 - depth, x2 + clear, 2 * height)
            elif x1 <= 0.0:
                window = (-width, y1 - clear, x2 + depth, y2 + clear)
            elif x2 >= width:
                window = (x1 - depth, y1 - clear, 2 * width, y2 + clear)
            else:
                continue
            windows.setdefault(layer, []).append(window)

    # Cut the windows out of the obstructions on each pin layer
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not obstruction:
        print("pin windows: no obstructions to open")
        return 0
    lines = []
    layer = None
    opened = 0
    for line in obstruction.group(1).split("\n"):
        found = re.match(r"\s*LAYER (\S+) ;", line)
        if found:
            layer = found.group(1)
            lines.append(line)
            continue
        found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if not found or layer not in windows:
            if line.strip():
                lines.append(line)
            continue
        pieces = [tuple(map(float, found.groups()))]
        for window in windows[layer]:
            pieces = [piece for rect in pieces for piece in subtract(rect, window)]
        opened += 1
        for x1, y1, x2, y2 in pieces:
            lines.append(f"     RECT  {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;")
    new_obstruction = "  OBS\n" + "\n".join(lines) + "\n  END\n"
    text = text[:obstruction.start()] + new_obstruction + text[obstruction.end():]
    open(args.lef, "w").write(text)
    count = sum(len(found) for found in windows.values())
    print(f"pin windows: {count} edge pins opened in {opened} obstructions on {' '.join(sorted(windows))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
