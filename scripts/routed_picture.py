#!/usr/bin/env python3
# Picture of a finished layout

import argparse
import sys
import time

import klayout.db as db
import klayout.lay as lay

# Metal layers of the kit's GDS map, each in its own colour
METALS = {
    (20, 0): ("M2", 0x3060FF),
    (30, 0): ("M3", 0x30C060),
    (40, 0): ("M4", 0xE04040),
    (50, 0): ("M5", 0xE0C020),
    (60, 0): ("M6", 0x20D0E0),
    (70, 0): ("M7", 0xE040E0),
}


def main():
    parser = argparse.ArgumentParser(description="Draw the routing layers of a finished GDS to a PNG")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyp", required=True, help="the kit's KLayout layer properties")
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = time.time()
    print(f"picture: reading {args.gds}")
    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.load_layer_props(args.lyp)

    # Show M2 to M7 only, so that wires and straps stand out over the cells
    layers = view.begin_layers()
    while not layers.at_end():
        node = layers.current()
        key = (node.source_layer, node.source_datatype)
        node.visible = key in METALS
        if key in METALS:
            node.fill_color = METALS[key][1]
            node.frame_color = METALS[key][1]
            node.dither_pattern = 0
            node.transparent = True
        layers.next()

    # Fit the die into the width, keeping its aspect
    view.set_config("background-color", "#000000")
    view.max_hier()
    view.zoom_fit()
    box = view.active_cellview().cell.dbbox()
    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image_with_options(args.out, args.width, height, 0, 0, 0, db.DBox(), False)
    print(f"picture: wrote {args.out}, {args.width} x {height} px, in {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
