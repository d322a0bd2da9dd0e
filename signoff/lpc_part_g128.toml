# Correlator partition at 128 MHz (6.4 MS/s front-end), on the same layout as at 115.2 MHz
include = ["signoff/lpc_part_g128.limits.toml", "signoff/lpc_part_common.toml"]

[[mode]]
name = "func"
sdc = ["constraints/lpc_part_func_g128.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpc_part_shift.sdc"]

# Power on the workload run at this grade's period, over steady traffic:
# the enabled integrations, from the first block of integration 1, which
# the workload prints, to the run's end
[power]
workload = "test=workload +period_ns=7.8125"
from_ns = "steady_start_ns"
