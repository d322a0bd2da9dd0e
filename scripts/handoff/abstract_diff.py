#!/usr/bin/env python3
"""Two abstracts or two timing views of one block compared, for the integration notes."""

import argparse
import re
import sys

# Items that a new layout of the same floorplan may change. Any other
# difference means the chip must place or route the block anew.
MAY_CHANGE = ("obstructions", "antenna")

HEADER_KEYS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR")
MACRO_KEYS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")
PIN_KEYS = ("DIRECTION", "USE", "SHAPE")
SHAPE_KEYS = ("LAYER", "RECT", "POLYGON", "VIA", "CLASS")


class AbstractError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.kind = {}
        self.antenna = []
        self.shapes = []


class Abstract:
    def __init__(self, path):
        self.path = path
        self.header = {}
        self.macro = None
        self.fields = {}
        self.pins = {}
        self.order = []
        self.obstructions = []


def statements(path):
    """(line number, words) of every statement, comments left out."""
    try:
        with open(path) as stream:
            lines = stream.readlines()
    except OSError as error:
        raise AbstractError(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].replace(";", " ").split()
        if words:
            yield number, words


def read(path):
    abstract = Abstract(path)
    block = []
    pin = None
    for number, words in statements(path):
        key = words[0]
        where = f"{path}:{number}"
        context = block[-1] if block else None
        if key == "END":
            if not block:
                if words[1:] == ["LIBRARY"]:
                    continue
                raise AbstractError(f"{where}: END outside any block")
            closing = block.pop()
            name = {"MACRO": abstract.macro, "PIN": pin.name if pin else None}.get(closing)
            if name is not None and words[1:] != [name]:
                raise AbstractError(f"{where}: END {' '.join(words[1:])} closes {closing} {name}")
            if closing == "PIN":
                pin = None
            continue
        if context is None:
            if key in HEADER_KEYS:
                abstract.header[key] = " ".join(words[1:])
            elif key == "UNITS":
                block.append("UNITS")
            elif key == "MACRO":
                if abstract.macro is not None:
                    raise AbstractError(f"{where}: a second MACRO; compare one block at a time")
                abstract.macro = words[1]
                block.append("MACRO")
            else:
                raise AbstractError(f"{where}: unexpected statement {key}")
        elif context == "UNITS":
            abstract.header["UNITS " + key] = " ".join(words[1:])
        elif context == "MACRO":
            if key in MACRO_KEYS:
                abstract.fields[key] = " ".join(words[1:])
            elif key == "PIN":
                pin = Pin(words[1])
                if pin.name in abstract.pins:
                    raise AbstractError(f"{where}: pin {pin.name} twice")
                abstract.pins[pin.name] = pin
                abstract.order.append(pin.name)
                block.append("PIN")
            elif key == "OBS":
                block.append("OBS")
            else:
                raise AbstractError(f"{where}: unexpected statement {key} in MACRO")
        elif context == "PIN":
            if key in PIN_KEYS:
                pin.kind[key] = " ".join(words[1:])
            elif key.startswith("ANTENNA"):
                pin.antenna.append(" ".join(words))
            elif key == "PORT":
                pin.shapes.append("PORT")
                block.append("PORT")
            else:
                raise AbstractError(f"{where}: unexpected statement {key} in PIN {pin.name}")
        elif context in ("PORT", "OBS"):
            if key not in SHAPE_KEYS:
                raise AbstractError(f"{where}: unexpected statement {key} in {context}")
            target = pin.shapes if context == "PORT" else abstract.obstructions
            target.append(" ".join(words))
        else:
            raise AbstractError(f"{where}: statement {key} inside {context}")
    if block:
        raise AbstractError(f"{path}: {block[-1]} is never closed")
    if abstract.macro is None:
        raise AbstractError(f"{path}: no MACRO")
    if not abstract.pins:
        raise AbstractError(f"{path}: MACRO {abstract.macro} has no pins")
    return abstract


def layers(lines):
    return {line.split()[1] for line in lines if line.startswith("LAYER ")}


