# Synthesis of one level; make passes the design in SYNTH_* variables

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# Libraries, slow standard cells first because the first sets the units, SRAMs last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef $::env(SYNTH_LEFS)

# Approved cells only
set handle [open $::env(SYNTH_DONT_USE)]
set barred [split [string trim [read $handle]] "\n"]
close $handle
if {![llength $barred]} {
    error "empty dont-use list $::env(SYNTH_DONT_USE)"
}
set_dont_use $barred

# Registers as written, so that the sign-off RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set rtl_options [list -top $top]
foreach box $::env(SYNTH_BLACKBOX) {
    lappend rtl_options -blackbox $box
}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend rtl_options -parameter $parameter
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# The estimate takes no derate from the constraints, so give it the sign-off 5% and 5% more
# as margin for what placement and repair lose
set_layout_estimate -figures {derate 0.10}

synthesize -stages $out/stages

# Reports
report_results > $out/results.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 -group_path_count 20 > $out/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_cell_usage > $out/cells.rpt
report_memories > $out/memories.rpt

write_netlist $out/synth.v
