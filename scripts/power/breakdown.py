#!/usr/bin/env python3
"""Power of one sign-off run, by group, by unit and by clock gate, as reStructuredText."""

import argparse
import fnmatch
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE = 0.005
HOLD_SHARE = 0.1


class Failure(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{path}: no such file")
    return path


# Sign-off tables

def read_instances(path):
    rows = {}
    with open(need(path)) as table:
        header = table.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise Failure(f"{path}: no column {', '.join(missing)}")
        index = {column: header.index(column) for column in COLUMNS}
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Failure(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
            try:
                power = [float(fields[index[column]]) for column in COLUMNS[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: a power that is not a number")
            rows[fields[index["instance"]]] = (fields[index["cell"]], *power)
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def read_report(folder):
    path = need(folder / "report.json")
    try:
        figures = json.loads(path.read_text())["figures"]
    except (ValueError, KeyError):
        raise Failure(f"{path}: no figures")
    wanted = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
              "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    missing = [name for name in wanted if name not in figures]
    if missing:
        raise Failure(f"{path}: no figure {', '.join(missing)}")
    return figures


def read_groups(path):
    groups = {}
    clocks = {}
    with open(need(path)) as log:
        for number, line in enumerate(log, 1):
            words = line.split()
            if not words or line.startswith("SCRIPT FINISHED") or re.match(r"\[(WARNING|INFO) ", line):
                continue
            if words[0] == "GROUP" and len(words) == 3 and words[1] in ("clock", "sequential"):
                groups[words[2]] = words[1]
            elif words[0] == "CLOCK" and len(words) == 4:
                clocks[words[1]] = (float(words[2]), int(words[3]))
            else:
                raise Failure(f"{path}:{number}: unparsed line")
    if not clocks:
        raise Failure(f"{path}: no CLOCK line")
    return groups, clocks


ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open(need(path)) as script:
        for number, line in enumerate(script, 1):
            line = line.rstrip("\n")
            # The script ends with the loop that applies the table
            if line.startswith("foreach "):
                break
            if not line.strip():
                continue
            found = ACTIVITY.match(line)
            if not found:
                raise Failure(f"{path}:{number}: unparsed line")
            try:
                activity[found[1].replace("\\", "")] = (float(found[2]), float(found[3]))
            except ValueError:
                raise Failure(f"{path}:{number}: an activity that is not a number")
    if not activity:
        raise Failure(f"{path}: no activity")
    return activity


def liberty_files(folder):
    script = need(folder / "power" / "power.tcl").read_text()
    found = re.search(r"set ::so::libs \[list (.*)\]", script)
    if not found:
        raise Failure(f"{folder / 'power' / 'power.tcl'}: no list of Liberty files")
    return re.findall(r'"([^"]+)"', found[1])


# Liberty: pin directions, functions and the kind of each cell

class Cell:
    def __init__(self):
        self.pins = {}
        self.functions = {}
        self.clock_pins = set()
        self.storage = False
        self.gate = False

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]


GROUP_START = re.compile(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(paths):
    cells = {}
    for path in paths:
        stack = []
        cell = None
        pin = None
        for number, line in enumerate(open(need(path), errors="replace"), 1):
            opens = line.count("{")
            rest = line
            start = GROUP_START.match(line)
            if start:
                kind, name = start[1], start[2].strip()
                stack.append(kind)
                opens -= 1
                rest = line[start.end():]
                if kind == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name, Cell())
                elif kind in ("pin", "bus") and stack[-2] == "cell" and cell is not None:
                    pin = name
                    cell.pins.setdefault(pin, None)
                elif kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank") and cell is not None:
                    cell.storage = True
            stack.extend(["other"] * opens)
            for attribute in ATTRIBUTE.finditer(rest):
                if cell is None or not stack:
                    break
                key, value = attribute[1], attribute[2].strip()
                if key == "direction" and stack[-1] in ("pin", "bus"):
                    cell.pins[pin] = value
                elif key == "function" and stack[-1] == "pin":
                    cell.functions[pin] = value
                elif key == "clock" and value == "true" and stack[-1] == "pin":
                    cell.clock_pins.add(pin)
                elif key == "clock_gating_integrated_cell":
                    cell.gate = True
            for _ in range(line.count("}")):
                if not stack:
                    raise Failure(f"{path}:{number}: a brace closes no group")
                kind = stack.pop()
                if kind in ("pin", "bus"):
                    pin = None
                elif kind == "cell":
                    cell = None
    return cells


# Structural netlist

TOKEN = re.compile(r"\\(\S+)\s|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|([A-Za-z_][\w$]*(?:\[\d+\])?)|([().,;{}=:\[\]])|(\d+)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for found in TOKEN.finditer(text + " "):
        if found[1] is not None:
            yield "name", found[1]
        elif found[2] is not None:
            yield "constant", found[2]
        elif found[3] is not None:
            yield "name", re.sub(r"\s+", "", found[3])
        elif found[4] is not None:
            yield found[4], found[4]
        else:
            yield "number", found[5]


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.aliases = {}

    def expand(self, name):
        if name in self.vectors:
            high, low = self.vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def root(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net


def read_netlist(path):
    netlist = Netlist()
    stream = list(tokens(need(path).read_text()))
    position = 0

    def take(kind=None):
        nonlocal position
        if position >= len(stream):
            raise Failure(f"{path}: ends inside a statement")
        token = stream[position]
        if kind and token[0] != kind:
            raise Failure(f"{path}: '{kind}' expected near '{token[1]}' ({netlist.module})")
        position += 1
        return token

    def skip_statement():
        while take()[0] != ";":
            pass

    def expression():
        kind, value = take()
        if kind == "{":
            nets = []
            while True:
                nets.extend(expression())
                separator = take()[0]
                if separator == "}":
                    return nets
                if separator != ",":
                    raise Failure(f"{path}: unparsed concatenation near '{value}'")
        if kind == "constant":
            width = int(value.split("'")[0])
            return [None] * width
        if kind == "name":
            return netlist.expand(value)
        raise Failure(f"{path}: unparsed connection near '{value}'")

    def declaration(kind):
        width = None
        if stream[position][0] == "[":
            take("[")
            high = int(take("number")[1])
            take(":")
            low = int(take("number")[1])
            take("]")
            width = (high, low)
        while True:
            name = take("name")[1]
            if width:
                netlist.vectors[name] = width
            if kind in ("input", "output", "inout"):
                for net in netlist.expand(name):
                    netlist.ports[net] = kind
            if take()[0] == ";":
                return

    while position < len(stream):
        kind, value = take()
        if value == "module":
            netlist.module = take("name")[1]
            skip_statement()
        elif value == "endmodule":
            break
        elif value in ("input", "output", "inout", "wire"):
            declaration(value)
        elif value == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                raise Failure(f"{path}: assign of unequal widths near '{left[0]}'")
            for target, source in zip(left, right):
                if source is not None and target != source:
                    netlist.aliases[target] = source
        elif kind == "name":
            cell = value
            name = take("name")[1]
            take("(")
            pins = {}
            while stream[position][0] != ")":
                take(".")
                pin = take("name")[1]
                take("(")
                nets = expression() if stream[position][0] != ")" else []
                take(")")
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{bit}]"] = net
                if stream[position][0] == ",":
                    take(",")
            take(")")
            take(";")
            netlist.instances[name] = (cell, pins)
        else:
            raise Failure(f"{path}: unparsed statement near '{value}'")
    if netlist.module is None:
        raise Failure(f"{path}: no module")
    return netlist


# Connectivity

def base(pin):
    return pin.split("[")[0]


class Graph:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                raise Failure(f"no Liberty cell {master} (instance {name})")
            for pin, net in pins.items():
                if net is None:
                    continue
                net = netlist.root(net)
                direction = cell.pins.get(base(pin)) or cell.pins.get(pin)
                if direction == "output":
                    self.drivers[net] = (name, pin)
                elif direction in ("input", "inout"):
                    self.loads[net].append((name, pin))
        for port, direction in netlist.ports.items():
            net = netlist.root(port)
            if direction == "input":
                self.drivers.setdefault(net, (None, port))
            else:
                self.loads[net].append((None, port))

    def net(self, instance, pin):
        net = self.netlist.instances[instance][1].get(pin)
        return None if net is None else self.netlist.root(net)

    def master(self, instance):
        return self.cells[self.netlist.instances[instance][0]]


# Units from register and macro names

def unit_of(name):
    if "." not in name:
        return None
    head = name.split(".")[0]
    return re.sub(r"\[\d+\]", "[*]", head)


def attribute_logic(graph, kinds, unit_named):
    """Each cell that is no register, macro, gate or tree buffer gets the unit of its forward cone."""
    reach = {}

    def cone(instance):
        if instance in reach:
            return reach[instance]
        reach[instance] = frozenset()
        found = set()
        cell = graph.master(instance)
        for pin in cell.outputs():
            for bit_pin in [p for p in graph.netlist.instances[instance][1] if base(p) == pin]:
                net = graph.net(instance, bit_pin)
                for load, load_pin in graph.loads.get(net, []):
                    if load is None:
                        found.add(("port", load_pin))
                    elif kinds[load] in ("register", "macro", "gate", "block"):
                        found.add((load, load_pin))
                    elif kinds[load] in ("logic", "spare"):
                        found |= cone(load)
        reach[instance] = frozenset(found)
        return reach[instance]

    owners = {}
    shared = set()
    sys.setrecursionlimit(100000)
    for instance, kind in kinds.items():
        if kind != "logic":
            continue
        votes = Counter(unit_named(load) if load != "port" else "ports and port registers" for load, _ in cone(instance))
        if not votes:
            owners[instance] = None
            continue
        ranked = sorted(votes.items(), key=lambda item: (-item[1], item[0]))
        owners[instance] = ranked[0][0]
        if len(ranked) > 1:
            shared.add(instance)
    return owners, shared


def attribute_tree(graph, kinds, unit_named):
    """A tree buffer goes to the unit of every clock sink below it, else to the shared tree."""
    below = {}

    def sinks(instance):
        if instance in below:
            return below[instance]
        below[instance] = frozenset()
        found = set()
        for pin in graph.master(instance).outputs():
            net = graph.net(instance, pin)
            for load, _ in graph.loads.get(net, []):
                if load is None:
                    found.add("ports and port registers")
                elif kinds[load] == "tree":
                    found |= sinks(load)
                else:
                    found.add(unit_named(load))
        below[instance] = frozenset(found)
        return below[instance]

    owners = {}
    for instance, kind in kinds.items():
        if kind == "tree":
            units = sinks(instance)
            owners[instance] = next(iter(units)) if len(units) == 1 else None
    return owners


def clock_root(graph, kinds, instance, pin):
    """Follow a clock pin back through buffers and inverters to a port or a clock gate."""
    net = graph.net(instance, pin)
    for _ in range(200):
        if net is None:
            return ("none", None)
        driver, driver_pin = graph.drivers.get(net, (None, None))
        if driver is None:
            return ("port", driver_pin) if driver_pin else ("none", None)
        if kinds[driver] == "gate":
            return ("gate", driver)
        cell = graph.master(driver)
        inputs = cell.inputs()
        function = cell.functions.get(driver_pin, "").replace(" ", "")
        if len(inputs) == 1 and function in (inputs[0], f"!{inputs[0]}", f"!({inputs[0]})"):
            net = graph.net(driver, inputs[0])
            continue
        return ("other", driver)
    raise Failure(f"clock of {instance} loops through buffers")


# Tables

def describe(registers):
    """Register names as stems with index ranges, such as g_lag[0-7].value_i (208)."""
    stems = defaultdict(lambda: [set(), 0])
    for register in registers:
        stem = re.sub(r"\[\d+\]$", "", register.split("$")[0])
        indices = re.findall(r"\[(\d+)\]", stem)
        pattern = re.sub(r"\[\d+\]", "[*]", stem)
        if len(indices) == 1:
            stems[pattern][0].add(int(indices[0]))
        stems[pattern][1] += 1
    parts = []
    for pattern, (indices, count) in sorted(stems.items()):
        if indices and max(indices) - min(indices) + 1 == len(indices):
            pattern = pattern.replace("[*]", f"[{min(indices)}-{max(indices)}]")
        parts.append(f"{pattern} ({count})")
    return ", ".join(parts)


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def mw(watts):
    return f"{watts * 1e3:.3f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


def check_sum(what, found, expected):
    if abs(found - expected) > max(TOLERANCE * abs(expected), 1e-6):
        raise Failure(f"{what}: {found:.4f} mW against {expected:.4f} mW, more than 0.5% apart")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="sign-off output folder (report.json, power/, activity/)")
    parser.add_argument("--netlist", type=Path, required=True, help="routed netlist of the level")
    parser.add_argument("--instances", type=Path, help="power table, default FOLDER/power/instances.tsv")
    parser.add_argument("--activity", type=Path, help="activity, default FOLDER/activity/activity.tcl")
    parser.add_argument("--liberty", type=Path, action="append", help="Liberty files, default those of FOLDER/power/power.tcl")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=FOLDER",
                        help="hardened block whose power comes from its own sign-off run")
    parser.add_argument("--spare", default="spare_*", help="instance names of spare cells")
    parser.add_argument("--title", help="heading of the output")
    arguments = parser.parse_args()
    folder = arguments.folder

    power = read_instances(arguments.instances or folder / "power" / "instances.tsv")
    figures = read_report(folder)
    groups, clocks = read_groups(folder / "power" / "clocks.log")
    activity = read_activity(arguments.activity or folder / "activity" / "activity.tcl")
    cells = read_liberty(arguments.liberty or liberty_files(folder))
    netlist = read_netlist(arguments.netlist)
    graph = Graph(netlist, cells)

    blocks = {}
    for entry in arguments.block:
        master, _, block_folder = entry.partition("=")
        blocks[master] = read_report(Path(block_folder))["power_mw"]

    missing = [name for name in power if name not in netlist.instances]
    if missing:
        raise Failure(f"{arguments.netlist}: no instance {missing[0]} of the power table ({len(missing)} in all)")
    missing = [name for name in netlist.instances if name not in power]
    if missing:
        raise Failure(f"power table: no instance {missing[0]} of the netlist ({len(missing)} in all)")

    # Kind of each instance
    kinds = {}
    for name, (master, _) in netlist.instances.items():
        cell = cells[master]
        if fnmatch.fnmatchcase(name, arguments.spare):
            kinds[name] = "spare"
        elif master in blocks:
            kinds[name] = "block"
        elif groups.get(name) == "sequential":
            kinds[name] = "register" if cell.storage else "macro"
        elif groups.get(name) == "clock":
            kinds[name] = "gate" if cell.gate else "tree"
        elif not cell.outputs():
            kinds[name] = "physical"
        else:
            kinds[name] = "logic"

    def unit_named(instance):
        if kinds[instance] == "block":
            return f"{netlist.instances[instance][0]} pins"
        return unit_of(instance) or "ports and port registers"

    # Totals against the sign-off figures
    internal = sum(row[1] for row in power.values())
    switching = sum(row[2] for row in power.values())
    leakage = sum(row[3] for row in power.values())
    total = sum(row[4] for row in power.values())
    check_sum("internal power", internal * 1e3, figures["internal_power_mw"])
    check_sum("switching power", switching * 1e3, figures["switching_power_mw"])
    check_sum("leakage power", leakage * 1e3, figures["leakage_power_mw"])
    own = figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"]
    check_sum("instance total", total * 1e3, own)
    block_count = Counter(netlist.instances[name][0] for name, kind in kinds.items() if kind == "block")
    block_mw = sum(count * blocks[master] for master, count in block_count.items())
    # A block's own run counts in power_mw only when the sign-off matched it to the block's GDS
    blocks_included = abs(own + block_mw - figures["power_mw"]) <= TOLERANCE * figures["power_mw"]
    if not blocks_included:
        check_sum("power_mw from the level's own cells" + (" or with its hardened blocks" if block_mw else ""),
                  own, figures["power_mw"])

    # By group
    by_kind = defaultdict(lambda: [0.0, 0.0, 0.0])
    by_master = defaultdict(float)
    register_switching = 0.0
    for name, (master, inner, switch, leak, _) in power.items():
        kind = kinds[name]
        by_kind[kind][0] += inner
        by_kind[kind][1] += switch
        by_kind[kind][2] += leak
        if kind == "macro":
            by_master[master] += inner + switch
        if kind == "register":
            register_switching += switch
    logic = by_kind["logic"][0] + by_kind["logic"][1] + by_kind["physical"][0] + by_kind["physical"][1]
    spare = by_kind["spare"][0] + by_kind["spare"][1]
    rows = [
        ["Clock tree buffers (internal and the wires they drive)", mw(sum(by_kind["tree"][:2])), share(sum(by_kind["tree"][:2]), total)],
        ["Clock gates (internal and the wires they drive)", mw(sum(by_kind["gate"][:2])), share(sum(by_kind["gate"][:2]), total)],
        ["Registers, internal", mw(by_kind["register"][0]), share(by_kind["register"][0], total)],
        ["Register outputs, switching", mw(register_switching), share(register_switching, total)],
        ["Combinational logic, repair and tie cells", mw(logic), share(logic, total)],
    ]
    for master in sorted(by_master):
        count = sum(1 for name, kind in kinds.items() if kind == "macro" and netlist.instances[name][0] == master)
        rows.append([f"SRAM {master} (x{count})", mw(by_master[master]), share(by_master[master], total)])
    if spare:
        rows.append(["Spare cells", mw(spare), share(spare, total)])
    rows.append(["Leakage, every cell and macro", mw(leakage), share(leakage, total)])
    rows.append(["Total of the level's own instances", mw(total), "100.0%"])

    title = arguments.title or f"{netlist.module}: {folder.name}"
    period = next(iter(clocks.values()))[0] if "clk" not in clocks else clocks["clk"][0]
    print(title)
    print("=" * len(title))
    print()
    print(f"Sign-off folder {folder}, netlist {arguments.netlist}, clk period {period * 1e9:.4g} ns, "
          f"workload {figures.get('workload_ns', 0.0) / 1e3:.1f} us.")
    print()
    print("By group")
    print("--------")
    print()
    print(table(["Group", "mW", "Share"], rows))
    print()
    print(f"The sign-off books clock {figures['clock_power_mw']:.3f} mW, sequential "
          f"{figures['sequential_power_mw']:.3f} mW (registers and macros), combinational "
          f"{figures['combinational_power_mw']:.3f} mW and macros {figures['macro_power_mw']:.3f} mW.")
    parts = ", ".join(f"{count} x {blocks[master]:.3f} mW ({master}, from its own run)"
                      for master, count in sorted(block_count.items()))
    if block_mw and blocks_included:
        print(f"power_mw {figures['power_mw']:.3f} is the level's own {own:.3f} mW plus {parts}. "
              f"The macro figure holds both the level's SRAMs and the blocks.")
    elif block_mw:
        print(f"power_mw {figures['power_mw']:.3f} holds the level's own cells alone, because the sign-off "
              f"took no power from the blocks' runs. With {parts} the whole is {own + block_mw:.3f} mW.")
    else:
        print(f"power_mw {figures['power_mw']:.3f} is the sum of the table within 0.5%.")
    print()

    # By unit
    units = defaultdict(lambda: defaultdict(float))
    logic_owner, logic_shared = attribute_logic(graph, kinds, unit_named)
    tree_owner = attribute_tree(graph, kinds, unit_named)
    unattributed = defaultdict(lambda: [0, 0.0])
    for name, (master, inner, switch, leak, whole) in power.items():
        kind = kinds[name]
        if kind == "register":
            units[unit_named(name)]["registers"] += 1
            units[unit_named(name)]["register"] += whole
        elif kind == "gate":
            units[unit_named(name)]["clock"] += whole
        elif kind == "macro":
            units[f"SRAM {name}"]["macro"] += whole
        elif kind == "block":
            continue
        elif kind == "tree":
            owner = tree_owner[name]
            if owner is None:
                unattributed["Clock tree above several units"][0] += 1
                unattributed["Clock tree above several units"][1] += whole
            else:
                units[owner]["clock"] += whole
        elif kind == "logic":
            owner = logic_owner[name]
            if owner is None:
                unattributed["Logic that reaches no register, macro or port"][0] += 1
                unattributed["Logic that reaches no register, macro or port"][1] += whole
            else:
                units[owner]["logic"] += whole
                units[owner]["cells"] += 1
        elif kind == "spare":
            unattributed["Spare cells"][0] += 1
            unattributed["Spare cells"][1] += whole
        else:
            unattributed["Fill, antenna and other cells without outputs"][0] += 1
            unattributed["Fill, antenna and other cells without outputs"][1] += whole

    # Clock of each register
    clock_rate = {name: activity.get(name, (0.0, 0.0))[0] for name in clocks}
    roots = {}
    for name, kind in kinds.items():
        if kind == "register":
            cell = graph.master(name)
            pin = next(iter(cell.clock_pins), None)
            roots[name] = clock_root(graph, kinds, name, pin) if pin else ("none", None)

    def hold_share(name):
        cell = graph.master(name)
        kind, source = roots[name]
        if kind == "gate":
            kind, source = clock_root(graph, kinds, source, next(iter(graph.master(source).clock_pins), "CLK"))
        rate = clock_rate.get(source) if kind == "port" else None
        outputs = [activity.get(f"{name}.{pin}") for pin in cell.outputs()]
        if not rate or not outputs or None in outputs:
            return None
        return max(toggles for toggles, _ in outputs) / (rate / 2.0)

    holding = defaultdict(lambda: [0, 0.0])
    no_activity = 0
    for name, (kind, source) in roots.items():
        unit = unit_named(name)
        if kind == "port" and source in clocks:
            units[unit]["every"] += 1
            changes = hold_share(name)
            if changes is None:
                no_activity += 1
            elif changes < HOLD_SHARE:
                holding[unit][0] += 1
                holding[unit][1] += power[name][1]
        elif kind == "gate":
            units[unit]["gated"] += 1

    rows = []
    order = sorted(units, key=lambda unit: (unit.startswith("SRAM"), -sum(units[unit][key] for key in ("register", "logic", "clock", "macro"))))
    for unit in order:
        values = units[unit]
        whole = values["register"] + values["logic"] + values["clock"] + values["macro"]
        if unit.startswith("SRAM"):
            rows.append([unit, "", "", "", "", "", "", "", "", mw(whole), share(whole, total)])
            continue
        rows.append([unit, int(values["registers"]), int(values["every"]), int(values["gated"]),
                     holding[unit][0], mw(values["register"]), int(values["cells"]), mw(values["logic"]),
                     mw(values["clock"]), mw(whole), share(whole, total)])
    for what, (count, whole) in sorted(unattributed.items()):
        rows.append([what, "", "", "", "", "", count, "", "", mw(whole), share(whole, total)])
    attributed = sum(float(row[9]) for row in rows)
    rows.append(["Total", sum(int(units[u]["registers"]) for u in units), sum(int(units[u]["every"]) for u in units),
                 sum(int(units[u]["gated"]) for u in units), sum(h[0] for h in holding.values()), "", "", "", "",
                 f"{attributed:.3f}", share(attributed / 1e3, total)])
    check_sum("sum of the unit table", attributed, total * 1e3)
    print("By unit")
    print("-------")
    print()
    print(table(["Unit", "Registers", "Every cycle", "Gated", "Holding", "Registers mW",
                 "Logic cells", "Logic mW", "Clock mW", "Total mW", "Share"], rows))
    print()
    shared_mw = sum(power[name][4] for name in logic_shared)
    print(f"Each register, gate and SRAM counts in the unit of its RTL name. Every other cell goes to the unit "
          f"that holds most of the register, gate and macro input pins in its forward cone, which stops at "
          f"the first register or macro (output ports count as \"ports and port registers\"). {len(logic_shared)} cells "
          f"({shared_mw * 1e3:.3f} mW) reach more than one unit and went to the largest share. A tree buffer "
          f"goes to a unit only when every clock pin below it is of that unit. Registers mW is each "
          f"register's internal, switching and leakage power. \"Holding\" counts the registers clocked on "
          f"every cycle whose outputs change on fewer than {HOLD_SHARE:.0%} of cycles in the workload"
          + (f" ({no_activity} registers have no output activity and are not counted)." if no_activity else "."))
    print()

    # Registers by clock
    rows = []
    for name in sorted(clocks):
        count = sum(1 for kind, source in roots.values() if kind == "port" and source == name)
        rows.append([f"{name} (port)", count, "every cycle", mw(sum(power[r][1] for r, root in roots.items() if root == ("port", name)))])
    for gate in sorted(name for name, kind in kinds.items() if kind == "gate"):
        gate_pins = graph.master(gate)
        output = activity.get(f"{gate}.{gate_pins.outputs()[0]}")
        clock_pin = next(iter(gate_pins.clock_pins), None)
        clock_in = activity.get(f"{gate}.{clock_pin}") if clock_pin else None
        if output is None or clock_in is None or not clock_in[0]:
            raise Failure(f"activity: no toggle rate for clock gate {gate}")
        below = [register for register, root in roots.items() if root == ("gate", gate)]
        group = describe(below) or "none"
        rows.append([gate, len(below), f"open {output[0] / clock_in[0]:.1%} of cycles", mw(sum(power[r][1] for r in below)), group])
    others = Counter(kind for kind, source in roots.values() if kind not in ("port", "gate") or (kind == "port" and source not in clocks))
    for kind, count in sorted(others.items()):
        rows.append([f"other clock source ({kind})", count, "", "", ""])
    for row in rows:
        while len(row) < 5:
            row.append("")
    print("Registers by clock")
    print("------------------")
    print()
    print(table(["Clock or gate", "Registers", "Clocked", "Internal mW", "Register group"], rows))
    print()
    print("A register is clocked on every cycle when its clock pin reaches the port through buffers alone. "
          "A gate's open share is its output's toggle rate against its clock pin's, from the activity that "
          "the sign-off's power check used.")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"power breakdown: {failure}", file=sys.stderr)
        sys.exit(1)
