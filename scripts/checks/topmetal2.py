#!/usr/bin/env python3
"""Spacing of wide TopMetal2 lines in a layout (the kit's recommended rule TM2.bR)."""

import argparse
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def layer_of(layer_properties, name):
    """(layer, datatype) of a named layer in the kit's KLayout layer properties."""
    for entry in ElementTree.parse(layer_properties).getroot().iter("properties"):
        if entry.findtext("name") == name:
            layer, datatype = entry.findtext("source").split("@")[0].split("/")
            return int(layer), int(datatype)
    raise ValueError(f"{layer_properties} has no layer {name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="the layout (GDS, or GDS2 text for tests)")
    parser.add_argument("--layers", required=True, help="the kit's .lyp file")
    parser.add_argument("--width", type=float, required=True, help="a line wider than this is wide, in um")
    parser.add_argument("--run", type=float, required=True, help="side by side for over this length, in um")
    parser.add_argument("--space", type=float, required=True, help="least space beside a wide line, in um")
    args = parser.parse_args()

    try:
        layer, datatype = layer_of(args.layers, "TopMetal2.drawing")
        layout = db.Layout()
        layout.read(args.gds)
    except (OSError, ValueError, RuntimeError, ElementTree.ParseError, AttributeError) as error:
        print(f"FAIL  TopMetal2: the check cannot run: {error}")
        return 1
    tops = layout.top_cells()
    index = layout.find_layer(layer, datatype)
    if len(tops) != 1 or index is None:
        print(f"FAIL  TopMetal2: {len(tops)} top cells, and layer {layer}/{datatype} "
              f"{'is missing' if index is None else 'is present'}; the check needs one top cell with TopMetal2")
        return 1

    dbu = layout.dbu
    metal = db.Region(tops[0].begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        print(f"FAIL  TopMetal2: {tops[0].name} has no shape on {layer}/{datatype}")
        return 1

    # Shrinking by half the width and growing back keeps the lines wider than it
    half = round(args.width / 2 / dbu)
    wide = metal.sized(-half).sized(half) & metal

    # Facing edges of a wide line and any line, closer than the space, whose
    # projection on each other is over the run. Shielding is off, because the
    # wide line's own edge in the whole layer would hide every neighbour.
    run = round(args.run / dbu) + 1
    pairs = wide.separation_check(metal, round(args.space / dbu), False, db.Metrics.Euclidian, None, run, None, False)
    places = sorted({pair.bbox().to_s() for pair in pairs.each()})

    print(f"INFO  TopMetal2 ({layer}/{datatype}) in {tops[0].name}: {metal.count()} merged shapes, "
          f"{wide.count()} with lines wider than {args.width:g} um")
    for pair in list(pairs.each())[:10]:
        box = pair.bbox().to_dtype(dbu)
        print(f"FAIL  {pair.distance() * dbu:.3f} um over {max(box.width(), box.height()):.1f} um "
              f"at ({box.left:.2f}, {box.bottom:.2f}) to ({box.right:.2f}, {box.top:.2f})")
    if places:
        print(f"FAIL  TopMetal2: {len(places)} place{'s' if len(places) != 1 else ''} where a line wider than {args.width:g} um runs beside "
              f"another for over {args.run:g} um closer than {args.space:g} um")
        return 1
    print(f"PASS  TopMetal2: lines wider than {args.width:g} um keep {args.space:g} um from every line "
          f"that runs beside them for over {args.run:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
