#!/usr/bin/env python3
# Splice of an ECO's routes into its start layout

import argparse
import sys


def read_nets(path):
    """Split a DEF into the text around its NETS section and one entry per net."""
    before, entries, after = [], {}, []
    order = []
    part = before
    name = None
    with open(path) as handle:
        for line in handle:
            if part is before and line.startswith("NETS "):
                part = entries
                continue
            if part is entries:
                if line.startswith("END NETS"):
                    part = after
                    after.append(line)
                    continue
                stripped = line.strip()
                if stripped.startswith("- "):
                    name = stripped.split()[1]
                    entries[name] = []
                    order.append(name)
                entries[name].append(line)
                continue
            part.append(line)
    if part is not after:
        sys.exit(f"splice: {path} has no complete NETS section")
    return before, entries, order, after


def connections(entry):
    """The lines of a net entry ahead of its wiring."""
    head = []
    for line in entry:
        if line.strip().startswith("+ ROUTED") or line.strip().startswith("+ FIXED"):
            break
        head.append(line)
    return head


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="the start layout's DEF")
    parser.add_argument("--routed", required=True, help="the DEF that the ECO's routing session wrote")
    parser.add_argument("--nets", required=True, help="file with the names of the nets that the ECO changed")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = {line.strip() for line in open(args.nets) if line.strip()}
    print(f"splice: {len(changed)} changed nets listed in {args.nets}")
    _, start_nets, _, _ = read_nets(args.start)
    before, routed_nets, order, after = read_nets(args.routed)

    # Check that the lists agree before mixing them
    missing = sorted(changed - set(routed_nets))
    if missing:
        sys.exit(f"splice: changed nets missing from {args.routed}: {' '.join(missing[:10])}")
    removed = sorted(set(start_nets) - set(routed_nets))
    if removed:
        sys.exit(f"splice: nets of the start missing after the ECO: {' '.join(removed[:10])}")
    added = sorted(set(routed_nets) - set(start_nets) - changed)
    if added:
        sys.exit(f"splice: new nets that are not listed as changed: {' '.join(added[:10])}")

    # Keep the start's wiring for every net whose connections did not change
    kept = 0
    taken = 0
    body = []
    for name in order:
        if name in changed:
            body.extend(routed_nets[name])
            taken += 1
            continue
        if connections(start_nets[name]) != connections(routed_nets[name]):
            sys.exit(f"splice: net {name} changed its connections but is not listed as changed")
        body.extend(start_nets[name])
        kept += 1

    with open(args.out, "w") as handle:
        handle.writelines(before)
        handle.write(f"NETS {len(order)} ;\n")
        handle.writelines(body)
        handle.writelines(after)
    print(f"splice: {taken} nets from the ECO's routes, {kept} nets with the start's wiring, written to {args.out}")


if __name__ == "__main__":
    main()
