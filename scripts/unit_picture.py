"""Layout picture by unit."""

import argparse
import collections
import csv
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

# Units of the top level in data-flow order
UNITS = [
    ("reset_sync", "#e41a1c"),
    ("config", "#984ea3"),
    ("tracker", "#ff8c1a"),
    ("resampler", "#4daf4a"),
    ("fft", "#9ecae1"),
    ("power", "#e6c619"),
    ("peak", "#a65628"),
    ("pair", "#f781bf"),
    ("report", "#1aa3a3"),
]
ROLES = {"delay256", "delay128", "window", "warp", "spectrum"}
OTHER_COLOUR = "#b4b4b4"
SPARE_COLOUR = "#000000"
MACRO_COLOUR = "#4d4d4d"
DIE_COLOUR = "#f4f4f0"
TEXT_COLOUR = "#1a1a1a"
LANE_FIRST = (8, 29, 88)
LANE_LAST = (80, 140, 235)

# The view draws text in its own font at a fixed size in pixels, doubled at this resolution
TEXT_RESOLUTION = 0.5
CHAR_PIXELS = (15.0, 22.0)

# Nets wider than this are clock, reset or enable trees and say nothing about where a cell belongs
NEIGHBOUR_PINS = 24

HIDDEN_CLASSES = {"CORE SPACER", "CORE ANTENNACELL", "CORE WELLTAP", "ENDCAP"}
SWAPPED = {"E", "W", "FE", "FW"}


def fail(message):
    print(f"unit_picture: {message}")
    print("UNIT_PICTURE FAIL")
    sys.exit(1)


