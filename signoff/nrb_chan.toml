include = "signoff/nrb_chan.limits.toml"
design = "designs/nrb_chan.json"

[files]
synth = "build/nrb_chan/synth.v"
def = "build/nrb_chan/final.def"
gds = "build/nrb_chan/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/nrb_chan.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nrb_chan.shift.sdc"]

# MEMORIES
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# The bench also builds the top, whose staging buffers need their model here.
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# PORT BUDGETS
# The partition's own: every pin has half a period of its clock outside, in
# both modes, so one entry covers them all.
[[timing.port]]
name = ["*"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after the first global placement, so only the layout has them"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that layout puts where a scan chain passes from one clock tree to another"
