#!/usr/bin/env python3
"""Nets over the transition limit by driver and wire length"""

import argparse
import csv
import re
import sys
from collections import defaultdict

KINDS = ("register output", "logic gate", "buffer or inverter", "memory output")
LENGTHS = (("under 300 um", 300.0), ("300 to 600 um", 600.0), ("over 600 um", float("inf")))
COLUMNS = ("net", "class", "slow_ns", "cell", "fanout", "length_um")


def driver_kind(row):
    if row["class"] != "other data":
        return row["class"]
    cell = row["cell"]
    if re.match(r"sg13g2_s?dfrbp", cell):
        return "register output"
    if re.match(r"sg13g2_(buf|inv)_", cell):
        return "buffer or inverter"
    if cell.startswith("RM_"):
        return "memory output"
    return "logic gate"


def length_band(length):
    for name, bound in LENGTHS:
        if length < bound:
            return name
    raise ValueError(length)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="over_limit.csv of a transition report")
    args = parser.parse_args()

    try:
        stream = open(args.table, newline="")
    except OSError as error:
        sys.exit(f"over limit: no table {args.table}: {error.strerror}")
    with stream:
        reader = csv.DictReader(stream)
        missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            sys.exit(f"over limit: {args.table} lacks the columns {', '.join(missing)}")
        groups = defaultdict(list)
        rows = 0
        for line, row in enumerate(reader, start=2):
            try:
                slew = float(row["slow_ns"])
                length = float(row["length_um"])
                int(row["fanout"])
            except (TypeError, ValueError):
                sys.exit(f"over limit: {args.table} line {line} is unparsed")
            groups[(driver_kind(row), length_band(length))].append((slew, row["net"], row["cell"], length))
            rows += 1

    print(f"over limit: {rows} nets in {args.table}")
    print(f"{'driver':20s} {'wire':14s} {'nets':>5s}  {'worst (ns)':>10s}  worst net")
    order = list(KINDS) + sorted({kind for kind, _ in groups} - set(KINDS))
    for kind in order:
        for band, _ in LENGTHS:
            entries = groups.get((kind, band))
            if not entries:
                continue
            slew, net, cell, length = max(entries)
            print(f"{kind:20s} {band:14s} {len(entries):5d}  {slew:10.3f}  {net} ({cell}, {length:.0f} um)")
    drive_one = sum(1 for entries in groups.values() for entry in entries if entry[2].endswith("_1"))
    if rows:
        print(f"over limit: {drive_one} of {rows} drivers are of the smallest drive")


if __name__ == "__main__":
    main()
