#!/usr/bin/env python3
"""Hold a placed level (DEF) and its flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

SIDES = ("south", "east", "north", "west")

# Quarter turns and mirroring of each DEF orientation
TURNS = {"N": 0, "W": 1, "S": 2, "E": 3, "FN": 0, "FS": 2, "FW": 1, "FE": 3}
MIRRORED = {"FN", "FS", "FW", "FE"}


class CheckError(Exception):
    pass


# LEF

def read_lef(paths):
    masters = {}
    layers = []
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING", text, re.M):
            if match.group(1) not in layers:
                layers.append(match.group(1))
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"\bCLASS\s+([A-Z]+)(?:\s+([A-Z]+))?", body)
            if not size or not kind:
                raise CheckError(f"{path}: macro {name} has no SIZE or CLASS")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                pin_name, pin_body = pin.groups()
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                rects = [tuple(float(v) for v in r) for r in
                         re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)]
                pins[pin_name] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "rects": rects,
                }
            masters[name] = {
                "width": float(size.group(1)), "height": float(size.group(2)),
                "class": kind.group(1), "subclass": kind.group(2) or "", "pins": pins,
            }
    return masters, layers


def pin_edge(master):
    """The edge of a macro that holds all its signal pins, in its own (N) orientation."""
    width, height = master["width"], master["height"]
    edges = set()
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for x0, y0, x1, y1 in pin["rects"]:
            near = {"south": y0, "north": height - y1, "west": x0, "east": width - x1}
            edges.add(min(near, key=near.get))
    if len(edges) != 1:
        raise CheckError(f"signal pins lie on {sorted(edges) or 'no'} edges, not one")
    return edges.pop()


def facing(edge, orient):
    """Side that an edge of a macro faces once it is placed with a DEF orientation."""
    index = SIDES.index(edge)
    if orient in MIRRORED and edge in ("east", "west"):
        index = SIDES.index("west" if edge == "east" else "east")
    return SIDES[(index + TURNS[orient]) % 4]


# DEF

def def_statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END\s+{section}", text, re.M | re.S)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": tuple(int(v) / scale for v in die.groups()), "components": {}, "pins": {}, "nets": {}}

    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        design["components"][words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }

    for statement in def_statements(text, "PINS"):
        name = statement.split()[1]
        if "+ SPECIAL" in statement:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                          statement)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        pin = {"direction": direction.group(1) if direction else "INPUT",
               "layer": layer.group(1) if layer else None, "box": None}
        if place and layer and place.group(4) == "N":
            x, y = int(place.group(2)), int(place.group(3))
            lx, ly, ux, uy = (int(v) for v in layer.groups()[1:])
            pin["box"] = ((x + lx) / scale, (y + ly) / scale, (x + ux) / scale, (y + uy) / scale)
        elif place:
            raise CheckError(f"{path}: pin {name} has orientation {place.group(4)}")
        design["pins"][name] = pin

    for statement in def_statements(text, "NETS"):
        name = statement.split()[1]
        head = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\b", statement)[0]
        terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        layers = set(re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)", statement))
        design["nets"][name] = {"terminals": terminals, "layers": layers}
    return design


# Flow settings

def read_config(path, root):
    values = {"LPC_ROOT": str(root), "PDK_ROOT": "", "FLOW_HOME": ""}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*(\?=|:=|=)\s*(.*?)\s*$", line)
        if not match:
            continue
        name, operator, value = match.groups()
        if operator == "?=" and name in values:
            continue
        values[name] = value
    return values


def setting(values, name):
    if name not in values:
        raise CheckError(f"the flow settings have no {name}")
    value = values[name]
    for _ in range(10):
        expanded = re.sub(r"\$\(([A-Z_][A-Z0-9_]*)\)",
                          lambda m: setting(values, m.group(1)), value)
        if expanded == value:
            break
        value = expanded
    if "$(" in value:
        raise CheckError(f"cannot expand the setting {name} = {value}")
    return value


def read_pin_order(path):
    groups = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] == "side":
            groups.append({"side": words[1], "layer": None, "patterns": []})
        elif words[0] in ("layer", "start", "pitch", "gap"):
            if groups and words[0] == "layer":
                groups[-1]["layer"] = words[1]
        elif groups and len(words) == 1:
            groups[-1]["patterns"].append(words[0])
        else:
            raise CheckError(f"{path}:{number}: cannot read '{line}'")
    return groups


def read_pending(path):
    keys = set()
    if path and Path(path).exists():
        for line in Path(path).read_text().splitlines():
            line = line.split("#")[0].strip()
            if line:
                keys.add(line.split()[0])
    return keys


# Geometry

def area_of_union(boxes):
    xs = sorted({b[0] for b in boxes} | {b[2] for b in boxes})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# Checks

class Report:
    def __init__(self):
        self.failed = []
        self.pending = []

    def item(self, verdict, name, text):
        print(f"{verdict:5} {name}: {text}")
        if verdict == "FAIL":
            self.failed.append(name)
        elif verdict == "MISS":
            self.pending.append(name)


def check_utilization(report, design, masters, core, halo, targets, stage):
    """Cells (tree, buffers and hold cells included; fill and taps not) over the core less macros and halos."""
    blocked, cells, spares = [], 0.0, 0.0
    for name, comp in design["components"].items():
        master = masters.get(comp["master"])
        if master is None:
            raise CheckError(f"no LEF for {comp['master']} ({name})")
        if master["class"] == "BLOCK":
            w, h = placed_size(master, comp["orient"])
            blocked.append(clip((comp["x"] - halo[0], comp["y"] - halo[1],
                                 comp["x"] + w + halo[0], comp["y"] + h + halo[1]), core))
        elif master["class"] == "CORE" and master["subclass"] not in ("SPACER", "WELLTAP", "ENDCAP"):
            cells += master["width"] * master["height"]
            if name.startswith("spare_"):
                spares += master["width"] * master["height"]
    free = (core[2] - core[0]) * (core[3] - core[1]) - (area_of_union(blocked) if blocked else 0.0)
    measured = 100.0 * cells / free
    if spares:
        print(f"INFO  spare cells: {spares:.0f} um2; utilization without them "
              f"{100.0 * (cells - spares) / free:.1f}%")
    if "utilization_pct" not in targets:
        report.item("INFO", "utilization", f"{measured:.1f}% ({cells:.0f} um2 of cells over {free:.0f} um2), no target")
        return
    low, high = targets["utilization_pct"]
    if stage == "placed":
        growth = targets["growth_after_placement"]
        expected = measured * growth
        verdict = "PASS" if low <= expected <= high else "FAIL"
        report.item(verdict, "utilization",
                    f"{measured:.1f}% placed ({cells:.0f} um2 of cells over {free:.0f} um2), "
                    f"an estimate before the tree and repair; x{growth} gives {expected:.1f}% "
                    f"against {low} to {high}%")
    else:
        verdict = "PASS" if low <= measured <= high else "FAIL"
        report.item(verdict, "utilization",
                    f"{measured:.1f}% ({cells:.0f} um2 of cells over {free:.0f} um2) against {low} to {high}%")


def placed_size(master, orient):
    if TURNS[orient] % 2:
        return master["height"], master["width"]
    return master["width"], master["height"]


def check_keepouts(report, design, masters, core, halo, targets):
    minimum = targets["halo_um"]
    if min(halo) < minimum:
        report.item("FAIL", "keepouts", f"MACRO_PLACE_HALO {halo} is under {minimum} um")
        return
    zones, cells = [], []
    for name, comp in design["components"].items():
        master = masters[comp["master"]]
        if comp["x"] is None:
            continue
        w, h = placed_size(master, comp["orient"])
        box = (comp["x"], comp["y"], comp["x"] + w, comp["y"] + h)
        if master["class"] == "BLOCK":
            zones.append((name, (box[0] - halo[0], box[1] - halo[1], box[2] + halo[0], box[3] + halo[1]), box))
        elif master["class"] == "CORE":
            cells.append((name, box))
    intruders = []
    for macro, zone, body in zones:
        for name, box in cells:
            if overlaps(zone, box):
                intruders.append(f"{name} in the keep-out of {macro}")
        for other, _, other_body in zones:
            if other != macro and overlaps(body, other_body):
                intruders.append(f"{macro} overlaps {other}")
        if not (core[0] <= body[0] and core[1] <= body[1] and body[2] <= core[2] and body[3] <= core[3]):
            intruders.append(f"{macro} leaves the core")
    if intruders:
        report.item("FAIL", "keepouts", f"{len(intruders)} faults, such as {'; '.join(intruders[:3])}")
    else:
        report.item("PASS", "keepouts", f"{len(zones)} macros inside the core, halo {halo[0]} x {halo[1]} um clear")


def check_pins(report, design, groups):
    x0, y0, x1, y1 = design["die"]
    faults, listed = [], set()
    for group in groups:
        side = group["side"]
        along = []
        for pattern in group["patterns"]:
            names = sorted((n for n in design["pins"] if fnmatch.fnmatchcase(n, pattern)), key=natural)
            if not names:
                faults.append(f"'{pattern}' matches no pin")
            for name in names:
                listed.add(name)
                pin = design["pins"][name]
                if pin["box"] is None:
                    faults.append(f"{name} is not placed")
                    continue
                px0, py0, px1, py1 = pin["box"]
                on_edge = {"south": abs(py0 - y0), "north": abs(py1 - y1),
                           "west": abs(px0 - x0), "east": abs(px1 - x1)}[side] < 0.001
                if not on_edge:
                    faults.append(f"{name} is not on the {side} edge")
                if group["layer"] and pin["layer"] != group["layer"]:
                    faults.append(f"{name} is on {pin['layer']}, not {group['layer']}")
                along.append(px0 if side in ("south", "north") else py0)
        if any(b <= a for a, b in zip(along, along[1:])):
            faults.append(f"the {side} pins are out of order")
    for name in design["pins"]:
        if name not in listed:
            faults.append(f"{name} is not in the pin order")
    if faults:
        report.item("FAIL", "pins", f"{len(faults)} faults, such as {'; '.join(faults[:3])}")
    else:
        report.item("PASS", "pins", f"{len(listed)} pins on their edges in the order file's order")


def check_macros(report, design, masters, targets):
    x0, y0, x1, y1 = design["die"]
    centre = (x0 + x1) / 2.0
    faults, count = [], 0
    for rule in targets.get("macro", []):
        placed = sorted((n for n, c in design["components"].items() if c["master"] == rule["master"]), key=natural)
        count += len(placed)
        if len(placed) != rule["count"]:
            faults.append(f"{len(placed)} of {rule['master']}, not {rule['count']}")
            continue
        master = masters[rule["master"]]
        edge = pin_edge(master)
        boxes = {}
        for name in placed:
            comp = design["components"][name]
            if comp["status"] not in ("FIXED", "FIRM", "LOCKED"):
                faults.append(f"{name} is {comp['status']}, not fixed")
            w, h = placed_size(master, comp["orient"])
            boxes[name] = (comp["x"], comp["y"], comp["x"] + w, comp["y"] + h)
            side = facing(edge, comp["orient"])
            if "pins_face" in rule and side != rule["pins_face"]:
                faults.append(f"{name} ({comp['orient']}) has its pins facing {side}, not {rule['pins_face']}")
            if "west_orient" in rule:
                west = (boxes[name][0] + boxes[name][2]) / 2.0 < centre
                wanted = rule["west_orient"] if west else rule["east_orient"]
                if comp["orient"] != wanted:
                    faults.append(f"{name} is {comp['orient']}, not {wanted}")
        if rule.get("facing_pairs"):
            faults.extend(facing_pairs(design, master, edge, placed, boxes, rule["min_channel_um"]))
        if "min_passage_um" in rule:
            faults.extend(passages(design, masters, rule["master"], boxes, rule["min_passage_um"]))
        if "max_gap_um" in rule:
            row = sorted(placed, key=lambda n: boxes[n][0])
            for left, right in zip(row, row[1:]):
                gap = boxes[right][0] - boxes[left][2]
                if boxes[left][2] < centre < boxes[right][0]:
                    continue
                if gap > rule["max_gap_um"]:
                    faults.append(f"{gap:.1f} um between {left} and {right}, over {rule['max_gap_um']}")
    if faults:
        report.item("FAIL", "macros", f"{len(faults)} faults, such as {'; '.join(faults[:3])}")
    else:
        report.item("PASS", "macros", f"{count} macros fixed, oriented and paired as planned")


def facing_pairs(design, master, edge, placed, boxes, minimum):
    faults, paired = [], set()
    for name in placed:
        if name in paired:
            continue
        side = facing(edge, design["components"][name]["orient"])
        box = boxes[name]
        best = None
        for other in placed:
            if other == name or other in paired:
                continue
            other_side = facing(edge, design["components"][other]["orient"])
            ob = boxes[other]
            if side == "north" and other_side == "south" and ob[1] >= box[3]:
                gap = ob[1] - box[3]
            elif side == "south" and other_side == "north" and box[1] >= ob[3]:
                gap = box[1] - ob[3]
            elif side == "east" and other_side == "west" and ob[0] >= box[2]:
                gap = ob[0] - box[2]
            elif side == "west" and other_side == "east" and box[0] >= ob[2]:
                gap = box[0] - ob[2]
            else:
                continue
            if best is None or gap < best[1]:
                best = (other, gap)
        if best is None:
            faults.append(f"{name} faces no partner")
            continue
        paired.update((name, best[0]))
        if best[1] < minimum:
            faults.append(f"{best[1]:.1f} um between {name} and {best[0]}, under {minimum}")
    return faults


def passages(design, masters, master_name, boxes, minimum):
    """Clear width beside the column that a master's instances form, west and east,
    to the nearest other macro alongside it or to the die's edge."""
    x0 = min(box[0] for box in boxes.values())
    y0 = min(box[1] for box in boxes.values())
    x1 = max(box[2] for box in boxes.values())
    y1 = max(box[3] for box in boxes.values())
    west, east = design["die"][0], design["die"][2]
    for name, comp in design["components"].items():
        master = masters.get(comp["master"])
        if comp["master"] == master_name or master is None or master["class"] != "BLOCK":
            continue
        w, h = placed_size(master, comp["orient"])
        box = (comp["x"], comp["y"], comp["x"] + w, comp["y"] + h)
        if box[1] >= y1 or box[3] <= y0:
            continue
        if box[2] <= x0:
            west = max(west, box[2])
        elif box[0] >= x1:
            east = min(east, box[0])
        else:
            return [f"{name} lies across the column of {master_name}"]
    faults = []
    for side, width in (("west", x0 - west), ("east", east - x1)):
        print(f"INFO  passage {side} of the {master_name} column: {width:.2f} um")
        if width < minimum:
            faults.append(f"the {side} passage beside the {master_name} column is {width:.1f} um, under {minimum}")
    return faults


