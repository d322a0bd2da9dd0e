# Netlist of one stage's database, for equivalence

read_db $::env(LAYOUT_DB)
write_verilog $::env(LAYOUT_NETLIST)
