#!/usr/bin/env python3
"""Judge the flat timing reports: every mode and corner read, every net annotated, no negative slack."""

import argparse
import re
import sys
from pathlib import Path

HEADER = re.compile(r"^mode (\S+) clk (\d+(?:\.\d+)?) corner (\S+) clocks (\S+) parasitics (\S+)$")
PATH = re.compile(r"^(max|min) (\S+) (-?\d+\.\d+) (\S+) -> (\S+)$")
CHECKS = {"max": "setup", "min": "hold"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--final", action="store_true", help="extracted parasitics and propagated clocks only")
    parser.add_argument("--partitions", type=int, required=True, help="partition instances in the top")
    parser.add_argument("reports", nargs="+", help="one report of flat_timing.tcl for each mode and corner")
    args = parser.parse_args()

    faults, rows, estimated = [], [], False
    periods, mode_faults = {}, {}
    for path in args.reports:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            faults.append(f"{path}: {error.strerror}")
            continue
        header = HEADER.match(lines[0]) if lines else None
        if not header:
            faults.append(f"{path}: no header line")
            continue
        mode, period, corner, clocks, parasitics = header.groups()
        if periods.setdefault(mode, float(period)) != float(period):
            faults.append(f"{mode} {corner}: clk period {period} ns, but {periods[mode]:g} ns at another corner")
        first_fault = len(faults)
        if (clocks, parasitics) != ("propagated", "extracted"):
            estimated = True
            if args.final:
                faults.append(f"{mode} {corner}: {clocks} clocks and {parasitics} parasitics, not a final check")
        seen = set()
        for line in lines[1:]:
            match = PATH.match(line)
            if match:
                check, group, slack, start, end = match.groups()
                seen.add((check, group))
                rows.append((mode, corner, CHECKS[check], group, float(slack), f"{start} -> {end}"))
                if float(slack) < 0:
                    faults.append(f"{mode} {corner} {CHECKS[check]} {group}: {slack} ns, {start} -> {end}")
            elif re.fullmatch(r"(max|min) \S+ none", line):
                faults.append(f"{mode} {corner}: no {CHECKS[line.split()[0]]} path for {line.split()[1]}")
            elif line.startswith("unannotated "):
                count = int(line.split()[1])
                if count:
                    faults.append(f"{mode} {corner}: loaded nets without parasitics: {count} ({' '.join(line.split()[2:])}); "
                                  "do the netlists and parasitics come from the same layouts?")
                seen.add(("annotation", ""))
            elif line.startswith("unknown "):
                if int(line.split()[1]):
                    faults.append(f"{mode} {corner}: names in the parasitics that the netlists lack: "
                                  f"{line.split(maxsplit=1)[1]}; are the netlists complete?")
                seen.add(("names", ""))
            else:
                faults.append(f"{path}: cannot read '{line}'")
        wanted = {("annotation", ""), ("names", ""), ("max", "all"), ("min", "all")}
        for check, group in sorted(wanted - seen):
            faults.append(f"{mode} {corner}: no {CHECKS.get(check, check)} line for {group or 'the parasitics'}")
        for check in CHECKS:
            crossing = len([group for seen_check, group in seen if seen_check == check and group != "all"])
            if crossing != args.partitions:
                faults.append(f"{mode} {corner}: {CHECKS[check]} figures for {crossing} partitions, not {args.partitions}")
        mode_faults[mode] = mode_faults.get(mode, 0) + len(faults) - first_fault

    print(f"{'mode':10} {'clk':>10} {'corner':18} {'check':6} {'paths':8} {'slack ns':>9}  worst path")
    for mode, corner, check, group, slack, path in rows:
        print(f"{mode:10} {1000 / periods[mode]:>6.1f} MHz {corner:18} {check:6} {group:8} {slack:>9.3f}  {path}")
    if estimated and not args.final:
        print("NOTE  ideal clocks or estimated parasitics: these figures come from placement, not the final layout")
    for mode, count in mode_faults.items():
        verdict = f"FAIL  {mode}: {count} faults" if count else f"PASS  {mode}: no negative setup or hold slack"
        print(f"{verdict} with clk at {1000 / periods[mode]:.1f} MHz ({periods[mode]:g} ns)")
    for fault in faults:
        print(f"FAIL  {fault}")
    if faults:
        print(f"FAIL  flat timing: {len(faults)} faults")
        return 1
    print(f"PASS  flat timing: no negative setup or hold slack in {len(args.reports)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
