#!/usr/bin/env python3
"""Clock targets over the lane and the quad."""

import argparse
import fnmatch
import sys
from collections import defaultdict

# Net fanout above which a clock net is taken as not yet buffered by a tree
BARE_NET_SINKS = 40


class LatencyError(Exception):
    pass


def read_latencies(path):
    """Rows of a latency file written by the level's timing session."""
    level = {"nets": [], "sinks": defaultdict(list), "pins": defaultdict(dict), "pin_clocks": {}, "gates": [], "cells": None}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise LatencyError(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        try:
            if words[0] == "net":
                level["nets"].append((words[1], words[2], int(words[3])))
            elif words[0] == "sink":
                level["sinks"][words[1]].append({"pin": words[2], "arrival": float(words[3]), "kind": words[4],
                                                 "master": words[5], "source": words[6]})
            elif words[0] == "pin":
                instance, pin = words[2].rsplit("/", 1)
                level["pins"][instance][pin] = float(words[3])
                level["pin_clocks"][words[2]] = words[1]
            elif words[0] == "gate":
                level["gates"].append({"clock": words[1], "instance": words[2], "arrival": float(words[3]),
                                       "source": words[4]})
            elif words[0] == "cells":
                level["cells"] = dict(zip(("R", "L", "SL", "other"), map(int, words[1:5])))
            else:
                raise ValueError(words[0])
        except (IndexError, ValueError) as error:
            raise LatencyError(f"{path}:{number}: cannot read '{line}' ({error})")
    if level["cells"] is None or not level["sinks"]:
        raise LatencyError(f"{path} holds no cell count or no clock sinks")
    return level


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", required=True, help="latencies of the lane")
    parser.add_argument("--top", required=True, help="latencies of the quad")
    parser.add_argument("--lane-cell", default="spl_lane")
    parser.add_argument("--ungated", nargs="+", required=True,
                        help="lane core_clk sinks that stay ahead of the gate (patterns)")
    parser.add_argument("--results", required=True, help="file for the figures")
    args = parser.parse_args()

    # Read both levels
    try:
        lane = read_latencies(args.lane)
        print(f"clock targets: read {args.lane}", flush=True)
        top = read_latencies(args.top)
        print(f"clock targets: read {args.top}", flush=True)
    except LatencyError as error:
        print(f"clock targets: FAIL, {error}")
        return 1

    # Refuse a level whose clock nets still drive their sinks directly
    bare = [(name, level_name, net, count) for level_name, level in (("lane", lane), ("quad", top))
            for name, net, count in level["nets"] if count > BARE_NET_SINKS]
    if bare:
        for name, level_name, net, count in bare:
            print(f"clock targets: {level_name} clock net {net} ({name}) drives {count} sinks directly")
        print("clock targets: FAIL, no clock tree built")
        return 1

    results = []

    def judge(name, figure, limit, detail=""):
        passed = figure <= limit
        results.append((name, figure, limit, passed))
        print(f"clock targets: {name:<34} {figure:8.1f} ps  limit {limit:6.1f} ps  {'pass' if passed else 'FAIL'}"
              f"{'  ' + detail if detail else ''}", flush=True)

    def fail(message):
        results.append((message, None, None, False))
        print(f"clock targets: FAIL, {message}", flush=True)

    # Lane clock pins in the quad
    lanes = sorted(instance for instance, pins in top["pins"].items() if {"core_clk", "tx_clk", "rx_clk"} <= set(pins))
    print(f"clock targets: lane instances {' '.join(lanes)}", flush=True)
    if len(lanes) != 4:
        fail(f"expected four lane instances with core_clk, tx_clk and rx_clk pins, found {len(lanes)}")
        lanes = lanes or []

    def top_sinks(clock):
        return [sink for sink in top["sinks"].get(clock, []) if sink["master"] != args.lane_cell]

    def over_both(top_clock, lane_clock, lane_pin, instances):
        arrivals = [(sink["arrival"], sink["pin"]) for sink in top_sinks(top_clock)]
        for instance in instances:
            base = top["pins"][instance][lane_pin]
            arrivals += [(base + sink["arrival"], f"{instance}/{sink['pin']}") for sink in lane["sinks"].get(lane_clock, [])]
        return arrivals

    # core_clk insertion and skew over both levels
    core = over_both("core_clk", "core_clk", "core_clk", lanes)
    if not core:
        fail("no core_clk sinks")
    else:
        latest, earliest = max(core), min(core)
        judge("core_clk insertion", latest[0], 595.0, latest[1])
        judge("core_clk skew", latest[0] - earliest[0], 100.0, f"earliest {earliest[0]:.1f} at {earliest[1]}")

    # Trunk delay to each gate output
    lane_gates = [gate for gate in lane["gates"] if gate["clock"] == "core_clk"]
    if len(lane_gates) != 1:
        fail(f"the lane has {len(lane_gates)} core_clk clock gates, one expected")
    top_gates = [gate for gate in top["gates"] if gate["clock"] == "core_clk"]
    if not top_gates:
        fail("the quad has no core_clk clock gate")
    trunk = [(gate["arrival"], gate["instance"]) for gate in top_gates]
    for instance in lanes:
        trunk += [(top["pins"][instance]["core_clk"] + gate["arrival"], f"{instance}/{gate['instance']}")
                  for gate in lane_gates]
    for arrival, name in sorted(trunk, key=lambda item: item[1]):
        judge(f"trunk to gate {name.split('/')[0].split('.')[0]}", arrival, 260.0, name)

    # Spread of the four lane clock pins
    if lanes:
        pins = [top["pins"][instance]["core_clk"] for instance in lanes]
        judge("lane core_clk pin spread", max(pins) - min(pins), 15.0,
              " ".join(f"{instance} {value:.1f}" for instance, value in zip(lanes, pins)))

    # Every lane core_clk sink behind the lane's gate, except the link-state stages
    ahead, behind_other, gated_stage = [], [], []
    gate_name = f"gate:{lane_gates[0]['instance']}" if len(lane_gates) == 1 else None
    for sink in lane["sinks"].get("core_clk", []):
        instance = sink["pin"].rsplit("/", 1)[0]
        allowed = any(fnmatch.fnmatchcase(instance, pattern) for pattern in args.ungated)
        if allowed and sink["source"] != "port:core_clk":
            gated_stage.append(sink["pin"])
        elif not allowed and sink["source"] != gate_name:
            (ahead if sink["source"].startswith("port:") else behind_other).append(f"{sink['pin']} ({sink['source']})")
    stages = sum(1 for sink in lane["sinks"].get("core_clk", []) if sink["source"] == "port:core_clk")
    total = len(lane["sinks"].get("core_clk", []))
    print(f"clock targets: lane core_clk sinks {total}, {total - stages} behind the gate, {stages} ahead of it", flush=True)
    for label, names in (("ahead of the lane gate", ahead), ("behind another cell", behind_other),
                         ("link-state stages behind the gate", gated_stage)):
        for name in names[:5]:
            print(f"clock targets:   {label}: {name}")
        if names:
            fail(f"{len(names)} lane core_clk sinks {label}")
    if not (ahead or behind_other or gated_stage):
        results.append(("lane core_clk sinks behind the gate", 0, 0, True))
        print("clock targets: lane core_clk sinks behind the gate: every one except the link-state stages, pass")

    # tx_clk and each rx_clk over both levels
    tx = over_both("tx_clk", "tx_clk", "tx_clk", lanes)
    if tx:
        latest, earliest = max(tx), min(tx)
        judge("tx_clk insertion", latest[0], 595.0, latest[1])
        judge("tx_clk skew", latest[0] - earliest[0], 100.0, f"earliest {earliest[0]:.1f} at {earliest[1]}")
    else:
        fail("no tx_clk sinks")
    for instance in lanes:
        clock = top["pin_clocks"][f"{instance}/rx_clk"]
        rx = over_both(clock, "rx_clk", "rx_clk", [instance])
        latest, earliest = max(rx), min(rx)
        judge(f"{clock} insertion", latest[0], 350.0, latest[1])
        judge(f"{clock} skew", latest[0] - earliest[0], 80.0, f"earliest {earliest[0]:.1f} at {earliest[1]}")

    # SLVT share of the cells, the four lanes counted with the quad's own
    for name, counts in (("lane", lane["cells"]), ("quad own", top["cells"])):
        cells = sum(counts.values())
        print(f"clock targets: {name} cells {cells}: RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}, "
              f"other {counts['other']}, SLVT {100.0 * counts['SL'] / max(cells, 1):.1f}%", flush=True)
    cells = 4 * sum(lane["cells"].values()) + sum(top["cells"].values())
    slvt = 4 * lane["cells"]["SL"] + top["cells"]["SL"]
    total_share = 100.0 * slvt / cells if cells else 100.0
    results.append(("SLVT share", total_share, 28.0, total_share <= 28.0))
    print(f"clock targets: {'SLVT share':<34} {total_share:8.1f} %   limit   28.0 %   "
          f"{'pass' if total_share <= 28.0 else 'FAIL'}  {slvt} of {cells} cells", flush=True)

    # Write the figures and decide
    with open(args.results, "w") as handle:
        for name, figure, limit, passed in results:
            figure_text = "" if figure is None else f"{figure:.1f}"
            limit_text = "" if limit is None else f"{limit:.1f}"
            handle.write(f"{name}\t{figure_text}\t{limit_text}\t{'pass' if passed else 'FAIL'}\n")
    failed = [name for name, _, _, passed in results if not passed]
    if failed:
        print(f"clock targets: FAIL, {len(failed)} of {len(results)} targets missed: {', '.join(failed)}")
        return 1
    print(f"clock targets: PASS, {len(results)} targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
