#!/usr/bin/env python3
"""Copy of the sign-off configuration without the feed points on the notch's inner edge."""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"notch_unfed: {message}")


def layout_feeds(def_file):
    try:
        with open(def_file) as handle:
            text = handle.read()
    except OSError as error:
        fail(str(error))
    unit = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA((?: \( -?\d+ -?\d+ \))+) ;", text, re.M)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not unit or not die or not pins:
        fail(f"{def_file} has no UNITS, DIEAREA or PINS section")
    unit = int(unit.group(1))
    corners = [(int(x) / unit, int(y) / unit) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
    width = max(x for x, _ in corners)
    height = max(y for _, y in corners)
    inner = [x for x, y in corners if 0 < x < width and 0 < y < height]
    if len(corners) != 6 or len(inner) != 1:
        fail(f"{def_file}: the die is not an L with one inner corner")

    feeds = set()
    for entry in re.split(r"\n\s*- ", pins.group(1))[1:]:
        net = re.match(r"\S+ \+ NET (VDD|VSS) ", entry)
        if net:
            for x, y in re.findall(r"LAYER met5 .*?\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \)", entry, re.S):
                feeds.add((net.group(1), int(x) / unit, int(y) / unit))
    if not feeds:
        fail(f"{def_file} has no met5 supply pins")
    return inner[0], feeds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="signoff/wittenoom_mod.toml")
    parser.add_argument("--def", dest="def_file", default="build/pnr/final.def")
    parser.add_argument("--strap-end", type=float, default=3.2, help="length of a strap-end pin, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.config) as handle:
            config = handle.read()
    except OSError as error:
        fail(str(error))
    begin_mark, end_mark = "# power sources begin\n", "# power sources end"
    if begin_mark not in config or end_mark not in config:
        fail(f"{args.config} has no power sources block")
    begin = config.index(begin_mark) + len(begin_mark)
    end = config.index(end_mark)

    sources = {}
    for net, body in re.findall(r"sources\.(VDD|VSS) = \[(.*?)\n\]", config[begin:end], re.S):
        sources[net] = [(layer, float(x), float(y))
                        for layer, x, y in re.findall(r'\["(\w+)", (-?[\d.]+), (-?[\d.]+)\]', body)]
    if set(sources) != {"VDD", "VSS"} or not all(sources.values()):
        fail(f"cannot read sources.VDD and sources.VSS in {args.config}")

    # The configuration must describe the layout that the run reads, or the
    # comparison with sign-off's figure means nothing.
    notch_x, feeds = layout_feeds(args.def_file)
    listed = {(net, x, y) for net, points in sources.items() for layer, x, y in points if layer == "met5"}
    if listed != feeds:
        fail(f"{args.config} lists {len(listed)} feed points, {args.def_file} has {len(feeds)} strap ends; "
             f"{len(listed - feeds)} listed points are no strap end (run 'make power-sources' first)")

    lines = []
    removed = 0
    for net in ("VDD", "VSS"):
        kept = [point for point in sources[net] if not notch_x - args.strap_end <= point[1] <= notch_x]
        removed += len(sources[net]) - len(kept)
        text = [f'["{layer}", {x:g}, {y:g}]' for layer, x, y in kept]
        lines.append(f"sources.{net} = [")
        lines += ["  " + ", ".join(text[i:i + 4]) + "," for i in range(0, len(text), 4)]
        lines.append("]")
    if not removed:
        fail(f"no feed point lies within {args.strap_end} um of the notch edge x = {notch_x:g}")

    with open(args.out, "w") as handle:
        handle.write(config[:begin] + "\n".join(lines) + "\n" + config[end:])
    print(f"notch_unfed: {removed} of {len(listed)} feed points removed at x = {notch_x - args.strap_end / 2:g} "
          f"(notch edge x = {notch_x:g}), wrote {args.out}")


if __name__ == "__main__":
    main()
