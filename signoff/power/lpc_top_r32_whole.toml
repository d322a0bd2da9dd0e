# Derivative top at 115.2 MHz over the whole workload, no window: power only, on the signed-off layout
include = ["signoff/lpc_top_r32.limits.toml", "signoff/lpc_top_r32_common.toml", "$whole/lpc_part_whole.toml"]

# Folder of the whole-workload runs, where the top finds the partition's
[vars]
whole = "build/power_whole"

[[mode]]
name = "func"
sdc = ["constraints/lpc_top_r32_func.sdc"]

# The partition as placed twice, at the power of its own whole run of the same
# grade. That run reads no GDS, so sign-off can't match its report to this
# macro and would count the partition at nothing. make power-whole therefore
# writes the run's power_mw into the included file as power.macro_mw.
[[macro]]
name = "lpc_part"
lef = "build/lpc_part/views/lpc_part.lef"
gds = "build/lpc_part/final.gds"
lib = { slow = "build/lpc_part/views/lpc_part_slow.lib", typical = "build/lpc_part/views/lpc_part_typ.lib", fast = "build/lpc_part/views/lpc_part_fast.lib" }
report = "$whole/lpc_part_whole/report.json"
