# Worst setup and hold path through each net that a spare of the metal-only
# change drives, in one mode and corner, on the changed top with sign-off's
# parasitics

foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
}
read_verilog $::env(ECO_NETLIST)
link_design $::env(ECO_TOP)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set names {}
set stream [open $::env(ECO_NETS)]
while {[gets $stream line] >= 0} {
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line ne ""} {
        lappend names [lindex [split $line "\t"] 3]
    }
}
close $stream

set report [open $::env(ECO_REPORT) w]
foreach name [lsort -unique $names] {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        puts $report "$name\tmissing"
        continue
    }
    foreach delay {max min} check {setup hold} {
        set path ""
        foreach candidate [find_timing_paths -through $net -path_delay $delay -group_path_count 1] {
            if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
                set path $candidate
            }
        }
        if {$path eq ""} {
            puts $report "$name\t$check\tnone"
            continue
        }
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts $report [format "%s\t%s\t%.3f\t%s\t%s" $name $check [get_property $path slack] $start $end]
    }
}
close $report
