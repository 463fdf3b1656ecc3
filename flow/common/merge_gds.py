#!/usr/bin/env python3
# Layout stream from a routed DEF

import argparse
import re
import sys

import klayout.db as db


def component_masters(def_file):
    """Names of the cells that the DEF's components use, vias left out."""
    masters = set()
    inside = False
    with open(def_file) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                break
            elif inside and words[0] == "-" and len(words) > 2:
                masters.add(words[2])
    return masters


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the layouts of its cells")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and blocks")
    parser.add_argument("--allow-empty", default="", help="pattern of cell names that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with absolute LEF paths
    # The technology's own LEF paths count from the DEF's folder, which would lose the vias of a DEF read from elsewhere.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    print(f"merge: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.top_cell()
    masters = component_masters(args.def_file)
    print(f"merge: top cell {top.name}, {len(masters)} kinds of component")

    # Replace each cell's abstract with its layout
    streamed = set()
    for path in args.gds:
        print(f"merge: reading {path}")
        cell_options = db.LoadLayoutOptions()
        cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
        names = set()
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            names.add(cell.name)
        layout.read(path, cell_options)
        streamed |= names

    # Drop library cells that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # Fail on a used cell without a layout
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = sorted(name for name in masters if name not in streamed and not (allowed and allowed.fullmatch(name)))
    if missing:
        print(f"merge: FAIL, no layout for {len(missing)} cells: {' '.join(missing[:20])}")
        return 1

    layout.write(args.out)
    print(f"merge: wrote {args.out} with {len(masters)} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
