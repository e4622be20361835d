name,figure,value
dmttx,bench_latency_cycles,306
dmttx,bench_power_from_ns,4003
dmttx,bench_power_to_ns,5663
dmttx,bench_symbol_cycles,68
dmttx,cell_area_um2,9057.99
dmttx,core_area_um2,22838.6
dmttx,die_area_um2,23514.7
dmttx,excepted_endpoints,234
dmttx,exceptions,15
dmttx,hold_slack_ns,0.008657
dmttx,max_delays_ns,2.8888
dmttx,period_ns,0.8888
dmttx,power_mw,141.511
dmttx,setup_slack_ns,0.035199
dmttx,synth_cells,51128
dmttx,timed_endpoints,67407
dmttx,wire_length_um,310298
dmttx4,bench_latency_cycles,174
dmttx4,bench_power_from_ns,3601
dmttx4,bench_power_to_ns,4413
dmttx4,bench_symbol_cycles,34
dmttx4,cell_area_um2,11291.1
dmttx4,core_area_um2,27379.8
dmttx4,die_area_um2,28119.7
dmttx4,excepted_endpoints,234
dmttx4,exceptions,15
dmttx4,hold_slack_ns,0.00795
dmttx4,max_delays_ns,2.8888
dmttx4,period_ns,0.8888
dmttx4,power_mw,158.325
dmttx4,setup_slack_ns,0.021304
dmttx4,synth_cells,66849
dmttx4,timed_endpoints,79185
dmttx4,wire_length_um,377485
dmttx4_mute,bench_latency_cycles,174
dmttx4_mute,bench_power_from_ns,3601
dmttx4_mute,bench_power_to_ns,4413
dmttx4_mute,bench_symbol_cycles,34
dmttx4_mute,cell_area_um2,11291.1
dmttx4_mute,core_area_um2,27379.8
dmttx4_mute,die_area_um2,28119.7
dmttx4_mute,excepted_endpoints,236
dmttx4_mute,exceptions,15
dmttx4_mute,hold_slack_ns,0.00795
dmttx4_mute,max_delays_ns,2.8888
dmttx4_mute,period_ns,0.8888
dmttx4_mute,power_mw,158.327
dmttx4_mute,setup_slack_ns,0.021304
dmttx4_mute,synth_cells,66761
dmttx4_mute,timed_endpoints,79197
dmttx4_mute,wire_length_um,378163
dmttx_mute,bench_latency_cycles,306
dmttx_mute,bench_power_from_ns,4003
dmttx_mute,bench_power_to_ns,5663
dmttx_mute,bench_symbol_cycles,68
dmttx_mute,cell_area_um2,9057.99
dmttx_mute,core_area_um2,22838.6
dmttx_mute,die_area_um2,23514.7
dmttx_mute,excepted_endpoints,236
dmttx_mute,exceptions,15
dmttx_mute,hold_slack_ns,0.008657
dmttx_mute,max_delays_ns,2.8888
dmttx_mute,period_ns,0.8888
dmttx_mute,power_mw,141.515
dmttx_mute,setup_slack_ns,0.035196
dmttx_mute,synth_cells,51380
dmttx_mute,timed_endpoints,67419
dmttx_mute,wire_length_um,310971
