#!/usr/bin/env python3
"""Area of the hold cells of one level against its share of the cell area."""

import argparse
import fnmatch
import re
import sys
from collections import Counter

import def_file

# The timing repair names every cell that it inserts for hold holdN, and no
# other step of the flow uses that name, so the name identifies them. A cell
# of that name that is not a buffer or delay cell means the naming has changed.
HOLD_NAME = re.compile(r"hold\d+")
HOLD_KINDS = {"buffer", "delay"}
NOT_COUNTED = {"fill", "decap", "tap"}


def read_library(path):
    with open(path) as stream:
        rows = [line.rstrip("\n").split("\t") for line in stream]
    if len(rows) < 2 or rows[0][:4] != ["cell", "kind", "logic_inputs", "area_um2"]:
        raise ValueError(f"{path} is no cell table")
    return {row[0]: (row[1], float(row[3])) for row in rows[1:]}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--library", required=True, help="cells.tsv of the cell list script")
    parser.add_argument("--macro", action="append", default=[], help="pattern of a macro or hardened block master")
    parser.add_argument("--limit", type=float, required=True, help="percent of the cell area")
    args = parser.parse_args()

    try:
        library = read_library(args.library)
        design = def_file.read(args.def_path)
    except (OSError, ValueError, def_file.DefError) as error:
        print(f"FAIL  {args.level}: the check cannot run: {error}")
        return 1

    cell_area, hold_area, hold_masters, faults = 0.0, 0.0, Counter(), []
    for name, (master, *_) in design["components"].items():
        if any(fnmatch.fnmatchcase(master, pattern) for pattern in args.macro):
            continue
        if master not in library:
            faults.append(f"{name} is {master}, which is no library cell")
            continue
        kind, area = library[master]
        if kind in NOT_COUNTED:
            continue
        cell_area += area
        if HOLD_NAME.fullmatch(name):
            if kind not in HOLD_KINDS:
                faults.append(f"{name} is {master} ({kind}), which is no buffer or delay cell")
            hold_area += area
            hold_masters[master] += 1
    for fault in faults:
        print(f"FAIL  {args.level}: {fault}")
    if not cell_area:
        print(f"FAIL  {args.level}: no standard cells in {args.def_path}")
        return 1

    share = 100.0 * hold_area / cell_area
    for master, count in sorted(hold_masters.items()):
        print(f"      {count:6d}  {master}")
    verdict = "PASS" if share < args.limit and not faults else "FAIL"
    print(f"{verdict:5} {args.level}: {sum(hold_masters.values())} hold cells, {hold_area:.0f} um2 of "
          f"{cell_area:.0f} um2 of cells, {share:.2f}% (under {args.limit:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
