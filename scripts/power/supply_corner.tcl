# Power of one level at one corner, with sign-off's workload activity

foreach lib $::env(SUPPLY_LIBS) {
    read_liberty $lib
}
read_verilog $::env(SUPPLY_NETLIST)
link_design $::env(SUPPLY_TOP)

# Parasitics
# Every name in the parasitics must be found in the netlist, since the
# netlist is the complete routed one.
sta::redirect_string_begin
read_spef $::env(SUPPLY_SPEF)
set spef_log [sta::redirect_string_end]
set unknown [regexp -all -inline {(?:instance|net) \S+ not found} $spef_log]
if {[llength $unknown] > 0} {
    error "[llength $unknown] names in $::env(SUPPLY_SPEF) not in the netlist, first: [lindex $unknown 0]"
}

# Port drivers and loads of the sign-off run
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(SUPPLY_PORTS)

# Workload activity, which the table applies itself
namespace eval ::so {}
source $::env(SUPPLY_ACTIVITY)

# Pins without activity of their own
set pins 0
set missing 0
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] eq "internal"} {
        continue
    }
    set instance [get_cells -of_objects $pin]
    if {[get_property $instance is_hierarchical]} {
        continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] ni {user vcd saif}} {
        incr missing
    }
}

# Totals, then every instance of a hardened block
set report [open $::env(SUPPLY_REPORT) w]
puts $report "corner $::env(SUPPLY_CORNER) top $::env(SUPPLY_TOP)"
puts $report "pins $pins without_activity $missing"
set total [sta::design_power [sta::cmd_scene]]
puts $report "total_w [join [lrange $total 0 3] { }]"
foreach instance [get_cells -hierarchical -filter "ref_name == lpc_part"] {
    puts $report "block [get_full_name $instance] [join [sta::instance_power $instance [sta::cmd_scene]] { }]"
}
close $report
