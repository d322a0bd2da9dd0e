# Complete netlists of a routed level: every instance of the layout, fill,
# decap and antenna diodes included, without and with supply pins

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
puts "instances [llength [$block getInsts]]"

write_verilog $::env(NETLIST_DIR)/routed.v
write_verilog -include_pwr_gnd $::env(NETLIST_DIR)/routed_pg.v
