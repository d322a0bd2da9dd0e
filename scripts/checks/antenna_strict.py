#!/usr/bin/env python3
"""Antenna check of a layout with a stricter copy of the kit's KLayout antenna deck."""

import argparse
import os
import re
import resource
import signal
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

# The kit's deck counts any diffusion on a net as its diode, even a driver that
# only a higher metal joins, and then holds the net to the far looser limit
# with diode. The copy drops that flag and gives a layer's area to the gate
# only while no diode is joined through the layers made so far.
EDITS = [
    ("diode flag", re.compile(re.escape("area(d) > 0.16 ? 1 : 0")), "0"),
    ("diode on each layer's nets", re.compile(re.escape("{ var =>")), '{ "d" => diode, var =>'),
    ("layer area without diode", re.compile(re.escape("area(#{var})")), "area(d) > 0.16 ? 0 : area(#{var})"),
]

# Read by the deck to find its rule values, which sit beside the original
SCRIPT_DIR = re.compile(r"^ *script_dir = .*$", re.MULTILINE)

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_RATIOS = ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_RATIOS = ["v1", "v2", "v3", "v4", "tv1", "tv2"]

RULES = (["Ant.a", "Ant.c"]
         + [f"Ant.{kind}_{metal}" for metal in METALS for kind in "be"]
         + [f"Ant.{kind}_{via}" for via in VIAS for kind in "df"]
         + ["Ant.g", "Ant.h", "Ant.i"])


class CheckError(Exception):
    pass


def strict_deck(original, copy):
    """Write the stricter copy and prove that every edit took."""
    text = original.read_text()
    for name, pattern, replacement in EDITS:
        places = len(pattern.findall(text))
        if places != 1:
            raise CheckError(f"the edit '{name}' matches {places} places in {original}, not 1")
        text = pattern.sub(lambda match: replacement, text)
    places = len(SCRIPT_DIR.findall(text))
    if places != 1:
        raise CheckError(f"the script_dir line matches {places} places in {original}, not 1")
    text = SCRIPT_DIR.sub(lambda match: f"script_dir = '{original.parent}'", text)

    before = original.read_text().splitlines()
    after = text.splitlines()
    if len(before) != len(after):
        raise CheckError(f"the copy has {len(after)} lines and {original} has {len(before)}")
    changed = [number for number, (old, new) in enumerate(zip(before, after), 1) if old != new]
    if len(changed) != len(EDITS) + 1:
        raise CheckError(f"the copy differs from {original} on lines {changed}, "
                         f"not on {len(EDITS) + 1} lines")
    for name, _, replacement in EDITS:
        if not any(replacement in after[number - 1] for number in changed):
            raise CheckError(f"the edit '{name}' is not on a changed line of the copy")

    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text)
    print(f"INFO  stricter deck {copy}: lines {', '.join(map(str, changed))} of {original} edited")


def run_deck(klayout, deck, gds, top, lyrdb, threads, timeout, log):
    command = [klayout, "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={lyrdb}", "-rd", f"threads={threads}"]
    print(f"INFO  {' '.join(command)}")
    start = time.monotonic()
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            raise CheckError(f"{klayout} does not start: {error}")
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"KLayout did not finish within {timeout} s (log {log})")
    seconds = time.monotonic() - start
    peak = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024
    print(f"INFO  KLayout ran for {seconds:.0f} s with a peak of {peak:.0f} MB (log {log})")

    lines = Path(log).read_text(errors="replace").splitlines()
    errors = [line for line in lines if re.search(r"\bERROR\b", line)]
    if status != 0 or errors:
        for line in (errors or lines)[-10:]:
            print(f"LOG   {line}")
        raise CheckError(f"KLayout ended with status {status} and {len(errors)} error lines")


def rule_layer(rule):
    if rule == "Ant.a":
        return "GatPoly"
    if rule == "Ant.c":
        return "Cont"
    if rule in ("Ant.g", "Ant.h", "Ant.i"):
        return "diode"
    return rule.split("_", 1)[1]


def cumulative_ratio(rule, ratios):
    """The ratio that a Metal or Via rule tests, summed from the layer ratios the report gives."""
    layer = rule_layer(rule)
    for layers, names in ((METALS, METAL_RATIOS), (VIAS, VIA_RATIOS)):
        if layer in layers:
            wanted = [f"{name}_ratio" for name in names[:layers.index(layer) + 1]]
            if all(name in ratios for name in wanted):
                return sum(ratios[name] for name in wanted)
    return None


def placements(database, cell, top):
    """Transformations from a report cell to the top cell.

    KLayout gives a subcell's markers once, in the subcell, with one instance
    of it as an example, so the top position is that instance's only.
    """
    if cell.name() == top:
        return [db.DCplxTrans()]
    found = []
    for reference in cell.each_reference():
        parent = database.cell_by_id(reference.parent_cell_id)
        found += [outer * reference.trans for outer in placements(database, parent, top)]
    return found


