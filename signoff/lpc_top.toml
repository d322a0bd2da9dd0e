# Correlator top: probe, history, segment reader, repeater table and result path
include = "signoff/lpc_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/lpc_top/synth.v"
def = "build/lpc_top/final.def"
gds = "build/lpc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lpc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpc_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "lpc_part"
lef = "build/lpc_part/views/lpc_part.lef"
gds = "build/lpc_part/final.gds"
lib = { slow = "build/lpc_part/views/lpc_part_slow.lib", typical = "build/lpc_part/views/lpc_part_typ.lib", fast = "build/lpc_part/views/lpc_part_fast.lib" }

# Drivers and loads of every port. The budget binds the ports that the
# specification leaves to the project, and every port in mode shift, at the
# tightest of the specification's budgets.
[[timing.port]]
name = "*"
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# Faults that the bench must catch
[[fault]]
patch = "tests/cases/fault_cordic_angle.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_lag_negate.patch"
fails = "bench"
