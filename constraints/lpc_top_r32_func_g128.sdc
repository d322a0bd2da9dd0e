# lpc_top_r32, functional mode, 128 MHz grade (6.4 MS/s front-end)

set clk_period 7.8125
set scan_chains 12
source [file join [file dirname [file normalize [info script]]] lpc_top_func_common.sdc]
