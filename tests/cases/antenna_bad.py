#!/usr/bin/env python3
"""Two gates in a block cell that long Metal2 wires of the top join, for the strict antenna check to fail on."""

import argparse

import klayout.db as db

# IHP SG13G2 GDS layers (layer, datatype)
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)

BLOCK_AT = (10.0, 10.0)
WIRE_LENGTH_UM = 200.0
WIRE_WIDTH_UM = 0.2


def add_box(cell, layers, layer, left, bottom, right, top):
    cell.shapes(layers[layer]).insert(db.DBox(left, bottom, right, top))


def add_gate(block, layers, y):
    """A 0.13 x 1.0 um gate with its poly pad, contact and a Metal2 pin at (0.5, y + 1.7)."""
    add_box(block, layers, ACTIV, 0.0, y, 1.0, y + 1.0)
    add_box(block, layers, GATPOLY, 0.435, y - 0.2, 0.565, y + 1.5)
    add_box(block, layers, GATPOLY, 0.3, y + 1.5, 0.7, y + 1.9)
    add_box(block, layers, CONT, 0.42, y + 1.62, 0.58, y + 1.78)
    add_box(block, layers, METAL1, 0.35, y + 1.55, 0.65, y + 1.85)
    add_box(block, layers, VIA1, 0.405, y + 1.605, 0.595, y + 1.795)
    add_box(block, layers, METAL2, 0.35, y + 1.55, 0.65, y + 1.85)


def add_wire(top, layers, y):
    """Metal2 from the pin of the gate at block height y, eastwards."""
    x, bottom = BLOCK_AT[0] + 0.35, BLOCK_AT[1] + y + 1.6
    add_box(top, layers, METAL2, x, bottom, x + WIRE_LENGTH_UM, bottom + WIRE_WIDTH_UM)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="GDS to write")
    parser.add_argument("--top", default="antenna_bad", help="name of the top cell")
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(args.top)
    block = layout.create_cell("antenna_block")
    layers = {layer: layout.layer(*layer) for layer in (ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2, VIA2, METAL3)}
    add_gate(block, layers, 0.0)
    add_gate(block, layers, 20.0)
    top.insert(db.DCellInstArray(block.cell_index(), db.DTrans(*BLOCK_AT)))

    # No diode on this net
    add_wire(top, layers, 0.0)

    # This net has a diode, but only Metal3 joins it to the wire. The kit's deck
    # passes the net because a diode is on it, yet the gate collects the whole
    # Metal2 wire before Metal3 is made.
    add_wire(top, layers, 20.0)
    x, y = BLOCK_AT[0] + 100.0, BLOCK_AT[1] + 23.0
    add_box(top, layers, ACTIV, x, y, x + 1.0, y + 1.0)
    add_box(top, layers, CONT, x + 0.42, y + 0.42, x + 0.58, y + 0.58)
    add_box(top, layers, METAL1, x + 0.3, y + 0.3, x + 0.7, y + 0.7)
    add_box(top, layers, VIA1, x + 0.405, y + 0.405, x + 0.595, y + 0.595)
    add_box(top, layers, METAL2, x + 0.3, y + 0.3, x + 0.7, y + 0.7)
    add_box(top, layers, VIA2, x + 0.405, y + 0.405, x + 0.595, y + 0.595)
    add_box(top, layers, METAL3, x + 0.3, y - 1.5, x + 0.7, y + 0.7)
    add_box(top, layers, VIA2, x + 0.405, y - 1.395, x + 0.595, y - 1.205)

    layout.write(args.out)
    print(f"{args.out}: {args.top} with two gates of 0.13 um2 in antenna_block on {WIRE_LENGTH_UM:g} um "
          f"of Metal2, one with a diode joined on Metal3")


if __name__ == "__main__":
    main()
