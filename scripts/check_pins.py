#!/usr/bin/env python3
"""Pins of a layout against the recorded positions."""

import argparse
import sys
from decimal import Decimal

from pin_positions import Unreadable, read_def_pins, read_positions, signal_pins


def fail(message):
    print(f"check_pins: {message}")
    print("CHECK_PINS FAIL")
    sys.exit(1)


# Rectangle of a row in database units, which must come out whole
def row_box(name, row, units):
    (x, y), (width, height) = row["centre"], row["size"]
    corners = (x - width / 2, y - height / 2, x + width / 2, y + height / 2)
    box = tuple(corner * units for corner in corners)
    if any(value != value.to_integral_value() for value in box):
        raise Unreadable(f"row {name} (line {row['line']}) falls between database units")
    return tuple(int(value) for value in box)


def microns(box, units):
    x0, y0, x1, y1 = (Decimal(value) / units for value in box)
    return f"({x0}, {y0}) to ({x1}, {y1})"


def main():
    parser = argparse.ArgumentParser(description="Pins of a layout against the recorded positions")
    parser.add_argument("def_file")
    parser.add_argument("--positions", default="flow/pin_positions.csv")
    args = parser.parse_args()

    # Read the layout and the positions
    print(f"check_pins: layout {args.def_file}, positions {args.positions}")
    try:
        units, die, pins = read_def_pins(args.def_file)
        placed = signal_pins(units, die, pins)
        rows = read_positions(args.positions)
        boxes = {name: row_box(name, row, units) for name, row in rows.items()}
    except Unreadable as error:
        fail(str(error))
    print(f"check_pins: {len(placed)} signal pins in the layout, {len(rows)} rows")

    # Compare pin by pin
    differences = []
    for name in sorted(set(rows) - set(placed)):
        differences.append(f"{name} has a row and no pin in the layout")
    for name in sorted(set(placed) - set(rows)):
        differences.append(f"{name} is in the layout and has no row")
    for name in sorted(set(rows) & set(placed)):
        pin, row = placed[name], rows[name]
        if pin["layer"] != row["layer"]:
            differences.append(f"{name} is on {pin['layer']}, its row gives {row['layer']}")
        if pin["box"] != boxes[name]:
            differences.append(f"{name} is at {microns(pin['box'], units)} um, its row gives "
                               f"{microns(boxes[name], units)} um")
        if pin["edge"] != row["edge"]:
            differences.append(f"{name} is on the {pin['edge']} edge, its row gives the {row['edge']}")

    for difference in differences:
        print(f"check_pins: {difference}")
    matched = len(set(rows) & set(placed))
    print(f"check_pins: {matched} pins in both, {len(differences)} differences")
    if differences:
        print("CHECK_PINS FAIL")
        sys.exit(1)
    print("CHECK_PINS PASS")


if __name__ == "__main__":
    main()
