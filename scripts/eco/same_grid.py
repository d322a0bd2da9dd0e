#!/usr/bin/env python3
"""The supply grid of two DEFs is the same: every special net, with its wiring, unchanged."""

import hashlib
import re
import sys


def special_nets(path):
    """{net: sha256 of its statement}, from the SPECIALNETS section."""
    nets, inside, statement = {}, False, []
    with open(path, errors="replace") as stream:
        for line in stream:
            words = line.split()
            if not inside:
                inside = words[:1] == ["SPECIALNETS"]
                continue
            if words[:2] == ["END", "SPECIALNETS"]:
                return nets
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(statement)
                match = re.match(r"-\s+(\S+)", text)
                if not match:
                    raise ValueError(f"{path}: cannot read '{text[:60]}'")
                nets[match.group(1)] = hashlib.sha256(text.encode()).hexdigest()
                statement = []
    raise ValueError(f"{path}: no complete SPECIALNETS section")


def main():
    if len(sys.argv) != 3:
        print("usage: same_grid.py START.def CHANGED.def")
        return 2
    try:
        start, changed = special_nets(sys.argv[1]), special_nets(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"FAIL  grid: {error}")
        return 1
    if not start:
        print(f"FAIL  grid: {sys.argv[1]} has no special net")
        return 1
    differ = sorted(name for name in set(start) | set(changed) if start.get(name) != changed.get(name))
    if differ:
        print(f"FAIL  grid: special nets differ from the start: {' '.join(differ)}")
        return 1
    print(f"PASS  grid: {len(start)} special nets ({' '.join(sorted(start))}) as in the start")
    return 0


if __name__ == "__main__":
    sys.exit(main())
