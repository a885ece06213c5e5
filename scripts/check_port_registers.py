#!/usr/bin/env python3
"""Distance of the stream ports' registers from their pins."""

import argparse
import csv
import math
import os
import sys

from pin_positions import Unreadable, read_pin, signal_pins, statements

LIMIT_UM = 150.0
STREAMS = ("sample", "packet", "report")
LEFT_OUT = {"scan_en", "scan_mode", "rst_n", "clk"}
ROTATED = {"W", "E", "FW", "FE"}
SKIPPED_SECTIONS = {"VIAS", "BLOCKAGES", "SPECIALNETS", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS",
                    "NONDEFAULTRULES", "STYLES", "FILLS", "SLOTS", "SCANCHAINS"}
HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                     "GCELLGRID", "TECHNOLOGY", "HISTORY"}


def fail(message):
    print(f"check_port_registers: {message}")
    print("CHECK_PORT_REGISTERS FAIL")
    sys.exit(1)


# Read the masters of the LEF files: class, size and signal pin directions
def read_masters(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Unreadable(f"no LEF {path}")
        macro = None
        pin = None
        with open(path) as file:
            for number, line in enumerate(file, 1):
                words = line.split("#", 1)[0].replace(";", " ; ").split()
                if not words:
                    continue
                if macro is None:
                    if words[0] == "MACRO" and len(words) == 2:
                        macro = {"name": words[1], "class": None, "size": None, "pins": {}, "file": path}
                    continue
                if pin is not None:
                    if words[0] == "DIRECTION" and len(words) >= 2:
                        macro["pins"][pin] = words[1]
                    elif words == ["END", pin]:
                        pin = None
                    continue
                if words[0] == "CLASS" and len(words) >= 2:
                    macro["class"] = words[1]
                elif words[0] == "SIZE":
                    if len(words) != 5 or words[2] != "BY":
                        raise Unreadable(f"{path} line {number}: unparsed size of {macro['name']}")
                    try:
                        macro["size"] = (float(words[1]), float(words[3]))
                    except ValueError:
                        raise Unreadable(f"{path} line {number}: unparsed size of {macro['name']}") from None
                elif words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                    macro["pins"].setdefault(pin, None)
                elif words == ["END", macro["name"]]:
                    if macro["size"] is None or macro["class"] is None:
                        raise Unreadable(f"{path}: {macro['name']} has no size or class")
                    masters[macro["name"]] = macro
                    macro = None
        if macro is not None or pin is not None:
            raise Unreadable(f"{path} ends inside {macro['name']}")
    return masters


# Read the units, die, pins, components and net connections of a DEF
def read_layout(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no DEF {path}")
    layout = {"units": None, "die": None, "pins": None, "components": None, "nets": None}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.replace("(", " ( ").replace(")", " ) ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"] and len(words) == 5:
                layout["units"] = int(words[3])
            elif keyword == "DIEAREA" and len(words) == 10:
                layout["die"] = tuple(int(words[offset]) for offset in (2, 3, 6, 7))
            elif keyword in HEADER_STATEMENTS:
                if words[-1] != ";":
                    raise Unreadable(f"line {number}: unparsed statement {line.strip()[:100]}")
            elif keyword == "PINS" and len(words) == 3:
                layout["pins"] = [read_pin(statement, end) for end, statement in statements(file, "PINS", number)]
                if len(layout["pins"]) != int(words[1]):
                    raise Unreadable(f"{path} declares {words[1]} pins and lists {len(layout['pins'])}")
            elif keyword == "COMPONENTS" and len(words) == 3:
                layout["components"] = read_components(file, number, int(words[1]))
            elif keyword == "NETS" and len(words) == 3:
                layout["nets"] = read_nets(file, int(words[1]))
            elif keyword in SKIPPED_SECTIONS and words[-1] == ";":
                for end, statement in statements(file, keyword, number):
                    pass
            elif words == ["END", "DESIGN"]:
                break
            else:
                raise Unreadable(f"line {number}: unparsed statement {line.strip()[:100]}")
    missing = [name for name, value in layout.items() if value is None]
    if missing:
        raise Unreadable(f"{path} has no {', '.join(missing)}")
    return layout


def read_components(file, first_line, declared):
    components = {}
    for number, words in statements(file, "COMPONENTS", first_line):
        if len(words) < 3 or words[0] != "-":
            raise Unreadable(f"line {number}: unparsed component {' '.join(words[:6])}")
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                if len(words) < index + 6 or words[index + 1] != "(" or words[index + 4] != ")":
                    raise Unreadable(f"line {number}: unparsed placement of {words[1]}")
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        components[words[1]] = {"master": words[2], "place": place}
    if len(components) != declared:
        raise Unreadable(f"COMPONENTS declares {declared} and lists {len(components)}")
    return components


# Connections of each net, read up to the first option; the wiring after it is skipped
def read_nets(file, declared):
    nets = {}
    name = None
    open_list = False
    for line in file:
        words = line.split()
        if name is None:
            if words == ["END", "NETS"]:
                if len(nets) != declared:
                    raise Unreadable(f"NETS declares {declared} and lists {len(nets)}")
                return nets
            if len(words) < 2 or words[0] != "-":
                raise Unreadable(f"unparsed net line: {line.strip()[:100]}")
            name = words[1]
            nets[name] = []
            open_list = True
            words = words[2:]
        ended = bool(words) and words[-1] == ";"
        if ended:
            words = words[:-1]
        if open_list:
            index = 0
            while index < len(words) and words[index] != "+":
                group = words[index:index + 4]
                if len(group) != 4 or group[0] != "(" or group[3] != ")":
                    raise Unreadable(f"net {name}: unparsed connection {' '.join(group)}")
                nets[name].append((group[1], group[2]))
                index += 4
            if index < len(words):
                open_list = False
        if ended:
            name = None
    raise Unreadable("section NETS has no end")


# Kind of a master as the walk sees it
def kind(master):
    if master["class"] == "BLOCK":
        return "memory"
    if "GCLK" in master["pins"]:
        return "clock gate"
    if "CLK" in master["pins"]:
        return "register"
    return "logic"


def centre(component, master, units):
    x, y, orientation = component["place"]
    width, height = master["size"]
    if orientation in ROTATED:
        width, height = height, width
    return (x / units + width / 2, y / units + height / 2)


# Registers that take an input port through logic, or drive an output port through logic
def port_registers(port, direction, layout, masters, pins_of):
    found = set()
    seen = set()
    queue = [layout["port_nets"][port]]
    wanted = direction
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in layout["nets"][net]:
            if instance == "PIN":
                continue
            master = masters[layout["components"][instance]["master"]]
            if master["pins"].get(pin) != wanted:
                continue
            role = kind(master)
            if role == "register":
                if (direction == "INPUT" and pin == "D") or (direction == "OUTPUT" and pin in ("Q", "Q_N")):
                    found.add(instance)
                continue
            if role != "logic":
                continue
            for other, other_net in pins_of[instance].items():
                if master["pins"].get(other) == ("OUTPUT" if wanted == "INPUT" else "INPUT"):
                    queue.append(other_net)
    return found


def read_exceptions(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no exceptions file {path}")
    exceptions = {}
    with open(path, newline="") as file:
        lines = [line for line in file if not line.startswith("#")]
    rows = list(csv.reader(lines))
    if not rows or rows[0] != ["port", "reason"]:
        raise Unreadable(f"{path} does not start with port,reason")
    for row in rows[1:]:
        if len(row) != 2 or not row[0].strip() or not row[1].strip():
            raise Unreadable(f"{path}: unreadable row {','.join(row)}")
        if row[0] in exceptions:
            raise Unreadable(f"{path}: {row[0]} has a second row")
        exceptions[row[0]] = row[1].strip()
    return exceptions


def main():
    parser = argparse.ArgumentParser(description="Distance of the stream ports' registers from their pins")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell or memory LEF")
    parser.add_argument("--exceptions", default="flow/port_register_exceptions.csv")
    args = parser.parse_args()

    # Read the layout, the masters and the exceptions
    print(f"check_port_registers: layout {args.def_file}")
    try:
        masters = read_masters(args.lef)
        layout = read_layout(args.def_file)
        exceptions = read_exceptions(args.exceptions)
        placed = signal_pins(layout["units"], layout["die"], layout["pins"])
    except (Unreadable, ValueError, IndexError) as error:
        fail(str(error))
    units = layout["units"]
    print(f"check_port_registers: {len(masters)} masters from {len(args.lef)} LEF files, "
          f"{len(layout['components'])} components, {len(layout['nets'])} nets, {len(exceptions)} exceptions")

    # Index the connections and check every master and pin is known
    pins_of = {name: {} for name in layout["components"]}
    layout["port_nets"] = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                layout["port_nets"][pin] = net
                continue
            if instance not in layout["components"]:
                fail(f"net {net} connects {instance}, which is no component")
            master = layout["components"][instance]["master"]
            if master not in masters:
                fail(f"no LEF gives the master {master} of {instance}")
            if masters[master]["pins"].get(pin) not in ("INPUT", "OUTPUT", "INOUT"):
                fail(f"{master} has no pin {pin} with a direction, which {instance} connects")
            pins_of[instance][pin] = net
    directions = {pin["name"]: pin["direction"] for pin in layout["pins"]}
    ports = sorted(name for name in placed if name.split("_")[0] in STREAMS and name not in LEFT_OUT)
    for name in sorted(set(exceptions) - set(ports)):
        fail(f"exception {name} names no stream port")
    if not ports:
        fail("no stream port in the layout")

    # Walk from every stream port and measure its registers
    results = {}
    for port in ports:
        if port not in layout["port_nets"]:
            fail(f"port {port} is on no net")
        direction = directions[port]
        if direction not in ("INPUT", "OUTPUT"):
            fail(f"port {port} has direction {direction}")
        box = placed[port]["box"]
        pin_centre = ((box[0] + box[2]) / 2 / units, (box[1] + box[3]) / 2 / units)
        registers = port_registers(port, direction, layout, masters, pins_of)
        worst = (None, "")
        for instance in registers:
            component = layout["components"][instance]
            if component["place"] is None:
                fail(f"register {instance} of {port} is not placed")
            place = centre(component, masters[component["master"]], units)
            distance = math.dist(pin_centre, place)
            if worst[0] is None or distance > worst[0]:
                worst = (distance, instance)
        if not registers:
            verdict = "FAIL (no register)"
        elif worst[0] <= LIMIT_UM:
            verdict = "pass"
        elif port in exceptions:
            verdict = "exception"
        else:
            verdict = "FAIL"
        results[port] = (direction.lower(), len(registers), worst[0], worst[1], verdict)

    # Print the table by stream, then the worst of each stream
    print(f"{'port':<16} {'dir':<6} {'regs':>5} {'worst um':>9}  {'result':<18} worst register")
    for stream in STREAMS:
        for port in sorted((name for name in ports if name.startswith(stream + "_")),
                           key=lambda name: placed[name]["box"][0]):
            direction, count, distance, register, verdict = results[port]
            shown = f"{distance:.1f}" if distance is not None else "-"
            print(f"{port:<16} {direction:<6} {count:>5} {shown:>9}  {verdict:<18} {register.replace(chr(92), '')}")
    print("")
    print(f"{'stream':<8} {'ports':>5} {'worst um':>9}  {'worst port':<16} {'without exceptions'}")
    for stream in STREAMS:
        members = [port for port in ports if port.startswith(stream + "_")]
        measured = [(results[port][2], port) for port in members if results[port][2] is not None]
        kept = [item for item in measured if item[1] not in exceptions]
        worst = f"{max(measured)[0]:>9.1f}  {max(measured)[1]:<16}" if measured else f"{'-':>9}  {'-':<16}"
        rest = f"{max(kept)[0]:.1f} um ({max(kept)[1]})" if kept else "-"
        print(f"{stream:<8} {len(members):>5} {worst} {rest}")

    for port, reason in exceptions.items():
        if results[port][2] is not None and results[port][2] <= LIMIT_UM:
            print(f"check_port_registers: {port} has an exception but lies within {LIMIT_UM:.0f} um")
    failed = [port for port in ports if results[port][4].startswith("FAIL")]
    excepted = sum(1 for port in ports if results[port][4] == "exception")
    print(f"check_port_registers: {len(ports)} stream ports, {len(ports) - len(failed) - excepted} within "
          f"{LIMIT_UM:.0f} um, {excepted} by exception, {len(failed)} failing")
    if failed:
        print("CHECK_PORT_REGISTERS FAIL")
        sys.exit(1)
    print("CHECK_PORT_REGISTERS PASS")


if __name__ == "__main__":
    main()