def obstruction_summary(lines):
    """{layer: (rectangles, area in um2)} of an OBS block."""
    summary, layer = {}, None
    for line in lines:
        words = line.split()
        if words[0] == "LAYER":
            layer = words[1]
            summary.setdefault(layer, [0, 0.0])
        elif words[0] == "RECT" and layer is not None:
            x0, y0, x1, y1 = (float(value) for value in words[-4:])
            summary[layer][0] += 1
            summary[layer][1] += abs(x1 - x0) * abs(y1 - y0)
    return summary


def antenna_values(pin):
    """{(attribute, layer): value} of one pin."""
    values = {}
    for line in pin.antenna:
        words = line.split()
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else ""
        value = words[1] if len(words) > 1 else ""
        values[(words[0], layer)] = value
    return values


def compare(base, new):
    """[(item, same, details)] for every item of the two abstracts."""
    items = []

    def item(name, same, details=()):
        items.append((name, same, list(details)))

    item("header", base.header == new.header,
         [f"{key}: {base.header.get(key)} / {new.header.get(key)}"
          for key in sorted(set(base.header) | set(new.header)) if base.header.get(key) != new.header.get(key)])
    item("macro", base.macro == new.macro, [] if base.macro == new.macro else [f"{base.macro} / {new.macro}"])
    item("outline", base.fields == new.fields,
         [f"{key}: {base.fields.get(key)} / {new.fields.get(key)}"
          for key in MACRO_KEYS if base.fields.get(key) != new.fields.get(key)])

    only_base = [name for name in base.order if name not in new.pins]
    only_new = [name for name in new.order if name not in base.pins]
    item("pins", not only_base and not only_new,
         [f"only in the first: {name}" for name in only_base] + [f"only in the second: {name}" for name in only_new])
    common_base = [name for name in base.order if name in new.pins]
    common_new = [name for name in new.order if name in base.pins]
    moved = [name for name, other in zip(common_base, common_new) if name != other]
    item("order", not moved, [f"{len(moved)} pins stand elsewhere in the file, first {moved[0]}"] if moved else [])

    common = [name for name in base.order if name in new.pins]
    kinds = [f"{name}: {base.pins[name].kind} / {new.pins[name].kind}"
             for name in common if base.pins[name].kind != new.pins[name].kind]
    item("pin kinds", not kinds, kinds)
    shapes = [name for name in common if base.pins[name].shapes != new.pins[name].shapes]
    item("pin shapes", not shapes, [f"{name}: {base.pins[name].shapes} / {new.pins[name].shapes}" for name in shapes])

    base_layers = sorted(set().union(*(layers(pin.shapes) for pin in base.pins.values())))
    new_layers = sorted(set().union(*(layers(pin.shapes) for pin in new.pins.values())))
    obs_base = sorted(layers(base.obstructions))
    obs_new = sorted(layers(new.obstructions))
    item("layers", base_layers == new_layers and obs_base == obs_new,
         [f"pins: {' '.join(base_layers)} / {' '.join(new_layers)}",
          f"obstructions: {' '.join(obs_base)} / {' '.join(obs_new)}"]
         if base_layers != new_layers or obs_base != obs_new else [])

    summary_base = obstruction_summary(base.obstructions)
    summary_new = obstruction_summary(new.obstructions)
    item("obstructions", base.obstructions == new.obstructions,
         [f"{layer}: {summary_base.get(layer, (0, 0.0))[0]} rectangles {summary_base.get(layer, (0, 0.0))[1]:.0f} um2"
          f" / {summary_new.get(layer, (0, 0.0))[0]} rectangles {summary_new.get(layer, (0, 0.0))[1]:.0f} um2"
          for layer in sorted(set(summary_base) | set(summary_new))]
         if base.obstructions != new.obstructions else [])

    changed = [name for name in common if base.pins[name].antenna != new.pins[name].antenna]
    details = []
    if changed:
        details.append(f"{len(changed)} of {len(common)} pins")
        largest = {}
        for name in changed:
            old, now = antenna_values(base.pins[name]), antenna_values(new.pins[name])
            for key in set(old) | set(now):
                if old.get(key) == now.get(key):
                    continue
                try:
                    step = abs(float(now.get(key, 0)) - float(old.get(key, 0)))
                except ValueError:
                    step = float("inf")
                if key not in largest or step > largest[key][0]:
                    largest[key] = (step, name, old.get(key, "none"), now.get(key, "none"))
        for (attribute, layer), (step, name, old, now) in sorted(largest.items()):
            details.append(f"{attribute} {layer}: largest change on {name}, {old} / {now}")
    item("antenna", not changed, details)
    return items


