"""Routing layers that differ between two routed DEFs."""

import argparse
import collections
import re
import sys


def fail(message):
    print(f"def_layer_diff: {message}")
    print("DEF_LAYER_DIFF FAIL")
    sys.exit(1)


# Read each net's wiring as sets of segments by metal layer and via places by cut layer
def read_nets(path):
    text = open(path).read()
    start, end = text.find("\nNETS "), text.find("\nEND NETS")
    if start < 0 or end < 0:
        fail(f"no NETS section in {path}")
    nets = {}
    for match in re.finditer(r"\n\s*- (\S+)(.*?);\s*(?=\n)", text[start:end], re.S):
        name, body = match.group(1), match.group(2)
        items = collections.defaultdict(set)
        for part in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+", body)[1:]:
            words = part.replace("(", " ( ").replace(")", " ) ").split()
            layer = words[0]
            point = None
            points = []
            index = 1
            while index < len(words):
                word = words[index]
                if word == "(":
                    close = words.index(")", index)
                    values = words[index + 1:close]
                    if len(values) >= 2 and point is not None or len(values) >= 2:
                        x = point[0] if values[0] == "*" and point else values[0]
                        y = point[1] if values[1] == "*" and point else values[1]
                        point = (x, y)
                        points.append(point)
                    index = close + 1
                elif re.fullmatch(r"(Top)?Via\d\w*", word) and point is not None:
                    items[re.match(r"(Top)?Via\d", word).group(0)].add((word, point))
                    index += 1
                else:
                    index += 1
            items[layer].add(tuple(points))
        nets[name] = items
    if not nets:
        fail(f"no nets in {path}")
    return nets


def main():
    parser = argparse.ArgumentParser(description="List the routing layers and vias whose wiring differs between two DEFs")
    parser.add_argument("start", help="routed DEF before the change")
    parser.add_argument("final", help="routed DEF after the change")
    arguments = parser.parse_args()

    before = read_nets(arguments.start)
    after = read_nets(arguments.final)
    print(f"def_layer_diff: {len(before)} nets in {arguments.start}, {len(after)} in {arguments.final}")
    changed = collections.defaultdict(set)
    for name in set(before) | set(after):
        old, new = before.get(name, {}), after.get(name, {})
        for layer in set(old) | set(new):
            if old.get(layer, set()) != new.get(layer, set()):
                changed[layer].add(name)
    for layer in sorted(changed):
        names = sorted(changed[layer])
        print(f"def_layer_diff: {layer}: {len(names)} nets differ ({', '.join(names[:6])}{', ...' if len(names) > 6 else ''})")
    if not changed:
        print("def_layer_diff: no layer differs")
    nets = sorted(set().union(*changed.values())) if changed else []
    print(f"def_layer_diff: {len(nets)} nets differ in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
