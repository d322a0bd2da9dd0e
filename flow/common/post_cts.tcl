# After the clock tree: SRAM clocks, port budgets on the built tree, timing repair

sram_clocks_attach
if {[env_var_exists_and_non_empty CLOCK_BALANCE]} {
    source $::env(LPC_FLOW)/common/clock_balance.tcl
    balance_clock {*}$::env(CLOCK_BALANCE)
}

global_connect

# The port budgets count from the mean arrival at the registers, which the
# constraints read once the tree is built
set ::clock_tree_built 1
source $::env(LPC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
