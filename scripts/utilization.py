#!/usr/bin/env python3
"""Starting utilization at the floorplan and the routed figures."""

import argparse
import os
import re
import sys

TARGET_PERCENT = 52.0
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")


def fail(message):
    print(f"utilization: {message}")
    print("UTILIZATION FAIL")
    sys.exit(1)


# Read cell sizes and classes from the kit's LEF
def read_cells():
    lefs = [os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    folder = os.path.join(KIT, "sg13g2_sram", "lef")
    if os.path.isdir(folder):
        lefs += [os.path.join(folder, name) for name in sorted(os.listdir(folder)) if name.endswith(".lef")]
    cells = {}
    for lef in lefs:
        if not os.path.isfile(lef):
            fail(f"no LEF {lef}")
        macro = None
        with open(lef) as file:
            for line in file:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if len(words) == 2 and (words[0] == "MACRO" or (words[0] == "SITE" and macro is None)):
                    macro = words[1]
                    cells[macro] = {"class": "", "area": None, "size": None}
                elif words[0] == "CLASS" and macro and not cells[macro]["class"]:
                    cells[macro]["class"] = " ".join(words[1:])
                elif words[0] == "SIZE" and macro:
                    cells[macro]["area"] = float(words[1]) * float(words[3])
                    cells[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and words[1:] == [macro]:
                    macro = None
    return cells


def read_layout(path, cells):
    print(f"utilization: layout {path}")
    if not os.path.isfile(path):
        fail(f"no file {path}")
    units = None
    rows = []
    components = []
    declared = None
    statement = ""
    section = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["ROW"]:
                    rows.append(line)
                elif words[:1] == ["COMPONENTS"]:
                    section = "components"
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*);\s*$", statement)
            if not match:
                fail(f"unparsed component: {statement.strip()[:120]}")
            components.append(match.groups())
            statement = ""
    if units is None or not rows or declared is None:
        fail(f"{path} has no UNITS, ROW or COMPONENTS section")
    if len(components) != declared:
        fail(f"{declared} components declared, {len(components)} listed in {path}")

    # Take the core as the box of the rows
    boxes = []
    for row in rows:
        match = re.match(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                         row.strip())
        if not match or cells.get(match.group(1), {}).get("size") is None:
            fail(f"unparsed row or unknown site: {row.strip()}")
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        site_width, site_height = cells[site]["size"]
        width = (int(count_x) - 1) * int(step_x) + round(site_width * units)
        height = (int(count_y) - 1) * int(step_y) + round(site_height * units)
        boxes.append((int(x), int(y), int(x) + width, int(y) + height))
    left = min(box[0] for box in boxes)
    bottom = min(box[1] for box in boxes)
    right = max(box[2] for box in boxes)
    top = max(box[3] for box in boxes)
    core_area = (right - left) * (top - bottom) / units ** 2
    print(f"utilization: core {(right - left) / units:.2f} x {(top - bottom) / units:.2f} um "
          f"({core_area:,.0f} um2) from {len(rows)} rows")

    # Sum the areas by kind
    areas = {"macro": 0.0, "netlist": 0.0, "layout": 0.0, "filler": 0.0}
    counts = dict.fromkeys(areas, 0)
    for name, cell, rest in components:
        if cell not in cells or cells[cell]["area"] is None:
            fail(f"no LEF size for {cell} ({name})")
        kind_class = cells[cell]["class"]
        if kind_class.startswith("BLOCK"):
            kind = "macro"
        elif "SPACER" in kind_class or "ANTENNACELL" in kind_class:
            kind = "filler"
        elif re.search(r"\+\s*SOURCE\s+(TIMING|DIST)\b", rest):
            kind = "layout"
        else:
            kind = "netlist"
        areas[kind] += cells[cell]["area"]
        counts[kind] += 1
    for kind, label in (("macro", "macros"), ("netlist", "cells from the netlist"),
                        ("layout", "cells added by the layout"), ("filler", "fill, decap and antenna cells")):
        print(f"utilization: {label:<32} {counts[kind]:>7} {areas[kind]:>12,.0f} um2 "
              f"{100.0 * areas[kind] / core_area:6.2f}%")
    return areas, core_area


def main():
    parser = argparse.ArgumentParser(description="Starting utilization at the floorplan, with the routed figures beside it")
    parser.add_argument("--start", required=True, help="DEF of the scan-inserted floorplan, before placement")
    parser.add_argument("--budget", type=float, help="upper bound in percent, in place of the 52%% window")
    parser.add_argument("routed", help="DEF of the routed layout")
    args = parser.parse_args()
    cells = read_cells()

    # Measure the starting utilization on the floorplan
    areas, core_area = read_layout(args.start, cells)
    if areas["netlist"] == 0.0 or areas["macro"] == 0.0:
        fail("the floorplan has no netlist cells or no macros")
    if areas["layout"] > 0.0 or areas["filler"] > 0.0:
        fail("the floorplan already holds cells added by the layout")
    starting = 100.0 * (areas["macro"] + areas["netlist"]) / core_area

    # Report the routed figures beside it
    # Repair resizes netlist cells in place, so the routed share counts them at their new sizes. The buffers that the
    # flow's own scripts add (scan enable, reset tree, memory clocks) carry no source tag and count with them.
    routed_areas, routed_core = read_layout(args.routed, cells)
    if abs(routed_core - core_area) > 0.01:
        fail(f"routed core {routed_core:,.0f} um2 differs from the floorplan's {core_area:,.0f} um2")
    netlist_routed = 100.0 * (routed_areas["macro"] + routed_areas["netlist"]) / routed_core
    total = 100.0 * (routed_areas["macro"] + routed_areas["netlist"] + routed_areas["layout"]) / routed_core
    print(f"utilization: routed untagged cells (netlist cells at their repaired sizes, script buffers) and macros "
          f"over the core {netlist_routed:.2f}%")
    print(f"utilization: routed standard cells and macros over the core {total:.2f}%")

    # Compare the start with the grade's budget, or with the planned 52%
    print(f"utilization: starting (scan-inserted netlist cells and macros over the core, at the floorplan) "
          f"{starting:.2f}%, {starting - TARGET_PERCENT:+.2f} points from {TARGET_PERCENT:.0f}%")
    if args.budget is not None:
        print(f"utilization: budget {args.budget:.2f}%, {args.budget - starting:+.2f} points left")
        if starting > args.budget:
            print("UTILIZATION FAIL")
            sys.exit(1)
    elif abs(starting - TARGET_PERCENT) >= 0.5:
        print("UTILIZATION FAIL")
        sys.exit(1)
    print("UTILIZATION PASS")


if __name__ == "__main__":
    main()