def read_markers(lyrdb, top):
    try:
        database = rdb.ReportDatabase("")
        database.load(str(lyrdb))
    except (OSError, RuntimeError) as error:
        raise CheckError(f"the report {lyrdb} cannot be read: {error}")

    rules = {category.name(): category for category in database.each_category()}
    if not rules:
        raise CheckError(f"the report {lyrdb} lists no rule, so none ran")
    missing = [rule for rule in RULES if rule not in rules]
    if missing:
        raise CheckError(f"the report {lyrdb} lacks the rules {', '.join(missing)}, so they did not run")
    if database.top_cell_name != top:
        raise CheckError(f"the report {lyrdb} is for {database.top_cell_name}, not {top}")

    limits = {}
    for name, category in rules.items():
        found = re.search(r"(\d+(?:\.\d+)?)\.?\s*$", category.description)
        limits[name] = float(found.group(1)) if found else None

    markers = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        cell = database.cell_by_id(item.cell_id())
        shape = None
        ratios = {}
        for value in item.each_value():
            if value.is_polygon():
                shape = value.polygon().bbox()
            elif value.is_box():
                shape = value.box()
            elif value.is_edge_pair():
                shape = value.edge_pair().bbox()
            elif value.is_float() and value.tag_id:
                ratios[database.tag_name(value.tag_id)] = value.float()
        if shape is None:
            raise CheckError(f"a marker of {rule} in {cell.name()} has no shape")
        places = placements(database, cell, top)
        if not places:
            raise CheckError(f"a marker of {rule} is in {cell.name()}, which the report does not place in {top}")
        centers = [trans * shape.center() for trans in places]
        markers.append((rule, cell.name(), shape, centers, cumulative_ratio(rule, ratios), limits[rule]))
    return rules, markers


def judge(rules, markers, top):
    markers.sort(key=lambda marker: (marker[1], marker[2].center().x, marker[2].center().y, marker[0]))
    for rule, cell, box, centers, ratio, limit in markers:
        where = f"at ({box.center().x:.2f}, {box.center().y:.2f}) in {cell}"
        if cell != top:
            where += "".join(f", ({center.x:.2f}, {center.y:.2f}) in {top}" for center in centers)
        figure = "no ratio in the report" if ratio is None else f"ratio {ratio:.1f}"
        if limit is not None:
            figure += f" over {limit:g}"
        print(f"FAIL  {rule} ({rule_layer(rule)}) {where}: "
              f"gate ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}), {figure}")

    counts = {}
    for marker in markers:
        counts[marker[0]] = counts.get(marker[0], 0) + 1
    for rule in rules:
        if counts.get(rule):
            print(f"INFO  {rule}: {counts[rule]} markers")
    if markers:
        gates = len({(marker[1], marker[2].to_s()) for marker in markers})
        print(f"FAIL  strict antenna: {len(markers)} markers on {gates} gates of {top}")
        return 1
    print(f"PASS  strict antenna: no marker in {len(rules)} rules on {top}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, type=Path, help="the layout")
    parser.add_argument("--top", required=True, help="its top cell")
    parser.add_argument("--decks", required=True, type=Path, help="the kit's KLayout rule deck folder")
    parser.add_argument("--work", required=True, type=Path, help="folder for the stricter deck and the KLayout log")
    parser.add_argument("--lyrdb", required=True, type=Path, help="report to write")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3 * 3600, help="in seconds")
    parser.add_argument("--klayout", default="klayout")
    args = parser.parse_args()

    try:
        for path in (args.gds, args.decks / "antenna.drc"):
            if not path.is_file():
                raise CheckError(f"{path} is missing")
        deck = args.work / "antenna_strict.drc"
        strict_deck(args.decks / "antenna.drc", deck)
        args.lyrdb.parent.mkdir(parents=True, exist_ok=True)
        args.lyrdb.unlink(missing_ok=True)
        run_deck(args.klayout, deck.resolve(), args.gds.resolve(), args.top, args.lyrdb.resolve(),
                 args.threads, args.timeout, args.work / "klayout.log")
        if not args.lyrdb.is_file():
            raise CheckError(f"KLayout wrote no report {args.lyrdb}")
        rules, markers = read_markers(args.lyrdb, args.top)
    except CheckError as error:
        print(f"FAIL  strict antenna check of {args.top} cannot run: {error}")
        return 1

    print(f"INFO  {len(rules)} rules ran on {args.top} in {args.gds}")
    return judge(rules, markers, args.top)

if __name__ == "__main__":
    sys.exit(main())
