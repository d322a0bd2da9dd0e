# Supply currents and signal-net charge of one routed level for the electromigration judge

proc need_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "Error: $name is not set"
        exit 1
    }
    return $::env($name)
}

set out [need_env EM_OUT]
file mkdir $out
file delete $out/done
set volts [need_env EM_VOLTS]

# Layout and libraries
foreach lef [need_env EM_LEFS] { read_lef $lef }
foreach lib [need_env EM_LIBS] { read_liberty $lib }
read_def [need_env EM_DEF]
read_sdc [need_env EM_SDC]
read_spef [need_env EM_SPEF]
set_propagated_clock [all_clocks]

# Workload activity, which applies itself to every pin and port it names and
# keeps the figures in the array ::so::activity
namespace eval ::so {}
source [need_env EM_ACTIVITY]

set block [ord::get_db_block]

# Supply voltage of the fast corner
foreach net [$block getNets] {
    switch [$net getSigType] {
        POWER { set_pdnsim_net_voltage -net [$net getName] -voltage $volts }
        GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
    }
}

# Partitions at a top take the power of the partition's own session
set partition_watts 0
if {[info exists ::env(EM_PARTITION_POWER)] && $::env(EM_PARTITION_POWER) ne ""} {
    set stream [open $::env(EM_PARTITION_POWER)]
    set partition_watts [string trim [read $stream]]
    close $stream
    if {![string is double -strict $partition_watts] || $partition_watts <= 0} {
        puts "Error: no partition power in $::env(EM_PARTITION_POWER)"
        exit 1
    }
}
set partition_master [expr {[info exists ::env(EM_PARTITION)] ? $::env(EM_PARTITION) : ""}]

# Instances: macros and partitions with their boxes
set stream [open $out/instances.tsv w]
puts $stream "instance\tmaster\tx0\ty0\tx1\ty1\tpower_w"
set level_watts 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master getName] eq $partition_master} {
        set_pdnsim_inst_power -inst $name -power $partition_watts
        set watts $partition_watts
    } else {
        set watts [lindex [sta::instance_power [sta::find_instance $name] [sta::cmd_scene]] 3]
    }
    set level_watts [expr {$level_watts + $watts}]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        puts $stream [join [list $name [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $watts] "\t"]
    }
}
close $stream
set stream [open $out/power_w.txt w]
puts $stream $level_watts
close $stream
puts "level power at $volts V: $level_watts W"

# Supply shapes: wires with their boxes, vias with their cut counts
set units [$block getDefUnits]
set stream [open $out/supply_shapes.tsv w]
puts $stream "net\tkind\tlayer\tx0\ty0\tx1\ty1\tcuts"
foreach name [need_env EM_NETS] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "Error: no net $name"
        exit 1
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} { set via [$box getTechVia] }
                set cuts [dict create]
                foreach shape [$via getBoxes] {
                    set layer [$shape getTechLayer]
                    if {[$layer getType] eq "CUT"} { dict incr cuts [$layer getName] }
                }
                dict for {layer count} $cuts {
                    puts $stream [join [list $name via $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $count] "\t"]
                }
            } else {
                puts $stream [join [list $name wire [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0] "\t"]
            }
        }
    }
}
close $stream

# Signal nets: capacitance at this corner and the driver's toggle rate
set scene [sta::cmd_scene]
set stream [open $out/signal_nets.tsv w]
puts $stream "net\tclock\tpin_cap_f\twire_cap_f\ttoggles_per_s\tdriver"
set clock_nets [dict create]
foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin]} { dict set clock_nets [get_full_name [get_nets -of_objects $pin]] 1 }
}
foreach net [get_nets -hierarchical *] {
    set name [get_full_name $net]
    if {[$net is_power] || [$net is_ground]} { continue }
    set driver ""
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} { set driver [string map {\\ {} / .} [get_full_name $pin]] }
    }
    foreach port [get_ports -quiet $name] {
        if {[get_property $port direction] eq "input"} { set driver [string map {\\ {} / .} [get_full_name $port]] }
    }
    set toggles ""
    if {$driver ne "" && [info exists ::so::activity($driver)]} { set toggles [lindex $::so::activity($driver) 0] }
    puts $stream [join [list $name [dict exists $clock_nets $name] \
        [$net pin_capacitance $scene max] [$net wire_capacitance $scene max] $toggles $driver] "\t"]
}
close $stream

# Grid currents of each supply net
foreach name [need_env EM_NETS] {
    analyze_power_grid -net $name -enable_em -em_outfile $out/$name.current.csv
}
set stream [open $out/done w]
puts $stream "complete"
close $stream
puts "EM SESSION DONE"
