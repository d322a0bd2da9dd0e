name,figure,value
lpc_part,bench_cycles,363707
lpc_part,bench_span_records,63
lpc_part,cell_area_um2,324968
lpc_part,core_area_um2,997252
lpc_part,die_area_um2,1.01066e+06
lpc_part,excepted_endpoints,0
lpc_part,exceptions,4
lpc_part,hold_slack_ns,0.042628
lpc_part,period_ns,8.68
lpc_part,power_mw,20.6443
lpc_part,setup_slack_ns,1.75361
lpc_part,synth_cells,14295
lpc_part,timed_endpoints,15720
lpc_part,wire_length_um,797142
lpc_part_g128,bench_cycles,363707
lpc_part_g128,bench_span_records,63
lpc_part_g128,cell_area_um2,324968
lpc_part_g128,core_area_um2,997252
lpc_part_g128,die_area_um2,1.01066e+06
lpc_part_g128,excepted_endpoints,0
lpc_part_g128,exceptions,4
lpc_part_g128,hold_slack_ns,0.042628
lpc_part_g128,period_ns,7.8125
lpc_part_g128,power_mw,22.9133
lpc_part_g128,setup_slack_ns,0.88611
lpc_part_g128,synth_cells,14295
lpc_part_g128,timed_endpoints,15720
lpc_part_g128,wire_length_um,797142
lpc_top,bench_cycles,363707
lpc_top,bench_span_records,63
lpc_top,cell_area_um2,315689
lpc_top,core_area_um2,6.32874e+06
lpc_top,die_area_um2,6.44228e+06
lpc_top,excepted_endpoints,274
lpc_top,exceptions,11
lpc_top,hold_slack_ns,0.058396
lpc_top,max_delays_ns,16.4925
lpc_top,period_ns,8.68
lpc_top,power_mw,89.352
lpc_top,setup_slack_ns,1.26661
lpc_top,synth_cells,12761
lpc_top,timed_endpoints,16568
lpc_top,wire_length_um,1.56356e+06
lpc_top_eco,bench_cycles,363707
lpc_top_eco,bench_span_records,63
lpc_top_eco,cell_area_um2,315689
lpc_top_eco,core_area_um2,6.32874e+06
lpc_top_eco,die_area_um2,6.44228e+06
lpc_top_eco,excepted_endpoints,274
lpc_top_eco,exceptions,11
lpc_top_eco,hold_slack_ns,0.05915
lpc_top_eco,max_delays_ns,16.4925
lpc_top_eco,period_ns,8.68
lpc_top_eco,power_mw,89.4144
lpc_top_eco,setup_slack_ns,1.26452
lpc_top_eco,synth_cells,12798
lpc_top_eco,timed_endpoints,16577
lpc_top_eco,wire_length_um,1.57926e+06
lpc_top_eco_g128,bench_cycles,363707
lpc_top_eco_g128,bench_span_records,63
lpc_top_eco_g128,cell_area_um2,315689
lpc_top_eco_g128,core_area_um2,6.32874e+06
lpc_top_eco_g128,die_area_um2,6.44228e+06
lpc_top_eco_g128,excepted_endpoints,274
lpc_top_eco_g128,exceptions,11
lpc_top_eco_g128,hold_slack_ns,0.05915
lpc_top_eco_g128,max_delays_ns,7.8125
lpc_top_eco_g128,period_ns,7.8125
lpc_top_eco_g128,power_mw,99.1752
lpc_top_eco_g128,setup_slack_ns,0.397016
lpc_top_eco_g128,synth_cells,12798
lpc_top_eco_g128,timed_endpoints,16577
lpc_top_eco_g128,wire_length_um,1.57926e+06
lpc_top_g128,bench_cycles,363707
lpc_top_g128,bench_span_records,63
lpc_top_g128,cell_area_um2,315689
lpc_top_g128,core_area_um2,6.32874e+06
lpc_top_g128,die_area_um2,6.44228e+06
lpc_top_g128,excepted_endpoints,274
lpc_top_g128,exceptions,11
lpc_top_g128,hold_slack_ns,0.058396
lpc_top_g128,max_delays_ns,7.8125
lpc_top_g128,period_ns,7.8125
lpc_top_g128,power_mw,99.1513
lpc_top_g128,setup_slack_ns,0.399111
lpc_top_g128,synth_cells,12761
lpc_top_g128,timed_endpoints,16568
lpc_top_g128,wire_length_um,1.56356e+06
lpc_top_r32,bench_cycles,363631
lpc_top_r32,bench_span_records,31
lpc_top_r32,cell_area_um2,249153
lpc_top_r32,core_area_um2,3.67082e+06
lpc_top_r32,die_area_um2,3.74583e+06
lpc_top_r32,excepted_endpoints,274
lpc_top_r32,exceptions,11
lpc_top_r32,hold_slack_ns,0.082907
lpc_top_r32,max_delays_ns,16.4925
lpc_top_r32,period_ns,8.68
lpc_top_r32,power_mw,46.9901
lpc_top_r32,setup_slack_ns,1.46972
lpc_top_r32,synth_cells,10033
lpc_top_r32,timed_endpoints,13096
lpc_top_r32,wire_length_um,1.02148e+06
lpc_top_r32_eco,bench_cycles,363631
lpc_top_r32_eco,bench_span_records,31
lpc_top_r32_eco,cell_area_um2,249153
lpc_top_r32_eco,core_area_um2,3.67082e+06
lpc_top_r32_eco,die_area_um2,3.74583e+06
lpc_top_r32_eco,excepted_endpoints,274
lpc_top_r32_eco,exceptions,11
lpc_top_r32_eco,hold_slack_ns,0.082906
lpc_top_r32_eco,max_delays_ns,16.4925
lpc_top_r32_eco,period_ns,8.68
lpc_top_r32_eco,power_mw,47.0353
lpc_top_r32_eco,setup_slack_ns,1.39179
lpc_top_r32_eco,synth_cells,10007
lpc_top_r32_eco,timed_endpoints,13105
lpc_top_r32_eco,wire_length_um,1.0331e+06
lpc_top_r32_eco_g128,bench_cycles,363631
lpc_top_r32_eco_g128,bench_span_records,31
lpc_top_r32_eco_g128,cell_area_um2,249153
lpc_top_r32_eco_g128,core_area_um2,3.67082e+06
lpc_top_r32_eco_g128,die_area_um2,3.74583e+06
lpc_top_r32_eco_g128,excepted_endpoints,274
lpc_top_r32_eco_g128,exceptions,11
lpc_top_r32_eco_g128,hold_slack_ns,0.082906
lpc_top_r32_eco_g128,max_delays_ns,7.8125
lpc_top_r32_eco_g128,period_ns,7.8125
lpc_top_r32_eco_g128,power_mw,52.1633
lpc_top_r32_eco_g128,setup_slack_ns,0.524286
lpc_top_r32_eco_g128,synth_cells,10007
lpc_top_r32_eco_g128,timed_endpoints,13105
lpc_top_r32_eco_g128,wire_length_um,1.0331e+06
lpc_top_r32_g128,bench_cycles,363631
lpc_top_r32_g128,bench_span_records,31
lpc_top_r32_g128,cell_area_um2,249153
lpc_top_r32_g128,core_area_um2,3.67082e+06
lpc_top_r32_g128,die_area_um2,3.74583e+06
lpc_top_r32_g128,excepted_endpoints,274
lpc_top_r32_g128,exceptions,11
lpc_top_r32_g128,hold_slack_ns,0.082907
lpc_top_r32_g128,max_delays_ns,7.8125
lpc_top_r32_g128,period_ns,7.8125
lpc_top_r32_g128,power_mw,52.1358
lpc_top_r32_g128,setup_slack_ns,0.602223
lpc_top_r32_g128,synth_cells,10033
lpc_top_r32_g128,timed_endpoints,13096
lpc_top_r32_g128,wire_length_um,1.02148e+06
