#!/usr/bin/env python3
"""Supply capacitance of decap, fill and idle logic cells."""

import argparse
import csv
import os
import re
import shutil
import subprocess
import sys

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
KIT = os.path.join(PDK_ROOT, "ihp-sg13g2")
LIBERTY_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lib")

# Corners as the Liberty names them
# Words: corner, model section, supply (V), temperature (C), Liberty file.
CORNERS = [
    ("typ", "mos_tt", 1.20, 25, "sg13g2_stdcell_typ_1p20V_25C.lib"),
    ("slow", "mos_ss", 1.08, 125, "sg13g2_stdcell_slow_1p08V_125C.lib"),
    ("fast", "mos_ff", 1.32, -40, "sg13g2_stdcell_fast_1p32V_m40C.lib"),
]

# Cells and the input levels they are held at
# An input not named takes the state's default level. The flop is held with its reset released, so the latches keep
# whatever state the operating point finds.
LOGIC_STATES = {"inputs low": {"*": 0}, "inputs high": {"*": 1}}
FLOP_STATES = {"clock low": {"*": 0, "CLK": 0, "RESET_B": 1}, "clock high": {"*": 0, "CLK": 1, "RESET_B": 1}}
CELLS = [
    ("sg13g2_decap_4", "decap", {"": {}}),
    ("sg13g2_decap_8", "decap", {"": {}}),
    ("sg13g2_fill_8", "fill", {"": {}}),
    ("sg13g2_inv_1", "logic", LOGIC_STATES),
    ("sg13g2_nand2_1", "logic", LOGIC_STATES),
    ("sg13g2_a22oi_1", "logic", LOGIC_STATES),
    ("sg13g2_buf_4", "logic", LOGIC_STATES),
    ("sg13g2_sdfrbpq_1", "logic", FLOP_STATES),
]
FREQUENCIES = (1e6, 144e6)


def fail(message):
    print(f"decap_capacitance: {message}")
    print("DECAP_CAPACITANCE FAIL")
    sys.exit(1)


# Read the subcircuits of the kit's CDL
def read_cdl(path, names):
    if not os.path.isfile(path):
        fail(f"no CDL {path}")
    lines = []
    with open(path) as file:
        for line in file:
            line = line.rstrip("\n")
            if line.startswith("+") and lines:
                lines[-1] += " " + line[1:]
            else:
                lines.append(line)
    found = {}
    current = None
    for line in lines:
        words = line.split()
        if words[:1] and words[0].upper() == ".SUBCKT" and words[1] in names:
            current = {"pins": words[2:], "directions": {}, "body": []}
            found[words[1]] = current
        elif current is None:
            continue
        elif words[:1] and words[0].upper() == ".ENDS":
            current = None
        elif line.startswith("*.PININFO"):
            for item in words[1:]:
                pin, direction = item.split(":")
                current["directions"][pin] = direction
        elif line.startswith("*") or not words:
            continue
        elif words[0][0] in "Mm":
            # The kit's transistors are subcircuits in the ngspice models, so they take an X prefix
            current["body"].append("X" + line)
        else:
            fail(f"unexpected CDL line in a cell: {line}")
    missing = [name for name in names if name not in found]
    if missing:
        fail(f"cells not in {path}: {', '.join(missing)}")
    return found


# Read cell sizes from the kit's LEF
def read_sizes(path):
    if not os.path.isfile(path):
        fail(f"no LEF {path}")
    sizes = {}
    macro = None
    with open(path) as file:
        for line in file:
            words = line.replace(";", " ").split()
            if len(words) == 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return sizes


# Read cell_leakage_power and the leakage unit of one Liberty file
def read_leakage(path, names):
    if not os.path.isfile(path):
        fail(f"no Liberty {path}")
    with open(path) as file:
        text = file.read()
    unit = re.search(r'leakage_power_unit\s*:\s*"?(\d+)\s*(pW|nW|uW|mW)"?', text)
    if not unit:
        fail(f"no leakage_power_unit in {path}")
    scale = int(unit.group(1)) * {"pW": 1.0, "nW": 1e3, "uW": 1e6, "mW": 1e9}[unit.group(2)]
    leakage = {}
    for name in names:
        pattern = (r"\bcell\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)\s*\{(.*?)"
                   r"\bcell_leakage_power\s*:\s*([-\d.eE+]+)")
        match = re.search(pattern, text, re.S)
        if not match or re.search(r"\bcell\s*\(", match.group(1)):
            fail(f"no cell_leakage_power for {name} in {path}")
        leakage[name] = float(match.group(2)) * scale
    return leakage


