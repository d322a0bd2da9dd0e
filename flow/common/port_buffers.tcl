# Port buffers
# Repair may turn a port's buffer into a pair of inverters, which leaves the
# port on logic. The buffer next to each port is held from here on, so that
# repair sizes and buffers behind it instead.

set held 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {![[$inst getMaster] isCore]} continue
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    $inst setDoNotTouch 1
    incr held
}
puts "port buffers held: $held of [llength [[ord::get_db_block] getBTerms]] ports"
