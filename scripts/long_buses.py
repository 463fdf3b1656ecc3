#!/usr/bin/env python3
"""Long buses of a placed level"""

import argparse
import collections
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PIN_PLACE = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
OUTPUTS = {"Y", "QN", "Q", "GCLK"}
INPUTS = {"clk", "ce_in", "we_in", "addr_in", "wd_in", "w_mask_in", "core_clk", "tx_clk", "rx_clk"}
first_named = {}
BUFFERS = re.compile(r"^(rebuffer|max_length|load_slew|split|hold|input|output|wire)\d+")


# Read places of components and pins, and the connections of each net
def read_def(path):
    units = 1000
    places = {}
    masters = {}
    pins = {}
    nets = {}
    section = None
    statement = ""
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith(("COMPONENTS", "PINS", "NETS")):
            section = line.split()[0]
            statement = ""
            continue
        if line.startswith("END "):
            section = None
            continue
        if section is None:
            continue
        statement += line
        if not line.rstrip().endswith(";"):
            continue
        if section == "COMPONENTS":
            match = COMPONENT.match(statement.replace("\n", " "))
            if match:
                places[match.group(1)] = (int(match.group(3)) / units, int(match.group(4)) / units)
                masters[match.group(1)] = match.group(2)
        elif section == "PINS":
            name = statement.split()[1]
            match = PIN_PLACE.search(statement)
            if match:
                pins[name] = (int(match.group(1)) / units, int(match.group(2)) / units)
        elif section == "NETS":
            name = statement.split()[1]
            head = statement.split("+")[0]
            nets[name] = CONNECTION.findall(head)
        statement = ""
    return places, masters, pins, nets


# Name the bus of a net by what drives it: a port, a register or a macro pin, without the bit index
# Logic without a name of its own takes the unit of the registers and macros that it feeds.
def bus_of(net, connections, masters):
    driver = None
    for instance, pin in connections:
        if instance == "PIN":
            return "port " + re.sub(r"\[\d+\]$", "", pin)
        if pin in OUTPUTS or (masters.get(instance, "").startswith(("fakeram", "spl_lane")) and pin not in INPUTS):
            driver = (instance, pin)
    if driver is None:
        return "undriven"
    instance, pin = driver
    name = instance.lstrip("\\")
    if masters.get(instance, "").startswith(("fakeram", "spl_lane")):
        return name + "/" + re.sub(r"\[\d+\]$", "", pin)
    if not re.match(r"^_\d+_$", name):
        return re.sub(r"(\[\d+\])*(\$\S*)?$", "", name)
    return "logic to " + (first_named.get(instance) or "glue")


def unit_of(instance):
    match = re.match(r"^\\?(u_[a-z_]+[0-9]?)", instance)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--min-length", type=float, default=100.0, help="half-perimeter in um that counts as long")
    parser.add_argument("--top", type=int, default=20)
    args = parser.parse_args()

    print(f"long_buses: reading {args.def_path}")
    places, masters, pins, nets = read_def(args.def_path)
    if not nets or not places:
        sys.exit(f"long_buses: no nets or no placed components in {args.def_path}")

    # Give each unnamed gate the unit of the first named register, macro or port in its fan-out
    loads_of = collections.defaultdict(list)
    for net, connections in nets.items():
        drivers = [i for i, p in connections if p in OUTPUTS]
        for driver in drivers:
            loads_of[driver].extend(i for i, p in connections if i != driver)
    first_named.clear()
    for instance in places:
        if not re.match(r"^_\d+_$", instance):
            continue
        frontier, seen, found = [instance], {instance}, None
        while frontier and found is None and len(seen) < 2000:
            following = []
            for current in frontier:
                for load in loads_of.get(current, []):
                    if load in seen:
                        continue
                    seen.add(load)
                    if load == "PIN":
                        found = "ports"
                    elif re.match(r"^_\d+_$", load) or BUFFERS.match(load):
                        following.append(load)
                    else:
                        found = unit_of(load) or "glue"
                    if found:
                        break
                if found:
                    break
            frontier = following
        first_named[instance] = found

    # Follow each chain of repair buffers back to the net that the design names
    driven_by_buffer = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if BUFFERS.match(instance) and pin == "Y":
                driven_by_buffer[net] = instance
    buffer_input = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if BUFFERS.match(instance) and pin == "A":
                buffer_input[instance] = net

    def source(net):
        for _ in range(64):
            instance = driven_by_buffer.get(net)
            if instance is None or instance not in buffer_input:
                return net
            net = buffer_input[instance]
        return net

    # Measure each net, and add it to the bus of the net that it stems from
    length = collections.Counter()
    bins = collections.Counter()
    edges = [25, 50, 100, 200]
    count = collections.Counter()
    longest = collections.Counter()
    total = 0.0
    for net, connections in nets.items():
        points = []
        for instance, pin in connections:
            if instance == "PIN":
                if pin in pins:
                    points.append(pins[pin])
            elif instance in places:
                points.append(places[instance])
        if len(points) < 2:
            continue
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        half_perimeter = (max(xs) - min(xs)) + (max(ys) - min(ys))
        total += half_perimeter
        bins[sum(1 for edge in edges if half_perimeter >= edge)] += 1
        root = source(net)
        bus = bus_of(root, nets.get(root, []), masters)
        length[bus] += half_perimeter
        if half_perimeter >= args.min_length:
            count[bus] += 1
        longest[bus] = max(longest[bus], half_perimeter)

    long_nets = sum(count.values())
    print(f"long_buses: {len(nets)} nets, {total / 1000:.1f} mm of half-perimeter, "
          f"{long_nets} nets of {args.min_length:.0f} um or more")
    labels = ["under 25 um", "25 to 50 um", "50 to 100 um", "100 to 200 um", "200 um or more"]
    print("long_buses: nets by half-perimeter: " + ", ".join(f"{label} {bins[index]}" for index, label in enumerate(labels)))
    print(f"{'bus':60} {'nets >= min':>11} {'total um':>10} {'longest':>8}")
    for bus, _ in sorted(count.items(), key=lambda item: -length[item[0]])[:args.top]:
        print(f"{bus[:60]:60} {count[bus]:11d} {length[bus]:10.0f} {longest[bus]:8.0f}")


if __name__ == "__main__":
    main()
