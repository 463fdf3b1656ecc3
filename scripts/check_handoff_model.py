#!/usr/bin/env python3
# Timing model against the routed level's own port paths

import argparse
import json
import re
import sys

TOKEN = re.compile(r'\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def parse_liberty(path):
    """Nested groups as (name, args, attributes, children)."""
    tokens = [token for token in TOKEN.findall(re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)) if token != "\\\n"]
    position = 0

    def group(name, args):
        nonlocal position
        node = {"name": name, "args": args, "attrs": {}, "children": []}
        while tokens[position] != "}":
            key = tokens[position]
            position += 1
            if tokens[position] == ":":
                node["attrs"][key] = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
                continue
            # Complex attribute or group: name ( args ) then ; or {
            assert tokens[position] == "(", f"liberty: unexpected {tokens[position]!r} after {key}"
            position += 1
            values = []
            while tokens[position] != ")":
                if tokens[position] != ",":
                    values.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if tokens[position] == "{":
                position += 1
                node["children"].append(group(key, values))
            else:
                node["attrs"].setdefault(key, values)
                if tokens[position] == ";":
                    position += 1
        position += 1
        return node

    name = tokens[0]
    position = 2
    args = []
    while tokens[position] != ")":
        args.append(tokens[position].strip('"'))
        position += 1
    position += 2
    return group(name, args)


def numbers(values):
    return [[float(item) for item in row.split(",")] for row in values]


def interpolate(axis, values, point):
    """Linear interpolation on one axis, extrapolating past its ends."""
    if len(axis) == 1:
        return values[0]
    for index in range(len(axis) - 1):
        if point <= axis[index + 1] or index == len(axis) - 2:
            low, high = axis[index], axis[index + 1]
            return values[index] + (values[index + 1] - values[index]) * (point - low) / (high - low)


def table_value(table, templates, load):
    """A table at zero input and clock slew and at the given output load."""
    template = templates.get(table["args"][0], {}) if table["args"] else {}
    variables = [template.get(f"variable_{n}") for n in (1, 2)]
    indexes = []
    for n in (1, 2):
        index = table["attrs"].get(f"index_{n}") or template.get(f"index_{n}")
        if index:
            indexes.append([float(item) for item in index[0].split(",")])
    points = [load if variable == "total_output_net_capacitance" else 0.0 for variable in variables]
    rows = numbers(table["attrs"]["values"])
    if len(indexes) == 1:
        return interpolate(indexes[0], rows[0], points[0])
    column = [interpolate(indexes[1], row, points[1]) for row in rows]
    return interpolate(indexes[0], column, points[0])


def model_arcs(path, loads, derates):
    """{(port, clock, kind, edge, data edge): ps} of the model, delays derated as a timer would."""
    library = parse_liberty(path)
    templates = {}
    for child in library["children"]:
        if child["name"] == "lu_table_template":
            templates[child["args"][0]] = {key: value for key, value in child["attrs"].items()}
    cells = [child for child in library["children"] if child["name"] == "cell"]
    pins = []
    for child in cells[0]["children"]:
        if child["name"] == "pin":
            pins.append(child)
        elif child["name"] == "bus":
            pins.extend(member for member in child["children"] if member["name"] == "pin")
    arcs = {}
    for pin in pins:
        port = pin["args"][0]
        for timing in (child for child in pin["children"] if child["name"] == "timing"):
            clock = timing["attrs"].get("related_pin")
            kind = timing["attrs"].get("timing_type", "combinational")
            tables = {child["name"]: child for child in timing["children"]}
            found = re.fullmatch(r"(setup|hold)_(rising|falling)", kind)
            if found:
                edge = "rise" if found.group(2) == "rising" else "fall"
                delay = "max" if found.group(1) == "setup" else "min"
                for data_edge in ("rise", "fall"):
                    table = tables.get(f"{data_edge}_constraint")
                    if table:
                        arcs[(port, clock, delay, edge, data_edge)] = table_value(table, templates, 0.0)
                continue
            found = re.fullmatch(r"(rising|falling)_edge", kind)
            if found:
                edge = "rise" if found.group(1) == "rising" else "fall"
                delay = "min" if "sdf_cond" in timing["attrs"] else "max"
                for data_edge in ("rise", "fall"):
                    table = tables.get(f"cell_{data_edge}")
                    if table:
                        # Add the pin's own capacitance to the SDC load, as a timer does on the model's output net.
                        # The model puts the port net's wire inside the level there, and its tables count from it.
                        own = float(pin["attrs"].get(f"{data_edge}_capacitance", pin["attrs"].get("capacitance", 0.0)))
                        value = table_value(table, templates, loads.get(port, 0.0) + own) * derates[delay]
                        arcs[(port, clock, f"out_{delay}", edge, data_edge)] = value
                continue
            if kind not in ("min_pulse_width", "minimum_period", "max_clock_tree_path", "min_clock_tree_path"):
                arcs[(port, clock, kind, "", "")] = None
    return arcs


def sdc_figures(path):
    """Port loads and the global cell derates of the constraints."""
    loads = {}
    derates = {"max": 1.0, "min": 1.0}
    periods, setup_uncertainty, hold_uncertainty = {}, {}, {}
    for line in open(path):
        found = re.match(r"create_clock -name (\S+) -period (\S+)", line)
        if found:
            periods[found.group(1)] = float(found.group(2)) * 1e-12
        found = re.match(r"set_clock_uncertainty -(setup|hold) (\S+) (\S+)\s*$", line)
        if found:
            table = setup_uncertainty if found.group(1) == "setup" else hold_uncertainty
            table[found.group(3)] = float(found.group(2)) * 1e-12
        found = re.match(r"set_load -pin_load (\S+) \[get_ports (?:\{([^}]+)\}|([^\s\]]+))\]", line)
        if found:
            loads[found.group(2) or found.group(3)] = float(found.group(1))
        found = re.match(r"set_timing_derate -(early|late) (\S+)\s*$", line)
        if found:
            derates["min" if found.group(1) == "early" else "max"] = float(found.group(2))
    return loads, derates, periods, setup_uncertainty, hold_uncertainty


