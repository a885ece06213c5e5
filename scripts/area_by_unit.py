#!/usr/bin/env python3
"""Cell area by unit of synthesized netlists."""

import argparse
import collections
import re
import sys

from unit_picture import UNITS as UNIT_COLOURS, assign_logic, read_masters

UNITS = [name for name, _ in UNIT_COLOURS]


def fail(message):
    print(f"area_by_unit: {message}")
    print("AREA_BY_UNIT FAIL")
    sys.exit(1)


# Read the cell instances and their nets from a flat netlist
def read_netlist(path):
    with open(path) as file:
        text = file.read()
    modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, not one flat top")
    cells = {}
    nets = collections.defaultdict(list)
    pattern = re.compile(r"^\s*(\w+)\s+((?:\\\S+)|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        name = name.lstrip("\\")
        cells[name] = master
        for net in re.findall(r"\.\w+\s*\(\s*((?:\\\S+\s)|[^()\s]+)\s*\)", body):
            nets[net.strip()].append(name)
    if not cells:
        fail(f"no cell instances in {path}")
    return cells, list(nets.values())


# Sum cells, registers and area by unit for one netlist
def tally(path, masters):
    cells, nets = read_netlist(path)
    unit_of = {}
    unnamed = set()
    for name, master in cells.items():
        if master not in masters or masters[master]["size"] is None:
            fail(f"no LEF size for {master} of {name}")
        if masters[master]["class"].startswith("BLOCK"):
            continue
        if name.startswith("u_"):
            unit = name.split(".", 1)[0][2:]
            if unit not in UNITS:
                fail(f"{name} belongs to {unit}, which is not a unit")
            unit_of[name] = unit
        else:
            unnamed.add(name)
    assign_logic(unit_of, unnamed, nets)
    rows = {unit: [0, 0, 0.0] for unit in UNITS + ["none"]}
    for name, master in cells.items():
        if masters[master]["class"].startswith("BLOCK"):
            continue
        row = rows[unit_of.get(name, "none")]
        row[0] += 1
        row[1] += int(master.startswith("sg13g2_dfr") or master.startswith("sg13g2_sdfr"))
        width, height = masters[master]["size"]
        row[2] += width * height
    print(f"area_by_unit: {path}: {len(cells)} instances, {len(unnamed) - sum(1 for c in unnamed if c in unit_of)} "
          f"unnamed cells left without a unit")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", default=[], help="LEF with cell sizes, repeated")
    parser.add_argument("before", help="netlist to compare against")
    parser.add_argument("after", help="netlist to compare")
    args = parser.parse_args()
    masters = read_masters(args.lef)
    if not masters:
        fail("no cell sizes read")
    before = tally(args.before, masters)
    after = tally(args.after, masters)

    # Print the table, units in data-flow order
    print(f"{'unit':<12}{'cells':>9}{'':>9}{'flops':>8}{'':>8}{'area um2':>12}{'':>12}{'added':>10}")
    print(f"{'':<12}{'before':>9}{'after':>9}{'before':>8}{'after':>8}{'before':>12}{'after':>12}{'um2':>10}")
    totals = [0, 0, 0, 0, 0.0, 0.0]
    for unit in UNITS + ["none"]:
        old, new = before[unit], after[unit]
        print(f"{unit:<12}{old[0]:>9,}{new[0]:>9,}{old[1]:>8,}{new[1]:>8,}{old[2]:>12,.0f}{new[2]:>12,.0f}"
              f"{new[2] - old[2]:>+10,.0f}")
        for index, value in enumerate((old[0], new[0], old[1], new[1], old[2], new[2])):
            totals[index] += value
    print(f"{'total':<12}{totals[0]:>9,}{totals[1]:>9,}{totals[2]:>8,}{totals[3]:>8,}{totals[4]:>12,.0f}"
          f"{totals[5]:>12,.0f}{totals[5] - totals[4]:>+10,.0f}")
    print("AREA_BY_UNIT PASS")


if __name__ == "__main__":
    main()
