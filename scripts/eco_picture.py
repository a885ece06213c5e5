"""Picture of a metal-only ECO among its neighbours."""

import argparse
import pathlib
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(pathlib.Path(__file__).parent))
from unit_picture import HIDDEN_CLASSES, SWAPPED, colour_value, read_def, read_masters, tag_png  # noqa: E402

PALETTE = {
    "die": "#f4f4f0",
    "cell": "#cfcfcf",
    "spare": "#7f7f7f",
    "used": "#d7301f",
    "Metal1": "#8c510a",
    "Metal2": "#1b7837",
    "Metal3": "#2166ac",
    "Metal4": "#e08214",
    "Metal5": "#762a83",
    "pin": "#1a1a1a",
    "macro": "#4d4d4d",
    "register": "#2b8cbe",
    "text": "#1a1a1a",
}
MARGIN = 25.0


def fail(message):
    print(f"eco_picture: {message}")
    print("ECO_PICTURE FAIL")
    sys.exit(1)


# Read the patch report: the spare cells used and the edited nets
def read_report(path):
    if not pathlib.Path(path).is_file():
        fail(f"{path} is missing")
    cells, nets = [], []
    section = None
    for line in open(path):
        line = line.strip()
        if line.startswith("cell,"):
            section = cells
        elif line.startswith("net,"):
            section = nets
        elif line and section is not None:
            section.append(line.split(",")[0])
    if not cells or not nets:
        fail(f"{path} lists {len(cells)} cells and {len(nets)} nets")
    return cells, nets


# Read the routed segments of the named nets from the DEF, in microns
def read_wires(path, names, scale):
    wanted = set(names)
    text = open(path).read()
    start, end = text.find("\nNETS "), text.find("\nEND NETS")
    if start < 0 or end < 0:
        fail(f"no NETS section in {path}")
    wires = {}
    for match in re.finditer(r"\n\s*- (\S+)(.*?);\s*(?=\n)", text[start:end], re.S):
        name = match.group(1).replace("\\", "")
        if name not in wanted:
            continue
        segments = []
        for part in re.split(r"\b(?:ROUTED|NEW)\s+", match.group(2))[1:]:
            words = part.replace("(", " ( ").replace(")", " ) ").split()
            layer = words[0]
            points = []
            runs = [points]
            index = 1
            while index < len(words):
                if words[index] in ("RECT", "VIRTUAL"):
                    # A patch is not on the path, and a virtual point starts a new run
                    if words[index] == "VIRTUAL":
                        points = []
                        runs.append(points)
                    else:
                        index = words.index(")", index) + 1
                        continue
                    index += 1
                elif words[index] == "(":
                    x, y = words[index + 1], words[index + 2]
                    last = points[-1] if points else (None, None)
                    x = last[0] if x == "*" else int(x) / scale
                    y = last[1] if y == "*" else int(y) / scale
                    points.append((x, y))
                    index = words.index(")", index) + 1
                else:
                    index += 1
            for run in runs:
                segments += [(layer, first, second) for first, second in zip(run, run[1:])]
                if len(run) == 1:
                    segments.append((layer, run[0], run[0]))
        wires[name] = segments
    missing = wanted - set(wires)
    if missing:
        fail(f"nets not in the DEF: {', '.join(sorted(missing))}")
    return wires


