#!/usr/bin/env python3
"""Start in ps of an activity window of whole blocks that ends with the main bench's workload run."""

import argparse
import re
import sys

BLOCK_CYCLES = 5120


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of a passing workload run with the end marker")
    parser.add_argument("--period", type=float, required=True, help="clk period in ns")
    parser.add_argument("--blocks", type=int, required=True, help="blocks in the window")
    arguments = parser.parse_args()

    try:
        text = open(arguments.log).read()
    except OSError as error:
        print(f"supply_window: {error}", file=sys.stderr)
        return 1
    if "BENCH PASS" not in text:
        print(f"supply_window: {arguments.log}: no BENCH PASS", file=sys.stderr)
        return 1
    ends = re.findall(r"^SUPPLY END ([0-9.]+) ns$", text, re.MULTILINE)
    if len(ends) != 1:
        print(f"supply_window: {arguments.log}: {len(ends)} end markers, not one", file=sys.stderr)
        return 1

    start_ns = float(ends[0]) - arguments.blocks * BLOCK_CYCLES * arguments.period
    if start_ns <= 0:
        print(f"supply_window: {arguments.log}: the run is shorter than {arguments.blocks} blocks", file=sys.stderr)
        return 1
    print(round(start_ns * 1000))
    return 0


if __name__ == "__main__":
    sys.exit(main())
