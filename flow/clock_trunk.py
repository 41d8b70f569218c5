#!/usr/bin/env python3
"""Geometry of the clock trunks and the reset fan-outs.

Reads a plan (JSON) written by the layout's placement stage: the die, the
boxes that no buffer or clock wire may cross (macros with their halo, the
notch), and for each domain its clock pin, its taps and the macro clock
pins behind its macro taps. Writes the stages (JSON, and the same as a Tcl
dict): for a clock trunk, clkbuf_16 stages such that every path from the
pin to a tap has the same number of stages and about the same length; the
repeaters from each macro tap to its clock pins; and for a reset fan-out,
stages along the trunk's topology from the synchronizer.

Lengths are measured along shortest paths on a grid that avoids the boxes,
which is how the router runs a two-pin net between two stages. The topology
is built bottom-up: the two subtrees that would lie least far from the pin
once joined are joined first, at the point of the path between them where
both sides have the same length (deferred-merge embedding on the grid).
Where one side is longer than the path allows, the other takes a detour
through a waypoint chosen so that its length matches. Stages then sit where
every path crosses the same lengths from the pin, the cuts, spaced as far
apart as the wire and fanout that one stage may drive allow.

Usage: clock_trunk.py PLAN.json STAGES.json
       clock_trunk.py --assign PLAN.json STAGES.json trees|fanouts NAME SINKS.txt
The second form prints, for each sink (name x y a line), the tap nearest it
along the free paths.
"""

import collections
import json
import math
import sys


