#!/usr/bin/env python3
"""Width of the plain channels beside each partition of the top."""

import argparse
import re
import sys
from pathlib import Path

import def_file

QUARTER_TURNS = {"W", "E", "FW", "FE"}


def lef_sizes(paths):
    """{site or block macro: (width, height)} of the LEF files."""
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^(SITE|MACRO)\s+(\S+)(.*?)^END\s+\2\s*$", text, re.M | re.S):
            kind, name, body = match.groups()
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size and (kind == "SITE" or re.search(r"\bCLASS\s+BLOCK\b", body)):
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def rounded(box):
    return tuple(round(value, 3) for value in box)


def placed_box(x, y, orient, size):
    width, height = size[::-1] if orient in QUARTER_TURNS else size
    return rounded((x, y, x + width, y + height))


def nearest(box, side, obstacles, low, high, core):
    """Gap from one side of a box to the nearest obstacle that overlaps the band low..high, and its name."""
    found = (box[0] - core[0], "the core edge") if side == "west" else (core[2] - box[2], "the core edge")
    for name, other in obstacles:
        if other[1] >= high or other[3] <= low:
            continue
        gap = box[0] - other[2] if side == "west" else other[0] - box[2]
        if gap >= -1e-6 and gap < found[0]:
            found = (max(gap, 0.0), name)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the top's DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF (for the site) and macro LEFs")
    parser.add_argument("--config", required=True, help="the top's flow settings, for MACRO_PLACE_HALO")
    parser.add_argument("--partition", default="lpc_part", help="master of the partitions")
    parser.add_argument("--max", type=float, required=True, help="widest plain channel in um")
    parser.add_argument("--between", type=int, help="channels between two partitions that the floorplan has")
    args = parser.parse_args()

    try:
        halo = re.search(r"^(?:export\s+)?MACRO_PLACE_HALO\s*\??=\s*([\d.]+)\s+([\d.]+)", Path(args.config).read_text(), re.M)
        if not halo:
            raise ValueError(f"{args.config} sets no MACRO_PLACE_HALO")
        halo_x, halo_y = (float(value) for value in halo.groups())
        sizes = lef_sizes(args.lef)
        design = def_file.read(args.def_path)
        core = design["die"]
        obstacles, partitions = [], []
        for name, (master, x, y, orient) in sorted(design["components"].items()):
            if master not in sizes:
                continue
            if x is None:
                raise ValueError(f"{name} is not placed")
            box = placed_box(x, y, orient, sizes[master])
            if master == args.partition:
                partitions.append((name, box))
                obstacles.append((name, box))
            else:
                keepout = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
                obstacles.append((f"the keep-out of {name}", rounded(keepout)))
        for name, site, x, y, nx, ny, sx, sy in design["rows"]:
            width, height = sizes[site]
            box = (x, y, x + max(nx - 1, 0) * sx + width, y + max(ny - 1, 0) * sy + height)
            obstacles.append((f"row {name}", rounded(box)))
        rows = [box for name, box in obstacles if name.startswith("row ")]
        row_height = min((box[3] - box[1] for box in rows), default=0.0)
        if rows:
            core = (min(box[0] for box in rows), core[1], max(box[2] for box in rows), core[3])
    except (OSError, KeyError, ValueError, def_file.DefError) as error:
        print(f"FAIL  channels: the check cannot run: {error}")
        return 1
    if not partitions:
        print(f"FAIL  channels: no instance of {args.partition} in {args.def_path}")
        return 1

    # Each side is cut into bands at every edge of a row or macro beside it, and
    # the plain channel of a band reaches to the nearest row, partition or macro
    # keep-out. A macro counts with its keep-out, since that holds no cells
    # either. Bands thinner than a row are left out: they are slivers where a
    # keep-out cuts a row, not channels. A side that faces only the core edge
    # has no channel.
    failed = []
    facing = set()
    partition_names = {name for name, _ in partitions}
    for name, box in partitions:
        for side in ("west", "east"):
            others = [(other, obstacle) for other, obstacle in obstacles if other != name]
            cuts = sorted({box[1], box[3]} | {value for _, obstacle in others for value in (obstacle[1], obstacle[3])
                                              if box[1] < value < box[3]})
            bands = [nearest(box, side, others, low, high, core) + (low, high) for low, high in zip(cuts, cuts[1:])
                     if high - low >= row_height - 1e-3]
            inside = [band for band in bands if band[1] != "the core edge"]
            facing.update(tuple(sorted((name, band[1]))) for band in inside if band[1] in partition_names)
            if not inside:
                print(f"INFO  {name} {side}: on the core edge")
                continue
            widest = max(inside, key=lambda band: band[0])
            narrowest = min(inside, key=lambda band: band[0])
            open_bands = len(inside) < len(bands)
            verdict = "PASS" if widest[0] <= args.max and not open_bands else "FAIL"
            text = (f"widest {widest[0]:.2f} um to {widest[1]} (y {widest[2]:.2f} to {widest[3]:.2f}), "
                    f"narrowest {narrowest[0]:.2f} um to {narrowest[1]}")
            if open_bands:
                text += f", and {len(bands) - len(inside)} bands open to the core edge"
            print(f"{verdict:5} {name} {side}: {text}")
            if verdict == "FAIL":
                failed.append(f"{name} {side}")
    # Channels between two partitions, each pair once
    between_wrong = False
    if args.between is not None:
        pairs = ", ".join(f"{west} and {east}" for west, east in sorted(facing)) or "none"
        if len(facing) != args.between:
            print(f"FAIL  channels between partitions: {len(facing)} ({pairs}), where the floorplan has {args.between}")
            between_wrong = True
        elif not facing:
            print("PASS  channels between partitions: none, since no partition faces another")
        else:
            print(f"PASS  channels between partitions: {len(facing)} ({pairs})")
    if failed:
        print(f"FAIL  channels: {', '.join(failed)} over {args.max:g} um")
    if failed or between_wrong:
        return 1
    print(f"PASS  channels: every plain channel beside a partition is {args.max:g} um or less")
    return 0


if __name__ == "__main__":
    sys.exit(main())
