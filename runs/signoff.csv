name,figure,value
lpc_part,bench_cycles,363707
lpc_part,bench_span_records,63
lpc_part,cell_area_um2,322134
lpc_part,core_area_um2,997252
lpc_part,die_area_um2,1.01066e+06
lpc_part,excepted_endpoints,0
lpc_part,exceptions,4
lpc_part,hold_slack_ns,0.043426
lpc_part,period_ns,8.68
lpc_part,power_mw,24.6379
lpc_part,setup_slack_ns,1.27452
lpc_part,synth_cells,13588
lpc_part,timed_endpoints,15546
lpc_part,wire_length_um,778840
