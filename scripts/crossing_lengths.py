#!/usr/bin/env python3
"""Distances between launch and capture flops of the quad's cluster crossings"""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")

# Launch and capture registers of each crossing for lane L and bit B, with its width; packed arrays are flat
CROSSINGS = [
    ("word announce", "u_rx_buffer{L}.read_stage1", "u_host_rx_arbiter.ready_taken[{L}]", 1),
    ("grant", "u_host_rx_arbiter.grant[{L}]", "u_rx_buffer{L}.grant_taken", 1),
    ("receive beat", "u_rx_buffer{L}.head_low[{B}]", "u_host_rx_arbiter.landed_beat[{LB}]", 64),
    ("receive level", "u_rx_buffer{L}.level_words[{B}]", "u_reg_block.rx_level_taken[{LB}]", 9),
    ("transmit beat", "u_host_tx_steering.beat_data[{B}]", "u_tx_buffer{L}.beat_in_data[{B}]", 64),
    ("transmit credit", "u_tx_buffer{L}.credit_return", "u_host_tx_steering.credit_taken[{L}]", 1),
    ("receive empty", "u_rx_buffer{L}.empty", "u_clock_reset.rx_empty_taken[{L}]", 1),
    ("transmit empty", "u_tx_buffer{L}.empty", "u_clock_reset.tx_empty_taken[{L}]", 1),
]


def read_places(path):
    units = 1000
    places = {}
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        match = COMPONENT.match(line) if inside else None
        if match:
            name = match.group(1).replace("\\", "").split("$")[0]
            places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed or finished quad DEF")
    parser.add_argument("--long", type=float, default=100.0, help="distance in um that counts as long")
    args = parser.parse_args()

    print(f"crossing_lengths: reading {args.def_path}", file=sys.stderr)
    places = read_places(args.def_path)
    print(f"{'crossing':16} {'pairs':>6} {'long':>6} {'mean um':>8} {'longest':>8}")
    failed = False
    total_pairs = 0
    total_long = 0
    for title, launch, capture, width in CROSSINGS:
        distances = []
        for lane in range(4):
            for bit in range(width):
                names = [pattern.format(L=lane, B=bit, LB=lane * width + bit) for pattern in (launch, capture)]
                if names[0] in places and names[1] in places:
                    (x, y), (cx, cy) = places[names[0]], places[names[1]]
                    distances.append(abs(x - cx) + abs(y - cy))
        if not distances:
            print(f"crossing_lengths: FAIL, no register pair found for {title}", file=sys.stderr)
            failed = True
            continue
        long_count = sum(1 for distance in distances if distance >= args.long)
        total_pairs += len(distances)
        total_long += long_count
        print(f"{title:16} {len(distances):6d} {long_count:6d} {sum(distances) / len(distances):8.1f} {max(distances):8.1f}")
    print(f"{'all':16} {total_pairs:6d} {total_long:6d}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
