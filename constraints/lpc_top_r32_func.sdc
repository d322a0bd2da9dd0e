# lpc_top_r32, functional mode, 115.2 MHz grade (5.76 MS/s front-end)

set clk_period 8.68
set scan_chains 12
source [file join [file dirname [file normalize [info script]]] lpc_top_func_common.sdc]
