#!/usr/bin/env python3
# Hand-off constraints timed on the finished level

import argparse
import math
import sys


def read_slacks(path):
    """Worst slack of each path group and in all, by delay kind."""
    groups = {"max": {}, "min": {}}
    worst = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != 3 or words[0] not in groups:
            raise ValueError(f"{path} line {number} is not 'max|min GROUP SLACK': {line.strip()}")
        value = float(words[2])
        if not math.isfinite(value):
            raise ValueError(f"{path} line {number} holds no finite slack")
        if words[1] == "worst":
            worst[words[0]] = value
        elif words[1] != "total":
            groups[words[0]][words[1]] = value
    for kind in ("max", "min"):
        if kind not in worst:
            raise ValueError(f"{path} has no {kind} worst slack")
    return groups, worst


def main():
    parser = argparse.ArgumentParser(description="Fail on any setup or hold violation of a level under its hand-off constraints")
    parser.add_argument("--level", required=True)
    parser.add_argument("--slacks", nargs=3, action="append", metavar=("MODE", "CORNER", "FILE"), default=[],
                        help="slacks written by handoff_slacks.tcl with one hand-off SDC")
    args = parser.parse_args()

    if not args.slacks:
        print(f"timing check {args.level}: no slacks given")
        print(f"TIMING CHECK FAIL {args.level}")
        return 1

    failures = []
    rows = []
    for mode, corner, path in args.slacks:
        label = f"{args.level} {mode} {corner}"
        try:
            groups, worst = read_slacks(path)
        except (OSError, ValueError) as error:
            failures.append(f"{label}: {error}")
            continue
        cells = []
        for kind, name in (("max", "setup"), ("min", "hold")):
            slack = worst[kind]
            group = min(groups[kind], key=groups[kind].get) if groups[kind] else "none"
            cells.append(f"{slack:10.3f} {group:10}")
            if slack < 0:
                failures.append(f"{label}: {name} {slack:.3f} ps in {group}, VIOLATED")
        rows.append(f"{mode:6} {corner:8} {cells[0]} {cells[1]}")

    print(f"timing check {args.level}: worst slack in ps under the hand-off constraints, with its path group")
    print(f"{'mode':6} {'corner':8} {'setup':>10} {'group':10} {'hold':>10} {'group':10}")
    for row in rows:
        print(row)
    for failure in failures:
        print(f"timing check {failure}")
    if failures:
        print(f"TIMING CHECK FAIL {args.level}")
        return 1
    print(f"TIMING CHECK PASS {args.level}, {len(rows)} mode and corner pairs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
