#!/usr/bin/env python3
"""Distance of the scripted FFT registers from their sites."""

import argparse
import csv
import math
import os
import re
import sys

LIMIT_UM = 5.0


def fail(message):
    print(f"check_bitslice: {message}")
    print("CHECK_BITSLICE FAIL")
    sys.exit(1)


# Read placed locations from the COMPONENTS section
def read_locations(path):
    units = None
    locations = {}
    statement = ""
    inside = False
    count = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["COMPONENTS"]:
                    inside = True
                    count = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*);\s*$", statement)
            if not match:
                fail(f"unparsed component: {statement.strip()[:120]}")
            name, cell, rest = match.groups()
            place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
            locations[name.replace("\\", "")] = (int(place.group(2)), int(place.group(3))) if place else None
            statement = ""
    if units is None or count is None:
        fail(f"{path} has no UNITS or COMPONENTS section")
    if len(locations) != count:
        fail(f"{path} declares {count} components and lists {len(locations)}")
    return units, locations


def main():
    parser = argparse.ArgumentParser(description="Distance of the scripted FFT registers from their sites")
    parser.add_argument("def_file")
    parser.add_argument("--sites", default="build/flow/fft_sites.csv")
    args = parser.parse_args()

    # Read the layout and the sites
    print(f"check_bitslice: layout {args.def_file}, sites {args.sites}")
    for path in (args.def_file, args.sites):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    units, locations = read_locations(args.def_file)
    print(f"check_bitslice: {len(locations)} components, {units:.0f} units per um")
    with open(args.sites) as file:
        rows = list(csv.reader(file))
    if not rows or rows[0] != ["instance", "x_um", "y_um"]:
        fail(f"{args.sites} does not start with instance,x_um,y_um")
    sites = []
    for row in rows[1:]:
        try:
            sites.append((row[0], float(row[1]), float(row[2])))
        except (IndexError, ValueError):
            fail(f"unparsed site line: {','.join(row)}")
    if not sites:
        fail("no scripted register in the site list")
    print(f"check_bitslice: {len(sites)} scripted registers")

    # Measure each register against its site
    missing = []
    far = []
    worst = (-1.0, "")
    for name, x, y in sites:
        location = locations.get(name.replace("\\", ""))
        if location is None:
            missing.append(name)
            continue
        distance = math.hypot(location[0] / units - x, location[1] / units - y)
        if distance > worst[0]:
            worst = (distance, name)
        if distance > LIMIT_UM:
            far.append((distance, name))
    for name in missing[:5]:
        print(f"check_bitslice: {name} is missing or unplaced")
    for distance, name in sorted(far, reverse=True)[:5]:
        print(f"check_bitslice: {name} is {distance:.3f} um from its site")
    if worst[1]:
        print(f"check_bitslice: worst distance {worst[0]:.3f} um ({worst[1]})")
    print(f"check_bitslice: {len(sites) - len(missing) - len(far)} of {len(sites)} within {LIMIT_UM:.0f} um, "
          f"{len(far)} farther, {len(missing)} missing")
    if missing or far:
        print("CHECK_BITSLICE FAIL")
        sys.exit(1)
    print("CHECK_BITSLICE PASS")


if __name__ == "__main__":
    main()