class Grid:
    def __init__(self, width, height, step, blocked):
        self.step = step
        self.nx = int(math.ceil(width / step))
        self.ny = int(math.ceil(height / step))
        self.free = bytearray(b"\x01") * (self.nx * self.ny)
        for x1, y1, x2, y2 in blocked:
            i1 = max(0, int(math.floor(x1 / step)))
            i2 = min(self.nx - 1, int(math.ceil(x2 / step)) - 1)
            j1 = max(0, int(math.floor(y1 / step)))
            j2 = min(self.ny - 1, int(math.ceil(y2 / step)) - 1)
            for j in range(j1, j2 + 1):
                row = j * self.nx
                for i in range(i1, i2 + 1):
                    self.free[row + i] = 0
        self._cache = {}

    def cell(self, x, y):
        i = min(self.nx - 1, max(0, int(x / self.step)))
        j = min(self.ny - 1, max(0, int(y / self.step)))
        return j * self.nx + i

    def xy(self, c):
        return ((c % self.nx + 0.5) * self.step, (c // self.nx + 0.5) * self.step)

    def snap(self, x, y):
        """Nearest free cell to a point."""
        start = self.cell(x, y)
        if self.free[start]:
            return start
        i0, j0 = start % self.nx, start // self.nx
        for r in range(1, max(self.nx, self.ny)):
            best = None
            for di in range(-r, r + 1):
                for dj in (-(r - abs(di)), r - abs(di)):
                    i, j = i0 + di, j0 + dj
                    if 0 <= i < self.nx and 0 <= j < self.ny and self.free[j * self.nx + i]:
                        best = j * self.nx + i
                        break
                if best is not None:
                    return best
        raise ValueError("no free cell near (%.0f, %.0f)" % (x, y))

    def bfs(self, source):
        """Distances in steps from a cell to every free cell, and parents."""
        if source in self._cache:
            return self._cache[source]
        n = self.nx * self.ny
        dist = [-1] * n
        parent = [-1] * n
        dist[source] = 0
        queue = collections.deque([source])
        nx, free = self.nx, self.free
        while queue:
            c = queue.popleft()
            d = dist[c] + 1
            i = c % nx
            for nb in (c - nx, c + nx, c - 1 if i > 0 else -1, c + 1 if i < nx - 1 else -1):
                if 0 <= nb < n and free[nb] and dist[nb] < 0:
                    dist[nb] = d
                    parent[nb] = c
                    queue.append(nb)
        self._cache[source] = (dist, parent)
        return dist, parent

    def path(self, a, b):
        """Cells of a shortest path from a to b, both included."""
        dist, parent = self.bfs(a)
        if dist[b] < 0:
            raise ValueError("no path between %s and %s" % (self.xy(a), self.xy(b)))
        cells = [b]
        while cells[-1] != a:
            cells.append(parent[cells[-1]])
        return cells[::-1]

    def detour(self, a, b, steps):
        """Cells of a path from a to b of about the given length, through one waypoint."""
        da, _ = self.bfs(a)
        db, _ = self.bfs(b)
        best, best_error = None, None
        for c in range(self.nx * self.ny):
            if da[c] < 0 or db[c] < 0:
                continue
            error = abs(da[c] + db[c] - steps)
            if best is None or error < best_error or (error == best_error and da[c] < da[best]):
                best, best_error = c, error
        return self.path(a, best) + self.path(best, b)[1:]


class Node:
    def __init__(self, cell, depth, tap=None):
        self.cell = cell
        self.depth = depth  # steps from this node down to each of its taps
        self.tap = tap
        self.children = []  # (node, cells from this node to the child, both included)


def build_topology(grid, taps, pin):
    """Deferred-merge embedding of the taps; returns the root node.

    Pairs are joined cheapest first, the cost being the length that the
    joined pair would have from the pin. The weight of the way to the pin
    in that cost is tried at a few values and the tree with the shortest
    common length kept."""
    dist_pin, _ = grid.bfs(pin)
    best = None
    for weight in (0.0, 0.25, 0.5, 0.75, 1.0):
        root = merge_taps(grid, taps, dist_pin, weight)
        length = dist_pin[root.cell] + root.depth
        if best is None or length < best[0]:
            best = (length, root)
    return best[1]


def merge_point(d, a, b):
    x = int(round((d + b - a) / 2.0))
    return min(max(x, 0), d)


def merge_taps(grid, taps, dist_pin, weight):
    nodes = [Node(grid.snap(*at), 0, name) for name, at in sorted(taps.items())]
    while len(nodes) > 1:
        best = None
        for i in range(len(nodes)):
            dist, _ = grid.bfs(nodes[i].cell)
            for j in range(i + 1, len(nodes)):
                d = dist[nodes[j].cell]
                a, b = nodes[i].depth, nodes[j].depth
                merged = max((d + a + b) / 2.0, a, b)
                cost = merged
                if weight:
                    cells = grid.path(nodes[i].cell, nodes[j].cell)
                    cost += weight * dist_pin[cells[merge_point(d, a, b)]]
                if best is None or cost < best[0]:
                    best = (cost, i, j, d)
        _, i, j, d = best
        a, b = nodes[i], nodes[j]
        cells = grid.path(a.cell, b.cell)
        x = int(round((d + b.depth - a.depth) / 2.0))
        if 0 <= x <= d:
            merged = Node(cells[x], a.depth + x)
            merged.children = [(a, cells[: x + 1][::-1]), (b, cells[x:])]
        elif x < 0:
            merged = Node(a.cell, a.depth)
            merged.children = [(a, [a.cell]), (b, grid.detour(a.cell, b.cell, a.depth - b.depth))]
        else:
            merged = Node(b.cell, b.depth)
            merged.children = [(a, grid.detour(b.cell, a.cell, b.depth - a.depth)), (b, [b.cell])]
        nodes = [n for k, n in enumerate(nodes) if k not in (i, j)] + [merged]
    return nodes[0]


def corners(grid, cells):
    """The polyline of a path, as its end points and bends, in microns."""
    points = [grid.xy(c) for c in cells]
    if len(points) <= 2:
        return points
    out = [points[0]]
    for k in range(1, len(points) - 1):
        p, q, r = points[k - 1], points[k], points[k + 1]
        if (q[0] - p[0]) * (r[1] - q[1]) != (q[1] - p[1]) * (r[0] - q[0]):
            out.append(q)
    out.append(points[-1])
    return out


def matched_trunk(grid, tree, max_wire, max_fanout):
    """Stages of a clock trunk: equal counts and lengths from the pin to every tap.

    The taps are joined by deferred-merge embedding, so that the lengths
    from the pin agree. Every path then passes the same cut points,
    measured as length from the pin, so the stage counts agree. The cuts
    are as far apart as the stage before each allows: no stage drives more
    than max_wire of trunk or more than max_fanout stages of the next cut.
    """
    pin = grid.snap(*tree["root"])
    merged = build_topology(grid, tree["taps"], pin)
    root = Node(pin, 0)
    root.children = [(merged, grid.path(pin, merged.cell))]
    total = max(e["end"] for e in edges_of(root))
    cuts = find_cuts(grid, tree, root, max_wire, max_fanout)
    return lay_stages(grid, tree, pin, root, total, cuts), merged


def find_cuts(grid, tree, root, max_wire, max_fanout):
    """Cut points, as lengths from the pin, where every path has a stage."""
    edges = edges_of(root)
    total = max(e["end"] for e in edges)
    limit = max_wire / grid.step

    def holders(cut):
        return [i for i, e in enumerate(edges) if e["start"] < cut <= e["end"] or (cut == 0 and i == 0)]

    def load(index, cut, nxt):
        e = edges[index]
        wire = max(0, min(e["end"], nxt) - max(e["start"], cut))
        if e["start"] < nxt <= e["end"]:
            return wire, 1
        fanout = 0
        if nxt > e["end"]:
            for child in e["children"]:
                w, f = load(child, cut, nxt)
                wire += w
                fanout += f
        return wire, fanout

    def feasible(cut, nxt):
        for index in holders(cut):
            wire, fanout = load(index, cut, nxt)
            if wire > limit or fanout > max_fanout:
                return False
        return True

    def worst(cut, nxt):
        return max(load(index, cut, nxt)[0] for index in holders(cut))

    # Fewest cuts first, then the most even: the largest load that any
    # stage drives is kept least.
    best = {0: (0, 0.0, None)}
    for position in range(1, total + 1):
        options = []
        for before, (count, heaviest, _) in best.items():
            if before < position and feasible(before, position):
                options.append((count + 1, max(heaviest, worst(before, position)), before))
        if options:
            best[position] = min(options)
    if total not in best:
        raise ValueError("%s: no stages can drive the trunk" % tree["name"])
    cuts = [total]
    while cuts[-1] != 0:
        cuts.append(best[cuts[-1]][2])
    return cuts[::-1]


def edges_of(root):
    edges = []

    def collect(node, cells, start, parent):
        index = len(edges)
        end = start + len(cells) - 1
        edges.append({"cells": cells, "start": start, "end": end, "node": node, "children": []})
        if parent >= 0:
            edges[parent]["children"].append(index)
        for child, child_cells in node.children:
            collect(child, child_cells, start + len(cells) - 1, index)

    collect(root, [root.cell], 0, -1)
    return edges


def lay_stages(grid, tree, pin, root, total, cuts, matched=True):
    edges = edges_of(root)
    stages = []
    lines = []

    def add_stage(cell, parent, level, kind):
        x, y = grid.xy(cell)
        stages.append({"id": len(stages), "parent": parent, "x": round(x, 1), "y": round(y, 1),
                       "level": level, "kind": kind, "taps": []})
        return len(stages) - 1

    def place(index, parent, level):
        e = edges[index]
        node = e["node"]
        lines.append([list(p) for p in corners(grid, e["cells"])])
        last = len(cuts) - 1
        for k in range(level + 1, last):
            # rounding at the merges leaves a leaf a step or two short
            if e["start"] < cuts[k] <= e["end"] + (2 if node.tap is not None and matched else 0):
                at = min(cuts[k] - e["start"], len(e["cells"]) - 1)
                if node.tap is not None and at == len(e["cells"]) - 1:
                    break
                parent = add_stage(e["cells"][at], parent, k, "trunk")
                level = k
        if node.tap is not None:
            if matched and level != last - 1:
                raise ValueError("tap %s reached at stage %d of %d" % (node.tap, level + 1, last))
            parent = add_stage(node.cell, parent, last, "tap")
            stages[parent]["tap"] = node.tap
            return
        for child in e["children"]:
            place(child, parent, level)

    first = add_stage(pin, -1, 0, "root")
    place(0, first, 0)
    for stage in stages:
        if stage["kind"] == "tap":
            s = stage
            while s is not None:
                s["taps"].append(stage["tap"])
                s = stages[s["parent"]] if s["parent"] >= 0 else None
    return {"stages": stages, "edges": lines, "count": len(cuts), "length_um": total * grid.step,
            "cuts_um": [c * grid.step for c in cuts]}


def branches(grid, tree, spacing):
    """Repeaters on the way from a macro tap to each of its clock pins: the
    first beside the tap, so that the tap drives short stubs only, and then
    one every spacing at most."""
    out = {}
    for branch in tree.get("branches", []):
        cells = grid.path(grid.snap(*tree["taps"][branch["tap"]]), grid.snap(*branch["at"]))
        steps = len(cells) - 1
        count = int(math.ceil(steps * grid.step / spacing))
        points = []
        for k in range(count):
            index = max(1, int(round(k * steps / float(count)))) if steps > 1 else 0
            points.append(list(grid.xy(cells[index])))
        out[branch["pin"]] = {"tap": branch["tap"], "repeaters": points,
                              "length_um": steps * grid.step,
                              "path": [list(p) for p in corners(grid, cells)]}
    return out


def fanout(grid, merged, start, max_wire, max_fanout, name):
    """Stages of a reset fan-out: the trunk's topology from the
    synchronizer, with stages at cuts chosen as for the trunk but with no
    lengths to match, so that each tap's stage sits at the tap."""
    top = Node(grid.snap(*start), 0)
    top.children = [(merged, grid.path(top.cell, merged.cell))]
    total = max(e["end"] for e in edges_of(top))
    cuts = find_cuts(grid, {"name": name}, top, max_wire, max_fanout)
    return lay_stages(grid, {"name": name}, top.cell, top, total, cuts, matched=False)


def assign(plan_file, stage_file, kind, name, sink_file):
    with open(plan_file) as handle:
        plan = json.load(handle)
    with open(stage_file) as handle:
        stages = json.load(handle)[kind][name]["stages"]
    grid = Grid(plan["width"], plan["height"], plan["grid"], plan["blocked"])
    taps = [(s["tap"], grid.snap(s["x"], s["y"])) for s in stages if s["kind"] == "tap"]
    maps = [(tap, grid.bfs(cell)[0]) for tap, cell in taps]
    lines = []
    with open(sink_file) as handle:
        for line in handle:
            sink, x, y = line.split()
            cell = grid.snap(float(x), float(y))
            best = min(maps, key=lambda m: (m[1][cell] < 0, m[1][cell]))
            if best[1][cell] < 0:
                raise ValueError("sink %s reaches no tap" % sink)
            lines.append("%s %s" % (sink, best[0]))
    print("\n".join(lines))


def tcl(value):
    """A Tcl word for a value: dicts and lists as braced lists."""
    if isinstance(value, dict):
        return "{" + " ".join("%s %s" % (tcl(k), tcl(v)) for k, v in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl(v) for v in value) + "}"
    text = str(value)
    if not text or any(c in text for c in " {}[]$\\\"\t\n;"):
        return "{" + text + "}"
    return text


def main():
    if len(sys.argv) == 7 and sys.argv[1] == "--assign":
        assign(*sys.argv[2:])
        return
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    with open(sys.argv[1]) as handle:
        plan = json.load(handle)
    grid = Grid(plan["width"], plan["height"], plan["grid"], plan["blocked"])
    out = {"trees": {}, "fanouts": {}}
    roots = {}
    for tree in plan["trees"]:
        result, root = matched_trunk(grid, tree, plan["max_wire"], plan["max_fanout"])
        out["trees"][tree["name"]] = result
        roots[tree["name"]] = root
        print("%s: %d taps, %d stages on every path, %.0f um from pin to every tap, %d buffers, cuts at %s um" % (
            tree["name"], len(tree["taps"]), result["count"], result["length_um"], len(result["stages"]),
            " ".join("%.0f" % c for c in result["cuts_um"])))
        result["branches"] = branches(grid, tree, plan["branch_spacing"])
    for item in plan.get("fanouts", []):
        result = fanout(grid, roots[item["tree"]], item["root"], plan["reset_wire"], plan["max_fanout"], item["name"])
        out["fanouts"][item["name"]] = result
        print("%s: %d buffers along the %s topology" % (item["name"], len(result["stages"]), item["tree"]))
    with open(sys.argv[2], "w") as handle:
        json.dump(out, handle, indent=1)
    # the same as a Tcl dict, for the layout scripts
    with open(sys.argv[2].rsplit(".", 1)[0] + ".tcl", "w") as handle:
        handle.write("set trunk_data %s\n" % tcl(out))


if __name__ == "__main__":
    main()
