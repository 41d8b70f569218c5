#!/usr/bin/env python3
"""Feed points of the supply nets for sign-off's drop analysis, from a DEF."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
parser.add_argument("--layer", default="met5")
parser.add_argument("--out", help="also write the lines to this file")
args = parser.parse_args()

text = open(args.def_file).read()
unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                                  re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
if len(die) == 2:
    (x1, y1), (x2, y2) = die
    die = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
edges = list(zip(die, die[1:] + die[:1]))


def on_die_edge(box):
    """True where a side of the box lies along an edge of the die."""
    left, bottom, right, top = box
    for (xa, ya), (xb, yb) in edges:
        if xa == xb and xa in (left, right) and min(ya, yb) <= bottom and top <= max(ya, yb):
            return True
        if ya == yb and ya in (bottom, top) and min(xa, xb) <= left and right <= max(xa, xb):
            return True
    return False


def turned(dx, dy, orient):
    return {"N": (dx, dy), "S": (-dx, -dy), "E": (-dy, dx), "W": (dy, -dx),
            "FN": (-dx, dy), "FS": (dx, -dy), "FE": (dy, dx), "FW": (-dy, -dx)}[orient]


pins = text[text.index("\nPINS"):text.index("END PINS")]
port = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*"
                  r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
lines = []
for net in args.nets:
    points = []
    for entry in pins.split("\n    - ")[1:]:
        if not re.search(r"\+ NET %s\b" % re.escape(net), entry.split("\n")[0]):
            continue
        for layer, *numbers, orient in port.findall(entry):
            if layer != args.layer:
                continue
            ax, ay, bx, by, x, y = map(int, numbers)
            corners = [turned(ax, ay, orient), turned(bx, by, orient)]
            box = (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                   x + max(c[0] for c in corners), y + max(c[1] for c in corners))
            if on_die_edge(box):
                points.append(((box[0] + box[2]) / 2 / unit, (box[1] + box[3]) / 2 / unit))
    if not points:
        sys.exit(f"{args.def_file}: no {args.layer} pin of {net} on the die's edge")
    points.sort(key=lambda point: (-point[1], point[0]))
    items = [f'["{args.layer}", {x:g}, {y:g}]' for x, y in points]
    lines.append(f"sources.{net} = [")
    lines += ["  " + ", ".join(items[i:i + 4]) + "," for i in range(0, len(items), 4)]
    lines.append("]")
    print(f"{net}: {len(points)} feed points", file=sys.stderr)

result = "\n".join(lines) + "\n"
if args.out:
    with open(args.out, "w") as out:
        out.write(result)
sys.stdout.write(result)
