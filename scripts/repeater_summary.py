#!/usr/bin/env python3
"""Buffers and inverters of a routed layout by origin, with their area and power"""

import argparse
import csv
import re
import sys
from collections import defaultdict

# Origin by instance name, first match wins; synthesized cells keep names of the form _NNN_
ORIGINS = (
    ("slew and load repair", r"^load_slew\d+$"),
    ("fanout repair", r"^fanout\d+$"),
    ("long wire repair", r"^wire\d+$"),
    ("setup repair", r"^(rebuffer|remap|split)\d+$"),
    ("hold repair", r"^hold\d+$"),
    ("port buffers", r"^(input|output)\d+$"),
    ("clock tree", r"^(clkbuf_|memory_clock_buffer_)"),
    ("reset tree", r"^reset_tree_buffer_"),
    ("scan_en tree", r"^scan_enable_(buffer_|input$)"),
    ("scan_mode buffer", r"^scan_mode_input"),
    ("spare flop outputs", r"^scan_output_spare_"),
    ("spare island cells", r"^spare_\d+_"),
    ("synthesis", r"^_\d+_$"),
)
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate)")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            sys.exit(f"repeaters: no LEF {path}: {error.strerror}")
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", body)
            if size:
                sizes[name] = float(size.group(1)) * float(size.group(2))
    if not sizes:
        sys.exit("repeaters: the LEFs give no cell sizes")
    return sizes


def read_components(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"repeaters: no DEF {path}: {error.strerror}")
    match = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        sys.exit(f"repeaters: {path} has no COMPONENTS section")
    components = [(name.replace("\\", ""), master) for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", match.group(2), re.M)]
    if len(components) != int(match.group(1)):
        sys.exit(f"repeaters: {path} lists {len(components)} components, not {match.group(1)}")
    return components


def read_power(path):
    power = {}
    try:
        stream = open(path, newline="")
    except OSError as error:
        sys.exit(f"repeaters: no power table {path}: {error.strerror}")
    with stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if not reader.fieldnames or "instance" not in reader.fieldnames or "total_w" not in reader.fieldnames:
            sys.exit(f"repeaters: {path} lacks the columns instance and total_w")
        for line, row in enumerate(reader, start=2):
            try:
                power[row["instance"].replace("\\", "")] = float(row["total_w"])
            except (TypeError, ValueError):
                sys.exit(f"repeaters: {path} line {line} is unparsed")
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--power", required=True, help="instances.tsv of a sign-off power check on the same layout")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    components = read_components(args.def_file)
    power = read_power(args.power)

    totals = defaultdict(lambda: [0, 0.0, 0.0])
    missing = 0
    for name, master in components:
        if not REPEATER.match(master):
            continue
        origin = next((origin for origin, pattern in ORIGINS if re.search(pattern, name)), "other")
        if master not in sizes:
            sys.exit(f"repeaters: no size for {master} of {name}")
        if name not in power:
            missing += 1
            continue
        entry = totals[origin]
        entry[0] += 1
        entry[1] += sizes[master]
        entry[2] += power[name]
    if missing:
        sys.exit(f"repeaters: {missing} buffers or inverters of the DEF have no row in {args.power}")

    print(f"repeaters: {args.def_file}")
    print(f"{'origin':22s} {'cells':>6s} {'area (um2)':>11s} {'power (mW)':>11s}")
    for origin in [origin for origin, _ in ORIGINS] + ["other"]:
        if origin in totals:
            cells, area, watts = totals[origin]
            print(f"{origin:22s} {cells:6d} {area:11.1f} {watts * 1e3:11.3f}")
    cells = sum(entry[0] for entry in totals.values())
    area = sum(entry[1] for entry in totals.values())
    watts = sum(entry[2] for entry in totals.values())
    print(f"{'all':22s} {cells:6d} {area:11.1f} {watts * 1e3:11.3f}")


if __name__ == "__main__":
    main()
