#!/usr/bin/env python3
"""Small layouts for the bad cases of scripts/handoff/mask_diff.py.

    tests/cases/mask_diff_case.py OUT

Writes OUT/base.gds (a gate cell placed twice, joined on Metal2 through
Via1), OUT/metal.gds (the same with a longer Metal2 wire and one more via
at its end),
OUT/base_layer.gds (that change, and the gate's poly moved) and OUT/cut.gds
(base.gds cut short).
"""

import os
import sys

import klayout.db as db

# Kit layer numbers (layer, datatype)
ACTIV = (1, 0)
GATPOLY = (5, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
METAL2_TEXT = (10, 25)


def layout(variant):
    result = db.Layout()
    result.dbu = 0.001
    layers = {spec: result.layer(*spec) for spec in (ACTIV, GATPOLY, METAL1, VIA1, METAL2, METAL2_TEXT)}

    # A gate: active area, poly across it and a Metal1 contact pad
    gate = result.create_cell("case_gate")
    gate.shapes(layers[ACTIV]).insert(db.Box(0, 0, 2000, 1000))
    poly = 900 if variant != "base_layer" else 1000
    gate.shapes(layers[GATPOLY]).insert(db.Box(poly, -200, poly + 130, 1200))
    gate.shapes(layers[METAL1]).insert(db.Box(200, 200, 600, 800))

    # Two gates joined on Metal2
    top = result.create_cell("case_top")
    top.insert(db.CellInstArray(gate.cell_index(), db.Trans(0, 0)))
    top.insert(db.CellInstArray(gate.cell_index(), db.Trans(10000, 0)))
    top.shapes(layers[VIA1]).insert(db.Box(300, 400, 490, 590))
    top.shapes(layers[VIA1]).insert(db.Box(10300, 400, 10490, 590))
    end = 10600 if variant == "base" else 14000
    top.shapes(layers[METAL2]).insert(db.Box(200, 300, end, 700))
    top.shapes(layers[METAL2_TEXT]).insert(db.Text("joined", db.Trans(5000, 500)))
    if variant != "base":
        top.shapes(layers[VIA1]).insert(db.Box(13300, 400, 13490, 590))
    return result


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    for variant in ("base", "metal", "base_layer"):
        layout(variant).write(os.path.join(out, f"{variant}.gds"))
    with open(os.path.join(out, "base.gds"), "rb") as stream:
        whole = stream.read()
    with open(os.path.join(out, "cut.gds"), "wb") as stream:
        stream.write(whole[:len(whole) // 2])


if __name__ == "__main__":
    main()