def check_layers(report, design, values, layers, targets):
    faults = []
    top = targets["max_routing_layer"]
    if top not in layers:
        raise CheckError(f"the LEF has no routing layer {top}")
    configured = setting(values, "MAX_ROUTING_LAYER")
    if configured != top:
        faults.append(f"MAX_ROUTING_LAYER is {configured}, not {top}")
    allowed = set(layers[:layers.index(top) + 1])
    for name, pin in design["pins"].items():
        if pin["layer"] and pin["layer"] not in allowed:
            faults.append(f"pin {name} is on {pin['layer']}")
    for name, net in design["nets"].items():
        above = net["layers"] - allowed
        if above:
            faults.append(f"net {name} is routed on {sorted(above)}")
    if faults:
        report.item("FAIL", "layers", f"{len(faults)} faults, such as {'; '.join(faults[:3])}")
    else:
        report.item("PASS", "layers", f"signals and pins on {layers[0]} to {top}")


def count_chains(design, masters, scan_pins):
    """Chains from a scan input port through scan data pins to a scan output port."""
    loads = {}
    for name, net in design["nets"].items():
        for inst, pin in net["terminals"]:
            if inst == "PIN":
                port = design["pins"].get(pin)
                if port is None:
                    raise CheckError(f"net {name} names an unknown port {pin}")
                if port["direction"] == "OUTPUT":
                    loads.setdefault(name, []).append(("PIN", pin))
                continue
            master = masters[design["components"][inst]["master"]]
            if master["pins"].get(pin, {}).get("direction") != "OUTPUT":
                loads.setdefault(name, []).append((inst, pin))
    net_of = {}
    for name, net in design["nets"].items():
        for terminal in net["terminals"]:
            net_of[terminal] = name

    def next_flop(net, seen):
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                if any(re.fullmatch(p, pin) for p in scan_pins["out_ports"]):
                    return ("PIN", pin)
                continue
            master_name = design["components"][inst]["master"]
            master = masters[master_name]
            if pin == scan_pins["data"] and master_name in scan_pins["flops"]:
                return (inst, pin)
            inputs = [p for p, d in master["pins"].items() if d["direction"] == "INPUT" and d["use"] == "SIGNAL"]
            outputs = [p for p, d in master["pins"].items() if d["direction"] == "OUTPUT"]
            if len(inputs) == 1 and len(outputs) == 1 and (inst, outputs[0]) in net_of and inst not in seen:
                seen.add(inst)
                found = next_flop(net_of[(inst, outputs[0])], seen)
                if found:
                    return found
        return None

    chains = 0
    for name, net in design["nets"].items():
        starts = [pin for inst, pin in net["terminals"]
                  if inst == "PIN" and any(re.fullmatch(p, pin) for p in scan_pins["in_ports"])]
        if not starts:
            continue
        seen, hop, length = set(), next_flop(name, set()), 0
        while hop and hop[0] != "PIN" and hop[0] not in seen:
            seen.add(hop[0])
            length += 1
            output = (hop[0], scan_pins["output"])
            hop = next_flop(net_of[output], set()) if output in net_of else None
        if hop and hop[0] == "PIN" and length:
            chains += 1
    return chains


