name,figure,value
dmttx,cell_area_um2,9182.09
dmttx,core_area_um2,22838.6
dmttx,die_area_um2,23514.7
dmttx,excepted_endpoints,264
dmttx,exceptions,15
dmttx,hold_slack_ns,0.007428
dmttx,max_delays_ns,2.8888
dmttx,period_ns,0.8888
dmttx,power_mw,96.2201
dmttx,setup_slack_ns,0.024935
dmttx,synth_cells,52036
dmttx,timed_endpoints,65652
dmttx,wire_length_um,318103
dmttx4,bench_latency_cycles,174
dmttx4,bench_power_from_ns,3601
dmttx4,bench_power_to_ns,4413
dmttx4,bench_symbol_cycles,34
dmttx4,cell_area_um2,11377.3
dmttx4,core_area_um2,27379.8
dmttx4,die_area_um2,28119.7
dmttx4,excepted_endpoints,264
dmttx4,exceptions,15
dmttx4,hold_slack_ns,0.009164
dmttx4,max_delays_ns,2.8888
dmttx4,period_ns,0.8888
dmttx4,power_mw,152.565
dmttx4,setup_slack_ns,0.025788
dmttx4,synth_cells,67338
dmttx4,timed_endpoints,77550
dmttx4,wire_length_um,389684
dmttx4_1250,bench_latency_cycles,174
dmttx4_1250,bench_power_from_ns,3560
dmttx4_1250,bench_power_to_ns,4291
dmttx4_1250,bench_symbol_cycles,34
dmttx4_1250,cell_area_um2,11648.2
dmttx4_1250,core_area_um2,27379.8
dmttx4_1250,die_area_um2,28119.7
dmttx4_1250,excepted_endpoints,264
dmttx4_1250,exceptions,15
dmttx4_1250,hold_slack_ns,0.008252
dmttx4_1250,max_delays_ns,2.8
dmttx4_1250,period_ns,0.8
dmttx4_1250,power_mw,168.365
dmttx4_1250,setup_slack_ns,0.022772
dmttx4_1250,synth_cells,70058
dmttx4_1250,timed_endpoints,77550
dmttx4_1250,wire_length_um,390679
dmttx4_c,bench_latency_cycles,174
dmttx4_c,bench_power_from_ns,3601
dmttx4_c,bench_power_to_ns,4413
dmttx4_c,bench_symbol_cycles,34
dmttx4_c,cell_area_um2,11298.2
dmttx4_c,core_area_um2,24246.6
dmttx4_c,die_area_um2,25000
dmttx4_c,excepted_endpoints,268
dmttx4_c,exceptions,15
dmttx4_c,hold_slack_ns,0.00945
dmttx4_c,max_delays_ns,2.8888
dmttx4_c,period_ns,0.8888
dmttx4_c,power_mw,152.154
dmttx4_c,setup_slack_ns,0.015997
dmttx4_c,synth_cells,67338
dmttx4_c,timed_endpoints,77553
dmttx4_c,wire_length_um,378354
