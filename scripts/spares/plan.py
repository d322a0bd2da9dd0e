#!/usr/bin/env python3
"""Place the spare groups of one level on the grid of flow/LEVEL/spare_grid.txt.

Reads the level's floorplan DEF (rows already cut round the macros' halos),
snaps each grid node to the nearest place where a whole group fits on the
rows, and writes flow/LEVEL/spares.tsv, which the layout and make
check-spares read. It prints the largest distance from any row to the
nearest spare of each master, and fails when that exceeds the level's
figure, when a node finds no place within half a pitch, or when groups
would overlap.

    scripts/spares/plan.py --def build/lpc_part/flow/results/.../2_floorplan.def --level lpc_part

With --placed and a level that names its register logic, it also estimates
the largest distance from those cells, as an earlier layout placed them, to
the nearest planned spare of each master, and fails when that is over the
level's register figure. The written plan does not depend on it.
"""

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "checks"))

import def_file  # noqa: E402
import group as spare  # noqa: E402

ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))


def row_spans(rows):
    """{y: [(x0, x1, orient)]} of the rows, in um."""
    spans = {}
    for _, _, x, y, nx, _, sx, _ in rows:
        spans.setdefault(round(y, 3), []).append((x, x + nx * sx))
    for y in spans:
        spans[y].sort()
    return spans


def orientations(path):
    """{y: orient} of the rows, read from the DEF's ROW lines."""
    result = {}
    with open(path, errors="replace") as stream:
        for line in stream:
            if line.startswith("ROW "):
                words = line.split()
                result[round(int(words[4]) / 1000.0, 3)] = words[5]
            elif line.startswith("COMPONENTS"):
                break
    return result


def free_intervals(spans, y, rows):
    """x intervals covered by rows at y, y + h, ... (rows of the group)."""
    intervals = None
    for index in range(rows):
        level = round(y + index * spare.ROW_HEIGHT, 3)
        if level not in spans:
            return []
        current = spans[level]
        if intervals is None:
            intervals = list(current)
            continue
        joined = []
        for a0, a1 in intervals:
            for b0, b1 in current:
                low, high = max(a0, b0), min(a1, b1)
                if high > low:
                    joined.append((low, high))
        intervals = joined
    return intervals or []


def overlaps(box, taken, gap):
    x0, y0, x1, y1 = box
    for t0, u0, t1, u1 in taken:
        if x0 < t1 + gap and t0 < x1 + gap and y0 < u1 and u0 < y1:
            return True
    return False


def place(settings, spans, orient, width, rows, origin):
    plan, taken, index = [], [], 0
    span_x = width * spare.SITE
    span_y = rows * spare.ROW_HEIGHT
    for name, clock, x0, y0, dx, dy, nx, ny in settings["grids"]:
        for j in range(ny):
            for i in range(nx):
                cx, cy = x0 + i * dx, y0 + j * dy
                best = None
                for y in spans:
                    for low, high in free_intervals(spans, y, rows):
                        if high - low < span_x:
                            continue
                        x = min(max(cx - span_x / 2, low), high - span_x)
                        # onto the site grid of the row
                        x = origin + round((x - origin) / spare.SITE) * spare.SITE
                        if x < low - 1e-6:
                            x += spare.SITE
                        if x + span_x > high + 1e-6:
                            x -= spare.SITE
                        if x < low - 1e-6:
                            continue
                        box = (x, y, x + span_x, y + span_y)
                        if overlaps(box, taken, 2 * spare.SITE):
                            continue
                        distance = abs(x + span_x / 2 - cx) + abs(y + span_y / 2 - cy)
                        if best is None or distance < best[0]:
                            best = (distance, x, y, box)
                limit = settings["snap_um"]
                if best is None or best[0] > limit:
                    raise spare.PlanError(f"grid {name} node ({cx:.1f}, {cy:.1f}): no place for a group within "
                                          f"{limit:.0f} um")
                _, x, y, box = best
                taken.append(box)
                if orient[round(y, 3)] == orient.get(round(y + spare.ROW_HEIGHT, 3)):
                    raise spare.PlanError(f"rows at {y} and above do not alternate")
                plan.append((f"g{index:02d}", round(x, 3), round(y, 3), orient[round(y, 3)], clock))
                index += 1
    return plan


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_path", required=True, help="floorplan DEF of the level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"))
    parser.add_argument("--out", help="plan to write (default flow/LEVEL/spares.tsv)")
    parser.add_argument("--dry", action="store_true", help="print only")
    parser.add_argument("--placed", help="placed or routed DEF of an earlier layout, for the register-logic estimate")
    args = parser.parse_args()

    group_path, plan_path, grid_path = spare.default_paths(ROOT, args.level)
    try:
        cells = spare.read_group(group_path)
        widths = spare.lef_widths(args.lef)
        width, rows = spare.footprint(cells, widths)
        settings = spare.read_limits(grid_path)
        design = def_file.read(args.def_path)
        spans = row_spans(design["rows"])
        origin = min(row[2] for row in design["rows"])
        plan = place(settings, spans, orientations(args.def_path), width, rows, origin)
        sites = spare.centres(plan, cells, widths)
        reach = spare.coverage(spare.row_points(design["rows"]), sites)
        logic = {}
        if args.placed and settings["register_logic"]:
            logic = spare.register_cells(def_file.read(args.placed)["components"], widths,
                                         settings["register_logic"])
            if not logic:
                raise spare.PlanError(f"{args.placed} has no standard cell of {' '.join(settings['register_logic'])}")
    except (spare.PlanError, def_file.DefError, OSError) as error:
        print(f"spare plan: FAIL: {error}")
        return 1

    count = len(plan) * len(cells)
    print(f"spare plan {args.level}: {len(plan)} groups of {len(cells)} cells = {count} cells, "
          f"group {width * spare.SITE:.2f} x {rows * spare.ROW_HEIGHT:.2f} um")
    worst = 0.0
    for master in sorted(reach):
        distance, (px, py) = reach[master]
        worst = max(worst, distance)
        print(f"  {master:20s} farthest row point ({px:8.2f}, {py:8.2f}) is {distance:6.1f} um from the nearest")
    verdict = "PASS" if worst <= settings["distance_um"] else "FAIL"
    print(f"spare plan {args.level}: largest distance {worst:.1f} um, limit {settings['distance_um']:.0f} um: {verdict}")
    if logic:
        register = spare.register_reach(logic, sites)
        farthest = max(register, key=lambda master: register[master][0])
        distance, name = register[farthest]
        figure = settings["register_distance_um"]
        passed = distance <= figure
        print(f"spare plan {args.level}: register logic as placed in {args.placed} ({len(logic)} cells): "
              f"largest distance {distance:.1f} um ({name} to the nearest {farthest}), "
              f"figure {figure:.0f} um: {'PASS' if passed else 'FAIL'} (estimate)")
        if not passed:
            verdict = "FAIL"
    if args.dry:
        for item in plan:
            print("  ", *item)
        return 0 if verdict == "PASS" else 1
    if verdict != "PASS":
        return 1
    out = args.out or plan_path
    with open(out, "w") as stream:
        stream.write(f"# Spare group sites of {args.level}: generated by scripts/spares/plan.py from the level's\n"
                     f"# floorplan DEF and flow/{args.level}/spare_grid.txt. Do not edit; run the generator again.\n"
                     f"# {len(plan)} groups; largest distance from a row to the nearest spare of each master "
                     f"{worst:.1f} um.\n"
                     "# group\tx_um\ty_um\torient\tclock\n")
        for item in plan:
            stream.write("\t".join(str(value) for value in item) + "\n")
    print(f"wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
