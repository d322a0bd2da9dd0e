# Worst slacks of one level, mode and corner with its hand-off SDC alone

foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)

sta::redirect_string_begin
read_spef $::env(HANDOFF_SPEF)
set spef_log [sta::redirect_string_end]
set unknown [lsort -unique [lmap {- name} [regexp -all -inline {(?:instance|net) (\S+) not found} $spef_log] { set name }]]

read_sdc $::env(HANDOFF_SDC)
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Loaded nets without parasitics
# Unused SRAM pins have no wires and drive nothing, so they are left out.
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

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+} $annotation] != 2} {
    error "cannot read the parasitic annotation report"
}
set missing {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    if {[has_loads $name]} {
        lappend missing $name
    }
}

set facts [open $::env(HANDOFF_FACTS).new w]
puts $facts "level\t$::env(HANDOFF_DESIGN)"
puts $facts "mode\t$::env(HANDOFF_MODE)"
puts $facts "corner\t$::env(HANDOFF_CORNER)"
puts $facts "sdc\t$::env(HANDOFF_SDC)"
puts $facts "unannotated\t[llength $missing]\t[lrange $missing 0 4]"
puts $facts "unknown\t[llength $unknown]\t[lrange $unknown 0 4]"

# Worst slack overall and by check
foreach side {max min} {
    puts $facts [format "worst\t%s\t%.6f" $side [expr {[sta::worst_slack_cmd $side] * 1e9}]]
    set worst {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
        set check [string map {" " _} [$end check_role]]
        set slack [get_property $end slack]
        if {![dict exists $worst $check] || $slack < [lindex [dict get $worst $check] 0]} {
            dict set worst $check [list $slack [get_full_name [get_property $end startpoint]] \
                [get_full_name [get_property $end endpoint]]]
        }
    }
    dict for {check found} $worst {
        lassign $found slack from to
        puts $facts [format "check\t%s\t%.6f\t%s\t%s" $check $slack $from $to]
    }
}
close $facts
file rename -force $::env(HANDOFF_FACTS).new $::env(HANDOFF_FACTS)
