#!/usr/bin/env python3
"""Table of the worst paths through the nets of a metal-only change, from one report per mode and corner."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="MODE_CORNER.tsv files from eco_paths.tcl")
    args = parser.parse_args()

    worst, failed = {}, []
    for path in args.reports:
        scene = path.rsplit("/", 1)[-1].removesuffix(".tsv")
        try:
            lines = [line.rstrip("\n").split("\t") for line in open(path) if line.strip()]
        except OSError as error:
            print(f"FAIL  eco paths: {error}")
            return 1
        if not lines:
            failed.append(f"{scene}: empty report")
        for fields in lines:
            if len(fields) == 2 or fields[2] == "none":
                failed.append(f"{scene}: {fields[0]} has {' '.join(fields[1:])} path")
                continue
            net, check, slack, start, end = fields[0], fields[1], float(fields[2]), fields[3], fields[4]
            key = (net, check)
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, scene, start, end)
            if slack < 0:
                failed.append(f"{scene}: {check} {slack:.3f} ns through {net}")
    print("net\tcheck\tslack_ns\tscene\tstartpoint\tendpoint")
    for (net, check), (slack, scene, start, end) in sorted(worst.items()):
        print(f"{net}\t{check}\t{slack:.3f}\t{scene}\t{start}\t{end}")
    for check in ("setup", "hold"):
        rows = [value for (net, kind), value in worst.items() if kind == check]
        if rows:
            low = min(rows)
            print(f"worst {check} through the change: {low[0]:.3f} ns ({low[1]}, {low[2]} to {low[3]})")
    if failed:
        print("FAIL  eco paths: " + "; ".join(failed))
        return 1
    print(f"PASS  eco paths: {len({net for net, _ in worst})} nets, every path through them met in {len(args.reports)} scenes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
