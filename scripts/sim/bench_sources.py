#!/usr/bin/env python3
"""Defines and files of a design's main testbench, one a line, for a simulator's source list."""

import argparse
import json
import os
import sys


def listed(value):
    return [] if value is None else list(value) if isinstance(value, (list, tuple)) else [value]


def defines(table):
    value = table.get("defines")
    if isinstance(value, dict):
        return [f"{name}={setting}" for name, setting in value.items()]
    return [str(name) for name in listed(value)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="designs/NAME.json")
    parser.add_argument("--top", action="store_true", help="print the bench's top module alone")
    args = parser.parse_args()
    try:
        with open(args.design) as handle:
            design = json.load(handle)
        bench = design["bench"]
        top = bench["top"]
        files = listed(bench["files"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"bench_sources: cannot read the bench of {args.design}: {error}", file=sys.stderr)
        return 1
    if args.top:
        print(top)
        return 0
    for name in defines(design) + defines(bench):
        print(f"+define+{name}")
    # A bare name may stand for a file in tb/, as the sign-off command reads it
    for name in files:
        print(os.path.join("tb", name) if not os.path.exists(name) and os.path.exists(os.path.join("tb", name)) else name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
