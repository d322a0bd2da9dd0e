# lpc_part, functional mode at either speed grade: clk_period is set by the grade's file

# Clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test controls
# Scan is off in functional use, so shift paths and the reset bypass are not timed
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [file normalize [info script]]] lpc_part_ports.sdc]
