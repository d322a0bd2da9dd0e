# lpc_part constraints for the layout: the 128 MHz functional mode with the scan enable free

source [file join [file dirname [file normalize [info script]]] ../../constraints/lpc_part_func_g128.sdc]

# Scan enable
# Left free so that every scan input path gets hold repair. Its tree is held to
# the functional cycle, well inside the 40 ns of the shift mode.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 0.0 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
