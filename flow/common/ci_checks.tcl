# Checks of a globally placed level for CI: constraints, macros and supplies
#
# Each fault prints a line that starts with "CI FAIL", and flow/common/ci_judge.awk
# reads the log. The SDC is read from the project's own file between two markers,
# so that a pattern that matches nothing warns where the judge looks for it.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[info exists ::env(CI_DEF)]} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_def $::env(CI_DEF)
} else {
    read_db $::env(RESULTS_DIR)/$::env(CI_STAGE).odb
}
puts "CI SDC BEGIN"
read_sdc $::env(CI_SDC)
puts "CI SDC END"

proc ci_fail {text} {
    puts "CI FAIL $text"
    incr ::ci_faults
}
set ::ci_faults 0

# Constraints
puts "CI endpoints"
check_setup -verbose -unconstrained_endpoints -no_clock

# Macros
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        ci_fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        ci_fail "macro $name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        ci_fail "macro $name is off the manufacturing grid"
    }
    set orient [$inst getOrient]
    if {($orient in {MX R180 MXR90} && ![$master getSymmetryX]) \
            || ($orient in {MY R180 MYR90} && ![$master getSymmetryY]) \
            || ($orient in {R90 R270 MXR90 MYR90} && ![$master getSymmetryR90])} {
        ci_fail "macro $name has orientation $orient, which its LEF does not allow"
    }
}
foreach first $macros {
    foreach second $macros {
        lassign $first name1 ax0 ay0 ax1 ay1
        lassign $second name2 bx0 by0 bx1 by1
        if {$name1 < $name2 && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
            ci_fail "macros $name1 and $name2 overlap"
        }
    }
}
puts "CI macros: [llength $macros] checked"

# Approved cells
# The flow's repairs may only add cells from the approved list (CI_APPROVED).
set handle [open $::env(CI_APPROVED)]
set approved [split [string trim [read $handle]] "\n"]
close $handle
set barred {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getName] ni $approved} {
        dict incr barred [$master getName]
    }
}
dict for {master count} $barred {
    ci_fail "$count instances of $master, which is not on the approved list"
}

# Supplies
# Every supply pin of every instance must sit on a supply net of its own kind.
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            incr open_pins
            if {$open_pins <= 5} {
                ci_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
            }
        }
    }
}
if {$open_pins > 5} {
    ci_fail "[expr {$open_pins - 5}] more supply pins are open"
}
# The grid alone, since globally placed cells are not on their rails yet. A
# macro's supply pin that no strap reaches still fails it.
set supplies {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        lappend supplies [$net getSigType]
        if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
            ci_fail "supply [$net getName]: $message"
        }
    }
}
foreach kind {POWER GROUND} {
    if {$kind ni $supplies} {
        ci_fail "no $kind net"
    }
}

puts "CI CHECKS DONE with $::ci_faults faults"