# Timing views

# Every table is read at one point that both views' grids hold: 0.0966 ns of
# transition on each pin and 0.0468 pF of load, so the figures compare the
# layouts and not the grids' points.
TABLE_POINT = {"input_net_transition": 0.0966, "related_pin_transition": 0.0966,
               "constrained_pin_transition": 0.0966, "total_output_net_capacitance": 0.0468}
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise AbstractError(f"cannot read the text at offset {position}")
            return
        position = match.end()
        _, string, mark, _, word = match.groups()
        if string is not None:
            yield string[1:-1]
        elif mark is not None:
            yield mark
        elif word is not None:
            yield word


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []


def parse_liberty(path):
    """The library group of a Liberty file, with its groups and attributes."""
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise AbstractError(f"cannot read {path}: {error}")
    words = list(tokens(text))
    stack = [Group("file", [])]
    index = 0
    try:
        while index < len(words):
            word = words[index]
            if word == "}":
                stack.pop()
                if not stack:
                    raise AbstractError(f"{path}: a }} closes nothing")
                index += 1
            elif words[index + 1] == ":":
                end = words.index(";", index)
                stack[-1].attributes[word] = " ".join(words[index + 2:end])
                index = end + 1
            elif words[index + 1] == "(":
                end = words.index(")", index)
                arguments = [item for item in words[index + 2:end] if item != ","]
                if words[end + 1] == "{":
                    group = Group(word, arguments)
                    stack[-1].groups.append(group)
                    stack.append(group)
                    index = end + 2
                else:
                    stack[-1].attributes[word] = arguments
                    index = end + 2 if words[end + 1] == ";" else end + 1
            else:
                raise AbstractError(f"{path}: unexpected {word!r}")
    except (IndexError, ValueError):
        raise AbstractError(f"{path}: ends inside a statement")
    if len(stack) != 1:
        raise AbstractError(f"{path}: a group is never closed")
    libraries = [group for group in stack[0].groups if group.kind == "library"]
    if len(libraries) != 1:
        raise AbstractError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(values):
    return [float(item) for text in values for item in text.split(",") if item.strip()]


