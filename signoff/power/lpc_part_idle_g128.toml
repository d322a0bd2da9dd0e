# Correlator partition at 128 MHz, idle: power only, on the signed-off layout
include = ["signoff/lpc_part_g128.limits.toml", "signoff/power/lpc_part_idle_common.toml"]

[[mode]]
name = "func"
sdc = ["constraints/lpc_part_func_g128.sdc"]

[power]
workload = "test=idle +period_ns=7.8125"
