#!/usr/bin/env python3
"""Scan chain trace of a placed netlist."""

import argparse
import json
import re
import sys

from verilog_netlist import NetlistError, drivers, pin_net, read_netlists

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
LATCH = re.compile(r"^D[HL]Lx\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUFx\d+\w*|HB\dxp67)_ASAP7_75t_")
INVERTER = re.compile(r"^(INVx\d+\w*|CKINVDCx\d+)_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_")
PLAIN_FLOP = re.compile(r"^DFFH\w+_ASAP7_75t_")
RESET_FLOP = re.compile(r"^DFFASR\w+_ASAP7_75t_")
SPARE = re.compile(r"^spare_\d+_[a-z0-9_]+$")


class ChainError(Exception):
    pass


def trace_clock(modules, module, driver_map, net, parents=()):
    """Clock port that a net comes from, through buffers, inverters and clock gates."""
    for _ in range(200):
        if net in module.ports or net.split("[")[0] in module.ports:
            if parents:
                parent, parent_drivers, instance = parents[-1]
                return trace_clock(modules, parent, parent_drivers, pin_net(modules, parent, instance, net), parents[:-1])
            return net
        if net not in driver_map:
            return f"undriven:{net}"
        instance, pin = driver_map[net]
        cell = module.instances[instance][0]
        if CLOCK_GATE.match(cell):
            net = pin_net(modules, module, instance, "CLK")
        elif BUFFER.match(cell) or INVERTER.match(cell):
            net = pin_net(modules, module, instance, "A")
        else:
            return f"{cell}:{instance}"
    return "too deep"


def trace_chain(modules, module, driver_map, chain, lane_chains, parents=()):
    """Walk one chain from scan_out back to scan_in."""
    net = f"scan_out[{chain}]"
    flops, latches, inversions, segments, clocks = [], 0, 0, [], set()
    seen = set()
    while True:
        if net in seen:
            raise ChainError(f"chain {chain}: loop at net {net}")
        seen.add(net)
        if net.startswith("scan_in["):
            if net != f"scan_in[{chain}]":
                raise ChainError(f"chain {chain}: reaches {net}")
            break
        if net in module.ports:
            raise ChainError(f"chain {chain}: reaches port {net}")
        if net.startswith("1'b"):
            raise ChainError(f"chain {chain}: tied to {net}")
        if net not in driver_map:
            raise ChainError(f"chain {chain}: net {net} has no driver")
        instance, pin = driver_map[net]
        cell = module.instances[instance][0]
        if SCAN_FLOP.match(cell):
            flops.append(instance)
            inversions += 1
            clock_net = pin_net(modules, module, instance, "CLK")
            clocks.add(trace_clock(modules, module, driver_map, clock_net, parents))
            net = pin_net(modules, module, instance, "SI")
        elif LATCH.match(cell):
            latches += 1
            net = pin_net(modules, module, instance, "D")
        elif BUFFER.match(cell):
            net = pin_net(modules, module, instance, "A")
        elif INVERTER.match(cell):
            inversions += 1
            net = pin_net(modules, module, instance, "A")
        elif cell in lane_chains and pin.startswith("scan_out["):
            segment = int(pin[9:-1])
            inner = lane_chains[cell](instance, segment)
            segments.append((instance, segment, inner))
            inversions += inner["inversions"]
            latches += inner["latches"]
            clocks.update(inner["clocks"])
            net = pin_net(modules, module, instance, f"scan_in[{segment}]")
        else:
            raise ChainError(f"chain {chain}: {instance} ({cell}) drives {net}, which no chain cell does")
        if net is None:
            raise ChainError(f"chain {chain}: {instance} has an open scan input")
    flops.reverse()
    segments.reverse()
    length = len(flops) + sum(inner["length"] for _, _, inner in segments)
    return {"chain": chain, "length": length, "own_flops": len(flops), "latches": latches,
            "inversions": inversions, "invert": inversions % 2, "clocks": sorted(clocks),
            "first": flops[0] if flops else (f"{segments[0][0]}/{segments[0][1]}" if segments else ""),
            "segments": [f"{name}/{segment}" for name, segment, _ in segments], "flop_names": flops}


TRACED = {}


def chains_of(modules, name, parents=()):
    key = (name, tuple(parent[2] for parent in parents))
    if key not in TRACED:
        TRACED[key] = trace_module(modules, name, parents)
    return TRACED[key]


