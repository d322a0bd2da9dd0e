#!/usr/bin/env python3
"""Electromigration judge: supply-grid and signal-net currents against the kit's DC limits."""

import argparse
import collections
import csv
import math
import re
import sys

BOLTZMANN_EV = 8.617333e-5
QUALIFIED_YEARS = 11.0
QUALIFIED_KELVIN = 378.15
SERVICE_YEARS = 25.0
SERVICE_KELVIN = 398.15
BLACK_EXPONENT = 2.0
ACTIVATION_EV = 0.9

ROUTING_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUT_BETWEEN = {("Metal1", "Metal2"): "Via1", ("Metal2", "Metal3"): "Via2", ("Metal3", "Metal4"): "Via3",
               ("Metal4", "Metal5"): "Via4", ("Metal5", "TopMetal1"): "TopVia1",
               ("TopMetal1", "TopMetal2"): "TopVia2"}
VIA_SEARCH_UM = 1.5
SNAP_UM = 0.011
STRAP_REACH_UM = 5.0


class Failure(Exception):
    pass


def derating(exponent=BLACK_EXPONENT, activation=ACTIVATION_EV):
    years = (QUALIFIED_YEARS / SERVICE_YEARS) ** (1.0 / exponent)
    heat = math.exp(activation / (exponent * BOLTZMANN_EV) * (1.0 / SERVICE_KELVIN - 1.0 / QUALIFIED_KELVIN))
    return years * heat


def read_tech(path):
    """Layer types, default widths and DCCURRENTDENSITY AVERAGE of the technology LEF."""
    layers = {}
    name = None
    with open(path) as stream:
        for line in stream:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                name = words[1]
                layers[name] = {"type": None, "width": None, "density": None}
            elif name and words[0] == "END" and len(words) == 2 and words[1] == name:
                name = None
            elif name and words[0] == "TYPE":
                layers[name]["type"] = words[1]
            elif name and words[0] == "WIDTH" and len(words) == 3 and words[2] == ";":
                layers[name]["width"] = float(words[1])
            elif name and words[0] == "DCCURRENTDENSITY" and words[1] == "AVERAGE":
                layers[name]["density"] = float(words[2])
    return layers


def limit_ma(tech, layer, width_um=None, cuts=None):
    entry = tech.get(layer)
    if entry is None or entry["density"] is None:
        raise Failure(f"layer {layer} has no DCCURRENTDENSITY AVERAGE in the technology LEF")
    if entry["type"] == "CUT":
        return entry["density"] * cuts
    return entry["density"] * width_um


class Worst:
    """Worst ratio per layer and the worst segments of one group."""

    def __init__(self, title, keep=5):
        self.title = title
        self.keep = keep
        self.layers = {}
        self.items = []
        self.over = 0
        self.count = 0

    def add(self, layer, ratio, text):
        self.count += 1
        if ratio > 1.0:
            self.over += 1
        best = self.layers.get(layer)
        if best is None or ratio > best[0]:
            self.layers[layer] = (ratio, text)
        self.items.append((ratio, layer, text))
        if len(self.items) > 4 * self.keep:
            self.items.sort(reverse=True)
            del self.items[self.keep:]

    def worst_ratio(self):
        return max((ratio for ratio, _ in self.layers.values()), default=0.0)

    def report(self, factor_note):
        print(f"-- {self.title}: {self.count} pieces, {self.over} over the limit")
        for layer in sorted(self.layers, key=layer_rank):
            ratio, text = self.layers[layer]
            print(f"   worst {layer:<9} ratio {ratio:8.4f}  {text}")
        self.items.sort(reverse=True)
        for ratio, layer, text in self.items[:self.keep]:
            verdict = "OVER" if ratio > 1.0 else "ok"
            print(f"   {verdict:<4} {ratio:8.4f}  {layer:<9} {text}")
        if factor_note:
            print(f"   {factor_note}")


def layer_rank(layer):
    order = ROUTING_ORDER + ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
    return order.index(layer) if layer in order else len(order)


