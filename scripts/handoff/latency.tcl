# Clock latency behind the port budgets of one level, mode and corner

foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)
read_spef $::env(HANDOFF_SPEF)

# Sign-off constraints as sign-off reads them
# The budgets ask for the tree's latency while the SDC is read, so the clocks
# are propagated first. The database knows the SRAM masters, which the
# arrival procedures leave out of the mean.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Reference pins of the port budgets
set effective $::env(HANDOFF_FACTS).sdc
write_sdc -no_timestamp -digits 6 $effective
set stream [open $effective]
set references {}
foreach line [split [read $stream] \n] {
    if {![regexp {^set_(input|output)_delay } $line]} continue
    if {![regexp {\-clock \[get_clocks \{?([^\]\}]+)\}?\]} $line -> clock]} {
        error "no clock in: $line"
    }
    if {[regexp {\-reference_pin \[get_pins (?:\{([^\}]+)\}|([^\]\s]+))\]} $line -> braced bare]} {
        dict set references $clock "$braced$bare" 1
    }
}
close $stream
if {![dict size $references]} {
    error "$::env(HANDOFF_SDC) sets no budget against a reference pin"
}

set facts [open $::env(HANDOFF_FACTS) w]
puts $facts "corner\t$::env(HANDOFF_CORNER)"

# Latency of the rising edge at each reference pin, early and late
dict for {clock pins} $references {
    if {[dict size $pins] != 1} {
        error "$clock budgets use [dict size $pins] reference pins: [dict keys $pins]"
    }
    set pin [lindex [dict keys $pins] 0]
    sta::redirect_string_begin
    report_arrival -digits 6 [get_pins $pin]
    set text [sta::redirect_string_end]
    set pattern [format {\(%s \^\) r +(-?[0-9.]+):(-?[0-9.]+)} $clock]
    if {![regexp $pattern $text -> early late]} {
        error "no rising $clock arrival at $pin in: $text"
    }
    puts $facts "reference\t$clock\t$pin\t$early\t$late"
}

# Worst slack with the sign-off constraints, for the record
puts $facts "worst\tmax\t[format %.6f [expr {[sta::worst_slack_cmd max] * 1e9}]]"
puts $facts "worst\tmin\t[format %.6f [expr {[sta::worst_slack_cmd min] * 1e9}]]"
close $facts