def interpolate(axis, values, point):
    """Linear interpolation along one axis; outside it, the nearest segment is extended."""
    if len(axis) == 1:
        return values[0]
    upper = next((index for index, value in enumerate(axis) if value >= point), len(axis) - 1)
    upper = min(max(upper, 1), len(axis) - 1)
    x0, x1 = axis[upper - 1], axis[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (point - x0) / (x1 - x0)


def table_value(table, templates, where):
    values = numbers(table.attributes.get("values", []))
    if table.names == ["scalar"] and len(values) == 1:
        return values[0]
    template = templates.get(table.names[0]) if table.names else None
    if template is None:
        raise AbstractError(f"{where}: table {table.kind} has no template")
    variables = [template.attributes.get(f"variable_{axis}") for axis in (1, 2)]
    axes = [numbers(table.attributes.get(f"index_{axis}") or template.attributes.get(f"index_{axis}") or [])
            for axis in (1, 2)]
    if variables[1] is None:
        rows = [values]
        axes[1], variables[1] = [0.0], None
    else:
        width = len(axes[1])
        if not width or len(values) != len(axes[0]) * width:
            raise AbstractError(f"{where}: table {table.kind} does not fit its template")
        rows = [values[row * width:(row + 1) * width] for row in range(len(axes[0]))]
    points = [TABLE_POINT.get(variable, 0.0) if variable else 0.0 for variable in variables]
    if variables[0] not in TABLE_POINT or (variables[1] is not None and variables[1] not in TABLE_POINT):
        raise AbstractError(f"{where}: table {table.kind} over {variables}, which has no point to read")
    if variables[1] is None:
        return interpolate(axes[0], rows[0], points[0])
    column = [interpolate(axes[1], row, points[1]) for row in rows]
    return interpolate(axes[0], column, points[0])


def arcs(library, path):
    """{(pin, related pin, timing type, early or late, table): ns} of every arc."""
    templates = {group.names[0]: group for group in library.groups if group.kind == "lu_table_template"}
    found = {}
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise AbstractError(f"{path}: {len(cells)} cells")
    buses = [group for group in cells[0].groups if group.kind == "bus"]
    pins = [group for group in cells[0].groups if group.kind == "pin"]
    pins += [group for bus in buses for group in bus.groups if group.kind == "pin"]
    for pin in pins:
        for timing in (group for group in pin.groups if group.kind == "timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            edge = "early" if "sdf_cond" in timing.attributes or kind.startswith("min_") else "late"
            for table in (group for group in timing.groups if group.kind in TABLES):
                where = f"{path}: pin {pin.names[0]}"
                key = (pin.names[0], timing.attributes.get("related_pin", ""), kind, edge, table.kind)
                found[key] = table_value(table, templates, where)
    if not found:
        raise AbstractError(f"{path}: no timing arcs")
    return found


def compare_liberty(args):
    try:
        base = arcs(parse_liberty(args.base), args.base)
        new = arcs(parse_liberty(args.new), args.new)
    except AbstractError as error:
        print(f"abstract_diff: {error}", file=sys.stderr)
        return 2
    print(f"# {args.base} against {args.new}, tables read at "
          f"{TABLE_POINT['input_net_transition']} ns and {TABLE_POINT['total_output_net_capacitance']} pF")
    only_base = sorted(set(base) - set(new))
    only_new = sorted(set(new) - set(base))
    for key in only_base:
        print(f"only in the first: {' '.join(key)}")
    for key in only_new:
        print(f"only in the second: {' '.join(key)}")
    steps = sorted(((new[key] - base[key], key) for key in set(base) & set(new)),
                   key=lambda item: -abs(item[0]))
    moved = sum(1 for step, _ in steps if abs(step) > 0.1)
    print(f"{len(steps)} arcs in both, {moved} moved by more than 0.1 ns; "
          f"the {min(args.top, len(steps))} that moved most (ns):")
    print("pin\trelated\ttype\tedge\ttable\tfirst\tsecond\tchange")
    for step, key in steps[:args.top]:
        print("\t".join(key) + f"\t{base[key]:.3f}\t{new[key]:.3f}\t{step:+.3f}")
    return 0 if not only_base and not only_new else 1


def compare_lef(args):
    try:
        base, new = read(args.base), read(args.new)
    except AbstractError as error:
        print(f"abstract_diff: {error}", file=sys.stderr)
        return 2

    print(f"# {args.base} against {args.new}")
    failed = []
    for name, same, details in compare(base, new):
        verdict = "same" if same else "differs"
        print(f"{name:14s} {verdict}")
        for line in details:
            print(f"    {line}")
        if not same and name not in args.may_change:
            failed.append(name)
    if failed:
        print(f"FAIL  abstract {new.macro}: not the same in {', '.join(failed)}")
        return 1
    print(f"PASS  abstract {new.macro}: only {', '.join(args.may_change)} may differ")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    views = parser.add_subparsers(dest="view", required=True)
    lef = views.add_parser("lef", help="two abstracts; fails where more than --may-change differs")
    lef.add_argument("base", help="the earlier abstract")
    lef.add_argument("new", help="the later abstract")
    lef.add_argument("--may-change", nargs="*", default=list(MAY_CHANGE),
                     help="items that may differ (default: %(default)s)")
    lib = views.add_parser("lib", help="two timing views; lists the arcs that moved most, fails on a lost or new arc")
    lib.add_argument("base", help="the earlier view")
    lib.add_argument("new", help="the later view")
    lib.add_argument("--top", type=int, default=12, help="arcs to list (default: %(default)s)")
    args = parser.parse_args()
    return compare_lef(args) if args.view == "lef" else compare_liberty(args)


if __name__ == "__main__":
    sys.exit(main())
