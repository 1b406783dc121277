name,figure,value
nrb_chan,bench_channel_interval_cycles,1024
nrb_chan,bench_diemix_interval_cycles,1024
nrb_chan,bench_failure_interval_cycles,1325
nrb_chan,bench_workload_iterations,12
nrb_chan,bench_worstorder_interval_cycles,1024
nrb_chan,cell_area_um2,10641.6
nrb_chan,core_area_um2,22536
nrb_chan,die_area_um2,23189.2
nrb_chan,excepted_endpoints,32
nrb_chan,exceptions,8
nrb_chan,hold_slack_ns,0.0131
nrb_chan,max_delays_ns,10
nrb_chan,period_ns,0.70922
nrb_chan,power_mw,84.9284
nrb_chan,setup_slack_ns,0.007357
nrb_chan,synth_cells,63607
nrb_chan,timed_endpoints,41198
nrb_chan,wire_length_um,459616
nrb_top,bench_channel_interval_cycles,1024
nrb_top,bench_diemix_interval_cycles,1024
nrb_top,bench_failure_interval_cycles,1325
nrb_top,bench_workload_iterations,12
nrb_top,bench_worstorder_interval_cycles,1024
nrb_top,cell_area_um2,3163.92
nrb_top,core_area_um2,162934
nrb_top,die_area_um2,164896
nrb_top,excepted_endpoints,3210
nrb_top,exceptions,24
nrb_top,hold_slack_ns,0.0073
nrb_top,max_delays_ns,12.1277
nrb_top,multicycles,10
nrb_top,period_ns,0.70922
nrb_top,power_mw,380.915
nrb_top,setup_slack_ns,0.016497
nrb_top,synth_cells,9224
nrb_top,timed_endpoints,16292
nrb_top,wire_length_um,360799
nrb_top_eco,bench_channel_interval_cycles,1024
nrb_top_eco,bench_diemix_interval_cycles,1024
nrb_top_eco,bench_failure_interval_cycles,1325
nrb_top_eco,bench_workload_iterations,12
nrb_top_eco,bench_worstorder_interval_cycles,1024
nrb_top_eco,cell_area_um2,3191.3
nrb_top_eco,core_area_um2,162934
nrb_top_eco,die_area_um2,164896
nrb_top_eco,excepted_endpoints,3210
nrb_top_eco,exceptions,24
nrb_top_eco,hold_slack_ns,0.01316
nrb_top_eco,max_delays_ns,12.1277
nrb_top_eco,multicycles,10
nrb_top_eco,period_ns,0.70922
nrb_top_eco,power_mw,378.414
nrb_top_eco,setup_slack_ns,0.021778
nrb_top_eco,synth_cells,9224
nrb_top_eco,timed_endpoints,16292
nrb_top_eco,wire_length_um,380138
