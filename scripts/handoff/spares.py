#!/usr/bin/env python3
"""Spare-cell list of one level for the hand-off: every spare with its site and what each pin is joined to."""

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
for folder in ("spares", "checks", "cells"):
    sys.path.insert(0, os.path.join(HERE, "..", folder))

import check_netlist  # noqa: E402
import def_file  # noqa: E402
import group as spare  # noqa: E402
import spares as spare_check  # noqa: E402

FORMAT = """\
# use: 'spare' for a spare on its ties, or the net that a spare taken into use now drives
# pins: one item per signal pin, inputs first and each kind in name order, separated by spaces
#   PIN=NET<DRIVER  input on NET; DRIVER is tie:INSTANCE/PIN, cell:INSTANCE/PIN or port:NAME,
#                   several drivers are joined by commas and none is written 'none'
#   PIN=NET>LOADS   output on NET with LOADS other pins and ports on it
#   PIN=open        pin on no net
"""


class ListError(Exception):
    pass


def lef_pins(paths):
    """{master: {pin: direction}} of the signal pins."""
    masters = {}
    for path in paths:
        master, pin, use = None, None, {}
        with open(path, errors="replace") as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    master, pin = words[1], None
                    masters[master] = {}
                elif master is None:
                    continue
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                    masters[master][pin] = None
                elif pin and words[0] == "DIRECTION" and len(words) >= 2:
                    masters[master][pin] = words[1].rstrip(";")
                elif pin and words[0] == "USE" and len(words) >= 2:
                    use[(master, pin)] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) >= 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
        for (name, pin_name), kind in use.items():
            if kind in ("POWER", "GROUND"):
                masters[name].pop(pin_name, None)
    return masters


def connections(path, text):
    """[(instance, pin)] of one NETS statement; instance is None for a port."""
    words = text.rstrip().rstrip(";").split()
    if len(words) < 2 or words[0] != "-":
        raise ListError(f"{path}: cannot read the net '{text[:80]}'")
    result = []
    index = 2
    while index < len(words) and words[index] != "+":
        if words[index] != "(" or index + 3 >= len(words):
            raise ListError(f"{path}: cannot read the net {words[1]} at '{' '.join(words[index:index + 6])}'")
        first, second = words[index + 1], words[index + 2]
        close = index + 3
        if words[close:close + 2] == ["+", "SYNTHESIZED"]:
            close += 2
        if close >= len(words) or words[close] != ")":
            raise ListError(f"{path}: cannot read the net {words[1]} at '{' '.join(words[index:index + 6])}'")
        if first == "PIN":
            result.append((None, second.replace("\\", "")))
        else:
            result.append((first.replace("\\", ""), second))
        index = close + 1
    return words[1].replace("\\", ""), result


def read_nets(path):
    """({net: [(instance, pin)]}, {port: direction}) from the PINS and NETS sections of a DEF."""
    nets, ports = {}, {}
    section, declared, count, statement = None, {}, 0, []
    with open(path, errors="replace") as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("PINS", "NETS") and len(words) >= 2:
                    section, count = words[0], 0
                    declared[section] = int(words[1])
                continue
            if words[0] == "END" and words[1:2] == [section]:
                if statement:
                    raise ListError(f"{path}: {section} ends inside the statement '{statement[0].strip()[:80]}'")
                if count != declared[section]:
                    raise ListError(f"{path}: {section} declares {declared[section]} and holds {count}")
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text, statement = " ".join(statement), []
            count += 1
            if section == "NETS":
                name, joined = connections(path, text)
                nets[name] = joined
                continue
            words = text.split()
            if len(words) < 2 or words[0] != "-":
                raise ListError(f"{path}: cannot read the pin '{text.strip()[:80]}'")
            direction = None
            if "DIRECTION" in words[:-1]:
                direction = words[words.index("DIRECTION") + 1]
            ports[words[1].replace("\\", "")] = direction
    if section is not None:
        raise ListError(f"{path}: the {section} section is never closed")
    if "NETS" not in declared:
        raise ListError(f"{path}: no NETS section")
    return nets, ports


def planned(group_path, plan_path):
    """{instance: (master, group)} of every planned spare, in plan order."""
    cells = spare.read_group(group_path)
    plan = spare.read_plan(plan_path)
    result = {}
    for site in plan:
        for instance, (master, _, _, _) in spare.cell_sites(site, cells).items():
            result[instance] = (master, site[0])
    return result


