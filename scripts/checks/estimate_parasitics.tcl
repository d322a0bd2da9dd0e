# Netlist and placement parasitics of a placed level, for flat timing before routing

foreach lef $::env(ESTIMATE_LEFS) {
    read_lef $lef
}
foreach lib $::env(ESTIMATE_LIBS) {
    read_liberty $lib
}
read_def $::env(ESTIMATE_DEF)

# Nominal wire RC of the flow's platform, at every corner
source $::env(ESTIMATE_RC)
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)

write_verilog $::env(ESTIMATE_NETLIST)
