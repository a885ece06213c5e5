#!/usr/bin/env python3
"""Abstract pins against the netlist and the pin plan."""

import argparse
import os
import re
import sys


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


# South edge in the data hub's order, west to east, each bus LSB first (Vireo-RPU integration notes, Pin order)
HUB_ORDER = (bus("sample_data", 24) + ["sample_valid", "sample_sweep"] + bus("packet_data", 32)
             + ["packet_valid", "packet_ready", "clk", "rst_n"]
             + bus("report_data", 64) + ["report_valid", "report_ready"])
SCAN_PORT = re.compile(r"scan_(mode|en|in\[\d+\]|out\[\d+\])$")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
EDGES = ("south", "west", "north", "east")


class Unreadable(Exception):
    pass


def fail(message):
    print(f"check_views_lef: {message}")
    print("CHECK_VIEWS_LEF FAIL")
    sys.exit(1)


# Read the abstract, one statement a line as the layout tool writes it
def read_abstract(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no abstract {path}")
    macro = None
    units = None
    state = ["top"]
    pin = None
    layer = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            words = text.replace(";", " ; ").split()
            where = state[-1]
            unparsed = Unreadable(f"unparsed line {number} in {where}: {text}")

            if where == "top":
                if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and words[-1] == ";":
                    continue
                if words == ["UNITS"]:
                    state.append("units")
                elif words[0] == "MACRO" and len(words) == 2 and macro is None:
                    macro = {"name": words[1], "size": None, "class": None, "pins": [], "obstructions": {}}
                    state.append("macro")
                elif words == ["END", "LIBRARY"]:
                    state.append("done")
                else:
                    raise unparsed
            elif where == "units":
                if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 4:
                    units = int(words[2])
                elif words == ["END", "UNITS"]:
                    state.pop()
                else:
                    raise unparsed
            elif where == "macro":
                if words[0] in ("FOREIGN", "ORIGIN", "SYMMETRY", "SITE") and words[-1] == ";":
                    continue
                if words[0] == "CLASS" and words[-1] == ";":
                    macro["class"] = " ".join(words[1:-1])
                elif words[0] == "SIZE" and len(words) == 5 and words[2] == "BY":
                    macro["size"] = (to_units(words[1], units, number), to_units(words[3], units, number))
                elif words[0] == "PIN" and len(words) == 2:
                    pin = {"name": words[1], "direction": None, "use": None, "ports": [], "line": number}
                    macro["pins"].append(pin)
                    state.append("pin")
                elif words == ["OBS"]:
                    state.append("obs")
                elif words == ["END", macro["name"]]:
                    state.pop()
                else:
                    raise unparsed
            elif where == "pin":
                if words[0].startswith("ANTENNA") and words[-1] == ";":
                    continue
                if words[0] in ("DIRECTION", "USE", "SHAPE") and len(words) == 3:
                    pin[words[0].lower()] = words[1]
                elif words == ["PORT"]:
                    pin["ports"].append([])
                    layer = None
                    state.append("port")
                elif words == ["END", pin["name"]]:
                    state.pop()
                else:
                    raise unparsed
            elif where in ("port", "obs"):
                if words[0] == "LAYER" and len(words) == 3:
                    layer = words[1]
                elif words[0] == "RECT" and len(words) == 6 and layer:
                    box = tuple(to_units(word, units, number) for word in words[1:5])
                    if where == "port":
                        pin["ports"][-1].append((layer, box))
                    else:
                        macro["obstructions"].setdefault(layer, []).append(box)
                elif words == ["END"]:
                    state.pop()
                    layer = None
                else:
                    raise unparsed
            else:
                raise unparsed
    if state != ["top", "done"]:
        raise Unreadable(f"{path} ends inside {state[-1]}")
    if macro is None or macro["size"] is None or units is None:
        raise Unreadable(f"{path} has no macro, size or units")
    macro["units"] = units
    return macro


def to_units(word, units, number):
    if units is None:
        raise Unreadable(f"line {number} gives a size before the units")
    try:
        return round(float(word) * units)
    except ValueError:
        raise Unreadable(f"line {number}: {word} is not a number") from None


# Edge a shape touches, or None where it touches none or more than one
def edge(box, size):
    width, height = size
    touched = [name for name, hit in zip(EDGES, (box[1] == 0, box[0] == 0, box[3] == height, box[2] == width)) if hit]
    return touched[0] if len(touched) == 1 else None


# Read the ports of a netlist's top module, one bit each, with their directions
def netlist_ports(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no netlist {path}")
    with open(path) as file:
        text = file.read()
    header = re.match(r"\s*module\s+(\w+)\s*\(([^)]*)\)\s*;", text)
    if not header:
        raise Unreadable(f"no module header in {path}")
    listed = [name.strip() for name in header.group(2).split(",")]
    ports = {}
    rest = text[header.end():]
    for statement in rest.split(";"):
        words = statement.split()
        if not words or words[0] not in ("input", "output", "inout"):
            break
        match = re.fullmatch(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)", " ".join(words))
        if not match:
            raise Unreadable(f"unparsed declaration in {path}: {' '.join(words)}")
        direction, high, low, name = match.groups()
        if name not in listed:
            raise Unreadable(f"{path} declares {name} outside the port list")
        if high is None:
            ports[name] = direction
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
        listed.remove(name)
    if listed:
        raise Unreadable(f"{path} lists ports without a declaration: {' '.join(listed)}")
    return header.group(1), ports


# Read the routing layers of the technology LEF
def routing_layers(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no technology LEF {path}")
    layers = []
    name = None
    with open(path) as file:
        for line in file:
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                name = words[1]
            elif words[:2] == ["TYPE", "ROUTING"] and name:
                layers.append(name)
            elif words[:1] == ["END"] and words[1:] == [name]:
                name = None
    if not layers:
        raise Unreadable(f"no routing layer in {path}")
    return layers


def main():
    parser = argparse.ArgumentParser(description="Abstract pins against the netlist and the pin plan")
    parser.add_argument("abstract")
    parser.add_argument("netlist")
    parser.add_argument("--physical", required=True, help="netlist with supply ports")
    parser.add_argument("--tech", required=True, help="technology LEF")
    args = parser.parse_args()

    # Read the abstract, the netlists and the layers
    print(f"check_views_lef: abstract {args.abstract}, netlist {args.netlist}")
    try:
        macro = read_abstract(args.abstract)
        module, ports = netlist_ports(args.netlist)
        physical_module, physical_ports = netlist_ports(args.physical)
        layers = routing_layers(args.tech)
    except Unreadable as error:
        fail(str(error))
    units = macro["units"]
    width, height = (value / units for value in macro["size"])
    print(f"check_views_lef: macro {macro['name']} {width:g} x {height:g} um, class {macro['class']}, "
          f"routing layers {' '.join(layers)}")
    misses = []
    if macro["name"] != module or physical_module != module:
        misses.append(f"macro {macro['name']}, netlist module {module}, physical module {physical_module}")
    if macro["class"] != "BLOCK":
        misses.append(f"macro class {macro['class']}, not BLOCK")

    # Match every port with exactly one pin
    pins = {}
    for pin in macro["pins"]:
        if pin["name"] in pins:
            misses.append(f"pin {pin['name']} appears twice (line {pin['line']})")
        pins[pin["name"]] = pin
    supplies = {name for name, direction in physical_ports.items() if name not in ports}
    signal_pins = [pin for pin in macro["pins"] if pin["use"] not in ("POWER", "GROUND")]
    print(f"check_views_lef: {len(ports)} netlist ports, {len(macro['pins'])} pins "
          f"({len(signal_pins)} signal, supplies {' '.join(sorted(set(pins) - set(ports))) or 'none'})")
    for name, direction in ports.items():
        if name not in pins:
            misses.append(f"port {name} has no pin")
        elif pins[name]["direction"] != direction.upper():
            misses.append(f"pin {name} is {pins[name]['direction']}, port is {direction}")
    for pin in signal_pins:
        if pin["name"] not in ports:
            misses.append(f"pin {pin['name']} is not a netlist port")

    # Check the supply pins against the physical netlist
    for name, use in SUPPLIES.items():
        if name not in pins:
            misses.append(f"supply pin {name} is missing")
        elif pins[name]["use"] != use:
            misses.append(f"supply pin {name} has use {pins[name]['use']}, not {use}")
        elif not any(pins[name]["ports"]):
            misses.append(f"supply pin {name} has no shape")
        if name not in supplies:
            misses.append(f"supply {name} is not a port of the physical netlist")
    for name in sorted(supplies - set(SUPPLIES)):
        misses.append(f"physical netlist port {name} is no planned supply")

    # Find the edge and layer of every signal pin
    sides = {name: [] for name in EDGES}
    shapes = {}
    for pin in macro["pins"]:
        boxes = [shape for port in pin["ports"] for shape in port]
        for layer, box in boxes:
            key = f"{pin['use']} {layer}"
            shapes[key] = shapes.get(key, 0) + 1
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["ports"]) != 1 or len(boxes) != 1:
            misses.append(f"pin {pin['name']} has {len(pin['ports'])} ports and {len(boxes)} shapes, not one each")
            continue
        layer, box = boxes[0]
        if layer not in layers:
            misses.append(f"pin {pin['name']} is on {layer}, which is no routing layer")
        side = edge(box, macro["size"])
        if side is None:
            place = " ".join(f"{value / units:g}" for value in box)
            misses.append(f"pin {pin['name']} at {place} is on no single edge")
            continue
        sides[side].append((box, pin["name"]))
    print("check_views_lef: sides " + " ".join(f"{side} {len(sides[side])}" for side in EDGES))
    print("check_views_lef: shapes by use and layer "
          + ", ".join(f"{key} {count}" for key, count in sorted(shapes.items())))
    print(f"check_views_lef: obstructions on {' '.join(macro['obstructions']) or 'no layer'}")

    # Check the planned edges
    for side in EDGES:
        for box, name in sides[side]:
            scan = bool(SCAN_PORT.match(name))
            if side in ("north", "east"):
                misses.append(f"pin {name} on the {side}")
            elif scan and side != "west":
                misses.append(f"scan pin {name} on the {side}, planned on the west")
            elif not scan and side != "south":
                misses.append(f"functional pin {name} on the {side}, planned on the south")

    # Check the south edge against the hub's order
    south = [name for box, name in sorted(sides["south"], key=lambda item: (item[0][0], item[0][2]))]
    if south == HUB_ORDER:
        print(f"check_views_lef: south edge in the hub's order, {south[0]} to {south[-1]} west to east")
    else:
        first = next((index for index, (seen, planned) in enumerate(zip(south, HUB_ORDER)) if seen != planned),
                     min(len(south), len(HUB_ORDER)))
        misses.append(f"south edge leaves the hub's order at position {first}: "
                      f"{' '.join(south[first:first + 3])} where {' '.join(HUB_ORDER[first:first + 3])} is planned")
    west = [name for box, name in sorted(sides["west"], key=lambda item: (item[0][1], item[0][3]))]
    print(f"check_views_lef: west edge south to north: {' '.join(west)}")

    for miss in misses:
        print(f"check_views_lef: {miss}")
    if misses:
        print("CHECK_VIEWS_LEF FAIL")
        sys.exit(1)
    print("CHECK_VIEWS_LEF PASS")


if __name__ == "__main__":
    main()
