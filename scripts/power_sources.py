"""Supply feed points where the chip's TopMetal2 straps cross the block's TopMetal1 stripes."""

import argparse
import re
import sys


def stripes(def_path, layer):
    """Return {net: [(x_um, y_low_um, y_high_um)]} for the upright stripes of the layer."""
    found = {}
    net = None
    units = 1000.0
    inside = False
    shape = re.compile(r"(?:ROUTED|NEW) " + re.escape(layer) + r" \d+ .*?\( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)")
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                start = re.match(r"\s*- (\S+)", line)
                if start:
                    net = start.group(1)
                match = shape.search(line)
                if match and net:
                    x1, y1, x2, y2 = match.groups()
                    x2 = x1 if x2 == "*" else x2
                    if x1 == x2 and y2 != "*":
                        low, high = sorted((int(y1), int(y2)))
                        found.setdefault(net, []).append((int(x1) / units, low / units, high / units))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("--layer", default="TopMetal1")
    parser.add_argument("--pitch", type=float, default=90.0, help="strap pitch, nets alternating")
    parser.add_argument("--first", type=float, default=45.0, help="centre of the lowest strap, which is VDD")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    args = parser.parse_args()

    found = stripes(args.def_path, args.layer)
    for net, offset in (("VDD", 0), ("VSS", 1)):
        if net not in found:
            print(f"power sources: no {args.layer} stripe on {net}", file=sys.stderr)
            return 1
        points = []
        y = args.first + offset * args.pitch
        while y < args.height:
            for x, low, high in sorted(found[net]):
                if low <= y <= high:
                    points.append(f'["{args.layer}", {x:.2f}, {y:.2f}]')
            y += 2 * args.pitch
        print(f"sources.{net} = [")
        for index in range(0, len(points), 4):
            print("    " + ", ".join(points[index:index + 4]) + ",")
        print("]")
        print(f"power sources: {net} fed at {len(points)} points", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
