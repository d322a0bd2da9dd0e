name,figure,value
lpc_part,bench_cycles,363707
lpc_part,bench_span_records,63
lpc_part,bench_steady_start_ns,2.84485e+06
lpc_part,cell_area_um2,324968
lpc_part,core_area_um2,997252
lpc_part,die_area_um2,1.01066e+06
lpc_part,excepted_endpoints,0
lpc_part,exceptions,4
lpc_part,hold_slack_ns,0.042628
lpc_part,period_ns,8.68
lpc_part,power_mw,21.7461
lpc_part,setup_slack_ns,1.75361
lpc_part,synth_cells,14295
lpc_part,timed_endpoints,15720
lpc_part,wire_length_um,797142
lpc_part_g128,bench_cycles,363707
lpc_part_g128,bench_span_records,63
lpc_part_g128,bench_steady_start_ns,2.84485e+06
lpc_part_g128,cell_area_um2,324968
lpc_part_g128,core_area_um2,997252
lpc_part_g128,die_area_um2,1.01066e+06
lpc_part_g128,excepted_endpoints,0
lpc_part_g128,exceptions,4
lpc_part_g128,hold_slack_ns,0.042628
lpc_part_g128,period_ns,7.8125
lpc_part_g128,power_mw,24.1815
lpc_part_g128,setup_slack_ns,0.88611
lpc_part_g128,synth_cells,14295
lpc_part_g128,timed_endpoints,15720
lpc_part_g128,wire_length_um,797142
lpc_top,bench_cycles,363707
lpc_top,bench_span_records,63
lpc_top,bench_steady_start_ns,2.84485e+06
lpc_top,cell_area_um2,316509
lpc_top,core_area_um2,6.32874e+06
lpc_top,die_area_um2,6.44228e+06
lpc_top,excepted_endpoints,274
lpc_top,exceptions,11
lpc_top,hold_slack_ns,0.074239
lpc_top,max_delays_ns,16.4925
lpc_top,period_ns,8.68
lpc_top,power_mw,94.263
lpc_top,setup_slack_ns,1.40991
lpc_top,synth_cells,12896
lpc_top,timed_endpoints,16592
lpc_top,wire_length_um,1.57463e+06
lpc_top_g128,bench_cycles,363707
lpc_top_g128,bench_span_records,63
lpc_top_g128,bench_steady_start_ns,2.84485e+06
lpc_top_g128,cell_area_um2,316509
lpc_top_g128,core_area_um2,6.32874e+06
lpc_top_g128,die_area_um2,6.44228e+06
lpc_top_g128,excepted_endpoints,274
lpc_top_g128,exceptions,11
lpc_top_g128,hold_slack_ns,0.074239
lpc_top_g128,max_delays_ns,7.8125
lpc_top_g128,period_ns,7.8125
lpc_top_g128,power_mw,104.78
lpc_top_g128,setup_slack_ns,0.542408
lpc_top_g128,synth_cells,12896
lpc_top_g128,timed_endpoints,16592
lpc_top_g128,wire_length_um,1.57463e+06
lpc_top_r32,bench_cycles,363631
lpc_top_r32,bench_span_records,31
lpc_top_r32,bench_steady_start_ns,2.84485e+06
lpc_top_r32,cell_area_um2,249426
lpc_top_r32,core_area_um2,3.67082e+06
lpc_top_r32,die_area_um2,3.74583e+06
lpc_top_r32,excepted_endpoints,274
lpc_top_r32,exceptions,11
lpc_top_r32,hold_slack_ns,0.045312
lpc_top_r32,max_delays_ns,16.4925
lpc_top_r32,period_ns,8.68
lpc_top_r32,power_mw,49.4994
lpc_top_r32,setup_slack_ns,1.43505
lpc_top_r32,synth_cells,10010
lpc_top_r32,timed_endpoints,13114
lpc_top_r32,wire_length_um,1.03997e+06
lpc_top_r32_g128,bench_cycles,363631
lpc_top_r32_g128,bench_span_records,31
lpc_top_r32_g128,bench_steady_start_ns,2.84485e+06
lpc_top_r32_g128,cell_area_um2,249426
lpc_top_r32_g128,core_area_um2,3.67082e+06
lpc_top_r32_g128,die_area_um2,3.74583e+06
lpc_top_r32_g128,excepted_endpoints,274
lpc_top_r32_g128,exceptions,11
lpc_top_r32_g128,hold_slack_ns,0.045312
lpc_top_r32_g128,max_delays_ns,7.8125
lpc_top_r32_g128,period_ns,7.8125
lpc_top_r32_g128,power_mw,55.0151
lpc_top_r32_g128,setup_slack_ns,0.567549
lpc_top_r32_g128,synth_cells,10010
lpc_top_r32_g128,timed_endpoints,13114
lpc_top_r32_g128,wire_length_um,1.03997e+06
