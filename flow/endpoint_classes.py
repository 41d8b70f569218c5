#!/usr/bin/env python3
"""Group the endpoints of a timing report (report_checks -format end)
into classes: the register's name with indices and the cell suffix taken
off, per path group. Prints count, worst slack and total negative slack of
each class, worst first."""
import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("report")
parser.add_argument("--top", type=int, default=40)
args = parser.parse_args()

classes = defaultdict(lambda: [0, float("inf"), 0.0])
group = None
parsed = 0
for line in open(args.report):
    match = re.match(r"max_delay/setup group (\S+)", line)
    if match:
        group = match.group(1)
        continue
    match = re.match(r"(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((?:VIOLATED|MET)\)", line)
    if not match:
        continue
    if group is None:
        sys.exit("endpoint line before any path group: " + line.strip())
    name = match.group(1)
    name = re.sub(r"\$_\w+_", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    name = re.sub(r"\.g_(\w+?)\d+\.", r".g_\1*.", name)
    name = re.sub(r"_\d+_", "_*_", name)
    entry = classes[(group, name)]
    slack = float(match.group(5))
    entry[0] += 1
    entry[1] = min(entry[1], slack)
    entry[2] += min(slack, 0.0)
    parsed += 1
if parsed == 0:
    sys.exit("no endpoint parsed from " + args.report)
print(f"{parsed} endpoints in {len(classes)} classes")
print(f"{'group':<14} {'count':>6} {'worst':>7} {'tns':>9}  class")
for (group, name), (count, worst, tns) in sorted(classes.items(), key=lambda item: item[1][1])[:args.top]:
    print(f"{group:<14} {count:>6} {worst:>7.2f} {tns:>9.1f}  {name}")
