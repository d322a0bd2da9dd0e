name,figure,value
lpc_part,bench_cycles,363707
lpc_part,bench_span_records,63
lpc_part,cell_area_um2,326975
lpc_part,core_area_um2,997252
lpc_part,die_area_um2,1.01066e+06
lpc_part,excepted_endpoints,0
lpc_part,exceptions,4
lpc_part,hold_slack_ns,0.059666
lpc_part,period_ns,8.68
lpc_part,power_mw,24.3983
lpc_part,setup_slack_ns,1.37809
lpc_part,synth_cells,13588
lpc_part,timed_endpoints,15666
lpc_part,wire_length_um,795325
lpc_top,bench_cycles,363707
lpc_top,bench_span_records,63
lpc_top,cell_area_um2,309121
lpc_top,core_area_um2,6.32874e+06
lpc_top,die_area_um2,6.44228e+06
lpc_top,excepted_endpoints,274
lpc_top,exceptions,11
lpc_top,hold_slack_ns,0.02155
lpc_top,max_delays_ns,8.68
lpc_top,period_ns,8.68
lpc_top,power_mw,114.018
lpc_top,setup_slack_ns,1.25192
lpc_top,synth_cells,12624
lpc_top,timed_endpoints,16363
lpc_top,wire_length_um,1.56103e+06
lpc_top_eco,bench_cycles,363707
lpc_top_eco,bench_span_records,63
lpc_top_eco,cell_area_um2,309121
lpc_top_eco,core_area_um2,6.32874e+06
lpc_top_eco,die_area_um2,6.44228e+06
lpc_top_eco,excepted_endpoints,274
lpc_top_eco,exceptions,11
lpc_top_eco,hold_slack_ns,0.021483
lpc_top_eco,max_delays_ns,8.68
lpc_top_eco,period_ns,8.68
lpc_top_eco,power_mw,114.022
lpc_top_eco,setup_slack_ns,1.25342
lpc_top_eco,synth_cells,12651
lpc_top_eco,timed_endpoints,16363
lpc_top_eco,wire_length_um,1.57774e+06
