# Metal-only change on a routed level: the pins that the ECO list names move
# to their new nets, and only the nets so touched are routed again. Cells,
# places, fill and the supply grid stay as they are.

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]

# ECO list
set changes {}
set stream [open $::env(ECO_LIST)]
while {[gets $stream line] >= 0} {
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line eq ""} {
        continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 3} {
        error "ECO list: cannot read '$line'"
    }
    lappend changes $fields
}
close $stream

# Routing layers and capacities as the layout had them
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Connections
# Spares and their tie nets are held dont_touch since they were placed, and
# odb refuses to connect a held pin, so the hold is taken off the cells and
# nets that the change touches.
set touched {}
set used {}
foreach change $changes {
    lassign $change name pin net_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO list: no instance $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO list: $name has no pin $pin"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
    }
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_hold [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_hold
        dict set touched [$old getName] 1
    }
    $iterm connect $net
    dict set touched $net_name 1
    dict set used $name 1
}
puts "eco: [llength $changes] connections on [dict size $used] instances, [dict size $touched] nets touched"

# Wires of the touched nets go, and the router lays them again
# The incremental route prints its congestion report only when verbose, and
# the change's summary reads its overflow from that report.
foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -verbose -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

write_db $::env(RESULTS_DIR)/6_1_fill.odb
