# lpc_top_r32 power grid: Metal1 rails, TopMetal1 and TopMetal2 straps, Metal5 over the SRAMs

source $::env(LPC_FLOW)/common/supplies.tcl

# Top grid
# TopMetal2 runs the whole length and carries the supply pins. TopMetal1 stops at
# the partitions, whose own TopMetal1 straps are their supply pins. Straps stay
# at 5 um or narrower, which keeps them clear of the kit's wide-line spacing rule.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.28 -spacing 3.28 -pitch 50.16 -offset 10.0
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -spacing 4.0 -pitch 48.0 -offset 8.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions
define_pdn_grid -name partitions -macro -cells lpc_part -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# History SRAMs
# Metal5 straps cross their Metal4 supply pins and climb to TopMetal1.
define_pdn_grid -name history -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -halo {2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid history -layer Metal5 -width 2.4 -spacing 2.4 -pitch 19.2 -offset 6.0
add_pdn_connect -grid history -layers {Metal4 Metal5}
add_pdn_connect -grid history -layers {Metal5 TopMetal1}

# Repeater table
# Turned upright, its Metal4 supply pins run east to west, so the TopMetal1
# straps above cross them directly.
define_pdn_grid -name table -macro -cells RM_IHPSG13_1P_64x64_c2_bm_bist -halo {2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid table -layer TopMetal1 -width 3.28 -spacing 3.28 -pitch 19.68 -offset 4.0
add_pdn_connect -grid table -layers {Metal4 TopMetal1}
add_pdn_connect -grid table -layers {TopMetal1 TopMetal2}
