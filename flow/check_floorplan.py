#!/usr/bin/env python3
"""Holds a placed DEF of wittenoom_mod to the floorplan in doc/floorplan.rst."""

import argparse
import glob
import os
import re
import sys

UTILIZATION_TARGET = 56.0
UTILIZATION_TOLERANCE = 1.0
NOTCH_SIZE = (1254.0, 1275.0)
EDGE_KEEP_OUT = 30.0
CHANNEL = 60.0
CHANNEL_FACING = 150.0
CHANNEL_COVER = 0.5
MANUFACTURING_GRID = 0.005
MACRO_X_GRID = 27.6
MACRO_X_ORIGIN = 30.36
MACRO_Y_GRID = 6.9
MACRO_Y_TOP_OFFSET = 0.8
ROW_HEIGHT = 2.72
SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
SUPPLY_PIN_LAYER = "met5"
SYNCHRONIZER_PIN_REACH = 80.0
# from the notch's lower left corner
CORE_SYNCHRONIZER_OFFSET = (800.0, -528.0)
SYNCHRONIZER_REACH = 60.0
NOT_COUNTED = ("sky130_fd_sc_hd__fill_", "sky130_fd_sc_hd__decap_")

# Read port on the top face in R0, as the kit's 1rw1r macros have it
ORIENTATION = {"ib": "FS", "sb": "FS", "mt": "N", "cs": "S"}
READ_FACE = {"N": "top", "FS": "bottom", "S": "bottom", "FN": "top"}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(
                r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def section(text, name):
    match = re.search(r"^%s\b.*?^END %s" % (name, name), text, re.S | re.M)
    return match.group(0) if match else ""


class Layout:
    def __init__(self, text, sizes):
        self.unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        points = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text).group(1)
        self.die = [(int(x) / self.unit, int(y) / self.unit)
                    for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", points)]
        if len(self.die) == 2:
            (x1, y1), (x2, y2) = self.die
            self.die = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
        self.rows = []
        for x, y, count, step in re.findall(
                r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+", text, re.M):
            self.rows.append((int(x) / self.unit, int(y) / self.unit,
                              (int(x) + int(count) * int(step)) / self.unit))
        self.cells = []
        self.macros = []
        for name, master, rest in re.findall(
                r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section(text, "COMPONENTS"), re.S | re.M):
            placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            width, height = sizes.get(master, (0.0, 0.0))
            entry = {"name": name.replace("\\", ""), "master": master, "placed": bool(placed)}
            if placed:
                x, y = int(placed.group(2)) / self.unit, int(placed.group(3)) / self.unit
                orient = placed.group(4)
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                entry.update(x=x, y=y, orient=orient, box=(x, y, x + width, y + height))
            entry["area"] = width * height
            if master.startswith("sky130_sram_"):
                self.macros.append(entry)
            else:
                self.cells.append(entry)
        self.pins = []
        for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);\s*$", section(text, "PINS"), re.S | re.M):
            use = re.search(r"\+ USE (\w+)", body)
            for port in re.split(r"\+ PORT", body):
                layer = re.search(r"\+ LAYER (\S+) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
                if not layer or not place:
                    continue
                ox, oy = int(place.group(1)), int(place.group(2))
                box = (min(int(layer.group(2)), int(layer.group(4))) + ox, min(int(layer.group(3)), int(layer.group(5))) + oy,
                       max(int(layer.group(2)), int(layer.group(4))) + ox, max(int(layer.group(3)), int(layer.group(5))) + oy)
                self.pins.append({"name": name.replace("\\", ""), "layer": layer.group(1),
                                  "use": use.group(1) if use else "SIGNAL",
                                  "box": tuple(v / self.unit for v in box)})
        self.soft = []
        self.hard = []
        for kind, body in re.findall(r"^\s*-\s+(PLACEMENT|LAYER)(.*?);", section(text, "BLOCKAGES"), re.S | re.M):
            for x1, y1, x2, y2 in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body):
                box = tuple(int(v) / self.unit for v in (x1, y1, x2, y2))
                if kind == "PLACEMENT" and "SOFT" in body:
                    self.soft.append(box)
                else:
                    self.hard.append(box)
        self.signal_wire_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", section(text, "NETS")))
        self.wires = []
        for net in (section(text, "NETS"), section(text, "SPECIALNETS")):
            for layer, rest in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*?)(?=\+|NEW|;)", net, re.S):
                points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", rest)
                last = None
                for x, y in points:
                    x = last[0] if x == "*" else int(x) / self.unit
                    y = last[1] if y == "*" else int(y) / self.unit
                    self.wires.append((layer, x, y))
                    last = (x, y)


