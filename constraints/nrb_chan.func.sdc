# CLOCKS
set core_period 709.22
create_clock -name core_clk -period $core_period [get_ports core_clk]

# The divided clocks are declared on the inverters behind the count register,
# because the tree builder fails on a clock that starts at a register output.
create_generated_clock -name div2_clk -source [get_ports core_clk] -divide_by 2 [get_pins u_divider/u_div2_inv/Y]
create_generated_clock -name div4_clk -source [get_ports core_clk] -divide_by 4 [get_pins u_divider/u_div4_inv/Y]

set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -setup 40 [get_clocks div2_clk]
set_clock_uncertainty -setup 70 [get_clocks div4_clk]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
set_case_analysis 0 [get_ports scan_mode]    ;# functional mode: dividers run, clock muxes pass the divided clocks
set_case_analysis 0 [get_ports scan_en]      ;# functional mode: chains do not shift

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# core_clk: reset, divider run and phase
set core [at_mean_arrival core_clk]
set core_budget [expr {0.50 * $core_period}]
set core_in [get_ports {rst_n div_run}]
set core_out [get_ports phase*]
set_input_delay {*}$core -max $core_budget $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max $core_budget $core_out
set_output_delay {*}$core -min 0 $core_out

# div2_clk: receive lane, link, configuration and status
set div2 [at_mean_arrival div2_clk]
set div2_budget [expr {0.50 * 2 * $core_period}]
set div2_in [get_ports {rx_* lnk_ready cfg_*}]
set div2_out [get_ports {lnk_data* lnk_sof lnk_eof lnk_valid sts_*}]
set_input_delay {*}$div2 -max $div2_budget $div2_in
set_input_delay {*}$div2 -min 0 $div2_in
set_output_delay {*}$div2 -max $div2_budget $div2_out
set_output_delay {*}$div2 -min 0 $div2_out

# div4_clk: command lane
set div4 [at_mean_arrival div4_clk]
set div4_budget [expr {0.50 * 4 * $core_period}]
set div4_out [get_ports cmd_*]
set_output_delay {*}$div4 -max $div4_budget $div4_out
set_output_delay {*}$div4 -min 0 $div4_out

# SCAN PINS
# The chains shift only in shift mode, whose constraints time these pins.
# Here scan_en is 0 and the pins carry nothing, but a chain head or tail may
# sit on any clock. They keep a delay on core_clk, so that every port has one,
# and a loose bound of one scan_clk period in place of the clock relation.
set scan_in [get_ports scan_in*]
set scan_out [get_ports scan_out*]
set_input_delay {*}$core -max $core_budget $scan_in
set_input_delay {*}$core -min 0 $scan_in
set_output_delay {*}$core -max $core_budget $scan_out
set_output_delay {*}$core -min 0 $scan_out
set_max_delay 10000 -ignore_clock_latency -from $scan_in    ;# chain inputs, used in shift mode only
set_false_path -hold -from $scan_in                         ;# chain inputs, no hold check in this mode
set_max_delay 10000 -ignore_clock_latency -to $scan_out     ;# chain outputs, used in shift mode only
set_false_path -hold -to $scan_out                          ;# chain outputs, no hold check in this mode
