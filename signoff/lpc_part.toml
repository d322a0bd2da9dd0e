# Correlator partition at 115.2 MHz, hardened once and placed four times
include = ["signoff/lpc_part.limits.toml", "signoff/lpc_part_common.toml"]

[[mode]]
name = "func"
sdc = ["constraints/lpc_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpc_part_shift.sdc"]
