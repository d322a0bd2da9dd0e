# Before the clock tree

source $::env(LPC_FLOW)/common/sram_clocks.tcl
sram_clocks_detach
