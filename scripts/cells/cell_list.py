#!/usr/bin/env python3
"""Derive the approved cell list from the installed standard-cell Liberty."""

import argparse
import bisect
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import liberty  # noqa: E402


class CellError(Exception):
    pass


MAX_LOGIC_INPUTS = 4

# Delay cells are told from buffers by their delay at this input slew and load
REFERENCE_SLEW_NS = 0.1
REFERENCE_LOAD_PF = 0.01
DELAY_CELL_RATIO = 1.5


def pins(cell):
    found = cell.find("pin")
    for bus in cell.find("bus"):
        found.extend(bus.find("pin"))
    return found


def direction(pin):
    value = pin.get("direction")
    if value not in ("input", "output", "inout", "internal"):
        raise CellError(f"pin {pin.name()} has direction {value!r}")
    return value


def is_true(value):
    return value is not None and value.strip().lower() == "true"


def drive(cell):
    match = re.search(r"_(\d+)$", cell.name())
    if not match:
        raise CellError(f"{cell.name()} has no drive suffix")
    return int(match.group(1))


def expression(text):
    return re.sub(r"[\s()]", "", text or "")


def axis(table, template, number):
    if f"index_{number}" in dict(table.complex):
        values = dict(table.complex)[f"index_{number}"]
    elif template is not None and f"index_{number}" in dict(template.complex):
        values = dict(template.complex)[f"index_{number}"]
    else:
        raise CellError(f"table {table.name()} has no index_{number}")
    return [float(item) for item in ",".join(values).split(",")]


def interpolate(points, values, at):
    if len(points) != len(values):
        raise CellError("a delay table does not match its index")
    if len(points) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(points, at), 1), len(points) - 1)
    lower = upper - 1
    share = (at - points[lower]) / (points[upper] - points[lower])
    return values[lower] + (values[upper] - values[lower]) * share


def lookup(table, templates, slew, load):
    template = templates.get(table.name())
    point = {"input_net_transition": slew, "total_output_net_capacitance": load}
    variables = []
    for number in (1, 2):
        variable = template.get(f"variable_{number}") if template is not None else None
        if variable is not None and variable not in point:
            raise CellError(f"table {table.name()} is indexed by {variable}")
        variables.append(variable)
    rows = [[float(item) for item in row.split(",")] for row in dict(table.complex)["values"]]
    first = axis(table, template, 1)
    if len(rows) == 1:
        return interpolate(first, rows[0], point[variables[0]])
    second = axis(table, template, 2)
    across = [interpolate(second, row, point[variables[1]]) for row in rows]
    return interpolate(first, across, point[variables[0]])


def arc_delay(cell, templates):
    delays = []
    for pin in pins(cell):
        for timing in pin.find("timing"):
            if timing.get("timing_type", "combinational") not in ("combinational",):
                continue
            for kind in ("cell_rise", "cell_fall"):
                for table in timing.find(kind):
                    delays.append(lookup(table, templates, REFERENCE_SLEW_NS, REFERENCE_LOAD_PF))
    if not delays:
        raise CellError(f"{cell.name()} has no delay tables")
    return sum(delays) / len(delays)


def classify(cell):
    """Return (kind, logic input count) from the cell's own Liberty description."""
    name = cell.name()
    all_pins = pins(cell)
    inputs = [pin for pin in all_pins if direction(pin) == "input"]
    outputs = [pin for pin in all_pins if direction(pin) == "output"]
    inouts = [pin for pin in all_pins if direction(pin) == "inout"]
    logic_inputs = [pin for pin in inputs if not is_true(pin.get("clock"))]
    count = len(logic_inputs)
    sequential = [group for group in cell.groups if group.kind in ("ff", "ff_bank", "latch", "latch_bank", "statetable")]

    if is_true(cell.get("is_filler_cell")):
        return "fill", count
    if is_true(cell.get("is_decap_cell")):
        return "decap", count
    if is_true(cell.get("is_tap_cell")) or is_true(cell.get("is_well_tap")):
        return "tap", count

    if cell.get("clock_gating_integrated_cell") is not None:
        return "clock gate", count
    kinds = {group.kind for group in sequential}
    if kinds & {"latch", "latch_bank"}:
        if kinds & {"ff", "ff_bank"}:
            raise CellError(f"{name} holds both a latch and a flip-flop")
        return "latch", count
    if kinds & {"ff", "ff_bank"}:
        if cell.find("test_cell"):
            return "scan flip-flop", count
        return "flip-flop", count
    if sequential:
        raise CellError(f"{name} has a state table but is no clock gate")

    if not all_pins:
        raise CellError(f"{name} has no pins and is neither fill, decap nor tap")
    if inouts:
        if len(all_pins) == 1 and inouts[0].get("driver_type") == "bus_hold":
            return "bus holder", count
        raise CellError(f"{name} has an inout pin")
    if not outputs:
        if len(inputs) == 1 and not inputs[0].find("timing"):
            return "antenna diode", count
        raise CellError(f"{name} has no output")
    if any(pin.get("function") is None for pin in outputs):
        raise CellError(f"{name} has an output without a function")
    if any(pin.get("three_state") is not None for pin in outputs):
        return "three-state driver", count
    if not inputs:
        if len(outputs) == 1 and expression(outputs[0].get("function")) in ("0", "1"):
            return "tie", count
        raise CellError(f"{name} has outputs but no inputs")
    if len(inputs) == 1 and len(outputs) == 1:
        function = expression(outputs[0].get("function"))
        source = inputs[0].name()
        if function == source:
            return "buffer", count
        if function in (f"!{source}", f"{source}'", f"~{source}"):
            return "inverter", count
    return "logic", count


