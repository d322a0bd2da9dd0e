# Standalone hand-off SDC from a sign-off SDC and the latencies measured behind its budgets

set source_sdc $::env(HANDOFF_SDC)
set arrival_procs [file normalize $::env(HANDOFF_ARRIVAL_PROCS)]
set max_corner $::env(HANDOFF_MAX_CORNER)
set min_corner $::env(HANDOFF_MIN_CORNER)

# Latency facts by corner
# latency(clock,corner) is {pin early late}
set corners {}
set clocks {}
foreach facts $::env(HANDOFF_FACTS) {
    set stream [open $facts]
    set corner ""
    foreach line [split [read $stream] \n] {
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            corner { set corner [lindex $fields 1] }
            reference {
                lassign $fields - clock pin early late
                if {![string is double -strict $early] || ![string is double -strict $late]} {
                    error "$facts: unreadable latency line: $line"
                }
                set latency($clock,$corner) [list $pin $early $late]
                dict set clocks $clock 1
            }
        }
    }
    close $stream
    if {$corner eq ""} {
        error "$facts names no corner"
    }
    lappend corners $corner
}
foreach corner [list $max_corner $min_corner] {
    if {$corner ni $corners} {
        error "no latency facts for $corner"
    }
}

proc latency {clock corner side} {
    if {![info exists ::latency($clock,$corner)]} {
        error "no $clock latency at $corner"
    }
    lassign $::latency($clock,$corner) pin early late
    expr {$side eq "early" ? $early : $late}
}

# Rendering of words
set queries {}
proc word {text} {
    if {[dict exists $::queries $text] || [string is double -strict $text] || [regexp {^[-\w.*/]+$} $text]} {
        return $text
    }
    if {[string match {*[{}\\ ]*} $text] && [llength $text] > 1 && ![regexp {[{}\\]} [join $text]]} {
        return "{[join $text]}"
    }
    return "{$text}"
}

proc query {command arguments} {
    set text "\[[join [concat $command [lmap argument $arguments { word $argument }]]]\]"
    dict set ::queries $text 1
    return $text
}

# Output paragraphs, each a list of lines
set paragraphs {}
set paragraph_key ""
set emitted_to {}
set latency_written 0
set clock_paragraph -1

proc file_lines {file} {
    if {![info exists ::file_text($file)]} {
        set stream [open $file]
        set ::file_text($file) [split [read $stream] \n]
        close $stream
    }
    return $::file_text($file)
}

proc add_line {text} {
    set last [expr {[llength $::paragraphs] - 1}]
    set lines [lindex $::paragraphs $last]
    lappend lines $text
    lset ::paragraphs $last $lines
}

# Opens the paragraph of a source line and copies its comments down to that
# line. A paragraph that reads the tree's latency gets the latency note
# instead of its own comments.
proc reach {frame {own_comments 1}} {
    if {![dict exists $frame file] || ![dict exists $frame line]} {
        error "an SDC command has no source line: $frame"
    }
    set file [dict get $frame file]
    set line [dict get $frame line]
    set lines [file_lines $file]
    set start $line
    while {$start > 1 && [string trim [lindex $lines $start-2]] ne ""} {
        incr start -1
    }
    set key $file:$start
    if {$key ne $::paragraph_key} {
        set ::paragraph_key $key
        lappend ::paragraphs {}
        dict set ::emitted_to $key [expr {$start - 1}]
    }
    if {$own_comments && ![dict exists $::arrival_paragraphs $key]} {
        for {set at [expr {[dict get $::emitted_to $key] + 1}]} {$at < $line} {incr at} {
            set text [string trim [lindex $lines $at-1]]
            if {[string match "#*" $text]} {
                add_line $text
            }
        }
    }
    dict set ::emitted_to $key $line
    return $key
}
set arrival_paragraphs {}

proc note_latency {frame} {
    set key [reach $frame 0]
    dict set ::arrival_paragraphs $key 1
    if {$::latency_written} return
    set ::latency_written 1
    foreach line [latency_note] {
        add_line $line
    }
}

proc latency_note {} {
    set note {}
    lappend note "# Port budgets against the clock at the port"
    lappend note "# Sign-off counts every budget from the clock at one register of the block, the one whose"
    lappend note "# latency is nearest the mean of all its registers. Here the budgets are counted from the"
    lappend note "# clock at the port, so an input delay is the budget plus that latency and an output delay"
    lappend note "# is the budget minus it."
    if {$::max_corner eq $::min_corner} {
        lappend note "# A -max number takes the late latency and a -min number the early one, both at"
        lappend note "# $::max_corner, so the file times the port paths as sign-off does at that corner only."
    } else {
        lappend note "# A -max number takes the late latency at $::max_corner, where setup binds, and a -min"
        lappend note "# number the early latency at $::min_corner, where hold binds. At the other corners the"
        lappend note "# tree runs at another speed than the numbers assume, and the port paths are off by the"
        lappend note "# difference. At a faster corner setup is pessimistic on inputs and optimistic on outputs,"
        lappend note "# and at a slower one hold is pessimistic on inputs and optimistic on outputs. Time setup"
        lappend note "# at $::max_corner and hold at $::min_corner with this file, and other corners with the"
        lappend note "# file of that corner."
    }
    foreach clock [lsort [dict keys $::clocks]] {
        lappend note "#"
        lappend note "# $clock latency at the reference register in ns, early and late:"
        foreach corner $::corners {
            if {![info exists ::latency($clock,$corner)]} {
                error "no $clock latency at $corner"
            }
            lassign $::latency($clock,$corner) pin early late
            set use ""
            if {$::max_corner ne $::min_corner} {
                if {$corner eq $::max_corner} { set use "  (-max)" }
                if {$corner eq $::min_corner} { set use "  (-min)" }
            }
            lappend note [format "#   %-16s %6.3f %6.3f  %s%s" $corner $early $late $pin $use]
        }
        if {$::max_corner ne $::min_corner} {
            set setup_gap [expr {[latency $clock $::max_corner late] - [latency $clock $::min_corner late]}]
            set hold_gap [expr {[latency $clock $::max_corner early] - [latency $clock $::min_corner early]}]
            lappend note [format "# Setup at %s is off by up to %.3f ns and hold at %s by up to %.3f ns." \
                $::min_corner $setup_gap $::max_corner $hold_gap]
        }
    }
    return $note
}

