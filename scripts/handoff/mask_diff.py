#!/usr/bin/env python3
"""Compare two layouts of one block layer by layer, and name the masks that the change between them needs."""

import argparse
import multiprocessing
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# A metal-only change may alter these layers and no other. Pin shapes, pin
# names and metal fill are drawn on their metal's datatypes.
METALS = {f"Metal{index}" for index in range(1, 6)} | {f"Via{index}" for index in range(1, 5)}
METAL_PURPOSES = {"drawing", "pin", "label", "text", "filler"}

BEFORE, AFTER = None, None


class DiffError(Exception):
    pass


def layer_names(path):
    """{(layer, datatype): name} from the kit's KLayout layer properties (.lyp)."""
    names = {}
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise DiffError(f"cannot read the layer properties {path}: {error}")
    for entry in root.iter():
        source, name = entry.findtext("source"), entry.findtext("name")
        match = re.match(r"^\s*(\d+)/(\d+)", source or "")
        if match and name:
            names.setdefault((int(match.group(1)), int(match.group(2))), name)
    if not names:
        raise DiffError(f"{path} names no layer")
    return names


def is_metal(name):
    layer, _, purpose = (name or "").partition(".")
    return layer in METALS and purpose in METAL_PURPOSES


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:  # KLayout raises RuntimeError for every reader fault
        raise DiffError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise DiffError(f"{path} has {len(tops)} top cells ({', '.join(cell.name for cell in tops[:5])}), want one")
    return layout, tops[0]


class Side:
    """One layout with its layers, child instances and flat shape counts."""

    def __init__(self, path):
        self.path = path
        self.layout, self.top = read_layout(path)
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            if not self.top.bbox(index).empty() or self.has_shapes(index):
                self.layers[(info.layer, info.datatype)] = index

        # Instances of each cell, by child name, in a form that two layouts share
        self.children = {}
        for cell in self.layout.each_cell():
            table = {}
            for inst in cell.each_inst():
                key = str(inst.dcplx_trans)
                if inst.is_regular_array():
                    key += f" {inst.da} {inst.db} {inst.na} {inst.nb}"
                table.setdefault(inst.cell.name, []).append(key)
            self.children[cell.cell_index()] = {name: sorted(keys) for name, keys in table.items()}

        # How often each cell is placed in the top, for flat counts
        self.placements = {self.top.cell_index(): 1}
        for cell_index in self.top_down():
            count = self.placements.get(cell_index, 0)
            for inst in self.layout.cell(cell_index).each_inst():
                size = inst.size() if inst.is_regular_array() else 1
                child = inst.cell_index
                self.placements[child] = self.placements.get(child, 0) + count * size

    def has_shapes(self, index):
        return any(not cell.shapes(index).is_empty() for cell in self.layout.each_cell())

    def top_down(self):
        order, seen = [], set()

        def visit(index):
            if index in seen:
                return
            seen.add(index)
            for child in self.layout.cell(index).each_child_cell():
                visit(child)
            order.append(index)

        visit(self.top.cell_index())
        return list(reversed(order))

    def flat_count(self, spec):
        index = self.layers.get(spec)
        if index is None:
            return 0
        return sum(self.layout.cell(cell).shapes(index).size() * count for cell, count in self.placements.items())

    def content(self, cell, index):
        return not cell.bbox(index).empty() or not cell.shapes(index).is_empty()


def same_hierarchy(before, after, spec):
    """True when both layouts describe the layer alike, cell by cell, so that it cannot differ."""
    index_a, index_b = before.layers.get(spec), after.layers.get(spec)
    if index_a is None or index_b is None:
        return False
    seen = set()

    def alike(cell_a, cell_b):
        if (cell_a.cell_index(), cell_b.cell_index()) in seen:
            return True
        seen.add((cell_a.cell_index(), cell_b.cell_index()))
        shapes_a = sorted(shape.to_s() for shape in cell_a.shapes(index_a).each())
        shapes_b = sorted(shape.to_s() for shape in cell_b.shapes(index_b).each())
        if shapes_a != shapes_b:
            return False
        children_a = {name: keys for name, keys in before.children[cell_a.cell_index()].items()
                      if before.content(before.layout.cell(name), index_a)}
        children_b = {name: keys for name, keys in after.children[cell_b.cell_index()].items()
                      if after.content(after.layout.cell(name), index_b)}
        if children_a != children_b:
            return False
        return all(alike(before.layout.cell(name), after.layout.cell(name)) for name in children_a)

    return alike(before.top, after.top)


