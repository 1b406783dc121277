nrb_top_sdc := constraints/nrb_top.func.sdc
nrb_top_blackboxes := nrb_chan
nrb_top_views := build/nrb_chan/nrb_chan.lef build/nrb_chan/nrb_chan_slow.lib
