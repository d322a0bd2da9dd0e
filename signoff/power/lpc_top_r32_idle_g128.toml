# Derivative top at 128 MHz, idle: power only, on the signed-off layout
include = ["signoff/lpc_top_r32_g128.limits.toml", "signoff/power/lpc_top_r32_idle_common.toml"]

# Folder of the idle runs, so that the top finds the partition's
[vars]
idle = "build/power_idle"

[[mode]]
name = "func"
sdc = ["constraints/lpc_top_r32_func_g128.sdc"]

# The partition as placed twice, named with its idle run of the same grade.
# That run reads no GDS, so the sign-off can't match its report to this macro, and
# the top's power_mw holds its own cells alone. make power-idle adds the partitions.
[[macro]]
name = "lpc_part"
lef = "build/lpc_part/views/lpc_part.lef"
gds = "build/lpc_part/final.gds"
lib = { slow = "build/lpc_part/views/lpc_part_slow.lib", typical = "build/lpc_part/views/lpc_part_typ.lib", fast = "build/lpc_part/views/lpc_part_fast.lib" }
report = "$idle/lpc_part_idle_g128/report.json"

[power]
workload = "test=idle +period_ns=7.8125"
