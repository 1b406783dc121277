# Run as: gatesyn tools/synth.tcl, with the variables that tools/tools.mk exports.
set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
source flow/platform.tcl

# LIBRARIES
# Standard cells come first because the first library sets the time unit (ps).
foreach lib [cell_libs SS] {
    read_liberty $lib
}
foreach lib $macro_libs {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
set_dont_use $dont_use_cells

# SETTINGS
set_thread_count $::env(THREADS)
set_flatten_separator /
set_design_rules -same_polarity

# Registers keep their names and are not joined, so that the RTL checks at sign-off pair them.
set_register_policy keep
set_keep_registers

# Vt mix: a leakage price on the faster twins keeps SLVT well under its share.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# RTL
foreach module $::env(BLACKBOXES) {
    read_rtl -blackbox $module
}
read_rtl -top $design {*}$::env(RTL_FILES)

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# SYNTHESIS
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages -removed $out_dir/removed.tsv

# REPORTS
report_results > $out_dir/results.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/paths.rpt
write_register_record -flat $out_dir/registers.tsv

write_netlist -flat $out_dir/synth.v
