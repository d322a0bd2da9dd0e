#!/usr/bin/env python3
"""Small level with two spare groups, as a good case and as bad cases for scripts/checks/spares.py.

    tests/cases/spares_case.py OUT VARIANT

Variants: good, floating, functional, missing_group, register_far (the
register logic out of the spares' reach) and register_none (no register
logic placed); with a metal-only change, in_use (good), unlisted and
eco_mismatch; and with a change that takes a spare flip-flop into use, as
both products' clip flag does, flop_in_use (good), flop_unlisted (the
flop's output also feeds a pin that the list leaves out) and r32_unlisted
(a spare off its ties that the list leaves out, beside the flop). Writes
OUT/level.def, OUT/level.v, OUT/spares.tsv and OUT/spare_grid.txt, and
OUT/eco.tsv for the change variants.
"""

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts", "spares"))

import group as spare  # noqa: E402

PLAN = [("g00", 9.6, 7.56, "N", "clk"), ("g01", 9.6, 22.68, "N", "clk")]
ROWS = 10
SITES = 208
VARIANTS = ("good", "floating", "functional", "missing_group", "register_far", "register_none", "in_use", "unlisted",
            "eco_mismatch", "flop_in_use", "flop_unlisted", "r32_unlisted")
FLOP_VARIANTS = ("flop_in_use", "flop_unlisted", "r32_unlisted")

# Register logic: one cell of u_regs, within 40 um of a spare of each master,
# or at the east end of the top row, over 40 um from every spare
REGISTER_FIGURE = 40
REGISTER_NEAR = (30.0, 30.24)
REGISTER_FAR = (95.04, 41.58)

# The change: spare_g00_nand gates the register's output with the port a,
# and u_out takes the gate's output instead of the register's
CHANGE = [("spare_g00_nand", "A", "a"), ("spare_g00_nand", "B", "u_reg_q"), ("spare_g00_nand", "Y", "eco_gate"),
          ("u_out", "A", "eco_gate")]

# A new register on spare_g00_ff0: its data and reset move, its clock and
# scan pins stay, and its output keeps its chain net while the OR reads it
FLOP_CHANGE = [("spare_g00_and", "A", "a"), ("spare_g00_and", "B", "b"), ("spare_g00_and", "X", "eco_next"),
               ("spare_g00_ff0", "D", "eco_next"), ("spare_g00_ff0", "RESET_B", "rst_n"),
               ("spare_g00_or", "A", "spare_g00_ff0_q"), ("spare_g00_or", "B", "a"), ("spare_g00_or", "X", "eco_flag")]


def design(variant):
    cells = spare.read_group(os.path.join(ROOT, "flow", "common", "spare_group.tsv"))
    plan = [group for group in PLAN if not (variant == "missing_group" and group[0] == "g01")]

    # Logic of the level: a clock buffer, a scan enable buffer, one register and a gate
    instances = [
        ("sg13g2_buf_8", "clkbuf_0_clk", {"A": "clk", "X": "clk_leaf"}, (60.0, 3.78)),
        ("sg13g2_buf_2", "scan_en_buffer", {"A": "scan_en", "X": "scan_en_tree"}, (70.0, 3.78)),
        ("sg13g2_nand2_1", "u_logic", {"A": "a", "B": "b", "Y": "func_d"}, (80.0, 3.78)),
        ("sg13g2_sdfrbpq_1", "u_reg", {"CLK": "clk_leaf", "D": "func_d", "RESET_B": "rst_n", "SCE": "scan_en_tree",
                                       "SCD": "scan_in[0]", "Q": "u_reg_q"}, (55.0, 11.34)),
        ("sg13g2_buf_2", "u_out", {"A": "u_reg_q", "X": "y"}, (90.0, 3.78)),
    ]
    if variant != "register_none":
        instances.append(("sg13g2_inv_2", "u_regs.flag", {"A": "a", "Y": "regs_flag"},
                          REGISTER_FAR if variant == "register_far" else REGISTER_NEAR))

    # Spares, chained after the register
    chain = "u_reg_q"
    for group in plan:
        gname = group[0]
        for name, (master, x, y, orient) in spare.cell_sites(group, cells).items():
            cell = name[len(f"spare_{gname}_"):]
            pins = dict(next(item[4] for item in cells if item[0] == cell))
            connections = {}
            for pin, source in pins.items():
                if source == "clock":
                    connections[pin] = "clk_leaf"
                elif source == "scan_en":
                    connections[pin] = "scan_en_tree"
                elif source == "chain":
                    connections[pin] = chain
                else:
                    connections[pin] = f"spare_{gname}_{source}_tie"
            if master in spare.TIES:
                connections[spare.TIES[master]] = f"{name}_tie"
            if master.startswith("sg13g2_sdfrbpq"):
                connections["Q"] = f"{name}_q"
                chain = f"{name}_q"
            instances.append((master, name, connections, (x, y), orient))
    instances.append(("sg13g2_buf_2", "scan_out_buffer", {"A": chain, "X": "scan_out[0]"}, (90.0, 11.34)))

    # The faults
    if variant == "floating":
        master, name, connections, *rest = next(item for item in instances if item[1] == "spare_g01_nand")
        del connections["B"]
    elif variant == "functional":
        master, name, connections, *rest = next(item for item in instances if item[1] == "spare_g00_mux")
        connections["S"] = "func_d"
    if variant in ("in_use", "unlisted", "eco_mismatch"):
        for instance, pin, net in CHANGE:
            next(item for item in instances if item[1] == instance)[2][pin] = net
    if variant in FLOP_VARIANTS:
        for instance, pin, net in FLOP_CHANGE:
            next(item for item in instances if item[1] == instance)[2][pin] = net
    if variant == "flop_unlisted":
        next(item for item in instances if item[1] == "u_out")[2]["A"] = "spare_g00_ff0_q"
    if variant in ("unlisted", "r32_unlisted"):
        next(item for item in instances if item[1] == "spare_g01_xor")[2]["A"] = "b"
    return instances, plan


