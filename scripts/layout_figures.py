#!/usr/bin/env python3
"""Cell and buffer figures of a routed layout, and the FFT's inter-stage hops."""

import argparse
import csv
import math
import re
import sys
from collections import defaultdict

SLICE = re.compile(r"u_fft\.u_stage(\d+)\.(pipe_q|delay_q|mux_q|active\.ring\.line_gate|active\.hop\.input_q)((?:\[\d+\])*)")


def fail(message):
    print(f"layout_figures: {message}")
    sys.exit(1)


# Read cell sizes and classes from the LEF files
def read_lef(files):
    sizes = {}
    for name in files:
        text = open(name).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            kind = re.search(r"CLASS (\w+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)) * float(size.group(2)), kind.group(1) if kind else "")
    return sizes


# Count the components by kind
def read_def(name, sizes):
    counts = defaultdict(int)
    area = defaultdict(float)
    units = 1000.0
    section = None
    with open(name) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "COMPONENTS" and len(words) > 1:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                master = words[2]
                if master not in sizes:
                    fail(f"no LEF gives {master}")
                cell_area, kind = sizes[master]
                if kind == "BLOCK":
                    group = "macro"
                elif re.match(r"sg13g2_(fill|decap)", master):
                    group = "filler"
                elif master.startswith("sg13g2_antenna"):
                    group = "antenna"
                elif re.match(r"sg13g2_buf_", master):
                    group = "buffer"
                elif re.match(r"sg13g2_inv_", master):
                    group = "inverter"
                else:
                    group = "logic"
                counts[group] += 1
                area[group] += cell_area
    return counts, area


# Measure each stage's output register to the next stage's first column
def hops(sites):
    columns = defaultdict(list)
    with open(sites) as stream:
        for row in csv.DictReader(stream):
            match = SLICE.match(row["instance"].replace("\\", ""))
            if not match:
                fail(f"unparsed site {row['instance']}")
            stage, kind, indexes = int(match.group(1)), match.group(2), re.findall(r"\d+", match.group(3))
            if kind == "delay_q":
                key = f"delay_q{indexes[0]}"
            elif kind == "active.ring.line_gate":
                key = "line"
            else:
                key = kind
            columns[(stage, key)].append((float(row["x_um"]), float(row["y_um"])))
    centre = {key: (sum(p[0] for p in pts) / len(pts), sum(p[1] for p in pts) / len(pts)) for key, pts in columns.items()}
    stages = sorted({stage for stage, _ in centre})
    result = []
    for stage, following in zip(stages, stages[1:]):
        out = centre.get((stage, "pipe_q"), centre.get((stage, "mux_q")))
        into = centre.get((following, "active.hop.input_q"), centre.get((following, "delay_q0"),
                          centre.get((following, "pipe_q"), centre.get((following, "mux_q")))))
        if out is None or into is None:
            fail(f"no column found between stages {stage} and {following}")
        result.append((stage, following, math.dist(out, into)))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--sites", help="the bit-slice sites of the layout")
    args = parser.parse_args()

    sizes = read_lef(args.lef)
    counts, area = read_def(args.def_file, sizes)
    print(f"layout_figures: {args.def_file}")
    for group in ("logic", "buffer", "inverter", "antenna", "filler", "macro"):
        print(f"{group:9s} {counts[group]:7d} cells {area[group]:12.0f} um2")
    standard = sum(area[group] for group in ("logic", "buffer", "inverter", "antenna"))
    print(f"standard cells without fill {sum(counts[g] for g in ('logic', 'buffer', 'inverter', 'antenna'))} cells {standard:.0f} um2")
    print(f"buffers and inverters {counts['buffer'] + counts['inverter']}")
    if args.sites:
        for stage, following, distance in hops(args.sites):
            print(f"hop {stage}->{following} {distance:7.1f} um")


if __name__ == "__main__":
    main()
