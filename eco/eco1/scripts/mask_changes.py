#!/usr/bin/env python3
# Masks changed between two layouts

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--lyp", help="layer properties that name each layer and datatype")
    args = parser.parse_args()

    # Name the layers from the kit's layer properties
    names = {}
    if args.lyp:
        text = open(args.lyp).read()
        for name, layer, datatype in re.findall(r"<name>\s*\d+\s*/\s*\d+\s+([^<]*?)\s*</name>\s*<source>(\d+)/(\d+)@", text):
            names[(int(layer), int(datatype))] = name

    # Read both layouts into one store, so that equal cells are compared once
    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
        print(f"masks: read {path}, top cell {layout.top_cell().name}")
    store = db.DeepShapeStore()
    store.threads = args.threads

    # Compare every layer that either layout draws
    keys = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    changed = []
    for layer, datatype in keys:
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        count = difference.count()
        box = difference.bbox()
        status = "changed" if count else "same"
        label = f"{layer}/{datatype}" + (f" ({names[(layer, datatype)]})" if (layer, datatype) in names else "")
        print(f"masks: layer {label} {status}" + (f", {count} shapes differ within {box}" if count else ""))
        if count:
            changed.append(label)
    print(f"masks: {len(changed)} of {len(keys)} layers changed: {', '.join(changed)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
