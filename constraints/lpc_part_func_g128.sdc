# lpc_part, functional mode, 128 MHz grade (6.4 MS/s front-end)

set clk_period 7.8125
source [file join [file dirname [file normalize [info script]]] lpc_part_func_common.sdc]
