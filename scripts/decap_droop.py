#!/usr/bin/env python3
"""Local supply droop of a routed layout."""

import argparse
import csv
import math
import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")


def fail(message):
    name = os.path.splitext(os.path.basename(sys.argv[0]))[0]
    print(f"{name}: {message}")
    print(f"{name.upper()} FAIL")
    sys.exit(1)


def default_lefs():
    lefs = [os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    folder = os.path.join(KIT, "sg13g2_sram", "lef")
    if os.path.isdir(folder):
        lefs += [os.path.join(folder, name) for name in sorted(os.listdir(folder)) if name.endswith(".lef")]
    return lefs


# Read cell sizes and classes
def read_masters(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no LEF {path}")
        name = None
        with open(path) as file:
            for line in file:
                words = line.replace(";", " ").split()
                if len(words) == 2 and (words[0] == "MACRO" or (words[0] == "SITE" and name is None)):
                    name = words[1]
                    masters[name] = {"class": "", "size": None}
                elif name and words[:1] == ["CLASS"] and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(words[1:])
                elif name and words[:1] == ["SIZE"]:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return masters


# Read the rows and placed components of a DEF
def read_def(path):
    if not os.path.isfile(path):
        fail(f"no DEF {path}")
    units = None
    rows = []
    components = []
    declared = None
    statement = ""
    inside = False
    with open(path) as file:
        for line in file:
            words = line.split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["ROW"]:
                    rows.append(line.strip())
                elif words[:1] == ["COMPONENTS"]:
                    inside = True
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)"
                             r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
            if not match:
                fail(f"unplaced or unparsed component: {statement.strip()[:120]}")
            name, master, x, y, orientation = match.groups()
            components.append((name.replace("\\", ""), master, int(x), int(y), orientation))
            statement = ""
    if units is None or not rows or declared is None:
        fail(f"{path} has no UNITS, ROW or COMPONENTS section")
    if len(components) != declared:
        fail(f"{declared} components declared, {len(components)} read from {path}")
    return units, rows, components


# Read the per-instance power table of the sign-off's power check
def read_power(path):
    if not os.path.isfile(path):
        fail(f"no power table {path}")
    power = {}
    with open(path) as file:
        reader = csv.DictReader(file, delimiter="\t")
        needed = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            fail(f"{path} lacks the columns {', '.join(sorted(needed))}")
        for row in reader:
            try:
                power[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                                          float(row["leakage_w"]))
            except (TypeError, ValueError):
                fail(f"unparsed power row in {path}: {row}")
    if not power:
        fail(f"no instances in {path}")
    return power


# Read the per-cell capacitance of one corner
def read_capacitance(path, corner):
    if not os.path.isfile(path):
        fail(f"no capacitance table {path} (run scripts/decap_capacitance.py)")
    decap = {}
    idle = []
    with open(path) as file:
        for row in csv.DictReader(file):
            if row["corner"] != corner:
                continue
            if row["kind"] == "decap":
                decap[row["cell"]] = float(row["cap_ff"]) * 1e-15
            elif row["kind"] == "logic":
                idle.append((float(row["cap_ff_per_um2"]) * 1e-15, row["cell"], row["state"]))
    if not decap or not idle:
        fail(f"no decap or logic rows for the {corner} corner in {path}")
    return decap, min(idle)


# Turn DEF rows into (y, left, right, height) in database units
def read_rows(rows, masters, units):
    segments = []
    for row in rows:
        match = re.match(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0\b",
                         row)
        if not match or masters.get(match.group(1), {}).get("size") is None:
            fail(f"unparsed row or unknown site: {row}")
        site, x, y, count, step = match.groups()
        site_width, site_height = masters[site]["size"]
        segments.append((int(y), int(x), int(x) + (int(count) - 1) * int(step) + round(site_width * units),
                         round(site_height * units)))
    return segments


def spacer(master):
    return master.startswith("sg13g2_decap_") or master.startswith("sg13g2_fill_")


def chargeless(master):
    return spacer(master) or master.startswith("sg13g2_antenna")


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share / 100.0 * len(ordered)) - 1)]


