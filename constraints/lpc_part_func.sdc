# lpc_part, functional mode, 115.2 MHz grade (5.76 MS/s front-end)

set clk_period 8.68
source [file join [file dirname [file normalize [info script]]] lpc_part_func_common.sdc]
