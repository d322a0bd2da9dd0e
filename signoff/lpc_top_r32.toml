# Correlator top of the 32-repeater derivative at 115.2 MHz: probe, history, segment reader, repeater table and result path
include = ["signoff/lpc_top_r32.limits.toml", "signoff/lpc_top_r32_common.toml"]

[[mode]]
name = "func"
sdc = ["constraints/lpc_top_r32_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lpc_top_r32_shift.sdc"]

# The partition as placed twice, with its power and levels result from the
# sign-off run of the same grade
[[macro]]
name = "lpc_part"
lef = "build/lpc_part/views/lpc_part.lef"
gds = "build/lpc_part/final.gds"
lib = { slow = "build/lpc_part/views/lpc_part_slow.lib", typical = "build/lpc_part/views/lpc_part_typ.lib", fast = "build/lpc_part/views/lpc_part_fast.lib" }
report = "build/signoff/lpc_part/report.json"

# Power on the workload over steady traffic: the enabled integrations, from
# the first block of integration 1, which the workload prints, to the run's end
[power]
from_ns = "steady_start_ns"
