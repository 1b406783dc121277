source flow/common.tcl

# Shift mode has its own clock on the core pin and every scan input live, so
# its hold misses (scan_in straight into the first SI pin) never show under
# the functional constraints that the other stages read.
load_stage_corners 4_cts
set_dont_use $dont_use_cells
estimate_parasitics -placement
repair_timing -hold -hold_margin $shift_hold_margin {*}$hold_repair_options
detailed_placement
check_placement

estimate_parasitics -placement
save_stage 4_cts
report_checks -path_delay min -group_path_count 3 -sort_by_slack > $report_dir/4_cts_shift_hold.rpt
