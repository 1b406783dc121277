include tools/tools.mk
include flow/nrb_chan/config.mk
include flow/nrb_top/config.mk

LEVELS := nrb_chan nrb_top
PYTHON_EXE ?= python3
THREADS ?= 8
export THREADS

# The partition views that the top is built against come from this stage.
ABSTRACT_SOURCE ?= final

FLOW_COMMON := flow/platform.tcl flow/common.tcl
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

.PHONY: all synth floorplan place cts route gds abstract views handoff images check-floorplan early \
	ci-flow signoff release clean-flow FORCE
all: gds

design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')

# A stamp holds the hashes of a stage's inputs and settings. It is rewritten
# only when they change, so a stage is redone for new content, never for a
# new date alone.
define write_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define level_rules
$(1)_rtl := $$(call design_files,$(1))
$(1)_dir := build/$(1)

$$($(1)_dir)/stamps/synth: $$($(1)_rtl) $$($(1)_sdc) $$(SYNTH_FILES) flow/platform.tcl FORCE
	$$(call write_stamp,$$(SYNTH_EFFORT) $$(SYNTH_LEAK_PRICE) $$($(1)_blackboxes))

$$($(1)_dir)/synth.v: $$($(1)_dir)/stamps/synth
	@mkdir -p $$($(1)_dir)/logs
	DESIGN=$(1) OUT_DIR=$$($(1)_dir)/synth RTL_FILES="$$($(1)_rtl)" BLACKBOXES="$$($(1)_blackboxes)" \
	    SDC_FILE=$$($(1)_sdc) $$(SYNTH) > $$($(1)_dir)/logs/1_synth.log 2>&1
	cp $$($(1)_dir)/synth/synth.v $$@

$$($(1)_dir)/stamps/floorplan: $$($(1)_dir)/synth.v $$($(1)_sdc) $$($(1)_views) $$(FLOW_COMMON) \
	    flow/$(1)/level.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl $$(PNR_FILES) FORCE
	$$(call write_stamp,)

$$($(1)_dir)/2_floorplan.odb: $$($(1)_dir)/stamps/floorplan
	LEVEL=$(1) SDC_FILE=$$($(1)_sdc) $$(PNR) flow/floorplan.tcl > $$($(1)_dir)/logs/2_floorplan.log 2>&1

$$($(1)_dir)/stamps/place: $$($(1)_dir)/2_floorplan.odb $$($(1)_sdc) $$(FLOW_COMMON) flow/$(1)/level.tcl \
	    flow/place.tcl flow/scan.tcl $$(PNR_FILES) FORCE
	$$(call write_stamp,)

$$($(1)_dir)/3_place.odb: $$($(1)_dir)/stamps/place
	LEVEL=$(1) SDC_FILE=$$($(1)_sdc) $$(PNR) flow/place.tcl > $$($(1)_dir)/logs/3_place.log 2>&1

$$($(1)_dir)/stamps/cts: $$($(1)_dir)/3_place.odb $$($(1)_sdc) $$($(1)_shift_sdc) $$(FLOW_COMMON) flow/$(1)/level.tcl \
	    flow/cts.tcl flow/clock_plan.tcl flow/shift_hold.tcl $$(PNR_FILES) FORCE
	$$(call write_stamp,)

$$($(1)_dir)/4_cts.odb: $$($(1)_dir)/stamps/cts
	LEVEL=$(1) SDC_FILE=$$($(1)_sdc) $$(PNR) flow/cts.tcl > $$($(1)_dir)/logs/4_cts.log 2>&1
	LEVEL=$(1) SDC_FILE=$$($(1)_shift_sdc) $$(PNR) flow/shift_hold.tcl > $$($(1)_dir)/logs/4_cts_shift.log 2>&1

$$($(1)_dir)/stamps/route: $$($(1)_dir)/4_cts.odb $$($(1)_sdc) $$(FLOW_COMMON) flow/$(1)/level.tcl flow/route.tcl flow/clock_plan.tcl $$(PNR_FILES) FORCE
	$$(call write_stamp,)

$$($(1)_dir)/5_2_route.odb: $$($(1)_dir)/stamps/route
	LEVEL=$(1) SDC_FILE=$$($(1)_sdc) $$(PNR) flow/route.tcl > $$($(1)_dir)/logs/5_route.log 2>&1

$$($(1)_dir)/stamps/eco: $$($(1)_dir)/5_2_route.odb $$($(1)_eco_inputs) $$($(1)_sdc) $$(FLOW_COMMON) \
	    $$($(1)_shift_sdc) flow/$(1)/level.tcl flow/eco.tcl flow/port_eco.tcl flow/shift_eco.tcl flow/final.tcl flow/clock_plan.tcl \
	    flow/flat_ports.tcl scripts/flat_design.tcl \
	    $$(PNR_FILES) FORCE
	$$(call write_stamp,)

