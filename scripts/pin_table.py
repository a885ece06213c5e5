#!/usr/bin/env python3
"""Pin table from the abstract view."""

import argparse
import os
import sys
import textwrap

from check_views_lef import EDGES, Unreadable, edge, read_abstract

ORDER = {"south": (0, 1), "west": (1, 0), "north": (0, 1), "east": (1, 0)}


def fail(message):
    print(f"pin_table: {message}")
    print("PIN_TABLE FAIL")
    sys.exit(1)


def paragraph(text):
    return [""] + textwrap.wrap(text, 78)


def simple_table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


# Write the table text, south edge west to east, then the west edge south to north
def table(macro, source):
    units = macro["units"]
    placed = {side: [] for side in EDGES}
    supplies = []
    for pin in macro["pins"]:
        boxes = [shape for port in pin["ports"] for shape in port]
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append((pin, boxes))
            continue
        if len(boxes) != 1:
            raise Unreadable(f"pin {pin['name']} has {len(boxes)} shapes, not one")
        layer, box = boxes[0]
        side = edge(box, macro["size"])
        if side is None:
            raise Unreadable(f"pin {pin['name']} is on no single edge")
        centre = ((box[0] + box[2]) / 2 / units, (box[1] + box[3]) / 2 / units)
        placed[side].append((centre, pin["name"], layer))

    rows = []
    for side in EDGES:
        first, second = ORDER[side]
        for centre, name, layer in sorted(placed[side], key=lambda item: (item[0][first], item[0][second])):
            rows.append([f"``{name}``", side, layer, f"{centre[0]:.3f}", f"{centre[1]:.3f}"])

    supply_rows = []
    for pin, boxes in sorted(supplies, key=lambda item: item[0]["name"]):
        layers = sorted({layer for layer, box in boxes})
        centres = sorted((box[0] + box[2]) / 2 / units for layer, box in boxes)
        widths = sorted({(box[2] - box[0]) / units for layer, box in boxes})
        supply_rows.append([f"``{pin['name']}``", pin["use"].lower(), " ".join(layers), str(len(boxes)),
                            " ".join(f"{width:.2f}" for width in widths), f"{centres[0]:.3f}", f"{centres[-1]:.3f}"])

    counts = " and ".join(f"{len(placed[side])} on the {side} edge" for side in EDGES if placed[side])
    lines = [f".. Generated from the abstract view {source} by scripts/pin_table.py. Do not edit it by hand.", ""]
    # Name the derivative in its title, so the two sizes' tables can't be mistaken
    block = "Vireo-RPU" if macro["name"] == "vireo_rpu" else f"Vireo-RPU ({macro['name']})"
    title = f"{block} pin table"
    lines += ["=" * len(title), title, "=" * len(title)]
    lines += paragraph(
        f"This table gives you the place of every pin of {block} as the block's abstract view holds it. Every "
        "signal pin is one rectangle on the edge of the block, and its centre is given in um from the lower left "
        f"corner of the block, which measures {macro['size'][0] / units:g} um by {macro['size'][1] / units:g} um.")
    lines += paragraph(
        "``make views`` writes this table from the abstract of the routed layout into the views folder, and fails "
        "while the copy in the documents differs from it.")
    lines += ["", "Signal pins", "==========="]
    lines += paragraph(
        f"The block has {len(rows)} signal pins, {counts}. The south edge is listed from west to east, which is "
        "the data hub's order, and the west edge from south to north.")
    lines += [""]
    lines += simple_table(["Pin", "Edge", "Layer", "x (um)", "y (um)"], rows)
    lines += ["", "Supply pins", "==========="]
    lines += paragraph(
        "Each supply pin is a set of stripes that run over the block from south to north. The table gives the "
        "centres of the westmost and the eastmost stripe.")
    lines += [""]
    lines += simple_table(["Pin", "Use", "Layer", "Stripes", "Width (um)", "West x (um)", "East x (um)"], supply_rows)
    return "\n".join(lines) + "\n", len(rows), len(supply_rows)


def main():
    parser = argparse.ArgumentParser(description="Pin table from the abstract view")
    parser.add_argument("abstract")
    parser.add_argument("table", nargs="?", help="file to write")
    parser.add_argument("--check", metavar="TABLE", help="committed table to compare instead of writing")
    args = parser.parse_args()
    if bool(args.table) == bool(args.check):
        fail("give either a file to write or --check with the committed table")

    # Read the abstract and lay out the table
    print(f"pin_table: abstract {args.abstract}")
    try:
        macro = read_abstract(args.abstract)
        text, signals, supplies = table(macro, os.path.basename(args.abstract))
    except Unreadable as error:
        fail(str(error))
    print(f"pin_table: {signals} signal pins, {supplies} supply pins")

    if args.table:
        with open(args.table, "w") as file:
            file.write(text)
        print(f"pin_table: wrote {args.table}")
        return

    # Compare the committed table line by line
    if not os.path.isfile(args.check):
        fail(f"no committed table {args.check}")
    with open(args.check) as file:
        committed = file.read().splitlines()
    generated = text.splitlines()
    for number, (old, new) in enumerate(zip(committed, generated), 1):
        if old != new:
            print(f"pin_table: {args.check} line {number}: {old.strip()}")
            print(f"pin_table: from the abstract line {number}: {new.strip()}")
            fail(f"{args.check} is stale, regenerate it from the views")
    if len(committed) != len(generated):
        fail(f"{args.check} has {len(committed)} lines, the table from the abstract {len(generated)}")
    print(f"pin_table: {args.check} matches the abstract ({len(generated)} lines)")
    print("PIN_TABLE PASS")


if __name__ == "__main__":
    main()
