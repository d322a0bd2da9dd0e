# Correlator partition at 115.2 MHz over the whole workload, no window: power only, on the signed-off layout
include = ["signoff/lpc_part.limits.toml", "signoff/lpc_part_common.toml"]

[[mode]]
name = "func"
sdc = ["constraints/lpc_part_func.sdc"]
