"""Copy a netlist with one scan connection cut: the SCD pin of a flop is tied low."""

import re
import sys

source, target, flop = sys.argv[1:4]
text = open(source).read()
start = text.find(f"\\{flop} ")
if start < 0:
    start = text.find(f" {flop} ")
if start < 0:
    sys.exit(f"no instance {flop} in {source}")
end = text.index(");", start)
cell, count = re.subn(r"\.SCD\([^)]*\)", ".SCD(1'b0)", text[start:end])
if count != 1:
    sys.exit(f"{flop} has {count} SCD pins")
open(target, "w").write(text[:start] + cell + text[end:])
print(f"cut the scan input of {flop}")
