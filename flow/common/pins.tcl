# Pin placement from the level's pin order file (PIN_ORDER)

proc read_pin_order {path} {
    set groups {}
    set group {}
    set handle [open $path]
    set number 0
    foreach line [split [read $handle] "\n"] {
        incr number
        set line [string trim [regsub {#.*} $line ""]]
        if {$line eq ""} {
            continue
        }
        set words [regexp -all -inline {\S+} $line]
        set key [lindex $words 0]
        switch -- $key {
            side {
                if {[dict size $group]} {
                    lappend groups $group
                }
                set group [dict create side [lindex $words 1] layer "" start 0.0 pitch 0.0 items {}]
            }
            layer - start - pitch {
                dict set group $key [lindex $words 1]
            }
            gap {
                dict lappend group items [list gap [lindex $words 1]]
            }
            default {
                if {![dict size $group] || [llength $words] != 1} {
                    close $handle
                    error "$path:$number: cannot read '$line'"
                }
                dict lappend group items [list ports $key]
            }
        }
    }
    close $handle
    if {[dict size $group]} {
        lappend groups $group
    }
    return $groups
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

set placed [dict create]
foreach group [read_pin_order $::env(PIN_ORDER)] {
    set side [dict get $group side]
    set layer [$tech findLayer [dict get $group layer]]
    if {$layer eq "NULL"} {
        error "pin order: no layer [dict get $group layer]"
    }
    set width [expr {[$layer getWidth] / double($dbu)}]
    set length 1.2
    set pitch [dict get $group pitch]

    # Expand every entry into ports, in bit order
    set slots {}
    foreach item [dict get $group items] {
        lassign $item kind value
        if {$kind eq "gap"} {
            lappend slots [list gap $value]
            continue
        }
        set names {}
        foreach port [get_ports -quiet $value] {
            lappend names [get_name $port]
        }
        set names [lsort -dictionary $names]
        if {![llength $names]} {
            error "pin order: '$value' matches no port"
        }
        foreach name $names {
            if {[dict exists $placed $name]} {
                error "pin order: $name is listed twice"
            }
            dict set placed $name $side
            lappend slots [list port $name]
        }
    }

    # Span of the group along its edge
    set span 0.0
    set first 1
    foreach slot $slots {
        lassign $slot kind value
        if {$kind eq "gap"} {
            set span [expr {$span + $value}]
        } elseif {$first} {
            set first 0
        } else {
            set span [expr {$span + $pitch}]
        }
    }
    switch -- $side {
        south - north {
            set low $die_x0
            set high $die_x1
        }
        west - east {
            set low $die_y0
            set high $die_y1
        }
        default {
            error "pin order: unknown side $side"
        }
    }
    set start [dict get $group start]
    if {$start eq "centre"} {
        set position [expr {($low + $high - $span) / 2.0}]
    } else {
        set position [expr {$low + $start}]
    }
    set position [expr {round($position / $pitch) * $pitch}]
    if {$position + $span > $high} {
        error "pin order: the $side group runs past the die ([format %.2f [expr {$position + $span}]] > $high)"
    }

    # Place along the edge
    set first 1
    foreach slot $slots {
        lassign $slot kind value
        if {$kind eq "gap"} {
            set position [expr {$position + $value}]
            continue
        }
        if {!$first} {
            set position [expr {$position + $pitch}]
        }
        set first 0
        switch -- $side {
            south {
                set location [list $position $die_y0]
                set size [list $width $length]
            }
            north {
                set location [list $position $die_y1]
                set size [list $width $length]
            }
            west {
                set location [list $die_x0 $position]
                set size [list $length $width]
            }
            east {
                set location [list $die_x1 $position]
                set size [list $length $width]
            }
        }
        place_pin -pin_name $value -layer [$layer getName] -location $location \
            -pin_size $size -force_to_die_boundary
    }
}

# Every signal port must be in the order file
set missing {}
foreach port [get_ports *] {
    set name [get_name $port]
    if {![dict exists $placed $name]} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    error "pin order: [llength $missing] ports are not listed, such as [lrange $missing 0 4]"
}
puts "pin order: placed [dict size $placed] pins from $::env(PIN_ORDER)"
