run,level,stage,cells,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,slvt_pct,record
synth_leak_0,nrb_chan,synth,62508,4,,,,,8614.6,,43.5,01_synthesis_vt_mix.rst
synth_leak_0.12,nrb_chan,synth,61681,1,,,,,8634.6,,15.0,01_synthesis_vt_mix.rst
synth_leak_0.3,nrb_chan,synth,63471,1,,,,,8787.7,,3.3,01_synthesis_vt_mix.rst
synth_top,nrb_top,synth,8671,2,,,,,1518.9,,0.2,02_partition_outline.rst
place_vt_swaps,nrb_chan,place,66404,22.8,0.0,15.9,,,9778.9,53.05,28.44,03_partition_placement.rst
place_no_slvt,nrb_chan,place,72060,-11.3,-244.9,20.4,,,10298.4,55.17,0.31,03_partition_placement.rst
place_no_vt_swaps,nrb_chan,place,73492,13.0,0.0,10.2,,,10432.5,55.71,16.41,03_partition_placement.rst
top_mixed_chains,nrb_top,place,10698,-690.6,-10964.7,20.9,,,2149.5,,12.04,04_top_placement.rst
top_chain_families,nrb_top,place,11045,-694.1,-8284.9,20.9,,,2178.1,,3.36,04_top_placement.rst
top_bounded_scan_ports,nrb_top,place,11134,117.5,0.0,10.7,,,2174.5,,2.03,04_top_placement.rst
flat_func_ss,flat,route,,3.4,,-24.4,,,,,,09_clock_and_flat_timing.rst
flat_func_ff,flat,route,,168.4,,-32.7,,,,,,09_clock_and_flat_timing.rst
flat_shift_ss,flat,route,,2727.8,,-266.3,,,,,,09_clock_and_flat_timing.rst
chan_cts_first,nrb_chan,cts,77566,0.1,0.0,-207.5,,,10799.2,57.21,34.05,11_partition_clock_tree.rst
chan_cts_listed_nets,nrb_chan,cts,83749,-173.2,-138707.5,-43.0,,,11316.2,59.32,13.77,11_partition_clock_tree.rst
chan_cts_count_unscanned,nrb_chan,cts,73951,0.8,0.0,1.0,,,,55.49,30.52,11_partition_clock_tree.rst
chan_cts_hold_no_swaps,nrb_chan,cts,74315,6.4,0.0,-2.2,,,10562.7,56.24,20.01,11_partition_clock_tree.rst
chan_route_signoff_1,nrb_chan,route,75137,17.4,,-31.3,0,0,,56.12,29.90,12_partition_signoff.rst
chan_route_signoff_2,nrb_chan,route,75383,24.8,,11.0,0,0,10538.8,56.15,31.17,12_partition_signoff.rst
top_cts_first,nrb_top,cts,15251,-5.5,-11.2,-100.2,,,2576.0,63.14,0.90,13_top_clock_tree_and_route.rst
top_route_padded_at_d,nrb_top,route,20615,-139.4,-3602.7,4.9,0,0,3026.9,63.40,1.13,13_top_clock_tree_and_route.rst
top_route_second_views,nrb_top,route,21096,5.9,0.0,11.4,0,0,,63.42,1.97,13_top_clock_tree_and_route.rst
top_route_final_views,nrb_top,route,23835,-28.7,-3631.9,12.9,0,0,3336.2,63.58,1.83,13_top_clock_tree_and_route.rst
top_route_clean_checkout,nrb_top,route,21966,1.3,0.0,0.6,0,0,3107.3,63.45,1.15,13_top_clock_tree_and_route.rst
chan_route_signoff_3,nrb_chan,route,75909,24.1,,10.3,0,0,10617.0,56.86,19.89,12_partition_signoff.rst
flat_final,nrb_top,route,,-39.7,,-356.9,,,,,,09_clock_and_flat_timing.rst
top_cmd_lead,nrb_top,route,22955,-2.3,,44.1,,,3131.9,62.39,1.15,16_top_command_budget.rst
top_div_run_2,nrb_top,route,22768,22.9,,44.2,5,0,3124.7,62.38,1.03,16_top_command_budget.rst
make_signoff_e2ad62e,nrb_chan,route,75909,24.1,,35.5,,0,10617.2,56.86,19.89,15_make_signoff.rst
make_signoff_e2ad62e,nrb_top,route,22768,22.9,,44.2,5,0,3124.7,62.38,1.03,15_make_signoff.rst
flat_make_signoff_e2ad62e,nrb_top,route,,-33.6,,35.5,,,,,,15_make_signoff.rst
handoff_702ba35,nrb_top,handoff,,,,,,,,,,20_handoff_views.rst
reset_rules_seed1,nrb_top,bench,,,,,,,,,,19_reset_tests.rst
reset_rules_seed2,nrb_chan,bench,,,,,,,,,,19_reset_tests.rst
bench_mutants_893020d,nrb_chan,bench,,,,,,,,,,18_mutant_and_weakness_tests.rst
bench_mutants_893020d,nrb_top,bench,,,,,,,,,,18_mutant_and_weakness_tests.rst
make_signoff_9f19a96,nrb_chan,route,73166,19.7,,9.6,1,0,10335.0,60.61,,21_clock_plan_and_outline.rst
flat_9f19a96,nrb_top,route,,-89.4,,9.6,,,,,,21_clock_plan_and_outline.rst
make_signoff_e4cf077,nrb_chan,route,74927,22.1,,11.8,,0,10490.1,62.17,30.00,22_shift_eco_and_outline.rst
make_signoff_e4cf077,nrb_top,route,23011,9.7,,8.7,,0,,61.53,0.60,22_shift_eco_and_outline.rst
flat_e4cf077,nrb_top,route,,-18.4,,-5.1,,,,,,22_shift_eco_and_outline.rst
make_signoff_edf18dd,nrb_chan,route,74686,23.2,,11.9,,0,10549.0,,,24_port_eco_and_crossing_windows.rst
make_signoff_edf18dd,nrb_top,route,23271,26.1,,16.6,,0,,,,24_port_eco_and_crossing_windows.rst
dev_f643d52,nrb_top,route,,26.1,,16.6,,0,,,,24_port_eco_and_crossing_windows.rst
flat_f643d52,nrb_top,route,,23.2,,2.5,,,,,,24_port_eco_and_crossing_windows.rst
make_signoff_5746ff9,nrb_chan,route,,23.2,,11.9,,0,10549.0,62.44,22.18,25_clean_signoff_5746ff9.rst
make_signoff_5746ff9,nrb_top,route,,26.1,,16.6,,0,3021.8,,0.46,25_clean_signoff_5746ff9.rst
flat_5746ff9,nrb_top,route,,23.2,,2.5,,,,,,25_clean_signoff_5746ff9.rst
eco_82e56d3,nrb_top,eco,24468,15.4,0.0,17.3,,0,3392.0,61.65,,26_functional_eco.rst
eco_86648d7,nrb_top,eco,24493,15.6,0.0,17.3,,0,3394.0,61.66,0.45,26_functional_eco.rst
signoff_release_eco_86648d7,nrb_top,signoff,,21.8,,13.2,,0,3191.3,,,26_functional_eco.rst
eco_6335484,nrb_top,eco,24561,15.8,0.0,17.6,,0,3398.9,61.66,0.45,26_functional_eco.rst
flat_eco_6335484,nrb_top,route,,15.8,,5.1,,,,,,26_functional_eco.rst
dispatch_151_c70823a,nrb_chan,route,79568,20.7,0.0,10.6,,,10857.8,63.42,34.56,27_dispatch_and_command_lane_hold.rst
dispatch_151_fewcells,nrb_chan,route,79059,4.6,0.0,10.7,,,,63.44,26.45,27_dispatch_and_command_lane_hold.rst
dispatch_152_first,nrb_chan,route,79078,14.8,0.0,12.0,,,,62.71,27.80,27_dispatch_and_command_lane_hold.rst
dispatch_0a268ea,nrb_chan,route,76511,2.3,0.0,13.4,,,10587.9,61.32,30.00,27_dispatch_and_command_lane_hold.rst
dispatch_0a268ea,nrb_top,route,25117,15.5,0.0,3.9,,,3437.9,62.49,0.64,27_dispatch_and_command_lane_hold.rst
flat_0a268ea,nrb_top,route,,6.6,,6.9,,,,,,27_dispatch_and_command_lane_hold.rst
rebuild_0a268ea,nrb_top,route,27640,7.4,0.0,13.3,,,3608.1,62.59,2.13,28_copy_order_and_top_signoff.rst
slvt_tree_3c36028,nrb_top,route,24168,17.0,0.0,5.2,,,3350.9,62.43,2.23,28_copy_order_and_top_signoff.rst
copy_order_005320b,nrb_chan,route,77279,2.0,0.0,13.8,,,10734.4,61.97,30.00,29_copy_order_current_cycle.rst
trim_660_005320b,nrb_top,route,24582,12.2,0.0,6.4,,,3364.0,62.44,2.17,29_copy_order_current_cycle.rst
trim_665_div2_753,nrb_top,route,24591,12.2,0.0,6.1,,,,,,29_copy_order_current_cycle.rst
trim_665_b621968,nrb_top,route,24574,12.6,0.0,5.4,,,3364.5,62.44,2.21,29_copy_order_current_cycle.rst
flat_b621968,nrb_top,route,,7.0,,8.1,,,,,,29_copy_order_current_cycle.rst
