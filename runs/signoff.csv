name,figure,value
dmttx,bench_latency_cycles,306
dmttx,bench_power_from_ns,4003
dmttx,bench_power_to_ns,5663
dmttx,bench_symbol_cycles,68
dmttx,cell_area_um2,8981
dmttx,core_area_um2,22838.6
dmttx,die_area_um2,23514.7
dmttx,excepted_endpoints,236
dmttx,exceptions,15
dmttx,hold_slack_ns,0.007689
dmttx,max_delays_ns,2.8888
dmttx,period_ns,0.8888
dmttx,power_mw,95.5339
dmttx,setup_slack_ns,0.02081
dmttx,synth_cells,51416
dmttx,timed_endpoints,64815
dmttx,wire_length_um,313211
dmttx4,bench_latency_cycles,174
dmttx4,bench_power_from_ns,3601
dmttx4,bench_power_to_ns,4413
dmttx4,bench_symbol_cycles,34
dmttx4,cell_area_um2,11272.4
dmttx4,core_area_um2,27379.8
dmttx4,die_area_um2,28119.7
dmttx4,excepted_endpoints,232
dmttx4,exceptions,15
dmttx4,hold_slack_ns,0.007497
dmttx4,max_delays_ns,2.8888
dmttx4,period_ns,0.8888
dmttx4,power_mw,151.472
dmttx4,setup_slack_ns,0.024789
dmttx4,synth_cells,66464
dmttx4,timed_endpoints,76590
dmttx4,wire_length_um,378648
dmttx4_1250,bench_latency_cycles,174
dmttx4_1250,bench_power_from_ns,3560
dmttx4_1250,bench_power_to_ns,4291
dmttx4_1250,bench_symbol_cycles,34
dmttx4_1250,cell_area_um2,11548.3
dmttx4_1250,core_area_um2,27379.8
dmttx4_1250,die_area_um2,28119.7
dmttx4_1250,excepted_endpoints,240
dmttx4_1250,exceptions,15
dmttx4_1250,hold_slack_ns,0.008423
dmttx4_1250,max_delays_ns,2.8
dmttx4_1250,period_ns,0.8
dmttx4_1250,power_mw,167.237
dmttx4_1250,setup_slack_ns,0.018905
dmttx4_1250,synth_cells,69348
dmttx4_1250,timed_endpoints,76596
dmttx4_1250,wire_length_um,395107
dmttx4_c,bench_latency_cycles,174
dmttx4_c,bench_power_from_ns,3601
dmttx4_c,bench_power_to_ns,4413
dmttx4_c,bench_symbol_cycles,34
dmttx4_c,cell_area_um2,11266.6
dmttx4_c,core_area_um2,24246.6
dmttx4_c,die_area_um2,25000
dmttx4_c,excepted_endpoints,236
dmttx4_c,exceptions,15
dmttx4_c,hold_slack_ns,0.007427
dmttx4_c,max_delays_ns,2.8888
dmttx4_c,period_ns,0.8888
dmttx4_c,power_mw,151.148
dmttx4_c,setup_slack_ns,0.020175
dmttx4_c,synth_cells,66464
dmttx4_c,timed_endpoints,76593
dmttx4_c,wire_length_um,389907
