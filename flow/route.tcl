source flow/common.tcl
source flow/clock_plan.tcl
load_stage_corners 4_cts
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
global_route -congestion_report_file $report_dir/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_figures $report_dir/5_1_global_route_before_repair.txt

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
# The first routed partition left eight pins 5 ps over the 320 ps slew limit.
repair_design -slew_margin 10 -cap_margin 10
# Threshold swaps as after the clock tree.
repair_timing -setup -setup_margin $route_setup_margin -skip_vt_swap
# Where setup still fails on global routes, this repair sizes every cell
# together. In the partition it swapped 15,792 cells' thresholds, took SLVT
# from 27 % to 37 % and made 1,128 hold buffers, so there it changes only
# the failing paths' cells.
set sizing_options [expr {$level eq "nrb_chan" ? $few_cells_option : ""}]
repair_timing -setup -repair_tns 10 {*}$sizing_options
repair_timing -hold -hold_margin $route_hold_margin {*}$hold_repair_options

# TEST CONTROL TREES
# scan_en and scan_mode are held constant in both modes, so repair leaves
# their buffer trees alone, but sign-off holds them to the 320 ps slew limit.
# The first routed partition had an INVx1 on scan_en driving eight buffers
# at 377 ps. The flow's own buffers and inverters on them get four times
# drive, and so do the RTL inverters that the level names.
foreach port {scan_en scan_mode} {
    set nets [list [get_nets -of_objects [get_ports $port]]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set master [get_property [get_lib_cells -of_objects $cell] name]
            set rtl_cell [expr {[string first / [get_full_name $cell]] >= 0}]
            if {($rtl_cell && [lsearch -exact $test_control_rtl_cells [get_full_name $cell]] < 0)
                || ![regexp {^(BUF|INV)x[0-9]+f?_ASAP7_75t_(L|R|SL)$} $master -> kind vt]} {
                continue
            }
            replace_cell $cell [lindex [get_lib_cells */${kind}x4_ASAP7_75t_$vt] 0]
            lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
    }
}
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repaired.rpt

estimate_parasitics -global_routing
save_stage 5_1_global_route
report_figures $report_dir/5_1_global_route.txt
report_clock_figures $report_dir/5_1_global_route_clocks.txt

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/5_2_route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
hook route

# FILL
filler_placement $fill_cells
global_connect
check_placement

# REPORTS
save_stage 5_2_route
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_2_route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/5_2_route.spef
}
report_figures $report_dir/5_2_route.txt
clock_plan_figures $report_dir/5_2_route_clock_plan.txt
