# Power of one level at one corner for each of its instances in a simulation, from the nets' activity there

foreach lib $::env(SUPPLY_LIBS) {
    read_liberty $lib
}
read_verilog $::env(SUPPLY_NETLIST)
link_design $::env(SUPPLY_TOP)

# Parasitics
sta::redirect_string_begin
read_spef $::env(SUPPLY_SPEF)
set spef_log [sta::redirect_string_end]
set unknown [regexp -all -inline {(?:instance|net) \S+ not found} $spef_log]
if {[llength $unknown] > 0} {
    error "[llength $unknown] names in $::env(SUPPLY_SPEF) not in the netlist, first: [lindex $unknown 0]"
}

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(SUPPLY_PORTS)

# Net activity of the wanted scopes
# The simulator's SAIF lists the nets of each module instance but not the
# pins of the cells, so the timer's own reader would annotate only the
# level's ports. We read the nets here and give each net's toggle rate
# and duty to every pin on it.
set scopes $::env(SUPPLY_SCOPES)
set saif [open $::env(SUPPLY_SAIF)]
set groups {}
set path {}
set duration ""
set scale ""
set activity {}
set line_number 0
while {[gets $saif line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {[regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)\)$} $line -> name low high toggles]} {
        if {[lindex $groups end] ne "NET"} {
            error "$::env(SUPPLY_SAIF):$line_number: a net outside a NET list"
        }
        set scope [join $path /]
        if {$scope in $scopes} {
            dict set activity $scope [string map {\\ {}} $name] [list $low $high $toggles]
        }
    } elseif {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
        lappend groups INSTANCE
        lappend path $name
    } elseif {$line in {(NET (SAIFILE}} {
        lappend groups [string range $line 1 end]
    } elseif {$line eq ")"} {
        if {[lindex $groups end] eq "INSTANCE"} {
            set path [lrange $path 0 end-1]
        }
        set groups [lrange $groups 0 end-1]
    } elseif {[regexp {^\(TIMESCALE 1 (ps|ns)\)$} $line -> unit]} {
        set scale [expr {$unit eq "ps" ? 1e-12 : 1e-9}]
    } elseif {[regexp {^\(DURATION (\d+)\)$} $line -> duration]} {
    } elseif {![regexp {^\((SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|DIVIDER) .*\)$} $line]} {
        error "$::env(SUPPLY_SAIF):$line_number: unparsed line"
    }
}
close $saif
if {$duration eq "" || $scale eq ""} {
    error "$::env(SUPPLY_SAIF): no DURATION or TIMESCALE"
}
set seconds [expr {$duration * $scale}]

set report [open $::env(SUPPLY_REPORT) w]
puts $report "corner $::env(SUPPLY_CORNER) window_s $seconds"

# One instance at a time
# Every pin of the level is set again for each instance, so nothing of the
# last instance is left.
foreach scope $scopes {
    if {![dict exists $activity $scope]} {
        error "$::env(SUPPLY_SAIF): no scope $scope"
    }
    set nets [dict get $activity $scope]
    set pins 0
    set missing 0
    foreach net [get_nets *] {
        set name [string map {\\ {}} [get_full_name $net]]
        set leaves [get_pins -quiet -of_objects $net -filter "direction != internal"]
        set ports [get_ports -quiet -of_objects $net]
        incr pins [expr {[llength $leaves] + [llength $ports]}]
        if {![dict exists $nets $name]} {
            incr missing [expr {[llength $leaves] + [llength $ports]}]
            continue
        }
        lassign [dict get $nets $name] low high toggles
        set density [expr {$toggles / $seconds}]
        set duty [expr {$low + $high > 0 ? double($high) / ($low + $high) : 0.0}]
        foreach pin $leaves {
            sta::set_power_pin_activity $pin $density $duty
        }
        foreach port $ports {
            if {[get_property $port direction] eq "input"} {
                sta::set_power_input_port_activity $port $density $duty
            }
        }
    }
    set total [sta::design_power [sta::cmd_scene]]
    puts $report "instance $scope pins $pins without_activity $missing\
        total_w [join [lrange $total 0 3] { }]"
    foreach block [get_cells -filter "ref_name == lpc_part" *] {
        puts $report "block [get_full_name $block] [join [sta::instance_power $block [sta::cmd_scene]] { }]"
    }
}
close $report
