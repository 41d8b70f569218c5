#!/usr/bin/env python3
"""Picture of the clock trunks and reset fan-outs on the floorplan."""

import json
import sys

import klayout.db as db
import klayout.lay as lay

HALO = 10.0
IMAGE = (1600, 1460)
TEXT_SIZE = 42.0
TREE_COLOURS = [(0x1f5fd0, 0x0a2a6e), (0xd0281e, 0x6e0f08), (0x7a3fc0, 0x3a1566)]
FANOUT_COLOURS = [(0xf08c00, 0x7a4300), (0x00a0a0, 0x005459), (0x1e9e3a, 0x0c5a1c)]


def fail(message):
    sys.exit(f"trunk_picture: {message}")


def load(path, keys):
    try:
        with open(path) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if not isinstance(data, dict):
        fail(f"{path} is not a JSON object")
    missing = [key for key in keys if not data.get(key)]
    if missing:
        fail(f"{path} lacks {', '.join(missing)}")
    return data


def square(x, y, size):
    return db.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2)


def place_labels(taps, obstacles, die, notch):
    # each label takes the spot of eight around its tap that overlaps the fewest labels, wires and macro edges
    halign = [db.HAlign.HAlignLeft, db.HAlign.HAlignCenter, db.HAlign.HAlignRight]
    valign = [db.VAlign.VAlignBottom, db.VAlign.VAlignCenter, db.VAlign.VAlignTop]
    spots = [(1, 0), (-1, 0), (0, 1), (0, -1), (1, 1), (1, -1), (-1, 1), (-1, -1)]
    placed, labels = [], []
    for name, x, y in sorted(taps, key=lambda tap: (tap[2], tap[1])):
        width = 0.85 * TEXT_SIZE * len(name)
        best = None
        for sx, sy in spots:
            anchor = db.DVector(x + sx * 34.0, y + sy * 26.0)
            left = anchor.x - width * (1 - sx) / 2
            bottom = anchor.y - TEXT_SIZE * (1 - sy) / 2
            box = db.DBox(left, bottom, left + width, bottom + TEXT_SIZE)
            score = 100 * sum(box.enlarged(20, 8).overlaps(other) for other in placed)
            score += 100 * (not die.contains(box.p1) or not die.contains(box.p2) or box.overlaps(notch))
            score += sum(weight * box.overlaps(other) for other, weight in obstacles)
            if best is None or score < best[0]:
                best = (score, box, anchor, sx, sy)
        _, box, anchor, sx, sy = best
        placed.append(box)
        labels.append(db.DText(name, db.DTrans(anchor), TEXT_SIZE, 2))
        labels[-1].halign, labels[-1].valign = halign[1 - sx], valign[1 - sy]
    return labels


