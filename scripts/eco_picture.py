"""Picture of an ECO patch in its routed neighbourhood."""

import argparse
import pathlib
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(pathlib.Path(__file__).parent))
from unit_picture import HIDDEN_CLASSES, SWAPPED, colour_value, read_def, read_masters, tag_png  # noqa: E402

PALETTE = {
    "die": "#f4f4f0",
    "cell": "#c8c8c8",
    "flop": "#d7301f",
    "logic": "#fc8d59",
    "buffer": "#2b8cbe",
    "wire": "#1a1a1a",
    "text": "#1a1a1a",
}
MARGIN = 30.0


def fail(message):
    print(f"eco_picture: {message}")
    print("ECO_PICTURE FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Draw the cells an ECO added, with the cells around them")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the ECO")
    parser.add_argument("--lef", action="append", default=[], help="LEF with cell sizes, repeated")
    parser.add_argument("--report", required=True, help="the patch report, whose 'Cells added' section names the cells")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    masters = read_masters(args.lef)
    die, cells, nets = read_def(args.def_path)
    text = open(args.report).read()
    if "Cells added" not in text or "Cells removed" not in text:
        fail(f"no 'Cells added' section in {args.report}")
    section = text.split("Cells added", 1)[1].split("Cells removed", 1)[0]
    added = [line.split()[0] for line in section.splitlines() if line.strip()]
    added = [name for name in added if not masters.get(cells.get(name, ("",))[0], {}).get("class", "").endswith("SPACER")]
    missing = [name for name in added if name not in cells]
    if not added or missing:
        fail(f"{len(added)} added cells, not in the DEF: {', '.join(missing[:5])}")

    # Frame the added cells
    def outline(name):
        master, x, y, orient = cells[name]
        width, height = masters[master]["size"]
        if orient in SWAPPED:
            width, height = height, width
        return x, y, x + width, y + height

    boxes = [outline(name) for name in added]
    left = min(b[0] for b in boxes) - MARGIN
    bottom = min(b[1] for b in boxes) - MARGIN
    right = max(b[2] for b in boxes) + MARGIN
    top_edge = max(b[3] for b in boxes) + MARGIN

    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("picture")
    keys = list(PALETTE)
    layers = {key: layout.layer(number, 0) for number, key in enumerate(keys, 1)}
    top.shapes(layers["die"]).insert(db.DBox(left, bottom, right, top_edge))

    # Draw the neighbourhood, then the added cells by kind
    shown = 0
    for name, (master, x, y, orient) in cells.items():
        if name in added or master not in masters or masters[master]["size"] is None:
            continue
        kind = masters[master]["class"]
        if kind in HIDDEN_CLASSES or kind.startswith("BLOCK"):
            continue
        x0, y0, x1, y1 = outline(name)
        if x1 < left or x0 > right or y1 < bottom or y0 > top_edge:
            continue
        top.shapes(layers["cell"]).insert(db.DBox(x0, y0, x1, y1))
        shown += 1
    for name in added:
        master = cells[name][0]
        key = "flop" if "df" in master else "buffer" if "_buf_" in master else "logic"
        top.shapes(layers[key]).insert(db.DBox(*outline(name)))

    # Join the cells on the added cells' nets by straight lines
    added_set = set(added)
    thickness = (right - left) / args.width * 1.5
    for net in nets:
        members = [name for name in net if name in added_set]
        others = [name for name in net if name not in added_set and name in cells]
        if not members:
            continue
        # Tree and tie nets reach far and would hide the patch, so only short nets show their existing cells
        if len(net) > 6:
            others = []
        points = [((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for b in map(outline, members + others)]
        first = points[0]
        for point in points[1:]:
            path = db.DPath([db.DPoint(*first), db.DPoint(*point)], thickness)
            top.shapes(layers["wire"]).insert(path)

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
    target = db.DBox(left, bottom, right, top_edge)
    height = round(args.width * target.height() / target.width())
    view.save_image_with_options(args.out, args.width, height, 0, 1, 0.5, target, False)
    tag_png(args.out, "Software", "scripts/eco_picture.py, run by make eco1_picture")
    print(f"eco_picture: {len(added)} added cells and {shown} around them, "
          f"{right - left:.0f} x {top_edge - bottom:.0f} um, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