$$($(1)_dir)/final.odb: $$($(1)_dir)/stamps/eco
	LEVEL=$(1) SDC_FILE=$$($(1)_sdc) $$(PNR) flow/eco.tcl > $$($(1)_dir)/logs/6_eco.log 2>&1
	$$(if $$(filter nrb_top,$(1)),for corner in slow fast; do \
	    MODE=func TOP_STAGE=6_1_eco CORNER=$$$$corner OUT=$$($(1)_dir)/reports/6_1_eco_flat_func_$$$$corner.txt \
	        $$(PNR) flow/flat_ports.tcl > $$($(1)_dir)/logs/6_1_flat_func_$$$$corner.log 2>&1 || exit 1; \
	done)
	$$(if $$(filter nrb_top,$(1)),LEVEL=$(1) SDC_FILE=$$($(1)_sdc) $$(PNR) flow/port_eco.tcl > $$($(1)_dir)/logs/6_1_port_eco.log 2>&1)
	$$(if $$(filter nrb_top,$(1)),for corner in slow fast; do \
	    MODE=shift TOP_STAGE=6_1_port CORNER=$$$$corner OUT=$$($(1)_dir)/reports/6_1_port_flat_ports_$$$$corner.txt \
	        $$(PNR) flow/flat_ports.tcl > $$($(1)_dir)/logs/6_1_flat_ports_$$$$corner.log 2>&1 || exit 1; \
	done)
	LEVEL=$(1) SDC_FILE=$$($(1)_shift_sdc) $$(PNR) flow/shift_eco.tcl > $$($(1)_dir)/logs/6_shift_eco.log 2>&1
	LEVEL=$(1) SDC_FILE=$$($(1)_sdc) $$(PNR) flow/final.tcl > $$($(1)_dir)/logs/6_final.log 2>&1

$$($(1)_dir)/final.gds: $$($(1)_dir)/final.odb flow/gds.py $$($(1)_gds)
	LEVEL=$(1) EXTRA_LEFS="$$($(1)_lefs)" EXTRA_GDS="$$($(1)_gds)" $$(PYTHON_EXE) flow/gds.py \
	    > $$($(1)_dir)/logs/6_gds.log 2>&1

$$($(1)_dir)/3_place.png: $$($(1)_dir)/3_place.odb flow/image.tcl
	LEVEL=$(1) $$(PICTURE) flow/image.tcl > $$($(1)_dir)/logs/3_place_image.log 2>&1

$$($(1)_dir)/final.png: $$($(1)_dir)/final.odb flow/image.tcl
	LEVEL=$(1) STAGE=final $$(PICTURE) flow/image.tcl > $$($(1)_dir)/logs/final_image.log 2>&1

synth-$(1): $$($(1)_dir)/synth.v
floorplan-$(1): $$($(1)_dir)/2_floorplan.odb
place-$(1): $$($(1)_dir)/3_place.odb
cts-$(1): $$($(1)_dir)/4_cts.odb
route-$(1): $$($(1)_dir)/final.odb
gds-$(1): $$($(1)_dir)/final.gds
check-floorplan-$(1): $$($(1)_dir)/3_place.odb scripts/check_floorplan.tcl
	LEVEL=$(1) SDC_FILE=$$($(1)_sdc) $$(PNR) scripts/check_floorplan.tcl
check-route-$(1): $$($(1)_dir)/final.odb scripts/check_route.py
	python3 scripts/check_route.py $(1)
early-$(1): $$($(1)_dir)/3_place.odb
	signoff run signoff/$(1).toml --early $$($(1)_dir)/3_place.def
signoff-$(1): $$($(1)_dir)/final.gds
	signoff run signoff/$(1).toml -j 4
.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) route-$(1) gds-$(1) check-floorplan-$(1) \
	check-route-$(1) early-$(1) signoff-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

synth: $(foreach level,$(LEVELS),synth-$(level))
floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
place: $(foreach level,$(LEVELS),place-$(level))
check-floorplan: $(foreach level,$(LEVELS),check-floorplan-$(level))
early: $(foreach level,$(LEVELS),early-$(level))
cts: $(foreach level,$(LEVELS),cts-$(level))
route: $(foreach level,$(LEVELS),route-$(level))
gds: $(foreach level,$(LEVELS),gds-$(level))

