# Correlator partition at 128 MHz over the whole workload, no window: power only, on the signed-off layout
include = ["signoff/lpc_part_g128.limits.toml", "signoff/lpc_part_common.toml"]

[[mode]]
name = "func"
sdc = ["constraints/lpc_part_func_g128.sdc"]

[power]
workload = "test=workload +period_ns=7.8125"
