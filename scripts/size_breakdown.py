#!/usr/bin/env python3
"""Cells of a level by unit, from a synthesized or written netlist"""

import argparse
import collections
import re
import sys

LANE_UNITS = [
    ("u_rx_path.u_receive_fifo", "receive frame FIFO"),
    ("u_rx_path", "receive path"),
    ("u_tx_path.u_transmit_fifo", "transmit frame FIFO"),
    ("u_tx_path", "transmit path"),
    ("u_link_layer", "link and port layer"),
    ("u_link_state", "link state"),
]
UNITS = [
    ("u_rx_buffer", "receive buffers (four)"),
    ("u_tx_buffer", "transmit buffers (four)"),
    ("u_tracker", "affiliation tracker"),
    ("u_reg_block", "register block"),
    ("u_host_rx_arbiter", "host receive arbiter"),
    ("u_host_tx_steering", "host transmit steering"),
    ("u_clock_reset", "clock and reset"),
]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")


def unit_of(name, units=UNITS, glue="top glue"):
    for prefix, unit in units:
        if name.lstrip("\\").startswith(prefix):
            return unit
    return glue


# Read the instances and their connections, one statement at a time
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}
STATEMENT = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_]+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_netlist(path):
    cells = []
    text = open(path).read()
    for statement in text.split(";"):
        statement = "\n".join(line for line in statement.splitlines() if not line.strip().startswith("//"))
        match = STATEMENT.match(statement)
        if not match or match.group(1) in KEYWORDS or PHYSICAL.match(match.group(1)):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        cells.append({"master": match.group(1), "name": match.group(2), "pins": pins})
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--macros", nargs="*", default=["spl_lane", "fakeram_256x128", "fakeram_256x64"])
    parser.add_argument("--level", choices=["top", "lane"], default="top")
    args = parser.parse_args()
    units = LANE_UNITS if args.level == "lane" else UNITS
    glue = args.level + " glue"

    cells = read_netlist(args.netlist)
    if not cells:
        sys.exit("size_breakdown: no instances read from " + args.netlist)
    print(f"read {len(cells)} instances from {args.netlist}")

    # Index the drivers and sinks of each net
    drivers = {}
    sinks = collections.defaultdict(list)
    for index, cell in enumerate(cells):
        for pin, net in cell["pins"].items():
            if cell["master"] in args.macros:
                sinks[net].append(index)
            elif pin in OUTPUT_PINS:
                drivers[net] = index
            else:
                sinks[net].append(index)

    # Classify flops, their output inverters and macros
    kind = {}
    unit = {}
    for index, cell in enumerate(cells):
        if cell["master"] in args.macros:
            kind[index] = "macro"
            unit[index] = unit_of(cell["name"], units, glue)
        elif FLOP.match(cell["master"]):
            kind[index] = "flop"
            unit[index] = unit_of(cell["name"], units, glue)
    for index, cell in enumerate(cells):
        if index in kind or not cell["master"].startswith("INVx"):
            continue
        source = drivers.get(cell["pins"].get("A"))
        if source is not None and kind.get(source) == "flop" and "QN" in cells[source]["pins"] \
                and cells[source]["pins"]["QN"] == cell["pins"]["A"]:
            kind[index] = "output inverter"
            unit[index] = unit[source]

    # Give each logic cell the unit of the nearest flop or macro in its fan-out
    pending = [i for i in range(len(cells)) if i not in kind]
    for index in pending:
        kind[index] = "logic"
    for index in pending:
        seen = {index}
        frontier = [index]
        found = None
        while frontier and found is None:
            following = []
            for current in frontier:
                for pin, net in cells[current]["pins"].items():
                    if pin not in OUTPUT_PINS:
                        continue
                    for sink in sinks.get(net, []):
                        if sink in seen:
                            continue
                        seen.add(sink)
                        if kind[sink] in ("flop", "macro"):
                            found = unit[sink]
                            break
                        following.append(sink)
                    if found:
                        break
                if found:
                    break
            frontier = following
        unit[index] = found or glue

    # Tabulate
    table = collections.defaultdict(collections.Counter)
    for index in range(len(cells)):
        table[unit[index]][kind[index]] += 1
    names = [u for _, u in units] + [glue]
    print(f"{'unit':26} {'flops':>7} {'inverters':>9} {'logic':>7} {'total':>7} {'macros':>6}")
    totals = collections.Counter()
    for name in names:
        row = table[name]
        own = row["flop"] + row["output inverter"] + row["logic"]
        totals.update(row)
        print(f"{name:26} {row['flop']:7d} {row['output inverter']:9d} {row['logic']:7d} {own:7d} {row['macro']:6d}")
    own = totals["flop"] + totals["output inverter"] + totals["logic"]
    print(f"{'total':26} {totals['flop']:7d} {totals['output inverter']:9d} {totals['logic']:7d} {own:7d} "
          f"{totals['macro']:6d}")


if __name__ == "__main__":
    main()
