name,figure,value
dmttx,bench_latency_cycles,174
dmttx,bench_power_from_ns,3601
dmttx,bench_power_to_ns,4413
dmttx,bench_symbol_cycles,34
dmttx,cell_area_um2,11091
dmttx,core_area_um2,27379.8
dmttx,die_area_um2,28119.7
dmttx,excepted_endpoints,238
dmttx,exceptions,15
dmttx,hold_slack_ns,0.007279
dmttx,max_delays_ns,2.8888
dmttx,period_ns,0.8888
dmttx,power_mw,158.365
dmttx,setup_slack_ns,0.019366
dmttx,synth_cells,66697
dmttx,timed_endpoints,79182
dmttx,wire_length_um,379495