# FLAT CLOCKS
# The top's clock trim reads each level's latency from a flat run of the
# routed top with the finished partition.
build/nrb_top/reports/5_2_route_flat_clocks.txt: build/nrb_top/5_2_route.odb build/nrb_chan/final.odb \
	    flow/flat_clocks.tcl scripts/flat_design.tcl
	TOP_STAGE=5_2_route OUT=$@ $(PNR) flow/flat_clocks.tcl > build/nrb_top/logs/5_3_flat_clocks.log 2>&1

# PARTITION VIEWS
# The top's clock plan reads the routed partition's own core latency.
build/nrb_chan/reports/final_clock_plan.txt: build/nrb_chan/final.odb ;

build/nrb_chan/stamps/abstract: build/nrb_chan/$(ABSTRACT_SOURCE).odb constraints/nrb_chan.func.sdc \
	    $(FLOW_COMMON) flow/abstract.tcl FORCE
	$(call write_stamp,$(ABSTRACT_SOURCE))

PARTITION_VIEWS := $(foreach corner,slow typical fast,build/nrb_chan/nrb_chan_$(corner).lib build/nrb_chan/nrb_chan_$(corner).div4) \
	build/nrb_chan/nrb_chan.lef

$(PARTITION_VIEWS) &: build/nrb_chan/stamps/abstract
	for corner in slow typical fast; do \
	    LEVEL=nrb_chan STAGE=$(ABSTRACT_SOURCE) CORNER=$$corner SDC_FILE=constraints/nrb_chan.func.sdc \
	        $(PNR) flow/abstract.tcl > build/nrb_chan/logs/abstract_$$corner.log 2>&1 || exit 1; \
	done

abstract: $(PARTITION_VIEWS)
views: $(PARTITION_VIEWS)

# HAND-OFF
# The top's views are written as the partition's are, from the routed top
# with the partition's view of the same corner.
build/nrb_top/stamps/abstract: build/nrb_top/final.odb constraints/nrb_top.func.sdc $(PARTITION_VIEWS) \
	    $(FLOW_COMMON) flow/abstract.tcl FORCE
	$(call write_stamp,final)

VIEW_CORNERS := slow typical fast
TOP_VIEWS := $(foreach corner,$(VIEW_CORNERS),build/nrb_top/nrb_top_$(corner).lib) build/nrb_top/nrb_top.lef

$(TOP_VIEWS) &: build/nrb_top/stamps/abstract
	for corner in $(VIEW_CORNERS); do \
	    LEVEL=nrb_top STAGE=final CORNER=$$corner SDC_FILE=constraints/nrb_top.func.sdc \
	        $(PNR) flow/abstract.tcl > build/nrb_top/logs/abstract_$$corner.log 2>&1 || exit 1; \
	done

# Every level's GDS, LEF, Liberty at three corners, final netlist, SPEF and
# the SDC of each mode, read back against the netlist and listed with their
# hashes. The SPEF of a level is one file: the kit has one set of extraction
# rules, which sign-off takes for max and min RC alike.
HANDOFF := build/handoff

handoff: gds views $(TOP_VIEWS)
	rm -rf $(HANDOFF)
	for level in $(LEVELS); do \
	    mkdir -p $(HANDOFF)/$$level && \
	    cp build/$$level/final.gds $(HANDOFF)/$$level/$$level.gds && \
	    cp build/$$level/final.v $(HANDOFF)/$$level/$$level.v && \
	    cp build/$$level/final.spef $(HANDOFF)/$$level/$$level.spef && \
	    cp build/$$level/$$level.lef $(foreach corner,$(VIEW_CORNERS),build/$$level/$${level}_$(corner).lib) $(HANDOFF)/$$level/ && \
	    cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $(HANDOFF)/$$level/ || exit 1; \
	done
	cp $(foreach corner,$(VIEW_CORNERS),build/nrb_chan/nrb_chan_$(corner).div4) $(HANDOFF)/nrb_chan/
	status=0; for level in $(LEVELS); do \
	    view=$(HANDOFF)/$$level/$$level; \
	    blocks=; test $$level = nrb_top && blocks="--block nrb_chan:$(HANDOFF)/nrb_chan/nrb_chan.gds:4"; \
	    $(PYTHON_EXE) scripts/check_views.py --top $$level --netlist $$view.v --lef $$view.lef \
	        $(foreach corner,$(VIEW_CORNERS),--lib $${view}_$(corner).lib) --gds $$view.gds $$blocks \
	        > $(HANDOFF)/check_views_$$level.txt 2>&1 || status=1; \
	    cat $(HANDOFF)/check_views_$$level.txt; \
	done; \
	python3 scripts/handoff_manifest.py $(HANDOFF) || status=1; exit $$status