def main():
    if len(sys.argv) != 4:
        fail("usage: trunk_picture.py PLAN.json STAGES.json OUT.png")
    plan_file, stages_file, out_file = sys.argv[1:]
    plan = load(plan_file, ["width", "height", "blocked"])
    stages = load(stages_file, ["trees", "fanouts"])

    # die, notch and macros
    die = db.DBox(0, 0, plan["width"], plan["height"])
    x1, y1, x2, y2 = plan["blocked"][-1]
    notch = db.DBox(x1 + HALO * (x1 > 0), y1 + HALO * (y1 > 0),
                    x2 - HALO * (x2 < die.right), y2 - HALO * (y2 < die.top))

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("trunks")
    styles = []

    def layer(fill, frame=None, dither=0, width=0):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{len(styles) + 1}/0@1"
        properties.fill_color, properties.frame_color = fill, fill if frame is None else frame
        properties.dither_pattern, properties.width = dither, width
        styles.append(properties)
        return top.shapes(layout.layer(len(styles), 0))

    # Fan-out wires are cut into dashes by diagonal stripes, because KLayout's own
    # line styles leave a thin solid line between the dashes of a wide line.
    stripes = db.Region()
    for start in range(0, int(die.width() + die.height()), 50):
        corners = [(start, 0), (start + 30, 0), (start + 30 - die.top, die.top), (start - die.top, die.top)]
        stripes.insert(db.DPolygon([db.DPoint(x, y) for x, y in corners]).to_itype(layout.dbu))

    def wire(points, trunk):
        path = db.Region(db.DPath(points, 6.0 if trunk else 3.5).to_itype(layout.dbu))
        return path if trunk else path & stripes

    # legend frame, cut out of the notch hatching
    captions = [f"{name} trunk" for name in stages["trees"]] + [f"{name} fan-out" for name in stages["fanouts"]] + ["tap"]
    pitch = 90.0
    width = 340 + 0.85 * TEXT_SIZE * max(len(caption) for caption in captions)
    frame = db.DBox(notch.center().x - width / 2, notch.top - 140 - len(captions) * pitch,
                    notch.center().x + width / 2, notch.top - 100)
    layer(0x909090, dither=5).insert(db.Region(notch.to_itype(layout.dbu)) - db.Region(frame.to_itype(layout.dbu)))

    obstacles = []
    macro_shapes = layer(0xe8e8e8, 0x707070, width=2)
    for box in plan["blocked"][:-1]:
        macro = db.DBox(*box).enlarged(-HALO, -HALO)
        macro_shapes.insert(macro)
        obstacles += [(edge.bbox(), 1) for edge in db.DPolygon(macro).each_edge()]

    outline = db.Region(die.to_itype(layout.dbu)) - db.Region(notch.to_itype(layout.dbu))
    layer(0x000000, dither=1, width=2).insert(outline + db.Region(frame.to_itype(layout.dbu)))

    # trees, fan-outs and their stages
    taps, samples = {}, []
    for group, colours in (("trees", TREE_COLOURS), ("fanouts", FANOUT_COLOURS)):
        for index, (name, tree) in enumerate(stages[group].items()):
            line, dark = colours[index % len(colours)]
            trunk = group == "trees"
            edges = layer(line, width=3 if trunk else 1)
            stage_shapes = layer(dark if trunk else line)
            tap_shapes = layer(dark, 0x000000) if trunk else stage_shapes
            try:
                for edge in tree["edges"]:
                    points = [db.DPoint(x, y) for x, y in edge]
                    edges.insert(wire(points, trunk))
                    obstacles += [(db.DBox(a, b).enlarged(3, 3), 3) for a, b in zip(points, points[1:])]
                for stage in tree["stages"]:
                    is_tap = stage["kind"] == "tap"
                    box = square(stage["x"], stage["y"], [[12.0, 16.0], [25.0, 40.0]][trunk][is_tap])
                    (tap_shapes if is_tap else stage_shapes).insert(box)
                    obstacles.append((box, 3))
                    if is_tap:
                        taps[stage["tap"]] = (stage["tap"], stage["x"], stage["y"])
            except (KeyError, TypeError, ValueError) as error:
                fail(f"{stages_file}: {group} {name} lacks {error} or has it malformed")
            samples.append((edges, stage_shapes, tap_shapes, trunk))

    # legend
    text = layer(0x000000)
    x = frame.left + 50
    for row, caption in enumerate(captions):
        y = frame.top - 60 - row * pitch
        if row < len(samples):
            edges, stage_shapes, _, trunk = samples[row]
            edges.insert(wire([db.DPoint(x, y), db.DPoint(x + 220, y)], trunk))
            stage_shapes.insert(square(x + 110, y, 25.0 if trunk else 12.0))
        else:
            samples[0][2].insert(square(x + 110, y, 40.0))
        label = db.DText(caption, db.DTrans(db.DVector(x + 270, y)), TEXT_SIZE, 2)
        label.valign = db.VAlign.VAlignCenter
        text.insert(label)

    # tap names
    for label in place_labels(taps.values(), obstacles, die, notch):
        text.insert(label)

    # render
    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false")):
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.clear_layers()
    for properties in styles:
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    margin = 30.0
    height = (die.width() + 2 * margin) * IMAGE[1] / IMAGE[0]
    target = db.DBox(-margin, die.center().y - height / 2, die.right + margin, die.center().y + height / 2)
    try:
        view.save_image_with_options(out_file, IMAGE[0], IMAGE[1], 2, 1, 0, target, False)
    except RuntimeError as error:
        fail(f"cannot write {out_file}: {error}")


if __name__ == "__main__":
    main()
