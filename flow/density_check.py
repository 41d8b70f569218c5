#!/usr/bin/env python3
"""Metal density of a GDS by the kit's density deck, run in KLayout.

The deck (libs.tech/klayout/drc/met_min_ca_density.lydrc) logs the clear
area of li1 and met1 to met5 over the block's boundary (235/4) and marks
each layer whose clear area is under its minimum. This script runs it,
reads every layer's figure from the log and the markers from the report,
and prints one line a layer. It fails on a marker, on a layer that the log
does not give, on a report it cannot read, and on a deck run that fails.
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

LAYERS = ("li1", "m1", "m2", "m3", "m4", "m5")


def fail(message):
    print(f"FAIL density: {message}")
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--deck", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                        "sky130A/libs.tech/klayout/drc/met_min_ca_density.lydrc"))
    parser.add_argument("--klayout", default="klayout")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail(f"no GDS at {args.gds}")
    try:
        deck = open(args.deck).read()
    except OSError as error:
        fail(f"cannot read the deck: {error}")
    minimum = {}
    for layer in LAYERS:
        found = re.search(rf"if {layer}_ca_density (?:&lt;|<) ([0-9.]+)", deck)
        if not found:
            fail(f"the deck has no clear-area minimum for {layer}")
        minimum[layer] = float(found.group(1))

    # the deck resolves a relative report path against the GDS's folder
    os.makedirs(args.out, exist_ok=True)
    log_path = os.path.join(args.out, "density.log")
    report_path = os.path.abspath(os.path.join(args.out, "density.lyrdb"))
    if os.path.exists(report_path):
        os.remove(report_path)
    command = [args.klayout, "-b", "-r", args.deck, "-rd", f"input={os.path.abspath(args.gds)}",
               "-rd", f"top_cell={args.top}", "-rd", f"report={report_path}"]
    with open(log_path, "w") as log:
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
    if status != 0:
        fail(f"the deck run exited {status} ({log_path})")

    text = open(log_path).read()
    clear = {}
    for layer in LAYERS:
        found = re.findall(rf"^{layer}_ca_density is ([0-9.eE+-]+)$", text, re.M)
        if len(found) != 1:
            fail(f"the log gives {len(found)} clear-area figures for {layer}, not 1 ({log_path})")
        clear[layer] = float(found[0])

    try:
        root = ElementTree.parse(report_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the report: {error}")
    items = root.find("items")
    if items is None:
        fail(f"the report has no items section ({report_path})")
    markers = {}
    for item in items.findall("item"):
        category = (item.findtext("category") or "?").strip("'")
        markers[category] = markers.get(category, 0) + 1

    bad = 0
    for layer in LAYERS:
        below = clear[layer] < minimum[layer]
        bad += below
        print(f"{'FAIL' if below else 'pass'} {layer}: density {100 * (1 - clear[layer]):.1f}%, "
              f"clear area {100 * clear[layer]:.1f}% (at least {100 * minimum[layer]:.0f}%)")
    for category, count in sorted(markers.items()):
        print(f"FAIL {category}: {count} marker(s)")
    if markers or bad:
        sys.exit(1)
    print("PASS density: every layer within the deck's limits, no marker")


if __name__ == "__main__":
    main()
