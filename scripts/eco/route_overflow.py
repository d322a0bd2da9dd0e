#!/usr/bin/env python3
"""Overflow of the last global route in a router log, which must be zero.

A log without a final congestion report fails as an overflow does, since
the route's outcome is then unknown.
"""

import re
import sys

TOTAL = re.compile(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")


def overflow(path):
    with open(path, errors="replace") as stream:
        lines = stream.read().splitlines()
    starts = [number for number, line in enumerate(lines) if "Final congestion report" in line]
    if not starts:
        raise ValueError("holds no final congestion report of a global route")
    for line in lines[starts[-1] + 1:]:
        if line.startswith("Total"):
            match = TOTAL.match(line)
            if not match:
                raise ValueError(f"unparsed total of the congestion report: {line.strip()}")
            return int(match.group(3))
    raise ValueError("the final congestion report has no total line")


def main():
    if len(sys.argv) != 2:
        print("usage: route_overflow.py LOG", file=sys.stderr)
        return 2
    path = sys.argv[1]
    try:
        total = overflow(path)
    except (OSError, ValueError) as error:
        print(f"route_overflow: {path}: {error}", file=sys.stderr)
        return 1
    print(f"global route overflow {total}")
    if total:
        print(f"route_overflow: {path}: the global route ends with an overflow of {total}, not 0", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
