#!/usr/bin/env python3
"""Cut the abstract's obstructions back to the L and clear them around the pins."""

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("lef", help="abstract as written, with bounding-box obstructions")
parser.add_argument("--tech", required=True, help="technology LEF, for the layer pitches")
parser.add_argument("--notch", nargs=2, type=float, required=True, metavar=("X", "Y"))
parser.add_argument("--stamp", required=True, help="first line of the view")
parser.add_argument("--out", required=True)
args = parser.parse_args()

UNIT = 1000


def dbu(value):
    return int(round(float(value) * UNIT))


def microns(value):
    return f"{value / UNIT:.3f}".rstrip("0").rstrip(".")


pitches = {}
layer = None
for line in open(args.tech):
    words = line.split()
    if len(words) >= 2 and words[0] == "LAYER":
        layer = words[1]
    elif layer and words[:1] == ["PITCH"]:
        pitches[layer] = max(dbu(word) for word in words[1:] if word != ";")
    elif layer and words[:2] == ["END", layer]:
        layer = None

lines = open(args.lef).read().split("\n")
if lines and lines[0].startswith("#"):
    lines = lines[1:]

# Pin shapes by layer, supplies included
pins = {}
obs_start = obs_end = None
layer = None
in_pin = False
for number, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["PIN"]:
        in_pin = True
    elif words[:1] == ["OBS"]:
        obs_start = number
        in_pin = False
    elif obs_start is not None and obs_end is None and words == ["END"]:
        obs_end = number
    elif words[:1] == ["LAYER"]:
        layer = words[1]
    elif in_pin and words[:1] == ["RECT"]:
        x1, y1, x2, y2 = (dbu(word) for word in words[1:5])
        pins.setdefault(layer, db.Region()).insert(db.Box(x1, y1, x2, y2))
if obs_start is None or obs_end is None:
    sys.exit(f"{args.lef}: no OBS section")

obstructions = {}
order = []
for line in lines[obs_start + 1:obs_end]:
    words = line.split()
    if words[:1] == ["LAYER"]:
        layer = words[1]
        order.append(layer)
        obstructions[layer] = db.Region()
    elif words[:1] == ["RECT"]:
        x1, y1, x2, y2 = (dbu(word) for word in words[1:5])
        obstructions[layer].insert(db.Box(x1, y1, x2, y2))
    elif words:
        sys.exit(f"{args.lef}: unexpected line in OBS: {line.strip()}")
if not order:
    sys.exit(f"{args.lef}: empty OBS section")

# Each layer: the L, less every pin on it and one pitch of access round it
text = ["  OBS"]
rectangles = 0
for layer in order:
    box = obstructions[layer].bbox()
    notch = db.Box(dbu(args.notch[0]), dbu(args.notch[1]), box.right, box.top)
    region = db.Region(box) - db.Region(notch)
    if layer in pins:
        clearance = pitches.get(layer)
        if clearance is None:
            sys.exit(f"{args.tech}: no pitch for pin layer {layer}")
        region -= pins[layer].sized(clearance)
    boxes = []
    for polygon in region.each_merged():
        for piece in polygon.decompose_trapezoids(db.Polygon.TD_simple):
            if not piece.is_box():
                sys.exit(f"{layer}: obstruction piece is not a rectangle: {piece}")
            boxes.append(piece.bbox())
    boxes.sort(key=lambda b: (b.bottom, b.left, b.top, b.right))
    text.append(f"    LAYER {layer} ;")
    for b in boxes:
        text.append(f"     RECT  {microns(b.left)} {microns(b.bottom)} {microns(b.right)} {microns(b.top)} ;")
    rectangles += len(boxes)

lines[obs_start:obs_end] = text
with open(args.out, "w") as out:
    out.write(args.stamp + "\n" + "\n".join(lines))
print(f"abstract: {len(order)} obstruction layers, {rectangles} rectangles, clear of the notch and the pins")
