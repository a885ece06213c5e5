#!/usr/bin/env python3
"""Pin positions from a DEF."""

import argparse
import os
import sys
from decimal import Decimal, InvalidOperation

EDGES = ("south", "west", "north", "east")
HEADER = ["pin", "edge", "layer", "x_um", "y_um", "width_um", "height_um"]

# Shape transforms by DEF orientation, about the pin's placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


class Unreadable(Exception):
    pass


# Statements of one DEF section, as token lists, each ending before its semicolon
def statements(file, section, first_line):
    words = []
    for number, line in enumerate(file, first_line + 1):
        tokens = line.replace("(", " ( ").replace(")", " ) ").split()
        if not words and tokens[:2] == ["END", section]:
            return
        for token in tokens:
            if token == ";":
                yield number, words
                words = []
            else:
                words.append(token)
    raise Unreadable(f"section {section} has no end")


def integer(word, number):
    try:
        return int(word)
    except ValueError:
        raise Unreadable(f"line {number}: {word} is not a whole number of database units") from None


# Read one pin statement into its ports, each with its shapes and placement
def read_pin(words, number):
    if len(words) < 2 or words[0] != "-":
        raise Unreadable(f"unparsed pin statement ending on line {number}: {' '.join(words[:8])}")
    pin = {"name": words[1], "net": None, "direction": None, "use": "SIGNAL", "special": False, "ports": []}
    index = 2

    def port():
        if not pin["ports"]:
            pin["ports"].append({"shapes": [], "place": None})
        return pin["ports"][-1]

    def unparsed():
        return Unreadable(f"pin {pin['name']} (statement ending on line {number}): unparsed at "
                          f"{' '.join(words[index:index + 6])}")

    while index < len(words):
        if words[index] != "+":
            raise unparsed()
        key = words[index + 1] if index + 1 < len(words) else ""
        if key in ("NET", "DIRECTION", "USE") and index + 2 < len(words):
            pin[key.lower()] = words[index + 2]
            index += 3
        elif key == "SPECIAL":
            pin["special"] = True
            index += 2
        elif key == "PORT":
            pin["ports"].append({"shapes": [], "place": None})
            index += 2
        elif key == "LAYER" and index + 2 < len(words):
            layer = words[index + 2]
            index += 3
            while index < len(words) and words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            if [words[index + offset] if index + offset < len(words) else "" for offset in (0, 3, 4, 7)] != \
                    ["(", ")", "(", ")"]:
                raise unparsed()
            corners = [integer(words[index + offset], number) for offset in (1, 2, 5, 6)]
            port()["shapes"].append((layer, tuple(corners)))
            index += 8
        elif key in ("PLACED", "FIXED", "COVER") and index + 6 < len(words):
            if words[index + 2] != "(" or words[index + 5] != ")" or words[index + 6] not in ORIENTATIONS:
                raise unparsed()
            place = (integer(words[index + 3], number), integer(words[index + 4], number))
            port()["place"] = (key, place, words[index + 6])
            index += 7
        else:
            raise unparsed()
    return pin


# Absolute rectangle of a shape placed at a point with an orientation
def placed_box(box, place):
    status, (x, y), orientation = place
    turn = ORIENTATIONS[orientation]
    corners = [turn(box[0], box[1]), turn(box[2], box[3])]
    xs = sorted(corner[0] + x for corner in corners)
    ys = sorted(corner[1] + y for corner in corners)
    return (xs[0], ys[0], xs[1], ys[1])


# Edge a rectangle touches, or None where it touches none or more than one
def edge(box, die):
    touched = [name for name, hit in zip(EDGES, (box[1] == die[1], box[0] == die[0], box[3] == die[3],
                                                 box[2] == die[2])) if hit]
    return touched[0] if len(touched) == 1 else None


# Read the units, the die and the pins, stopping after the PINS section
def read_def_pins(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no DEF {path}")
    units = None
    die = None
    pins = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.replace("(", " ( ").replace(")", " ) ").split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) == 5:
                units = integer(words[3], number)
            elif words[:1] == ["DIEAREA"]:
                if len(words) != 10 or [words[index] for index in (1, 4, 5, 8, 9)] != ["(", ")", "(", ")", ";"]:
                    raise Unreadable(f"line {number}: die area is not one rectangle: {line.strip()}")
                die = tuple(integer(words[offset], number) for offset in (2, 3, 6, 7))
            elif words[:1] == ["PINS"]:
                if len(words) != 3 or words[2] != ";":
                    raise Unreadable(f"line {number}: unparsed PINS header: {line.strip()}")
                declared = integer(words[1], number)
                pins = [read_pin(statement, end) for end, statement in statements(file, "PINS", number)]
                if len(pins) != declared:
                    raise Unreadable(f"{path} declares {declared} pins and lists {len(pins)}")
                break
    if units is None or die is None or pins is None:
        raise Unreadable(f"{path} has no UNITS, DIEAREA or PINS section")
    return units, die, pins


