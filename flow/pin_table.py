#!/usr/bin/env python3
"""Outline and pin table of the routed block, as reStructuredText for doc/."""

import argparse
import re
import sys
from collections import defaultdict


def fail(message):
    sys.exit(f"pin_table: {message}")


def read_header(text):
    unit = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA((?: \( -?\d+ -?\d+ \))+) ;", text, re.M)
    if not unit or not die:
        fail("no UNITS or DIEAREA line")
    unit = int(unit.group(1))
    points = [(int(x) / unit, int(y) / unit) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
    if len(points) != 6:
        fail(f"the die has {len(points)} corners, not the 6 of an L")
    return unit, points


def notch_of(points):
    width = max(x for x, _ in points)
    height = max(y for _, y in points)
    inner = [(x, y) for x, y in points if 0 < x < width and 0 < y < height]
    if len(inner) != 1 or (width, height) in points:
        fail("the die is not a box with its upper right corner cut away")
    return width, height, inner[0]


def edges_of(width, height, inner):
    notch_x, notch_y = inner
    # name, fixed coordinate, axis along the edge, span
    return [
        ("left", "x", 0.0, (0.0, height)),
        ("bottom", "y", 0.0, (0.0, width)),
        ("right", "x", width, (0.0, notch_y)),
        ("notch, lower edge", "y", notch_y, (notch_x, width)),
        ("notch, inner edge", "x", notch_x, (notch_y, height)),
        ("top", "y", height, (0.0, notch_x)),
    ]


def read_pins(text, unit):
    start = re.search(r"^PINS (\d+) ;", text, re.M)
    end = text.find("\nEND PINS")
    if not start or end < 0:
        fail("no PINS section")
    body = text[start.end():end]
    entries = re.split(r"\n\s*- ", "\n" + body)[1:]
    if len(entries) != int(start.group(1)):
        fail(f"PINS says {start.group(1)} but {len(entries)} were read")

    pins = []
    for entry in entries:
        head = re.match(r"(\S+) \+ NET (\S+)", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        if not head or not direction:
            fail(f"cannot read pin entry '{entry[:60]}'")
        shapes = re.findall(
            r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*"
            r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not shapes:
            fail(f"pin {head.group(1)} has no placed shape")
        for layer, x1, y1, x2, y2, x, y, orient in shapes:
            if orient != "N":
                fail(f"pin {head.group(1)} is turned {orient}, which this script does not read")
            box = (int(x) + int(x1), int(y) + int(y1), int(x) + int(x2), int(y) + int(y2))
            pins.append({
                "name": head.group(1),
                "direction": direction.group(1).lower(),
                "layer": layer,
                "box": tuple(value / unit for value in box),
            })
    return pins


def edge_of(pin, edges):
    x1, y1, x2, y2 = pin["box"]
    for name, axis, fixed, (low, high) in edges:
        # A pin belongs to the edge that its box touches and along which its
        # centre lies: at the notch's inner corner a strap's pin reaches
        # past the corner, inside the die
        if axis == "x":
            along = (y1 + y2) / 2
            touches = x1 <= fixed <= x2 and low <= along <= high
        else:
            along = (x1 + x2) / 2
            touches = y1 <= fixed <= y2 and low <= along <= high
        if touches:
            return name, along
    fail(f"pin {pin['name']} at {pin['box']} lies on no edge of the die")


def bus_name(base, indices):
    if indices == [None]:
        return base
    indices = sorted(indices)
    if indices == list(range(indices[0], indices[-1] + 1)):
        return f"{base}[{indices[0]}..{indices[-1]}]"
    return f"{base}[{','.join(str(index) for index in indices)}]"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def number(value):
    return f"{value:,.2f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--target", default="make integration-tables")
    args = parser.parse_args()

    try:
        with open(args.def_file) as handle:
            text = handle.read()
    except OSError as error:
        fail(str(error))

    unit, points = read_header(text)
    width, height, inner = notch_of(points)
    edges = edges_of(width, height, inner)
    pins = read_pins(text, unit)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not design:
        fail("no DESIGN line")

    groups = defaultdict(list)
    for pin in pins:
        edge, along = edge_of(pin, edges)
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        base, index = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        groups[(edge, base, pin["direction"], pin["layer"])].append((index, along))

    notch_x, notch_y = inner
    lines = [
        f".. Generated by {args.target} (flow/pin_table.py) from {args.def_file}; do not edit.",
        "",
        f"Outline of ``{design.group(1)}``, in um, counter-clockwise from the origin:",
        "",
    ]
    start = points.index((0.0, 0.0)) if (0.0, 0.0) in points else 0
    ordered = points[start:] + points[:start]
    area = sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(ordered, ordered[1:] + ordered[:1])) / 2
    if area < 0:
        ordered = [ordered[0]] + ordered[1:][::-1]
    lines += table(["corner", "x", "y"], [[str(i + 1), number(x), number(y)] for i, (x, y) in enumerate(ordered)])
    lines += [
        "",
        f"The bounding box is {number(width)} x {number(height)} um and the L covers "
        f"{abs(area) / 1e6:.3f} mm2. The notch is the box from ({number(notch_x)}, {number(notch_y)}) "
        f"to ({number(width)}, {number(height)}), {number(width - notch_x)} x {number(height - notch_y)} um.",
        "",
        "Pins by edge. A span is the range of pin centres along the edge, in um",
        "(y on the vertical edges, x on the horizontal ones), and a bus row gives",
        "the pitch of its bits.",
        "",
    ]

    rows = []
    edge_order = [edge[0] for edge in edges]
    for (edge, base, direction, layer), members in sorted(
            groups.items(), key=lambda item: (edge_order.index(item[0][0]), min(a for _, a in item[1]))):
        indices = [index for index, _ in members]
        positions = sorted(along for _, along in members)
        span = number(positions[0]) if len(positions) == 1 else f"{number(positions[0])} to {number(positions[-1])}"
        steps = {round(b - a, 3) for a, b in zip(positions, positions[1:])}
        pitch = number(steps.pop()) if len(steps) == 1 else ("" if not steps else "varies")
        name = bus_name(base, indices) if None not in indices else base
        rows.append([edge, f"``{name}``", direction, layer, str(len(members)), span, pitch])
    lines += table(["edge", "ports", "dir", "layer", "pins", "span (um)", "pitch"], rows)
    lines.append("")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"pin_table: {len(pins)} pin shapes on {len({row[0] for row in rows})} edges, {len(rows)} rows, wrote {args.out}")


if __name__ == "__main__":
    main()