def main():
    parser = argparse.ArgumentParser(description="Droop of each tile if its own capacitance supplies a cycle's charge")
    parser.add_argument("def_path", help="routed DEF")
    parser.add_argument("--power", required=True, help="instances.tsv of the sign-off's power check")
    parser.add_argument("--capacitance", default="build/decap/capacitance.csv", help="table of decap_capacitance.py")
    parser.add_argument("--corner", default="typ", help="corner of the capacitance, that of the power figures")
    parser.add_argument("--lef", action="append", help="LEF with cell sizes, repeated (default: the kit's)")
    parser.add_argument("--period", type=float, default=6.944, help="clock period in ns")
    parser.add_argument("--supply", type=float, default=1.2, help="supply of the power figures in V")
    parser.add_argument("--tile", type=float, default=50.0, help="tile side in um")
    parser.add_argument("--percentile", type=float, default=99.0)
    parser.add_argument("--targets", default="5,10", help="worst-tile droops in percent to size decap for")
    parser.add_argument("--size-cell", default="sg13g2_decap_8", help="decap cell the sizing counts in")
    parser.add_argument("--limit", type=float, help="fail if the worst tile droops more, in percent")
    parser.add_argument("--csv", default="build/decap/droop.csv", help="per-tile table")
    args = parser.parse_args()

    masters = read_masters(args.lef or default_lefs())
    units, rows, components = read_def(args.def_path)
    power = read_power(args.power)
    decap_cap, (idle_per_um2, idle_cell, idle_state) = read_capacitance(args.capacitance, args.corner)
    if args.size_cell not in decap_cap:
        fail(f"no capacitance for {args.size_cell}")
    print(f"decap_droop: {len(components)} components from {args.def_path}, {len(power)} rows from {args.power}")
    listed = ", ".join(f"{cell} {value * 1e15:.2f} fF" for cell, value in sorted(decap_cap.items()))
    print(f"decap_droop: decap {listed}; idle logic {idle_per_um2 * 1e15:.3f} fF/um2 ({idle_cell}, {idle_state}), "
          f"{args.corner} corner")

    # Match the layout with the power table
    # Decap, fill and antenna cells draw no switching charge, so the power table of another route of the same
    # placement may name other ones.
    names = {component[0] for component in components}
    missing = [name for name, master, *_ in components if name not in power and not chargeless(master)]
    extra = [name for name, (cell, *_) in power.items() if name not in names and not chargeless(cell)]
    if missing or extra:
        fail(f"{len(missing)} instances of the layout not in the power table (first {sorted(missing)[:3]}), "
             f"{len(extra)} of the table not in the layout (first {sorted(extra)[:3]})")

    # Lay the tiles over the box of the rows
    row_segments = read_rows(rows, masters, units)
    origin_x = min(segment[1] for segment in row_segments) / units
    origin_y = min(segment[0] for segment in row_segments) / units
    columns = math.ceil((max(segment[2] for segment in row_segments) / units - origin_x) / args.tile)
    lines = math.ceil((max(segment[0] + segment[3] for segment in row_segments) / units - origin_y) / args.tile)
    tiles = {}

    def tile_of(x, y):
        key = (min(int((x - origin_x) // args.tile), columns - 1), min(int((y - origin_y) // args.tile), lines - 1))
        if key not in tiles:
            tiles[key] = {"row_area": 0.0, "logic_area": 0.0, "decap_area": 0.0, "charge": 0.0, "decap": 0.0,
                          "idle": 0.0, "decaps": 0, "room": 0.0, "room_cells": 0}
        return tiles[key]

    # Clip the rows to the tiles
    for y, left, right, height in row_segments:
        bottom, top = y / units, (y + height) / units
        first = int((left / units - origin_x) // args.tile)
        for column in range(first, columns):
            x0 = origin_x + column * args.tile
            if x0 >= right / units:
                break
            for line in range(int((bottom - origin_y) // args.tile), lines):
                y0 = origin_y + line * args.tile
                overlap = max(0.0, min(right / units, x0 + args.tile) - max(left / units, x0)) * \
                    max(0.0, min(top, y0 + args.tile) - max(bottom, y0))
                if overlap > 0.0:
                    tile_of(x0, y0)["row_area"] += overlap

    # Sum the charge, decap and idle logic of each tile
    frequency = 1e9 / args.period
    macro_charge = 0.0
    counts = {"logic": 0, "decap": 0, "fill": 0, "macro": 0}
    occupied = {}
    for name, master, x, y, orientation in components:
        if master not in masters or masters[master]["size"] is None:
            fail(f"no LEF size for {master} ({name})")
        charge = 0.0
        if not spacer(master) and name in power:
            cell, internal, switching, _ = power[name]
            if cell != master:
                fail(f"{name} is {master} in the layout but {cell} in the power table")
            charge = (internal + switching) / (args.supply * frequency)
        width, height = masters[master]["size"]
        kind_class = masters[master]["class"]
        if kind_class.startswith("BLOCK"):
            counts["macro"] += 1
            macro_charge += charge
            continue
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        tile = tile_of(x / units + width / 2.0, y / units + height / 2.0)
        tile["charge"] += charge
        # Decap cells are spacers in the kit's LEF, so they are told apart by name
        if master.startswith("sg13g2_decap_"):
            if master not in decap_cap:
                fail(f"no capacitance for {master} ({name})")
            counts["decap"] += 1
            tile["decap"] += decap_cap[master]
            tile["decaps"] += 1
            tile["decap_area"] += width * height
        elif "SPACER" in kind_class or master.startswith("sg13g2_fill_"):
            counts["fill"] += 1
            continue
        else:
            counts["logic"] += 1
            tile["logic_area"] += width * height
            if "ANTENNA" not in kind_class:
                tile["idle"] += idle_per_um2 * width * height
        occupied.setdefault(y, []).append((x, x + round(width * units)))
    print(f"decap_droop: {counts['logic']} logic, {counts['decap']} decap, {counts['fill']} fill cells and "
          f"{counts['macro']} macros in {len(tiles)} tiles of {args.tile:g} um")

    # Pack the gaps of every row with decap, widest cell first
    # The fill cells count as gaps. Each packed cell is credited to the tile that holds its centre.
    packing = sorted(((round(masters[cell]["size"][0] * units), cell) for cell in decap_cap), reverse=True)
    row_ys = {segment[0] for segment in row_segments}
    stray = [y for y in occupied if y not in row_ys]
    if stray:
        fail(f"{len(stray)} cell rows at no ROW of the DEF (first y {stray[0]})")
    for y, left, right, height in row_segments:
        cursor = left
        for start, end in sorted(occupied.get(y, [])) + [(right, right)]:
            if end <= left or start > right:
                continue
            gap_end = min(start, right)
            for width, cell in packing:
                while cursor + width <= gap_end:
                    tile = tile_of((cursor + width / 2.0) / units, (y + height / 2.0) / units)
                    tile["room"] += decap_cap[cell]
                    tile["room_cells"] += 1
                    cursor += width
            cursor = max(cursor, end)

    # Work out each tile's droop, with and without the idle logic
    infinite = float("inf")

    def droop(charge, capacitance):
        if capacitance > 0.0:
            return 100.0 * charge / capacitance / args.supply
        return infinite if charge > 0.0 else 0.0

    for tile in tiles.values():
        tile["free_area"] = max(0.0, tile["row_area"] - tile["logic_area"] - tile["decap_area"])
        tile["droop"] = droop(tile["charge"], tile["decap"] + tile["idle"])
        tile["droop_decap"] = droop(tile["charge"], tile["decap"])
        tile["droop_full"] = droop(tile["charge"], tile["decap"] + tile["idle"] + tile["room"])
    drawing = [tile for tile in tiles.values() if tile["charge"] > 0.0]
    if not drawing:
        fail("no tile draws charge")
    total = {key: sum(tile[key] for tile in tiles.values())
             for key in ("charge", "decap", "idle", "row_area", "logic_area", "decap_area", "room", "room_cells")}
    total_free = total["row_area"] - total["logic_area"]
    cell_w, cell_h = masters[args.size_cell]["size"]
    cell_cap = decap_cap[args.size_cell]

    print(f"decap_droop: charge a cycle {total['charge'] * 1e12:.2f} pC in the standard cells, "
          f"{macro_charge * 1e12:.2f} pC in the macros (left out), at {args.supply:g} V and {frequency / 1e6:.2f} MHz")
    print(f"decap_droop: rows {total['row_area']:,.0f} um2, logic cells {total['logic_area']:,.0f} um2, free of logic "
          f"{total_free:,.0f} um2 ({100.0 * total_free / total['row_area']:.1f}% of the rows), decap "
          f"{total['decap_area']:,.0f} um2 ({100.0 * total['decap_area'] / total_free:.1f}% of the free area)")
    print(f"decap_droop: decap {total['decap'] * 1e12:.2f} pF in {counts['decap']} cells, idle logic "
          f"{total['idle'] * 1e12:.2f} pF; the gaps take {total['room_cells']:,} more decap cells, "
          f"{total['room'] * 1e12:.1f} pF")

    # Report the block, the percentile and the worst tile
    def droop_row(label, key, capacitance):
        values = [tile[key] for tile in drawing]
        return (f"{label:<44}{droop(total['charge'], capacitance):>10.2f}"
                f"{percentile(values, args.percentile):>12.2f}{max(values):>10.2f}")

    print()
    print(f"{'droop, % of supply':<44}{'block':>10}{f'tile p{args.percentile:g}':>12}{'worst':>10}")
    print(droop_row("decap and idle logic", "droop", total["decap"] + total["idle"]))
    print(droop_row("decap alone", "droop_decap", total["decap"]))
    print(droop_row("every gap filled with decap, and idle logic", "droop_full",
                    total["decap"] + total["idle"] + total["room"]))
    for target in (float(value) for value in args.targets.split(",") if value):
        above = [tile for tile in drawing if tile["droop"] > target]
        print(f"decap_droop: {len(above)} of {len(drawing)} tiles drawing charge droop more than {target:g}% with "
              f"their decap and idle logic")
    worst_key = max(tiles, key=lambda key: (tiles[key]["droop"], tiles[key]["charge"]))
    worst = tiles[worst_key]
    print(f"decap_droop: worst tile at ({origin_x + worst_key[0] * args.tile:.2f}, "
          f"{origin_y + worst_key[1] * args.tile:.2f}) um: {worst['charge'] * 1e12:.3f} pC, decap "
          f"{worst['decap'] * 1e12:.3f} pF, idle logic {worst['idle'] * 1e12:.3f} pF, room for "
          f"{worst['room'] * 1e12:.3f} pF")

    # Size the decap for each worst-tile target
    # Each tile needs the capacitance that holds its own droop to the target, less its idle logic. Where its gaps
    # cannot take that much, it gets what fits, and the tile stays above the target.
    targets = [float(value) for value in args.targets.split(",") if value]
    print()
    print(f"{'target':>7}{'needed pF':>11}{args.size_cell[7:] + ' cells':>14}{'area um2':>11}{'of free':>9}"
          f"{'tiles short':>13}{'fitted pF':>11}{'of free':>9}{f'p{args.percentile:g} %':>8}{'worst %':>9}"
          f"{'block pF':>10}")
    for target in targets:
        allowed = target / 100.0 * args.supply
        for tile in tiles.values():
            tile[f"need_{target:g}"] = max(0.0, tile["charge"] / allowed - tile["idle"])
            added = min(max(0.0, tile[f"need_{target:g}"] - tile["decap"]), tile["room"])
            tile[f"fitted_{target:g}"] = tile["decap"] + added
            tile[f"droop_{target:g}"] = droop(tile["charge"], tile["idle"] + tile["decap"] + added)
        needed = sum(tile[f"need_{target:g}"] for tile in tiles.values())
        fitted = sum(tile[f"fitted_{target:g}"] for tile in tiles.values())
        short = sum(1 for tile in tiles.values() if tile[f"need_{target:g}"] > tile["decap"] + tile["room"] + 1e-18)
        cells = math.ceil(needed / cell_cap)
        area = cells * cell_w * cell_h
        fitted_area = fitted / cell_cap * cell_w * cell_h
        values = [tile[f"droop_{target:g}"] for tile in drawing]
        block_need = max(0.0, total["charge"] / allowed - total["idle"])
        print(f"{target:>6g}%{needed * 1e12:>11.1f}{cells:>14,}{area:>11,.0f}{100.0 * area / total_free:>8.1f}%"
              f"{short:>13}{fitted * 1e12:>11.1f}{100.0 * fitted_area / total_free:>8.1f}%"
              f"{percentile(values, args.percentile):>8.2f}{max(values):>9.2f}{block_need * 1e12:>10.1f}")
    for target in targets:
        above = [tile for tile in drawing if tile["droop_full"] > target]
        print(f"decap_droop: with every gap filled, {len(above)} tiles drawing "
              f"{100.0 * sum(tile['charge'] for tile in above) / total['charge']:.1f}% of the charge stay above "
              f"{target:g}%")
    print("The droop assumes that each tile's own capacitance supplies the charge of a whole cycle. It ignores the "
          "grid's supply during the cycle, inductance, timing within the cycle and the neighbouring tiles, and it is "
          "not a dynamic drop analysis.")

    # Write the per-tile table
    os.makedirs(os.path.dirname(os.path.abspath(args.csv)), exist_ok=True)
    with open(args.csv, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["x_um", "y_um", "row_area_um2", "logic_area_um2", "free_area_um2", "charge_pc", "decap_cells",
                         "decap_pf", "idle_pf", "room_pf", "droop_percent", "droop_decap_percent", "droop_full_percent"]
                        + [f"decap_for_{target:g}_percent_pf" for target in targets])
        for (column, line), tile in sorted(tiles.items()):
            writer.writerow([f"{origin_x + column * args.tile:.2f}", f"{origin_y + line * args.tile:.2f}",
                             f"{tile['row_area']:.1f}", f"{tile['logic_area']:.1f}", f"{tile['free_area']:.1f}",
                             f"{tile['charge'] * 1e12:.4f}", tile["decaps"], f"{tile['decap'] * 1e12:.4f}",
                             f"{tile['idle'] * 1e12:.4f}", f"{tile['room'] * 1e12:.4f}", f"{tile['droop']:.3f}",
                             f"{tile['droop_decap']:.3f}", f"{tile['droop_full']:.3f}"]
                            + [f"{tile[f'need_{target:g}'] * 1e12:.4f}" for target in targets])
    print(f"decap_droop: wrote {args.csv}")

    if args.limit is not None:
        print(f"decap_droop: worst tile {worst['droop']:.2f}% against a limit of {args.limit:g}%")
        if worst["droop"] > args.limit:
            print("DECAP_DROOP FAIL")
            sys.exit(1)
        print("DECAP_DROOP PASS")


if __name__ == "__main__":
    main()