# Write the deck of one cell, state and corner
def write_deck(path, cell, subcircuit, levels, corner):
    name, section, supply, temperature, _ = corner
    connections = []
    for pin in subcircuit["pins"]:
        direction = subcircuit["directions"].get(pin)
        if pin == "VDD":
            connections.append("vdd")
        elif pin == "VSS":
            connections.append("0")
        elif direction == "I":
            level = levels.get(pin, levels.get("*"))
            connections.append("vdd" if level else "0")
        elif direction == "O":
            connections.append(f"out_{pin.lower()}")
        else:
            fail(f"{cell} pin {pin} has no direction in the CDL")
    outputs = [node for node in connections if node.startswith("out_")]
    with open(path, "w") as deck:
        deck.write(f"{cell} supply capacitance at the {name} corner\n")
        deck.write(f".lib cornerMOSlv.lib {section}\n")
        deck.write(f".subckt {cell} {' '.join(subcircuit['pins'])}\n")
        deck.write("\n".join(subcircuit["body"]) + "\n.ends\n")
        deck.write(f".temp {temperature}\n")
        deck.write(f"VS vdd 0 DC {supply} AC 1\n")
        deck.write(f"X1 {' '.join(connections)} {cell}\n")
        deck.write(".control\nop\nlet supply_current = -i(VS)\nprint supply_current\n")
        for node in outputs:
            deck.write(f"print v({node})\n")
        for frequency in FREQUENCIES:
            deck.write(f"ac lin 1 {frequency:g} {frequency:g}\n")
            deck.write(f"let cap_{frequency:.0f} = imag(-i(VS)) / (2 * pi * {frequency:g})\n")
            deck.write(f"print cap_{frequency:.0f}\n")
        deck.write(".endc\n.end\n")
    return outputs


# Run one deck and read the printed values
def simulate(folder, deck, environment):
    try:
        result = subprocess.run(["ngspice", "-b", deck], cwd=folder, env=environment, capture_output=True, text=True,
                                timeout=300)
    except FileNotFoundError:
        fail("ngspice is not on PATH")
    except subprocess.TimeoutExpired:
        fail(f"ngspice timed out on {deck}")
    log = result.stdout + result.stderr
    with open(os.path.join(folder, deck.replace(".sp", ".log")), "w") as file:
        file.write(log)
    if result.returncode != 0 or re.search(r"^\s*Error\b|fatal", log, re.M | re.I):
        fail(f"ngspice failed on {folder}/{deck} (exit {result.returncode}); see its .log")
    values = {}
    for match in re.finditer(r"^(\S+) = ([-+\d.eE]+)\s*$", log, re.M):
        values[match.group(1)] = float(match.group(2))
    return values


