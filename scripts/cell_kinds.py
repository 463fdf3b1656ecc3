#!/usr/bin/env python3
"""Placed cells of a level by kind"""

import argparse
import collections
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
KINDS = ["registers", "logic", "inverters", "repair buffers", "hold buffers", "port buffers", "clock tree",
         "other buffers", "taps"]


# Sort one component by its name, as the flow's steps name what they add, and by its cell
def kind_of(name, master):
    name = name.lstrip("\\")
    if master.startswith("TAPCELL"):
        return "taps"
    if re.match(r"hold\d+$", name):
        return "hold buffers"
    if re.match(r"(rebuffer|max_length|max_cap|load_slew|split|wire)\d+$", name):
        return "repair buffers"
    if re.match(r"(input|output)\d+$", name) or name.endswith("_port_buffer"):
        return "port buffers"
    if re.match(r"(clkbuf|clkload|clknet|core_clk_)", name) or name.endswith("_clock_buffer"):
        return "clock tree"
    if master.startswith(("DFF", "SDF", "DLL", "DHL", "ICG")):
        return "registers"
    if master.startswith("INV"):
        return "inverters"
    if master.startswith("BUF"):
        return "other buffers"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("defs", nargs="+", help="finished or placed DEF files")
    args = parser.parse_args()

    print(f"{'kind':16}" + "".join(f"{path.split('/')[-1][:24]:>26}" for path in args.defs))
    counts = []
    for path in args.defs:
        print(f"cell_kinds: reading {path}", file=sys.stderr)
        count = collections.Counter()
        inside = False
        for line in open(path):
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = COMPONENT.match(line) if inside else None
            if not match:
                continue
            name, master = match.groups()
            if re.match(r"(FILLER|DECAP)", master) or master.startswith("fakeram") or master == "spl_lane":
                continue
            count[kind_of(name, master)] += 1
        if not count:
            sys.exit(f"cell_kinds: no components read from {path}")
        counts.append(count)
    for kind in KINDS:
        print(f"{kind:16}" + "".join(f"{count[kind]:26,d}" for count in counts))
    print(f"{'without taps':16}" + "".join(f"{sum(count.values()) - count['taps']:26,d}" for count in counts))


if __name__ == "__main__":
    main()
