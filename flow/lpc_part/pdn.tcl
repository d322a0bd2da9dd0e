# lpc_part power grid: Metal1 rails and TopMetal1 straps, Metal5 straps over the SRAMs

source $::env(LPC_FLOW)/common/supplies.tcl

# Standard-cell grid
# The TopMetal1 straps are the partition's supply pins, which the top reaches from TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.28 -spacing 3.28 -pitch 50.16 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The SRAMs' supply pins run north to south on Metal4 and stop the stock grid,
# so Metal5 straps cross them and climb to TopMetal1.
define_pdn_grid -name sram -macro -cells [block_masters] -halo {2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.4 -spacing 2.4 -pitch 19.2 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
