# lpc_part, scan shift and capture at 25 MHz

# Clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Test controls
# Scan mode selects the reset pin in every reset wrapper, and the top holds that pin high while it shifts
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports rst_n]

source [file join [file dirname [file normalize [info script]]] lpc_part_ports.sdc]

# Scan enable
# It switches between shift and capture, so it is timed like the other spine inputs
set_input_delay {*}$outside -max 4.0 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
