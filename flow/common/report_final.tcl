# Timing, hold cells and cell counts of a routed level in one mode (REPORT_MODE)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
source $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

set out [open $::env(REPORT_FILE).tmp w]
set mode $::env(REPORT_MODE)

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
    puts $out "$mode $corner setup [slack_summary $corner max]"
    puts $out "$mode $corner hold [slack_summary $corner min]"
}

# Cells
# Hold cells are the buffers and delay cells that hold repair names hold*.
set physical {^sg13g2_(fill|decap|antennanp)}
set cells 0
set area 0.0
set hold_cells 0
set hold_area 0.0
set spare_cells 0
set spare_area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp $physical [$master getName]]} {
        continue
    }
    set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match hold* [$inst getName]]} {
        incr hold_cells
        set hold_area [expr {$hold_area + $cell_area}]
    }
    if {[string match spare_* [$inst getName]]} {
        incr spare_cells
        set spare_area [expr {$spare_area + $cell_area}]
    }
}
puts $out [format "cells %d area %.0f hold_cells %d hold_area %.0f hold_pct %.2f" \
    $cells $area $hold_cells $hold_area [expr {100.0 * $hold_area / $area}]]
puts $out [format "spare_cells %d spare_area %.0f design_cells %d" $spare_cells $spare_area \
    [expr {$cells - $spare_cells}]]

# Clock arrivals
# The mean over each clock's registers, and each macro's clock pins, so that the
# partitions' common insertion delay and the SRAMs' lead can be read off.
proc late_rise {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp {\(\S+ \^\) r \S+:(\S+)} $text -> late] && [string is double -strict $late]} {
        return $late
    }
    return ""
}
foreach corner $::env(CORNERS) {
    foreach clock [all_clocks] {
        set sum 0.0
        set count 0
        foreach pin [all_registers -clock $clock -clock_pins] {
            set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
            if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
                continue
            }
            set late [late_rise $pin $corner]
            if {$late ne ""} {
                set sum [expr {$sum + $late}]
                incr count
            }
        }
        puts $out [format "$mode $corner clock %s registers %d mean %.3f" [get_name $clock] $count [expr {$sum / $count}]]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq "" || ![sta::is_clock $pin]} {
                continue
            }
            set late [late_rise $pin $corner]
            if {$late ne ""} {
                puts $out "$mode $corner clock pin [get_full_name $pin] $late"
            }
        }
    }
}
close $out

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $::env(REPORT_FILE).paths
report_checks -path_delay min -group_path_count 5 -digits 3 >> $::env(REPORT_FILE).paths
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORT_FILE).paths
file rename -force $::env(REPORT_FILE).tmp $::env(REPORT_FILE)
