#!/usr/bin/env python3
"""Merge the final DEF with the cells' and macros' GDS into the block's GDS."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lyt", required=True, help="the platform's KLayout technology")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

out = Path(args.out)
out.parent.mkdir(parents=True, exist_ok=True)

# Run-time technology
# The platform's file names its LEF relative to the DEF's folder, and has no
# layers for DEF fill, so fill shapes would be streamed onto new layer
# numbers. The copy lists every LEF by its full path and maps the fill of
# met1 to met5 onto datatype 28 of each metal.
metals = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
text = Path(args.lyt).read_text()
fill_map = "".join(f"'{name}.FILL : {layer}/28';" for name, layer in metals.items())
text, count = re.subn(r"(<lefdef>\s*<read-all-layers>[^<]*</read-all-layers>\s*<layer-map>layer_map\()",
                      lambda match: match.group(1) + fill_map, text, count=1)
if count != 1:
    sys.exit(f"{args.lyt}: no LEF/DEF layer map found")
lef_list = "".join(f"<lef-files>{Path(lef).resolve()}</lef-files>" for lef in args.lef)
text = re.sub(r"(\s*<lef-files>[^<]*</lef-files>)+", lef_list, text, count=1)
text = text.replace("<read-lef-with-def>true</read-lef-with-def>", "<read-lef-with-def>false</read-lef-with-def>")

# Placement blockages and regions have no mask layer, and would be given a
# free layer number of their own. Routing blockages are left out too,
# because they are no mask geometry and the platform's map puts those of
# mcon on its drawing layer (67/44), where the notch's blockage became one
# cut of 1,254 x 1,275 um (DRC ct.1_b, ct.4 and m1.4).
for item in ("produce-placement-blockages", "produce-regions", "produce-blockages"):
    text = text.replace(f"<{item}>true</{item}>", f"<{item}>false</{item}>")
runtime_lyt = out.with_suffix(".lyt")
runtime_lyt.write_text(text)

technology = db.Technology.create_technology("wittenoom_route")
technology.load(str(runtime_lyt))
options = technology.load_layout_options
options.lefdef_config.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
options.lefdef_config.read_lef_with_def = False

# DEF
layout = db.Layout()
layout.technology_name = technology.name
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"{args.def_file}: no cell {args.top}")

# Cell and macro layouts
# The cells that the DEF reader built from LEF views are emptied, and each
# is then filled from its GDS, read into the same layout by name.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in args.gds:
    layout.read(gds)

missing = sorted(layout.cell(index).name for index in top.each_child_cell()
                 if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA_"))
if missing:
    sys.exit(f"no layout for {len(missing)} cells: {' '.join(missing[:10])}")

# Only the block's own tree is kept, so the GDS has one top cell.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Pins
# The DEF's pin shapes land on datatype 16 alone, which the rule deck and
# a parent's router do not read as metal, so each is drawn on 20 as well.
copied = 0
for layer in metals.values():
    pins = layout.find_layer(layer, 16)
    if pins is None:
        continue
    drawing = layout.layer(layer, 20)
    shapes = top.shapes(pins)
    top.shapes(drawing).insert(shapes)
    copied += shapes.size()

layout.write(str(out))
print(f"{out}: {layout.cells()} cells, {copied} pin shapes copied to drawing")
