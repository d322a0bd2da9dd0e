# Flat timing of a top with its partitions linked in, one mode and corner a session

foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
set top [expr {[info exists ::env(FLAT_TOP)] ? $::env(FLAT_TOP) : "lpc_top"}]
set partition_count [expr {[info exists ::env(FLAT_PARTITIONS)] ? $::env(FLAT_PARTITIONS) : 4}]
link_design $top

# Parasitics of each level
# The netlists are complete, antenna diodes included, so every name in the
# parasitics must be found. The judge fails on any that is not.
set partitions [lsort [lmap cell [get_cells -filter "ref_name == lpc_part" *] { get_full_name $cell }]]
if {[llength $partitions] != $partition_count} {
    error "$top holds [llength $partitions] lpc_part instances, not $partition_count"
}
sta::redirect_string_begin
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
    read_spef -path $partition $::env(FLAT_PART_SPEF)
}
set spef_log [sta::redirect_string_end]
set unknown [regexp -all -inline {(?:instance|net) \S+ not found} $spef_log]

# The SDC reads the tree's latencies for its port budgets, so the clocks are
# propagated before it is sourced. A placed level has no tree yet and keeps
# ideal clocks.
set ::clock_tree_built [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
read_sdc $::env(FLAT_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# The clk period names the speed grade in the report
set period [format %g [get_property [get_clocks clk] period]]
set report [open $::env(FLAT_REPORT) w]
puts $report "mode $::env(FLAT_MODE) clk $period corner $::env(FLAT_CORNER) clocks $::env(FLAT_CLOCKS)\
    parasitics $::env(FLAT_PARASITICS)"

# Loaded nets without parasitics
# Unused SRAM outputs and input bits drive nothing and have no wires, so they
# are left out.
proc has_loads {name} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set net [get_nets -quiet $name]
    }
    if {$net eq ""} {
        return 0
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    expr {[llength $loads] + [llength $outputs] > 0}
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    if {[has_loads $name]} {
        lappend missing $name
    }
}
puts $report "unannotated [llength $missing] [lrange $missing 0 4]"
puts $report "unknown [llength $unknown] [lrange [lsort -unique [lmap name $unknown { lindex $name 1 }]] 0 9]"

# Worst path of a group: check, group, slack, start and end
proc worst {report check group args} {
    set ends [find_timing_paths -path_delay $check -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $ends]} {
        puts $report "$check $group none"
        return
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    set from [get_full_name [get_property $end startpoint]]
    set to [get_full_name [get_property $end endpoint]]
    puts $report [format "%s %s %.4f %s -> %s" $check $group $slack $from $to]
}

foreach check {max min} {
    worst $report $check all
    foreach partition $partitions {
        set boundary [get_pins $partition/*]
        worst $report $check $partition -through $boundary
    }
}
close $report

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
