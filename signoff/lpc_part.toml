# Correlator partition at 115.2 MHz, hardened once and placed four times
include = ["signoff/lpc_part.limits.toml", "signoff/lpc_part_common.toml"]

[[mode]]
name = "func"
sdc = ["constraints/lpc_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpc_part_shift.sdc"]

# Power on the workload over steady traffic: the enabled integrations, from
# the first block of integration 1, which the workload prints, to the run's end
[power]
from_ns = "steady_start_ns"
