# lpc_top_r32 macro placement

source $::env(LPC_FLOW)/common/macros.tcl

lassign [core_box] core_x0 core_y0 core_x1 core_y1

# Partitions
# One at each end of the core, above the spine. The west one is mirrored so
# that both pin clusters and sample buffers face the hub between them.
set partitions [instances_of lpc_part]
expect_count $partitions 2 "partitions"
lassign [master_size lpc_part] part_width part_height
set spine 143.64
set part_y [expr {$core_y0 + $spine}]
foreach name $partitions x [list $core_x0 [expr {$core_x1 - $part_width}]] orientation {MY R0} {
    put_macro $name $x $part_y $orientation
}
set hub_x0 [expr {$core_x0 + $part_width}]
set hub_x1 [expr {$core_x1 - $part_width}]
set hub_y1 [expr {$part_y + $part_height}]

# Probe history
# Two facing pairs in a column against the hub's north edge. Each pair's pin
# edges face a channel that holds the segment reader's read registers, and the
# pairs meet back to back. The rows under the column reach the spine and the
# partitions' pin clusters, and the rows either side are the passages from the
# north pins down to them.
set history_master RM_IHPSG13_1P_256x64_c2_bm_bist
set history [instances_of $history_master]
expect_count $history 4 "history SRAMs"
lassign [master_size $history_master] history_width history_height
set read_channel 80.0
set back_gap 20.0
# The west passage takes the rest of the hub, about 219 um, because the table's
# pins, the APB logic and the record walk fill it. At 169 um it overflowed.
set east_passage 120.0
set column_x [expr {$hub_x1 - $east_passage - $history_width}]
set y [expr {$hub_y1 - $history_height}]
foreach name $history orientation {R0 MX R0 MX} gap [list $read_channel $back_gap $read_channel 0] {
    # Each SRAM is snapped before the next is set below it, so that no
    # channel loses part of a row to rounding
    lassign [snap_to_rows $column_x $y] x y
    put_macro $name $x $y $orientation
    set y [expr {$y - $gap - $history_height}]
}

# Repeater table
# Turned upright against the hub's west edge, its pins facing east into the west
# passage, with its halo meeting the partition's. It sits one row below the
# centre of the band: centred, its top edge ended 0.6 um inside a TopMetal2
# strap, too little for a via to its own TopMetal1 straps (PDN-0110).
set table_master RM_IHPSG13_1P_64x64_c2_bm_bist
set table [instances_of $table_master]
expect_count $table 1 "repeater tables"
lassign [master_size $table_master] table_length table_depth
set halo_gap 20.16
set table_x [expr {$hub_x0 + $halo_gap}]
set row_height 3.78
set table_y [expr {$part_y + ($part_height - $table_length) / 2.0 - $row_height}]
put_macro [lindex $table 0] $table_x $table_y R90