def check_chains(report, design, masters, targets, pending, level):
    wanted = targets["scan_chains"]
    scan_pins = {
        "flops": set(targets["scan_flops"]), "data": targets["scan_data_pin"], "output": targets["scan_output_pin"],
        "in_ports": targets["scan_in_ports"], "out_ports": targets["scan_out_ports"],
    }
    found = count_chains(design, masters, scan_pins)
    key = f"{level}_scan_chains"
    if found == wanted:
        if key in pending:
            report.item("FAIL", "chains", f"{found} chains as planned, so the pending row {key} must go")
        else:
            report.item("PASS", "chains", f"{found} chains from scan_in to scan_out")
    elif key in pending:
        report.item("MISS", "chains", f"{found} of {wanted} chains stitched; pending as {key}")
    else:
        report.item("FAIL", "chains", f"{found} of {wanted} chains stitched, and no pending row {key}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--config", required=True, help="the level's flow settings (config.mk)")
    parser.add_argument("--targets", required=True)
    parser.add_argument("--pending", default="tb/pending")
    parser.add_argument("--stage", choices=("placed", "final"), default="placed")
    parser.add_argument("--root", default=".")
    args = parser.parse_args()

    report = Report()
    try:
        targets = tomllib.loads(Path(args.targets).read_text())
        values = read_config(args.config, Path(args.root).resolve())
        masters, layers = read_lef(args.lef)
        design = read_def(args.def_path)
        if not design["components"]:
            raise CheckError(f"{args.def_path} holds no components")
        core = tuple(float(v) for v in setting(values, "CORE_AREA").split())
        halo = tuple(float(v) for v in setting(values, "MACRO_PLACE_HALO").split())
        groups = read_pin_order(setting(values, "PIN_ORDER"))
        pending = read_pending(args.pending)
        check_utilization(report, design, masters, core, halo, targets, args.stage)
        check_keepouts(report, design, masters, core, halo, targets)
        check_pins(report, design, groups)
        check_macros(report, design, masters, targets)
        check_layers(report, design, values, layers, targets)
        check_chains(report, design, masters, targets, pending, args.level)
    except (CheckError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"ERROR {args.level}: the check cannot run: {error!r}")
        return 1
    if report.failed:
        print(f"FLOORPLAN FAIL {args.level}: {', '.join(report.failed)}")
        return 1
    if report.pending:
        print(f"FLOORPLAN OPEN {args.level}: {', '.join(report.pending)} pending")
        return 0
    print(f"FLOORPLAN PASS {args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
