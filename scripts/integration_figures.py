#!/usr/bin/env python3
"""Pin map and measured figures of a finished quad for the integration notes."""

import argparse
import json
import re
import sys
from collections import OrderedDict
from pathlib import Path


def read_def_head(path):
    """Die area and the PINS section of a DEF, without reading its components."""
    scale, die, pins, inside, block = 1000.0, None, [], False, []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) / scale for value in re.findall(r"-?\d+", line)]
            elif line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                if line.lstrip().startswith("- ") and block:
                    pins.append(" ".join(block))
                    block = []
                block.append(line.strip())
    if block:
        pins.append(" ".join(block))
    if die is None or not pins:
        raise SystemExit(f"integration figures: no die area or pins in {path}")
    return scale, die, pins


def parse_pin(text, scale):
    name = text.split()[1]
    direction = re.search(r"DIRECTION (\w+)", text).group(1).lower()
    place = re.search(r"(?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
    x0, y0 = int(place.group(1)), int(place.group(2))
    shapes = []
    for layer, a, b, c, d in re.findall(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
        shapes.append((layer, (x0 + int(a)) / scale, (y0 + int(b)) / scale, (x0 + int(c)) / scale, (y0 + int(d)) / scale))
    return {"name": name, "direction": direction, "special": "+ SPECIAL" in text, "shapes": shapes}


def edge_of(shape, die):
    _, x0, y0, x1, y1 = shape
    if y0 <= die[1] + 1.0:
        return "south"
    if y1 >= die[3] - 1.0:
        return "north"
    if x0 <= die[0] + 1.0:
        return "west"
    if x1 >= die[2] - 1.0:
        return "east"
    return "over the die"


def table(header, rows):
    """An RST list-table."""
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines)


def pin_map(pins, die):
    groups = OrderedDict()
    for pin in sorted((pin for pin in pins if not pin["special"]), key=lambda pin: pin["shapes"][0][1]):
        base = re.sub(r"\[\d+\]$", "", pin["name"])
        layer = pin["shapes"][0][0]
        key = (edge_of(pin["shapes"][0], die), layer, base)
        group = groups.setdefault(key, {"direction": pin["direction"], "bits": 0, "xs": []})
        group["bits"] += 1
        group["xs"].append((pin["shapes"][0][1] + pin["shapes"][0][3]) / 2)
    rows = []
    for (edge, layer, base), group in groups.items():
        span = (f"{min(group['xs']):.3f}" if group["bits"] == 1
                else f"{min(group['xs']):.3f} to {max(group['xs']):.3f}")
        rows.append([edge, layer, f"``{base}``", group["direction"], str(group["bits"]), span])
    order = {"south": 0, "north": 1, "west": 2, "east": 3, "over the die": 4}
    rows.sort(key=lambda row: (order[row[0]], float(row[5].split()[0])))
    return table(["edge", "layer", "port", "dir", "bits", "x (um)"], rows)


def supply_pins(pins):
    rows = []
    for pin in pins:
        if not pin["special"]:
            continue
        by_layer = OrderedDict()
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            by_layer.setdefault(layer, []).append((x0, y0, x1, y1))
        for layer, boxes in by_layer.items():
            centres = sorted((box[0] + box[2]) / 2 for box in boxes)
            pitch = centres[1] - centres[0] if len(centres) > 1 else 0.0
            width = boxes[0][2] - boxes[0][0]
            rows.append([pin["name"], layer, str(len(boxes)), f"{width:.3f}", f"{pitch:.3f}",
                         f"{centres[0]:.3f} to {centres[-1]:.3f}", f"{boxes[0][1]:.3f} to {boxes[0][3]:.3f}"])
    return table(["net", "layer", "stripes", "width (um)", "pitch (um)", "x of centres (um)", "y (um)"], rows)


def scan_rows(build, scan_json):
    if scan_json and Path(scan_json).exists():
        chains = json.loads(Path(scan_json).read_text())
        rows = [[str(chain["chain"]), " ".join(chain["clocks"]), f"{chain['length']:,}", f"{chain['own_flops']:,}",
                 str(chain["latches"]), "yes" if chain["invert"] else "no", ", ".join(chain["segments"])]
                for chain in chains]
        return table(["chain", "clock", "length", "quad's own flops", "lockup latches", "inverts",
                      "lane segments"], rows)
    path = build / "ecrins_spl" / "scan_chains.txt"
    rows = [line.split() for line in path.read_text().splitlines() if line.strip()]
    return table(["chain", "clock", "quad's own flops", "first", "last"], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", help="build folder holding ecrins_spl/")
    parser.add_argument("--scan-json", help="chain table written by the scan check (scan_chains_final.json)")
    parser.add_argument("--run", default="", help="name of the run, printed with every figure")
    args = parser.parse_args()

    build = Path(args.build)
    def_path = build / "ecrins_spl" / "final" / "ecrins_spl.def"
    print(f"integration figures: reading {def_path}", file=sys.stderr)
    scale, die, texts = read_def_head(def_path)
    pins = [parse_pin(text, scale) for text in texts]
    signal = [pin for pin in pins if not pin["special"]]
    label = f" ({args.run})" if args.run else ""

    # Outline and pin counts
    print(f"Outline{label}: {die[2] - die[0]:.3f} by {die[3] - die[1]:.3f} um, {len(signal)} signal pins, "
          f"{len(pins) - len(signal)} supply pins\n")
    for name in ("core_clk", "tx_clk"):
        pin = next(pin for pin in signal if pin["name"] == name)
        _, x0, y0, x1, y1 = pin["shapes"][0]
        print(f"{name} pin at x {(x0 + x1) / 2:.3f} um, y {(y0 + y1) / 2:.3f} um on {pin['shapes'][0][0]}")
    print()

    # Pin map by edge and layer
    print(f"Pin map{label}\n")
    print(pin_map(pins, die) + "\n")

    # Supply pins
    print(f"Supply pins{label}\n")
    print(supply_pins(pins) + "\n")

    # Trunk taps as the flow measured them
    trunk = build / "ecrins_spl" / "reports" / "8_finish_trunk.txt"
    if trunk.exists():
        print(f"Trunk taps at the end of the flow{label}\n")
        print("::\n")
        print("\n".join("    " + line for line in trunk.read_text().splitlines()) + "\n")
    else:
        print(f"integration figures: no {trunk}, trunk taps left out", file=sys.stderr)

    # Scan chains
    print(f"Scan chains{label}\n")
    print(scan_rows(build, args.scan_json) + "\n")

    # Timing summary of the finished layout
    summary = build / "ecrins_spl" / "reports" / "8_finish_summary.txt"
    if summary.exists():
        lines = [line for line in summary.read_text().splitlines() if re.match(r"(slow|fast|worst|cells)", line)]
        print(f"Flow timing at finish{label}\n\n::\n")
        print("\n".join("    " + line for line in lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
