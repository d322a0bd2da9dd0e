# Timing and congestion of a placed level, for the run records

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set out [open $::env(PLACE_REPORT).tmp w]

# Slack per corner
proc slack_summary {corner delay} {
    set worst 1e9
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 100000 \
            -endpoint_path_count 1] {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    return [format "worst %.3f total %.3f failing %d" $worst $total $failing]
}
foreach corner $::env(CORNERS) {
    puts $out "corner $corner setup [slack_summary $corner max]"
    puts $out "corner $corner hold [slack_summary $corner min]"
}

# Long paths by module
# Each endpoint's worst path is charged to the units of its start and end, so
# the RTL owners see which unit pairs hold the slowest logic.
# A unit is the first level of the hierarchy, or a hardened block at the top
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return "(ports)"
    }
    if {[regexp {^(u_[^./]+)[./]} $name -> unit] || [regexp {^([^./]+)\.} $name -> unit]} {
        return $unit
    }
    return "(top)"
}
set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
set units [dict create]
foreach path $paths {
    set slack [get_property $path slack]
    set endpoint [get_property $path endpoint]
    set key "[unit_of [get_property $path startpoint]] -> [unit_of $endpoint]"
    if {[string match */RESET_B [get_full_name $endpoint]]} {
        append key " (reset)"
    }
    if {![dict exists $units $key]} {
        dict set units $key [list $slack 0]
    }
    lassign [dict get $units $key] worst count
    dict set units $key [list [expr {min($worst, $slack)}] [expr {$count + 1}]]
}
puts $out "\nworst endpoints by unit (start -> end): slack ns, endpoints among the worst [llength $paths]"
foreach {key value} [lrange [lsort -stride 2 -index {1 0} -real $units] 0 39] {
    puts $out [format "  %-40s %8.3f %6d" $key {*}$value]
}
close $out

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 \
    > $::env(PLACE_REPORT).paths
report_checks -path_delay min -group_path_count 5 -digits 3 >> $::env(PLACE_REPORT).paths

# Congestion
# A global route in this session only, so the placed database stays as the flow wrote it.
source $::env(FASTROUTE_TCL)
global_route -verbose -congestion_iterations 30 -allow_congestion \
    -congestion_report_file $::env(PLACE_REPORT).congestion.rpt
file rename -force $::env(PLACE_REPORT).tmp $::env(PLACE_REPORT)
