name,figure,value
xbar,bench_beats_per_cycle,7.55
xbar,bench_idle_end_ns,8803.12
xbar,bench_idle_start_ns,5803.12
xbar,bench_load_end_ns,5083.12
xbar,bench_load_start_ns,1333.12
xbar,bench_read_cmd_latency_cycles,6
xbar,bench_read_data_latency_cycles,4
xbar,cell_area_um2,10319.1
xbar,core_area_um2,179331
xbar,die_area_um2,181362
xbar,excepted_endpoints,19686
xbar,exceptions,10
xbar,hold_slack_ns,0.002718
xbar,max_delays_ns,11.25
xbar,period_ns,1.25
xbar,power_mw,355.81
xbar,setup_slack_ns,0.012881
xbar,synth_cells,34937
xbar,timed_endpoints,64511
xbar,wire_length_um,2.53378e+06
xbar_slice,bench_beats_per_cycle,7.55
xbar_slice,bench_idle_end_ns,8803.12
xbar_slice,bench_idle_start_ns,5803.12
xbar_slice,bench_load_end_ns,5083.12
xbar_slice,bench_load_start_ns,1333.12
xbar_slice,bench_read_cmd_latency_cycles,6
xbar_slice,bench_read_data_latency_cycles,4
xbar_slice,cell_area_um2,4051.43
xbar_slice,core_area_um2,10618.3
xbar_slice,die_area_um2,11107
xbar_slice,excepted_endpoints,0
xbar_slice,exceptions,2
xbar_slice,hold_slack_ns,0.00591
xbar_slice,period_ns,1.25
xbar_slice,power_mw,39.5514
xbar_slice,setup_slack_ns,0.01069
xbar_slice,synth_cells,24218
xbar_slice,timed_endpoints,20064
xbar_slice,wire_length_um,182422
