#!/usr/bin/env python3
"""Worst setup and hold paths of a sign-off run, placed on the floorplan."""

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("run", help="the sign-off run's folder, such as build/signoff/wittenoom_mod")
parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF")
parser.add_argument("--modes", nargs="+", default=["func", "shift"])
parser.add_argument("--corners", nargs="+", default=["ss_100C_1v60", "ff_n40C_1v95"])
parser.add_argument("--count", type=int, default=3)
args = parser.parse_args()


def unescape(name):
    return name.replace("\\", "")


# Cells, macros and ports of the layout
text = Path(args.def_file).read_text()
unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
places = {}
macros = []
for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+)\s*(?:\+ \S+ )*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                                      components, re.M):
    name = unescape(name)
    places[name] = (int(x) / unit, int(y) / unit)
    if master.startswith("sky130_sram_"):
        macros.append((name.split(".")[-2] if name.count(".") >= 2 else name, int(x) / unit, int(y) / unit))
pins = text[text.index("\nPINS"):text.index("END PINS")]
for entry in pins.split("\n    - ")[1:]:
    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
    if place:
        places.setdefault(unescape(entry.split()[0]), (int(place.group(1)) / unit, int(place.group(2)) / unit))
if not places or not macros:
    sys.exit(f"{args.def_file}: no placed cells or macros")


def where(point):
    instance = point.split("/")[0]
    if instance not in places:
        sys.exit(f"{point}: not in {args.def_file}")
    x, y = places[instance]
    nearest = min(macros, key=lambda m: abs(m[1] - x) + abs(m[2] - y))
    return x, y, nearest[0]


# Paths of each report, worst first
def paths(report):
    if not report.is_file():
        sys.exit(f"missing {report}")
    found = []
    for block in report.read_text().split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (end and group and slack):
            sys.exit(f"{report}: a path without its endpoint, group or slack")
        found.append((float(slack.group(1)), start, end.group(1), group.group(1)))
    if not found:
        sys.exit(f"{report}: no path")
    return sorted(found)


print(f"Worst paths of {args.run}, placed by {args.def_file}")
for mode in args.modes:
    for corner in args.corners:
        for check, name in (("setup", "setup.rpt"), ("hold", "hold.rpt")):
            report = Path(args.run) / "timing" / mode / corner / name
            for slack, start, end, group in paths(report)[:args.count]:
                sx, sy, smacro = where(start)
                ex, ey, emacro = where(end)
                print(f"{mode:5} {corner:12} {check:5} {slack:+.3f} {group:12} "
                      f"{start} ({sx:.0f}, {sy:.0f}; by {smacro}) -> {end} ({ex:.0f}, {ey:.0f}; by {emacro})")
