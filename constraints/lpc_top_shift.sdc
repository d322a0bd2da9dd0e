# lpc_top, scan shift and capture at 25 MHz

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# Scan mode selects the reset pin in every reset wrapper, and the tester holds both reset
# pins high while it shifts, so no chain can reset the design
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

# The crossings keep the functional bound of the faster grade, so one shift file serves both
set crossing_bound 7.8125
source [file join [file dirname [file normalize [info script]]] lpc_top_ports.sdc]

# Scan ports
# The tester takes a quarter of the 40 ns period on each side, which leaves 30 ns to cross
# from the north pins to the far partition
set_input_delay {*}$clk_outside -max 10.0 $clk_scan_in
set_input_delay {*}$clk_outside -min 0.0 $clk_scan_in
set_output_delay {*}$clk_outside -max 10.0 $clk_scan_out
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_out
set_input_delay {*}$pclk_outside -max 10.0 $pclk_scan_in
set_input_delay {*}$pclk_outside -min 0.0 $pclk_scan_in
set_output_delay {*}$pclk_outside -max 10.0 $pclk_scan_out
set_output_delay {*}$pclk_outside -min 0.0 $pclk_scan_out

# Scan enable
# It switches between shift and capture in both domains, with the same tester budget
set_input_delay {*}$clk_outside -max 10.0 [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$pclk_outside -max 10.0 -add_delay [get_ports scan_en]
set_input_delay {*}$pclk_outside -min 0.0 -add_delay [get_ports scan_en]
