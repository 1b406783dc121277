source flow/common.tcl
source flow/clock_plan.tcl
# The finished layout, read back with the functional constraints for its
# parasitics and reports.
load_stage_corners 6_2_shift
extract_both

# REPORTS
check_placement
save_stage final
write_spef $build_dir/final.spef
file delete $build_dir/eco.spef
report_figures $report_dir/final.txt
report_clock_figures $report_dir/final_clocks.txt
clock_plan_figures $report_dir/final_clock_plan.txt
report_checks -path_delay max -group_path_count 3 -sort_by_slack -format full_clock_expanded > $report_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 3 -sort_by_slack -format full_clock_expanded > $report_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
check_setup -verbose > $report_dir/final_check_setup.rpt
# The last detailed route's violations: the shift-mode stage's, the clock
# trim's, or the route stage's.
foreach drc_report [list $report_dir/shift_eco_route_drc.rpt $report_dir/eco_route_drc.rpt $report_dir/5_2_route_drc.rpt] {
    if {[file exists $drc_report]} {
        break
    }
}
write_flow_checks $report_dir/final_checks.tsv $drc_report
