# Antenna diodes on the nets of hardened blocks
#
# A block's abstract has no antenna values, so the router cannot see the gate
# area behind its inputs or the diffusion of its drivers. Each input of a block
# (BLOCK_MASTERS) gets a diode beside its pin, and each gate that a block drives
# gets one beside it. The detailed placer then finds them legal sites.

set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $::env(BLOCK_DIODE)]
set diode_input [lindex [lmap mterm [$diode_master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    $mterm getName}] 0]

proc add_diode {net x y} {
    set name "block_diode_$::block_diode_count"
    incr ::block_diode_count
    set diode [odb::dbInst_create [ord::get_db_block] $::block_diode_master $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm $::block_diode_input] connect $net
}
set ::block_diode_count 0
set ::block_diode_master $diode_master
set ::block_diode_input $diode_input

foreach inst [$block getInsts] {
    if {![string match $::env(BLOCK_MASTERS) [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            add_diode $net $x $y
        } else {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    lassign [[$load getInst] getLocation] x y
                    add_diode $net $x $y
                }
            }
        }
    }
}
global_connect
detailed_placement
puts "block antennas: $::block_diode_count [$diode_master getName] beside the pins and loads of $::env(BLOCK_MASTERS)"
