#!/usr/bin/env python3
"""Fail on any standard-cell instance whose master is not on the approved list."""

import argparse
import fnmatch
import re
import sys
from collections import Counter

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>[0-9]*'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|[0-9][0-9_]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<punct>[()\[\]{}#;,.:=+\-])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign",
                "parameter", "localparam", "defparam", "timeunit", "timeprecision", "logic"}
BEHAVIOUR = {"always", "always_ff", "always_comb", "always_latch", "initial", "generate", "function",
             "task", "specify", "primitive", "interface", "package", "class"}


class NetlistError(Exception):
    pass


def tokens(text, path):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        if match.lastgroup not in ("space", "comment", "attribute"):
            yield match.group(), line
        line += match.group().count("\n")
        position = match.end()


def read(path):
    """Return {module: [(master, instance, line)]} for one netlist file."""
    with open(path, encoding="utf-8", errors="replace") as handle:
        stream = list(tokens(handle.read(), path))
    modules = {}
    current = None
    index = 0

    def statement(start):
        depth = 0
        end = start
        while end < len(stream):
            word = stream[end][0]
            if word in "([{":
                depth += 1
            elif word in ")]}":
                depth -= 1
            elif word == ";" and depth == 0:
                return stream[start:end], end + 1
            elif word in ("endmodule", "module") and depth == 0 and end > start:
                break
            end += 1
        raise NetlistError(f"{path}:{stream[start][1]}: statement is not closed")

    while index < len(stream):
        word, line = stream[index]
        if word == "module":
            if current is not None:
                raise NetlistError(f"{path}:{line}: module inside module {current}")
            current = stream[index + 1][0].lstrip("\\")
            modules[current] = []
            _, index = statement(index)
            continue
        if word == "endmodule":
            if current is None:
                raise NetlistError(f"{path}:{line}: endmodule without module")
            current = None
            index += 1
            continue
        if current is None:
            raise NetlistError(f"{path}:{line}: '{word}' outside a module")
        if word in BEHAVIOUR:
            raise NetlistError(f"{path}:{line}: '{word}' in a gate netlist")
        words, index = statement(index)
        if word in DECLARATIONS:
            continue
        master = word.lstrip("\\")
        rest = words[1:]
        if rest and rest[0][0] == "#":
            depth = 0
            for position, (item, _) in enumerate(rest[1:], start=1):
                depth += item == "("
                depth -= item == ")"
                if depth == 0:
                    rest = rest[position + 1:]
                    break
        depth = 0
        expect_name = True
        for item, item_line in rest:
            if item in "([{":
                depth += 1
            elif item in ")]}":
                depth -= 1
            elif depth == 0 and item == ",":
                expect_name = True
            elif depth == 0 and expect_name:
                if not re.match(r"[A-Za-z_\\]", item):
                    raise NetlistError(f"{path}:{item_line}: cannot read the instance of {master}")
                modules[current].append((master, item.lstrip("\\"), item_line))
                expect_name = False
        if expect_name:
            raise NetlistError(f"{path}:{line}: {master} has no instance name")
    if current is not None:
        raise NetlistError(f"{path}: module {current} is not closed")
    return modules


def components(path):
    """Return a Counter of the instance names in a DEF's COMPONENTS section."""
    names = Counter()
    declared = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if declared is None:
                if words[:1] == ["COMPONENTS"]:
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            if words[:1] == ["-"]:
                names[words[1].replace("\\", "")] += 1
    if declared is None:
        raise NetlistError(f"{path}: no COMPONENTS section")
    if sum(names.values()) != declared:
        raise NetlistError(f"{path}: COMPONENTS declares {declared} instances and lists {sum(names.values())}")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--approved", required=True, help="approved.txt")
    parser.add_argument("--library", required=True, help="cells.tsv: every cell of the library")
    parser.add_argument("--macro", action="append", default=[], help="pattern of a macro or hardened block master")
    parser.add_argument("--def", dest="layout", help="the level's DEF, whose instances the netlist must all hold")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    try:
        with open(args.approved) as handle:
            approved = {line.strip() for line in handle if line.strip()}
        with open(args.library) as handle:
            rows = [line.rstrip("\n").split("\t") for line in handle]
    except OSError as error:
        print(f"check_netlist: FAIL: {error}", file=sys.stderr)
        return 1
    if not approved or len(rows) < 2 or rows[0][0] != "cell":
        print("check_netlist: FAIL: empty or unreadable cell lists", file=sys.stderr)
        return 1
    library = {row[0] for row in rows[1:]}

    try:
        modules = {}
        for path in args.netlists:
            for name, instances in read(path).items():
                modules[name] = [(master, instance, f"{path}:{line}") for master, instance, line in instances]
    except (NetlistError, OSError, IndexError) as error:
        print(f"check_netlist: FAIL: {error}", file=sys.stderr)
        return 1
    if not modules:
        print("check_netlist: FAIL: no module found", file=sys.stderr)
        return 1

    counts = Counter()
    faults = []
    for module, instances in modules.items():
        for master, instance, place in instances:
            if master in library:
                counts[master] += 1
                if master not in approved:
                    faults.append(f"{place}: {module}/{instance} is {master}, which is not approved")
            elif master in modules:
                continue
            elif any(fnmatch.fnmatchcase(master, pattern) for pattern in args.macro):
                counts[master] += 1
            else:
                faults.append(f"{place}: {module}/{instance} is {master}, which is neither a cell, a module nor a macro")

    if args.layout:
        try:
            placed = components(args.layout)
        except (NetlistError, OSError) as error:
            print(f"check_netlist: FAIL: {error}", file=sys.stderr)
            return 1
        listed = Counter(instance.replace("\\", "") for instances in modules.values() for _, instance, _ in instances)
        print(f"check_netlist: {sum(listed.values())} instances in the netlist, {sum(placed.values())} in {args.layout}")
        for name in sorted((placed - listed).keys())[:5]:
            faults.append(f"{args.layout}: {name} is not in the netlist")
        for name in sorted((listed - placed).keys())[:5]:
            faults.append(f"{name} is in the netlist but not in {args.layout}")
        if sum(listed.values()) != sum(placed.values()):
            faults.append(f"the netlist holds {sum(listed.values())} instances and the DEF {sum(placed.values())}")

    for master, count in sorted(counts.items()):
        print(f"{count:8d}  {master}")
    for fault in faults:
        print(f"check_netlist: {fault}", file=sys.stderr)
    cells = sum(count for master, count in counts.items() if master in library)
    if faults:
        print(f"check_netlist: FAIL: {len(faults)} faults", file=sys.stderr)
        return 1
    print(f"check_netlist: PASS: {cells} standard cells, all approved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