def trace_module(modules, name, parents):
    module = modules[name]
    driver_map = drivers(modules, module)
    outputs = module.port_bits("scan_out")
    lane_chains = {}
    for cell in {cell for cell, _ in module.instances.values()}:
        if cell in modules and "scan_out" in modules[cell].ports:
            def inner(instance, segment, cell=cell):
                return chains_of(modules, cell, parents + ((module, driver_map, instance),))[segment]
            lane_chains[cell] = inner
    return [trace_chain(modules, module, driver_map, i, lane_chains, parents) for i in range(len(outputs))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--plusargs", required=True, help="file for the shift testbench's expected lengths")
    parser.add_argument("--table", required=True, help="JSON table of the chains")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    # Read the netlists
    print(f"scan chains: reading {', '.join(args.netlists)}", flush=True)
    try:
        modules = read_netlists(args.netlists)
    except (OSError, NetlistError) as error:
        print(f"scan chains: FAIL, cannot read the netlists: {error}")
        return 1
    if args.top not in modules:
        print(f"scan chains: FAIL, no module {args.top}")
        return 1

    # Trace every chain
    failures = []
    try:
        chains = chains_of(modules, args.top)
    except (ChainError, NetlistError, KeyError) as error:
        print(f"scan chains: FAIL, {error}")
        return 1
    for row in chains:
        print(f"scan chains: chain {row['chain']}: {row['length']} flops ({row['own_flops']} own, "
              f"segments {' '.join(row['segments']) or 'none'}), {row['latches']} lockup latches, "
              f"{row['inversions']} inversions, clocks {' '.join(row['clocks'])}", flush=True)
        if len(row["clocks"]) != 1:
            failures.append(f"chain {row['chain']} has flops on clocks {row['clocks']}")
        if row["length"] == 0:
            failures.append(f"chain {row['chain']} has no flops")

    # Require every scan flop on exactly one chain, and every block segment used once
    def check_cover(name, rows, label):
        module = modules[name]
        on_chains = [flop for row in rows for flop in row["flop_names"]]
        every = {inst for inst, (cell, _) in module.instances.items() if SCAN_FLOP.match(cell)}
        doubled = len(on_chains) - len(set(on_chains))
        missing = every - set(on_chains)
        print(f"scan chains: {label}: {len(every)} scan flops, {len(set(on_chains))} on chains", flush=True)
        if doubled:
            failures.append(f"{label}: {doubled} flops on two chains")
        if missing:
            failures.append(f"{label}: {len(missing)} scan flops on no chain, e.g. {sorted(missing)[:3]}")

        # Name the flops that stay off the chains, and why
        spares = sorted(inst for inst in module.instances if SPARE.match(inst))
        spare_flops = [inst for inst in spares if PLAIN_FLOP.match(module.instances[inst][0])]
        reset_flops = sorted(inst for inst, (cell, _) in module.instances.items() if RESET_FLOP.match(cell))
        plain = sorted(inst for inst, (cell, _) in module.instances.items()
                       if PLAIN_FLOP.match(cell) and inst not in spare_flops)
        print(f"scan chains: {label}: {len(spare_flops)} spare flops off the chains, as spare cells for metal-only "
              f"changes ({len(spares)} spare cells in all){', e.g. ' + ' '.join(spare_flops[:3]) if spare_flops else ''}",
              flush=True)
        print(f"scan chains: {label}: {len(reset_flops)} flops with asynchronous set and reset off the chains, "
              f"having no scan twin", flush=True)
        if plain:
            failures.append(f"{label}: {len(plain)} plain flops off the chains that are no spares, e.g. {plain[:3]}")

    check_cover(args.top, chains, args.top)
    used = [segment for row in chains for segment in row["segments"]]
    blocks = {inst: cell for inst, (cell, _) in modules[args.top].instances.items()
              if cell in modules and "scan_out" in modules[cell].ports}
    for instance, cell in sorted(blocks.items()):
        count = len(modules[cell].port_bits("scan_out"))
        for segment in range(count):
            if used.count(f"{instance}/{segment}") != 1:
                failures.append(f"segment {instance}/{segment} is used {used.count(f'{instance}/{segment}')} times")
    for cell in sorted(set(blocks.values())):
        check_cover(cell, chains_of(modules, cell, ((modules[args.top], drivers(modules, modules[args.top]),
                                                     next(i for i, c in blocks.items() if c == cell)),)), cell)

    # Write the table and the testbench's expectations
    with open(args.table, "w") as handle:
        json.dump([{key: value for key, value in row.items() if key != "flop_names"} for row in chains], handle, indent=1)
    with open(args.plusargs, "w") as handle:
        for row in chains:
            handle.write(f"+length{row['chain']}={row['length']} +invert{row['chain']}={row['invert']}\n")
        handle.write(f"+cycles={max(row['length'] for row in chains) + 64}\n")

    if failures:
        for failure in failures:
            print(f"scan chains: FAIL, {failure}")
        return 1
    total = sum(row["length"] for row in chains)
    print(f"scan chains: PASS, {len(chains)} chains, {total} flops in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
