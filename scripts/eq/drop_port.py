#!/usr/bin/env python3
"""Copy of a flat netlist without one output port, for an equivalence check
that leaves that port out of the comparison (scan outputs)."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--port", required=True)
parser.add_argument("-o", "--out", required=True)
args = parser.parse_args()

text = open(args.netlist).read()
port = re.escape(args.port)

# Port list, declaration and the assignments that drive the port
patterns = [
    (rf"\n\s*{port},", ""),
    (rf",\s*\n\s*{port}\)", ")"),
    (rf"\n\s*output\s+(\[\d+:\d+\]\s*)?{port}\s*;", ""),
    (rf"\n\s*assign\s+{port}(\[\d+\])?\s*=[^;]*;", ""),
]
counts = []
for pattern, replacement in patterns:
    text, count = re.subn(pattern, replacement, text)
    counts.append(count)

if counts[2] != 1 or counts[0] + counts[1] != 1:
    sys.exit(f"drop_port: {args.port} is not a single output port of {args.netlist}")
if re.search(rf"\b{port}\b", text):
    sys.exit(f"drop_port: {args.port} is still used in {args.netlist} after removal")

open(args.out, "w").write(text)
print(f"drop_port: removed {args.port} and {counts[3]} assignments")
