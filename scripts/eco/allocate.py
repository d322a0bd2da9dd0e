#!/usr/bin/env python3
"""Map the logic of a metal-only change onto a level's spare cells, nearest first."""

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "checks"))
sys.path.insert(0, os.path.join(HERE, "..", "spares"))

import def_file  # noqa: E402
import group as spare  # noqa: E402
import spares as spare_check  # noqa: E402

# Each function's ways of being built from one group's cells, best first. A
# way is a list of (cell, {pin: input}); 'a', 'b', 'c' are the function's
# inputs, 'lo' leaves the pin on its tie and 'prev' is the previous cell's
# output. The last cell drives the function's net.
INVERTERS = [[("inv0", {"A": "prev"})], [("inv1", {"A": "prev"})], [("nor", {"A": "prev", "B": "lo"})]]
NANDS = [[("nand", {"A": "a", "B": "b"})], [("aoi", {"A1": "a", "A2": "b", "B1": "lo"})],
         [("oai", {"A1": "a", "A2": "lo", "B1": "b"})]]
# A flip-flop takes its data and its reset; its clock and scan pins stay on
# the tree and the chain that they were placed on.
WAYS = {
    "and": [[("and", {"A": "a", "B": "b"})], [("mux", {"A0": "lo", "A1": "a", "S": "b"})]]
    + [first + second for first in NANDS for second in INVERTERS],
    "nand": NANDS,
    "nor": [[("nor", {"A": "a", "B": "b"})], [("or", {"A": "a", "B": "b"}), ("inv0", {"A": "prev"})],
            [("or", {"A": "a", "B": "b"}), ("inv1", {"A": "prev"})]],
    "or": [[("or", {"A": "a", "B": "b"})]],
    "inv": [[("inv0", {"A": "a"})], [("inv1", {"A": "a"})], [("nor", {"A": "a", "B": "lo"})]],
    "buf": [[("buf", {"A": "a"})]],
    "mux": [[("mux", {"A0": "a", "A1": "b", "S": "c"})]],
    "andnot": [[("mux", {"A0": "a", "A1": "lo", "S": "b"})], [("inv0", {"A": "a"}), ("nor", {"A": "prev", "B": "b"})],
               [("inv1", {"A": "a"}), ("nor", {"A": "prev", "B": "b"})]],
    "ff": [[("ff0", {"D": "a", "RESET_B": "b"})], [("ff1", {"D": "a", "RESET_B": "b"})]],
}
ARITY = {"and": 2, "nand": 2, "nor": 2, "or": 2, "inv": 1, "buf": 1, "mux": 3, "andnot": 2, "ff": 2}
OUTPUTS = {"inv0": "Y", "inv1": "Y", "buf": "X", "nand": "Y", "nor": "Y", "and": "X", "or": "X", "xor": "X",
           "mux": "X", "aoi": "Y", "oai": "Y", "ff0": "Q", "ff1": "Q"}
EXTRA_CELL_UM = 10.0
PASS = {"and": 1, "buf": 2}


class AllocationError(Exception):
    pass


