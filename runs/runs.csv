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