# Read cell sizes and classes from the LEFs
def read_masters(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                    masters[name] = {"class": "", "size": None}
                elif name and words[:1] == ["CLASS"]:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[:1] == ["SIZE"]:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return masters


# Read the die, the placed cells and the cells on each net
def read_def(path):
    units = None
    die = None
    cells = {}
    nets = []
    section = None
    declared = {}
    statement = ""
    pins = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [float(word) / units for word in words if re.fullmatch(r"-?\d+", word)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[:1] in (["COMPONENTS"], ["NETS"]):
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            if section == "COMPONENTS":
                statement += " " + line.strip()
                if not statement.endswith(";"):
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                                 statement)
                if not match:
                    fail(f"component without a place: {statement.strip()[:120]}")
                statement = ""
                name, master, x, y, orient = match.groups()
                cells[name] = (master, float(x) / units, float(y) / units, orient)
            else:
                # Only the connections before the first option count, the routes follow them
                if words[:1] == ["-"]:
                    pins = []
                    nets.append(pins)
                    line = re.sub(r"^\s*-\s+\S+", "", line)
                if pins is None:
                    continue
                head = line.split("+", 1)[0].split(";", 1)[0]
                for instance, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    if instance != "PIN":
                        pins.append(instance)
                if "+" in line or ";" in line:
                    pins = None
    if units is None or die is None:
        fail(f"no UNITS or DIEAREA in {path}")
    if not cells or not nets:
        fail(f"no COMPONENTS or NETS in {path}")
    if len(cells) != declared["COMPONENTS"] or len(nets) != declared["NETS"]:
        fail(f"read {len(cells)} components and {len(nets)} nets, {path} declares "
             f"{declared['COMPONENTS']} and {declared['NETS']}")
    return die, cells, nets


# Give each unnamed logic cell the unit most of its neighbours belong to, spreading out from the named registers
def assign_logic(unit_of, unnamed, nets):
    nets = [net for net in nets if len(net) <= NEIGHBOUR_PINS and any(cell in unnamed for cell in net)]
    rounds = 0
    while True:
        votes = collections.defaultdict(collections.Counter)
        for net in nets:
            known = [unit_of[cell] for cell in net if cell in unit_of and unit_of[cell] != "spare"]
            if not known:
                continue
            for cell in net:
                if cell in unnamed and cell not in unit_of:
                    votes[cell].update(known)
        if not votes:
            return rounds
        for cell, count in votes.items():
            unit_of[cell] = max(sorted(count), key=count.get)
        rounds += 1


# Name the generator in a text chunk before the end of the PNG
def tag_png(path, keyword, value):
    with open(path, "rb") as file:
        data = file.read()
    body = keyword.encode() + b"\0" + value.encode()
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    end = data.rindex(b"IEND") - 4
    with open(path, "wb") as file:
        file.write(data[:end] + chunk + data[end:])


def colour_value(text):
    return int(text.lstrip("#"), 16)


def mix(first, last, fraction):
    return "#" + "".join(f"{round(a + (b - a) * fraction):02x}" for a, b in zip(first, last))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sites", required=True, help="FFT site list")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=1300)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = read_masters(args.lef)
    print(f"unit_picture: {len(masters)} masters from {len(args.lef)} LEFs")
    die, cells, nets = read_def(args.def_file)
    print(f"unit_picture: {len(cells)} cells and {len(nets)} nets in {args.def_file}")

    # Read the scripted FFT registers and their stages
    lane_stage = {}
    with open(args.sites) as file:
        for row in csv.DictReader(file):
            match = re.match(r"u_fft\.u_stage(\d+)\.(pipe_q|delay_q|mux_q|active\.ring\.line_gate|active\.hop\.input_q)", row["instance"])
            if not match:
                fail(f"site list names {row['instance']}, not a scripted FFT register")
            lane_stage[row["instance"]] = int(match.group(1))
    missing = [name for name in lane_stage if name not in cells]
    if missing:
        fail(f"{len(missing)} FFT registers of the site list are not placed, e.g. {missing[0]}")
    stages = sorted(set(lane_stage.values()))

    # Sort the cells into macros, unit cells, unnamed logic and the rest
    unit_names = [name for name, _ in UNITS]
    macros = {}
    unit_of = {}
    unnamed = set()
    hidden = 0
    for name, (master, x, y, orient) in cells.items():
        if master not in masters or masters[master]["size"] is None:
            fail(f"no LEF size for {master} of {name}")
        kind = masters[master]["class"]
        if kind in HIDDEN_CLASSES:
            hidden += 1
            continue
        if kind.startswith("BLOCK"):
            match = re.search(r"u_([a-z0-9]+)_ram\.u_macro$", name)
            if not match:
                fail(f"macro {name} ({master}) has no role name")
            macros[match.group(1)] = name
            continue
        if re.match(r"spare_\d+_", name):
            unit_of[name] = "spare"
        elif name.startswith("u_"):
            unit = name.split(".", 1)[0][2:]
            if unit not in unit_names:
                fail(f"{name} belongs to {unit}, which has no colour")
            unit_of[name] = unit
        elif re.fullmatch(r"_\d+_", name):
            unnamed.add(name)
    if set(macros) != ROLES:
        fail(f"macros found for {', '.join(sorted(macros))}, expected {', '.join(sorted(ROLES))}")
    spares = sum(1 for unit in unit_of.values() if unit == "spare")
    named = len(unit_of) - spares
    rounds = assign_logic(unit_of, unnamed, nets)
    left = sum(1 for name in unnamed if name not in unit_of)
    print(f"unit_picture: {named} cells named by unit, {len(unnamed) - left} unnamed logic cells given a unit "
          f"in {rounds} rounds, {left} left without, {spares} spare cells, {hidden} fill, decap and antenna cells hidden")
    print(f"unit_picture: macros {', '.join(f'{role} {macros[role]}' for role in sorted(macros))}")

    # Set the scale from the die width, and lay out the text in pixels
    die_left, die_bottom, die_right, die_top = die
    margin = 12.0
    um_per_pixel = (die_right - die_left + 2 * margin) / args.width
    char_width = CHAR_PIXELS[0] * um_per_pixel
    line_height = CHAR_PIXELS[1] * um_per_pixel

    # Make one layer for each colour, drawn in this order
    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("picture")
    colours = {}
    keys = ["die", "other"] + unit_names + [f"stage{stage}" for stage in stages] + ["spare", "macro", "plate", "label",
                                                                                     "text"]
    palette = dict(UNITS, die=DIE_COLOUR, other=OTHER_COLOUR, spare=SPARE_COLOUR, macro=MACRO_COLOUR, plate=DIE_COLOUR,
                   label="#ffffff", text=TEXT_COLOUR)
    for index, stage in enumerate(stages):
        palette[f"stage{stage}"] = mix(LANE_FIRST, LANE_LAST, index / max(1, len(stages) - 1))
    for number, key in enumerate(keys, 1):
        colours[key] = (layout.layer(number, 0), number, palette[key])

    def box(key, left, bottom, right, top_edge):
        top.shapes(colours[key][0]).insert(db.DBox(left, bottom, right, top_edge))

    def text(key, string, x, y, halign=db.HAlign.HAlignLeft):
        label = db.DText(string, db.DTrans(db.DVector(x, y)))
        label.halign = halign
        label.valign = db.VAlign.VAlignCenter
        top.shapes(colours[key][0]).insert(label)

    # Draw the die and its outline
    box("die", *die)
    frame = 2 * um_per_pixel
    for edges in ((die_left - frame, die_bottom - frame, die_right + frame, die_bottom),
                  (die_left - frame, die_top, die_right + frame, die_top + frame),
                  (die_left - frame, die_bottom, die_left, die_top),
                  (die_right, die_bottom, die_right + frame, die_top)):
        box("text", *edges)

    # Draw the standard cells by unit, the scripted FFT registers by stage
    lanes = collections.defaultdict(list)
    for name, (master, x, y, orient) in cells.items():
        kind = masters[master]["class"]
        if kind in HIDDEN_CLASSES or kind.startswith("BLOCK"):
            continue
        width, height = masters[master]["size"]
        if orient in SWAPPED:
            width, height = height, width
        if name in lane_stage:
            key = f"stage{lane_stage[name]}"
            lanes[lane_stage[name]].append((x, y, x + width, y + height))
        else:
            key = unit_of.get(name, "other")
        box(key, x, y, x + width, y + height)

    # Frame each spare island, which is too small to see by its cells alone
    islands = collections.defaultdict(list)
    for name, (master, x, y, orient) in cells.items():
        match = re.match(r"(spare_\d+)_", name)
        if match:
            width, height = masters[master]["size"]
            islands[match.group(1)].append((x, y, x + width, y + height))
    edge = 3 * um_per_pixel
    for boxes in islands.values():
        left, bottom = min(b[0] for b in boxes) - 2 * edge, min(b[1] for b in boxes) - 2 * edge
        right, top_edge = max(b[2] for b in boxes) + 2 * edge, max(b[3] for b in boxes) + 2 * edge
        for edges in ((left, bottom, right, bottom + edge), (left, top_edge - edge, right, top_edge),
                      (left, bottom, left + edge, top_edge), (right - edge, bottom, right, top_edge)):
            box("spare", *edges)
    if islands:
        print(f"unit_picture: {len(islands)} spare islands framed")

    # Draw the macros with their role names
    for role, name in sorted(macros.items()):
        master, x, y, orient = cells[name]
        width, height = masters[master]["size"]
        if orient in SWAPPED:
            width, height = height, width
        box("macro", x, y, x + width, y + height)
        text("label", role, x + width / 2, y + height / 2, db.HAlign.HAlignCenter)

    # Number the lanes of each stage on a plate beside their left end
    for stage, boxes in sorted(lanes.items()):
        right = min(b[0] for b in boxes) - 3 * um_per_pixel
        middle = (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2
        width = len(str(stage)) * char_width + 6 * um_per_pixel
        box("plate", right - width, middle - line_height / 2, right, middle + line_height / 2)
        text("text", str(stage), right - 3 * um_per_pixel, middle, db.HAlign.HAlignRight)

    # Draw the legend below the die, three entries a row
    entries = [(f"u_{unit}", unit) for unit in unit_names]
    entries += [("FFT lanes by stage", "lanes"), ("clock tree and buffers", "other"), ("memory macro", "macro")]
    if islands:
        entries.append(("spare island", "spare"))
    columns = 3
    column_width = (die_right - die_left) / columns
    row_height = 1.6 * line_height
    swatch = line_height
    legend_top = die_bottom - 0.8 * line_height
    for index, (label, key) in enumerate(entries):
        x = die_left + (index % columns) * column_width
        y = legend_top - (index // columns + 1) * row_height
        if key == "lanes":
            step = 2 * swatch / len(stages)
            for count, stage in enumerate(stages):
                box(f"stage{stage}", x + count * step, y, x + (count + 1) * step, y + swatch)
        else:
            box(key, x, y, x + 2 * swatch, y + swatch)
        text("text", label, x + 2 * swatch + char_width, y + swatch / 2)
    rows = (len(entries) + columns - 1) // columns
    caption = legend_top - rows * row_height - 1.2 * line_height
    design = os.path.splitext(os.path.basename(args.def_file))[0]
    text("text", f"Routed {design}, die {die_right - die_left:.1f} x {die_top - die_bottom:.1f} \u00b5m, "
         f"{len(cells) - hidden:,} cells", die_left, caption)
    caption -= 1.3 * line_height
    text("text", "Logic cells without a unit name take the unit they connect to", die_left, caption)

    # Render with solid fills, the view's own font and no grid
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for key in keys:
        _, number, colour = colours[key]
        properties = lay.LayerProperties()
        properties.source = f"{number}/0@1"
        properties.fill_color = colour_value(colour)
        properties.frame_color = colour_value(colour)
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-lazy-rendering", "false")
    target = db.DBox(die_left - margin, caption - line_height, die_right + margin, die_top + margin)
    height = round(args.width * target.height() / target.width())
    view.save_image_with_options(args.out, args.width, height, 0, 1, TEXT_RESOLUTION, target, False)
    tag_png(args.out, "Software", "scripts/unit_picture.py, run by make picture")
    print(f"unit_picture: {args.out}, {args.width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
