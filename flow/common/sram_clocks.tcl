# SRAM clock pins taken from the tree ahead of their registers
#
# The tree builder ignores a latency set on a pin, so the SRAM clock pins are
# taken off the clock before the tree is built. Afterwards each pin gets a
# buffer of its own, fed from the tree net that brings its edge closest to
# SRAM_CLOCK_LEAD ns before the mean arrival at the registers around it, on the
# tree of the net that the pin had, so that no clock gate comes in between.

proc sram_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $::env(SRAM_MASTERS) [[$inst getMaster] getName]]} {
            continue
        }
        foreach name $::env(SRAM_CLOCK_PINS) {
            set iterm [$inst findITerm $name]
            if {$iterm ne "NULL"} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

proc sram_clocks_detach {} {
    set ::sram_clock_nets {}
    foreach iterm [sram_clock_pins] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "sram clocks: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock"
        }
        lappend ::sram_clock_nets [list $iterm [$net getName]]
        $iterm disconnect
    }
    puts "sram clocks: [llength $::sram_clock_nets] SRAM clock pins left out of the tree"
}

# Latest arrival of a rising clock edge at a pin, in the scene SRAM_CLOCK_SCENE
proc rise_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene $::env(SRAM_CLOCK_SCENE) -digits 6 $pin]
    if {![regexp {\(\S+ \^\) r (\S+):(\S+)} $text -> early late] || ![string is double -strict $late]} {
        error "sram clocks: no rising clock edge at [get_full_name $pin]"
    }
    return $late
}

proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc iterm_pin {iterm} {
    return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# Registers around an SRAM: those that drive its inputs or take its outputs
proc sram_registers {inst} {
    set clocks {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in $::env(SRAM_CLOCK_PINS)} {
            continue
        }
        set others [expr {[$iterm isInputSignal] ? [lmap driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set driver}] : [lmap load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set load}]}]
        foreach other $others {
            set clock [[$other getInst] findITerm CLK]
            if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
                dict set clocks $clock 1
            }
        }
    }
    return [dict keys $clocks]
}

# Net at the root of a tree net, back through the tree's buffers
proc tree_root {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![regexp {buf} [[[$driver getInst] getMaster] getName]]} {
            return [$net getName]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

proc sram_clocks_attach {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
    estimate_parasitics -placement

    # Tree nets with room for one more load
    set candidates {}
    set chosen {}
    foreach net [$block getNets] {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr loads
            }
        }
        if {$driver eq "" || $loads >= 8 || ![regexp {buf} [[[$driver getInst] getMaster] getName]]
                || ![sta::is_clock [iterm_pin $driver]]} {
            continue
        }
        lappend candidates [list $net $driver [rise_arrival [iterm_pin $driver]] [tree_root $net]]
    }

    foreach entry $::sram_clock_nets {
        lassign $entry iterm old_net
        set inst [$iterm getInst]
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set registers [sram_registers $inst]
        if {![llength $registers]} {
            error "sram clocks: no registers around [$inst getName]"
        }
        set sum 0.0
        foreach clock $registers {
            set sum [expr {$sum + [rise_arrival [iterm_pin $clock]]}]
        }
        set mean [expr {$sum / [llength $registers]}]
        set target [expr {$mean - $::env(SRAM_CLOCK_LEAD)}]

        # Own buffer at the pin
        lassign [iterm_xy $iterm] x y
        set buffer_name "sram_clock_[regsub -all {\W+} $name _]"
        # The buffer and its net get different names, because a netlist reader
        # that meets one name for both cannot tell the wire's width
        set buffer [odb::dbInst_create $block $buffer_master "${buffer_name}_buffer"]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block $buffer_name]
        $net setSigType CLOCK
        [$buffer findITerm X] connect $net
        $iterm connect $net
        set input [$buffer findITerm A]

        # Nearest drivers whose edge comes before the target
        set ranked {}
        foreach candidate $candidates {
            lassign $candidate cnet driver arrival root
            if {$arrival > $target || $root ne $old_net} {
                continue
            }
            lappend ranked [list [expr {[manhattan [iterm_xy $driver] [list $x $y]] / double($dbu)}] $cnet]
        }
        set best ""
        foreach trial [lrange [lsort -real -index 0 $ranked] 0 23] {
            lassign $trial length cnet
            $input connect $cnet
            estimate_parasitics -placement
            set arrival [rise_arrival [iterm_pin $iterm]]
            $input disconnect
            if {$best eq "" || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
                set best [list $cnet $arrival $length]
            }
        }
        if {$best eq ""} {
            error "sram clocks: no tree net reaches $name before [format %.3f $target] ns"
        }
        lassign $best cnet arrival length
        $input connect $cnet
        lappend chosen [list $name $iterm $cnet $length $mean [llength $registers]]

        # A net that is now full takes no further SRAM pin
        if {[llength [$cnet getITerms]] > 8} {
            set candidates [lsearch -all -inline -not -index 0 $candidates $cnet]
        }
    }

    # The upper tree levels can lie far from an SRAM, so long feeders get buffers
    repair_clock_nets
    estimate_parasitics -placement
    foreach entry $chosen {
        lassign $entry name iterm cnet length mean count
        puts [format "sram clocks: %s from %s (%.0f um), %.3f ns against %.3f ns at its %d registers" \
            $name [$cnet getName] $length [rise_arrival [iterm_pin $iterm]] $mean $count]
    }
}