# CHECKS
# The flow at full size through detailed routing, held to its own reports.
ci-flow: route check-floorplan $(foreach level,$(LEVELS),check-route-$(level))

# Every level rebuilt from a clean tree to GDS, then sign-off and the
# project's own checks. The partition is judged before the top, whose
# sign-off needs the partition's own pass on the same GDS, and each run's
# figures are recorded in runs/signoff.csv. The own checks follow the top's
# sign-off, whose extraction they read. Every step runs, and the target
# fails if any of them fails.
OWN_CHECKS := scan-shift reset-xcheck reset-xcheck-netlist equiv layout-metrics flat-timing clock-report
# make runs a recipe line that names MAKE itself even under -n, and the
# sign-off line below names sub-makes: through SUBMAKE, 'make -n signoff'
# only prints it.
SUBMAKE = $(MAKE)
SIGNOFF_JOBS ?= 8

signoff:
	$(MAKE) clean-flow
	$(MAKE) gds handoff
	status=0; \
	$(SUBMAKE) check-floorplan $(foreach level,$(LEVELS),check-route-$(level)) || status=1; \
	for level in $(LEVELS); do \
	    signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --record || status=1; \
	done; \
	for check in $(OWN_CHECKS); do \
	    $(SUBMAKE) $$check || { echo "own check failed: $$check"; status=1; }; \
	done; \
	exit $$status

# The release bars, after make signoff has recorded the figures (a run can't
# both record and apply them).
release:
	status=0; for level in $(LEVELS); do \
	    signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --release --out build/signoff/$$level.release || status=1; \
	done; exit $$status

# PICTURES
doc/images/%_placed.png: build/%/3_place.png
	@mkdir -p doc/images
	cp $< $@

doc/images/%_routed.png: build/%/final.png
	@mkdir -p doc/images
	cp $< $@

# A reduced picture of the routed top for the README.
build/nrb_top/final_900.png: build/nrb_top/final.odb flow/image.tcl
	LEVEL=nrb_top STAGE=final WIDTH=900 $(PICTURE) flow/image.tcl > build/nrb_top/logs/final_small_image.log 2>&1

doc/images/nrb_top_small.png: build/nrb_top/final_900.png
	cp $< $@

images: doc/images/nrb_chan_placed.png doc/images/nrb_top_placed.png \
	doc/images/nrb_chan_routed.png doc/images/nrb_top_routed.png doc/images/nrb_top_small.png

clean-flow:
	rm -rf $(foreach level,$(LEVELS),build/$(level))

# VERIFICATION SCRIPTS
# Each reads the latest stage of every level, or the sign-off output once it exists.
.PHONY: scan-shift reset-xcheck reset-xcheck-netlist equiv
scan-shift:
	SIMULATE=$(SIMULATE) python3 scripts/scan_shift.py nrb_chan
	SIMULATE=$(SIMULATE) python3 scripts/scan_shift.py nrb_top

reset-xcheck:
	SIMULATE=$(SIMULATE) python3 scripts/reset_xcheck.py rtl

reset-xcheck-netlist:
	SIMULATE=$(SIMULATE) python3 scripts/reset_xcheck.py netlist

equiv:
	$(EQUIV) nrb_chan
	$(EQUIV) nrb_top

.PHONY: layout-metrics flat-estimates flat-timing clock-report clock-report-bad-input
layout-metrics:
	LEVEL=nrb_chan $(PNR) scripts/layout_metrics.tcl
	LEVEL=nrb_top $(PNR) scripts/layout_metrics.tcl

# Parasitics estimated from placement, for a level that has no SPEF yet.
flat-estimates:
	for level in $(LEVELS); do \
	    test -f build/$$level/final.spef || LEVEL=$$level SDC_FILE=constraints/$$level.func.sdc $(PNR) scripts/estimate_parasitics.tcl || exit 1; \
	done

# Every mode and corner is run, and the target fails if any of them fails.
flat-timing: flat-estimates
	@mkdir -p build/flat
	status=0; for mode in func shift; do for corner in slow fast; do \
	    MODE=$$mode CORNER=$$corner $(PNR) scripts/flat_timing.tcl > build/flat/flat_timing_$${mode}_$$corner.log 2>&1 || status=1; \
	    tail -1 build/flat/flat_timing_$${mode}_$$corner.log; \
	done; done; exit $$status

clock-report: flat-estimates
	$(PNR) scripts/clock_report.tcl

# The clock report run once on a copy of the routed top with one register's
# clock pin tied low: it must fail and name that register.
clock-report-bad-input: build/nrb_top/final.odb
	@mkdir -p build/flat
	PNR="$(PNR)" python3 tests/clock_report_bad_input.py

FORCE:

include ci.mk
