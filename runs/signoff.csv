name,figure,value
dmttx,bench_latency_cycles,306
dmttx,bench_power_from_ns,4003
dmttx,bench_power_to_ns,5663
dmttx,bench_symbol_cycles,68
dmttx,cell_area_um2,8810.56
dmttx,core_area_um2,22838.6
dmttx,die_area_um2,23514.7
dmttx,excepted_endpoints,234
dmttx,exceptions,15
dmttx,hold_slack_ns,0.009913
dmttx,max_delays_ns,2.8888
dmttx,period_ns,0.8888
dmttx,power_mw,139.893
dmttx,setup_slack_ns,0.028566
dmttx,synth_cells,51128
dmttx,timed_endpoints,67407
dmttx,wire_length_um,307706
