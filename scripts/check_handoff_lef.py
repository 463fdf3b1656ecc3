#!/usr/bin/env python3
# Abstract pins against the finished layout's DEF

import argparse
import importlib.util
import os
import re
import sys

TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}


def def_pins(path):
    """{pin: {layer: set of rects in microns}} of the DEF's PINS, taken relative to the die's lower left corner."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \)", text)
    x_origin, y_origin = int(die.group(1)), int(die.group(2))
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    pins = {}
    statements = [statement for statement in section.group(2).split(";") if statement.strip().startswith("-")]
    if len(statements) != int(section.group(1)):
        raise SystemExit(f"lef check: {path} declares {section.group(1)} pins and lists {len(statements)}")
    for statement in statements:
        name = statement.split()[1]
        shapes = pins.setdefault(name, {})
        for port in re.split(r"\+ PORT\b", statement):
            rects = re.findall(r"\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not rects:
                continue
            if not place:
                raise SystemExit(f"lef check: pin {name} in {path} has shapes but no placement")
            x, y, turn = int(place.group(1)), int(place.group(2)), TURNS[place.group(3)]
            for layer, *corners in rects:
                ax, ay = turn(int(corners[0]), int(corners[1]))
                bx, by = turn(int(corners[2]), int(corners[3]))
                rect = (min(ax, bx) + x - x_origin, min(ay, by) + y - y_origin, max(ax, bx) + x - x_origin, max(ay, by) + y - y_origin)
                shapes.setdefault(layer, set()).add(tuple(round(value * 1000 / units) for value in rect))
    return pins


def lef_pins(path):
    """{pin: {layer: set of rects in nanometres}} of the abstract's only macro."""
    text = open(path).read()
    pins = {}
    for found in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        shapes = pins.setdefault(found.group(1), {})
        layer = None
        for line in found.group(2).split("\n"):
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                values = [float(word) for word in words[1:5]]
                shapes.setdefault(layer, set()).add(tuple(round(value * 1000) for value in values))
    return pins


def net_wires(path):
    """{pin: {layer: set of rects in nanometres}} of the wires of each pin's own net, as the pin window script reads them."""
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "common", "lef_pin_windows.py")
    spec = importlib.util.spec_from_file_location("lef_pin_windows", script)
    windows = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(windows)
    everywhere = {"M5": [(-1.0e6, -1.0e6, 1.0e6, 1.0e6)]}
    pin_rects, _ = windows.block_wires(path, everywhere)
    return {name: {"M5": {tuple(round(value * 1000) for value in rect) for rect in rects}} for name, rects in pin_rects.items()}


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of a block abstract with those of its DEF")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tolerance", type=int, default=1, help="nm")
    args = parser.parse_args()

    layout = def_pins(args.def_file)
    abstract = lef_pins(args.lef)
    wires = net_wires(args.def_file)
    failures = []
    for name in sorted(set(layout) - set(abstract)):
        failures.append(f"{name} is in the DEF only")
    for name in sorted(set(abstract) - set(layout)):
        failures.append(f"{name} is in the abstract only")

    # Match every shape of each pin on its layer, both ways
    shapes = 0
    for name in sorted(set(layout) & set(abstract)):
        if set(layout[name]) != set(abstract[name]):
            failures.append(f"{name} is on {' '.join(sorted(layout[name]))} in the DEF and on {' '.join(sorted(abstract[name]))} in the abstract")
            continue
        for layer, rects in layout[name].items():
            for rect in rects:
                shapes += 1
                if not any(all(abs(a - b) <= args.tolerance for a, b in zip(rect, other)) for other in abstract[name][layer]):
                    failures.append(f"{name} shape {rect} nm on {layer} is missing from the abstract")
            # A pin may also show its own net's wires in the windows over the block's edge
            own_wires = wires.get(name, {}).get(layer, set())
            for rect in abstract[name][layer]:
                if not any(all(abs(a - b) <= args.tolerance for a, b in zip(rect, other)) for other in rects | own_wires):
                    failures.append(f"{name} shape {rect} nm on {layer} of the abstract is not in the DEF")

    layers = sorted({layer for pin in layout.values() for layer in pin})
    supplies = {name: sorted(layout[name]) for name in ("VDD", "VSS") if name in layout}
    supply_text = " ".join(f"{name} on {'/'.join(found)}" for name, found in supplies.items()) or "none"
    print(f"lef check: {args.lef}, {len(layout)} pins and {shapes} shapes in the DEF on {' '.join(layers)}, supplies {supply_text}")
    if len(supplies) < 2:
        failures.append("the DEF has no VDD and VSS pins to compare")
    for failure in failures[:30]:
        print(f"lef check: {failure}")
    if failures:
        print(f"LEF CHECK FAIL {args.lef} ({len(failures)} findings)")
        return 1
    print(f"LEF CHECK PASS {args.lef}, names, layers and shapes agree within {args.tolerance} nm")
    return 0


if __name__ == "__main__":
    sys.exit(main())
