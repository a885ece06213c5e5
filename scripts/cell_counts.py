#!/usr/bin/env python3
"""Cell counts of synthesized netlists."""

import os
import re
import sys

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")


def cell_sizes():
    sizes = {}
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    sram = os.path.join(kit, "sg13g2_sram", "lef")
    lefs += [os.path.join(sram, name) for name in sorted(os.listdir(sram))]
    for lef in lefs:
        macro = None
        with open(lef) as file:
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
                    macro = None
    return sizes


def count(netlist, sizes):
    cells = {}
    pattern = re.compile(r"^\s*((?:sg13g2|RM_IHPSG13)_\w+)\s+\S+\s*\(")
    with open(netlist) as file:
        for line in file:
            match = pattern.match(line)
            if match:
                cells[match.group(1)] = cells.get(match.group(1), 0) + 1
    if not cells:
        raise SystemExit(f"cell_counts: no cells found in {netlist}")
    groups = {"buffers": 0, "ties": 0, "macros": 0, "flops": 0, "clock_gates": 0}
    area = 0.0
    for name, number in cells.items():
        if name not in sizes:
            raise SystemExit(f"cell_counts: no size for {name}")
        area += number * sizes[name]
        if name.startswith("sg13g2_buf_"):
            groups["buffers"] += number
        elif name in ("sg13g2_tiehi", "sg13g2_tielo"):
            groups["ties"] += number
        elif name.startswith("RM_IHPSG13"):
            groups["macros"] += number
        elif re.match(r"sg13g2_s?df", name):
            groups["flops"] += number
        elif name in ("sg13g2_slgcp_1", "sg13g2_lgcp_1"):
            groups["clock_gates"] += number
    total = sum(cells.values())
    logic = total - groups["buffers"] - groups["ties"] - groups["macros"]
    return total, logic, groups, area


# Report one row per netlist, named by its folder (the record length's log2)
sizes = cell_sizes()
print("points_log2,points,cells,logic_cells,buffers,ties,flops,clock_gates,macros,area_um2")
for netlist in sys.argv[1:]:
    points_log2 = int(os.path.basename(os.path.dirname(os.path.abspath(netlist))))
    total, logic, groups, area = count(netlist, sizes)
    print(f"{points_log2},{2 ** points_log2},{total},{logic},{groups['buffers']},{groups['ties']},"
          f"{groups['flops']},{groups['clock_gates']},{groups['macros']},{area:.0f}")
    sys.stdout.flush()
