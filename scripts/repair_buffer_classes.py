#!/usr/bin/env python3
"""Repair buffers of a finished quad by the class of the driver at the root of their tree"""

import argparse
import collections
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
REPAIR = re.compile(r"(rebuffer|max_length|max_cap|load_slew|split|wire)\d+$")
DRIVER_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
CLASSES = ["scan enable and test mode", "host and register ports", "lane outputs", "SRAM read data",
           "crossing registers", "cluster logic", "centre logic"]
CROSSINGS = re.compile(r"(read_stage1|grant|head_low|send_|landed_|level_words|rx_level_taken|beat_valid|beat_data|"
                       r"beat_upper_valid|beat_last|beat_in_|credit_return|credit_taken|empty)")


def read_def(path):
    masters = {}
    nets = {}
    section = None
    statement = ""
    for line in open(path):
        if line.startswith(("COMPONENTS", "NETS")):
            section = line.split()[0]
            statement = ""
            continue
        if line.startswith("END "):
            section = None
            continue
        if section == "COMPONENTS":
            match = COMPONENT.match(line)
            if match:
                masters[match.group(1).replace("\\", "")] = match.group(2)
        elif section == "NETS":
            statement += line
            if line.rstrip().endswith(";"):
                match = re.match(r"\s*-\s+(\S+)", statement)
                if match:
                    nets[match.group(1)] = [(instance.replace("\\", ""), pin)
                                            for instance, pin in CONNECTION.findall(statement)]
                statement = ""
    return masters, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="finished quad DEF")
    parser.add_argument("--clusters", required=True, help="clusters.txt that the floorplan wrote")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the lane and SRAM macros")
    args = parser.parse_args()

    # Read the output pins of each macro
    outputs = collections.defaultdict(set)
    for path in args.lef:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and macro and pin and words[1].startswith("OUTPUT"):
                outputs[macro].add(re.sub(r"\[\d+\]$", "", pin))

    print(f"repair_buffer_classes: reading {args.def_path}", file=sys.stderr)
    masters, nets = read_def(args.def_path)
    clustered = {line.split()[1].replace("\\", "") for line in open(args.clusters) if line.strip()}

    # Find the driver of each net and the net into each repair buffer
    driver = {}
    buffer_input = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            master = masters.get(instance, "")
            if instance == "PIN":
                driver.setdefault(net, ("PIN", net))
            elif master in outputs:
                if re.sub(r"\[\d+\]$", "", pin) in outputs[master]:
                    driver[net] = (instance, pin)
            elif pin in DRIVER_PINS:
                driver[net] = (instance, pin)
        for instance, pin in pins:
            if REPAIR.match(instance) and pin == "A":
                buffer_input[instance] = net

    # Follow each buffer back through other repair buffers to the root driver, and class the root
    def root_of(instance):
        for _ in range(200):
            net = buffer_input.get(instance)
            if net is None or net not in driver:
                return None, None
            source, pin = driver[net]
            if not REPAIR.match(source):
                return source, pin
            instance = source
        return None, None

    counts = collections.Counter()
    unread = 0
    for instance in masters:
        if not REPAIR.match(instance):
            continue
        source, pin = root_of(instance)
        if source is None:
            unread += 1
            continue
        if source == "PIN":
            kind = "scan enable and test mode" if re.match(r"(scan_en|test_mode)", pin) else "host and register ports"
        elif source.startswith(("scan_en", "test_mode")):
            kind = "scan enable and test mode"
        elif source.startswith(("input", "output")) or source.endswith("_port_buffer"):
            kind = "host and register ports"
        elif masters.get(source) == "spl_lane":
            kind = "lane outputs"
        elif masters.get(source, "").startswith("fakeram"):
            kind = "SRAM read data"
        elif CROSSINGS.search(source) and source.startswith("u_"):
            kind = "crossing registers"
        elif source in clustered:
            kind = "cluster logic"
        else:
            kind = "centre logic"
        counts[kind] += 1

    total = sum(counts.values())
    for kind in CLASSES:
        print(f"{kind:28} {counts[kind]:6d}")
    print(f"{'all':28} {total:6d}")
    if unread:
        print(f"repair_buffer_classes: FAIL, {unread} repair buffers with no driver found", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