def change_list(variant):
    rows = list(FLOP_CHANGE if variant in FLOP_VARIANTS else CHANGE)
    if variant == "eco_mismatch":
        rows[1] = ("spare_g00_nand", "B", "func_d")
    return rows


def write(out, variant):
    instances, plan = design(variant)
    os.makedirs(out, exist_ok=True)

    # Netlist
    nets = sorted({net for _, _, connections, *_ in instances for net in connections.values()}
                  - {"clk", "scan_en", "a", "b", "rst_n", "y", "scan_in[0]", "scan_out[0]"})
    with open(os.path.join(out, "level.v"), "w") as stream:
        stream.write("module level (clk, scan_en, a, b, rst_n, y, scan_in, scan_out);\n")
        for port in ("clk", "scan_en", "a", "b", "rst_n"):
            stream.write(f" input {port};\n")
        stream.write(" output y;\n input [0:0] scan_in;\n output [0:0] scan_out;\n")
        for net in nets:
            stream.write(f" wire {net};\n")
        for master, name, connections, *_ in instances:
            pins = ",\n    ".join(f".{pin}({net})" for pin, net in connections.items())
            escaped = f"\\{name} " if "." in name else name
            stream.write(f" {master} {escaped} ({pins});\n")
        stream.write("endmodule\n")

    # DEF
    with open(os.path.join(out, "level.def"), "w") as stream:
        stream.write("VERSION 5.8 ;\nDESIGN level ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                     f"DIEAREA ( 0 0 ) ( {SITES * 480 + 19200} {ROWS * 3780 + 15120} ) ;\n")
        for row in range(ROWS):
            orient = "N" if row % 2 == 0 else "FS"
            stream.write(f"ROW ROW_{row} CoreSite 9600 {7560 + row * 3780} {orient} DO {SITES} BY 1 STEP 480 0 ;\n")
        stream.write(f"COMPONENTS {len(instances)} ;\n")
        for master, name, _, (x, y), *orient in instances:
            status = "FIXED" if name.startswith("spare_") else "PLACED"
            stream.write(f"    - {name} {master} + {status} ( {round(x * 1000)} {round(y * 1000)} ) "
                         f"{orient[0] if orient else 'N'} ;\n")
        stream.write("END COMPONENTS\nEND DESIGN\n")

    # Plan and grid
    with open(os.path.join(out, "spares.tsv"), "w") as stream:
        stream.write("# group\tx_um\ty_um\torient\tclock\n")
        for item in PLAN:
            stream.write("\t".join(str(value) for value in item) + "\n")
    with open(os.path.join(out, "spare_grid.txt"), "w") as stream:
        stream.write(f"distance_um 120\nregister_distance_um {REGISTER_FIGURE}\nregister_logic u_regs\n"
                     "grid case clk 30 10 1 15 1 2\n")

    # Change list
    if variant in ("in_use", "unlisted", "eco_mismatch") + FLOP_VARIANTS:
        with open(os.path.join(out, "eco.tsv"), "w") as stream:
            stream.write("# instance\tpin\tnet\n")
            for row in change_list(variant):
                stream.write("\t".join(row) + "\n")


if __name__ == "__main__":
    if len(sys.argv) != 3 or sys.argv[2] not in VARIANTS:
        sys.exit(__doc__)
    write(sys.argv[1], sys.argv[2])
