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


def block_wires(def_file, windows):
    """The routed block's shapes that lie in a window, split into each edge pin's own net and all others."""
    text = open(def_file).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    half = {"M5": 0.012}
    via_top = {"VIA45": ("M5", 0.012, 0.023)}
    pins_of = {}
    pin_section = text[text.index("\nPINS"):text.index("END PINS")]
    for found in re.finditer(r"- (\S+) \+ NET (\S+)", pin_section):
        pins_of[found.group(2)] = found.group(1)
    pin_rects = {}
    other_rects = {}
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    for net in re.finditer(r"^\s*- (\S+) (.*?);\s*$", nets, re.M | re.S):
        name, body = net.group(1), net.group(2)
        shapes = []
        for part in re.split(r"\+ ROUTED|NEW", body)[1:]:
            tokens = part.split()
            if not tokens:
                continue
            layer = tokens[0]
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", part)
            if "VIA45" in tokens and points:
                x, y = (float(v) / unit for v in points[0])
                lay, hx, hy = via_top["VIA45"]
                shapes.append((lay, (x - hx, y - hy, x + hx, y + hy)))
                continue
            if layer not in half:
                continue
            rect = re.search(r"RECT \( (\S+) (\S+) (\S+) (\S+) \)", part)
            if rect and points:
                x, y = (float(v) / unit for v in points[0])
                dx1, dy1, dx2, dy2 = (float(v) / unit for v in rect.groups())
                shapes.append((layer, (x + dx1, y + dy1, x + dx2, y + dy2)))
                continue
            last = None
            for px, py in points:
                x = last[0] if px == "*" else float(px) / unit
                y = last[1] if py == "*" else float(py) / unit
                if last is not None:
                    w = half[layer]
                    shapes.append((layer, (min(last[0], x) - w, min(last[1], y) - w, max(last[0], x) + w, max(last[1], y) + w)))
                last = (x, y)
        for layer, (x1, y1, x2, y2) in shapes:
            inside = any(not (wx1 >= x2 or wx2 <= x1 or wy1 >= y2 or wy2 <= y1)
                         for wx1, wy1, wx2, wy2 in windows.get(layer, []))
            if not inside:
                continue
            if name in pins_of:
                pin_rects.setdefault(pins_of[name], []).append((x1, y1, x2, y2))
            else:
                other_rects.setdefault(layer, []).append((x1, y1, x2, y2))
    return pin_rects, other_rects


def main():
    parser = argparse.ArgumentParser(description="Open the obstructions of a block abstract over its edge pins")
    parser.add_argument("lef")
    parser.add_argument("--clearance", type=float, default=0.1, help="microns kept clear beside each pin")
    parser.add_argument("--depth", type=float, default=0.25, help="microns kept clear beyond each pin's inner end")
    parser.add_argument("--def", dest="def_file", help="the block's routed DEF, whose wires in the windows are shown")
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
    # Show the block's own wires inside the windows: the pin's own net as more of the pin, any other net as an
    # obstruction, so that the top neither lands another net on them nor connects where the block has no metal
    shown = 0
    if args.def_file:
        pin_rects, other_rects = block_wires(args.def_file, windows)
        for name, rects in pin_rects.items():
            port = re.search(r"(^  PIN " + re.escape(name) + r"\n.*?LAYER (\S+) ;\n)", text, re.M | re.S)
            extra = "".join(f"        RECT  {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;\n" for x1, y1, x2, y2 in rects)
            text = text[:port.end()] + extra + text[port.end():]
            shown += len(rects)
        obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
        for layer, rects in other_rects.items():
            lines.append(f"    LAYER {layer} ;")
            lines.extend(f"     RECT  {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;" for x1, y1, x2, y2 in rects)
            shown += len(rects)
    new_obstruction = "  OBS\n" + "\n".join(lines) + "\n  END\n"
    text = text[:obstruction.start()] + new_obstruction + text[obstruction.end():]
    open(args.lef, "w").write(text)
    count = sum(len(found) for found in windows.values())
    print(f"pin windows: {count} edge pins opened in {opened} obstructions on {' '.join(sorted(windows))}, "
          f"{shown} block wire shapes shown in them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
