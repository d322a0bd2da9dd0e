# lpc_top_r32, scan shift and capture at 25 MHz, as lpc_top with 12 chains

set scan_chains 12
source [file join [file dirname [file normalize [info script]]] lpc_top_shift.sdc]
