#!/usr/bin/env python3
# Hand-off constraints against sign-off's, by worst slacks

import argparse
import sys


def read_slacks(path):
    figures = {}
    for line in open(path):
        words = line.split()
        if len(words) == 3:
            figures[(words[0], words[1])] = float(words[2])
    return figures


def main():
    parser = argparse.ArgumentParser(description="Compare the worst slacks of one layout under two sets of constraints")
    parser.add_argument("--signoff", required=True, help="slacks with the sign-off constraints")
    parser.add_argument("--handoff", required=True, help="slacks with the hand-off constraints")
    parser.add_argument("--label", default="")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    args = parser.parse_args()

    reference = read_slacks(args.signoff)
    candidate = read_slacks(args.handoff)
    failures = []
    largest = 0.0
    for key in sorted(set(reference) | set(candidate)):
        if key not in reference or key not in candidate:
            failures.append(f"{key[0]} {key[1]} is timed with one set only")
            continue
        difference = candidate[key] - reference[key]
        largest = max(largest, abs(difference))
        if abs(difference) > args.tolerance:
            failures.append(f"{key[0]} {key[1]}: sign-off {reference[key]:.3f} ps, hand-off {candidate[key]:.3f} ps")
    if ("max", "worst") not in reference or ("min", "worst") not in reference:
        failures.append("no worst slacks to compare")
    print(f"sdc check {args.label}: setup WNS {reference.get(('max', 'worst'), float('nan')):.3f} / "
          f"{candidate.get(('max', 'worst'), float('nan')):.3f} ps, hold WNS {reference.get(('min', 'worst'), float('nan')):.3f} / "
          f"{candidate.get(('min', 'worst'), float('nan')):.3f} ps (sign-off / hand-off), "
          f"{len(reference)} figures, largest difference {largest:.3f} ps")
    for failure in failures:
        print(f"sdc check {args.label}: {failure}")
    if failures:
        print(f"SDC CHECK FAIL {args.label}")
        return 1
    print(f"SDC CHECK PASS {args.label}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
