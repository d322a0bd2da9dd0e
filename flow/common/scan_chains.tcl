# Scan chains stitched by location, after the first global placement
#
# SCAN_CHAINS gives each clock port with the chains that it owns ("clk 0 1 2 3"),
# SCAN_BLOCKS each hardened block with the first top chain that it holds
# ("u_part0 0 u_part1 4"), and SCAN_SYNC_FIRST the names of the synchronizers'
# first stages. Synthesis left every scan input on its own data net.

set ::scan_block [ord::get_db_block]
set ::scan_dbu [$::scan_block getDbUnitsPerMicron]
# Bands of about ten rows
set ::scan_band [expr {40 * $::scan_dbu}]

proc scan_fail {message} {
    error "scan chains: $message"
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_buffer {inst} {
    return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

proc is_tie {inst} {
    return [regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
    set master [$inst getMaster]
    return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

# Clock port behind a register's clock pin, through buffers and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_location {name} {
    set bterm [$::scan_block findBTerm $name]
    if {$bterm eq "NULL"} {
        scan_fail "no port $name"
    }
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create $::scan_block "scan_[$inst getId]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Head of a chain: the scan input port's net, past its input buffer. A port
# that had no loads got no buffer in placement, so it gets one here.
proc chain_head {port} {
    set bterm [$::scan_block findBTerm $port]
    set net [$bterm getNet]
    set loads [net_loads $net]
    if {![llength $loads]} {
        set buffer [port_buffer $port]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $::scan_block "[$buffer getName]_x"]
        [$buffer findITerm X] connect $net
        return $net
    }
    while {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        set net [output_net [[[lindex $loads 0] getInst] findITerm X]]
        set loads [net_loads $net]
    }
    foreach load $loads {
        scan_fail "$port already drives [pin_name $load]"
    }
    return $net
}

proc port_buffer {port} {
    set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
    set buffer [odb::dbInst_create $::scan_block $master "scan_port_buffer_[regsub -all {\W} $port _]"]
    lassign [port_location $port] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Tail of a chain: the scan output port is driven from a tie cell, directly or
# through buffers. The buffer next to the tie is moved onto the chain's last net,
# or a new one drives the port, so that every port keeps a buffer of its own.
proc chain_tail {port net} {
    set bterm [$::scan_block findBTerm $port]
    set hop [$bterm getNet]
    set input ""
    while {1} {
        set driver [net_driver $hop]
        if {$driver eq ""} {
            scan_fail "$port has no driver"
        }
        set inst [$driver getInst]
        if {[is_tie $inst]} {
            break
        }
        if {![is_buffer $inst]} {
            scan_fail "$port is driven by [pin_name $driver], not from a tie cell"
        }
        set input [$inst findITerm A]
        set hop [$input getNet]
    }
    if {$input eq ""} {
        set buffer [port_buffer $port]
        $bterm disconnect
        $bterm connect [odb::dbNet_create $::scan_block "scan_port_[regsub -all {\W} $port _]"]
        [$buffer findITerm X] connect [$bterm getNet]
        set input [$buffer findITerm A]
    } else {
        $input disconnect
    }
    $input connect $net
    if {![llength [net_loads $hop]] && ![llength [$hop getBTerms]]} {
        odb::dbInst_destroy [[net_driver $hop] getInst]
        odb::dbNet_destroy $hop
    }
}

# Units: one register, or a synchronizer's two stages, which stay together so
# that the first stage feeds nothing but the second
set scan_domains [dict create]
set scan_first [dict create]
foreach inst [$::scan_block getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {$port eq ""} {
        scan_fail "no clock port behind [$inst getName]"
    }
    dict lappend scan_domains $port $inst
    if {[string match $::env(SCAN_SYNC_FIRST) [$inst getName]]} {
        dict set scan_first $inst 1
    }
}
set scan_second [dict create]
dict for {inst -} $scan_first {
    set loads [net_loads [output_net [$inst findITerm Q]]]
    set next [lsort -unique [lmap load $loads {$load getInst}]]
    if {[llength $next] != 1 || ![is_scan_flop $next] || [dict exists $scan_first $next]} {
        scan_fail "synchronizer stage [$inst getName] feeds [llength $next] cells, not one second stage"
    }
    foreach load $loads {
        if {[[$load getMTerm] getName] ni {D SCD}} {
            scan_fail "synchronizer stage [$inst getName] feeds [pin_name $load]"
        }
    }
    dict set scan_second $next $inst
    dict set scan_first $inst $next
}

# Serpentine order
# Bands run across the core from the side that holds the scan ports, so the
# first chain of each clock starts and ends near its pins.
proc serpentine {units ports} {
    set core [$::scan_block getCoreArea]
    set port_x 0
    set port_y 0
    foreach port $ports {
        lassign [port_location $port] x y
        set port_x [expr {$port_x + $x / double([llength $ports])}]
        set port_y [expr {$port_y + $y / double([llength $ports])}]
    }
    set from_north [expr {$port_y > ([$core yMin] + [$core yMax]) / 2.0}]
    set from_east [expr {$port_x > ([$core xMin] + [$core xMax]) / 2.0}]
    set keyed {}
    foreach unit $units {
        lassign [centre [lindex $unit 0]] x y
        if {$from_north} {
            set band [expr {([$core yMax] - $y) / $::scan_band}]
        } else {
            set band [expr {($y - [$core yMin]) / $::scan_band}]
        }
        set along [expr {($band % 2 == $from_east) ? $x : -$x}]
        lappend keyed [list $band $along $unit]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Clock ports with their chains
set domain_chains [dict create]
foreach word $::env(SCAN_CHAINS) {
    if {[string is integer -strict $word]} {
        dict lappend domain_chains $port $word
    } else {
        set port $word
    }
}

set scan_report {}
set scan_count 0
dict for {port chains} $domain_chains {
    if {![dict exists $scan_domains $port]} {
        scan_fail "no register is clocked from $port"
    }
    set units {}
    foreach inst [dict get $scan_domains $port] {
        if {[dict exists $scan_second $inst]} {
            continue
        }
        if {[dict exists $scan_first $inst]} {
            lappend units [list $inst [dict get $scan_first $inst]]
        } else {
            lappend units [list $inst]
        }
    }
    set ports {}
    foreach chain $chains {
        lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    set ordered [serpentine $units $ports]

    # Equal lengths, cut between units
    set total [llength [concat {*}$ordered]]
    set index 0
    set taken 0
    foreach chain $chains {
        incr index
        set bound [expr {round($total * $index / double([llength $chains]))}]
        set members {}
        while {$taken < $bound && [llength $ordered]} {
            set unit [lindex $ordered 0]
            set ordered [lrange $ordered 1 end]
            lappend members {*}$unit
            incr taken [llength $unit]
        }
        if {![llength $members]} {
            scan_fail "chain $chain of $port is empty"
        }

        # Stitch
        set in_port "scan_in\[$chain\]"
        set out_port "scan_out\[$chain\]"
        set net [chain_head $in_port]
        set where [port_location $in_port]
        set wire 0
        foreach inst $members {
            set scan_input [$inst findITerm SCD]
            $scan_input disconnect
            $scan_input connect $net
            set net [output_net [$inst findITerm Q]]
            set here [centre $inst]
            set wire [expr {$wire + [distance $where $here]}]
            set where $here
        }
        chain_tail $out_port $net
        set wire [expr {$wire + [distance $where [port_location $out_port]]}]
        lappend scan_report [format "chain %2d  %-5s %5d registers  %7.1f mm  %s to %s" $chain $port \
            [llength $members] [expr {$wire / 1000.0 / $::scan_dbu}] [[lindex $members 0] getName] \
            [[lindex $members end] getName]]
        incr scan_count [llength $members]
    }
}

# Chains of hardened blocks
foreach {name first} [env_var_or_empty SCAN_BLOCKS] {
    set inst [$::scan_block findInst $name]
    if {$inst eq "NULL"} {
        scan_fail "no block $name"
    }
    set outputs [lsort -dictionary [lmap iterm [$inst getITerms] {
        if {![string match "scan_out*" [[$iterm getMTerm] getName]]} continue
        set iterm}]]
    foreach iterm $outputs {
        regexp {\[(\d+)\]} [[$iterm getMTerm] getName] -> bit
        set chain [expr {$first + $bit}]
        chain_tail "scan_out\[$chain\]" [output_net $iterm]
        lappend scan_report [format "chain %2d  through %s/%s" $chain $name [[$iterm getMTerm] getName]]
    }
}

if {$scan_count != [llength [concat {*}[dict values $scan_domains]]]} {
    scan_fail "$scan_count of [llength [concat {*}[dict values $scan_domains]]] registers stitched"
}
# Supplies of the new port buffers
global_connect

set handle [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach line $scan_report {
    puts $line
    puts $handle $line
}
close $handle
puts "scan chains: $scan_count registers, [dict size $scan_first] synchronizers kept in pairs"
