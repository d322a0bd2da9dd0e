# lpc_part macro placement

source $::env(LPC_FLOW)/common/macros.tcl

lassign [core_box] core_x0 core_y0 core_x1 core_y1

# Sample buffer
# South edge, pins facing north into the lag bank. It starts east of the pin
# cluster, which keeps the strip in front of the pins free for port registers.
set sample_master RM_IHPSG13_2P_512x32_c2_bm_bist
set sample_buffer [instances_of $sample_master]
expect_count $sample_buffer 1 "sample buffers"
set pin_strip 230.0
put_macro [lindex $sample_buffer 0] [expr {$core_x0 + $pin_strip}] $core_y0 MX

# Lag store
# Both SRAMs along the north edge, centred, their pin edges facing a common
# channel that holds the store's registers. The channel is left open at both
# ends so its nets can reach the lag bank around either side of the lower SRAM.
set store_master RM_IHPSG13_1P_256x64_c2_bm_bist
set stores [instances_of $store_master]
expect_count $stores 2 "lag-store SRAMs"
lassign [master_size $store_master] store_width store_height
set channel 70.0
set x [expr {($core_x0 + $core_x1 - $store_width) / 2.0}]
set upper_y [expr {$core_y1 - $store_height}]
set lower_y [expr {$upper_y - $channel - $store_height}]
put_macro [lindex $stores 0] $x $upper_y R0
put_macro [lindex $stores 1] $x $lower_y MX