def read_logic(path):
    """[('net', net, function, inputs) or ('pin', instance, pin, net)] in file order."""
    lines = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "pin":
                if len(words) != 4:
                    raise AllocationError(f"{path}:{number}: want 'pin INSTANCE PIN NET'")
                lines.append(("pin", words[1], words[2], words[3]))
                continue
            if len(words) < 3 or words[1] not in WAYS:
                raise AllocationError(f"{path}:{number}: want 'NET FUNCTION INPUTS' with a known function")
            net, function, inputs = words[0], words[1], words[2:]
            if len(inputs) != ARITY[function]:
                raise AllocationError(f"{path}:{number}: {function} takes {ARITY[function]} inputs")
            lines.append(("net", net, function, inputs))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logic", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the start layout")
    parser.add_argument("--netlist", required=True, help="complete routed netlist of the start layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--group", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", required=True, help="spares taken, with the nets they drive")
    args = parser.parse_args()

    try:
        logic = read_logic(args.logic)
        instances, ports, aliases = spare_check.read_netlist(args.netlist)
        nets = spare_check.Nets(instances, ports, aliases, spare_check.lef_pins(args.lef))
    except (AllocationError, spare_check.CheckError, OSError) as error:
        print(f"allocate: {error}")
        return 1

    new_nets = {line[1] for line in logic if line[0] == "net"}
    for line in logic:
        names = line[3] if line[0] == "net" else [line[3]]
        for name in names:
            if name != "lo" and name not in new_nets and nets.find(name) not in nets.drivers:
                print(f"allocate: {name} is neither a new net nor driven in {args.netlist}")
                return 1
        if line[0] == "pin" and line[1] not in instances:
            print(f"allocate: {line[1]} is not in {args.netlist}")
            return 1

    try:
        design = def_file.read(args.def_path)
        group_cells = spare.read_group(args.group)
        cells = {cell[0]: cell[1] for cell in group_cells}
        ties = {cell[0]: cell[4] for cell in group_cells}
        low_ties = {cell[0] for cell in group_cells if cell[1] == "sg13g2_tielo"}
        plan = spare.read_plan(args.plan)
    except (def_file.DefError, spare.PlanError, OSError) as error:
        print(f"allocate: {error}")
        return 1

    places = {name: (x, y) for name, (_, x, y, _) in design["components"].items() if x is not None}
    groups = [row[0] for row in plan]
    free = {(group, cell) for group in groups for cell in cells if cell in OUTPUTS}
    for group, cell in free:
        if spare.instance_name(group, cell) not in places:
            print(f"allocate: {spare.instance_name(group, cell)} is planned but not in {args.def_path}")
            return 1

    # Placed ends of each new net: drivers of its inputs, and the pins moved onto it
    def ends(line, taken):
        points = []
        _, net, _, inputs = line
        for name in inputs:
            if name in taken:
                points.append(taken[name])
            elif name != "lo" and name not in new_nets:
                points += [places[instance] for instance, _ in nets.drivers[nets.find(name)] if instance in places]
        for other in logic:
            if other[0] == "pin" and other[3] == net and other[1] in places:
                points.append(places[other[1]])
            elif other[0] == "net" and net in other[3] and other[1] in taken:
                points.append(taken[other[1]])
        return points

    # Nearest first: of all lines not yet built, the one with the nearest free
    # way goes next. Functions with one way come before AND, which has many, and
    # buffers last, once their loads have places.
    connections = [(line[1], line[2], line[3]) for line in logic if line[0] == "pin"]
    table, taken, renamed = [], {}, {}
    waiting = [line for line in logic if line[0] == "net"]
    while waiting:
        best = None
        stage = min(PASS.get(line[2], 0) for line in waiting)
        for line in waiting:
            _, net, function, inputs = line
            if PASS.get(function, 0) != stage:
                continue
            points = ends(line, taken)
            if not points:
                continue
            anchor = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            for group in groups:
                for way in WAYS[function]:
                    if any((group, cell) not in free for cell, _ in way):
                        continue
                    if len({cell for cell, _ in way}) != len(way):
                        continue
                    x, y = places[spare.instance_name(group, way[-1][0])]
                    cost = abs(x - anchor[0]) + abs(y - anchor[1]) + EXTRA_CELL_UM * (len(way) - 1)
                    if best is None or cost < best[0]:
                        best = (cost, line, group, way, anchor)
        if best is None:
            names = ", ".join(line[1] for line in waiting)
            print(f"allocate: no free spares or no placed end for {names}")
            return 1
        cost, line, group, way, anchor = best
        waiting.remove(line)
        _, net, function, inputs = line
        values = dict(zip("abc", inputs))
        previous = None
        for index, (cell, pins) in enumerate(way):
            instance = spare.instance_name(group, cell)
            free.discard((group, cell))
            output = net if index == len(way) - 1 else f"{net}_part{index}"
            # An input lo stays on the pin's tie, which must then be a low one
            for pin, source in sorted(pins.items()):
                value = "lo" if source == "lo" else previous if source == "prev" else values[source]
                if value == "lo":
                    if ties[cell].get(pin) not in low_ties:
                        print(f"allocate: {instance}/{pin} is not tied low, so {net} cannot leave it on its tie for lo")
                        return 1
                    continue
                connections.append((instance, pin, value))

            # A spare flip-flop's output stays on its net, which carries the
            # scan chain on to the next register: the new net takes that name
            if cell.startswith("ff"):
                output = instances[instance][1][OUTPUTS[cell]]
                renamed[net] = output
            else:
                connections.append((instance, OUTPUTS[cell], output))
            x, y = places[instance]
            table.append((instance, cells[cell], function, output, abs(x - anchor[0]) + abs(y - anchor[1])))
            previous = output
        taken[net] = places[spare.instance_name(group, way[-1][0])]

    connections = [(instance, pin, renamed.get(net, net)) for instance, pin, net in connections]

    generator = "scripts/eco/allocate.py"
    with open(args.out, "w") as stream:
        stream.write(f"# Connections of the metal-only change: generated by {generator} from\n"
                     f"# {args.logic} and the start layout. Do not edit; run the generator again.\n"
                     "# instance\tpin\tnet\n")
        for instance, pin, net in connections:
            stream.write(f"{instance}\t{pin}\t{net}\n")
    with open(args.table, "w") as stream:
        stream.write(f"# Spares taken by the metal-only change: generated by {generator}.\n"
                     "# instance\tmaster\tfunction\tdrives\tdistance_um\n")
        for instance, master, function, output, distance in table:
            stream.write(f"{instance}\t{master}\t{function}\t{output}\t{distance:.1f}\n")
    print(f"allocate: {len(table)} spare cells for {len(new_nets)} nets, "
          f"{sum(1 for line in logic if line[0] == 'pin')} pins moved, farthest {max(row[4] for row in table):.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