def main():
    parser = argparse.ArgumentParser(description="Draw the spare cells and wires of a metal-only ECO")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the ECO")
    parser.add_argument("--lef", action="append", default=[], help="LEF with cell sizes, repeated")
    parser.add_argument("--report", required=True, help="patch report with the cells used and the nets edited")
    parser.add_argument("--out", required=True)
    parser.add_argument("--mark", action="append", default=[], help="register to mark and label, repeated")
    parser.add_argument("--width", type=int, default=1800)
    args = parser.parse_args()

    masters = read_masters(args.lef)
    die, cells, _ = read_def(args.def_path)
    used, edited = read_report(args.report)
    missing = [name for name in used if name not in cells]
    if missing:
        fail(f"used cells not in the DEF: {', '.join(missing)}")
    scale = 1000
    for line in open(args.def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = int(line.split()[3])
            break
    wires = read_wires(args.def_path, edited, scale)

    def outline(name):
        master, x, y, orient = cells[name]
        width, height = masters[master]["size"]
        if orient in SWAPPED:
            width, height = height, width
        return x, y, x + width, y + height

    # Frame the used cells and the edited wires
    xs = [x for name in used for x in outline(name)[0::2]]
    ys = [y for name in used for y in outline(name)[1::2]]
    for segments in wires.values():
        for _, first, second in segments:
            xs += [first[0], second[0]]
            ys += [first[1], second[1]]
    left, right = min(xs) - MARGIN, max(xs) + MARGIN
    bottom, top_edge = min(ys) - MARGIN, max(ys) + MARGIN

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    keys = list(PALETTE)
    layers = {key: layout.layer(number, 0) for number, key in enumerate(keys, 1)}
    top.shapes(layers["die"]).insert(db.DBox(left, bottom, right, top_edge))

    # Draw the neighbourhood, the unused spares and the used spares
    used_set = set(used)
    islands = {re.match(r"(spare_\d+)_", name).group(1) for name in used}
    shown = 0
    for name, (master, x, y, orient) in cells.items():
        if master not in masters or masters[master]["size"] is None:
            continue
        kind = masters[master]["class"]
        if kind in HIDDEN_CLASSES:
            continue
        x0, y0, x1, y1 = outline(name)
        if x1 < left or x0 > right or y1 < bottom or y0 > top_edge:
            continue
        if kind.startswith("BLOCK"):
            top.shapes(layers["macro"]).insert(db.DBox(x0, y0, x1, y1))
            continue
        if name in args.mark:
            top.shapes(layers["register"]).insert(db.DBox(x0, y0, x1, y1))
            continue
        island = re.match(r"(spare_\d+)_", name)
        key = "used" if name in used_set else "spare" if island and island.group(1) in islands else "cell"
        top.shapes(layers[key]).insert(db.DBox(x0, y0, x1, y1))
        shown += 1

    # Draw the edited nets' wires by layer
    thickness = max((right - left) / args.width * 2.0, 0.3)
    length = 0.0
    for segments in wires.values():
        for layer, first, second in segments:
            key = layer if layer in PALETTE else "pin"
            if first == second:
                top.shapes(layers["pin"]).insert(db.DBox(first[0] - 0.3, first[1] - 0.3, first[0] + 0.3, first[1] + 0.3))
                continue
            top.shapes(layers[key]).insert(db.DPath([db.DPoint(*first), db.DPoint(*second)], thickness))
            length += abs(first[0] - second[0]) + abs(first[1] - second[1])

    # Label the used islands and the marked registers
    def label(string, box):
        text = db.DText(string, db.DTrans(db.DVector(box[2] + 2.0, (box[1] + box[3]) / 2)))
        text.valign = db.VAlign.VAlignCenter
        top.shapes(layers["text"]).insert(text)

    for island in sorted(islands):
        boxes = [outline(name) for name in cells if name.startswith(island + "_")]
        label(island, (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes),
                       max(b[3] for b in boxes)))
    for name in args.mark:
        if name not in cells:
            fail(f"marked register {name} is not in the DEF")
        label(name.split("$")[0].replace("\\", ""), outline(name))

    # Render
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for number, key in enumerate(keys, 1):
        properties = lay.LayerProperties()
        properties.source = f"{number}/0@1"
        properties.fill_color = colour_value(PALETTE[key])
        properties.frame_color = colour_value(PALETTE[key])
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "1")
    view.set_config("default-text-size", "0.0")
    target = db.DBox(left, bottom, right, top_edge)
    height = round(args.width * target.height() / target.width())
    view.save_image_with_options(args.out, args.width, height, 0, 1, 0.5, target, False)
    tag_png(args.out, "Software", "scripts/eco_picture.py, run by make eco2_picture")
    print(f"eco_picture: {len(used)} spare cells used, {len(wires)} nets with {length:.0f} um of wire, "
          f"{shown} cells drawn, {right - left:.0f} x {top_edge - bottom:.0f} um, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
