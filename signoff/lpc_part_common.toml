# Correlator partition, shared by both speed grades: files, memories, ports, faults
design = "designs/lpc_part.json"

[files]
synth = "build/lpc_part/synth.v"
def = "build/lpc_part/final.def"
gds = "build/lpc_part/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The top's memories, which the partition's bench (the top's) simulates
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Chains are stitched after placement, so the netlist has wiring that the RTL lacks
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# Port budgets of the plan, set for 7.8125 ns and held at both grades: every
# port is registered on both sides of the boundary, and each side gets 4.0 ns
[[timing.port]]
name = "*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

# A fault that the bench must catch in every copy of the partition
[[fault]]
patch = "tests/cases/fault_lag_negate.patch"
fails = "bench"

# The partition on its own pins, with scan_mode raised between functional
# cycles to show that no SRAM of the partition is read or written
[[extra_bench]]
top = "lpc_part_scan_tb"
files = ["tests/extra/lpc_part_scan_tb.sv"]
plusargs = ["+test=scan"]

# Clock gates held open. The bench sees only the ports, so the gating check
# must name each one; the patches change every partition alike.
[[fault]]
patch = "tests/cases/fault_gate_shadow.patch"
command = "make check-gating"
says = "FAIL u_part0.u_seg.u_shadow_gate"

[[fault]]
patch = "tests/cases/fault_gate_swap.patch"
command = "make check-gating"
says = "FAIL u_part0.u_store.u_swap_gate"

[[fault]]
patch = "tests/cases/fault_gate_res.patch"
command = "make check-gating"
says = "FAIL u_part0.u_res_gate"

[[fault]]
patch = "tests/cases/fault_gate_operand.patch"
command = "make check-gating"
says = "FAIL u_part0.u_smp.u_operand_gate"

[[fault]]
patch = "tests/cases/fault_gate_bank.patch"
command = "make check-gating"
says = "FAIL u_part0.u_bank.g_gate[0].u_gate"

[[fault]]
patch = "tests/cases/fault_gate_smp.patch"
command = "make check-gating"
says = "FAIL u_part0.u_smp_gate"

[[fault]]
patch = "tests/cases/fault_gate_seg.patch"
command = "make check-gating"
says = "FAIL u_part0.u_seg_gate"

[[fault]]
patch = "tests/cases/fault_gate_window.patch"
command = "make check-gating"
says = "FAIL u_part0.u_seg.u_window_gate"
