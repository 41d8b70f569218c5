#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into internal wires."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("ports", nargs="+")
args = parser.parse_args()

text = open(args.netlist).read()
head_end = text.index(");") + 2
head, body = text[:head_end], text[head_end:]
for port in args.ports:
    name = re.escape(port)
    head, count = re.subn(rf"\s*\b{name},|,\s*\b{name}(?=\);)", "", head)
    if count != 1:
        raise SystemExit(f"port {port} not found in the module header")
    body, count = re.subn(rf"^(\s*)output(\s+(\[[^\]]*\]\s*)?{name};)$", r"\1wire\2", body, count=1, flags=re.M)
    if count != 1:
        raise SystemExit(f"port {port} has no output declaration")
open(args.output, "w").write(head + body)