def lib_templates(library):
    return {group.name(): group for group in library.groups if group.kind.endswith("template")}


def decide(library):
    cells = library.find("cell")
    if not cells:
        raise CellError(f"{library.name()} holds no cells")
    templates = lib_templates(library)
    rows = {}
    for cell in cells:
        kind, count = classify(cell)
        rows[cell.name()] = {"cell": cell, "kind": kind, "inputs": count, "area": float(cell.get("area", "nan"))}

    # Delay cells are the buffers far slower than the fastest buffer
    buffers = [name for name, row in rows.items() if row["kind"] == "buffer"]
    if buffers:
        for name in buffers:
            rows[name]["delay"] = arc_delay(rows[name]["cell"], templates)
        fastest = min(rows[name]["delay"] for name in buffers)
        for name in buffers:
            if rows[name]["delay"] > DELAY_CELL_RATIO * fastest:
                rows[name]["kind"] = "delay"

    # A footprint is one kind of cell, so a mixed footprint is a misread
    footprints = {}
    for name, row in rows.items():
        footprint = row["cell"].get("cell_footprint")
        if footprint:
            footprints.setdefault(footprint, set()).add(row["kind"])
    for footprint, kinds in footprints.items():
        if len(kinds) > 1:
            raise CellError(f"footprint {footprint} mixes {', '.join(sorted(kinds))}")

    delays = sorted((row["delay"], name) for name, row in rows.items() if row["kind"] == "delay")
    shortest = delays[0][1] if delays else None

    for name, row in rows.items():
        kind = row["kind"]
        if row["inputs"] > MAX_LOGIC_INPUTS:
            row["verdict"], row["reason"] = "remove", f"{row['inputs']} logic inputs"
        elif kind == "latch":
            row["verdict"], row["reason"] = "remove", "latch"
        elif kind == "flip-flop":
            row["verdict"], row["reason"] = "remove", "flip-flop without scan"
        elif kind == "delay" and name != shortest:
            row["verdict"], row["reason"] = "remove", f"delay cell slower than {shortest}"
        elif kind in ("buffer", "inverter") and drive(row["cell"]) == 1:
            row["verdict"], row["reason"] = "remove", f"drive-1 {kind}"
        else:
            row["verdict"], row["reason"] = "keep", kind
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True, help="Liberty that decides the list")
    parser.add_argument("--also", nargs="*", default=[], help="other corners, which must hold the same cells")
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()

    try:
        library = liberty.parse(args.lib)
        rows = decide(library)
        for other in args.also:
            if Path(other).resolve() == Path(args.lib).resolve():
                continue
            names = {cell.name() for cell in liberty.parse(other).find("cell")}
            missing = sorted(set(rows) - names)
            extra = sorted(names - set(rows))
            if missing or extra:
                raise CellError(f"{other}: lacks {missing} and adds {extra}")
    except (liberty.LibertyError, CellError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"cell_list: FAIL: {error}", file=sys.stderr)
        return 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    approved = sorted(name for name, row in rows.items() if row["verdict"] == "keep")
    barred = sorted(name for name, row in rows.items() if row["verdict"] == "remove")
    (out / "approved.txt").write_text("".join(f"{name}\n" for name in approved))
    (out / "dont_use.txt").write_text("".join(f"{name}\n" for name in barred))
    with open(out / "cells.tsv", "w") as table:
        table.write("cell\tkind\tlogic_inputs\tarea_um2\tdelay_ns\tverdict\treason\n")
        for name in sorted(rows):
            row = rows[name]
            delay = f"{row['delay']:.4f}" if "delay" in row else "-"
            table.write(f"{name}\t{row['kind']}\t{row['inputs']}\t{row['area']:g}\t{delay}\t{row['verdict']}\t{row['reason']}\n")
    print(f"cell_list: {len(approved)} approved, {len(barred)} barred, from {library.name()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
