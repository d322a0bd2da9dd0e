#!/usr/bin/env python3
"""Static IR drop of the partition and the top, each against its share and together against the total."""

import argparse
import json
import re
import sys
import tomllib

DROP = re.compile(r"^([-+\d.eE]+) %")


def drops(report_path, level):
    """{net: percent} from the ir check of a sign-off report."""
    with open(report_path) as stream:
        report = json.load(stream)
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{report_path} has no ir check")
    found = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            raise ValueError(f"{report_path}: {item['name']} gives no figure ({item.get('status')}: {item.get('text')})")
        found[item["name"][5:]] = float(match.group(1))
    figure = check.get("figures", {}).get("ir_drop_pct", {})
    if not found or "value" not in figure:
        raise ValueError(f"{report_path}: the ir check of {level} gives no drop per net or no ir_drop_pct figure")
    if abs(figure["value"] - max(found.values())) > 1e-3:
        raise ValueError(f"{report_path}: ir_drop_pct {figure['value']} is not the worst net's drop")
    return found


def share(limits_path):
    with open(limits_path, "rb") as stream:
        return tomllib.load(stream)["limits"]["ir_drop_pct"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part", required=True, help="the partition's sign-off report.json")
    parser.add_argument("--top", required=True, help="the top's sign-off report.json")
    parser.add_argument("--part-limits", required=True)
    parser.add_argument("--top-limits", required=True)
    parser.add_argument("--total", type=float, required=True, help="percent of the supply on each rail")
    args = parser.parse_args()

    print(f"partition: {args.part} against {args.part_limits}")
    print(f"top: {args.top} against {args.top_limits}")
    try:
        part, top = drops(args.part, "lpc_part"), drops(args.top, "lpc_top")
        part_share, top_share = share(args.part_limits), share(args.top_limits)
    except (OSError, ValueError, KeyError, TypeError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  IR drop: the check cannot run: {error}")
        return 1

    if part_share + top_share > args.total:
        print(f"FAIL  IR drop: the shares {part_share:g}% and {top_share:g}% add up to more than {args.total:g}%")
        return 1
    failed = []
    print(f"{'rail':10} {'partition':>10} {'top':>8} {'sum':>8}")
    for net in sorted(set(part) | set(top)):
        if net not in part or net not in top:
            print(f"{net:10} {part.get(net, '-'):>10} {top.get(net, '-'):>8}  FAIL: measured at one level only")
            failed.append(net)
            continue
        total = part[net] + top[net]
        faults = [text for text, bad in ((f"partition over {part_share:g}%", part[net] > part_share),
                                         (f"top over {top_share:g}%", top[net] > top_share),
                                         (f"sum over {args.total:g}%", total > args.total)) if bad]
        print(f"{net:10} {part[net]:>9.3f}% {top[net]:>7.3f}% {total:>7.3f}%  {'FAIL: ' + ', '.join(faults) if faults else 'PASS'}")
        if faults:
            failed.append(net)
    if failed:
        print(f"FAIL  IR drop: {', '.join(failed)}")
        return 1
    print(f"PASS  IR drop: every rail within {part_share:g}% in the partition, {top_share:g}% at the top "
          f"and {args.total:g}% together")
    return 0


if __name__ == "__main__":
    sys.exit(main())