def main():
    parser = argparse.ArgumentParser(description="Small-signal capacitance between VDD and VSS of single cells")
    parser.add_argument("--work", default="build/decap/spice", help="folder for the decks, outside the repository")
    parser.add_argument("--csv", default="build/decap/capacitance.csv", help="table written for the droop estimate")
    parser.add_argument("--corners", default="typ,slow,fast", help="corners to simulate, by name")
    args = parser.parse_args()

    corners = [corner for corner in CORNERS if corner[0] in args.corners.split(",")]
    if not corners:
        fail(f"no known corner in {args.corners}")
    names = [cell for cell, _, _ in CELLS]
    cdl = os.path.join(KIT, "libs.ref", "sg13g2_stdcell", "cdl", "sg13g2_stdcell.cdl")
    lef = os.path.join(KIT, "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")
    spiceinit = os.path.join(KIT, "libs.tech", "ngspice", ".spiceinit")
    if not os.path.isfile(spiceinit):
        fail(f"no {spiceinit}")
    subcircuits = read_cdl(cdl, names)
    sizes = read_sizes(lef)
    for name in names:
        if name not in sizes:
            fail(f"no LEF size for {name}")
    print(f"decap_capacitance: cells from {cdl}, sizes from {lef}")

    # Read the Liberty leakage of every cell at each corner
    leakage = {}
    for corner in corners:
        path = os.path.join(LIBERTY_DIR, corner[4])
        leakage[corner[0]] = read_leakage(path, names)
        print(f"decap_capacitance: leakage from {path}")

    # Simulate every cell, state and corner
    environment = dict(os.environ, PDK_ROOT=PDK_ROOT, PDK="ihp-sg13g2")
    rows = []
    for corner in corners:
        folder = os.path.join(args.work, corner[0])
        os.makedirs(folder, exist_ok=True)
        shutil.copy(spiceinit, os.path.join(folder, ".spiceinit"))
        for cell, kind, states in CELLS:
            for state, levels in states.items():
                deck = f"{cell}{'_' + state.replace(' ', '_') if state else ''}.sp"
                outputs = write_deck(os.path.join(folder, deck), cell, subcircuits[cell], levels, corner)
                values = simulate(folder, deck, environment)
                needed = ["supply_current"] + [f"cap_{frequency:.0f}" for frequency in FREQUENCIES]
                needed += [f"v({node})" for node in outputs]
                missing = [name for name in needed if name not in values]
                if missing:
                    fail(f"{folder}/{deck} printed no {', '.join(missing)}")

                # Check that every output settled at a rail, so the cell is idle
                supply = corner[2]
                for node in outputs:
                    level = values[f"v({node})"]
                    if min(abs(level), abs(level - supply)) > 0.05 * supply:
                        fail(f"{cell} {state} at {corner[0]}: output {node} at {level:.3f} V, not at a rail")

                low, high = (values[f"cap_{frequency:.0f}"] * 1e15 + 0.0 for frequency in FREQUENCIES)
                if abs(high - low) > 0.02 * max(abs(low), 1e-3):
                    fail(f"{cell} {state} at {corner[0]}: {low:.3f} fF at 1 MHz but {high:.3f} fF at 144 MHz")
                width, height = sizes[cell]
                rows.append({
                    "cell": cell, "kind": kind, "state": state, "corner": corner[0], "supply_v": supply,
                    "temperature_c": corner[3], "area_um2": round(width * height, 4), "cap_ff": round(low, 4) + 0.0,
                    "cap_ff_per_um2": round(low / (width * height), 5) + 0.0,
                    "simulated_standby_pw": round(values["supply_current"] * supply * 1e12, 2) + 0.0,
                    "liberty_leakage_pw": round(leakage[corner[0]][cell], 3),
                })
                print(f"decap_capacitance: {corner[0]:<5}{cell:<18}{state:<12}{low:9.3f} fF")

    # Check the fill and decap figures
    for row in rows:
        if row["kind"] == "fill" and abs(row["cap_ff"]) > 0.01:
            fail(f"{row['cell']} shows {row['cap_ff']} fF, but a fill cell holds no device")
        if row["kind"] == "decap" and row["cap_ff"] <= 0.0:
            fail(f"{row['cell']} shows no capacitance at {row['corner']}")

    # Print the table
    print()
    print(f"{'cell':<18}{'state':<12}{'area um2':>9}" + "".join(f"{corner[0] + ' fF':>10}" for corner in corners)
          + f"{'fF/um2':>8}" + "".join(f"{corner[0] + ' pW':>11}" for corner in corners))
    for cell, _, states in CELLS:
        for state in states:
            found = {row["corner"]: row for row in rows if row["cell"] == cell and row["state"] == state}
            first = found[corners[0][0]]
            print(f"{cell:<18}{state:<12}{first['area_um2']:>9.2f}"
                  + "".join(f"{found[corner[0]]['cap_ff']:>10.2f}" for corner in corners)
                  + f"{first['cap_ff_per_um2']:>8.3f}"
                  + "".join(f"{found[corner[0]]['liberty_leakage_pw']:>11.1f}" for corner in corners))
    print("Capacitance is the small-signal figure at 1 MHz (144 MHz agrees within 2%) with the corner's supply, "
          "models and temperature. Leakage is the Liberty's cell_leakage_power.")

    # Compare the simulated standby power of the decap cells with the Liberty
    for row in rows:
        if row["kind"] == "decap":
            print(f"decap_capacitance: {row['cell']} at {row['corner']}: {row['simulated_standby_pw']:.1f} pW "
                  f"simulated, {row['liberty_leakage_pw']:.1f} pW in the Liberty")

    # Take the idle logic as the lowest figure per area of any logic cell and state
    for corner in corners:
        logic = [row for row in rows if row["kind"] == "logic" and row["corner"] == corner[0]]
        lowest = min(logic, key=lambda row: row["cap_ff_per_um2"])
        print(f"decap_capacitance: idle logic at {corner[0]}: {lowest['cap_ff_per_um2']:.3f} fF/um2, the lowest of "
              f"{len(logic)} ({lowest['cell']}, {lowest['state']})")

    os.makedirs(os.path.dirname(os.path.abspath(args.csv)), exist_ok=True)
    with open(args.csv, "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)
    print(f"decap_capacitance: wrote {args.csv}")
    print("DECAP_CAPACITANCE PASS")


if __name__ == "__main__":
    main()