# One rectangle a signal pin, with its edge
def signal_pins(units, die, pins):
    placed = {}
    for pin in pins:
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["name"] in placed:
            raise Unreadable(f"pin {pin['name']} appears twice")
        shapes = [(layer, box, port["place"]) for port in pin["ports"] for layer, box in port["shapes"]]
        if len(shapes) != 1:
            raise Unreadable(f"pin {pin['name']} has {len(shapes)} shapes, not one")
        layer, box, place = shapes[0]
        if place is None:
            raise Unreadable(f"pin {pin['name']} is not placed")
        box = placed_box(box, place)
        side = edge(box, die)
        if side is None:
            raise Unreadable(f"pin {pin['name']} at {' '.join(str(value) for value in box)} is on no single edge")
        placed[pin["name"]] = {"edge": side, "layer": layer, "box": box}
    return placed


# Decimal places that give every database unit exactly
def places(units):
    for count in range(7):
        if 10 ** count % units == 0:
            return count
    raise Unreadable(f"{units} units per um give no exact decimal")


def rows(units, placed):
    digits = places(units)

    def microns(value):
        exact = Decimal(value) / units
        for count in (digits, digits + 1):
            text = f"{exact:.{count}f}"
            if Decimal(text) == exact:
                return text
        raise Unreadable(f"{value} units give no exact decimal")

    order = {"south": (0, 1), "west": (1, 0), "north": (0, 1), "east": (1, 0)}
    lines = []
    for side in EDGES:
        first, second = order[side]
        members = [(name, pin) for name, pin in placed.items() if pin["edge"] == side]
        members.sort(key=lambda item: (item[1]["box"][first] + item[1]["box"][first + 2],
                                       item[1]["box"][second] + item[1]["box"][second + 2], item[0]))
        for name, pin in members:
            x0, y0, x1, y1 = pin["box"]
            lines.append([name, side, pin["layer"], microns((x0 + x1) / Decimal(2)), microns((y0 + y1) / Decimal(2)),
                          microns(x1 - x0), microns(y1 - y0)])
    return lines


# Read the committed positions: comment lines first, then the header and one row a pin
def read_positions(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no position file {path}")
    positions = {}
    header = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            if not header and (not text or text.startswith("#")):
                continue
            fields = text.split(",")
            if not header:
                if fields != HEADER:
                    raise Unreadable(f"{path} line {number}: header {text}, not {','.join(HEADER)}")
                header = True
                continue
            if len(fields) != len(HEADER) or not fields[0] or fields[1] not in EDGES or not fields[2]:
                raise Unreadable(f"{path} line {number}: unreadable row {text}")
            try:
                x, y, width, height = (Decimal(value) for value in fields[3:])
            except InvalidOperation:
                raise Unreadable(f"{path} line {number}: unreadable number in {text}") from None
            if width <= 0 or height <= 0:
                raise Unreadable(f"{path} line {number}: pin {fields[0]} has no area")
            if fields[0] in positions:
                raise Unreadable(f"{path} line {number}: pin {fields[0]} has a second row")
            positions[fields[0]] = {"edge": fields[1], "layer": fields[2], "centre": (x, y), "size": (width, height),
                                    "line": number}
    if not header:
        raise Unreadable(f"{path} has no header")
    if not positions:
        raise Unreadable(f"{path} has no pin")
    return positions


def main():
    parser = argparse.ArgumentParser(description="Pin positions from a DEF")
    parser.add_argument("def_file")
    parser.add_argument("out", help="CSV to write")
    parser.add_argument("--source", required=True, help="words that name the layout in the file's first line")
    args = parser.parse_args()

    # Read the pins
    print(f"pin_positions: layout {args.def_file}")
    try:
        units, die, pins = read_def_pins(args.def_file)
        placed = signal_pins(units, die, pins)
        lines = rows(units, placed)
    except Unreadable as error:
        print(f"pin_positions: {error}")
        print("PIN_POSITIONS FAIL")
        sys.exit(1)
    counts = ", ".join(f"{side} {sum(1 for line in lines if line[1] == side)}" for side in EDGES)
    print(f"pin_positions: {len(pins)} pins, {len(lines)} signal pins ({counts})")

    # Write the table
    with open(args.out, "w") as file:
        file.write(f"# Generated by scripts/pin_positions.py from {args.source}. Do not edit it by hand.\n")
        file.write(",".join(HEADER) + "\n")
        for line in lines:
            file.write(",".join(line) + "\n")
    print(f"pin_positions: wrote {args.out}")


if __name__ == "__main__":
    main()
