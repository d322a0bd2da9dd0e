# One clock's tree delayed to another's mean arrival at the registers
#
# In the shift mode both clocks come from the tester with the same edge, and
# scan_en is timed against each of them into both domains. A short tree beside
# a long one fails hold on scan_en, so delay cells are put in front of the
# short tree's root, one at a time, until its registers meet the long tree's
# mean arrival.

proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
        if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
            lappend pins $pin
        }
    }
    return $pins
}

# rise_arrival comes from sram_clocks.tcl, which the step before the tree sources
proc mean_rise_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [rise_arrival $pin]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc balance_clock {clock reference} {
    set block [ord::get_db_block]
    set pins [register_clock_pins $clock]
    set target [mean_rise_arrival [register_clock_pins $reference]]
    # The clock names equal their ports' names
    set port [$block findBTerm $clock]
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {[[$port getBBox] xMin] / double($dbu)}] [expr {[[$port getBBox] yMin] / double($dbu)}]]

    # The tree builder may leave more loads on the port's net than a cell may
    # drive, and the first delay cell would take them all, so they are shared
    # out over buffers first, neighbours together
    set loads {}
    foreach iterm [[$port getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list [lindex [iterm_xy $iterm] 0] [iterm_pin $iterm]]
        }
    }
    set groups [expr {([llength $loads] + 7) / 8}]
    if {$groups > 1} {
        set size [expr {([llength $loads] + $groups - 1) / $groups}]
        set loads [lsort -integer -index 0 $loads]
        for {set first 0} {$first < [llength $loads]} {incr first $size} {
            set part [lmap load [lrange $loads $first [expr {$first + $size - 1}]] {lindex $load 1}]
            insert_buffer -load_pins $part -buffer_cell $::env(CLOCK_SPLIT_CELL) -buffer_name ${clock}_split \
                -net_name ${clock}_split
        }
        puts "clock balance: the loads of $clock's port net shared out over $groups buffers"
    }

    set mean [mean_rise_arrival $pins]
    set step 0.0
    set count 0
    while {$mean + $step / 2.0 < $target} {
        if {$count == 16} {
            error "clock balance: $clock still reaches its registers at [format %.3f $mean] ns, before $reference's [format %.3f $target] ns"
        }
        set net [[$port getNet] getName]
        insert_buffer -net $net -buffer_cell $::env(CLOCK_DELAY_CELL) -buffer_name ${clock}_delay \
            -net_name ${clock}_delay -location $location
        estimate_parasitics -placement
        set before $mean
        set mean [mean_rise_arrival $pins]
        set step [expr {$mean - $before}]
        incr count
    }
    puts [format "clock balance: %d %s in front of %s, whose registers now see %.3f ns against %.3f ns on %s" \
        $count $::env(CLOCK_DELAY_CELL) $clock $mean $target $reference]
}
