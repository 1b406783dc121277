# SYNTHESIS
SYNTH_TOOL := gatesyn
SYNTH_EFFORT ?= medium
SYNTH_LEAK_PRICE ?= 0.12
SYNTH = $(SYNTH_TOOL) tools/synth.tcl
export SYNTH_EFFORT SYNTH_LEAK_PRICE

# LAYOUT
PNR_TOOL := laypnr
PNR = $(PNR_TOOL) -exit
PNR_HOOKS := tools/hooks
# Setup repair that changes only the cells of failing paths, where a flow
# script asks for it.
PNR_FEW_CELLS := -few_cells
export PNR_HOOKS PNR_FEW_CELLS

# SIMULATION AND EQUIVALENCE
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck
SIMULATE := tools/simulate.sh
EQUIV := tools/equiv.sh

SYNTH_FILES := tools/synth.tcl
PNR_FILES := $(wildcard tools/hooks/*.tcl)
