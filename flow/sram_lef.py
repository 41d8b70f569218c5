#!/usr/bin/env python3
"""Copy an SRAM LEF with a gate area on every input pin, for antenna repair."""

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--gate-area", type=float, default=0.06)
args = parser.parse_args()

# The kit's SRAM abstracts carry no antenna values, so the router would
# take their inputs as gateless and leave long wires into them unrepaired.
lines = []
pin = None
marked = 0
for line in open(args.source):
    lines.append(line)
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1]
    elif words[:1] == ["END"] and pin is not None and words[1:2] == [pin]:
        pin = None
    elif pin is not None and re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
        indent = line[: len(line) - len(line.lstrip())]
        lines.append(f"{indent}ANTENNAGATEAREA {args.gate_area:g} ;\n")
        marked += 1

if marked == 0:
    raise SystemExit(f"{args.source}: no input pins found")
with open(args.target, "w") as out:
    out.writelines(lines)
print(f"{args.target}: gate area {args.gate_area:g} um2 on {marked} input pins")
