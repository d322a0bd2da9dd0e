# Correlator partition at 115.2 MHz, idle: power only, on the signed-off layout
include = ["signoff/lpc_part.limits.toml", "signoff/power/lpc_part_idle_common.toml"]

[[mode]]
name = "func"
sdc = ["constraints/lpc_part_func.sdc"]
