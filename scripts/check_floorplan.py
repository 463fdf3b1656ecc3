#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import fnmatch
import re
import sys
import tomllib
from collections import defaultdict


def tcl_words(text):
    """Split a Tcl list into words, keeping braced groups whole."""
    words = []
    depth = 0
    current = ""
    for char in text:
        if char == "{":
            if depth:
                current += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                current += char
            else:
                words.append(current)
                current = ""
        elif char.isspace() and not depth:
            if current:
                words.append(current)
            current = ""
        else:
            current += char
    if current:
        words.append(current)
    return words


def read_settings(path):
    """Variables of a settings file, with braced values over several lines."""
    settings = {}
    pending = None
    for line in open(path):
        if pending:
            name, value = pending
            value += " " + line.strip()
            if value.count("{") > value.count("}"):
                pending = (name, value)
                continue
            pending = None
        else:
            match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
            if not match:
                continue
            name, value = match.groups()
            if value.count("{") > value.count("}"):
                pending = (name, value)
                continue
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1]
        settings[name] = value
    return settings


def read_lefs(paths):
    """Size, class and pin directions of each macro."""
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                macros[name]["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                macros[name]["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


def def_statements(path, section):
    """Statements of one DEF section, each as a list of words."""
    inside = False
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if not inside:
            if words[0] == section:
                inside = True
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            return
        for word in words:
            if word == ";":
                if statement:
                    yield statement
                statement = []
            else:
                statement.append(word)


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(), "special_shapes": []}
    for line in open(path):
        words = line.split()
        if words[:1] == ["UNITS"]:
            design["units"] = float(words[3])
        elif words[:1] == ["DIEAREA"]:
            design["die"] = tuple(float(words[i]) for i in (2, 3, 6, 7))
        elif words[:1] == ["ROW"]:
            design.setdefault("rows", []).append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
        elif words[:1] == ["COMPONENTS"]:
            break
    for words in def_statements(path, "COMPONENTS"):
        name, master = words[1], words[2]
        component = {"master": master, "placed": False}
        for status in ("PLACED", "FIXED"):
            if status in words:
                at = words.index(status)
                component.update(placed=True, x=float(words[at + 2]), y=float(words[at + 3]), orient=words[at + 5])
        design["components"][name] = component
    for words in def_statements(path, "PINS"):
        pin = {"net": words[words.index("NET") + 1] if "NET" in words else words[1], "layers": set(), "shapes": []}
        for i, word in enumerate(words):
            if word == "LAYER":
                pin["layers"].add(words[i + 1])
                if words[i + 2] == "(":
                    pin["shapes"].append((words[i + 1], *(float(words[i + k]) for k in (3, 4, 7, 8))))
            elif word in ("PLACED", "FIXED"):
                pin["x"], pin["y"] = float(words[i + 2]), float(words[i + 3])
            elif word == "USE":
                pin["use"] = words[i + 1]
        design["pins"][words[1]] = pin
    for words in def_statements(path, "SPECIALNETS"):
        for i, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED"):
                layer, width = words[i + 1], float(words[i + 2])
                design["special_layers"].add(layer)
                points = []
                at = i + 3
                while at < len(words) and words[at] not in ("NEW", "ROUTED", "FIXED"):
                    if words[at] == "(" and at + 3 < len(words) and words[at + 3] == ")":
                        x, y = words[at + 1], words[at + 2]
                        last = points[-1] if points else (0.0, 0.0)
                        points.append((last[0] if x == "*" else float(x), last[1] if y == "*" else float(y)))
                        at += 4
                    else:
                        at += 1
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    half = width / 2
                    design["special_shapes"].append((layer, min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
    for words in def_statements(path, "NETS"):
        connections = []
        i = 2
        while i + 3 < len(words) + 1 and words[i] == "(":
            connections.append((words[i + 1], words[i + 2]))
            i += 4
        design["nets"][words[1]] = connections
    return design


DEF_ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MX": "FS", "MXR90": "FW", "MYR90": "FE"}


class Checker:
    def __init__(self, design, macros, settings, limits):
        self.design = design
        self.macros = macros
        self.settings = settings
        self.limits = limits
        self.failures = []
        self.units = design["units"]
        self.pin_net = {}
        for net, connections in design["nets"].items():
            for component, pin in connections:
                self.pin_net[(component, pin)] = net

    def fail(self, text):
        self.failures.append(text)
        print(f"check_floorplan: FAIL {text}")

    def note(self, text):
        print(f"check_floorplan: {text}")

    def master(self, component):
        return self.macros.get(self.design["components"][component]["master"])

    def box(self, name):
        component = self.design["components"][name]
        width, height = self.master(name)["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = component["x"] / self.units
        y = component["y"] / self.units
        return (x, y, x + width, y + height)

    def core(self):
        rows = self.design["rows"]
        heights = sorted({row[1] for row in rows})
        row_height = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 270.0
        x_min = min(row[0] for row in rows)
        x_max = max(row[0] + row[2] * row[3] for row in rows)
        return (x_min / self.units, heights[0] / self.units, x_max / self.units, (heights[-1] + row_height) / self.units)

    def is_block(self, name):
        master = self.master(name)
        return master is not None and master["class"].startswith("BLOCK")

    # Utilisation of the core by cells, taps and macros
    def utilisation(self):
        if "target_utilisation" not in self.settings:
            return
        core = self.core()
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        area = 0.0
        for name in self.design["components"]:
            master = self.master(name)
            if master is None:
                self.fail(f"{name} has a master without LEF")
                continue
            if master["class"].startswith("CORE") or master["class"].startswith("BLOCK"):
                area += master["size"][0] * master["size"][1]
        percent = 100.0 * area / core_area
        target = float(self.settings["target_utilisation"])
        self.note(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, utilisation {percent:.1f}% (target {target:.0f}%)")
        if percent > target:
            self.fail(f"utilisation {percent:.1f}% is over the target of {target:.0f}%")

    # Placement, core keep-out and macro halos
    def keep_outs(self):
        core = self.core()
        halo = float(self.settings.get("macro_halo", 0))
        blocks = [self.box(name) for name in self.design["components"] if self.is_block(name)]
        outside = 0
        in_halo = 0
        for name, component in self.design["components"].items():
            if not component["placed"]:
                self.fail(f"{name} is not placed")
                continue
            if self.is_block(name):
                continue
            x0, y0, x1, y1 = self.box(name)
            if x0 < core[0] - 1e-6 or y0 < core[1] - 1e-6 or x1 > core[2] + 1e-6 or y1 > core[3] + 1e-6:
                outside += 1
            for bx0, by0, bx1, by1 in blocks:
                if x0 < bx1 + halo and bx0 - halo < x1 and y0 < by1 + halo and by0 - halo < y1:
                    in_halo += 1
        if outside:
            self.fail(f"{outside} cells lie outside the core")
        if in_halo:
            self.fail(f"{in_halo} cells lie within {halo} um of a macro")
        self.note(f"keep-outs: core edge and {halo} um macro halo checked")

        # Signal pins clear of the supply straps on their layer
        clearance = 0.1 * self.units
        straps = defaultdict(list)
        for layer, *rect in self.design["special_shapes"]:
            straps[layer].append(rect)
        touching = []
        for name, pin in self.design["pins"].items():
            if pin.get("use") in ("POWER", "GROUND") or "x" not in pin:
                continue
            for layer, x0, y0, x1, y1 in pin["shapes"]:
                box = (pin["x"] + min(x0, -x1), pin["y"] + min(y0, -y1), pin["x"] + max(x1, -x0), pin["y"] + max(y1, -y0))
                for sx0, sy0, sx1, sy1 in straps.get(layer, []):
                    if box[0] < sx1 + clearance and sx0 - clearance < box[2] and box[1] < sy1 + clearance and sy0 - clearance < box[3]:
                        touching.append(name)
                        break
        if touching:
            self.fail(f"{len(touching)} pins lie within 0.1 um of a supply strap, such as {', '.join(sorted(touching)[:4])}")
        self.note("pins checked against the supply straps")

    # Pins on the sides that the data flow gives them
    def pin_sides(self, south, north):
        die = [value / self.units for value in self.design["die"]]
        wrong = []
        for name, pin in self.design["pins"].items():
            if pin.get("use") in ("POWER", "GROUND") or "y" not in pin:
                continue
            y = pin["y"] / self.units
            side = "south" if abs(y - die[1]) < 1.0 else "north" if abs(y - die[3]) < 1.0 else "other"
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in south):
                expected = "south"
            elif any(fnmatch.fnmatchcase(name, pattern) for pattern in north):
                expected = "north"
            else:
                continue
            if side != expected:
                wrong.append(f"{name} ({side})")
        if wrong:
            self.fail(f"{len(wrong)} pins on the wrong edge: {', '.join(wrong[:5])}")
        self.note("pin sides checked")

    # Macros upright, in the orientation that faces their pins to their controllers
    def macro_orientation(self):
        wanted = tcl_words(self.settings.get("macro_orientations", ""))
        rules = dict(zip(wanted[0::2], (DEF_ORIENTATIONS.get(orient, orient) for orient in wanted[1::2])))
        count = 0
        for name, component in self.design["components"].items():
            if not self.is_block(name):
                continue
            count += 1
            width, height = self.master(name)["size"]
            box = self.box(name)
            if height > width and (box[3] - box[1]) < (box[2] - box[0]):
                self.fail(f"macro {name} is turned on its side ({component['orient']})")
            for pattern, orient in rules.items():
                if fnmatch.fnmatchcase(name, pattern) and component["orient"] != orient:
                    self.fail(f"macro {name} is {component['orient']}, not {orient}")
        self.note(f"{count} macros checked for orientation")

    # Lanes along the south edge in order, with channels no wider than allowed
    def lane_row(self):
        if "lane_channel_max" not in self.settings:
            return
        lanes = sorted(name for name in self.design["components"] if re.fullmatch(r"u_lane\d", name))
        boxes = [self.box(name) for name in lanes]
        limit = float(self.settings["lane_channel_max"])
        strip = float(self.settings["port_strip_rows"]) * 0.27 + 0.5
        for name, box in zip(lanes, boxes):
            if box[1] > strip:
                self.fail(f"{name} is {box[1]:.2f} um above the south edge, beyond the port strip")
        for (west, west_box), (east, east_box) in zip(zip(lanes, boxes), list(zip(lanes, boxes))[1:]):
            channel = east_box[0] - west_box[2]
            self.note(f"channel {west} to {east}: {channel:.2f} um")
            if channel < 0 or channel > limit:
                self.fail(f"channel between {west} and {east} is {channel:.2f} um, outside 0 to {limit} um")

    # Routing and supply layers within the level's limit
    def layers(self):
        top = self.limits.get("routing", {}).get("top_layer")
        supply_top = self.limits.get("routing", {}).get("top_supply_layer", top)
        order = lambda layer: int(layer[1:]) if re.fullmatch(r"M\d+", layer) else 0
        signal_top = self.settings["signal_layers"].split("-")[-1]
        clock_top = self.settings["clock_layers"].split("-")[-1]
        for name, layer in (("signal", signal_top), ("clock", clock_top)):
            if order(layer) > order(top):
                self.fail(f"{name} routing reaches {layer}, above {top}")
        for name, pin in self.design["pins"].items():
            for layer in pin["layers"]:
                limit = supply_top if pin.get("use") in ("POWER", "GROUND") else top
                if order(layer) > order(limit):
                    self.fail(f"pin {name} is on {layer}, above {limit}")
        for layer in self.design["special_layers"]:
            if order(layer) > order(supply_top):
                self.fail(f"the supply grid uses {layer}, above {supply_top}")
        strap = self.settings.get("strap_layer")
        supply_pins = [pin for pin in self.design["pins"].values() if pin.get("use") in ("POWER", "GROUND")]
        if strap and (not supply_pins or any(pin["layers"] != {strap} for pin in supply_pins)):
            self.fail(f"supply pins are not all on {strap}")
        self.note(f"layers checked against {top} (supply {supply_top})")

    def driver(self, net):
        for component, pin in self.design["nets"].get(net, []):
            if component == "PIN":
                if pin in self.design["pins"]:
                    return ("PIN", pin)
                continue
            master = self.master(component)
            if master and master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                return (component, pin)
        return None

    def clock_port(self, component):
        net = self.pin_net.get((component, "CLK"))
        for _ in range(32):
            if net is None:
                return None
            source = self.driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = self.master(source[0])
            if "CLK" in master["pins"]:
                net = self.pin_net.get((source[0], "CLK"))
                continue
            inputs = [pin for pin, data in master["pins"].items() if data["direction"] == "INPUT" and data["use"] not in ("POWER", "GROUND")]
            if len(inputs) != 1:
                return None
            net = self.pin_net.get((source[0], inputs[0]))
        return None

    def is_buffer(self, component):
        master = self.master(component)
        if master is None:
            return None
        signals = [(pin, data) for pin, data in master["pins"].items() if data["use"] not in ("POWER", "GROUND")]
        inputs = [pin for pin, data in signals if data["direction"] == "INPUT"]
        outputs = [pin for pin, data in signals if data["direction"] == "OUTPUT"]
        if len(inputs) == 1 and len(outputs) == 1 and inputs[0] != "SI":
            return outputs[0]
        return None

    def follow(self, net, pins):
        """Loads of a net on the given pins, or ports, through buffers."""
        found = []
        seen = set()
        todo = [net]
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for component, pin in self.design["nets"].get(net, []):
                if component == "PIN":
                    if pin in pins:
                        found.append(("PIN", pin))
                    continue
                if (pin == "SI" and "SI" in pins) or (self.is_block(component) and pin.startswith("scan_in[")):
                    found.append((component, pin))
                    continue
                if self.design["components"][component]["master"].startswith("DLL") and pin == "D":
                    next_net = self.pin_net.get((component, "Q"))
                    if next_net:
                        todo.append(next_net)
                        self.latches.append(component)
                    continue
                output = self.is_buffer(component)
                if output and self.master(component)["pins"][pin]["direction"] == "INPUT":
                    next_net = self.pin_net.get((component, output))
                    if next_net:
                        todo.append(next_net)
        return found

    # Chains per clock domain, each through flops of one clock only
    def chains(self):
        wanted = tcl_words(self.settings["scan_chains"])
        chains = {}
        for port, numbers in zip(wanted[0::2], wanted[1::2]):
            for number in tcl_words(numbers):
                chains[int(number)] = port
        avoid = tcl_words(self.settings.get("sync_first_stages", ""))
        scan_flops = {name for name, component in self.design["components"].items() if component["master"].startswith("SDFH")}
        on_chain = set()
        blocks = tcl_words(self.settings.get("block_segments", ""))
        self.segments = {}
        for number, words in zip(blocks[0::2], blocks[1::2]):
            words = tcl_words(words)
            self.segments[int(number)] = [f"{lane}/{words[0]}" for lane in words[1:]]
        for number, port in sorted(chains.items()):
            start = self.design["pins"].get(f"scan_in[{number}]")
            if start is None:
                self.fail(f"scan_in[{number}] is missing")
                continue
            net = start["net"]
            flops = []
            segments = []
            self.latches = []
            end_reached = False
            for _ in range(len(scan_flops) + 64):
                loads = self.follow(net, {"SI", f"scan_out[{number}]"})
                inner = [load for load in loads if load[0] != "PIN"]
                if ("PIN", f"scan_out[{number}]") in loads and not inner:
                    end_reached = True
                    break
                if len(inner) != 1:
                    self.fail(f"chain {number} branches or breaks after {len(flops)} flops")
                    break
                component, pin = inner[0]
                if pin.startswith("scan_in["):
                    segments.append(f"{component}/{pin[8:-1]}")
                    net = self.pin_net.get((component, "scan_out[" + pin[8:]))
                    continue
                if component in on_chain:
                    self.fail(f"chain {number} meets {component} a second time")
                    break
                flops.append(component)
                on_chain.add(component)
                net = self.pin_net.get((component, "QN"))
            if not end_reached:
                self.fail(f"chain {number} does not reach scan_out[{number}]")
            clocks = defaultdict(int)
            for flop in flops:
                clocks[self.clock_port(flop)] += 1
            for latch in self.latches:
                clocks[self.clock_port(latch)] += 1
            if clocks and set(clocks) != {port}:
                self.fail(f"chain {number} should hold {port} flops and latches only, holds {dict(clocks)}")
            wanted_segments = self.segments.get(number, [])
            if segments != wanted_segments:
                self.fail(f"chain {number} passes blocks {segments}, not {wanted_segments}")
            if flops and any(fnmatch.fnmatchcase(flops[-1], pattern) for pattern in avoid):
                self.fail(f"chain {number} ends on a synchronizer's first stage, {flops[-1]}")
            self.note(f"chain {number}: {len(flops)} flops on {port}" + (f", then {' '.join(segments)}" if segments else ""))
        missing = scan_flops - on_chain
        if missing:
            self.fail(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--settings", required=True, help="the level's layout settings")
    parser.add_argument("--limits", required=True, help="the level's limits")
    parser.add_argument("--south", nargs="*", default=[], help="port patterns that belong on the south edge")
    parser.add_argument("--north", nargs="*", default=[], help="port patterns that belong on the north edge")
    args = parser.parse_args()

    print(f"check_floorplan: reading {args.def_file}")
    checker = Checker(
        read_def(args.def_file),
        read_lefs(args.lef),
        read_settings(args.settings),
        tomllib.load(open(args.limits, "rb")),
    )
    checker.utilisation()
    checker.keep_outs()
    checker.pin_sides(args.south, args.north)
    checker.macro_orientation()
    checker.lane_row()
    checker.layers()
    checker.chains()
    if checker.failures:
        print(f"check_floorplan: FAIL, {len(checker.failures)} findings")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
