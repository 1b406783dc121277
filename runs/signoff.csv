name,figure,value
nrb_chan,bench_channel_interval_cycles,1024
nrb_chan,bench_diemix_interval_cycles,1024
nrb_chan,bench_failure_interval_cycles,1325
nrb_chan,bench_workload_iterations,12
nrb_chan,bench_worstorder_interval_cycles,1024
nrb_chan,cell_area_um2,10617.2
nrb_chan,core_area_um2,24523.6
nrb_chan,die_area_um2,25204.7
nrb_chan,excepted_endpoints,32
nrb_chan,exceptions,8
nrb_chan,hold_slack_ns,0.010268
nrb_chan,max_delays_ns,10
nrb_chan,period_ns,0.70922
nrb_chan,power_mw,84.3813
nrb_chan,setup_slack_ns,0.024062
nrb_chan,synth_cells,61496
nrb_chan,timed_endpoints,41196
nrb_chan,wire_length_um,445959