# Port budget with its reference pin replaced by a number
proc budget {command arguments} {
    set kept {}
    set clock ""
    set value ""
    set sides {}
    set reference ""
    for {set at 0} {$at < [llength $arguments]} {incr at} {
        set argument [lindex $arguments $at]
        switch -- $argument {
            -clock {
                set clock [lindex $arguments [incr at]]
            }
            -reference_pin {
                set reference [lindex $arguments [incr at]]
            }
            -max - -min {
                lappend sides [string range $argument 1 end]
            }
            -clock_fall - -network_latency_included - -source_latency_included {
                if {$reference ne ""} {
                    error "$command $argument with a reference pin is not handled"
                }
                lappend kept $argument
            }
            default {
                if {$value eq "" && [string is double -strict $argument]} {
                    set value $argument
                } else {
                    lappend kept $argument
                }
            }
        }
    }
    if {$reference eq ""} {
        return [list [concat $command $arguments]]
    }
    if {$clock eq ""} {
        error "$command has a reference pin but no clock: $arguments"
    }
    if {$reference ne "@$clock"} {
        error "$command counts $clock from the arrival of another clock ($reference)"
    }
    if {$value eq ""} {
        error "$command has no delay value: $arguments"
    }
    if {![llength $sides]} {
        set sides {max min}
    }
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    set statements {}
    foreach side $sides {
        if {$side eq "max"} {
            set shift [latency $clock $::max_corner late]
        } else {
            set shift [latency $clock $::min_corner early]
        }
        set number [format %.3f [expr {$value + $sign * $shift}]]
        lappend statements [list $command -clock $clock -$side $number {*}$kept]
    }
    return $statements
}

proc statement {command frame arguments} {
    reach $frame
    if {$command eq "set_timing_derate" && !$::derate_seen} {
        set ::derate_seen 1
        add_line "set_operating_conditions -analysis_type on_chip_variation"
    }
    if {$command in {set_input_delay set_output_delay}} {
        set statements [budget $command $arguments]
    } else {
        set statements [list [concat $command $arguments]]
    }
    foreach words $statements {
        add_line [join [lmap item $words { word $item }]]
    }
    if {$command eq "create_clock"} {
        set ::clock_paragraph [expr {[llength $::paragraphs] - 1}]
    }
}
set derate_seen 0

proc is_arrival_procs {path} {
    expr {[file normalize $path] eq $::arrival_procs}
}

# Reader of the sign-off SDC
# Every SDC command is defined in the reader, so any other command stops the
# generation rather than being lost.
set reader [interp create]
foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
        set_clock_groups set_propagated_clock set_case_analysis set_timing_derate set_driving_cell set_drive set_load
        set_input_transition set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
        set_multicycle_path set_max_transition set_max_capacitance set_max_fanout set_disable_timing
        set_clock_sense set_ideal_network set_operating_conditions group_path} {
    $reader eval [list proc $command args "handoff_statement $command \[info frame -1\] \$args"]
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
        all_inputs all_outputs all_clocks all_registers current_design} {
    $reader eval [list proc $command args "handoff_query $command \$args"]
}
$reader alias handoff_statement statement
$reader alias handoff_query query
$reader alias handoff_latency note_latency
$reader alias handoff_arrival_procs is_arrival_procs
$reader eval {
    rename source handoff_source
    proc source {args} {
        set path [lindex $args end]
        if {[handoff_arrival_procs $path]} {
            handoff_latency [info frame -1]
            return
        }
        uplevel #0 [list handoff_source $path]
    }
    proc at_mean_arrival {clock} {
        handoff_latency [info frame -1]
        list -clock $clock -reference_pin @$clock
    }
    proc unknown {args} {
        error "[lindex $args 0] is no SDC command that the hand-off writer knows"
    }
}
$reader eval [list source $source_sdc]

if {!$latency_written} {
    error "$source_sdc reads no clock latency, so there is nothing to replace"
}
if {$clock_paragraph < 0} {
    error "$source_sdc creates no clock"
}
lset paragraphs $clock_paragraph [concat [lindex $paragraphs $clock_paragraph] {{set_propagated_clock [all_clocks]}}]

# Output
set out [open $::env(HANDOFF_OUT).new w]
puts $out "# Generated by $::env(HANDOFF_ORIGIN) from [join $::env(HANDOFF_SOURCES) { and }], so edit those instead"
set title [string trim [lindex [file_lines $source_sdc] 0]]
if {[string match "#*" $title]} {
    puts $out [expr {$max_corner eq $min_corner ? "$title, at $max_corner" : $title}]
}
puts $out "# Timing it as sign-off does needs the recovery and removal checks, which some timers leave off."
foreach lines $paragraphs {
    if {![llength $lines]} continue
    puts $out ""
    foreach line $lines {
        puts $out $line
    }
}
close $out
file rename -force $::env(HANDOFF_OUT).new $::env(HANDOFF_OUT)
