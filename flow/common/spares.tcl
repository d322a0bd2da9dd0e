# Spare cells: one group at each site of the level's plan, after the rows are
# cut and before global placement, so that the placer works round them
#
# SPARE_GROUP names the group's cells (flow/common/spare_group.tsv) and
# SPARE_PLAN the level's group sites (flow/LEVEL/spares.tsv, written by
# scripts/spares/plan.py). Every spare is FIXED on its planned site. Gates and
# tie cells are also dont_touch, with their tie nets, so that no repair step
# resizes, buffers or removes them. Flip-flops are left free of dont_touch,
# because the tree builder refuses a dont_touch sink; they hang on the main
# clock and the scan enable here, and scan_chains.tcl stitches them into the
# chains with the design's registers. The implementation plan, "Spare cells",
# gives the reasons.

set ::spare_block [ord::get_db_block]
set ::spare_dbu [$::spare_block getDbUnitsPerMicron]

proc spare_fail {message} {
    error "spares: $message"
}

proc spare_read {path} {
    set rows {}
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        set line [string trim [lindex [split $line "#"] 0]]
        if {$line ne ""} {
            lappend rows [split $line "\t"]
        }
    }
    close $handle
    return $rows
}

proc spare_net {name} {
    if {[$::spare_block findNet $name] ne "NULL"} {
        spare_fail "net $name exists already"
    }
    return [odb::dbNet_create $::spare_block $name]
}

# Net of a port, as the level's registers see it before placement
proc spare_port_net {port} {
    set bterm [$::spare_block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        spare_fail "no net on the port $port"
    }
    return [$bterm getNet]
}

set spare_cells [spare_read $::env(SPARE_GROUP)]
set spare_groups [spare_read $::env(SPARE_PLAN)]
set site_width 0.48
set row_height 3.78
set spare_count 0
set spare_ties {sg13g2_tielo L_LO sg13g2_tiehi L_HI}

foreach group $spare_groups {
    lassign $group gname gx gy gorient gclock
    set clock_net [spare_port_net $gclock]
    set scan_net [spare_port_net scan_en]
    set tie_nets [dict create]

    # Cells, on their sites
    foreach cell $spare_cells {
        lassign $cell cname master row site pins
        set mref [[ord::get_db] findMaster $master]
        if {$mref eq "NULL"} {
            spare_fail "no master $master"
        }
        set name "spare_${gname}_${cname}"
        set inst [odb::dbInst_create $::spare_block $mref $name]
        if {$inst eq "NULL"} {
            spare_fail "cannot create $name"
        }
        set x [expr {round(($gx + $site * $site_width) * $::spare_dbu)}]
        set y [expr {round(($gy + $row * $row_height) * $::spare_dbu)}]
        set orient $gorient
        if {$row % 2} {
            set orient [expr {$gorient eq "N" ? "MX" : "R0"}]
        } else {
            set orient [expr {$gorient eq "N" ? "R0" : "MX"}]
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        if {[dict exists $spare_ties $master]} {
            set net [spare_net "spare_${gname}_${cname}_tie"]
            [$inst findITerm [dict get $spare_ties $master]] connect $net
            dict set tie_nets $cname $net
        }
        incr spare_count
    }

    # Inputs
    foreach cell $spare_cells {
        lassign $cell cname master row site pins
        set inst [$::spare_block findInst "spare_${gname}_${cname}"]
        if {$pins eq "-"} {
            continue
        }
        foreach item [split $pins " "] {
            lassign [split $item "="] pin source
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                spare_fail "$master has no pin $pin"
            }
            switch -- $source {
                clock { $iterm connect $clock_net }
                scan_en { $iterm connect $scan_net }
                chain { }
                default {
                    if {![dict exists $tie_nets $source]} {
                        spare_fail "$cname/$pin: no tie cell $source in the group"
                    }
                    $iterm connect [dict get $tie_nets $source]
                }
            }
        }
        if {![string match "*sdfrbpq*" $master]} {
            $inst setDoNotTouch 1
        }
    }
    dict for {cname net} $tie_nets {
        $net setDoNotTouch 1
    }
}

# Nothing may overlap a spare: check each against every other placed instance
set boxes {}
foreach inst [$::spare_block getInsts] {
    if {![[$inst getMaster] isCoreAutoPlaceable] && ![[$inst getMaster] isBlock]} {
        continue
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
    }
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [string match "spare_*" [$inst getName]]]
}
set spare_boxes [lsearch -all -inline -index 5 $boxes 1]
foreach a $spare_boxes {
    lassign $a an ax0 ay0 ax1 ay1
    foreach b $boxes {
        lassign $b bn bx0 by0 bx1 by1
        if {$an eq $bn} {
            continue
        }
        if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
            spare_fail "$an overlaps $bn"
        }
    }
}

# Each spare on a row, inside the row's extent and on its site grid
foreach a $spare_boxes {
    lassign $a an ax0 ay0 ax1 ay1
    set found 0
    foreach row [$::spare_block getRows] {
        set rbox [$row getBBox]
        if {[$rbox yMin] == $ay0 && [$rbox xMin] <= $ax0 && $ax1 <= [$rbox xMax]} {
            set origin [lindex [$row getOrigin] 0]
            set step [$row getSpacing]
            if {($ax0 - $origin) % $step == 0} {
                set found 1
                break
            }
        }
    }
    if {!$found} {
        spare_fail "$an is not on a row site"
    }
}

puts "spares: [llength $spare_groups] groups, $spare_count cells, fixed on their planned sites"
