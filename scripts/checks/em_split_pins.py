#!/usr/bin/env python3
"""Copy of a block's LEF with each supply pin rectangle cut into short pieces along its length."""

import argparse
import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")


def pieces(x0, y0, x1, y1, step):
    if y1 - y0 >= x1 - x0:
        count = max(1, round((y1 - y0) / step))
        edges = [round(y0 + (y1 - y0) * index / count, 2) for index in range(count + 1)]
        return [(x0, low, x1, high) for low, high in zip(edges, edges[1:])]
    count = max(1, round((x1 - x0) / step))
    edges = [round(x0 + (x1 - x0) * index / count, 2) for index in range(count + 1)]
    return [(low, y0, high, y1) for low, high in zip(edges, edges[1:])]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--step", type=float, required=True, help="longest piece in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    supply = False
    pin = None
    cut = 0
    lines = []
    with open(args.lef) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["PIN"] and len(words) == 2:
                pin = words[1]
                supply = False
            elif pin and words[:2] == ["END", pin]:
                pin = None
            elif pin and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
                supply = True
            match = RECT.match(line)
            if pin and supply and match:
                indent = match.group(1)
                box = [float(value) for value in match.groups()[1:]]
                for piece in pieces(*box, args.step):
                    lines.append(f"{indent}RECT {piece[0]:.2f} {piece[1]:.2f} {piece[2]:.2f} {piece[3]:.2f} ;\n")
                cut += 1
                continue
            lines.append(line)
    if cut == 0:
        print(f"{args.lef}: no supply pin rectangle to cut", file=sys.stderr)
        return 1
    with open(args.out, "w") as stream:
        stream.writelines(lines)
    print(f"{args.out}: {cut} supply pin rectangles cut into pieces of at most about {args.step:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
