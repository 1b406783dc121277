nrb_top_sdc := constraints/nrb_top.func.sdc
nrb_top_shift_sdc := constraints/nrb_top.shift.sdc
nrb_top_blackboxes := nrb_chan
nrb_top_views := build/nrb_chan/nrb_chan.lef build/nrb_chan/nrb_chan_slow.lib build/nrb_chan/nrb_chan_slow.div4 \
	build/nrb_chan/nrb_chan_fast.div4 build/nrb_chan/reports/final_clock_plan.txt
nrb_top_lefs := build/nrb_chan/nrb_chan.lef
nrb_top_gds := build/nrb_chan/final.gds
nrb_top_eco_inputs := build/nrb_top/reports/5_2_route_flat_clocks.txt
