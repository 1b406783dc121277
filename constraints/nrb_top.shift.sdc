# CLOCKS
# The root muxes put scan_clk on the core and APB trees, and the divider
# muxes bypass every divider, so scan_clk is the only clock.
set scan_period 10000
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]

set_clock_uncertainty -setup 70 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
set_case_analysis 1 [get_ports scan_mode]    ;# shift mode: root and divider muxes select scan_clk, reset clears are blocked
set_case_analysis 1 [get_ports scan_en]      ;# shift mode: every flop takes its scan input

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The staging memories have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# Every data pin is timed on scan_clk at half its period. The functional pins
# still reach flop data inputs, which the timer checks whatever the scan enable.
set scan [at_mean_arrival scan_clk]
set scan_budget [expr {0.50 * $scan_period}]
set scan_inputs [get_ports {scan_in* ch*_rx_* up_ready apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set scan_outputs [all_outputs]
set_input_delay {*}$scan -max $scan_budget $scan_inputs
set_input_delay {*}$scan -min 0 $scan_inputs
set_output_delay {*}$scan -max $scan_budget $scan_outputs
set_output_delay {*}$scan -min 0 $scan_outputs
