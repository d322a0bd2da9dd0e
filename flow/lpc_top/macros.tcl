# lpc_top macro placement

source $::env(LPC_FLOW)/common/macros.tcl

lassign [core_box] core_x0 core_y0 core_x1 core_y1

# Partitions
# Two on each side of the hub, above the spine. The west pair is mirrored so
# that every partition's pin cluster, at its own west end, faces the hub.
set partitions [instances_of lpc_part]
expect_count $partitions 4 "partitions"
lassign [master_size lpc_part] part_width part_height
set spine 143.64
set channel 20.16
set part_y [expr {$core_y0 + $spine}]
set west_x [list $core_x0 [expr {$core_x0 + $part_width + $channel}]]
set east_x [list [expr {$core_x1 - 2 * $part_width - $channel}] [expr {$core_x1 - $part_width}]]
foreach name $partitions x [concat $west_x $east_x] orientation {MY MY R0 R0} {
    put_macro $name $x $part_y $orientation
}
set hub_x0 [expr {[lindex $west_x 1] + $part_width}]
set hub_x1 [lindex $east_x 0]
set hub_y1 [expr {$part_y + $part_height}]

# Probe history
# Two facing pairs in a column near the hub's east side. Each pair's pin edges
# face a channel that holds the segment reader's read registers, and the pairs
# meet back to back. The rows beside the column are the passages from the north
# pins to the spine.
set history_master RM_IHPSG13_1P_512x64_c2_bm_bist
set history [instances_of $history_master]
expect_count $history 4 "history SRAMs"
lassign [master_size $history_master] history_width history_height
set read_channel 80.0
set back_gap 20.0
set east_passage 300.0
set column_x [expr {$hub_x1 - $east_passage - $history_width}]
set y [expr {$hub_y1 - $history_height}]
foreach name $history orientation {R0 MX R0 MX} gap [list $read_channel $back_gap $read_channel 0] {
    put_macro $name $column_x $y $orientation
    set y [expr {$y - $gap - $history_height}]
}

# Repeater table
# Turned upright against the hub's west edge, its pins facing east into the west
# passage. Next to the column it would close the channels' west ends, and all
# the read data would leave east.
set table_master RM_IHPSG13_1P_64x64_c2_bm_bist
set table [instances_of $table_master]
expect_count $table 1 "repeater tables"
lassign [master_size $table_master] table_length table_depth
set table_x [expr {$hub_x0 + $channel}]
set table_y [expr {$part_y + ($part_height - $table_length) / 2.0}]
put_macro [lindex $table 0] $table_x $table_y R90
