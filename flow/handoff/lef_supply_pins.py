#!/usr/bin/env python3
# Supply pins of a block abstract

import argparse
import re
import sys

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}


def supply_pins(def_file):
    """{name: (use, {layer: [rects in DEF units]})} of the DEF's power and ground pins, and the DEF's units and origin."""
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \)", text)
    origin = (int(die.group(1)), int(die.group(2)))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = {}
    for statement in section.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or not re.search(r"\+ USE (POWER|GROUND)", statement):
            continue
        use = re.search(r"\+ USE (POWER|GROUND)", statement).group(1)
        ports = []
        for port in re.split(r"\+ PORT", statement):
            shapes = re.findall(r"\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if shapes and place:
                ports.append((shapes, place))
        layers = {}
        for shapes, place in ports:
            x0, y0, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            turn = ORIENTATIONS[orientation]
            for layer, *corners in shapes:
                ax, ay = turn(int(corners[0]), int(corners[1]))
                bx, by = turn(int(corners[2]), int(corners[3]))
                layers.setdefault(layer, []).append((min(ax, bx) + x0, min(ay, by) + y0, max(ax, bx) + x0, max(ay, by) + y0))
        pins[words[1]] = (use, layers)
    return pins, units, origin


def lef_pin_layers(text, name):
    """Layers of a pin in the abstract, or None when the abstract has no such pin."""
    found = re.search(rf"^  PIN {re.escape(name)}\n(.*?)^  END {re.escape(name)}\n", text, re.M | re.S)
    if not found:
        return None
    return set(re.findall(r"LAYER (\S+) ;", found.group(1))), found


def main():
    parser = argparse.ArgumentParser(description="Make sure that a block abstract has its supply pins on their layers")
    parser.add_argument("--lef", required=True, help="abstract, rewritten in place where pins are added")
    parser.add_argument("--def", dest="def_file", required=True, help="the finished block's DEF")
    args = parser.parse_args()

    pins, units, origin = supply_pins(args.def_file)
    if not pins:
        print(f"supply pins: FAIL, {args.def_file} has no power or ground pins")
        return 1
    text = open(args.lef).read()
    added = []
    for name, (use, layers) in sorted(pins.items()):
        present = lef_pin_layers(text, name)
        missing = set(layers) - (present[0] if present else set())
        if not missing:
            print(f"supply pins: {name} present on {' '.join(sorted(layers))}")
            continue

        # Write the DEF's shapes as a port of the pin, in a pin of its own where the abstract has none
        lines = []
        for layer in sorted(missing):
            lines.append(f"      LAYER {layer} ;")
            for x1, y1, x2, y2 in layers[layer]:
                corners = [(x1 - origin[0]) / units, (y1 - origin[1]) / units, (x2 - origin[0]) / units, (y2 - origin[1]) / units]
                lines.append("        RECT  " + " ".join(f"{value:g}" for value in corners) + " ;")
        port = "    PORT\n" + "\n".join(lines) + "\n    END\n"
        if present:
            block = present[1]
            text = text[:block.end(1)] + port + text[block.end(1):]
        else:
            pin = f"  PIN {name}\n    DIRECTION INOUT ;\n    USE {use} ;\n{port}  END {name}\n"
            anchor = re.search(r"^  OBS\n|^END \S+\s*\nEND LIBRARY", text, re.M)
            text = text[:anchor.start()] + pin + text[anchor.start():]
        added.append(name)
        print(f"supply pins: {name} added on {' '.join(sorted(missing))}")
    if added:
        open(args.lef, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