def outline_area(points):
    area = 0.0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        area += x1 * y2 - x2 * y1
    return abs(area) / 2


def inside(points, x, y):
    """Point in polygon, edges counting as inside."""
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if min(x1, x2) - 1e-6 <= x <= max(x1, x2) + 1e-6 and min(y1, y2) - 1e-6 <= y <= max(y1, y2) + 1e-6:
            if x1 == x2 or y1 == y2:
                return True
    crossings = 0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossings += 1
    return crossings % 2 == 1


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def on_grid(value, origin, grid):
    steps = (value - origin) / grid
    return abs(steps - round(steps)) < 1e-4


class Checks:
    def __init__(self):
        self.failed = []
        self.passed = 0

    def expect(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failed.append(message)
        return condition


def notch_of(die):
    """The L's inner corner and the box around it: (notch_x, notch_y, width, height)."""
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    width, height = xs[-1], ys[-1]
    inner = [(x, y) for x, y in die if 0 < x < width and 0 < y < height]
    if len(die) != 6 or len(inner) != 1:
        return None
    return inner[0][0], inner[0][1], width, height


def check(layout, checks, report):
    notch = notch_of(layout.die)
    if not checks.expect(notch is not None, "die is not an L with one inner corner"):
        return
    notch_x, notch_y, width, height = notch
    notch_box = (notch_x, notch_y, width, height)
    report("die %.2f x %.2f um, notch %.2f x %.2f um at (%.2f, %.2f)"
           % (width, height, width - notch_x, height - notch_y, notch_x, notch_y))
    checks.expect(abs(width - notch_x - NOTCH_SIZE[0]) < 1e-3 and abs(height - notch_y - NOTCH_SIZE[1]) < 1e-3,
                  "notch is not the encoder's %g x %g um" % NOTCH_SIZE)

    # Core: the L, pulled in to the rows' margins
    left = min(x for x, _, _ in layout.rows)
    bottom = min(y for _, y, _ in layout.rows)
    right = width - max(end for _, _, end in layout.rows)
    top = height - max(y for _, y, _ in layout.rows) - ROW_HEIGHT
    core = [(left, bottom), (width - right, bottom), (width - right, notch_y - right),
            (notch_x - right, notch_y - right), (notch_x - right, height - top), (left, height - top)]
    core_area = outline_area(core)

    # Utilization
    cell_area = sum(c["area"] for c in layout.cells if not c["master"].startswith(NOT_COUNTED))
    macro_area = sum(m["area"] for m in layout.macros)
    utilization = 100.0 * (cell_area + macro_area) / core_area
    report("cells %.0f um2, macros %.0f um2, L core %.0f um2, utilization %.2f%%"
           % (cell_area, macro_area, core_area, utilization))
    checks.expect(abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
                  "utilization %.2f%% is not %.0f%% within %.1f points"
                  % (utilization, UTILIZATION_TARGET, UTILIZATION_TOLERANCE))

    # Placement
    unplaced = [c["name"] for c in layout.cells + layout.macros if not c["placed"]]
    checks.expect(not unplaced, "%d instances unplaced, such as %s" % (len(unplaced), unplaced[:3]))
    in_notch = [c["name"] for c in layout.cells if c["placed"] and overlap(c["box"], notch_box) > 0]
    checks.expect(not in_notch, "%d cells in the notch, such as %s" % (len(in_notch), in_notch[:3]))
    checks.expect(any(overlap(box, notch_box) >= 0.999 * outline_area([(notch_x, notch_y), (width, notch_y),
                                                                       (width, height), (notch_x, height)])
                      for box in layout.hard),
                  "the notch carries no hard blockage")

    # Macros
    checks.expect(len(layout.macros) == 11, "%d macros, not 11" % len(layout.macros))
    for macro in layout.macros:
        match = re.search(r"u_(ib|mt|cs|sb)\d?[./]u_sram$", macro["name"])
        if not checks.expect(match, "macro %s sits in no known wrapper" % macro["name"]):
            continue
        if not macro["placed"]:
            continue
        name, box = macro["name"], macro["box"]
        x1, y1, x2, y2 = box
        report("macro %-40s %-2s %9.2f %9.2f %9.2f %9.2f" % (name, macro["orient"], x1, y1, x2, y2))
        checks.expect(macro["orient"] == ORIENTATION[match.group(1)],
                      "%s is %s, planned %s" % (name, macro["orient"], ORIENTATION[match.group(1)]))
        corners = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
        checks.expect(all(inside(core, x, y) for x, y in corners), "%s is not inside the L core" % name)
        checks.expect(overlap(box, notch_box) == 0, "%s overlaps the notch" % name)
        checks.expect(on_grid(x1, 0, MANUFACTURING_GRID) and on_grid(y1, 0, MANUFACTURING_GRID),
                      "%s is off the manufacturing grid" % name)
        checks.expect(on_grid(x1, MACRO_X_ORIGIN, MACRO_X_GRID), "%s: left edge %.3f off the strap pitch" % (name, x1))
        checks.expect(on_grid(y2, MACRO_Y_TOP_OFFSET, MACRO_Y_GRID), "%s: top edge %.3f off the 6.9 um grid" % (name, y2))

        # Keep-outs from every edge that a face looks at
        gaps = {"left": x1, "bottom": y1,
                "right": (notch_x if y2 > notch_y else width) - x2,
                "top": (notch_y if x2 > notch_x else height) - y2}
        for face, gap in gaps.items():
            checks.expect(gap >= EDGE_KEEP_OUT - 1e-6, "%s: %.2f um from the %s edge" % (name, gap, face))

    # Channels between macros, and their soft blockages
    placed = [m for m in layout.macros if m["placed"]]
    for i, a in enumerate(placed):
        for b in placed[i + 1:]:
            (ax1, ay1, ax2, ay2), (bx1, by1, bx2, by2) = a["box"], b["box"]
            checks.expect(overlap(a["box"], b["box"]) == 0, "%s overlaps %s" % (a["name"], b["name"]))
            channel = None
            if min(ay2, by2) > max(ay1, by1):
                gap = max(bx1 - ax2, ax1 - bx2)
                channel = (min(ax2, bx2), max(ay1, by1), max(ax1, bx1), min(ay2, by2))
            elif min(ax2, bx2) > max(ax1, bx1):
                gap = max(by1 - ay2, ay1 - by2)
                channel = (max(ax1, bx1), min(ay2, by2), min(ax2, bx2), max(ay1, by1))
            if channel is None or gap > CHANNEL_FACING:
                continue
            checks.expect(gap >= CHANNEL - 1e-6, "channel of %.2f um between %s and %s" % (gap, a["name"], b["name"]))
            area = (channel[2] - channel[0]) * (channel[3] - channel[1])
            covered = sum(overlap(channel, s) for s in layout.soft)
            checks.expect(area > 0 and covered >= CHANNEL_COVER * area,
                          "channel between %s and %s is %.0f%% soft-blocked" % (a["name"], b["name"], 100 * covered / max(area, 1)))

    # Pin sides
    sides = {"frm_": ("notch", lambda b: abs(b[2] - notch_x) < 1e-3 and notch_y <= b[1] and b[3] <= height),
             "dac_": ("bottom middle", lambda b: abs(b[1]) < 1e-3 and width / 3 <= b[0] and b[2] <= 2 * width / 3),
             "cfg_": ("left", lambda b: abs(b[0]) < 1e-3),
             "clk_": ("left", lambda b: abs(b[0]) < 1e-3),
             "rst_": ("left", lambda b: abs(b[0]) < 1e-3),
             "scan_": ("left", lambda b: abs(b[0]) < 1e-3)}
    for pin in layout.pins:
        if pin["use"] in ("POWER", "GROUND"):
            x1, y1, x2, y2 = pin["box"]
            checks.expect(pin["layer"] == SUPPLY_PIN_LAYER, "supply pin %s on %s" % (pin["name"], pin["layer"]))
            checks.expect(abs(x1) < 1e-3 or abs(x2 - width) < 1e-3 or abs(x2 - notch_x) < 1e-3,
                          "supply pin %s at x %.2f is on no side edge" % (pin["name"], x1))
            continue
        checks.expect(pin["layer"] in SIGNAL_LAYERS, "pin %s on %s" % (pin["name"], pin["layer"]))
        checks.expect(overlap(pin["box"], notch_box) == 0, "pin %s in the notch" % pin["name"])
        prefix = next((p for p in sides if pin["name"].startswith(p)), None)
        if checks.expect(prefix, "pin %s belongs to no planned side" % pin["name"]):
            side, test = sides[prefix]
            checks.expect(test(pin["box"]), "pin %s is not on the %s edge" % (pin["name"], side))

    # Datapath reset synchronizers
    # The DAC one sits beside its pin in the lane band; the core one, whose
    # pin opens into the channel between SB0 and MT, in the first legal rows
    # where the core trunk enters the elbow.
    pins = {pin["name"]: pin["box"] for pin in layout.pins}
    for name, anchor in (("u_reset_dac_dp", "rst_dac_n"), ("u_reset_core_dp", None)):
        flops = [c for c in layout.cells if c["placed"] and "df" in c["master"]
                 and re.match(re.escape(name) + r"\.(meta|synced)\b", c["name"])]
        if not checks.expect(len(flops) == 2, "%s: %d synchronizer flops found, not 2" % (name, len(flops))):
            continue
        if anchor:
            box = pins.get(anchor)
            target = (box[2], (box[1] + box[3]) / 2) if box else None
            reach = SYNCHRONIZER_PIN_REACH
        else:
            target = (CORE_SYNCHRONIZER_OFFSET[0], notch_y + CORE_SYNCHRONIZER_OFFSET[1])
            reach = SYNCHRONIZER_REACH
        if not checks.expect(target is not None, "%s: no pin %s" % (name, anchor)):
            continue
        for flop in flops:
            gap = abs(flop["x"] - target[0]) + abs(flop["y"] - target[1])
            checks.expect(gap <= reach, "%s is %.0f um from its planned place (%.0f, %.0f), limit %.0f"
                          % (flop["name"], gap, target[0], target[1], reach))
            checks.expect(not any(overlap(flop["box"], soft) > 0 for soft in layout.soft),
                          "%s sits in a channel" % flop["name"])

    # Routing layers and the notch
    checks.expect(layout.signal_wire_layers <= SIGNAL_LAYERS,
                  "signal wires on %s" % sorted(layout.signal_wire_layers - SIGNAL_LAYERS))
    stray = [w for w in layout.wires if notch_x < w[1] < width and notch_y < w[2] < height]
    checks.expect(not stray, "%d wire points in the notch, such as %s" % (len(stray), stray[:2]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF files for the cells' sizes; default the kit's sky130hd and SRAM views")
    arguments = parser.parse_args()
    lefs = arguments.lef or (
        [os.path.join(os.environ["FLOW_HOME"], "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef")]
        + glob.glob(os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_sram_macros/lef/*.lef")))
    layout = Layout(open(arguments.def_file).read(), lef_sizes(lefs))
    checks = Checks()
    check(layout, checks, print)
    for message in checks.failed:
        print("FAIL " + message)
    print("%d passed, %d failed" % (checks.passed, len(checks.failed)))
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
