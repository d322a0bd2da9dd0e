#!/usr/bin/env python3
"""Write a copy of the Liberty in which each approved scan flip-flop reads as a plain flip-flop."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import liberty  # noqa: E402

# A mapper that knows no scan cells can still pick these once the scan pins are gone.
# The netlist then gets the pins back, with the scan input on the data net, so the
# cell computes the same in every mode until the chains are stitched.


class ViewError(Exception):
    pass


def mentions(text, names):
    return any(re.search(rf"(?<![A-Za-z0-9_]){re.escape(name)}(?![A-Za-z0-9_])", text or "") for name in names)


def walk(group):
    yield group
    for child in group.groups:
        yield from walk(child)


def arcs(pin):
    return {(timing.get("related_pin"), timing.get("timing_type", "combinational")) for timing in pin.find("timing")}


def cut_plan(cell):
    """Spans to delete and replace inside one scan cell, and its scan pin names."""
    tests = cell.find("test_cell")
    if len(tests) != 1:
        raise ViewError(f"{cell.name()} has {len(tests)} test_cell groups")
    test = tests[0]
    scan_pins = [pin.name() for pin in test.find("pin") if pin.get("signal_type") in ("test_scan_in", "test_scan_enable")]
    if len(scan_pins) != 2:
        raise ViewError(f"{cell.name()} has scan pins {scan_pins}, expected one scan input and one enable")
    functional = test.find("ff")
    own = cell.find("ff")
    if len(functional) != 1 or len(own) != 1:
        raise ViewError(f"{cell.name()} lacks a single flip-flop in the cell and its test view")

    edits = [(own[0].start, own[0].end, functional[0]), (test.start, test.end, None)]
    for group in cell.groups:
        if group.kind == "pin" and group.name() in scan_pins:
            edits.append((group.start, group.end, None))
    for group in walk(cell):
        if group is cell or group.kind not in ("timing", "internal_power", "leakage_power"):
            continue
        if mentions(group.get("when"), scan_pins) or mentions(group.get("related_pin"), scan_pins):
            edits.append((group.start, group.end, None))

    # Every arc that had a condition on a scan pin must keep an unconditional twin
    removed = {(start, end) for start, end, _ in edits}
    for pin in cell.find("pin"):
        if pin.name() in scan_pins:
            continue
        kept = {(timing.get("related_pin"), timing.get("timing_type", "combinational"))
                for timing in pin.find("timing") if (timing.start, timing.end) not in removed}
        lost = {arc for arc in arcs(pin) if arc[0] not in scan_pins} - kept
        if lost:
            raise ViewError(f"{cell.name()}/{pin.name()} would lose the arcs {sorted(lost)}")
    return edits, scan_pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--approved", required=True, help="approved.txt")
    parser.add_argument("--out", required=True, help="Liberty to write")
    parser.add_argument("--pins", required=True, help="list of each scan cell and its scan pins, to write")
    args = parser.parse_args()

    try:
        approved = set(Path(args.approved).read_text().split())
        text = liberty.read(args.lib)
        library = liberty.parse(args.lib, text)
        edits = []
        rows = []
        for cell in library.find("cell"):
            if cell.name() not in approved or not cell.find("test_cell"):
                continue
            cell_edits, scan_pins = cut_plan(cell)
            edits.extend(cell_edits)
            enable = [pin.name() for pin in cell.find("test_cell")[0].find("pin") if pin.get("signal_type") == "test_scan_enable"][0]
            data = [pin.name() for pin in cell.find("pin") if pin.get("nextstate_type") == "data"]
            if len(data) != 1:
                raise ViewError(f"{cell.name()} has data pins {data}")
            scan_in = [name for name in scan_pins if name != enable][0]
            rows.append(f"{cell.name()} {data[0]} {scan_in} {enable}")
        if not rows:
            raise ViewError("no approved scan flip-flop found")
    except (liberty.LibertyError, ViewError, OSError) as error:
        print(f"scan_view: FAIL: {error}", file=sys.stderr)
        return 1

    # Nested spans are covered by their outer span
    edits.sort(key=lambda item: (item[0], -item[1]))
    pieces = []
    cursor = 0
    for start, end, replacement in edits:
        if start < cursor:
            continue
        if replacement is None:
            line_start = text.rfind("\n", 0, start) + 1
            if not text[line_start:start].strip():
                start = line_start
            if text[end:end + 1] == "\n":
                end += 1
        pieces.append(text[cursor:start])
        if replacement is not None:
            pieces.append(text[replacement.start:replacement.end])
        cursor = end
    pieces.append(text[cursor:])
    view = "".join(pieces)

    header = f"/* Generated by scripts/cells/scan_view.py from {Path(args.lib).name}: scan pins of the approved scan flip-flops removed */\n"
    Path(args.out).write_text(header + view)
    Path(args.pins).write_text("".join(f"{row}\n" for row in rows))

    # The view must still read, with the same cells
    try:
        check = liberty.parse(args.out)
    except liberty.LibertyError as error:
        print(f"scan_view: FAIL: the view does not read: {error}", file=sys.stderr)
        return 1
    if {cell.name() for cell in check.find("cell")} != {cell.name() for cell in library.find("cell")}:
        print("scan_view: FAIL: the view lost cells", file=sys.stderr)
        return 1
    print(f"scan_view: {len(rows)} scan flip-flops as plain ones")
    return 0


if __name__ == "__main__":
    sys.exit(main())
