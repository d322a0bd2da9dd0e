# lpc_top_r32 constraints for the layout: the 128 MHz functional mode with the scan enable free

source [file join [file dirname [file normalize [info script]]] ../../constraints/lpc_top_r32_func_g128.sdc]

# Scan enable
# Left free so that every scan input path gets hold repair. Its tree is held to
# the functional cycle of each clock, well inside the 40 ns of the shift mode.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$clk_outside -max 0.0 [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$pclk_outside -max 0.0 -add_delay [get_ports scan_en]
set_input_delay {*}$pclk_outside -min 0.0 -add_delay [get_ports scan_en]
# Each domain's registers take scan_en on their own clock. The two clocks share
# no period here, so setup is not timed between them. Hold is, because the
# shift mode runs both at 40 ns from the same edge.
set_false_path -setup -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks pclk]
set_false_path -setup -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk]
