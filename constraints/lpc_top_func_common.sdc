# lpc_top, functional mode at either speed grade: clk_period is set by the grade's file

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# Scan is off in functional use, so shift paths and the reset bypass are not timed
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

set crossing_bound $clk_period
source [file join [file dirname [file normalize [info script]]] lpc_top_ports.sdc]

# Scan ports
# The chain ends still have timing arcs while scan is off. They sit beside the AXI pins
# on the north edge, so they take the same 4.3 ns.
set_input_delay {*}$clk_outside -max 4.3 $clk_scan_in
set_input_delay {*}$clk_outside -min 0.0 $clk_scan_in
set_output_delay {*}$clk_outside -max 4.3 $clk_scan_out
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_out
set_input_delay {*}$pclk_outside -max 4.3 $pclk_scan_in
set_input_delay {*}$pclk_outside -min 0.0 $pclk_scan_in
set_output_delay {*}$pclk_outside -max 4.3 $pclk_scan_out
set_output_delay {*}$pclk_outside -min 0.0 $pclk_scan_out

# Resets
# rst_n and presetn are asserted asynchronously and released through a synchronizer in each
# domain that reads them. Bound the raw pin to one clk period so that a release reaches every
# first stage within a cycle, and drop the hold check, which the synchronizer makes meaningless.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
