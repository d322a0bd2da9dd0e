# Correlator top of the 32-repeater derivative after the metal-only change clip_flag, at 115.2 MHz
include = ["signoff/lpc_top_r32.limits.toml", "signoff/lpc_top_r32_eco_common.toml"]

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