def path_arcs(path, periods, setup_uncertainty, hold_uncertainty):
    """{(port, clock, kind, edge, data edge): ps} from the timer's worst port paths, and the paths not compared."""
    arcs = {}
    others = {}
    for line in open(path):
        record = json.loads(line)
        if not record["report"]:
            continue
        port, delay, data_edge = record["port"], record["delay"], record["edge"]
        for check in record["report"]["checks"]:
            kind = check["type"]
            if kind == "check" and check["startpoint"] == port:
                # Take the capture clock's latency from the required time, which also holds a block model's own clock tree
                clock = check["target_clock"]
                data = check["data_arrival_time"] - check["source_path"][0]["arrival"]
                if delay == "max":
                    capture = check["required_time"] - periods[clock] + setup_uncertainty[clock] - check["crpr"]
                    value = data - capture
                else:
                    capture = check["required_time"] - hold_uncertainty[clock] + check["crpr"]
                    value = capture - data
                key = (port, clock, delay, check["target_clock_edge"], data_edge)
            elif kind == "output_delay" and check["endpoint"] == port:
                clock_path = check.get("source_clock_path") or []
                start = clock_path[0]["arrival"] if clock_path else 0.0
                value = check["data_arrival_time"] - start
                key = (port, check["source_clock"], f"out_{delay}", check["source_clock_edge"], data_edge)
            else:
                others[(port, kind, check.get("path_group", ""))] = 1
                continue
            value *= 1e12
            if key not in arcs or (value > arcs[key] if not key[2].startswith("out_min") else value < arcs[key]):
                arcs[key] = value
    return arcs, others


def main():
    parser = argparse.ArgumentParser(description="Compare a timing model's arcs with the routed level's port paths")
    parser.add_argument("--lib", required=True)
    parser.add_argument("--sdc", required=True, help="the constraints that the model and the paths were timed with")
    parser.add_argument("--queries", help="write the output ports and clocks that the model relates, then stop")
    parser.add_argument("--paths", help="the port paths, one report a line")
    parser.add_argument("--tolerance", type=float, default=3.0, help="ps")
    args = parser.parse_args()

    loads, derates, periods, setup_uncertainty, hold_uncertainty = sdc_figures(args.sdc)
    model = model_arcs(args.lib, loads, derates)
    if args.queries:
        pairs = sorted({(key[0], key[1]) for key in model if key[2].startswith("out_")})
        with open(args.queries, "w") as stream:
            for port, clock in pairs:
                stream.write(f"{{{port}}} {clock}\n")
        print(f"model check: {len(pairs)} output arcs to time in {args.lib}")
        return 0

    timed, others = path_arcs(args.paths, periods, setup_uncertainty, hold_uncertainty)
    failures = []
    summary = {}
    for key, value in model.items():
        if value is None:
            failures.append((float("inf"), f"{key[0]}: arc of type {key[2]} is not compared"))
    bounded = {key[0] for key in others}
    extras = {}
    for key, value in sorted((key, value) for key, value in model.items() if value is not None):
        kind = {"max": "setup", "min": "hold"}.get(key[2], "clock to output " + key[2][4:])
        figures = summary.setdefault(kind, [0, 0.0, 0])
        if key not in timed:
            # A port that the layout times only against a path delay bound, or not at all, cannot be compared
            reason = "only a path delay bound" if key[0] in bounded else "no timed path"
            extras.setdefault((key[0], reason), set()).add(f"{kind} from {key[1]}")
            continue
        difference = value - timed[key]
        figures[0] += 1
        if abs(difference) > abs(figures[1]):
            figures[1] = difference
        if abs(difference) > args.tolerance:
            figures[2] += 1
            failures.append((abs(difference), f"{key[0]}: {kind} from {key[1]} {key[3]}, data {key[4]}: "
                                              f"model {value:.1f} ps, layout {timed[key]:.1f} ps"))
    for key in sorted(set(timed) - set(model)):
        kind = {"max": "setup", "min": "hold"}.get(key[2], "clock to output " + key[2][4:])
        failures.append((float("inf"), f"{key[0]}: {kind} path from {key[1]} {key[3]}, data {key[4]}, has no arc in the model"))

    compared = sum(figures[0] for figures in summary.values())
    print(f"model check: {args.lib}, {compared} arcs compared, {len(extras)} ports with model arcs but no register path in the layout")
    for kind, (count, largest, beyond) in sorted(summary.items()):
        print(f"model check: {kind:22s} {count:5d} arcs, largest difference {largest:+7.2f} ps, {beyond} beyond {args.tolerance:g} ps")
    for (port, reason), arcs in sorted(extras.items()):
        print(f"model check: not compared, {port} ({', '.join(sorted(arcs))}), the layout has {reason}")
    for _, failure in sorted(failures, key=lambda item: -item[0])[:25]:
        print(f"model check: {failure}")
    if len(failures) > 25:
        print(f"model check: and {len(failures) - 25} more")
    if failures or not compared:
        print(f"MODEL CHECK FAIL {args.lib} ({len(failures)} findings)")
        return 1
    print(f"MODEL CHECK PASS {args.lib}, every arc within {args.tolerance:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