def xor_layer(spec):
    """(spec, XOR area in um2, texts on one side only), by a hierarchical XOR of the layer."""
    store = db.DeepShapeStore()
    regions, texts = [], []
    for side in (BEFORE, AFTER):
        index = side.layers.get(spec)
        if index is None:
            regions.append(db.Region())
            texts.append(set())
            continue
        regions.append(db.Region(side.top.begin_shapes_rec(index), store))
        texts.append({(text.string, text.trans.disp.x, text.trans.disp.y)
                      for text in db.Texts(side.top.begin_shapes_rec(index)).each()})
    difference = regions[0] ^ regions[1]
    area = difference.area() * BEFORE.layout.dbu ** 2
    return spec, area, len(texts[0] ^ texts[1])


def main():
    global BEFORE, AFTER
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="GDS of the base layout")
    parser.add_argument("--after", required=True, help="GDS of the changed layout")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (sg13g2.lyp)")
    parser.add_argument("--out", required=True, help="TSV, one row per layer")
    parser.add_argument("--threads", type=int, default=4, help="layers compared at once")
    parser.add_argument("--full", action="store_true", help="XOR every layer, also where the hierarchy is alike")
    args = parser.parse_args()
    start = time.time()

    # Inputs
    try:
        names = layer_names(args.layers)
        BEFORE, AFTER = Side(args.before), Side(args.after)
        if abs(BEFORE.layout.dbu - AFTER.layout.dbu) > 1e-12:
            raise DiffError(f"database units differ: {BEFORE.layout.dbu} and {AFTER.layout.dbu} um")
    except DiffError as error:
        print(f"ERROR mask_diff: {error}")
        return 2
    loaded = time.time() - start

    # Layers whose hierarchy differs, or all of them, are XORed, several at once
    specs = sorted(set(BEFORE.layers) | set(AFTER.layers))
    alike = set() if args.full else {spec for spec in specs if same_hierarchy(BEFORE, AFTER, spec)}
    pending = [spec for spec in specs if spec not in alike]
    results = {spec: (0.0, 0) for spec in alike}
    if pending:
        with multiprocessing.get_context("fork").Pool(max(1, min(args.threads, len(pending)))) as pool:
            for spec, area, texts in pool.imap_unordered(xor_layer, pending):
                results[spec] = (area, texts)

    # Table
    rows, changed_base, masks = [], [], []
    for spec in specs:
        name = names.get(spec, "unknown")
        kind = "metal" if is_metal(name) else "base"
        area, texts = results[spec]
        status = "changed" if area > 0 or texts else "same"
        rows.append([name, f"{spec[0]}/{spec[1]}", kind, str(BEFORE.flat_count(spec)), str(AFTER.flat_count(spec)),
                     f"{area:.4f}", str(texts), "hierarchy" if spec in alike else "xor", status])
        if status == "changed" and kind == "base":
            changed_base.append(f"{name} ({spec[0]}/{spec[1]})")
        if status == "changed" and kind == "metal" and area > 0:
            mask = name.partition(".")[0]
            if mask not in masks:
                masks.append(mask)
    with open(args.out, "w") as handle:
        handle.write(f"# Generated by scripts/handoff/mask_diff.py: {args.after} against {args.before}\n")
        handle.write("# shapes: flat count in each layout; xor_um2: area that only one layout covers; "
                     "texts: labels in only one; compared: 'hierarchy' where both describe the layer alike "
                     "cell by cell, 'xor' where it was XORed\n")
        handle.write("layer\tgds\tkind\tshapes_before\tshapes_after\txor_um2\ttexts\tcompared\tstatus\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")

    # Verdict
    for row in rows:
        if row[-1] == "changed":
            print(f"changed  {row[0]:22s} {row[1]:7s} {row[2]:5s}  XOR {float(row[5]):.3f} um2, {row[6]} texts")
    print(f"mask_diff: {len(specs)} layers, {len(alike)} alike by hierarchy, {len(pending)} XORed with "
          f"{args.threads} threads; {loaded:.0f} s to read, {time.time() - start:.0f} s in all")
    print(f"mask_diff: masks to order: {', '.join(masks) or 'none'}")
    if changed_base:
        print(f"FAIL  mask_diff: base layers changed: {', '.join(changed_base)}")
        return 1
    print(f"PASS  mask_diff: no base layer changed ({args.out})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