def read_csv_rows(path, header):
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    with stream:
        reader = csv.reader(stream, delimiter="\t" if path.endswith(".tsv") else ",")
        first = next(reader, None)
        if first is None or [field.strip() for field in first[:len(header)]] != header:
            raise Failure(f"{path}: header is not {','.join(header)}")
        rows = []
        for number, row in enumerate(reader, start=2):
            if len(row) != len(first):
                raise Failure(f"{path}:{number}: {len(row)} fields where the header has {len(first)}")
            rows.append(row)
    return rows


def to_float(path, number, text):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{path}:{number}: cannot read '{text}' as a number")


class Shapes:
    """Supply wires and vias of one net, looked up by place."""

    def __init__(self, rows, net, units, path):
        self.wires = collections.defaultdict(list)
        self.vias = collections.defaultdict(list)
        for number, row in enumerate(rows, start=2):
            if row[0] != net:
                continue
            x0, y0, x1, y1 = (to_float(path, number, value) / units for value in row[3:7])
            cuts = int(to_float(path, number, row[7]))
            shape = [x0, y0, x1, y1, cuts, 0]
            table = self.vias if row[1] == "via" else self.wires
            for key in self.cells(row[2], x0 - VIA_SEARCH_UM, y0 - VIA_SEARCH_UM,
                                  x1 + VIA_SEARCH_UM, y1 + VIA_SEARCH_UM):
                table[key].append(shape)
        if not self.wires:
            raise Failure(f"{path}: no supply wires of {net}")

    @staticmethod
    def cells(layer, x0, y0, x1, y1, size=20.0):
        for gx in range(int(x0 // size), int(x1 // size) + 1):
            for gy in range(int(y0 // size), int(y1 // size) + 1):
                yield (layer, gx, gy)

    @staticmethod
    def key(layer, x, y, size=20.0):
        return (layer, int(x // size), int(y // size))

    def wire_width(self, layer, ax, ay, bx, by):
        """Short side of the narrowest wire that holds the segment, or None."""
        widths = []
        for shape in self.wires.get(self.key(layer, ax, ay), []):
            x0, y0, x1, y1 = shape[:4]
            if all(x0 - SNAP_UM <= x <= x1 + SNAP_UM and y0 - SNAP_UM <= y <= y1 + SNAP_UM
                   for x, y in ((ax, ay), (bx, by))):
                widths.append(min(x1 - x0, y1 - y0))
        return min(widths) if widths else None

    def via_at(self, cut, x, y):
        """The via of this cut layer whose box holds the point or lies nearest to it."""
        best = None
        for shape in self.vias.get(self.key(cut, x, y), []):
            x0, y0, x1, y1 = shape[:4]
            dx = max(x0 - x, 0.0, x - x1)
            dy = max(y0 - y, 0.0, y - y1)
            distance = math.hypot(dx, dy)
            if distance <= VIA_SEARCH_UM and (best is None or distance < best[0]):
                best = (distance, shape)
        return best[1] if best else None


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def feed_straps(rows, net, units, path):
    """The net's wires on its highest layer, joined where they continue one another."""
    top = None
    boxes = []
    for number, row in enumerate(rows, start=2):
        if row[0] != net or row[1] != "wire":
            continue
        box = [to_float(path, number, value) / units for value in row[3:7]]
        rank = ROUTING_ORDER.index(row[2]) if row[2] in ROUTING_ORDER else -1
        if top is None or rank > ROUTING_ORDER.index(top):
            top = row[2]
            boxes = []
        if row[2] == top:
            boxes.append(box)
    straps = []
    for box in sorted(boxes):
        for strap in straps:
            across_x = abs(strap[0] - box[0]) < SNAP_UM and abs(strap[2] - box[2]) < SNAP_UM
            across_y = abs(strap[1] - box[1]) < SNAP_UM and abs(strap[3] - box[3]) < SNAP_UM
            if across_x and box[1] <= strap[3] + SNAP_UM and strap[1] <= box[3] + SNAP_UM:
                strap[1], strap[3] = min(strap[1], box[1]), max(strap[3], box[3])
                break
            if across_y and box[0] <= strap[2] + SNAP_UM and strap[0] <= box[2] + SNAP_UM:
                strap[0], strap[2] = min(strap[0], box[0]), max(strap[2], box[2])
                break
        else:
            straps.append(list(box))
    return top, straps


def judge_straps(net, top, straps, pieces, tech, factor, group, summary):
    """Bound on the straps of the highest layer, which the solver holds at the supply.

    Each strap is taken to be fed at one point only, so that the current that
    its vias draw all passes its narrowest place.
    """
    below = ROUTING_ORDER[ROUTING_ORDER.index(top) - 1]
    cut = CUT_BETWEEN[(below, top)]
    drawn = [0.0] * len(straps)
    total = 0.0
    loose = 0.0
    for kind, layer, ax, ay, bx, by, amps, _ in pieces:
        if kind != "via" or layer != cut:
            continue
        total += amps
        # The solver puts a via's node on its own grid, up to a few um off
        # the strap, so a via belongs to the nearest strap within reach
        distance, index = min((math.hypot(max(strap[0] - ax, 0.0, ax - strap[2]),
                                          max(strap[1] - ay, 0.0, ay - strap[3])), index)
                              for index, strap in enumerate(straps))
        if distance <= STRAP_REACH_UM:
            drawn[index] += amps
        else:
            loose += amps
    if total == 0.0:
        raise Failure(f"{net}: no {cut} resistor below the {top} straps")
    if loose > 0.01 * total:
        raise Failure(f"{net}: {loose * 1e3:.3f} mA of {cut} current lies under no {top} strap")
    for strap, amps in zip(straps, drawn):
        width = min(strap[2] - strap[0], strap[3] - strap[1])
        limit = limit_ma(tech, top, width_um=width) * factor
        group.add(top, amps * 1e3 / limit,
                  f"{net} {top} strap ({strap[0]:.2f}, {strap[1]:.2f}) to ({strap[2]:.2f}, {strap[3]:.2f}) "
                  f"width {width:.3f} um, fed at one point: {amps * 1e3:.4f} mA of {limit:.4f} mA")
    summary.append(f"{net}: {len(straps)} {top} straps draw {total * 1e3:.3f} mA through {cut}, "
                   f"at most {max(drawn) * 1e3:.3f} mA on one strap")


def judge_grid(args, tech, factor, instances, groups, summary):
    shapes_path = f"{args.dir}/supply_shapes.tsv"
    shape_rows = read_csv_rows(shapes_path, ["net", "kind", "layer", "x0", "y0", "x1", "y1", "cuts"])
    srams = [(name, box) for name, master, box, _ in instances if master.startswith("RM_IHPSG13_")]
    partitions = [(name, box, watts) for name, master, box, watts in instances if master == args.partition]
    for net in args.nets:
        shapes = Shapes(shape_rows, net, args.units, shapes_path)
        path = f"{args.dir}/{net}.current.csv"
        rows = read_csv_rows(path, ["Node0 Layer", "Node0 X location", "Node0 Y location",
                                    "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"])
        if not rows:
            raise Failure(f"{path}: no resistors")
        pieces = []
        via_parts = collections.Counter()
        for number, row in enumerate(rows, start=2):
            ax, ay, bx, by, amps = (to_float(path, number, row[index]) for index in (1, 2, 4, 5, 6))
            layer_a, layer_b = row[0], row[3]
            if layer_a not in ROUTING_ORDER or layer_b not in ROUTING_ORDER:
                raise Failure(f"{path}:{number}: unknown layer {layer_a if layer_a not in ROUTING_ORDER else layer_b}")
            if layer_a == layer_b:
                pieces.append(("wire", layer_a, ax, ay, bx, by, abs(amps), None))
                continue
            pair = tuple(sorted((layer_a, layer_b), key=ROUTING_ORDER.index))
            cut = CUT_BETWEEN.get(pair)
            if cut is None:
                raise Failure(f"{path}:{number}: resistor from {layer_a} to {layer_b} spans more than one cut layer")
            via = shapes.via_at(cut, ax, ay) or shapes.via_at(cut, bx, by)
            if via is not None:
                via[5] += 1
            pieces.append(("via", cut, ax, ay, bx, by, abs(amps), via))
        title = f"{net} grid"
        grid = groups.setdefault(title, Worst(title))
        sram_group = groups.setdefault("SRAM supply vias (Via4)", Worst("SRAM supply vias (Via4)"))
        feed_group = groups.setdefault("partition feed vias (TopVia2)", Worst("partition feed vias (TopVia2)"))
        sram_count, feed_count = sram_group.count, feed_group.count
        unmatched = collections.Counter()
        feed_amps = collections.defaultdict(float)
        for kind, layer, ax, ay, bx, by, amps, via in pieces:
            place = f"{net} {layer} ({ax:.2f}, {ay:.2f})"
            if kind == "wire":
                width = shapes.wire_width(layer, ax, ay, bx, by)
                if width is None:
                    # The solver's own node at a pin or a strap end: take the
                    # layer's minimum width, which overstates the density
                    width = tech[layer]["width"]
                    unmatched[layer] += 1
                limit = limit_ma(tech, layer, width_um=width) * factor
                text = f"{place} to ({bx:.2f}, {by:.2f}) width {width:.3f} um: {amps * 1e3:.4f} mA of {limit:.4f} mA"
                grid.add(layer, amps * 1e3 / limit, text)
                continue
            if via is None:
                cuts = 1.0
                unmatched[layer] += 1
            else:
                cuts = via[4] / max(via[5], 1)
            limit = limit_ma(tech, layer, cuts=cuts) * factor
            text = f"{place} {cuts:g} cuts: {amps * 1e3:.4f} mA of {limit:.4f} mA"
            ratio = amps * 1e3 / limit
            grid.add(layer, ratio, text)
            if layer == "Via4" and any(inside(box, ax, ay) for _, box in srams):
                sram = next(name for name, box in srams if inside(box, ax, ay))
                sram_group.add(layer, ratio, f"{sram}: {text}")
            if layer == "TopVia2":
                for name, box, _ in partitions:
                    if inside(box, ax, ay):
                        feed_group.add(layer, ratio, f"{name}: {text}")
                        feed_amps[name] += amps
        top, straps = feed_straps(shape_rows, net, args.units, shapes_path)
        strap_title = f"supply straps of {top}, each fed at one point (bound)"
        judge_straps(net, top, straps, pieces, tech, factor,
                     groups.setdefault(strap_title, Worst(strap_title)), summary)
        for layer, count in sorted(unmatched.items()):
            print(f"note: {net}: {count} {layer} pieces matched no shape of the net, judged at "
                  f"{'one cut' if tech[layer]['type'] == 'CUT' else 'minimum width'}")
        for name, box, watts in partitions:
            expected = watts / args.volts
            carried = feed_amps.get(name, 0.0)
            share = carried / expected if expected else 0.0
            summary.append(f"{net}: {name} draws {expected * 1e3:.3f} mA, its TopVia2 feed carries "
                           f"{carried * 1e3:.3f} mA ({share * 100:.1f}%)")
            if share < 0.9:
                raise Failure(f"{net}: the TopVia2 feed of {name} carries {share * 100:.1f}% of its current, "
                              "so the partition's current does not pass the vias it must")
        if partitions and feed_group.count == feed_count:
            raise Failure(f"{net}: no TopVia2 resistor over a partition")
        if srams and sram_group.count == sram_count:
            raise Failure(f"{net}: no Via4 resistor over an SRAM")


def read_spef_caps(path):
    """Total wire capacitance in farads of every net of a SPEF, by name without escapes."""
    scale = None
    names = {}
    caps = {}
    in_map = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1e-12, "FF": 1e-15, "NF": 1e-9}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1].replace("\\", "")
                elif words and not words[0][1:].isdigit():
                    in_map = False
            if line.startswith("*D_NET"):
                words = line.split()
                name = names.get(words[1], words[1]).replace("\\", "")
                caps[name] = float(words[2])
    if scale is None or not caps:
        raise Failure(f"{path}: no *C_UNIT or no *D_NET")
    return {name: value * scale for name, value in caps.items()}


def read_def_routing(path, wanted):
    """Routing layers, via names and rule of each wanted net in the DEF's NETS section."""
    nets = {}
    via_cuts = {}
    section = None
    current = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("VIAS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                current = None
                continue
            if section == "VIAS":
                if words[0] == "-":
                    current = words[1]
                    via_cuts[current] = set()
                elif current and "LAYERS" in words:
                    via_cuts[current].add(words[words.index("LAYERS") + 2])
                elif current and "RECT" in words:
                    via_cuts[current].add(words[words.index("RECT") + 1])
            elif section == "NETS":
                if words[0] == "-":
                    name = words[1].replace("\\", "")
                    current = nets.setdefault(name, {"layers": set(), "vias": set(), "rule": None}) \
                        if name in wanted else None
                if current is None:
                    continue
                if "NONDEFAULTRULE" in words:
                    current["rule"] = words[words.index("NONDEFAULTRULE") + 1]
                for index, word in enumerate(words[:-1]):
                    if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                        # A via alone on a point is no wire of its bottom
                        # layer: the layer counts where the path has two
                        # points or a patch
                        statement = words[index + 2:]
                        for stop in ("NEW", ";"):
                            if stop in statement:
                                statement = statement[:statement.index(stop)]
                        points = statement[:statement.index("RECT")] if "RECT" in statement else statement
                        if points.count("(") >= 2 or "RECT" in statement:
                            current["layers"].add(words[index + 1])
                for word in words:
                    if word in via_cuts or via_cut_of(word):
                        current["vias"].add(word)
    return nets, via_cuts


def read_rules(path):
    rules = collections.defaultdict(dict)
    section = False
    rule = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["NONDEFAULTRULES"]:
                section = True
            elif words[:2] == ["END", "NONDEFAULTRULES"]:
                break
            elif section and words[:1] == ["-"]:
                rule = words[1]
            elif section and rule and "LAYER" in words and "WIDTH" in words:
                layer = words[words.index("LAYER") + 1]
                rules[rule][layer] = float(words[words.index("WIDTH") + 1])
    return rules


def judge_signals(args, tech, factor, groups, summary):
    path = f"{args.dir}/signal_nets.tsv"
    rows = read_csv_rows(path, ["net", "clock", "pin_cap_f", "wire_cap_f", "toggles_per_s", "driver"])
    spefs = [read_spef_caps(spef) for spef in args.spef]
    clocks = []
    others = []
    for number, row in enumerate(rows, start=2):
        name, clock, pin_cap, wire_cap, toggles, driver = row
        pin_cap = to_float(path, number, pin_cap)
        wire_cap = to_float(path, number, wire_cap)
        key = name.replace("\\", "")
        corner_caps = [caps[key] for caps in spefs if key in caps]
        wire_cap = max([wire_cap] + corner_caps)
        if toggles == "":
            if clock == "1":
                raise Failure(f"{path}:{number}: clock net {name} has no activity at its driver {driver or '(none)'}")
            continue
        rate = to_float(path, number, toggles)
        entry = (name, pin_cap + wire_cap, rate, clock == "1", bool(corner_caps))
        (clocks if clock == "1" else others).append(entry)
    if not clocks:
        raise Failure(f"{path}: no clock net")
    others.sort(key=lambda entry: entry[1] * entry[2], reverse=True)
    chosen = clocks + others[:args.top]
    wanted = {entry[0].replace("\\", "") for entry in chosen}
    routing, via_cuts = read_def_routing(args.def_file, wanted)
    rules = read_rules(args.def_file)
    group = groups.setdefault("signal nets", Worst("signal nets"))
    no_wire = 0
    for name, cap, rate, clock, extracted in chosen:
        amps = cap * args.volts * rate / 2.0
        net = routing.get(name.replace("\\", ""))
        if net is None:
            raise Failure(f"{name}: not in the DEF's NETS")
        if not net["layers"]:
            no_wire += 1
            continue
        kind = "clock" if clock else "net"
        for layer in net["layers"]:
            if layer not in tech:
                raise Failure(f"{name}: layer {layer} is not in the technology LEF")
            width = max(tech[layer]["width"], rules.get(net["rule"], {}).get(layer, 0.0) / args.units)
            limit = limit_ma(tech, layer, width_um=width) * factor
            group.add(layer, amps * 1e3 / limit,
                      f"{kind} {name}: {cap * 1e15:.1f} fF at {rate / 1e6:.2f} Mtr/s, {amps * 1e3:.4f} mA "
                      f"of {limit:.4f} mA at {width:.3f} um")
        cuts_seen = set()
        for via in net["vias"]:
            for cut in via_cuts.get(via, set()) or {via_cut_of(via)}:
                cuts_seen.add(cut)
        for cut in cuts_seen:
            if cut is None:
                continue
            limit = limit_ma(tech, cut, cuts=1) * factor
            group.add(cut, amps * 1e3 / limit,
                      f"{kind} {name}: {amps * 1e3:.4f} mA through one cut of {limit:.4f} mA")
    summary.append(f"signal nets judged: {len(clocks)} clock nets and the {min(args.top, len(others))} nets of most "
                   f"switched charge, of {len(rows)}; {no_wire} without routing (abutted or unconnected)")


def via_cut_of(name):
    """Cut layer of a library via by its name (Via1_XY, via5_6_..., TopVia2_...)."""
    match = re.match(r"(?i)(top)?via(\d)", name)
    if not match:
        return None
    if match.group(1):
        return f"TopVia{match.group(2)}"
    return {"1": "Via1", "2": "Via2", "3": "Via3", "4": "Via4", "5": "TopVia1", "6": "TopVia2"}[match.group(2)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--dir", required=True, help="the session's output folder")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", action="append", default=[], help="parasitics of each corner")
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--partition", default="lpc_part")
    parser.add_argument("--top", type=int, default=500)
    parser.add_argument("--units", type=float, default=1000.0, help="DEF database units per micron")
    parser.add_argument("--skip-signals", action="store_true")
    args = parser.parse_args()

    factor = derating()
    print(f"== {args.level}")
    print(f"derating of the kit's limits to {SERVICE_YEARS:g} years at {SERVICE_KELVIN - 273.15:g} C: "
          f"x{factor:.4f} (n = {BLACK_EXPONENT:g}, Ea = {ACTIVATION_EV} eV, estimate)")
    groups = {}
    summary = []
    try:
        tech = read_tech(args.tech_lef)
        for layer in ROUTING_ORDER + list(CUT_BETWEEN.values()):
            limit_ma(tech, layer, width_um=1.0, cuts=1)
        try:
            open(f"{args.dir}/done").close()
        except OSError:
            raise Failure(f"the session into {args.dir} did not finish (no done mark)")
        instances = []
        path = f"{args.dir}/instances.tsv"
        for number, row in enumerate(read_csv_rows(path, ["instance", "master", "x0", "y0", "x1", "y1", "power_w"]),
                                     start=2):
            box = [to_float(path, number, value) / args.units for value in row[2:6]]
            instances.append((row[0].replace("\\", ""), row[1], box, to_float(path, number, row[6])))
        judge_grid(args, tech, factor, instances, groups, summary)
        if not args.skip_signals:
            judge_signals(args, tech, factor, groups, summary)
    except Failure as failure:
        print(f"FAIL  {args.level}: the check cannot run: {failure}")
        return 1

    for line in summary:
        print(line)
    alternatives = {"n = 1": derating(exponent=1.0), "Ea = 0.7 eV": derating(activation=0.7)}
    worst_over = 0
    for title, group in groups.items():
        if not group.count:
            continue
        ratio = group.worst_ratio()
        note = "; ".join(f"at {name} (x{value:.4f}) {ratio * factor / value:.4f}"
                         for name, value in alternatives.items())
        group.report(f"worst ratio {ratio:.4f}, {note}")
        worst_over += group.over
    if worst_over:
        print(f"FAIL  {args.level}: {worst_over} pieces over their limit")
        return 1
    print(f"PASS  {args.level}: every piece within its limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
