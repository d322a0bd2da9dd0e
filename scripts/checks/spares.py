#!/usr/bin/env python3
"""Spare cells of one level against its plan, on the complete routed netlist and the final DEF."""

import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "spares"))

import def_file  # noqa: E402
import group as spare  # noqa: E402

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s{}]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^\s=]+)\s*=\s*(\\\S+\s|[^\s;]+)\s*;\s*$", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(.+?)\s*;\s*$", re.S)
PASSING = re.compile(r"^sg13g2_(buf|dlygate)\w*$")
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbp\w*$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")


class CheckError(Exception):
    pass


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def lef_pins(paths):
    """{master: {pin: direction}} of signal pins."""
    pins, master, pin = {}, None, None
    for path in paths:
        pins.update(lef_file_pins(path))
    return pins


def lef_file_pins(path):
    pins, master, pin = {}, None, None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master, pin = words[1], None
                pins[master] = {}
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                pins[master][pin] = words[1]
            elif words[0] == "USE" and master and pin and words[1] in ("POWER", "GROUND"):
                pins[master].pop(pin, None)
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return pins


def read_netlist(path):
    """(instances {name: (master, {pin: net})}, ports {name: direction}, aliases {net: net})."""
    with open(path, errors="replace") as stream:
        text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", stream.read(), flags=re.S)
    body = text.split("endmodule")
    if len(body) != 2 or not body[0].lstrip().startswith("module"):
        raise CheckError(f"{path}: want exactly one module")
    header, _, statements = body[0].partition(";")
    instances, ports, aliases = {}, {}, {}
    for statement in statements.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        statement += ";"
        first = statement.split()[0]
        if first in ("input", "output", "inout"):
            match = PORT.match(statement)
            if not match:
                raise CheckError(f"{path}: cannot read '{statement[:80]}'")
            direction, high, low, names = match.groups()
            for name in names.split(","):
                name = clean(name)
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            continue
        if first == "wire":
            continue
        if first == "assign":
            match = ASSIGN.match(statement)
            if not match:
                raise CheckError(f"{path}: cannot read '{statement[:80]}'")
            aliases[clean(match.group(1))] = clean(match.group(2))
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise CheckError(f"{path}: cannot read '{statement[:80]}'")
        master, name, inside = match.groups()
        connections = {}
        for pin, net in CONNECTION.findall(inside):
            if net.startswith("{"):
                bits = [clean(bit) for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net.strip():
                connections[pin] = clean(net)
        if CONNECTION.sub("", inside).replace(",", "").strip():
            raise CheckError(f"{path}: cannot read the connections of {clean(name)}")
        instances[clean(name)] = (master, connections)
    return instances, ports, aliases


class Nets:
    """Drivers and loads of every net, with assigns joined."""

    def __init__(self, instances, ports, aliases, directions):
        self.instances = instances
        self.ports = ports
        self.root = {}
        for left, right in aliases.items():
            self.join(left, right)
        self.drivers, self.loads, self.port_of = {}, {}, {}
        for name, (master, connections) in instances.items():
            pins = directions.get(master)
            if pins is None:
                raise CheckError(f"no LEF for {master} ({name})")
            for pin, net in connections.items():
                direction = pins.get(pin)
                if direction is None:
                    raise CheckError(f"{master} has no signal pin {pin} ({name})")
                net = self.find(net)
                if direction == "OUTPUT":
                    self.drivers.setdefault(net, []).append((name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in ports.items():
            self.port_of.setdefault(self.find(port), []).append((port, direction))

    def find(self, net):
        while net in self.root and self.root[net] != net:
            net = self.root[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.root[left] = right

    def net(self, instance, pin):
        connections = self.instances[instance][1]
        return self.find(connections[pin]) if pin in connections else None

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        inputs = [port for port, direction in self.port_of.get(net, []) if direction == "input"]
        return drivers, inputs


def trace_back(nets, net, port, passing, limit=64):
    """True when the net reaches the input port, uninverted, through buffers and inverter pairs."""
    inverted = False
    for _ in range(limit):
        drivers, inputs = nets.driver(net)
        if port in inputs and not drivers:
            return not inverted
        if len(drivers) != 1 or inputs:
            return False
        instance, _ = drivers[0]
        master, connections = nets.instances[instance]
        if INVERTER.match(master):
            inverted = not inverted
        elif not passing.match(master):
            return False
        if "A" not in connections:
            return False
        net = nets.find(connections["A"])
    return False


def chain_source(nets, net, limit=64):
    """True when the net comes from a scan flip-flop's Q or a scan input port, through buffers."""
    inverted = False
    for _ in range(limit):
        drivers, inputs = nets.driver(net)
        if any(port.startswith("scan_in") for port in inputs) and not drivers:
            return not inverted
        if len(drivers) != 1 or inputs:
            return False
        instance, pin = drivers[0]
        master, connections = nets.instances[instance]
        if SCAN_FLOP.match(master) and pin == "Q":
            return not inverted
        if INVERTER.match(master):
            inverted = not inverted
        elif not PASSING.match(master):
            return False
        if "A" not in connections:
            return False
        net = nets.find(connections["A"])
    return False


def chain_loads(nets, net, allowed=frozenset(), limit=64):
    """Faults of a net that may feed only scan inputs, through buffers, scan output ports and the allowed pins."""
    faults, pending, seen = [], [net], set()
    while pending:
        net = pending.pop()
        if net in seen or len(seen) > limit * 64:
            continue
        seen.add(net)
        for port, direction in nets.port_of.get(net, []):
            if direction != "output" or not port.startswith("scan_out"):
                faults.append(f"port {port}")
        for instance, pin in nets.loads.get(net, []):
            master, connections = nets.instances[instance]
            if SCAN_FLOP.match(master) and pin == "SCD" or (instance, pin) in allowed:
                continue
            if PASSING.match(master) and "X" in connections:
                pending.append(nets.find(connections["X"]))
                continue
            if INVERTER.match(master) and "Y" in connections:
                pending.append(nets.find(connections["Y"]))
                continue
            faults.append(f"{instance}/{pin} ({master})")
    return faults


def check_level(args):
    failures, notes = [], []
    cells = spare.read_group(args.group)
    plan = spare.read_plan(args.plan)
    settings = spare.read_limits(args.grid)
    widths = spare.lef_widths(args.lef[0])
    directions = lef_pins(args.lef)
    design = def_file.read(args.def_path)
    fixed = fixed_components(args.def_path)
    instances, ports, aliases = read_netlist(args.netlist)
    nets = Nets(instances, ports, aliases, directions)
    changes = spare.read_connections(args.eco) if args.eco else []

    planned = {}
    for group in plan:
        planned.update(spare.cell_sites(group, cells))
    clocks = {group[0]: group[4] for group in plan}
    mix = {}
    for _, master, _, _, _ in cells:
        mix[master] = mix.get(master, 0) + 1

    # Counts: groups and masters
    found_def = {name for name in design["components"] if name.startswith("spare_")}
    found_net = {name for name in instances if name.startswith("spare_")}
    groups_def = {spare.NAME.match(name).group(1) for name in found_def if spare.NAME.match(name)}
    print(f"{args.level}: plan {len(plan)} groups, {len(planned)} cells; DEF {len(groups_def)} groups, "
          f"{len(found_def)} cells; netlist {len(found_net)} cells")
    for name in sorted(found_def - set(planned)):
        failures.append(f"{name} is in the DEF but not in the plan")
    for name in sorted(found_net - set(planned)):
        failures.append(f"{name} is in the netlist but not in the plan")
    missing_groups = sorted({group[0] for group in plan} - groups_def)
    for name in missing_groups:
        failures.append(f"group {name} is missing from the DEF")
    counts = {}
    for name in found_def & set(planned):
        master = design["components"][name][0]
        counts[master] = counts.get(master, 0) + 1
    for master, each in sorted(mix.items()):
        want = each * len(plan)
        print(f"  {master:20s} {counts.get(master, 0):4d} of {want:4d}")

    # Master, site, orientation and status
    for name, (master, x, y, orient) in sorted(planned.items()):
        if name not in design["components"]:
            if spare.NAME.match(name).group(1) not in missing_groups:
                failures.append(f"{name} is missing from the DEF")
            continue
        got = design["components"][name]
        if got[0] != master:
            failures.append(f"{name} is {got[0]} in the DEF, planned {master}")
        if got[1] is None or abs(got[1] - x) > 1e-3 or abs(got[2] - y) > 1e-3 or got[3] != orient:
            failures.append(f"{name} is at {got[1:]} in the DEF, planned ({x}, {y}, {orient})")
        if name not in fixed:
            failures.append(f"{name} is not FIXED in the DEF")
        if name not in instances:
            failures.append(f"{name} is missing from the netlist")
        elif instances[name][0] != master:
            failures.append(f"{name} is {instances[name][0]} in the netlist, planned {master}")

    # Connections of the metal-only change: spares taken into use, and other cells' pins
    in_use = check_changes(changes, planned, instances, nets, directions, failures)
    if args.eco:
        report_use(args, in_use, planned, changes, nets)
    unlisted = ", and the ECO list does not name it" if args.eco else ""

    # Ties, clock, scan and open outputs. A pin that the change lists is on its
    # new net, so its tie no longer feeds it.
    tie_loads = {}
    for group in plan:
        gname = group[0]
        for cell, master, _, _, pins in cells:
            name = spare.instance_name(gname, cell)
            for pin, source in pins.items():
                if source not in spare.SPECIAL and pin not in in_use.get(name, {}):
                    tie_loads.setdefault(spare.instance_name(gname, source), set()).add((name, pin))
    for group in plan:
        gname = group[0]
        for cell, master, _, _, pins in cells:
            name = spare.instance_name(gname, cell)
            if name not in instances:
                continue
            listed = in_use.get(name, {})
            for pin, direction in sorted(directions.get(master, {}).items()):
                net = nets.net(name, pin)
                if direction != "OUTPUT" and pin not in pins:
                    failures.append(f"{name}/{pin} is not in the group's table")
                    continue
                if direction == "OUTPUT":
                    if master in spare.TIES:
                        loads = set(nets.loads.get(net, [])) if net else set()
                        want = tie_loads.get(name, set())
                        if pin in listed:
                            lost = sorted(want - loads)
                            if lost:
                                failures.append(f"{name}/{pin} no longer feeds {lost[:3]}")
                        elif net is None or loads != want or nets.port_of.get(net):
                            extra = sorted(loads - want)
                            lost = sorted(want - loads)
                            failures.append(f"{name}/{pin} feeds other pins than planned: extra {extra[:3]}, "
                                            f"missing {lost[:3]}")
                    elif pin in listed:
                        pass
                    elif SCAN_FLOP.match(master):
                        # A flop in use keeps its place in the chain, and its
                        # output also feeds the pins that the list puts on it
                        allowed = {(instance, load) for instance, load, want in changes
                                   if listed and net is not None and nets.find(want) == net}
                        faults = chain_loads(nets, net, allowed) if net else []
                        if faults:
                            failures.append(f"{name}/{pin} feeds more than the scan chain"
                                            f"{' and the pins that the ECO list puts on it' if listed else ''}: "
                                            f"{', '.join(faults[:3])}")
                    elif net is not None and (nets.loads.get(net) or nets.port_of.get(net)):
                        failures.append(f"{name}/{pin} is not open: it feeds "
                                        f"{', '.join(f'{i}/{p}' for i, p in nets.loads.get(net, [])[:3])}"
                                        f"{' a port' if nets.port_of.get(net) else ''}{unlisted}")
                    continue
                source = pins[pin]
                if pin in listed and source not in spare.SPECIAL:
                    continue
                if net is None:
                    failures.append(f"{name}/{pin} is floating")
                    continue
                drivers, inputs = nets.driver(net)
                if source == "clock":
                    if not trace_back(nets, net, clocks[gname], re.compile(r"^sg13g2_buf_\d+$")):
                        failures.append(f"{name}/{pin} is not on the {clocks[gname]} tree: net {net} "
                                        f"driven by {drivers or inputs}")
                elif source == "scan_en":
                    if not trace_back(nets, net, "scan_en", PASSING):
                        failures.append(f"{name}/{pin} is not on scan_en: net {net} driven by {drivers or inputs}")
                elif source == "chain":
                    if not chain_source(nets, net):
                        failures.append(f"{name}/{pin} is not on a scan chain: net {net} driven by {drivers or inputs}")
                else:
                    tie = spare.instance_name(gname, source)
                    tie_pin = spare.TIES[dict((c[0], c[1]) for c in cells)[source]]
                    if drivers != [(tie, tie_pin)] or inputs:
                        failures.append(f"{name}/{pin} is driven by {drivers or inputs or 'nothing'}, "
                                        f"not by {tie}/{tie_pin}{unlisted}")

    # Distance from the rows to the nearest spare of each master
    placed = {}
    for name, (master, x, y, _) in design["components"].items():
        if name in planned and x is not None and master in widths:
            placed.setdefault(master, []).append((x + widths[master] / 2, y + spare.ROW_HEIGHT / 2))
    worst = 0.0
    for master in sorted(mix):
        if master not in placed:
            failures.append(f"no spare {master} is placed")
            continue
        reach = spare.coverage(spare.row_points(design["rows"]), {master: placed[master]})[master]
        worst = max(worst, reach[0])
        if reach[0] > settings["distance_um"]:
            failures.append(f"row point {reach[1]} is {reach[0]:.1f} um from the nearest {master}, "
                            f"over {settings['distance_um']:.0f} um")
    if not design["rows"]:
        failures.append("the DEF has no rows")
    print(f"  largest distance from a row to the nearest spare of each master: {worst:.1f} um "
          f"(plan's figure {settings['distance_um']:.0f} um)")

    # Distance from the register logic to the nearest spare of each master
    if settings["register_logic"]:
        check_register_logic(design, widths, placed, settings, failures)
    return failures, notes


def check_register_logic(design, widths, placed, settings, failures):
    units = settings["register_logic"]
    figure = settings["register_distance_um"]
    logic = spare.register_cells(design["components"], widths, units)
    if not logic:
        failures.append(f"no placed standard cell of the register logic ({', '.join(units)}) in the DEF")
        print(f"  largest distance from the register logic to the nearest spare of each master: not measured "
              f"(plan's figure {figure:.0f} um)")
        return
    reach = spare.register_reach(logic, placed)
    worst = max((distance for distance, _ in reach.values()), default=0.0)
    for master in sorted(reach):
        distance, name = reach[master]
        if distance > figure:
            failures.append(f"register-logic cell {name} is {distance:.1f} um from the nearest {master}, "
                            f"over {figure:.0f} um")
    cells = f"{len(logic)} cell" if len(logic) == 1 else f"{len(logic)} cells"
    print(f"  largest distance from the register logic to the nearest spare of each master: {worst:.1f} um "
          f"(plan's figure {figure:.0f} um; {cells} of {', '.join(units)})")


def check_changes(changes, planned, instances, nets, directions, failures):
    """{spare: {pin: net}} of the listed spares; every listed pin must be on its listed net."""
    in_use = {}
    for instance, pin, want in changes:
        if spare.NAME.match(instance):
            if instance not in planned:
                failures.append(f"{instance} is on the ECO list but is no planned spare")
                continue
            in_use.setdefault(instance, {})[pin] = want
        if instance not in instances:
            failures.append(f"{instance} is on the ECO list but not in the netlist")
            continue
        master, connections = instances[instance]
        direction = directions.get(master, {}).get(pin)
        if direction is None:
            failures.append(f"{instance}/{pin} is on the ECO list, but {master} has no signal pin {pin}")
            continue
        net = nets.net(instance, pin)
        if net is None:
            failures.append(f"{instance}/{pin} is on no net; the ECO list puts it on {want}")
        elif net != nets.find(want) and connections.get(pin) != want:
            failures.append(f"{instance}/{pin} is on {net}, but the ECO list puts it on {want}")
        elif direction != "OUTPUT":
            drivers, inputs = nets.driver(net)
            if not drivers and not inputs:
                failures.append(f"{instance}/{pin} is on {net}, which nothing drives")
    return in_use


def report_use(args, in_use, planned, changes, nets):
    groups = sorted({spare.NAME.match(name).group(1) for name in in_use})
    others = sum(1 for instance, _, _ in changes if not spare.NAME.match(instance))
    print(f"  in use by {args.eco}: {len(in_use)} spares in {len(groups)} groups "
          f"({', '.join(groups) or 'none'}), {len(changes) - others} of their pins, "
          f"and {others} pins of other cells; {len(planned) - len(in_use)} spares on their ties")
    for name in sorted(in_use, key=lambda item: (spare.NAME.match(item).group(1), item)):
        used = dict(in_use[name])
        if SCAN_FLOP.match(planned[name][0]) and "Q" not in used:
            used["Q"] = nets.net(name, "Q") or "open"
        pins = " ".join(f"{pin}={net}" for pin, net in sorted(used.items()))
        print(f"    {name:22s} {planned[name][0]:18s} {pins}")


def fixed_components(path):
    """Names of the components that the DEF gives as FIXED."""
    names, statement, inside = set(), "", False
    with open(path, errors="replace") as stream:
        for line in stream:
            if not inside:
                inside = line.startswith("COMPONENTS")
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                words = statement.split()
                if len(words) > 1 and "FIXED" in words:
                    names.add(clean(words[1]))
                statement = ""
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True, help="complete routed netlist")
    parser.add_argument("--lef", required=True, nargs="+", help="standard-cell LEF first, then the macros'")
    parser.add_argument("--group", required=True, help="flow/common/spare_group.tsv")
    parser.add_argument("--plan", required=True, help="flow/LEVEL/spares.tsv")
    parser.add_argument("--grid", required=True, help="flow/LEVEL/spare_grid.txt")
    parser.add_argument("--eco", help="connections of a metal-only change (eco/NAME.tsv): the spares it takes into use")
    args = parser.parse_args()
    try:
        failures, _ = check_level(args)
    except (CheckError, spare.PlanError, def_file.DefError, OSError, KeyError) as error:
        print(f"ERROR spares {args.level}: {error}")
        return 1
    for failure in failures[:40]:
        print(f"  {failure}")
    if len(failures) > 40:
        print(f"  ... and {len(failures) - 40} more")
    print(f"{'FAIL' if failures else 'PASS'}  spares {args.level}: {len(failures)} faults")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