def spares_in_use(args, plan, masters):
    """{spare: nets that it drives} of every spare on the change list."""
    if not args.eco:
        return {}
    listed = {}
    for instance, pin, net in spare.read_connections(args.eco):
        if spare.NAME.match(instance):
            if instance not in plan:
                raise ListError(f"{instance} is on the change list {args.eco} but is no planned spare")
            listed.setdefault(instance, {})[pin] = net
    instances, _, aliases = spare_check.read_netlist(args.netlist)

    def root(net):
        while net in aliases and aliases[net] != net:
            net = aliases[net]
        return net

    use = {}
    for instance, pins in listed.items():
        if instance not in instances:
            raise ListError(f"{instance} is on the change list but not in {args.netlist}")
        master, connections = instances[instance]
        for pin, net in sorted(pins.items()):
            if pin not in connections or root(connections[pin]) != root(net):
                raise ListError(f"{args.netlist} has {instance}/{pin} on {connections.get(pin, 'no net')}, "
                                f"the change list on {net}")
        outputs = sorted(pin for pin, direction in masters.get(master, {}).items() if direction == "OUTPUT")
        driven = [connections[pin] for pin in outputs if pin in connections]
        if not driven:
            raise ListError(f"{instance} is on the change list but drives no net in {args.netlist}")
        use[instance] = ",".join(driven)
    return use


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="the level's final DEF")
    parser.add_argument("--netlist", required=True, help="the level's complete routed netlist")
    parser.add_argument("--lef", nargs="+",
                        default=[os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2", "lef",
                                              "sg13g2_stdcell.lef")],
                        help="LEF files with the pin directions of every master on a spare's net")
    parser.add_argument("--group", help="spare group (default flow/common/spare_group.tsv)")
    parser.add_argument("--plan", help="group sites (default flow/LEVEL/spares.tsv)")
    parser.add_argument("--eco", help="connections of the metal-only change (eco/NAME.tsv) that the layout holds")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    group_path, plan_path, _ = spare.default_paths(ROOT, args.level)
    group_path = args.group or group_path
    plan_path = args.plan or plan_path

    # Inputs
    try:
        plan = planned(group_path, plan_path)
        masters = lef_pins(args.lef)
        design = def_file.read(args.layout)
        nets, ports = read_nets(args.layout)
        modules = check_netlist.read(args.netlist)
    except (ListError, spare.PlanError, def_file.DefError, check_netlist.NetlistError, OSError, ValueError) as error:
        print(f"spares: FAIL: {error}", file=sys.stderr)
        return 1
    components = design["components"]
    listed = {instance: master for cells in modules.values() for master, instance, _ in cells}

    # Spares against the plan
    faults = []
    found = sorted(name for name in components if spare.NAME.match(name))
    spare_cells = [name for name in listed if spare.NAME.match(name)]
    if not found:
        faults.append(f"no spare instance (spare_<group>_<cell>) in {args.layout}: "
                      f"the layout was made without spare cells")
    if not spare_cells:
        faults.append(f"no spare instance in {args.netlist}")
    for instance, (master, _) in plan.items():
        if found and instance not in components:
            faults.append(f"{instance} is planned but not in {args.layout}")
        elif found and components[instance][0] != master:
            faults.append(f"{instance} is {components[instance][0]} in {args.layout} but {master} in the plan")
        elif found and components[instance][1] is None:
            faults.append(f"{instance} is not placed in {args.layout}")
        if spare_cells and instance not in listed:
            faults.append(f"{instance} is planned but not in {args.netlist}")
        elif spare_cells and listed[instance] != master:
            faults.append(f"{instance} is {listed[instance]} in {args.netlist} but {master} in the plan")
    for instance in found:
        if instance not in plan:
            faults.append(f"{instance} is in {args.layout} but not in the plan {plan_path}")
    if faults:
        for fault in faults[:20]:
            print(f"spares: {fault}", file=sys.stderr)
        if len(faults) > 20:
            print(f"spares: and {len(faults) - 20} more", file=sys.stderr)
        print(f"spares: FAIL: {args.level}: {len(found)} spares in the DEF and {len(spare_cells)} in the netlist "
              f"of {len(plan)} planned", file=sys.stderr)
        return 1

    # Spares in use: the nets that their outputs drive in the routed netlist,
    # which must be the nets that the change lists
    try:
        use = spares_in_use(args, plan, masters)
    except (ListError, spare.PlanError, spare_check.CheckError, OSError) as error:
        print(f"spares: FAIL: {error}", file=sys.stderr)
        return 1

    # Pin of every spare to its net
    pin_nets = {}
    for net, joined in nets.items():
        for instance, pin in joined:
            if instance in plan:
                pin_nets[(instance, pin)] = net

    def direction(master, pin):
        if master not in masters or pin not in masters[master] or masters[master][pin] is None:
            raise ListError(f"no pin direction for {master}/{pin} in {' '.join(args.lef)}")
        return masters[master][pin]

    def driver(instance, pin):
        if instance is None:
            return f"port:{pin}" if ports.get(pin) in ("INPUT", "INOUT") else None
        if instance not in components:
            raise ListError(f"{args.layout}: a net names the instance {instance}, which is no component")
        master = components[instance][0]
        if direction(master, pin) not in ("OUTPUT", "INOUT"):
            return None
        kind = "tie" if master in spare.TIES else "cell"
        return f"{kind}:{instance}/{pin}"

    rows = []
    try:
        for instance, (master, group) in plan.items():
            if master not in masters:
                raise ListError(f"no LEF macro {master} in {' '.join(args.lef)}")
            pins = masters[master]
            inputs = sorted(pin for pin in pins if direction(master, pin) == "INPUT")
            outputs = sorted(pin for pin in pins if pin not in inputs)
            items = []
            for pin in inputs + outputs:
                net = pin_nets.get((instance, pin))
                if net is None:
                    items.append(f"{pin}=open")
                elif pin in inputs:
                    drivers = [text for text in (driver(*item) for item in nets[net]) if text]
                    items.append(f"{pin}={net}<{','.join(drivers) or 'none'}")
                else:
                    items.append(f"{pin}={net}>{len(nets[net]) - 1}")
            _, x, y, orient = components[instance]
            rows.append([instance, master, group, str(round(x, 3)), str(round(y, 3)), orient,
                         use.get(instance, "spare"), " ".join(items)])
    except ListError as error:
        print(f"spares: FAIL: {error}", file=sys.stderr)
        return 1

    # List
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(f"# Generated by scripts/handoff/spares.py from the final DEF {args.layout} "
                     f"and the routed netlist {args.netlist}"
                     f"{f', with the change list {args.eco}' if args.eco else ''}\n")
        handle.write(FORMAT)
        handle.write("instance\tmaster\tgroup\tx_um\ty_um\torientation\tuse\tpins\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    groups = len({row[2] for row in rows})
    print(f"spares: {args.level}: {len(rows)} spares in {groups} groups, {len(use)} of them in use, "
          f"written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
